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

.PHONY: chan-synth chan-floorplan chan-global-place chan-place chan-cts chan-route chan-final chan-views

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

# each stage after placement reads the settings of its own stage and those before it
CHAN_ORFS_CTS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chan/cts.mk WORK_HOME=$(CURDIR)/$(CHAN)
CHAN_ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chan/route.mk WORK_HOME=$(CURDIR)/$(CHAN)
CHAN_ORFS_FINAL = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chan/final.mk WORK_HOME=$(CURDIR)/$(CHAN)

chan-cts: chan-place
	scripts/stage $(CHAN)/cts.stamp $(CHAN)/place.stamp flow/chan/cts.mk constraints/svu_chan.flow.sdc \
	  constraints/svu_chan.func.sdc flow/chan/cts_pre.tcl flow/port_buffers.tcl flow/cts_wires.tcl flow/cts_repair.tcl \
	  flow/chan/clock_delay.tcl flow/hold_mend.tcl flow/corner_report.tcl -- \
	  "$(CHAN_ORFS_CTS) do-cts"

chan-route: chan-cts
	scripts/stage $(CHAN)/route.stamp $(CHAN)/cts.stamp flow/chan/route.mk -- \
	  "$(CHAN_ORFS_ROUTE) do-route"

chan-final: chan-route
	scripts/stage $(CHAN)/final.stamp $(CHAN)/route.stamp flow/chan/final.mk flow/final_corners.tcl -- \
	  "$(CHAN_ORFS_FINAL) do-finish && $(CHAN_ORFS_FINAL) do-gds"

# views of the routed partition, with the netlist, parasitics and constraints that the top's sign-off reads beside them
CHAN_VIEWS_FINAL = $(CURDIR)/$(CHAN)/views/final

chan-views: chan-final
	scripts/stage $(CHAN)/views_final.stamp $(CHAN)/final.stamp flow/views_routed.tcl constraints/svu_chan.func.sdc \
	  constraints/svu_chan.shift.sdc -- \
	  "$(foreach corner,slow typical fast,$(CHAN_ORFS) run CORNERS=$(corner) SVU_VIEW_DIR=$(CHAN_VIEWS_FINAL) \
	     RUN_SCRIPT=$(CURDIR)/flow/views_routed.tcl RUN_LOG_NAME_STEM=6_views_$(corner) && \
	     cp $(CHAN_RESULTS)/6_final_$(corner).spef $(CHAN_VIEWS_FINAL)/svu_chan_$(corner).spef && ) \
	   cp $(CHAN_RESULTS)/6_final.v $(CHAN_VIEWS_FINAL)/svu_chan.v && \
	   cp constraints/svu_chan.func.sdc constraints/svu_chan.shift.sdc $(CHAN_VIEWS_FINAL)"

# top
TOP = build/top
TOP_RESULTS = $(TOP)/results/asap7/svu_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP)
TOP_RTL = $(shell python3 scripts/design_files.py designs/svu_top.json)

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final

# synthesis reads the partition's Liberty view for its ports alone, so only the floorplan follows the views
top-synth: chan-views
	scripts/stage $(TOP)/synth.stamp $(TOP_RTL) flow/top/config.mk scripts/design_files.py -- \
	  "$(TOP_ORFS) do-yosys-canonicalize && $(TOP_ORFS) do-yosys"

top-floorplan: top-synth
	scripts/stage $(TOP)/floorplan.stamp $(TOP)/synth.stamp $(CHAN)/views_final.stamp constraints/svu_top.func.sdc \
	  flow/top/config.mk flow/scan_swap.tcl flow/floorplan_size.tcl flow/top/floorplan.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl -- \
	  "$(TOP_ORFS) do-1_synth && \
	   $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap && \
	   $(TOP_ORFS) do-floorplan"

top-global-place: top-floorplan
	scripts/stage $(TOP)/global_place.stamp $(TOP)/floorplan.stamp \
	  flow/top/global_place_pre.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl -- \
	  "$(TOP_ORFS) do-3_1_place_gp_skip_io && $(TOP_ORFS) do-3_2_place_iop && $(TOP_ORFS) do-3_3_place_gp"

top-place: top-global-place
	scripts/stage $(TOP)/place.stamp $(TOP)/global_place.stamp -- \
	  "$(TOP_ORFS) do-3_4_place_resized && $(TOP_ORFS) do-3_5_place_dp && \
	   $(TOP_ORFS) do-3_place && $(TOP_ORFS) do-3_place.sdc"

# the tree and routing take the routed partition's views, and each stage reads the settings of its own stage
# and those before it
TOP_ORFS_CTS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/cts.mk WORK_HOME=$(CURDIR)/$(TOP)
TOP_ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/route.mk WORK_HOME=$(CURDIR)/$(TOP)
TOP_ORFS_FINAL = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/final.mk WORK_HOME=$(CURDIR)/$(TOP)

top-cts: top-place chan-views
	scripts/stage $(TOP)/cts.stamp $(TOP)/place.stamp $(CHAN)/views_final.stamp flow/top/config.mk flow/top/cts.mk \
	  constraints/svu_top.flow.sdc constraints/svu_top.func.sdc flow/cts_wires.tcl flow/corner_report.tcl flow/top/cts_pre.tcl \
	  flow/top/cts_post.tcl flow/top/tree.tcl flow/top/clock_figures.tcl flow/top/stage_report.tcl -- \
	  "$(TOP_ORFS_CTS) do-cts"

# detailed routing starts only from a global route that was judged
top-global-route: top-cts
	scripts/stage $(TOP)/global_route.stamp $(TOP)/cts.stamp flow/top/route.mk flow/top/route_pre.tcl flow/top/clock_leaves.tcl flow/cts_wires.tcl \
	  flow/top/stage_report.tcl flow/corner_report.tcl -- \
	  "$(TOP_ORFS_ROUTE) do-5_1_grt"

# the router's memory follows the design, not its threads (top run 3 peaked at 46.8 GB on eight, run 6 at 47.5 GB
# on six), and no second run fits beside it, so it takes twelve of the fifteen cores. Its passes are bounded at
# nine (run 6 stood at 19 violations from its fifth pass on and was stopped in its eighth, 5 h 19 min in); what
# the last pass leaves is mended by the ECO stage on the routed database
top-route: top-global-route
	scripts/stage $(TOP)/route.stamp $(TOP)/global_route.stamp flow/top/route_threads.tcl -- \
	  "$(TOP_ORFS_ROUTE) DETAILED_ROUTE_END_ITERATION=9 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

top-final: top-route
	scripts/stage $(TOP)/final.stamp $(TOP)/route.stamp $(CHAN)/views_final.stamp flow/top/final.mk \
	  flow/final_corners.tcl flow/corner_report.tcl flow/top/final_report.tcl flow/top/clock_figures.tcl -- \
	  "$(TOP_ORFS_FINAL) do-finish && $(TOP_ORFS_FINAL) do-gds"

# closure round on the routed top: repairs on its final extraction, the touched nets routed again, and the final
# report, extraction and GDS of that database as the variant that sign-off reads. The router holds over 40 GB with
# the routed wires loaded, whatever its threads, so it runs alone at twelve
TOP_SIGNED = $(TOP)/results/asap7/svu_top/eco
TOP_ORFS_ECO = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/eco.mk WORK_HOME=$(CURDIR)/$(TOP) FLOW_VARIANT=eco

.PHONY: top-eco

