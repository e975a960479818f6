# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. Both levels are routed to GDS and each has had a whole
sign-off run. The partition's run ends SIGNOFF OPEN with 26 checks passing; it misses FF
setup by 1.5 ps on two PHY capture pins and shift hold at FF by 2.6 ps on four Gray pointer
bits. The top's last run (top run 3 after its ECO round, DRC run on its own, which passes)
ends SIGNOFF FAIL. It meets setup everywhere and passes IR drop and the RTL comparison (the
run still carried the old pending rows of both, which it reports as failures), and misses
hold on six port-fed endpoints by up to 9.6 ps, clock-pin slew on 19 pins, the size bar,
and routing, parasitics and LVS on 42 nets whose wires the ECO round had lost (fixed in the
flow since, not yet rerun). Every miss has its row in `signoff/pending`.

![svu_chan routed: lane 0 on the west, the controller ports in the middle and lane 1 on the east of the south edge](doc/images/svu_chan_routed.png)
![svu_top routed: four partitions on the south edge, line-buffer banks and pointer caches above them, the view and request logic to the north](doc/images/svu_top_routed.png)

## Targets and measured results

Figures come from the runs named. Partition figures are from the sign-off command's whole run
of partition run 11 (`make signoff-chan`, repeated on the identical rebuild of this pass, figures
in `runs/signoff.csv`). Top figures are from the command's run of top run 3 after its ECO round
(RTL of commit `1f5d013`, flow of commit `70a47c4`) with every check but DRC, and DRC alone beside
it (`runs/top_third_pass.rst`); flat figures marked run 2 are from `make signoff-scripts` on top
run 2 and partition run 11 (`runs/top_second_pass.rst`).

| target | limit | svu_chan | svu_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV, and FF | >= 0 | +6.2 ps SS, -1.5 ps FF on two PHY capture pins | +10.6 ps SS, +11.0 ps FF, shift met | partition run 11, top run 3 |
| hold, SS and FF, both modes | >= 0 | shift FF -2.6 ps on four Gray bits, the rest met | func FF -4.8 ps and shift FF -9.6 ps on one chain input, shift SS -3.9 ps on 5 APB inputs, the rest met | as above |
| core_clk insertion / skew, flat through both levels | <= 600 ps / 100 ps | | 490.1 ps / 67.1 ps at SS, 318.9 ps / 52.6 ps at FF | `make signoff-scripts`, top run 2 |
| rd_clk insertion / skew per lane, flat | <= 350 ps / 80 ps | latest arrival with the late derate 359.9 to 364.7 ps at SS (means 328.9 and 334.8 ps), 203 to 205 ps at FF; skew 9.2 ps or less | | `make signoff-scripts`, top run 2 |
| Gray pointer bit-to-bit skew | <= 250 ps | 21.5 ps SS | | `make signoff-scripts`, top run 2 |
| SLVT share of cells | <= 35% | 15.2% | 3.2% | `make signoff-scripts`, top run 2 |
| static IR drop | 1% partition, 2% top | 0.50% on VSS | 1.40% (VSS 1.31%, VDD 1.40%) | sign-off ir |
| DRC, LVS, antennas | clean | DRC and LVS pass, antennas not judged (the kit has no rules) | DRC passes on the deck's sample of 178 of 888 windows; LVS finds the 42 nets that the ECO round left open | sign-off |
| clock-pin slew at TT | <= 60 ps | passes | 76.7 ps on 19 pins | sign-off clocks |
| dense throughput | <= 2.0 cycles a beat | | 1.061 | top bench `+test=workload` |
| gather throughput | <= 12.0 cycles a beat | | 6.086 | top bench `+test=workload` |
| beat latency at the partition's return port | <= 12 core cycles | 8 | | `make signoff-scripts` |
| elastic buffer overflow or underflow under wander | none | none, writer-seen peak 7 of 12 | none, peak 6 | partition bench `offsets`, top bench `wander` |
| coverage, lines / branches | >= 90% | 100% / 100% | 99.84% / 99.26% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 19 | 29 / 20 | sign-off mutants, default draw |
| scan shift through every chain | all chains | 2 chains of 1,577 and 1,576 flops | 8 own chains of 3,270 and 3,269 flops, 8 through the partitions | `make scan-sim` on top run 3 |
| four-state simulation, no unknown control output after reset | none | pass | pass | `make xprop` |
| cells | 20,000 / 18,000 planned | 19,441 synthesized | 152,056 synthesized, about 137,790 without buffers and ties (size bar 54,000) | sign-off size |
| utilization | 58% / 52% | 58.0% | 54.2% | `make signoff-scripts`, top run 3 |
| die / core outline | | 49.68 x 97.20 um / 47.52 x 95.04 um | 233.28 x 368.28 um / 231.12 x 366.12 um | |

## Status

