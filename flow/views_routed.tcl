# timing views of the routed block, one corner a session, on its own tree and the parasitics extracted for
# that corner; with several corners loaded, every view would get the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the constraints without drivers, which write_timing_model would fold into every arc
set ::svu_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SVU_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(SVU_VIEW_DIR)
write_timing_model -scene $::env(CORNERS) $::env(SVU_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(SVU_VIEW_DIR)/$::env(DESIGN_NAME).lef