top-eco: top-final
	scripts/stage $(TOP)/eco.stamp $(TOP)/final.stamp flow/top/eco.mk flow/top/eco.tcl flow/top/eco_route.tcl flow/top/eco_wires.tcl \
	  flow/top/eco_swap.tcl flow/top/eco_flavour.tcl -- \
	  "mkdir -p $(TOP_SIGNED) && rm -f $(TOP_SIGNED)/6_eco_placed.odb $(TOP_SIGNED)/6_eco_swaps.txt $(TOP_SIGNED)/6_1_fill.odb && \
	   cp $(TOP_RESULTS)/6_final.odb $(TOP_SIGNED)/6_eco_in.odb && \
	   cp $(TOP_RESULTS)/6_final.sdc $(TOP_SIGNED)/6_eco_in.sdc && \
	   $(foreach corner,slow fast,cp $(TOP_RESULTS)/6_final_$(corner).spef $(TOP_SIGNED)/6_eco_in_$(corner).spef && ) \
	   cp $(TOP_RESULTS)/5_route.sdc $(TOP_SIGNED)/5_route.sdc && \
	   cp $(TOP)/reports/asap7/svu_top/base/5_route_drc.rpt $(TOP_SIGNED)/6_eco_in_drc.rpt && \
	   cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_SIGNED)/6_1_fill.sdc && \
	   $(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	   { [ ! -f $(TOP_SIGNED)/6_eco_placed.odb ] || \
	     $(TOP_ORFS_ECO) run NUM_CORES=12 RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route; } && \
	   { [ ! -f $(TOP_SIGNED)/6_eco_swaps.txt ] || \
	     $(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap; } && \
	   $(TOP_ORFS_ECO) do-6_final.sdc do-6_report do-gds"

# the top's hand-off views, on the database that sign-off reads
TOP_VIEWS = $(CURDIR)/$(TOP)/views

.PHONY: top-views

top-views: top-eco
	scripts/stage $(TOP)/views.stamp $(TOP)/eco.stamp flow/views_routed.tcl constraints/svu_top.func.sdc \
	  constraints/svu_top.shift.sdc constraints/svu_top.func_flat.sdc constraints/svu_top.shift_flat.sdc -- \
	  "$(foreach corner,slow typical fast,$(TOP_ORFS_ECO) run CORNERS=$(corner) SVU_VIEW_DIR=$(TOP_VIEWS) SVU_SDC=$(CURDIR)/constraints/svu_top.func.sdc \
	     RUN_SCRIPT=$(CURDIR)/flow/views_routed.tcl RUN_LOG_NAME_STEM=6_views_$(corner) && \
	     cp $(TOP_SIGNED)/6_final_$(corner).spef $(TOP_VIEWS)/svu_top_$(corner).spef && ) \
	   cp $(TOP_SIGNED)/6_final.v $(TOP_SIGNED)/6_final.gds $(TOP_VIEWS) && \
	   cp constraints/svu_top.func.sdc constraints/svu_top.shift.sdc constraints/svu_top.func_flat.sdc constraints/svu_top.shift_flat.sdc $(TOP_VIEWS)"

# hand-off views of both levels in one folder, with the list of files and the database that each came from
VIEWS = build/views

.PHONY: views

views: chan-views top-views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/svu_chan $(VIEWS)/svu_top
	cp $(CHAN_VIEWS_FINAL)/* $(CHAN_RESULTS)/6_final.gds $(VIEWS)/svu_chan
	cp $(TOP_VIEWS)/* $(VIEWS)/svu_top
	mv $(VIEWS)/svu_chan/6_final.gds $(VIEWS)/svu_chan/svu_chan.gds
	mv $(VIEWS)/svu_top/6_final.gds $(VIEWS)/svu_top/svu_top.gds
	mv $(VIEWS)/svu_top/6_final.v $(VIEWS)/svu_top/svu_top.v
	python3 scripts/views_list.py $(VIEWS) svu_chan=$(CHAN_RESULTS)/6_final.odb svu_top=$(TOP_SIGNED)/6_final.odb \
	  > $(VIEWS)/files.txt
	cat $(VIEWS)/files.txt

# layout pictures of both levels' final databases, for the README and the records
PICTURE_TOP_DB = $(TOP_SIGNED)/6_final.odb
PICTURE = SVU_PICTURE_DB=$(1) SVU_PICTURE_PNG=$(2) xvfb-run -a $(OPENROAD) scripts/layout_picture.tcl

PICTURE_UNITS_DB = $(TOP_RESULTS)/5_1_grt.odb

.PHONY: pictures picture-units

pictures:
	$(call PICTURE,$(CHAN_RESULTS)/6_final.odb,doc/images/svu_chan_routed.png)
	$(call PICTURE,$(PICTURE_TOP_DB),doc/images/svu_top_routed.png)

# the units' picture is drawn large enough for every cell to show, and then scaled down
picture-units:
	SVU_PICTURE_DB=$(PICTURE_UNITS_DB) SVU_PICTURE_PNG=build/svu_top_units.png xvfb-run -a $(OPENROAD) scripts/unit_picture.tcl
	convert build/svu_top_units.png -resize 45% doc/images/svu_top_units.png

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
	! $(CHAN_ORFS) run SVU_ROOT=$(CURDIR) RUN_SCRIPT=$(CURDIR)/tests/cases/eco_bare_wires.tcl \
	  RUN_LOG_NAME_STEM=check_eco_wires > build/check-cases/eco_wires.log 2>&1
	grep -q "eco: [0-9]* nets without a wire" build/check-cases/eco_wires.log
	@echo "check-flow-fails: the ECO stage's wire check rejects a database with unrouted nets"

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

# the top for CI, synthesized on a stub of the partition with its RTL's ports, so that it needs none of the
# partition's views. The kit's clock gate is read as a cell because the partition's RTL instantiates it
TOP_CI = build/top-ci
TOP_CI_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ci/top.mk WORK_HOME=$(CURDIR)/$(TOP_CI)
TOP_CI_NETLIST = $(TOP_CI)/results/asap7/svu_top/base/1_2_yosys.v
GATE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

.PHONY: top-ci-synth chan-placed-views early-top-ci early-top-ci-fails

top-ci-synth:
	scripts/stage $(TOP_CI)/synth.stamp $(TOP_RTL) flow/top/config.mk flow/ci/top.mk scripts/design_files.py -- \
	  "yosys -q -p 'read_liberty -lib $(GATE_LIBERTY)' -p 'read_slang $(CHAN_RTL) --top svu_chan' -p 'blackbox svu_chan' \
	     -p 'select =svu_chan' -p 'write_verilog -noattr -blackboxes -selected $(TOP_CI)/svu_chan.v' && \
	   $(TOP_CI_ORFS) do-yosys-canonicalize && $(TOP_CI_ORFS) do-yosys"

# timing views of the partition's global placement, in a folder of their own beside the routed views. Without a
# Liberty view the command takes the partition's PHY pins as timed in shift mode, which they are not, and it
# cannot tell whether the exceptions toward the partitions' read clocks match a path
CHAN_VIEWS_PLACED = $(CHAN)/views/placed

chan-placed-views: chan-global-place
	scripts/stage $(CHAN)/views_placed.stamp $(CHAN)/global_place.stamp flow/views.tcl constraints/svu_chan.func.sdc -- \
	  "$(foreach corner,slow typical fast,$(CHAN_ORFS) run CORNERS=$(corner) SVU_VIEW_SOURCE=3_3_place_gp \
	     SVU_VIEW_DIR=$(CURDIR)/$(CHAN_VIEWS_PLACED) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=3_views_$(corner) && ) true"

TOP_CI_EARLY = signoff run signoff/svu_top.toml --early $(TOP_CI_NETLIST) -D chan_views=$(CHAN_VIEWS_PLACED)

early-top-ci: top-ci-synth chan-placed-views
	$(TOP_CI_EARLY) --out $(SIGNOFF_CI)/svu_top-early-ci

# the check must fail on functional constraints with a false path to a pin that the top does not have, both as a
# name that matches nothing and as an exception that matches no path
early-top-ci-fails: top-ci-synth chan-placed-views
	mkdir -p $(SIGNOFF_CI)
	! $(TOP_CI_EARLY) -D func_sdc=tests/cases/top_unknown_pin.sdc --out $(SIGNOFF_CI)/svu_top-early-fails \
	  > $(SIGNOFF_CI)/svu_top-early-fails.log 2>&1
	grep -q "^ *fail read/func: tests/cases/top_unknown_pin.sdc:4: pin 'u_desc.u_enable_sync.stale\*/D' not found" \
	  $(SIGNOFF_CI)/svu_top-early-fails.log
	grep -q "match no path in any mode: set_false_path at tests/cases/top_unknown_pin.sdc:4" $(SIGNOFF_CI)/svu_top-early-fails.log
	@echo "early-top-ci-fails: the top's early check rejects a false path to a pin that does not exist"

