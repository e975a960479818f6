include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/top/route_report.tcl
