# the clocks of the flow's constraints for the tree's own edits (SDC_FILE is unset by now); until
# ::clock_tree_built is set, their port budgets count from the ideal clocks
read_sdc $::env(SVU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# this level's own edits to the tree
if {[info exists ::env(SVU_TREE_TCL)]} {
  source $::env(SVU_TREE_TCL)
  estimate_parasitics -placement
}

# port budgets follow the built tree, edits included, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SVU_SDC)
set_propagated_clock [all_clocks]

repair_timing_helper
source [file join [file dirname [info script]] hold_mend.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_report.tcl]