test: signoff-design check-chan check-fails check-flow-fails early-chan early-top-ci
	@echo "test: 6 passed, 0 failed"

# protocol models, outside CI
.PHONY: model

model:
	formal/murphi/run.sh build/model

# four-state simulation of both levels in Icarus
XPROP = build/xprop
IVERILOG = iverilog -g2012 -gsupported-assertions
XPROP_TOOLS = iverilog -V 2>&1 | grep -q "^Icarus Verilog version 1[3-9]" && command -v vvp > /dev/null
XPROP_PKG = tb/xprop/svu_xprop_pkg.sv
XPROP_MODELS = sim/icg_asap7.v tb/xprop/svu_xprop_channel.sv
XPROP_FAILS_RTL = $(subst rtl/top/svu_axi_sub.sv,$(XPROP)/fails/svu_axi_sub.sv,$(TOP_RTL))
XPROP_FAILS_CHAN_RTL = $(subst rtl/chan/svu_chan_request.sv,$(XPROP)/fails/svu_chan_request.sv,$(CHAN_RTL))

# the benches find every clock gate by its cell name through a VPI module, and watch its output for an unknown
XPROP_GATES = $(XPROP)/svu_xprop_gates.vpi
XPROP_IVERILOG = $(IVERILOG) -L $(XPROP) -m svu_xprop_gates
XPROP_VVP = vvp -n -M $(XPROP) -m svu_xprop_gates

.PHONY: xprop xprop-fails

$(XPROP_GATES): tb/xprop/svu_xprop_gates.c
	mkdir -p $(XPROP)
	cd $(XPROP) && iverilog-vpi --name=svu_xprop_gates $(CURDIR)/tb/xprop/svu_xprop_gates.c

xprop: $(XPROP_GATES)
	@$(XPROP_TOOLS) || { echo "xprop: needs iverilog and vvp of Icarus Verilog 13"; exit 1; }
	mkdir -p $(XPROP)
	$(XPROP_IVERILOG) -o $(XPROP)/chan.vvp -s svu_chan_xprop_tb $(XPROP_PKG) $(CHAN_RTL) $(XPROP_MODELS) \
	  tb/xprop/svu_chan_xprop_tb.sv
	$(XPROP_VVP) $(XPROP)/chan.vvp > $(XPROP)/chan.log 2>&1; cat $(XPROP)/chan.log
	$(XPROP_IVERILOG) -o $(XPROP)/top.vvp -s svu_top_xprop_tb $(XPROP_PKG) $(TOP_RTL) sim/fakeram_256x64.v \
	  sim/fakeregfile_128x64.v $(XPROP_MODELS) tb/xprop/svu_top_xprop_tb.sv
	$(XPROP_VVP) $(XPROP)/top.vvp > $(XPROP)/top.log 2>&1; cat $(XPROP)/top.log
	grep -q "^XPROP PASS svu_chan:" $(XPROP)/chan.log || { echo "xprop: svu_chan failed"; exit 1; }
	grep -q "^XPROP PASS svu_top:" $(XPROP)/top.log || { echo "xprop: svu_top failed"; exit 1; }
	@echo "xprop: both levels pass"

# the partition's bench must reject a copy of svu_chan_request whose queue gates take their enables from a write slot
# without reset, and the top's bench a copy of svu_axi_sub whose axi_rlast has no reset
xprop-fails: $(XPROP_GATES)
	@$(XPROP_TOOLS) || { echo "xprop-fails: needs iverilog and vvp of Icarus Verilog 13"; exit 1; }
	mkdir -p $(XPROP)/fails
	sed -f tests/cases/xprop_gate_enable_reset.sed rtl/chan/svu_chan_request.sv > $(XPROP)/fails/svu_chan_request.sv
	! cmp -s rtl/chan/svu_chan_request.sv $(XPROP)/fails/svu_chan_request.sv || { echo "xprop-fails: the gate case changed nothing"; exit 1; }
	$(XPROP_IVERILOG) -o $(XPROP)/fails/chan.vvp -s svu_chan_xprop_tb $(XPROP_PKG) $(XPROP_FAILS_CHAN_RTL) $(XPROP_MODELS) \
	  tb/xprop/svu_chan_xprop_tb.sv
	$(XPROP_VVP) $(XPROP)/fails/chan.vvp > $(XPROP)/fails/chan.log 2>&1; cat $(XPROP)/fails/chan.log
	grep -q "^xprop: svu_chan_xprop_tb.dut.u_request.g_request\[[0-9]*\].u_gate.u_icg.GCLK unknown" $(XPROP)/fails/chan.log \
	  || { echo "xprop-fails: the bench did not name the gate"; exit 1; }
	grep -q "^XPROP FAIL svu_chan: clock gate output unknown" $(XPROP)/fails/chan.log || { echo "xprop-fails: the bench missed the unknown gate"; exit 1; }
	sed -f tests/cases/xprop_rlast_reset.sed rtl/top/svu_axi_sub.sv > $(XPROP)/fails/svu_axi_sub.sv
	! cmp -s rtl/top/svu_axi_sub.sv $(XPROP)/fails/svu_axi_sub.sv || { echo "xprop-fails: the case changed nothing"; exit 1; }
	$(XPROP_IVERILOG) -o $(XPROP)/fails/top.vvp -s svu_top_xprop_tb $(XPROP_PKG) $(XPROP_FAILS_RTL) sim/fakeram_256x64.v \
	  sim/fakeregfile_128x64.v $(XPROP_MODELS) tb/xprop/svu_top_xprop_tb.sv
	$(XPROP_VVP) $(XPROP)/fails/top.vvp > $(XPROP)/fails/top.log 2>&1; cat $(XPROP)/fails/top.log
	grep -q "^XPROP FAIL svu_top: axi_rlast unknown" $(XPROP)/fails/top.log || { echo "xprop-fails: the bench missed the lost reset"; exit 1; }
	@echo "xprop-fails: the benches reject a clock gate whose enable has no reset and axi_rlast without its reset"

# the top bench's wander run with a probe bound into every partition, which times each beat at the partition's own
# ports and so runs on the RTL and on the final netlists alike. Verilator stops at the first $error unless its limit
# is raised, so the run goes on to its end and its log is judged
WANDER = build/wander
WANDER_PROBE = tb/top/svu_wander_probe.sv
WANDER_RUN = $(call BENCH_RUN,$(1),wander,top) +verilator+error+limit+1000
WANDER_NETLISTS = $(TOP_SIGNED)/6_final.v $(CHAN_RESULTS)/6_final.v

