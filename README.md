# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. Release 1.0 is made from the best routed databases, as the
requirements allow where misses stay listed. The partition on the RTL with clock gates
(partition run 16) passes the command's whole sign-off run and its release run (SIGNOFF PASS,
28 checks). The top on that RTL (top run 6) was routed clean and given an ECO round of threshold
swaps alone, which left every wire in place. On that database the command's whole run meets
setup and hold in both modes at every corner. It ended SIGNOFF FAIL because the pending rows for
slack and exceptions still stood with nothing failing under them (both are removed since), and
four checks stay open on listed items. What still fails at the top is listed under Open below
and in `signoff/pending`, each with its cause and the fix that the next build of the top
carries.

![svu_chan routed, partition run 16: lane 0 on the west, the controller ports in the middle and lane 1 on the east of the south edge](doc/images/svu_chan_routed.png)
![svu_top, top run 6 at global route: four partitions on the south edge, the ten SRAMs in a row above them, and the cells of each main unit (u_view, u_request, u_reasm, u_axi with u_split, u_regs with u_desc and u_core_regs) in a colour of its own, labelled at its centre](doc/images/svu_top_units.png)

## Targets and measured results

Figures come from the runs named, each recorded in `runs/`. Partition run 16 is the RTL with
clock gates and the flow of commit `605e558`, signed off by the command's whole run (figures in
`runs/signoff.csv`, `runs/closure_pass.rst`). Top run 6 is the gated RTL with the flow of commit
`6e20ab3` to global route, routed in detail by that of commit `2cb2fa7`, and given its ECO round
by the stage of commit `d19d6b4` (96 threshold swaps, no new route). Its sign-off figures come
from the command's whole run on that ECO database with the constraints of commit `21e2802`
(`--record`, in `runs/signoff.csv`), and its flat figures through both levels from
`make signoff-scripts` on the same database with partition run 16. Top run 3 is the first pass's
RTL, kept where run 6 has no figure of its own. Partition run 17 came after the release (the
flow of commits `6e13780` and `3a8e346`). Top run 7 is built on it with the flow of commit
`b558dc8` through its clock tree and of commit `b7272ca` for its global route, and has not yet
been routed in detail. The command's RTL comparison passes on top run 6 after its ECO round with
the configuration of commit `c5a9303` (the check alone), and the flat sessions read their
functional exception on `scan_in` from commit `2703dde`.

