include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/corner_report.tcl

# repair at global route, in percent: extraction after detailed routing raised a few slews by 1 to 4%
# over the limit of 320 ps
export SLEW_MARGIN = 20