# $(1) log; a writer that found its buffer full reads a peak of 12, so the peak must stay under it
wander_judge = python3 scripts/probe_log.py wander $(1) wander_latency_cycles:le:12 wander_eb_peak:lt:12

# $(1) folder, $(2) design files, $(3) more options of Verilator
define wander_build
scripts/stage $(1)/build.stamp $(2) $(call BENCH_FILES,designs/svu_top.json) $(WANDER_PROBE) -- \
  "$(VERILATE) $(3) --top-module svu_top_tb --Mdir $(1)/obj -o bench $(2) $(call BENCH_FILES,designs/svu_top.json) \
   $(WANDER_PROBE) > $(1)/build.log 2>&1" || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: wander wander-fails wander-netlist

wander:
	$(call wander_build,$(WANDER)/rtl,$(TOP_RTL))
	$(call WANDER_RUN,$(WANDER)/rtl/obj) > $(WANDER)/rtl/wander.log 2>&1 || true
	@$(call wander_judge,$(WANDER)/rtl/wander.log)

# the same run on a partition that holds each pop for seven cycles must fail on the beats' latency
wander-fails:
	mkdir -p $(WANDER)/fails
	sed -f tests/cases/bench_slow_pop.sed rtl/chan/svu_chan_deskew.sv > $(WANDER)/fails/svu_chan_deskew.sv
	! cmp -s rtl/chan/svu_chan_deskew.sv $(WANDER)/fails/svu_chan_deskew.sv || \
	  { echo "wander-fails: bench_slow_pop changed nothing"; exit 1; }
	$(call wander_build,$(WANDER)/fails,$(subst rtl/chan/svu_chan_deskew.sv,$(WANDER)/fails/svu_chan_deskew.sv,$(TOP_RTL)))
	$(call WANDER_RUN,$(WANDER)/fails/obj) > $(WANDER)/fails/wander.log 2>&1 || true
	@! $(call wander_judge,$(WANDER)/fails/wander.log) || { echo "wander-fails: the slow partition passed"; exit 1; }
	grep -q "wander probe .*u_chan[0-3]\.u_wander_probe: beat captured at [0-9]* ps took [0-9]* core cycles to ret_valid" \
	  $(WANDER)/fails/wander.log || { echo "wander-fails: no beat over 12 core cycles was reported"; exit 1; }
	@echo "wander-fails: the probe rejects beats over 12 core cycles from a partition that holds each pop"

# the same run on the final netlists of both levels, with the kit's cells from their Liberty as scan-sim builds them,
# and with the options under which scan-sim builds the top's netlist in minutes. A netlist that names a buffer like its
# net is not legal Verilog: WANDER_NETLISTS can then name the renamed netlists that tb/scan/netlist.tcl writes
wander-netlist:
	for netlist in $(WANDER_NETLISTS); do [ -f $$netlist ] || { echo "wander-netlist: missing $$netlist"; exit 1; }; done
	$(MAKE) --no-print-directory $(SCAN)/cells.v
	$(call wander_build,$(WANDER)/netlist,$(SCAN)/cells.v $(WANDER_NETLISTS),-fno-dfg -MAKEFLAGS OPT_FAST=-O1)
	$(call WANDER_RUN,$(WANDER)/netlist/obj) > $(WANDER)/netlist/wander.log 2>&1 || true
	@$(call wander_judge,$(WANDER)/netlist/wander.log)

# the top bench's slots run with a probe bound into the planner, which counts the line-buffer slots that the records
# hold at once from the planner's own ports
SLOTS = build/slots
SLOT_PROBE = tb/top/svu_slot_probe.sv
SLOTS_LEAST = 108

# $(1) log
slots_judge = python3 scripts/probe_log.py slots $(1) slots_in_use_peak:ge:$(SLOTS_LEAST) slot_highest:ge:0

# $(1) folder, $(2) bench files
define slots_build
scripts/stage $(1)/build.stamp $(TOP_RTL) $(2) $(SLOT_PROBE) -- \
  "$(VERILATE) --top-module svu_top_tb --Mdir $(1)/obj -o bench $(TOP_RTL) $(2) $(SLOT_PROBE) > $(1)/build.log 2>&1" \
  || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: slots slots-fails

slots:
	$(call slots_build,$(SLOTS)/rtl,$(call BENCH_FILES,designs/svu_top.json))
	$(call BENCH_RUN,$(SLOTS)/rtl/obj,slots,top) > $(SLOTS)/rtl/slots.log 2>&1 || true
	@$(call slots_judge,$(SLOTS)/rtl/slots.log)

# the same run with the R channel left free must fail, because the view then drains its records as they come
slots-fails:
	mkdir -p $(SLOTS)/fails
	sed -f tests/cases/bench_slots_free_r.sed tb/top/svu_top_tb.sv > $(SLOTS)/fails/svu_top_tb.sv
	! cmp -s tb/top/svu_top_tb.sv $(SLOTS)/fails/svu_top_tb.sv || \
	  { echo "slots-fails: bench_slots_free_r changed nothing"; exit 1; }
	$(call slots_build,$(SLOTS)/fails,$(subst tb/top/svu_top_tb.sv,$(SLOTS)/fails/svu_top_tb.sv,$(call BENCH_FILES,designs/svu_top.json)))
	$(call BENCH_RUN,$(SLOTS)/fails/obj,slots,top) > $(SLOTS)/fails/slots.log 2>&1 || true
	! $(call slots_judge,$(SLOTS)/fails/slots.log) > $(SLOTS)/fails/judge.txt || \
	  { cat $(SLOTS)/fails/judge.txt; echo "slots-fails: the run with R free passed"; exit 1; }
	grep -q "slots_in_use_peak [0-9]*, outside its bound (ge $(SLOTS_LEAST))" $(SLOTS)/fails/judge.txt || \
	  { cat $(SLOTS)/fails/judge.txt; echo "slots-fails: the run failed for another reason"; exit 1; }
	@echo "slots-fails: the slots run with R free holds fewer than $(SLOTS_LEAST) slots and is rejected"

# own sign-off scripts
# each script writes its figures to a results file, and verdict.py prints one line for it. A script that could not
# run leaves an error line or no figure, and either fails its verdict
SIGNOFF_SCRIPTS = build/signoff-scripts
SIGNOFF_OUT = build/signoff
SIGNOFF_THREADS = 2
STA = sta -no_init -no_splash -exit -threads $(SIGNOFF_THREADS)
SIGNOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(SIGNOFF_THREADS)
LEVEL_SESSION = $(SIGNOFF_OPENROAD) scripts/signoff/level_session.tcl
VERDICT = python3 scripts/signoff/verdict.py

# the kit's and the SRAMs' Liberty files of a corner (SLOW or FAST), without the partition's view, which the flat
# sessions replace by its netlist
KIT_LIBS = $(filter-out %/svu_chan_slow.lib %/svu_chan_fast.lib,$(shell $(TOP_ORFS) print-$(1)_LIB_FILES | sed 's/^[^:]*: //'))

FLAT = $(SIGNOFF_SCRIPTS)/flat
FLAT_CHECKS_func = timing core_clock read_clocks gray_skew clock_slew
FLAT_CHECKS_shift = timing clock_slew
# exceptions on the partitions' pins that only the flat sessions see
FLAT_SDC_func = constraints/svu_top.func_flat.sdc
FLAT_SDC_shift = constraints/svu_top.shift_flat.sdc
FLAT_SESSION = SVU_CHAN_RESULTS=$(CHAN_RESULTS) SVU_CHAN_SIGNOFF=$(SIGNOFF_OUT)/svu_chan SVU_TOP_RESULTS=$(TOP_SIGNED) \
  SVU_TOP_SIGNOFF=$(SIGNOFF_OUT)/svu_top SVU_CROSSINGS=signoff/svu_chan.toml $(STA) scripts/signoff/flat_session.tcl
