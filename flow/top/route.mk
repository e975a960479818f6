include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/stage_report.tcl
# repair after global route keeps 20% of slew in hand: in top run 2 the extracted wires of placement buffers' loads
# came out longer than their global routes, and 43 pins ended up to 7% over the 320 ps limit
export SLEW_MARGIN = 20

# detailed route
# the router's memory grows with its threads: at eight, top run 3 peaked at 45.7 of the machine's 47.2 GiB
export PRE_DETAIL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_threads.tcl
export SVU_ROUTE_THREADS = 6
