include $(dir $(lastword $(MAKEFILE_LIST)))final.mk

# closure round on the routed database, in ps and percent: top run 2's final report missed setup by 5.9 ps and
# 43 pins' slew by up to 7%, both after the flow's own margins
export SVU_ECO_SLEW_MARGIN = 10
export SVU_ECO_SETUP_MARGIN = 10
# sign-off read the APB inputs' shift hold 5.9 ps worse than the flow's final report (top run 6)
export SVU_ECO_HOLD_MARGIN = 10
# threshold swaps alone, which touch no wire: on top run 6 the router, given 33 nets, began to route the whole top
# again (three and a half hours at 45 GB); a hold swap to a slower flavour keeps this much setup slack at its output
export SVU_ECO_REROUTE = 0
export SVU_ECO_HOLD_SETUP_FLOOR = 40
# a capture-side swap may take the hold at the moved flops' outputs down to this, from the margin: at the margin,
# the third round on top run 7 kept u_chan2/ret_data[121] into u_reasm's channel 2 at +0.5 ps in the flow (-0.15 ps
# in sign-off), since each faster buffer above it would have left 8.3 to 8.7 ps at the 136 flops' outputs, paths
# between the top's own registers on which the flow and sign-off agree within a picosecond
export SVU_ECO_HOLD_OUTPUT_FLOOR = 5
# core_clk skew at the slow corner, with the derates, among the top's own sinks: 8 ps under the specification's
# 100 ps for the swaps' change of pin loads, which the final extraction reads
export SVU_ECO_SKEW = 92

# hand-off views: the typical corner as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_typical.lib
