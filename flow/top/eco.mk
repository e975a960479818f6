include $(dir $(lastword $(MAKEFILE_LIST)))final.mk

# closure round on the routed database, in ps and percent: top run 2's final report missed setup by 5.9 ps and
# 43 pins' slew by up to 7%, both after the flow's own margins
export SVU_ECO_SLEW_MARGIN = 10
export SVU_ECO_SETUP_MARGIN = 10
export SVU_ECO_HOLD_MARGIN = 5
# this round swaps thresholds only: buffers and sizes need the touched nets routed again, and the router on this
# database holds over 40 GB for about an hour, which the machine gives only to a run of its own
export SVU_ECO_REROUTE = 0

# hand-off views: the typical corner as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_typical.lib
