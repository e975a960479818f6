ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

THREADS = 8
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

# partition
CHAN = build/chan
CHAN_RESULTS = $(CHAN)/results/asap7/svu_chan/base
CHAN_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chan/config.mk WORK_HOME=$(CURDIR)/$(CHAN)
CHAN_RTL = $(shell python3 scripts/design_files.py designs/svu_chan.json)

.PHONY: chan-synth chan-floorplan chan-global-place chan-place chan-views-placed

chan-synth:
	scripts/stage $(CHAN)/synth.stamp $(CHAN_RTL) flow/chan/config.mk scripts/design_files.py -- \
	  "$(CHAN_ORFS) do-yosys-canonicalize && $(CHAN_ORFS) do-yosys"

chan-floorplan: chan-synth
	scripts/stage $(CHAN)/floorplan.stamp $(CHAN)/synth.stamp constraints/svu_chan.func.sdc flow/chan/config.mk \
	  flow/scan_swap.tcl flow/floorplan_size.tcl flow/chan/pins.tcl flow/chan/pdn.tcl -- \
	  "$(CHAN_ORFS) do-1_synth && \
	   $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap && \
	   $(CHAN_ORFS) do-floorplan"

chan-global-place: chan-floorplan
	scripts/stage $(CHAN)/global_place.stamp $(CHAN)/floorplan.stamp \
	  flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl -- \
	  "$(CHAN_ORFS) do-3_1_place_gp_skip_io && $(CHAN_ORFS) do-3_2_place_iop && $(CHAN_ORFS) do-3_3_place_gp"

chan-place: chan-global-place
	scripts/stage $(CHAN)/place.stamp $(CHAN)/global_place.stamp -- \
	  "$(CHAN_ORFS) do-3_4_place_resized && $(CHAN_ORFS) do-3_5_place_dp && \
	   $(CHAN_ORFS) do-3_place && $(CHAN_ORFS) do-3_place.sdc"

# views of the placed partition, on which the top is synthesized and placed while the partition is routed
CHAN_VIEWS_PLACED = $(CURDIR)/$(CHAN)/views/placed

chan-views-placed: chan-place
	scripts/stage $(CHAN)/views_placed.stamp $(CHAN)/place.stamp flow/views.tcl constraints/svu_chan.func.sdc -- \
	  "$(foreach corner,slow typical fast,$(CHAN_ORFS) run CORNERS=$(corner) SVU_VIEW_SOURCE=3_place SVU_VIEW_DIR=$(CHAN_VIEWS_PLACED) \
	     RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=3_7_views_$(corner) && ) true"

# top
TOP = build/top
TOP_RESULTS = $(TOP)/results/asap7/svu_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP)
TOP_ORFS_PLACED = $(TOP_ORFS) SVU_CHAN_VIEWS=$(CHAN_VIEWS_PLACED)
TOP_RTL = $(shell python3 scripts/design_files.py designs/svu_top.json)

.PHONY: top-synth top-floorplan top-global-place top-place

# synthesis reads the partition's Liberty view for its ports alone, so only the floorplan follows the views
top-synth: chan-views-placed
	scripts/stage $(TOP)/synth.stamp $(TOP_RTL) flow/top/config.mk scripts/design_files.py -- \
	  "$(TOP_ORFS_PLACED) do-yosys-canonicalize && $(TOP_ORFS_PLACED) do-yosys"

top-floorplan: top-synth
	scripts/stage $(TOP)/floorplan.stamp $(TOP)/synth.stamp $(CHAN)/views_placed.stamp constraints/svu_top.func.sdc \
	  flow/top/config.mk flow/scan_swap.tcl flow/floorplan_size.tcl flow/top/floorplan.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl -- \
	  "$(TOP_ORFS_PLACED) do-1_synth && \
	   $(TOP_ORFS_PLACED) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap && \
	   $(TOP_ORFS_PLACED) do-floorplan"

top-global-place: top-floorplan
	scripts/stage $(TOP)/global_place.stamp $(TOP)/floorplan.stamp \
	  flow/top/global_place_pre.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl -- \
	  "$(TOP_ORFS_PLACED) do-3_1_place_gp_skip_io && $(TOP_ORFS_PLACED) do-3_2_place_iop && $(TOP_ORFS_PLACED) do-3_3_place_gp"

top-place: top-global-place
	scripts/stage $(TOP)/place.stamp $(TOP)/global_place.stamp -- \
	  "$(TOP_ORFS_PLACED) do-3_4_place_resized && $(TOP_ORFS_PLACED) do-3_5_place_dp && \
	   $(TOP_ORFS_PLACED) do-3_place && $(TOP_ORFS_PLACED) do-3_place.sdc"

# floorplan and scan targets
CHECK = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-chan check-top check-fails check-flow-fails

check-chan: chan-global-place
	SVU_CHECK_LEVEL=chan SVU_CHECK_DB=$(CHAN_RESULTS)/3_3_place_gp.odb SVU_CHECK_CONFIG=flow/chan/config.mk $(CHECK)

check-top: top-global-place
	SVU_CHECK_LEVEL=top SVU_CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb SVU_CHECK_CONFIG=flow/top/config.mk $(CHECK)

# the check must fail on a partition with a misplaced clock pin, two data bits swapped and broken chains
check-fails: chan-global-place
	mkdir -p build/check-cases
	SVU_CASE_IN=$(CHAN_RESULTS)/3_3_place_gp.odb SVU_CASE_OUT=build/check-cases/chan_misplaced.odb \
	  $(OPENROAD) tests/cases/chan_misplaced.tcl
	! SVU_CHECK_LEVEL=chan SVU_CHECK_DB=build/check-cases/chan_misplaced.odb SVU_CHECK_CONFIG=flow/chan/config.mk \
	  $(CHECK) > build/check-cases/chan_misplaced.log 2>&1
	grep -q "FAIL 1 pins of rd_clk\* off the south edge" build/check-cases/chan_misplaced.log
	grep -q "FAIL lane 1 data bits out of order" build/check-cases/chan_misplaced.log
	grep -q "FAIL chains hold" build/check-cases/chan_misplaced.log
	@echo "check-fails: the floorplan check rejects the misplaced partition"

# the flow's own checks must fail on an exception whose pins match nothing
check-flow-fails: chan-global-place
	mkdir -p build/check-cases
	! $(CHAN_ORFS) run SVU_SDC=$(CURDIR)/tests/cases/chan_unknown_pins.sdc SVU_ROOT=$(CURDIR) \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/flow_checks.tcl RUN_LOG_NAME_STEM=check_flow_fails > build/check-cases/flow_checks.log 2>&1
	grep -q "check: sdc: .*pin 'g_lane\*.u_read.u_wr_sync.meta\*/D' not found" build/check-cases/flow_checks.log
	@echo "check-flow-fails: the flow checks reject a constraint that names nothing"

# sign-off: sources, constraints before routing
SIGNOFF_CI = build/signoff-ci

.PHONY: signoff-design early-chan early-top test

signoff-design:
	signoff run signoff/svu_chan.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/svu_chan-design
	signoff run signoff/svu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/svu_top-design

early-chan: chan-global-place
	signoff run signoff/svu_chan.toml --early $(CHAN_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_CI)/svu_chan-early

early-top: top-synth
	signoff run signoff/svu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_CI)/svu_top-early

test: signoff-design check-chan check-fails check-flow-fails early-chan early-top
	@echo "test: 6 passed, 0 failed"

# protocol models, outside CI
.PHONY: model

model:
	formal/murphi/run.sh build/model
