# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. Release 1.0 is made from the best routed databases, as the
requirements allow where misses stay listed. The partition on the RTL with clock gates passes
the command's whole sign-off run (partition run 16, and partition run 17 with its figures
recorded: SIGNOFF PASS). The top's RTL changed after release 1.0: a dense burst now stops
reading its row one group of lines past the nonzero at which its placement stops, and a gather
index error now holds past the splitter's cut at 8 beats (commits `52dc900` and `5aa6fdf`); the
partition's RTL is unchanged. Top run 9 is that RTL on partition run 17's views, routed clean,
with ECO rounds of threshold swaps alone that kept every wire. The command's whole run on its
second ECO round (`--record`) meets setup (+10.3 ps) and hold (+4.0 ps) in both modes at every
corner, every layout, power and clock limit, and the gate-level simulation, and ends SIGNOFF OPEN
with only the two `tool:` rows of `signoff/pending` open. The project's flat timing through both
levels meets the core_clk skew limit (89.6 ps) and every setup and hold check but one: partition
3's return data bit 5 into the top's arrival register misses func/FF hold by 0.8 ps.

![svu_chan routed, partition run 17: lane 0 on the west, the controller ports in the middle and lane 1 on the east of the south edge](doc/images/svu_chan_routed.png)
![svu_top routed, top run 9 (mended RTL) after its second ECO round: the four partitions on the south edge and the ten SRAMs above them, under the top's logic](doc/images/svu_top_routed.png)
![svu_top, top run 9 (mended RTL) at global route: four partitions on the south edge, the ten SRAMs in a row above them, and the cells of each main unit (u_view, u_request, u_reasm, u_axi with u_split, u_regs with u_desc and u_core_regs) in a colour of its own, labelled at its centre](doc/images/svu_top_units.png)

## Targets and measured results

Figures come from the runs named, each recorded in `runs/`. Partition run 16 is the RTL with
clock gates and the flow of commit `605e558`, signed off by the command's whole run; partition
run 17 is the same RTL with the flow of commits `6e13780` and `3a8e346`, signed off by the
command's whole run with `--record` (figures in `runs/signoff.csv`, `runs/closure_pass.rst`).
Top run 7 is built on partition run 17's views with the flow of commit `b558dc8` through its
clock tree and of commit `b7272ca` for its global route; its detailed route and final stage ran
with the flow of commit `6d309b4`. Its ECO rounds (threshold swaps alone, no net routed again)
ran with the flows of commits `6d309b4` (first, 114 swaps), `f51f32f` (second, 395), `0365f92`
(third, 481) and `f9ee3e0` (fourth, 485); the fourth round's database is the one that the
command's recorded whole run read.
Its sign-off figures come from the command's whole run on that database with the configuration
and constraints of commit `175c790` and the pending rows of commit `d438e9b` (`--record`, in
`runs/signoff.csv`), and its flat figures through both levels from `make signoff-scripts` (the
scripts of commit `5574a97`, the flat shift constraints of commit `6e86d90`) on the same database
with partition run 17. Top run 6 (release 1.0's
database) and top run 3 (the first pass's RTL) are kept where run 7 has no figure of its own.
After the build machine was replaced, partition run 17 was built again from the flow of commit
`1997bf7` (unchanged since) and the command's whole run on it, without `--record`, gave SIGNOFF
PASS with every recorded figure the same; top run 8 was built again to global route with the
same figures as before (`runs/closure_pass.rst`, Both levels built again on a replaced machine).
Top run 7's databases were not built again, so its figures stand as recorded. Top runs 3 to 8
are all of the RTL before the view's two mends. On the next replaced machine partition run 17
was built once more (the same flow, final setup +8.01 ps again) and the command's whole run on
it, without `--record`, gave SIGNOFF PASS with the same figures; top run 9 is the mended RTL
(commit `5aa6fdf`) on it with the flow of commit `1997bf7`, which its route, final stage and
first ECO round (the stage of commit `f9ee3e0`) ran unchanged. The first round was read by the
command's whole run at commit `e6a9317` (`--record`) and by `make signoff-scripts` at the same
commit with partition run 17 (`runs/view_mend_pass.rst`). Run 9's second ECO round ran the ECO stage of
commit `075f36e` on the same final database (765 threshold swaps, with the skew step and the
capture steps for scan links and shared leaves); the command's whole run on it used the
configuration and pending rows of commit `c924f95` (`--record`), and `make signoff-scripts` ran
at commit `075f36e` on it with partition run 17. Run 9's figures below are of the second ECO
round unless the row says otherwise. The top column gives run 9's figure where it has
one; the rows that still name top run 7 have no run 9 figure. The bench, coverage, mutant,
wander, four-state and size figures below are of the mended RTL where the row says so.

| target | limit | svu_chan | svu_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV, and FF | >= 0 | run 17: +8.0 ps (run 16: +8.2 ps SS, +19.5 ps FF) | run 9: +10.3 ps, met in both modes at every corner (run 7: +10.2 ps); flat through both levels +8.0 ps func/SS | partition run 17 sign-off, top run 9 sign-off, `make signoff-scripts` |
| hold, SS and FF, both modes | >= 0 | run 17: +7.3 ps (run 16: func +37.1 ps SS and +12.6 ps FF, shift +8.8 ps FF) | run 9: +4.0 ps shift/FF, +5.4 ps func/FF (first ECO round: -2.1 ps shift/FF on one scan link; run 7 after four ECO rounds: +3.0 ps); flat through both levels: **-0.8 ps** func/FF on one endpoint, shift/FF +4.0 ps, shift/SS +12.7 ps (first ECO round: -1.6 ps func/FF, -2.1 ps shift/FF; run 7: -85.4 ps shift/SS at the chain heads), under Open | partition run 17 sign-off, top run 9 sign-off, `make signoff-scripts` |
| core_clk insertion / skew, flat through both levels | <= 600 ps / 100 ps | partition tree 237.2 ps / 34.6 ps at SS (run 17; run 16: 235.2 / 33.0 ps) | run 9, flat: 556.8 ps / 89.6 ps at SS (first ECO round: 576.2 / 109.1 ps; run 7 after its fourth ECO round: 568.6 / 95.2 ps) | `make signoff-scripts` on top run 9 with partition run 17 |
| rd_clk insertion / skew per lane | <= 350 ps / 80 ps | 283.6 and 285.9 ps mean, latest 291.5 ps (before derate), 131.4 ps FF; skew 8.2 and 9.4 ps (run 16) | flat on run 9 and partition run 17: latest derated 334.6 ps, skew 15.9 ps (as on run 7) | partition run 16 (flow), `make signoff-scripts` |
| Gray pointer bit-to-bit skew | <= 250 ps | 22.5 ps SS | | `make signoff-scripts`, top run 9 with partition run 17 |
| SLVT share of cells | <= 35% | 8.3% (run 17) | 4.0% (5,267 of 131,226; first ECO round 5,217; run 7: 3.8%) | `make signoff-scripts`, partition run 17, top run 9 |
| static IR drop | 1% partition, 2% top | 0.36% (run 17; run 16: 0.34%) | 1.50% (VSS; VDD 1.03%), the SRAMs' power from their typical views | partition run 17 sign-off, top run 9 sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass, antennas not judged (the kit has no rules) | DRC passes on the deck's sample of 163 of 814 windows, LVS passes (metal traced to the pins; the kit has no LVS deck), antennas not judged | partition run 16 sign-off, top run 9 sign-off |
| clock-pin slew at TT | <= 60 ps | passes | 51.6 ps at most, no pin of 26,237 over, the clocks check passing 13 of 13 items on run 9 (run 7: 59.8 ps; run 6: 188.8 ps on 41 pins) | sign-off clocks, top run 9 |
| dense throughput | <= 2.0 cycles a beat | | 1.061 on the mended RTL, as before the mends | top bench `+test=workload`, CI's sign-off bench on commit `43f9565` |
| gather throughput | <= 12.0 cycles a beat | | 6.07 on the mended RTL, as before the mends | top bench `+test=workload`, CI's sign-off bench on commit `43f9565` |
| beat latency at the partition's return port | <= 12 core cycles | 8 | 7 in the wander run, 30,736 beats on all eight lanes, on the mended RTL and on the netlists of top run 9 (after its second ECO round) and partition run 17 | partition bench, `make wander` and `make wander-netlist` |
| elastic buffer overflow or underflow under wander | none | none, writer-seen peak 7 of 12 | none, peak 6, on the RTL and on the netlists of top run 9 (after its second ECO round) and partition run 17 | partition bench `offsets`, `make wander`, `make wander-netlist` |
| coverage, lines / branches | >= 90% | 100% / 100% | 99.90% / 99.36% | sign-off coverage, mended RTL (commits `43f9565` and `49dbfc9`) |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 default draw, 29 / 20 draw 2, 28 / 20 draw 3 (bench of `e42887d`) | 28 / 20 default draw on the mended RTL with the bench of commit `49dbfc9` (28 / 20 on top run 7's RTL), 27 / 18 draw 2, 30 / 20 draw 3 (bench of `fd72625`, RTL before the mends) | sign-off mutants |
| scan shift through every chain | all chains | 2 chains of 1,577 and 1,576 flops, every data input at random in every shift cycle | 8 own chains of 3,279 and 3,278 flops and 8 through the partitions (top run 9 after its second ECO round, mended RTL; 3,270 and 3,269 on top run 7) | `make scan-sim` on partition run 17 and top run 9's ECO database |
| four-state simulation, no unknown control output or gate output after reset | none | pass, 41 gates | pass, 726 gates | `make xprop`, mended RTL |
| power on the workload at TT | | 6.87 mW (10.69 mW before the gates) | 130.6 mW (first ECO round 130.5 mW; run 7: 130.6 mW; 185 mW in run 2, before the gates) | sign-off power, partition run 17 and top run 9 |
| cells | 20,000 / 18,000 planned, bar 1.5 x 150,000 at the top | 11,138 synthesized (19,441 before the gates) | 110,228 synthesized on the mended RTL, the command's figure on top run 9 (110,242 in the flow's synthesis; 110,489 on the RTL before the mends; 152,056 before the gates) | flow synthesis, partition run 16, top run 9 sign-off |
| utilization | 58% / 52% on the final database | run 17: 57.2% (50% at placement; run 16: 71.2%) | 51.8% (placed at 48.2%; run 7: 51.97%) | `make signoff-scripts` on partition run 17 and top run 9 after its second ECO round |
| die area | 4,925 / 91,500 um2 | run 17: 45.36 x 88.56 um, 4,017 um2 | 216.05 x 361.80 um, 78,168 um2 | floorplans of partition run 17 and top run 9 |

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
  checks every gate output (C1);
- the lane delay ahead of the lane's test multiplexer, on `rd_clk` only, and the lane target of
  300 ps set from the functional window alone; no shift-only hold buffer is left on a PHY input,
  and the latest lane arrival is 291.5 ps before derate in partition run 16 and 334.6 ps derated
  flat through top run 9 with partition run 17 (as through top run 7), within the 335 ps asked
  (C2);
- the partition on the new RTL, signed off by the command's whole run and its release run
  (partition run 16), and partition run 17 (chains by clock net, outline from the final area,
  57.2% of its core with 513 hold buffers) signed off with its figures recorded (SIGNOFF PASS);
- the top's clock-pin slew at TT (C4): the tree feeds the SRAM clock buffers from trunks of
  their own and splits the leaves that the tree builder spread over small gated groups into runs
  of at most 30 um; the command's clocks check passes on top run 9 (13 of 13 items, 51.6 ps at
  most at TT; top run 7: 59.8 ps; run 6: 188.8 ps on 41 pins);
- the partitions' chain heads in shift, flat through both levels: top run 9, on the flow of top
  run 8 that aims the partitions' scan clock at their scan-entry lead, meets shift hold
  (+12.7 ps at SS, +4.0 ps at FF at the worst endpoints), where top run 7 missed by 85.4 ps at SS
  and 40.5 ps at FF at the chain heads;
- setup and hold at the top (C3): +10.3 ps and +4.0 ps on top run 9 after its second ECO round,
  met in both modes at every corner in the command's run, and setup +8.0 ps flat through both
  levels (func/SS). The ECO stage mends hold by threshold flavours alone, with no net routed
  again: data-path cells one flavour slower, a launching flop one flavour slower where its path
  has no slower cell left, and for a path from a port, a partition pin or a register that still
  misses, the capturing flop's clock earlier (the gated branch's own delay buffers, then the tree
  buffers below the gate and the gate, then the shared leaf above the branch), each swap kept
  only where the moved flops keep a 40 ps setup floor and at least 5 ps of output hold. Its first
  round left the scan link from `u_regs.prdata[2]` into the tag table at -2.1 ps in shift at FF,
  which the capture step for links now takes to +7.2 ps in the flow;
