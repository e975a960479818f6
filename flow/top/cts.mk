# the stages after placement take their settings from here and the files that include this one,
# so that a change to them leaves synthesis and placement as built
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# every stage: metrics reports take minutes at this size, and the flow's own hooks print the figures
export SKIP_REPORT_METRICS = 1

# clock tree
export SVU_SDC = $(SVU_ROOT)/constraints/svu_top.flow.sdc
# levels balanced, so that no leaf sits a buffer deeper than the others
# leaf clusters of at most 16 sinks within 30 um: top run 3's larger leaves (u_reasm channel 2's staging) reached
# 76.7 ps of clock-pin slew at the typical corner against 60 ps
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets \
  -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(SVU_ROOT)/flow/top/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the built tree is kept before the long repair, so that the repair can be redone from it
export CTS_SNAPSHOTS = 1
export POST_CTS_TCL = $(SVU_ROOT)/flow/top/cts_post.tcl
export SVU_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export SVU_DELAY_CELL = BUFx2_ASAP7_75t_L
# a partition's flops take scan_clk this much later after its scan_clk pin than core_clk after its core_clk pin, in
# ps at the slow corner: 367.0 to 369.6 against 255.4 to 256.0 ps in the flat sessions on partition run 17 and top
# run 7, whose feed brought the two pins together and so left the partitions' flops 125 to 135 ps after the top's
# mean in shift
export SVU_PARTITION_SCAN_LEAD = 112
# gated branches are brought to within this much of the deepest gated subtree, in ps, so that the few deepest
# (the gather and beat-former queues, 258 to 482 flops a gate) need no chain of their own
export SVU_GATE_ALLOWANCE = 30

# repair, in ps; setup repair takes the worst 5% of the failing endpoints, since it worked through all 5,800
# after the tree at 50 a minute; top run 2 lost 10.5 ps of setup from global route to extraction, hence 15
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 5
