include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/stage_report.tcl