- core_clk skew through both levels: 89.6 ps at SS flat on top run 9's second ECO round (first
  round 109.1 ps), under 100 ps. The ECO stage's skew step took the delay chains ahead of the ten
  latest gated groups (six of the tag table, four of `u_reasm.g_channel[0]`'s staging entries),
  and then their gates, one flavour faster, 43 cells, until every top flop's late arrival at SS
  stood within 92 ps of the earliest;
- the gate-level simulation, read in the command's whole run on top run 9's second ECO round:
  24 of 24 items pass, on the synthesized and the final netlist, every seed and all flops at one.
  The first round's whole run failed all 24 on a fault of the top bench (an associative array
  read in an arm of a conditional, which under Verilator's random initialization gave every beat
  random flips), which commit `6ec3503` mends;
- the top's utilization (C5): 51.8% of its core on top run 9's ECO database (placed at 48.2%;
  run 7: 51.97%, run 6: 54.3%), die 216.05 x 361.80 um within the ceiling;
- the top's slew limits and its floorplan on the routed partition's abstract: the command's
  electrical slew items and its macros check pass on top run 9 (run 6 had 35 to 65 pins over the
  slew limit on one net, and 12 differences in the partition's implant obstructions);
- the top's detailed route: run 9 routed clean at a pinned twelve threads in 2 hours 53 minutes
  (run 7: 2 hours 36 minutes, run 6: 3 hours 27 minutes), and its ECO round of 722 threshold
  swaps kept every wire, which the command's routing, parasitics and LVS checks confirm (C7);
- the shift exceptions on the PHY ports stand in the flat constraints alone, since the
  partition's timing view has no shift arc from those pins; beside them the flat shift
  constraints take out the hold checks through the partitions' functional pins (controller
  inputs, request, return and status ports), whose paths end at D pins and gate enables that a
  shift never uses, with `make scan-sim` driving every data input at random in every shift cycle
  (before: -119.9 ps at SS from `ch*_ctl_tag` into the partitions' `post_tag` flops);
- the hand-off: `make views` (both levels, with `files.txt`) and `doc/pin_order.rst` (unchanged)
  made again on partition run 17 and top run 9 after its second ECO round, the integration notes
  (`doc/integration.rst`, of partition run 17 and top run 7's fourth ECO round) with a table of
  every exception and its reason, the wander run with every beat's latency on the RTL and on the
  netlists of top run 9 with partition run 17 (7 core cycles at most, 30,736 beats,
  elastic-buffer peak 6), and the scan shift simulation through all 16 chains on top run 9's ECO
  database (8 own chains of 3,279 and 3,278 flops and 8 through the partitions);
- the shift-mode exceptions on the resets (`core_rst_n`, `apb_rst_n`: one scan period and no hold
  check): in test mode the resets reach only the D side of the flops, which a shift does not use,
  and `make scan-sim` now drives both at random in every shift cycle; every chain passes so, on
  partition run 17's final database (rebuilt on the replaced machine) and on top run 8's
  placement (8 own chains of 3,270 and 3,269 flops and 8 through the partitions);
- the benches: the top's resets run releases `core_rst_n` late in a core period with the PHY
  busy, which catches write sides that open one cycle early; mutant draws at both levels on the
  final benches, all within the bars;
- the dense walk's stop: a dense burst reads at most one group of four index and four value lines
  past the group that holds the nonzero at which its placement stops, and no line past its row
  (Interface manual, Dense mode). The top bench's `stops` run reads 8, 8 and 32 lines of each for
  one-beat bursts at beats 0, 5 and 100 of a 4,000-nonzero row, where the RTL before the mend read
  all 250 of each, and `make bench-fails` shows the run failing on a planner that walks the row to
  its end (`runs/view_mend_pass.rst`);
- a gather index error holds to the end of the row's part of the burst across the splitter's cut
  at 8 beats: the `stops` run's 16-beat bursts return 16 SLVERR beats and issue no x read from the
  poisoned nonzero on (before: OKAY from beat 8, and 36 x reads on the 100-nonzero row), two
  8-beat bursts to the same row keep their own responses, and `make bench-fails` shows the run
  failing on an index reader without the carry;
- CI's early check of the top: `make test` synthesizes the top on a stub of the partition with
  its RTL's ports and runs the command's early check (`--early`) on that netlist with timing views
  of the partition's global placement, in both modes; `make early-top-ci-fails` shows it failing
  on a false path to a pin that does not exist. CI took 12 minutes 27 seconds on a clean clone
  with an empty HOME (commit `43f9565`), 16 minutes 51 seconds on commit `39e6d8f`, with two runs
  of the command on the same machine beside it, 13 minutes 2 seconds on commit `2e8eff2` and
  11 minutes 40 seconds on commit `1b559e5` and 12 minutes 28 seconds on commit `0bc6812`;
- the control draw's survivor on the mended RTL (`open_error` in the beat former loaded outside
  its step): the `ecc` run now reads dense beats that straddle word rows with poisoned values,
  and catches it (20 of 20 in the draw, and in `make bench-fails`).

Open (each with its figure in `signoff/pending` or its record):
- the slots run (`make slots`) peaks at 107 line-buffer slots (highest slot 106), below its
  bound of 108, so `make slots` fails. Its first phase alone reads 94, because the planner keeps
  its long dense row at most one record ahead of the records that the beat former has examined.
  The second phase reads 107: 15 gather jobs, a dense row of two records that the beat former
  cannot reach with R held, and gather reads that wait behind it with all their slots. The view's
  17 jobs, the line streams, which read part of the dense row's 16 lines ahead and free their
  slots, and the gather output reader's read-ahead bound that phase; no other mix of gather
  reads, dense rows and controller latencies that was tried went higher;
- the command's RTL comparison (a `tool:` row): in the whole runs on top run 9 it fails 1,379
  (first ECO round) and 1,380 (second) of 26,345 registers and lists 47 RTL registers with no
  partner, as the whole runs on top run 7
  failed 1,520 to 1,523 with the 33 merged twins under `[[retimed]]` listed without partner,
  while the same check alone (`--only rtl`) on the same database and configuration passes (7 of
  7 items on both of top run 9's rounds, 7 of 81,486 compare points on random cycles; 7 of 7 on top run 7's
  first, second and fourth rounds, `runs/rtl_compare.rst`); the check alone stands in, and the
  whole run's equiv check (final netlist against the synthesized one) passes;
- flat timing through both levels on top run 9 after its second ECO round with partition run 17
  (the port budgets referred to the register that the command's top-level session chose, the
  flat shift constraints of commit `6e86d90`): func/FF hold misses by 0.8 ps on one endpoint,
  partition 3's `u_tag_match.ret_data[5]` into `u_reasm.g_channel[3].u_stage.arrival_data[5]`,
  which the command's top-level run passes through the partition's view; every other check of
  the flat sessions is met. The capturing group's branch is at the fastest flavour from its gate
  down, and the ECO step above the gate took back the shared leaf above it, which gave the
  endpoint 3.2 ps in the flow, because 323 flops below it would have kept 3.1 ps of output hold
  against the 5 ps floor. A session outside the flow showed that hold rounds after that swap
  bring the flops' output hold back to 10 ps, so the next ECO round can run them after the step
  above the gate (a pending row, `runs/view_mend_pass.rst`);
- the integration notes (`doc/integration.rst`) name top run 9 and its verdict, but their tables
  still give the figures of top run 7 after its fourth ECO round;
- started with every flop at one (`+verilator+rand+reset+1`), six of the top bench's twelve RTL
  runs stop at 10 ns on the assertion `send_head` of `svu_stage`, on the RTL before the mends as
  well; the gate-level runs have no assertion and pass so. Why the assertion is not held off
  until the reset takes effect was not looked into;
- CI's early check reads the top's functional and shift constraints; its flow constraints
  (`svu_top.flow.sdc`) and the flat files are read by no CI target, only by the layout stages
  and the flat sessions;
- the project's own clock-slew script (`clock_slew` in `make signoff-scripts`) measures nothing
  and says SKIP, since the constraints set no clock-path limit for it to read; the clock-pin
  slew limit is judged by the command's clocks check alone;
- the router's peak (C6): 47,806 MB at twelve threads on top run 9 (47,706 MB on top run 7),
  under 1 GiB free against the 6 GiB asked, after three attempts (thread count, two C library arenas, a lower placement
  density); the route finishes only with a 16 GiB swap file on the machine;
- the `tool:` row for the partition ports that the command reads as meeting logic with no
  buffer (764 in the whole run on top run 9, 763 on top run 7), tried again on run 6's ECO
  database, also with the command's version 1.6d, with the same result; the project's own check
  (`port_buffers`) stands in and passes on top run 9 (764 partition ports, none unbuffered), and
  the whole run on its second ECO round lists the same 764;
- the top bench's twelve runs take 76 s in the command's run on top run 9's second ECO round (63 s
  on its first, beside other jobs both times; 54 s at commit `49dbfc9`) against its guidance of
  40 s;
