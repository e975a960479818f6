# timing views of the block, one corner a session: with several corners loaded, every view
# would get the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SVU_VIEW_SOURCE).odb

# the constraints without drivers, which write_timing_model would fold into every arc
set ::svu_timing_view 1
read_sdc $::env(SVU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# a placed block has one unbuffered net per clock, whose delay the view would take as the insertion;
# a tree built here for the view alone gives the insertion that the block's own tree will have
if {![string match {[4-6]_*} $::env(SVU_VIEW_SOURCE)]} {
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R -sink_clustering_enable
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(SVU_VIEW_DIR)
write_timing_model -scene $::env(CORNERS) $::env(SVU_VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(SVU_VIEW_DIR)/$::env(DESIGN_NAME).lef
