# the ECO stage's wire check on a placed database, where no net has a wire yet
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(SVU_ROOT)/flow/top/eco_wires.tcl
svu_check_wires [ord::get_db_block]