FLAT_FUNC = $(FLAT)/func_SS/results.txt $(FLAT)/func_FF/results.txt
FLAT_ALL = $(FLAT_FUNC) $(FLAT)/shift_SS/results.txt $(FLAT)/shift_FF/results.txt

LEVELS = $(SIGNOFF_SCRIPTS)/levels
BENCHES = $(SIGNOFF_SCRIPTS)/benches
# the kit's clock gate, which the sign-off command supplies to its own runs, comes from its model here
BENCH_FILES = sim/icg_asap7.v $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join( \
  [model for macro in design["macros"] for model in macro.get("model", [])] + design["bench"]["files"]))' $(1))
VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIGNOFF_THREADS) \
  --x-assign unique --x-initial unique
BENCH_RUN = timeout 1800 $(1)/bench +verilator+seed+1 $$(grep -m1 'test=$(2) ' tb/$(3)/runs.txt) +period_ns=0.937

.PHONY: signoff-flat signoff-levels signoff-benches signoff-scripts signoff-scripts-fail
.PHONY: signoff-timing signoff-core-clock signoff-read-clocks signoff-gray-skew signoff-clock-slew
.PHONY: signoff-beats signoff-slvt signoff-utilization signoff-m7 signoff-port-buffers

# one sta session for each mode and corner, on both levels' final netlists and parasitics, linked flat
signoff-flat:
	@rm -rf $(FLAT)
	@$(foreach mode,func shift,$(foreach corner,SS FF,mkdir -p $(FLAT)/$(mode)_$(corner) && \
	  SVU_MODE=$(mode) SVU_CORNER=$(corner) SVU_OUT=$(FLAT)/$(mode)_$(corner) SVU_CHECKS='$(FLAT_CHECKS_$(mode))' \
	  SVU_LIBS='$(call KIT_LIBS,$(if $(filter SS,$(corner)),SLOW,FAST))' \
	  SVU_SDC=constraints/svu_top.$(mode).sdc SVU_FLAT_SDC=$(FLAT_SDC_$(mode)) SVU_CHAN_SDC=constraints/svu_chan.$(mode).sdc \
	  $(FLAT_SESSION) > $(FLAT)/$(mode)_$(corner)/session.log 2>&1 || true;))

# each level's final database
signoff-levels:
	@rm -rf $(LEVELS)
	@mkdir -p $(LEVELS)
	@SVU_LEVEL=svu_chan SVU_DB=$(CHAN_RESULTS)/6_final.odb SVU_RESULTS=$(LEVELS)/svu_chan.txt \
	  SVU_CHECKS='slvt_share utilization' $(LEVEL_SESSION) > $(LEVELS)/svu_chan.log 2>&1 || true
	@SVU_LEVEL=svu_top SVU_DB=$(TOP_SIGNED)/6_final.odb SVU_RESULTS=$(LEVELS)/svu_top.txt SVU_CHAN_DB=$(CHAN_RESULTS)/6_final.odb \
	  SVU_CHECKS='slvt_share utilization m7_reserve port_buffers' $(LEVEL_SESSION) > $(LEVELS)/svu_top.log 2>&1 || true

