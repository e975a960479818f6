# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. The partition on the RTL with clock gates (partition run 16)
passes the command's whole sign-off run (SIGNOFF PASS, 26 checks). The top on that RTL was placed
again and given a clock tree that is balanced by hand around its 537 clock gates (top run 6): the
top's flops sit at 496 ps mean at SS, every group within 100 ps, and global route has no
overflow and meets hold at both corners (setup misses by 17.7 ps on one endpoint at SS, and skew
at SS is 102.7 ps on the estimated routes). Routed again at twelve threads, it ended clean after
3 hours 27 minutes (peak 45.7 of the machine's 47.2 GiB). Its final extraction misses setup by
12.2 ps at SS on six endpoints and hold by 1.4 ps on one, and core_clk's mean arrivals spread
over 116.0 ps at SS against 100 ps. The ECO round's repairs on that extraction met setup
(+13.3 ps, by threshold swaps), hold (+5.1 ps, 9 buffers) and slew (8 buffers), but its router
began a new route of the whole top for the 33 touched nets and was stopped, so there is no ECO
database yet. The gated top has had only a review run of the command's timing and layout checks
on its final database, and no sign-off run. The top's last routed database with a sign-off run is that of top run 3 on the first pass's RTL,
after its fixed ECO stage: SIGNOFF FAIL, with every remaining miss listed in `signoff/pending`.

![svu_chan routed, partition run 16: lane 0 on the west, the controller ports in the middle and lane 1 on the east of the south edge](doc/images/svu_chan_routed.png)
![svu_top, top run 6 at global route: four partitions on the south edge, the ten SRAMs in a row above them, and the cells of each main unit (u_view, u_request, u_reasm, u_axi with u_split, u_regs with u_desc and u_core_regs) in a colour of its own, labelled at its centre](doc/images/svu_top_units.png)

## Targets and measured results

Figures come from the runs named, each recorded in `runs/`. Partition run 16 is the RTL with
clock gates and the flow of commit `605e558`, signed off by the command's whole run (figures in
`runs/signoff.csv`, `runs/closure_pass.rst`). Top run 3 is the first pass's RTL (commit
`1f5d013`), its flow of commit `70a47c4` and the ECO stage of commit `f7cd6af`, with every
sign-off check but DRC on its fixed ECO database (`runs/top_third_pass.rst`). Top run 6 is the
gated RTL with the flow of commit `6e20ab3` to global route, routed in detail by that of commit
`2cb2fa7` and given its ECO round by that of `b9cf95b` (`runs/closure_pass.rst`); its figures are
the flow's own, and it has no sign-off figures yet. Flat figures
through both levels are from `make signoff-scripts` on top run 6's final database (no ECO) and
partition run 16.

