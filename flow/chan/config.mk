SVU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = svu_chan
export DESIGN_NICKNAME = svu_chan

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(SVU_ROOT)/,$(shell python3 $(SVU_ROOT)/scripts/design_files.py $(SVU_ROOT)/designs/svu_chan.json))
export SDC_FILE = $(SVU_ROOT)/constraints/svu_chan.func.sdc
export SVU_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# SVU_UTILIZATION is the synthesized cells' share of the core, sized for 58% on the final database. The chain
# probe (closure_pass.rst) grew 1,865 um2 synthesized to 2,139.0 um2 final, 1.147 times, so 58 / 1.147 = 50.6%;
# 51 rounds up on the 1.08 um grid to 43.20 x 85.32 um (58.03% at that area), 50 to 43.20 x 86.40 um (57.3%)
export SVU_UTILIZATION = 50
export SVU_ASPECT_RATIO = 2.0
export SVU_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(SVU_ROOT)/flow/floorplan_size.tcl
export FOOTPRINT_TCL = $(SVU_ROOT)/flow/chan/pins.tcl
export PDN_TCL = $(SVU_ROOT)/flow/chan/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
# each chain links the flops of one clock net in a row, as the top's do: chain links between gated leaves took
# 2,839 hold buffers in partition run 16, and 568 in the probe with this order
export SVU_CHAIN_ORDER = clock_nets
export POST_GLOBAL_PLACE_TCL = $(SVU_ROOT)/flow/global_place.tcl