- mutant survivors without a test, judged unobservable at the ports (`runs/closure_pass.rst`):
  the partition's draw 2 row 1 and draw 3 rows 4 and 5, the top's draw 2 rows 6 to 10, and the
  top default draw's two (the reset value of `free_valid` in `u_view.u_idx_reader.u_stream`, and
  `gather_free` stuck at 0 in `u_view`'s release of one slot). `make mutant-proofs` (outside CI,
  18 minutes at four threads) proves two of them equivalent to the RTL: row 5 (`stored` without
  its reset) and row 9 (the uncorrectable counter's gate enable). Its miters of rows 1, 4, 6, 7, 8
  and 12 are undecided within 480 s, so the target fails and those rows stay judged by reading;
  row 13 has no miter, and row 10 is the slot-depth bound. Reading row 7 again for its miter
  found a case that the record's reading leaves out (a value request that starts at lane 1 of
  half 0 loses its bank 1 read), which no run has shown: a bounded run of 13 cycles found no
  difference. Row 6's miter also showed that a job kind of 3 would pass the walker's error and
  zero path and the planner's default arm as dense work; only the splitter's encoding, which
  never sends it, keeps it out, and no bench drives it;
- a dense burst deep in a long row now waits for the records ahead of it: the planner keeps a
  row at most one record ahead of the records that the beat former has examined. In the top
  bench's stops run (controller latency 5 to 20 cycles) a one-beat burst at beat 100 of a
  4,000-nonzero row reads 32 index and 32 value lines and returns 257 cycles after its AR, where
  the RTL that walked the whole row read all 250 lines of each and returned in 135; beats 0 and 5
  return in 106 and 74 cycles (106 and 68 before). The in-order AR queue waits that long too. The
  workload's dense figure (1.061 cycles a beat) is unchanged;