| target | limit | svu_chan | svu_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV, and FF | >= 0 | +8.2 ps SS, +19.5 ps FF | run 6 after its ECO round: +10.0 ps, met in both modes at every corner (run 3: +10.6 ps) | partition run 16 sign-off, top run 6 sign-off |
| hold, SS and FF, both modes | >= 0 | met: func +37.1 ps SS and +12.6 ps FF, shift +8.8 ps FF | run 6 after its ECO round: +0.5 ps, met in both modes at every corner (C3; run 3: -9.6 ps at a chain input) | partition run 16 sign-off, top run 6 sign-off |
| core_clk insertion / skew, flat through both levels | <= 600 ps / 100 ps | partition tree 235.2 ps / 33.0 ps at SS | run 6 after its ECO round, flat: 585.9 ps (an SRAM's `rclk`) / 124.4 ps at SS, 398.4 ps / 106.6 ps at FF; the earliest sink is `u_reasm.write_high[29]`, the latest the SRAM clock pins | `make signoff-scripts` on top run 6 after its ECO round with partition run 16 |
| rd_clk insertion / skew per lane | <= 350 ps / 80 ps | 283.6 and 285.9 ps mean, latest 291.5 ps (before derate), 131.4 ps FF; skew 8.2 and 9.4 ps | flat on run 6 after its ECO round and partition run 16: latest derated 317.8 ps, skew 10.7 ps | partition run 16 (flow), `make signoff-scripts` |
| Gray pointer bit-to-bit skew | <= 250 ps | 21.1 ps SS | | `make signoff-scripts`, top run 6 after its ECO round with partition run 16 |
| SLVT share of cells | <= 35% | 7.1% | 3.3% | `make signoff-scripts`, partition run 16, top run 6 after its ECO round |
| static IR drop | 1% partition, 2% top | 0.34% | 1.99% (VSS; VDD 1.12%), the SRAMs' power from their typical views | partition run 16 sign-off, top run 6 sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass, antennas not judged (the kit has no rules) | DRC passes on the deck's sample of 147 of 735 windows, LVS passes, antennas not judged | partition run 16 sign-off, top run 6 sign-off |
| clock-pin slew at TT | <= 60 ps | passes | 188.8 ps on 41 of 26,162 pins, on a branch net that also carries six SRAM clock buffers (C4; run 3: 76.7 ps on 19 pins) | sign-off clocks, top run 6 after its ECO round |
| dense throughput | <= 2.0 cycles a beat | | 1.061 | top bench `+test=workload`, gated RTL, top run 6 sign-off |
| gather throughput | <= 12.0 cycles a beat | | 6.07 | top bench `+test=workload`, gated RTL, top run 6 sign-off |
| beat latency at the partition's return port | <= 12 core cycles | 8 | 7 in the wander run, 30,736 beats on all eight lanes, on the RTL and on the release netlists | partition bench, `make wander` and `make wander-netlist` |
| elastic buffer overflow or underflow under wander | none | none, writer-seen peak 7 of 12 | none, peak 6, on the RTL and on the release netlists | partition bench `offsets`, `make wander`, `make wander-netlist` |
| coverage, lines / branches | >= 90% | 100% / 100% | 99.90% / 99.34% | sign-off coverage, gated RTL |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 default draw, 29 / 20 draw 2, 28 / 20 draw 3 (bench of `e42887d`) | 28 / 20 default draw, 27 / 18 draw 2, 30 / 20 draw 3 (bench of `fd72625`) | sign-off mutants, gated RTL |
| scan shift through every chain | all chains | 2 chains of 1,577 and 1,576 flops, every data input at random in every shift cycle | 8 own chains of 3,270 and 3,269 flops and 8 through the partitions, on the release netlists | `make scan-sim` on partition run 16 and top run 6 after its ECO round |
| four-state simulation, no unknown control output or gate output after reset | none | pass, 41 gates | pass, 726 gates | `make xprop`, gated RTL |
| power on the workload at TT | | 6.86 mW (10.69 mW before the gates) | 130.1 mW (185 mW in run 2, before the gates) | sign-off power |
| cells | 20,000 / 18,000 planned, bar 1.5 x 150,000 at the top | 11,138 synthesized (19,441 before the gates) | 110,503 synthesized on the gated RTL (152,056 before) | flow synthesis, partition run 16 and top run 4 |
| utilization | 58% / 52% on the final database | 71.2% (58% at placement); run 17: 57.2% (50% at placement) | 54.3% (placed at 50%) | `make signoff-scripts` on the release databases |
| die area | 4,925 / 91,500 um2 | 43.20 x 81.00 um, 3,499 um2 | 207.41 x 342.36 um, 71,010 um2 | floorplans of partition run 16 and top run 6 |

The top's size stays far above the plan's estimate of 18,000 cells, because its fill state, beat
former, tag table, staging and queues are flops, 26,162 of them. The clock gates took out the
enable multiplexers of 24,025 of those flops, 27% of the cells, and nothing is cut from the
function to reach a size.

## Status

Closed:
- the clock gates: `svu_clk_gate` over the kit's ICG, with `scan_en` as its test enable, on every
  group of 16 bits or more that loads under one enable (41 gates in the partition, 562 at the
  top), with the specification's table of the gated groups and of those that keep their
  multiplexer; benches, coverage and mutants pass on the new RTL, and the four-state simulation
  checks every gate output;
- the lane delay ahead of the lane's test multiplexer, on `rd_clk` only, and the lane target of
  300 ps set from the functional window alone; no shift-only hold buffer is left on a PHY input,
  and the latest lane arrival is 291.5 ps before derate in the partition and 317.8 ps derated
  flat through top run 6;
- the partition on the new RTL, signed off by the command's whole run and its release run
  (SIGNOFF PASS);
- the top's timing on its routed database: the ECO round by threshold swaps alone (96 cells, no
  net touched) took setup from -12.2 to +10.0 ps and hold from -1.4 to +2.1 ps in the flow's
  figures, and the command's whole run meets setup and hold in both modes at every corner (C3
  met); the stage checks that every net keeps its wire (C7);
