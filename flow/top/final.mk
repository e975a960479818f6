include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# final report
export POST_FINAL_REPORT_TCL = $(SVU_ROOT)/flow/top/final_report.tcl
export SVU_SPEF_CORNERS = slow typical fast

# layout: the routed partition's GDS is merged in, the SRAMs stay empty
export ADDITIONAL_GDS = $(SVU_ROOT)/build/chan/results/asap7/svu_chan/base/6_final.gds
