foreach library $::env(SVU_LIBS) {
  read_liberty $library
}
read_verilog $::env(SVU_CASE_IN)/6_final.v
link_design svu_chan

# one bit of a write pointer, and the clock nets of one core_clk flop and one lane 0 capture flop, their
# resistance and capacitance scaled so that each limit is passed at SS
set slow {}
foreach {pattern pin factor} {
  g_lane[1].u_read.u_write_sync.meta[2]* D 3000
  u_tag_match.tags[0]* CLK 100
  g_lane[0].u_write.capture_word[0]* CLK 100
} {
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $pattern] -filter "name == $pin"]]]
  dict set slow $net $factor
  puts "$net, at $pattern/$pin, scaled by $factor"
}

# the partition's parasitics with those nets scaled
file mkdir $::env(SVU_CASE_OUT)
file copy -force $::env(SVU_CASE_IN)/6_final.v $::env(SVU_CASE_OUT)/6_final.v
set spef [open $::env(SVU_CASE_IN)/6_final.spef]
set scaled [open $::env(SVU_CASE_OUT)/6_final.spef w]
set names {}
set section ""
set scaling 0
set count 0
while {[gets $spef line] >= 0} {
  if {[regexp {^\*([A-Z_]+)} $line -> keyword]} {
    set section $keyword
  }
  if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
    dict set names $id $name
  } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
    set name [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
    set scaling [expr {[dict exists $slow $name] ? [dict get $slow $name] : 0}]
    if {$scaling} {
      set line "*D_NET $net [expr {$scaling * $total}]"
      incr count
    }
  } elseif {$scaling && $section in {CAP RES} && [regexp {^(.*\s)(\S+)$} $line -> head value] && [string is double -strict $value]} {
    set line $head[expr {$scaling * $value}]
  }
  puts $scaled $line
}
close $scaled
if {$count != [dict size $slow]} {
  error "$count of [dict size $slow] nets found in the parasitics"
}
