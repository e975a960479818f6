SVU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = svu_top
export DESIGN_NICKNAME = svu_top

# sources
export SYNTH_HDL_FRONTEND = slang
# the partition's RTL stays out: synthesis takes it from its Liberty view, as a black box without parameters
export VERILOG_FILES = $(filter-out $(SVU_ROOT)/rtl/chan/%,$(addprefix $(SVU_ROOT)/,$(shell python3 $(SVU_ROOT)/scripts/design_files.py $(SVU_ROOT)/designs/svu_top.json)))
export SDC_FILE = $(SVU_ROOT)/constraints/svu_top.func.sdc
export SVU_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937

# macros: the kit's SRAMs and the partition, whose views come from its own flow
# (every stage takes the routed partition's views, since the top's floorplan on the placed partition's abstract
# differed from the routed one that sign-off reads in 12 obstructions)
SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SVU_CHAN_VIEWS ?= $(SVU_ROOT)/build/chan/views/final
CHAN_VIEWS = $(SVU_CHAN_VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(CHAN_VIEWS)/svu_chan.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(CHAN_VIEWS)/svu_chan_fast.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# -nordff keeps the registers in front of the AXI read queue and slots as themselves: merged into the memories'
# read ports and mapped back, they came out as five unnamed copies of u_axi.beat_ptr and show_slot, which the
# RTL comparison of sign-off could not pair with the RTL (top run 2)
export SYNTH_ARGS = -noabc -nordff

# floorplan
# top run 6 grew from 50.2% at placement to 54.3% on its final database (tree, repair and hold buffers), so the
# floorplan aims at 48% to end at 52%
export SVU_UTILIZATION = 48
export SVU_PARTITION = svu_chan
export SVU_CHANNEL = 10.8
export SVU_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(SVU_ROOT)/flow/floorplan_size.tcl
export FOOTPRINT_TCL = $(SVU_ROOT)/flow/top/floorplan.tcl
# the floorplan's repair pass took ten minutes on this size and moved nothing: the buffers go, and placement repairs
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(SVU_ROOT)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(SVU_ROOT)/flow/top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(SVU_ROOT)/flow/top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(SVU_ROOT)/flow/global_place.tcl
