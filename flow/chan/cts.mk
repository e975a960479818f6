# the stages after placement take their settings from here and the files that include this one,
# so that a change to them leaves synthesis and placement as built
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
export SVU_SDC = $(SVU_ROOT)/constraints/svu_chan.flow.sdc
# levels balanced across clock gates, which the builder otherwise balances only coarsely
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(SVU_ROOT)/flow/chan/cts_pre.tcl
export SVU_PORT_BUFFERS = scan_in* scan_out*
export SVU_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SVU_ROOT)/flow/cts_repair.tcl

# insertion of each tree at the slow corner, in ps
export SVU_TREE_TCL = $(SVU_ROOT)/flow/chan/clock_delay.tcl
export SVU_TREE_TARGETS = core_clk 200 rd_clk0 300 rd_clk1 300
# clocks whose delay goes between their port and their mux, out of scan_clk's way
export SVU_TREE_INPUT_DELAY = rd_clk0 rd_clk1
export SVU_TREE_DELAY_CELL = BUFx2_ASAP7_75t_L
export SVU_TREE_TOLERANCE = 10
# spread allowed between the mean arrivals of a clock's leaf nets, behind a clock gate or not
export SVU_TREE_BRANCH_TOLERANCE = 15
# scan_clk's lead at the lane registers ahead of the core's: the read pointers into the lanes take no hold buffer
# (clock_delay.tcl). with the tolerance and a delay buffer of about 14 ps, a lead of 12 leaves the lanes 8 to 22 ps
# ahead, run 16's 8 to 10 ps among them
export SVU_SCAN_LEAD = rd_clk0 12 rd_clk1 12

# repair, in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
# setup slack that a pin must have for another hold buffer
export SVU_MEND_SETUP_SLACK = 10
# delay of one hold buffer at FF, which a pin that meets hold must have in setup slack beyond that bar
export SVU_MEND_BUFFER_DELAY = 12
