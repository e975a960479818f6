source [file join [file dirname [info script]] eco_wires.tcl]
read_db $::env(RESULTS_DIR)/6_eco_in.odb
set block [ord::get_db_block]

set list [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco: no instance $name or master $master"
  }
  $inst swapMaster $cell
  incr count
}
close $list
puts "eco: $count threshold swaps on the routed database"

svu_check_wires $block

write_db $::env(RESULTS_DIR)/6_1_fill.odb
