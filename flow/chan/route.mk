include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
export POST_GLOBAL_ROUTE_TCL = $(SVU_ROOT)/flow/corner_report.tcl

# repair at global route, in percent of the slew limit of 320 ps: in partition run 13 extraction put the reset
# nets of 100 loads at up to twice their slew at global route (194 to 382 ps)
export SLEW_MARGIN = 50
