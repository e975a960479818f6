# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. The partition is routed to GDS and its whole sign-off
run ends SIGNOFF OPEN: it fails only setup at FF, by 2.4 ps on five PHY capture pins, and its
record, both in `signoff/pending`. The top is through its clock tree and
global route with no overflow; its detailed route was stopped when it reached 33 GB of the
machine's 47, so its GDS and whole sign-off run are the next pass. The RTL is frozen at commit
`e6fb2b7`.

![svu_chan routed: lane 0 on the west, the controller ports in the middle and lane 1 on the east of the south edge](doc/images/svu_chan_routed.png)
![svu_top after its clock tree and global route: four partitions on the south edge, line-buffer banks and pointer caches above them](doc/images/svu_top_global_route.png)

## Targets and measured results

Figures come from the runs named, on netlists synthesized from the RTL of commit `f7ce4d5`,
whose function equals the frozen RTL's. Partition figures are from the sign-off command's whole run of
`svu_chan` (`make signoff-chan`, run 10, which repeats run 7 to the picosecond, `runs/chan_first_pass.rst`); top figures are from the flow's own
reports after its clock tree (insertion and skew) and after global route (slack), with
estimated wire parasitics.

| target | limit | svu_chan | svu_top | run |
|---|---|---|---|---|
| setup, SS with 5% OCV, and FF | >= 0 | +7.5 ps SS, -2.4 ps FF on five PHY capture pins | -66.3 ps SS (TNS -8.6 ns), +9.9 ps FF after global route | `runs/chan_first_pass.rst`, `runs/top_first_pass.rst` |
| hold, SS and FF, both modes | >= 0 | func +37.5 ps SS, +13.0 ps FF; shift +13.0 ps SS, +2.8 ps FF | +15.0 ps SS, +7.9 ps FF after global route (both modes) | as above |
| core_clk insertion / skew, flat through both levels | <= 600 ps / 100 ps | 185 ps / 9 ps in the partition at SS | 524 ps / 47.9 ps at SS, 334 ps / 34.9 ps at FF after the tree (spread of mean arrivals over the top's flops, SRAMs and the partitions' flops; flat run pending) | `runs/top_first_pass.rst` |
| rd_clk insertion / skew per lane | <= 350 ps / 80 ps | 329 and 334 ps at SS, 186 and 187 ps at FF; lane skew under 9 ps | | `make signoff-scripts` on the routed partition |
| Gray pointer bit-to-bit skew | <= 250 ps | 21.7 ps SS, 14.4 ps FF | | `make signoff-scripts`, run 6 of the partition |
| SLVT share of cells | <= 35% | 15.9% | 3.6% placed | `make signoff-scripts` |
| static IR drop | 1% partition, 2% top | 0.50% | not run | `make signoff-chan` |
| DRC, LVS, antennas | clean | DRC 0 beyond the stock rules, LVS traced clean, antennas not judged (the kit has no rules) | not run | `make signoff-chan` |
| dense throughput | <= 2.0 cycles a beat | | 1.061 | top bench `+test=workload` |
| gather throughput | <= 12.0 cycles a beat | | 6.086 | top bench `+test=workload` |
| beat latency at the partition's return port | <= 12 core cycles | 8 | | partition bench, `make signoff-scripts` |
| elastic buffer overflow or underflow under wander | none | none, writer-seen peak 7 of 12 | none, peak 6 | partition bench `offsets`, top bench `wander` |
| coverage, lines / branches | >= 90% | 100% / 100% | 99.84% / 99.26% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 19 | 29 / 20 | sign-off mutants, default draw |
| scan shift through every chain | all chains | 2 chains of 1,577 and 1,576 flops | 8 own chains of about 3,270, 8 through the partitions | `make scan-sim` |
| four-state simulation, no unknown control output after reset | none | pass | pass | `make xprop` |
| cells | 20,000 / 18,000 planned | 19,441 synthesized | 151,175 synthesized (size bar 54,000) | `runs/trial_placement.rst`, `runs/top_first_pass.rst` |
| utilization | 58% / 52% | 58.0% | 52% placed | `make signoff-scripts` |
| die / core outline | | 49.68 x 97.20 um / 47.52 x 95.04 um | 233.28 x 368.28 um / 231.12 x 366.12 um | |

## Status

RTL freeze: the RTL is frozen at commit `e6fb2b7`. The flow's netlists were synthesized from
the RTL of commit `f7ce4d5`; the one later RTL change rewrote three view units (`svu_view`,
`svu_gather_out`, `svu_idx_reader`) so that Icarus compiles the top for the four-state
simulation, and each was proved equivalent to its earlier text by register correspondence
(yosys `equiv_simple` and `equiv_induct`). A further RTL change needs a reason from a report,
a review or a failing test, and its record names it.

Closed:
- the specification (`doc/plan.rst`), the interface manual (`doc/interface.rst`), the
  units of the top (`doc/units.rst`) and the design review table (`doc/design_review.rst`);
- protocol models of the tag and return messages and of the reassembly pipeline
  (`make model`, outside CI), with the reduced sizes that fail;
- the whole RTL at full size and both testbenches, with coverage and mutants at both levels;
- constraints for both modes at both levels;
- the partition through clock tree, routing, GDS and its hand-off views (LEF, Liberty per
  corner, netlist, SPEF per corner, SDC per mode), with a whole sign-off run;
- the project's own sign-off scripts (flat timing, clock insertion and skew, Gray skew, bench
  figures, SLVT share, utilization, M7 reservation, clock-pin slew), the scan shift
  simulation and the four-state simulation, each seen to fail on a bad input.

Open (each with its figure in `signoff/pending` or above):
- the top's detailed route (it needs the machine to itself or fewer threads), GDS and whole
  sign-off run, and so the flat timing across both levels;
- the top's tree reaches the partitions' pins at 249 to 299 ps at SS, over the plan's budget
  of 250 ps, although insertion (524 ps) and skew stay within their limits;
- top setup: -66.3 ps after global route, worst on the chain inputs of `u_chan3`, 200 um from
  the scan ports, then the AXI R data load enables behind `axi_rready` (a port budget) and 17
  cells of logic from the tag free lists to the tag table's write enables
  (`runs/top_first_pass.rst`);
- the own scripts that need the routed top (flat timing, core_clk through both levels, and
  SLVT share, utilization and the M7 wire check on its final database);
- the top is 151,175 cells against a plan of 18,000 and the sign-off bar of 54,000;
- partition setup at FF misses by 2.4 ps on five PHY capture pins, whose hold buffers for
  shift mode take the PHY window's margin (`runs/chan_first_pass.rst`); its sign-off record
  (`runs/signoff.csv`) is not written yet;
- the mutant bar on other draws than the default: `--seed 2` caught 25 of 30 with the bench
  before its last change (its control part was not finished), and `--seed 3` 25 of 30 and 15
  of 20 before this pass's bench changes; neither draw was rerun on the final bench.

## Building and testing

Tools the project needs, as installed on the build machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 13, and for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off lock, design, bench, coverage and mutants at both levels, the partition through global placement, the early constraint checks of both levels, and the floorplan and scan check with its failing case |
| `make chan-final chan-views` | the partition to GDS and its hand-off views in `build/chan/views/final` |
| `make top-final` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on the partition and then the top, and the project's own scripts with their failing cases |
| `make signoff-scripts`, `make scan-sim`, `make xprop` | the project's own sign-off scripts, the scan shift simulation and the four-state simulation alone |
| `make model` | the protocol models |

`build/` holds every result and is not committed.
