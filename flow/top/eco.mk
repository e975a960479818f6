include $(dir $(lastword $(MAKEFILE_LIST)))final.mk

# closure round on the routed database, in ps and percent: top run 2's final report missed setup by 5.9 ps and
# 43 pins' slew by up to 7%, both after the flow's own margins
export SVU_ECO_SLEW_MARGIN = 10
export SVU_ECO_SETUP_MARGIN = 10
export SVU_ECO_HOLD_MARGIN = 5
# buffers and sizes as well as threshold swaps, since the nets that the router's last pass left in a violation are
# routed again in any case
export SVU_ECO_REROUTE = 1

# hand-off views: the typical corner as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_typical.lib