- in gather mode the jobs that the splitter cuts from one row's part of a burst each look up
  the row's pointer line again, so a pointer-line error that one job sees and a later job of the
  same part does not would give the part mixed responses; if that part's first gather record
  then never reached the index reader, a poisoned record before it would pass its index error on.
  Every bench poisons lines for good, so no run has shown either;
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

Release 1.0's RTL holds both faults of the view that were mended later (a dense burst read its
whole row, and a gather index error stopped at the cut at 8 beats), so its views describe a
top that behaves so. The hand-off views come from `make views` on those databases (`build/views/files.txt` names each
file and the hash of the database that it came from). Every item still open is listed under
Open above, with its figure and cause.

## Building and testing

Tools the project needs, as installed on the build machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 13 with `iverilog-vpi` and a C compiler (the four-state simulation loads a small VPI module that watches every clock gate), for `make model` the Debian package `rumur`, for `make mutant-proofs` SBY with z3, and for `make pictures` and `make picture-units` `xvfb-run` and ImageMagick.

| command | what it does |
|---|---|
| `make -j2 test` | what CI runs (`.ci/run`): sign-off lock, design, bench, coverage and mutants at both levels, the partition through global placement with its early constraint check and the floorplan and scan check with its failing cases, and the top's early constraint check on a synthesis of its own in `build/top-ci`, with a stub of the partition's ports and the timing views of its global placement |
| `make chan-final chan-views` | the partition to GDS and its hand-off views in `build/chan/views/final` |
| `make top-final` | the top to GDS on those views |
| `make top-eco top-views` | the top's ECO round on its routed database (variant `eco`, which sign-off reads) and its hand-off views in `build/top/views` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views`, with `files.txt` naming each file and the database it came from |
| `make signoff` | both levels from a clean checkout to GDS, the top's early check, the sign-off command on the partition and then the top, and the project's own scripts with their failing cases |
| `make early-top-ci-fails` | the top's early check on functional constraints with a false path to a pin that does not exist, which must fail |
| `make signoff-scripts`, `make scan-sim`, `make xprop`, `make wander` | the project's own sign-off scripts, the scan shift simulation, the four-state simulation and the wander run with its latency probe, each with a `-fails` target that must fail on a bad input |
| `make slots`, `make bench-fails` | the top bench's slots run with its probe of the line-buffer slots in use, and the benches' failing cases at both levels |
| `make pin-order` | `doc/pin_order.rst` from the routed databases |
| `make pictures`, `make picture-units` | the layout pictures in `doc/images` from both levels' final databases, and the top's units picture from its global route |
| `make model` | the protocol models |
| `make mutant-proofs`, `make mutant-proofs-fails` | miters of the RTL against the mutant survivors judged unobservable, which fail while any proof is undecided, and their failing case on a mutant that the benches catch |

`build/` holds every result and is not committed.