# the partition bench's offsets and workload runs (the workload run has wander) and the top bench's wander run
signoff-benches:
	@rm -rf $(BENCHES)/*.log $(BENCHES)/results.txt
	@mkdir -p $(BENCHES)
	-@scripts/stage $(BENCHES)/chan/build.stamp $(CHAN_RTL) $(call BENCH_FILES,designs/svu_chan.json) -- \
	  "$(VERILATE) --top-module svu_chan_tb --Mdir $(BENCHES)/chan -o bench \
	   $(CHAN_RTL) $(call BENCH_FILES,designs/svu_chan.json) > $(BENCHES)/chan_build.log 2>&1" > /dev/null
	-@$(call BENCH_RUN,$(BENCHES)/chan,offsets,chan) > $(BENCHES)/chan_offsets.log 2>&1
	-@$(call BENCH_RUN,$(BENCHES)/chan,workload,chan) > $(BENCHES)/chan_workload.log 2>&1
	-@mkdir -p $(WANDER)/rtl && $(call wander_build,$(WANDER)/rtl,$(TOP_RTL)) > /dev/null
	-@$(call WANDER_RUN,$(WANDER)/rtl/obj) > $(BENCHES)/top_wander.log 2>&1
	@python3 scripts/signoff/bench_figures.py $(BENCHES)/results.txt chan/offsets=$(BENCHES)/chan_offsets.log \
	  chan/workload=$(BENCHES)/chan_workload.log top/wander=$(BENCHES)/top_wander.log

# each bench must fail on an RTL copy that its sed script breaks, with the message that names the fault. Verilator's
# $finish exits 0 either way, so the logs are judged
BENCH_FAILS = build/bench-fails

# $(1) case, $(2) RTL file that its sed script changes, $(3) message that the run must print, $(4) level, $(5) run
define bench_fail_run
mkdir -p $(BENCH_FAILS)/$(1)
sed -f tests/cases/$(1).sed $(2) > $(BENCH_FAILS)/$(1)/$(notdir $(2))
! cmp -s $(2) $(BENCH_FAILS)/$(1)/$(notdir $(2)) || { echo "bench-fails: $(1) changed nothing"; exit 1; }
$(VERILATE) --top-module svu_$(4)_tb --Mdir $(BENCH_FAILS)/$(1)/obj -o bench \
  $(subst $(2),$(BENCH_FAILS)/$(1)/$(notdir $(2)),$(if $(filter top,$(4)),$(TOP_RTL),$(CHAN_RTL))) \
  $(call BENCH_FILES,designs/svu_$(4).json) > $(BENCH_FAILS)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_FAILS)/$(1)/build.log; exit 1; }
$(call BENCH_RUN,$(BENCH_FAILS)/$(1)/obj,$(5),$(4)) > $(BENCH_FAILS)/$(1)/$(5).log 2>&1 || true
grep -q "^BENCH FAIL" $(BENCH_FAILS)/$(1)/$(5).log || { echo "bench-fails: $(1) passed"; exit 1; }
grep -q "$(3)" $(BENCH_FAILS)/$(1)/$(5).log || { echo "bench-fails: $(1) failed for another reason"; exit 1; }
endef

.PHONY: bench-fails

bench-fails:
	$(call bench_fail_run,bench_shallow_buffer,rtl/chan/svu_chan.sv,^FAIL cycle [0-9]*: channel [0-3]: stat_overflow [01]*1[01]* stat_underflow,top,wander)
	@echo "bench-fails: the wander run rejects an elastic-buffer overflow (make wander-fails covers a beat over 12 cycles)"
	$(call bench_fail_run,bench_chan_early_open,rtl/chan/svu_chan_control.sv,beats before the buffers open: edge,chan,resets)
	@echo "bench-fails: the partition's resets run rejects write sides that open four cycles early"
	$(call bench_fail_run,bench_chan_early_reset,rtl/chan/svu_chan_control.sv,reads [1-9][0-9]* after 0 beats since reset,top,resets)
	@echo "bench-fails: the top's resets run rejects write sides that open one cycle early"
	$(call bench_fail_run,bench_dense_full_row,rtl/top/svu_planner.sv,dense stop:,top,stops)
	@echo "bench-fails: the top's stops run rejects a planner that walks a dense row past its stop"
	$(call bench_fail_run,bench_gather_cut_error,rtl/top/svu_idx_reader.sv,gather cut:,top,stops)
	@echo "bench-fails: the top's stops run rejects an index error that stops at the splitter's cut"
	$(call bench_fail_run,bench_open_error_step,rtl/top/svu_beat_former.sv,^FAIL cycle [0-9]*: ecc: dense poison,top,ecc)
	@echo "bench-fails: the top's ecc run rejects an open beat whose error flag loads only outside the assembly step"

VERDICT_TIMING = $(VERDICT) timing --scopes func/SS,func/FF,shift/SS,shift/FF $(FLAT_ALL)
VERDICT_CORE_CLOCK = $(VERDICT) core_clock --scopes func/SS,func/FF $(FLAT_FUNC)
VERDICT_READ_CLOCKS = $(VERDICT) read_clock --scopes func/SS,func/FF $(FLAT_FUNC)
VERDICT_GRAY_SKEW = $(VERDICT) gray_skew --scopes func/SS,func/FF $(FLAT_FUNC)
VERDICT_BEATS = $(VERDICT) beats --scopes chan/offsets,chan/workload,top/wander $(BENCHES)/results.txt
VERDICT_SLVT = $(VERDICT) slvt_share --scopes svu_chan,svu_top $(LEVELS)/svu_chan.txt $(LEVELS)/svu_top.txt
VERDICT_UTILIZATION = $(VERDICT) utilization --scopes svu_chan,svu_top $(LEVELS)/svu_chan.txt $(LEVELS)/svu_top.txt
VERDICT_M7 = $(VERDICT) m7_reserve --scopes svu_top $(LEVELS)/svu_top.txt
VERDICT_PORT_BUFFERS = $(VERDICT) port_buffers --scopes svu_top $(LEVELS)/svu_top.txt
VERDICT_CLOCK_SLEW = $(VERDICT) clock_slew --scopes func/SS,func/FF,shift/SS,shift/FF $(FLAT_ALL)

signoff-timing: signoff-flat
	@$(VERDICT_TIMING)

signoff-core-clock: signoff-flat
	@$(VERDICT_CORE_CLOCK)

signoff-read-clocks: signoff-flat
	@$(VERDICT_READ_CLOCKS)

signoff-gray-skew: signoff-flat
	@$(VERDICT_GRAY_SKEW)

signoff-beats: signoff-benches
	@$(VERDICT_BEATS)

signoff-slvt: signoff-levels
	@$(VERDICT_SLVT)

signoff-utilization: signoff-levels
	@$(VERDICT_UTILIZATION)

signoff-m7: signoff-levels
	@$(VERDICT_M7)

signoff-port-buffers: signoff-levels
	@$(VERDICT_PORT_BUFFERS)

signoff-clock-slew: signoff-flat
	@$(VERDICT_CLOCK_SLEW)

signoff-scripts: signoff-flat signoff-benches signoff-levels
	@status=0; \
	$(VERDICT_TIMING) || status=1; \
	$(VERDICT_CORE_CLOCK) || status=1; \
	$(VERDICT_READ_CLOCKS) || status=1; \
	$(VERDICT_GRAY_SKEW) || status=1; \
	$(VERDICT_BEATS) || status=1; \
	$(VERDICT_SLVT) || status=1; \
	$(VERDICT_UTILIZATION) || status=1; \
	$(VERDICT_M7) || status=1; \
	$(VERDICT_PORT_BUFFERS) || status=1; \
	$(VERDICT_CLOCK_SLEW) || status=1; \
	exit $$status

# every script must fail on its bad input, with the message that names the fault
FAILS = $(SIGNOFF_SCRIPTS)/fails
FAIL_CHAN_RESULTS = $(CHAN_RESULTS)
FAIL_CHAN_DB = $(CHAN_RESULTS)/6_final.odb
FAIL_TOP_DB = $(TOP_SIGNED)/6_final.odb
CHAN_ALONE = SVU_MODE=func SVU_CORNER=SS SVU_LIBS='$(call KIT_LIBS,SLOW)' SVU_CHAN_RESULTS=$(FAILS)/chan_slow \
  SVU_CHAN_SIGNOFF=$(FAILS)/none SVU_CROSSINGS=signoff/svu_chan.toml SVU_CHAN_SDC=constraints/svu_chan.func.sdc

signoff-scripts-fail:
	rm -rf $(FAILS)
	mkdir -p $(FAILS)
	SVU_LIBS='$(call KIT_LIBS,SLOW)' SVU_CASE_IN=$(FAIL_CHAN_RESULTS) SVU_CASE_OUT=$(FAILS)/chan_slow \
	  $(STA) tests/cases/chan_slow_nets.tcl > $(FAILS)/chan_slow.log 2>&1
	! $(CHAN_ALONE) SVU_OUT=$(FAILS)/missing SVU_CHAN_RESULTS=$(FAILS)/none SVU_SDC=constraints/svu_chan.func.sdc \
	  SVU_CHECKS=timing $(STA) scripts/signoff/flat_session.tcl > $(FAILS)/missing.log 2>&1
	! $(VERDICT) timing --scopes func/SS $(FAILS)/missing/results.txt > $(FAILS)/missing.verdict
	grep -q "^FAIL timing: func/SS did not run: missing $(FAILS)/none/6_final.v" $(FAILS)/missing.verdict
	$(CHAN_ALONE) SVU_OUT=$(FAILS)/slow SVU_SDC=constraints/svu_chan.func.sdc \
	  SVU_CHECKS='timing core_clock read_clocks gray_skew' $(STA) scripts/signoff/flat_session.tcl > $(FAILS)/slow.log 2>&1
	! $(VERDICT) timing --scopes func/SS $(FAILS)/slow/results.txt > $(FAILS)/timing.verdict
	grep -q "^FAIL timing: setup_wns -[0-9.]* ps at func/SS .*, limit 0 ps" $(FAILS)/timing.verdict
	! $(VERDICT) core_clock --scopes func/SS $(FAILS)/slow/results.txt > $(FAILS)/core_clock.verdict
	grep -q "^FAIL core_clock: .*skew [0-9.]* ps at func/SS .*, limit 100 ps" $(FAILS)/core_clock.verdict
	! $(VERDICT) read_clock --scopes func/SS $(FAILS)/slow/results.txt > $(FAILS)/read_clock.verdict
	grep -q "^FAIL read_clock: insertion [0-9.]* ps at func/SS lane0, limit 350 ps" $(FAILS)/read_clock.verdict
	! $(VERDICT) gray_skew --scopes func/SS $(FAILS)/slow/results.txt > $(FAILS)/gray_skew.verdict
	grep -q "^FAIL gray_skew: spread [0-9.]* ps at func/SS lane1/u_write_sync, limit 250 ps" $(FAILS)/gray_skew.verdict
	$(CHAN_ALONE) SVU_OUT=$(FAILS)/slew SVU_SDC=tests/cases/chan_clock_slew.sdc \
	  SVU_CHECKS=clock_slew $(STA) scripts/signoff/flat_session.tcl > $(FAILS)/slew.log 2>&1
	! $(VERDICT) clock_slew --scopes func/SS $(FAILS)/slew/results.txt > $(FAILS)/clock_slew.verdict
	grep -q "^FAIL clock_slew: slew [0-9.]* ps at func/SS .*, limit 5 ps" $(FAILS)/clock_slew.verdict
	python3 scripts/signoff/bench_figures.py $(FAILS)/benches.txt chan/offsets=tests/cases/bench_latency_over.txt \
	  chan/workload=$(FAILS)/none.log top/wander=tests/cases/bench_wander_overflow.txt
	! $(VERDICT) beats --scopes chan/offsets,chan/workload,top/wander $(FAILS)/benches.txt > $(FAILS)/beats.verdict
	grep -q "^FAIL beats: chan/workload did not run: missing $(FAILS)/none.log" $(FAILS)/beats.verdict
	grep -q "top/wander did not run: no BENCH PASS in tests/cases/bench_wander_overflow.txt" $(FAILS)/beats.verdict
	grep -q "latency 13 cycles at chan/offsets, limit 12 cycles" $(FAILS)/beats.verdict
	python3 scripts/signoff/bench_figures.py $(FAILS)/wander.txt top/wander=tests/cases/bench_wander_latency_over.txt
	! $(VERDICT) beats --scopes top/wander $(FAILS)/wander.txt > $(FAILS)/wander.verdict
	grep -q "^FAIL beats: latency 13 cycles at top/wander, limit 12 cycles" $(FAILS)/wander.verdict
	SVU_CASE_IN=$(FAIL_CHAN_DB) SVU_CASE_OUT=$(FAILS)/chan_all_slvt.odb $(SIGNOFF_OPENROAD) tests/cases/chan_all_slvt.tcl > $(FAILS)/chan_all_slvt.log 2>&1
	SVU_LEVEL=svu_chan SVU_DB=$(FAILS)/chan_all_slvt.odb SVU_RESULTS=$(FAILS)/chan_all_slvt.txt SVU_CHECKS=slvt_share \
	  $(LEVEL_SESSION) >> $(FAILS)/chan_all_slvt.log 2>&1
	! $(VERDICT) slvt_share --scopes svu_chan $(FAILS)/chan_all_slvt.txt > $(FAILS)/slvt_share.verdict
	grep -q "^FAIL slvt_share: share 100.0 % at svu_chan" $(FAILS)/slvt_share.verdict
	SVU_CASE_IN=$(FAIL_CHAN_DB) SVU_CASE_OUT=$(FAILS)/chan_overfilled.odb $(SIGNOFF_OPENROAD) tests/cases/chan_overfilled.tcl > $(FAILS)/chan_overfilled.log 2>&1
	SVU_LEVEL=svu_chan SVU_DB=$(FAILS)/chan_overfilled.odb SVU_RESULTS=$(FAILS)/chan_overfilled.txt SVU_CHECKS=utilization \
	  $(LEVEL_SESSION) >> $(FAILS)/chan_overfilled.log 2>&1
	! $(VERDICT) utilization --scopes svu_chan $(FAILS)/chan_overfilled.txt > $(FAILS)/utilization.verdict
	grep -q "^FAIL utilization: utilization [0-9.]* % at svu_chan core, limit 58 %" $(FAILS)/utilization.verdict
	SVU_CASE_IN=$(FAIL_TOP_DB) SVU_CASE_OUT=$(FAILS)/top_m7.odb $(SIGNOFF_OPENROAD) tests/cases/top_m7_intruder.tcl > $(FAILS)/top_m7.log 2>&1
	SVU_LEVEL=svu_top SVU_DB=$(FAILS)/top_m7.odb SVU_RESULTS=$(FAILS)/top_m7.txt SVU_CHECKS=m7_reserve \
	  $(LEVEL_SESSION) >> $(FAILS)/top_m7.log 2>&1
	! $(VERDICT) m7_reserve --scopes svu_top $(FAILS)/top_m7.txt > $(FAILS)/m7_reserve.verdict
	grep -q "reserved_tracks [0-9.]* % at svu_top [0-9/]*, limit 33.33 %" $(FAILS)/m7_reserve.verdict
	grep -q "signal_in_reserve 1 nets at svu_top m7_intruder" $(FAILS)/m7_reserve.verdict
	SVU_CASE_IN=$(FAIL_CHAN_DB) SVU_CASE_OUT=$(FAILS)/chan_unbuffered.odb $(SIGNOFF_OPENROAD) tests/cases/chan_unbuffered_port.tcl > $(FAILS)/port_buffers.log 2>&1
	SVU_LEVEL=svu_top SVU_DB=$(FAIL_TOP_DB) SVU_RESULTS=$(FAILS)/port_buffers.txt SVU_CHAN_DB=$(FAILS)/chan_unbuffered.odb \
	  SVU_CHECKS=port_buffers $(LEVEL_SESSION) >> $(FAILS)/port_buffers.log 2>&1
	! $(VERDICT) port_buffers --scopes svu_top $(FAILS)/port_buffers.txt > $(FAILS)/port_buffers.verdict
	grep -q "unbuffered 4 ports at svu_top ch0_phy0_dq\[5\], limit 0 ports" $(FAILS)/port_buffers.verdict
	! SVU_CASE_OUT=$(FAILS)/port_reference.sdc tclsh tests/cases/port_reference_missing.tcl > $(FAILS)/port_reference.log 2>&1
	grep -q "no reference pin for scan_clk in the command's effective constraints" $(FAILS)/port_reference.log
	! $(VERDICT) timing --scopes func/SS tests/cases/garbled_results.txt > $(FAILS)/garbled.verdict
	grep -q "^FAIL timing: line not understood in tests/cases/garbled_results.txt" $(FAILS)/garbled.verdict
	@echo "signoff-scripts-fail: every script fails on its bad input"

# scan shift simulation on the netlists of each level's latest database, in which chains exist from global placement on
SCAN = build/scan-sim
SCAN_THREADS = 2
SCAN_OPENROAD = openroad -exit -no_init -no_splash -threads $(SCAN_THREADS)
SCAN_STAGES = 6_final.odb 5_*.odb 4_cts.odb 3_place.odb
SCAN_CHAN_DB ?= $(firstword $(shell ls -t $(addprefix $(CHAN_RESULTS)/,$(SCAN_STAGES)) 2> /dev/null))
SCAN_TOP_DB ?= $(firstword $(shell ls -t $(TOP_SIGNED)/6_final.odb $(addprefix $(TOP_RESULTS)/,$(SCAN_STAGES)) 2> /dev/null))
SCAN_LIBERTY = $(foreach vt,L R SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz OA_$(vt)VT_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib))

# $(1) folder, $(2) module, $(3) chains, $(4) netlists, $(5) modules whose chains the level's chains pass through
# without the dfg pass and with -O1, the top builds in 6 minutes instead of 17, and its shift still takes 2 seconds
define scan_run
python3 tb/scan/chains.py --liberty $(SCAN_LIBERTY) --top $(2) $(addprefix --block ,$(5)) --out $(1) $(4)
verilator --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SCAN_THREADS) -fno-dfg \
  -MAKEFLAGS OPT_FAST=-O1 --top-module svu_scan_tb -GCHAINS=$(3) -Mdir $(1)/obj -o svu_scan_tb \
  $(SCAN)/cells.v sim/icg_asap7.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v $(4) $(1)/svu_scan_dut.sv \
  tb/scan/svu_scan_tb.sv \
  > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; exit 1; }
$(1)/obj/svu_scan_tb +level=$(2) +chains=$(1)/chains.txt | tee $(1)/sim.log
endef

.PHONY: scan-netlist-chan scan-sim-chan scan-sim-top scan-sim scan-sim-fails

# the clock gate has no function in the Liberty and is left out here, and sim/icg_asap7.v stands in for it
$(SCAN)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN)
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-netlist-chan:
	mkdir -p $(SCAN)/chan
	SCAN_DB=$(SCAN_CHAN_DB) SCAN_NETLIST=$(SCAN)/chan/svu_chan.v $(SCAN_OPENROAD) tb/scan/netlist.tcl

scan-sim-chan: scan-netlist-chan $(SCAN)/cells.v
	$(call scan_run,$(SCAN)/chan,svu_chan,2,$(SCAN)/chan/svu_chan.v)
	grep -q "^scan-sim: svu_chan PASS" $(SCAN)/chan/sim.log || { echo "scan-sim: svu_chan failed"; exit 1; }

# the partition's netlist stands in for each svu_chan, so that chains 8 to 15 run through it
scan-sim-top: scan-netlist-chan $(SCAN)/cells.v
	mkdir -p $(SCAN)/top
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN)/top/svu_top.v $(SCAN_OPENROAD) tb/scan/netlist.tcl
	$(call scan_run,$(SCAN)/top,svu_top,16,$(SCAN)/top/svu_top.v $(SCAN)/chan/svu_chan.v,svu_chan)
	grep -q "^scan-sim: svu_top PASS" $(SCAN)/top/sim.log || { echo "scan-sim: svu_top failed"; exit 1; }

# each chain shifts its pattern with scan_en high, so a clock gate that stays closed in shift stops its flops and fails
# the chain: this run is what shows every gate open in shift
scan-sim: scan-sim-chan scan-sim-top
	@echo "scan-sim: every chain of both levels shifts"

# the simulation must fail on a partition whose chain 1 has a flop with SE tied low, and on one whose chain 0 is cut
scan-sim-fails: scan-sim-chan
	mkdir -p $(SCAN)/fails/enable $(SCAN)/fails/cut
	python3 tests/cases/scan_break.py --chain 1 --pin SE $(SCAN)/chan/svu_chan.v $(SCAN)/chan/order.txt \
	  $(SCAN)/fails/enable/svu_chan.v
	$(call scan_run,$(SCAN)/fails/enable,svu_chan,2,$(SCAN)/fails/enable/svu_chan.v)
	grep -q "^svu_chan chain 0 length [0-9]* .*PASS$$" $(SCAN)/fails/enable/sim.log
	grep -q "^svu_chan chain 1 length [0-9]* .*FAIL (" $(SCAN)/fails/enable/sim.log
	grep -q "^scan-sim: svu_chan FAIL, 1 of 2 chains" $(SCAN)/fails/enable/sim.log
	python3 tests/cases/scan_break.py --chain 0 --pin SI $(SCAN)/chan/svu_chan.v $(SCAN)/chan/order.txt \
	  $(SCAN)/fails/cut/svu_chan.v
	$(call scan_run,$(SCAN)/fails/cut,svu_chan,2,$(SCAN)/fails/cut/svu_chan.v)
	grep -q "^svu_chan chain 0 length unknown FAIL (after [0-9]* flops, .* drives no scan input" $(SCAN)/fails/cut/sim.log
	grep -q "^svu_chan chain 1 length [0-9]* .*PASS$$" $(SCAN)/fails/cut/sim.log
	grep -q "^scan-sim: svu_chan FAIL, 1 of 2 chains" $(SCAN)/fails/cut/sim.log
	@echo "scan-sim-fails: the simulation names chain 1 with SE tied low at a flop, and chain 0 cut"

# whole sign-off: both levels to GDS, the command on the partition and then on the top, and the project's own
# scripts with their failing cases. A FAIL of the command stops here, OPEN (every miss pending) goes on
.PHONY: signoff signoff-chan signoff-top

signoff-chan: chan-views
	signoff run signoff/svu_chan.toml

signoff-top: top-views signoff-chan
	signoff run signoff/svu_top.toml

signoff: early-top signoff-chan signoff-top signoff-scripts signoff-scripts-fail bench-fails scan-sim scan-sim-fails xprop \
  xprop-fails wander wander-fails views pin-order pin-order-fails
	@echo "signoff: both levels run, and the project's own scripts pass"

# pin table of both levels, from the partition's final database and the top's signed one
PIN_ORDER = openroad -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl
PIN_ORDER_CASES = build/pin-order-cases

.PHONY: pin-order pin-order-fails

pin-order: chan-final top-eco
	SVU_CHAN_DB=$(CHAN_RESULTS)/6_final.odb SVU_TOP_DB=$(TOP_SIGNED)/6_final.odb SVU_OUT=doc/pin_order.rst $(PIN_ORDER)

# the script must refuse a partition with a port that lost its pin, a pin inside the die and two lane bits swapped
pin-order-fails: chan-final
	rm -rf $(PIN_ORDER_CASES)
	mkdir -p $(PIN_ORDER_CASES)
	SVU_CASE_IN=$(CHAN_RESULTS)/6_final.odb SVU_CASE_OUT=$(PIN_ORDER_CASES)/chan_pin_faults.odb \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/chan_pin_faults.tcl > $(PIN_ORDER_CASES)/case.log 2>&1
	! SVU_CHAN_DB=$(PIN_ORDER_CASES)/chan_pin_faults.odb SVU_TOP_DB=$(TOP_SIGNED)/6_final.odb \
	  SVU_OUT=$(PIN_ORDER_CASES)/pin_order.rst $(PIN_ORDER) > $(PIN_ORDER_CASES)/pin_order.log 2>&1
	grep -q "^FAIL svu_chan: stat_tag_lost has no pin" $(PIN_ORDER_CASES)/pin_order.log
	grep -q "^FAIL svu_chan: scan_en at .* is not on the die edge" $(PIN_ORDER_CASES)/pin_order.log
	grep -q "^FAIL svu_chan: lane 1 out of the PHY's bit order at position 43: phy1_dq\[41\] where phy1_dq\[40\] belongs" \
	  $(PIN_ORDER_CASES)/pin_order.log
	test ! -e $(PIN_ORDER_CASES)/pin_order.rst
	@echo "pin-order-fails: the script refuses the lost pin, the pin inside the die and the swapped lane bits"

# mutant proofs, outside make test and CI: each .sby of formal/mutants is a miter of the RTL against one survivor
# of the closure pass's mutant draws that the record judged unobservable by reading, at the module whose ports
# decide it, with the interface's assumptions (runs/closure_pass.rst, Mutant survivors by proof). run.sh applies
# the survivor's sed script of tests/cases to a copy under build/mutant-proofs and fails unless the proof's
# outcome is the expected one: an undecided or timed-out proof fails, and so does a counterexample to a claim.
# Each proof takes one thread (k-induction two, for seconds), MUTANT_PROOF_JOBS at once; a proof that runs out
# of its time (480 s for the large miters) is undecided. Row 13 has no miter: only svu_top decides it
MUTANT_PROOFS = row05_stored_reset row09_uncorr_gate row04_overflow_accept row08_opened_stuck \
  row12_free_valid_reset row06_walker_first_beat row07_bank_arb_lane1 row01_entry_reset_bit17
MUTANT_PROOF_JOBS = 4

.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	@mkdir -p build/mutant-proofs
	@printf '%s\n' $(MUTANT_PROOFS) | xargs -P $(MUTANT_PROOF_JOBS) -n 1 formal/mutants/run.sh \
	  > build/mutant-proofs/summary.txt 2>&1; status=$$?; cat build/mutant-proofs/summary.txt; \
	  [ $$status = 0 ] || { echo "mutant-proofs: a proof failed or is undecided"; exit 1; }
	@echo "mutant-proofs: $(words $(MUTANT_PROOFS)) miters decided as expected"

# the same miter must fail on a mutant that the benches catch: startup[2] stuck at 1 in svu_chan_control opens
# the write sides four cycles early
mutant-proofs-fails:
	@mkdir -p build/mutant-proofs
	formal/mutants/run.sh fails_startup_bit2
	grep -q "failed assertion .* at miter.sv" build/mutant-proofs/fails_startup_bit2/proof.log
	@echo "mutant-proofs-fails: the miter shows the caught mutant observable"