- the top's detailed route on the gated RTL: run 6 routed clean at a pinned twelve threads in
  3 hours 27 minutes, with the same violations after each pass as at six threads;
- the shift exceptions on the PHY ports now stand in the flat constraints alone, since the
  partition's timing view has no shift arc from those pins;
- the hand-off: `make views` (both levels from the release databases, with `files.txt`), the
  integration notes (`doc/integration.rst`) with a table of every exception and its reason,
  `doc/pin_order.rst` from the release databases, the wander run with every beat's latency on
  the RTL and on the release netlists (7 core cycles at most, elastic-buffer peak 6), and the
  scan shift simulation through all 16 chains of the release netlists;
- the partition's utilization (C5), after the release: partition run 17 links its chains by
  clock net and sizes its outline from the final area, and ends at 57.2% of its core with 513
  hold buffers (71.2% and 2,839 in run 16), SIGNOFF PASS with its figures recorded
  (`runs/closure_pass.rst`);
- the command's comparison of the final netlist with the RTL: synthesis merges 33 RTL registers
  into twins with the same clock and next state, which the check could not pair; listed as moved
  registers in the top's configuration, the check passes on top run 6 after its ECO round with
  7 of 81,261 compare points on random cycles (`runs/rtl_compare.rst`);
- the benches: a slots run holds 110 line-buffer slots (`make slots`); the top's resets run
  releases `core_rst_n` late in a core period with the PHY busy, which catches write sides that
  open one cycle early; mutant draws at both levels on the final benches, all within the bars.

