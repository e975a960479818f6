include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# final report
export POST_FINAL_REPORT_TCL = $(SVU_ROOT)/flow/final_corners.tcl
export SVU_SPEF_CORNERS = slow typical fast