| target | limit | svu_chan | svu_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV, and FF | >= 0 | +8.2 ps SS, +19.5 ps FF | run 3: +10.6 ps SS, +11.0 ps FF, both modes; run 6 final: -12.2 ps SS on 6 endpoints, +28.5 ps FF; ECO repairs before their route: +13.3 ps SS | partition run 16 sign-off, top run 3 sign-off, top run 6 record |
| hold, SS and FF, both modes | >= 0 | met: func +37.1 ps SS and +12.6 ps FF, shift +8.8 ps FF | run 3: func FF -4.8 ps and shift FF -9.6 ps on one chain input, shift SS -3.9 ps on 5 APB inputs; run 6 final: -1.4 ps SS on one APB input, +2.1 ps FF (flow); sign-off review: shift/SS -7.3 ps on 11 APB inputs, all else met; ECO repairs before their route: +5.1 ps SS | partition run 16 sign-off, top run 3 sign-off, top run 6 record |
| core_clk insertion / skew, flat through both levels | <= 600 ps / 100 ps | partition tree 235.2 ps / 33.0 ps at SS | run 6 final, flat: 585.9 ps (an SRAM's `rclk`) / 124.4 ps at SS; the flow's mean arrivals spread 116.0 ps at SS and 98.6 ps at FF; routed run 3: 463.3 ps / 46.8 ps | `make signoff-scripts` on top run 6's final database with partition run 16, and on top run 3 |
| rd_clk insertion / skew per lane | <= 350 ps / 80 ps | 283.6 and 285.9 ps mean, latest 291.5 ps (before derate), 131.4 ps FF; skew 8.2 and 9.4 ps | flat on run 6 and partition run 16: latest derated 317.8 ps, skew 10.7 ps (run 3 with partition run 11: 364.7 ps) | partition run 16 (flow), `make signoff-scripts` on top run 6's final database |
| Gray pointer bit-to-bit skew | <= 250 ps | 21.1 ps SS | | `make signoff-scripts`, top run 6's final database with partition run 16 |
| SLVT share of cells | <= 35% | 7.1% | 3.3% | `make signoff-scripts`, partition run 16, top run 6's final database |
| static IR drop | 1% partition, 2% top | 0.34% | 1.40% | partition run 16 sign-off, top run 3 sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass, antennas not judged (the kit has no rules) | LVS passes, DRC passes on the deck's sample of 178 windows (run 3 before its ECO) | sign-off |
| clock-pin slew at TT | <= 60 ps | passes | run 6 final: 188.8 ps on 41 pins, one leaf of the free flops' tree; run 3: 76.7 ps on 19 pins | sign-off clocks (run 6: review on its final database) |
| dense throughput | <= 2.0 cycles a beat | | 1.061 | top bench `+test=workload`, gated RTL |
| gather throughput | <= 12.0 cycles a beat | | 6.086 | top bench `+test=workload`, gated RTL |
| beat latency at the partition's return port | <= 12 core cycles | 8 | 7 in the wander run, 30,736 beats on all eight lanes | partition bench, `make wander` on the gated RTL |
| elastic buffer overflow or underflow under wander | none | none, writer-seen peak 7 of 12 | none, peak 6 | partition bench `offsets`, `make wander` |
| coverage, lines / branches | >= 90% | 100% / 100% | 99.90% / 99.34% | sign-off coverage, gated RTL |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 default draw, 29 / 20 draw 2, 28 / 20 draw 3 (bench of `e42887d`) | 28 / 20 default draw, 27 / 18 draw 2, 30 / 20 draw 3 (bench of `fd72625`) | sign-off mutants, gated RTL |
| scan shift through every chain | all chains | 2 chains of 1,577 and 1,576 flops, every data input at random in every shift cycle | 8 own chains of 3,270 and 3,269 flops, 8 through the partitions, data inputs held low | `make scan-sim-chan` on partition run 16, `make scan-sim` on top run 3 |
| four-state simulation, no unknown control output or gate output after reset | none | pass, 41 gates | pass, 726 gates | `make xprop`, gated RTL |
| power on the workload at TT | | 6.86 mW (10.69 mW before the gates) | 185 mW (run 2) | sign-off power |
| cells | 20,000 / 18,000 planned, bar 1.5 x 150,000 at the top | 11,138 synthesized (19,441 before the gates) | 110,503 synthesized on the gated RTL (152,056 before) | flow synthesis, partition run 16 and top run 4 |
| utilization | 58% / 52% on the final database | 71.2% (58% at placement) | 54.3% on run 6's final database (placed at 50%); 54.2% on run 3 | `make signoff-scripts`, run records |
| die area | 4,925 / 91,500 um2 | 43.20 x 81.00 um, 3,499 um2 | 207.41 x 342.36 um, 71,010 um2 (run 4) | floorplans of partition run 16 and top run 4 |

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
- the partition on the new RTL, signed off by the command's whole run (SIGNOFF PASS, 26 checks);
- the top's clock tree on the gated RTL: the builder's macro tree carries only the gates, and the
  gated branches, the free flops, the SRAMs and the partitions are balanced by hand to one target
  (top run 6: 496 ps mean at SS, against 638 ps in run 4), and the chains link the flops of one
  clock net in a row, which cut the hold misses at repair from 25,258 to 10,077;
- the wander run's latency of every beat at every partition's return port (`make wander`, with
  its failing case), the scan shift simulation with every data input at random, the
  integration notes (`doc/integration.rst`) with a table of every exception and its reason,
  `make pin-order` and `make views`;
- the top's detailed route on the gated RTL: run 6 routed clean at a pinned twelve threads in
  3 hours 27 minutes, with the same violations after each pass as at six threads;
- the benches: a slots run holds 110 line-buffer slots (`make slots`); the top's resets run now
  releases `core_rst_n` late in a core period with the PHY busy, which catches write sides that
  open one cycle early (missed before, failing case in `make bench-fails`); the top's draw 3
  catches 30 / 20 on the bench of `fd72625`, and the partition's draws 30 / 20, 29 / 20 and
  28 / 20 on the bench of `e42887d`. CI (`.ci/run` on a clean clone with an empty HOME) passed
  in 647 s on `e42887d` and in 861 s on `fd72625`, beside the top's ECO round (later commits
  change records, the README, pictures and targets outside CI).

Open (each with its figure in `signoff/pending` or its record):
- the gated top after routing (top run 6, `runs/closure_pass.rst`): the ECO round, whose
  repairs meet setup, hold and slew on the final extraction but whose router reroutes the whole
  top for 33 nets (stopped at 30% of its first pass after 11 minutes, at 44.8 GB); core_clk's
  mean arrivals spread over 116.0 ps at SS against 100 ps, with the SRAM clock pins the latest sinks
  (the tree's SRAM feed is the fix to try); the final database is at 54% against 52% (C5); the
  router peaked at 46,829 MB, 1.5 GiB free against the 6 GiB asked (C6), at six, eight and twelve
  threads alike; flat shift hold misses by 82.8 ps at FF on top flops fed by the partitions, which
  take `scan_clk` straight from the port, about 160 ps ahead of the top's flops; the top's
  floorplan read the placed partition's abstract, which differs from the routed one that sign-off
  reads; only a review run of the command's timing and layout checks was made on its final
  database (`runs/closure_pass.rst`);
- the partition's final utilization of 71.2% against 58%, from 2,805 hold buffers on chain links
  between the gated leaves (the top's link order by clock net is the fix to try there, or a
  larger outline within the 4,925 um2 ceiling);
- clock-pin slew at TT of 188.8 ps on 41 pins (C4, a leaf of 17 flops that spans too far for its
  driver), two shift exceptions on the PHY ports that match no path through the partition's
  functional view, and the RTL comparison (run 3), still to be judged by a sign-off run; hold on the APB inputs into `u_regs.region_desc` (shift/SS -7.3 ps on
  run 6's final database); the `tool:` row for the partition ports that the command reads as
  abstracts, tried again on run 6 with the same 764 ports;
- the top bench's eleven runs at 53 s against the command's guidance of 40 s; mutant
  survivors without a test, each judged unobservable at the ports by reading, not by a proof
  (`runs/closure_pass.rst`): the partition's draw 2 row 1 and draw 3 rows 4 and 5, the top's
  draw 2 rows 6 to 10, and the top default draw's two (the reset value of `free_valid` in
  `u_view.u_idx_reader.u_stream`, and `gather_free` stuck at 0 in `u_view`'s release of one
  slot);
- release 1.0 is not made: it waits for the top on the new RTL.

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
