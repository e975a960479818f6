# runs the flow's own checks on a placed database, with the constraints that SVU_SDC names
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(SVU_ROOT)/flow/flow_checks.tcl
