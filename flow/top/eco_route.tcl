source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
load_design 6_eco_placed.odb 6_eco_in.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
svu_check_wires [ord::get_db_block]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
