# The top's port budgets count from the mean clock arrival at the registers (at_mean_arrival in its constraints).
# In the command's top-level session the partitions and SRAMs are blocks, so the mean is over the top's own
# registers; a flat session would also count every register inside the partitions, whose clocks arrive later
# (top run 7, shift at SS: 606 ps at a lane flop against 509 ps at u_reasm), and so judge another port contract.
# The flat sessions therefore take the reference register that the command's session of the same mode and corner
# chose, from its effective constraints.

# {clock pin}: the reference pin of each clock's port budgets in the command's effective constraints
proc svu_port_references {effective} {
  if {![file exists $effective]} {
    error "missing $effective, the command's effective constraints for this mode and corner"
  }
  set file [open $effective]
  set text [read $file]
  close $file
  set references {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      continue
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      continue
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$effective: two reference pins for $clock, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
  return $references
}

# the words '-clock CLOCK -reference_pin PIN' for the command's reference pin; like at_mean_arrival once the tree is
# built, it first propagates every clock that is not virtual, which the constraints leave to it
proc svu_reference {clock pin} {
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  return [list -clock $clock -reference_pin [get_pins $pin]]
}

# a copy of the constraints in which each [at_mean_arrival CLOCK] names the command's reference pin for CLOCK
proc svu_sdc_with_references {sdc references copy} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set named [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
  if {[llength $named] == 0} {
    error "$sdc: no at_mean_arrival to refer to the command's reference pins"
  }
  foreach {call clock} $named {
    if {![dict exists $references $clock]} {
      error "$sdc: no reference pin for $clock in the command's effective constraints"
    }
    set text [string map [list $call "\[svu_reference $clock [list [dict get $references $clock]]\]"] $text]
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
