# stitch this level's own chains by location, once the cells have places
set block [ord::get_db_block]

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]}]
}

# the net behind an input port, past the port buffer if one was inserted
proc port_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the pin that drives an output port: the port buffer's input, or the port itself
proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# own chains: scan inputs that drive nothing yet, with outputs of the same number still tied low
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out [port_driver [$block findBTerm "scan_out\[$index\]"]]
  set out_net [$out getNet]
  if {[sinks [port_net $bterm]] == 0 && [tied_low $out_net]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# scan flops from west to east, a stripe per chain, each stripe walked in bands of eight rows
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set band [ord::microns_to_dbu 2.16]
# the remainder goes one flop each to the first chains, so that lengths differ by one at most
set per_chain [expr {[llength $flops] / [llength $chains]}]
set remainder [expr {[llength $flops] % [llength $chains]}]

set first 0
foreach index $chains {
  set length [expr {$per_chain + ($remainder > 0)}]
  incr remainder -1
  set stripe {}
  foreach flop [lrange $flops $first [expr {$first + $length - 1}]] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend stripe [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set stripe [lsort -integer -index 0 [lsort -integer -index 1 $stripe]]
  set order [lmap item $stripe {lindex $item 2}]
  incr first $length

  # flops of one clock net in a row, each net where its first flop falls: a link between two gated branches
  # takes the OCV of both branches' own paths into its hold check, so few links should cross
  if {[info exists ::env(SVU_CHAIN_ORDER)] && $::env(SVU_CHAIN_ORDER) eq "clock_nets"} {
    set rank {}
    set keyed {}
    foreach inst $order {
      set clock_net [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $rank $clock_net]} {
        dict set rank $clock_net [llength $keyed]
      }
      lappend keyed [list [dict get $rank $clock_net] $inst]
    }
    set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }

  # a chain must not end on the first stage of a synchronizer, so the last other flop moves to the end
  set position [expr {[llength $order] - 1}]
  while {[string match *sync*.meta* [[lindex $order $position] getName]]} {
    incr position -1
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  set net [port_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set out [port_driver [$block findBTerm "scan_out\[$index\]"]]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $net
  if {[sinks $tie_net] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index has [llength $order] flops"
}
