# port budgets follow the built tree, so the constraints are read again (SDC_FILE is unset by now)
set ::clock_tree_built 1
read_sdc $::env(SVU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] tree.tcl]
estimate_parasitics -placement

# hold misses left at partition pins behind bare port wires stay listed: nothing may be inserted there
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] stage_report.tcl]
