# top ports whose net meets nothing but partition pins, which sign-off reads as an abstract: each must reach a
# partition port with a buffer behind it, or a clock port that goes straight to its root mux
if {![file exists $::env(SVU_CHAN_DB)]} {
  error "missing $::env(SVU_CHAN_DB)"
}
set chan_db [odb::dbDatabase_create]
odb::read_db $chan_db $::env(SVU_CHAN_DB)
set chan_block [[$chan_db getChip] getBlock]

proc masters_on {net} {
  return [lsort [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
}

# partition ports
set behind {}
foreach bterm [$chan_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set masters [masters_on $net]
  if {[lsearch -glob $masters BUF*] >= 0} {
    dict set behind [$bterm getName] buffer
  } elseif {[string match *clk* [$bterm getName]] && [llength $masters] == 1 && [string match AO21* $masters]} {
    dict set behind [$bterm getName] "clock mux"
  } else {
    dict set behind [$bterm getName] [join $masters ,]
  }
}

# top ports that meet only partition pins
set count 0
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne [$chan_block getName]} {
      set pins {}
      break
    }
    lappend pins [[$iterm getMTerm] getName]
  }
  if {![llength $pins]} {
    continue
  }
  incr count
  foreach pin $pins {
    if {![dict exists $behind $pin]} {
      error "[$bterm getName] meets partition pin $pin, which the partition's database does not have"
    }
    if {[dict get $behind $pin] ni {buffer {clock mux}}} {
      lappend bare "[$bterm getName]:$pin:[dict get $behind $pin]"
    }
  }
}
if {$count == 0} {
  error "no port meets only partition pins"
}
puts "$level: $count ports meet only partition pins, [llength $bare] of them a pin with no buffer behind it"
foreach item [lrange $bare 0 9] {
  puts "  $item"
}
record port_buffers partition_ports - $count info 0 ports
record port_buffers unbuffered [expr {[llength $bare] ? [lindex [split [lindex $bare 0] :] 0] : "-"}] [llength $bare] <= 0 ports