Open (each with its figure in `signoff/pending` or its record):
- clock-pin slew at TT of 188.8 ps on 41 pins of the top (C4): six SRAM clock buffers hung on
  one branch net of the free flops' tree; the next build feeds them from trunks of their own
  (a probe on run 6's placement brought the SRAM pins from 599.8 to 528.6 ps late at SS);
- core_clk skew flat through both levels, 124.4 ps at SS against 100 ps, with the SRAM clock
  pins last (same fix);
- flat shift hold -82.8 ps at FF on top flops fed by the partitions, which take `scan_clk`
  straight from the port; the next build feeds their `scan_clk` pins from a copy of their
  `core_clk` feed (390 ps against 267 ps at SS in the probe, 6 ps short of their `core_clk`
  pins);
- flat hold -4.4 ps at func/FF from the partitions' `stat_` outputs into `u_core_regs.peak`,
  whose flops the top's tree clocks 82 ps after the partitions' at FF (top run 6; the flat
  func/SS setup miss of -241.1 ps on the lane capture flops' SI pins is gone with the flat
  sessions' own functional exception on `scan_in`, +8.2 ps on the same database);
- slew over 320 ps on the 90 loads of one net of the top (358.3 ps at FF), which needs a buffer
  and so the router; the next build keeps 30% of slew in hand at global route;
- the top's floorplan read the placed partition's abstract, whose implant obstructions differ
  from the routed one that sign-off reads; the next build reads the routed partition's views;
- the top's utilization, 54.3% on its final database against 52% (C5); its next build's
  floorplan aims at 48%;
- the router's peak of 46,829 MB, 1.5 GiB free against the 6 GiB asked (C6), at six, eight and
  twelve threads alike; glibc's arenas limited to two took 16% off a partition's growth in the
  router's first pass, so the rest is the router's own state;
- the `tool:` row for the 764 partition ports that the command reads as meeting logic with no
  buffer, tried again on run 6's ECO database, also with the command's version 1.6d, with the
  same result; the project's own check
  (`port_buffers`) stands in and passes;
- the top bench's eleven runs at 53 s against the command's guidance of 40 s; mutant
  survivors without a test, each judged unobservable at the ports by reading, not by a proof
  (`runs/closure_pass.rst`): the partition's draw 2 row 1 and draw 3 rows 4 and 5, the top's
  draw 2 rows 6 to 10, and the top default draw's two (the reset value of `free_valid` in
  `u_view.u_idx_reader.u_stream`, and `gather_free` stuck at 0 in `u_view`'s release of one
  slot);
- the top's next build on partition run 17's views, with the new tree, the floorplan at 48% and
  more slew in hand at global route (top run 7): synthesized, placed at 48% and given its clock
  tree, which puts the SRAM clock pins at 482.1 to 493.3 ps mean at SS (528.9 ps late, against
  599.8 ps in run 6) and the partitions' `scan_clk` pins within 12 ps of their `core_clk` pins
  (against 123 ps early), and routed globally with no overflow: setup +6.0 ps at SS, hold +7.8 ps
  at SS and +4.6 ps at FF, core_clk skew over the registers 81.3 ps at SS (102.7 ps in run 6 at
  global route); the clock leaves that the tree builder had spread over up to 134 um are split
  before global route, so no clock pin is over 60 ps at TT on placement wires (41 before, worst
  107.3 ps); detailed route, ECO and sign-off come next (`runs/closure_pass.rst`);
- `make signoff` from a clean checkout has not been run on the gated RTL: a top build takes
  longer than the machine's sessions, so its stages were run one at a time.

## Release 1.0

Version 1.0 is commit `d79743d`, tagged `v1.0`. It is built from partition run 16 and top run 6 after its ECO
round, the best routed databases of both levels, and is **not signed off**: `make signoff` from
a clean checkout was not run, and the figures come from the stage runs named above.

| level | database | sign-off run | `signoff run --release` |
|---|---|---|---|
| `svu_chan` | partition run 16, flow of commit `605e558` | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 28 checks |
| `svu_top` | top run 6 after its ECO round, flow of commit `d19d6b4` | SIGNOFF FAIL: 23 passed; slack and exceptions failed only on the stale rows for them in `signoff/pending`, since removed; open: rtl, macros, clocks, electrical | SIGNOFF FAIL: 26 passed; failed: rtl, macros, clocks, electrical, the four checks with open items, which the release bars fail; slack and exceptions pass |

The hand-off views come from `make views` on those databases (`build/views/files.txt` names each
file and the hash of the database that it came from). Every item still open is listed under
Open above, with its figure and cause.

## Building and testing

Tools the project needs, as installed on the build machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 13 with `iverilog-vpi` and a C compiler (the four-state simulation loads a small VPI module that watches every clock gate), for `make model` the Debian package `rumur`, and for `make pictures` and `make picture-units` `xvfb-run` and ImageMagick.

| command | what it does |
|---|---|
| `make -j2 test` | what CI runs (`.ci/run`): sign-off lock, design, bench, coverage and mutants at both levels, and beside them the partition through global placement with its early constraint check and the floorplan and scan check with its failing cases |
| `make chan-final chan-views` | the partition to GDS and its hand-off views in `build/chan/views/final` |
| `make top-final` | the top to GDS on those views |
| `make top-eco top-views` | the top's ECO round on its routed database (variant `eco`, which sign-off reads) and its hand-off views in `build/top/views` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views`, with `files.txt` naming each file and the database it came from |
| `make signoff` | both levels from a clean checkout to GDS, the top's early check, the sign-off command on the partition and then the top, and the project's own scripts with their failing cases |
| `make signoff-scripts`, `make scan-sim`, `make xprop`, `make wander` | the project's own sign-off scripts, the scan shift simulation, the four-state simulation and the wander run with its latency probe, each with a `-fails` target that must fail on a bad input |
| `make slots`, `make bench-fails` | the top bench's slots run with its probe of the line-buffer slots in use, and the benches' failing cases at both levels |
| `make pin-order` | `doc/pin_order.rst` from the routed databases |
| `make pictures`, `make picture-units` | the layout pictures in `doc/images` from both levels' final databases, and the top's units picture from its global route |
| `make model` | the protocol models |

`build/` holds every result and is not committed.