RTL freeze: the RTL was frozen at commit `e6fb2b7`. Two changes followed, in commit `1f5d013`,
each for a path that the top's first global-route report gave (`runs/top_first_pass.rst`):
the R channel of `svu_axi_sub` now holds its beats in two slots, so that the late
`axi_rready` no longer reaches 512 load enables (-66.3 ps), and `svu_beat_former` takes its
index-error compare from registers ahead of a select (-58.7 ps). The ports behave cycle for
cycle as before. The top bench, coverage and mutants pass on the new RTL; a sequential
equivalence check of each unit against its earlier text was undecided after 25 minutes. A
further RTL change needs a reason from a report, a review or a failing test, and its record
names it.

Top run 3 is synthesized with `-nordff`, which keeps the AXI read queue's pointer and the
slot select as named registers, so that the command's RTL comparison now pairs every register
and passes. The RTL is unchanged.

Closed:
- the specification (`doc/plan.rst`), the interface manual (`doc/interface.rst`), the
  units of the top (`doc/units.rst`) and the design review table (`doc/design_review.rst`);
- protocol models of the tag and return messages and of the reassembly pipeline
  (`make model`, outside CI), with the reduced sizes that fail;
- the whole RTL at full size and both testbenches, with coverage and mutants at both levels;
- constraints for both modes at both levels, the top's func constraints now with the bound
  for the partitions' chain inputs that the flat timing of run 2 found missing;
- both levels through clock tree, routing (no overflow, no DRC violation from the router) and
  GDS, the hand-off views of both levels (LEF, Liberty per corner, netlist, SPEF per corner,
  SDC per mode), and a whole sign-off run of each level, the top's DRC run on its own;
- an ECO stage on the routed top (`make top-eco`), whose threshold swaps took setup from
  -4.5 to +10.6 ps with no wire touched;
- the top's chains balanced (3,270 and 3,269 flops), so `make check-top` passes; the top's
  grid (1.40% drop), its chain ports' buffers and its slew after routing;
- flat timing through both levels at SS and FF in both modes, with its worst paths in the
  record (run 2);
- the project's own sign-off scripts (flat timing, clock insertion and skew, Gray skew, bench
  figures, SLVT share, utilization, M7 reservation, clock-pin slew, port buffers behind the
  partition pins), the scan shift simulation and the four-state simulation, each seen to
  fail on a bad input;
- both levels' sign-off records (`runs/signoff.csv`, the top's from run 3's ECO database).

Open (each with its figure in `signoff/pending`):
- top: the ECO round of run 3 wrote a database that had lost the wires of the 42 nets around
  its 13 swapped cells, so sign-off's routing, parasitics and LVS checks fail there, and the
  flat scripts (timing, clock insertion, read clocks, Gray skew, clock slew) refuse to run on
  it; the stage now applies the swaps in a plain session and checks every wire, and neither
  sign-off nor the scripts have been rerun on its output;
- top: hold misses where a port feeds a flop directly, func/FF -4.8 ps and shift/FF -9.6 ps
  on the first flop of chain 4, shift/SS -3.9 ps on five APB inputs; they need hold buffers,
  which an ECO round with routing places (the router needs the machine to itself for about an
  hour, so run 3's round swapped thresholds only);
- top: clock-pin slew at TT 76.7 ps on 19 pins of u_reasm channel 2's staging registers;
- top: the command reads the partition as an abstract and lists the 764 channel ports as
  unbuffered; the own check `port_buffers` reads the partition's database and stands in
  (a `tool:` row);
- flat timing (run 2): the top's shift budget for the PHY ports does not allow for the
  partitions' later lane clocks (-64.3 ps); the latest rd_clk arrival with the late derate
  is 360 to 365 ps against 350 ps (means 329 and 335 ps); not yet rerun on run 3;
- partition: FF setup -1.5 ps on two PHY capture pins and shift hold -2.6 ps at FF on four
  Gray bits; the lane trees' delay chains delay scan_clk as well as rd_clk, which is why the
  PHY inputs need hold buffers in shift mode at all;
- the top is about 137,790 cells without buffers and ties against the sign-off bar of 54,000,
  and its utilization is 54.2% against the plan's 52% (51.9% at placement);
- the mutant bar on other draws than the default: `--seed 2` caught 25 of 30 with the bench
  before its last change (its control part was not finished), and `--seed 3` 25 of 30 and 15
  of 20 before the first pass's bench changes; neither draw was rerun on the final bench.

## Building and testing

Tools the project needs, as installed on the build machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 13, and for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off lock, design, bench, coverage and mutants at both levels, the partition through global placement, the early constraint checks of both levels, and the floorplan and scan check with its failing case |
| `make chan-final chan-views` | the partition to GDS and its hand-off views in `build/chan/views/final` |
| `make top-final` | the top to GDS on those views |
| `make top-eco top-views` | the top's ECO round on its routed database (variant `eco`, which sign-off reads) and its hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS) in `build/top/views` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the partition and then the top, and the project's own scripts with their failing cases |
| `make signoff-scripts`, `make scan-sim`, `make xprop` | the project's own sign-off scripts, the scan shift simulation and the four-state simulation alone |
| `make model` | the protocol models |

`build/` holds every result and is not committed.
