include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# the partition is a stub with its RTL's ports and no contents, so CI synthesizes the top without its views
export VERILOG_FILES += $(SVU_ROOT)/build/top-ci/svu_chan.v
export SYNTH_BLACKBOXES = svu_chan
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)
