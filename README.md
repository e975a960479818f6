# Elbe-SVU

The CSR shadow view unit of a CXL memory expander. A host read in the unit's AXI window
returns either a dense row of a CSR matrix held in DRAM, with its zeros filled in, or the
vector elements `x[col]` gathered for that row's nonzeros, packed. The unit walks the
row-pointer and column-index arrays itself over four LPDDR5X x16 channels. It is built as
four hardened channel partitions (`svu_chan`) under a top (`svu_top`) that holds the ten
SRAMs, in ASAP7 at 1,067 MHz (core_clk 0.937 ns) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

The design is **not signed off**. Both levels are synthesized at full size and placed;
clock trees, routing and a whole sign-off run are the next pass.

![svu_top after placement: four partitions on the south edge, line-buffer banks and pointer caches above them](doc/images/svu_top_placed.png)

## Targets and measured results

Figures come from commit `ebff362` (flow) and its bench runs; the run that made each
figure is named. Timing is at the slow corner after placement, before clock trees.

| target | limit | measured | run |
|---|---|---|---|
| setup, svu_chan (SS, OCV) | >= 0 | 0 ps (worst +0.8 ps), placed | `runs/trial_placement.rst` |
| setup, svu_top (SS, OCV) | >= 0 | -104 ps placed (PHY pins of the partitions; register paths -29 ps) | `runs/trial_placement.rst`, second placement |
| hold, both levels, SS and FF | >= 0 | not run (no clock tree yet) | |
| dense throughput | <= 2.0 cycles a beat | 1.061 | top bench `+test=workload` |
| gather throughput | <= 12.0 cycles a beat | 6.086 | top bench `+test=workload` |
| beat latency at the partition's return port | <= 12 core cycles | 8 (6 to 8 over the runs) | partition bench |
| elastic buffer overflow or underflow under wander | none | none; writer-seen peak 7 of 12 | partition bench `offsets`, top bench `wander` |
| core_clk insertion / skew | <= 600 ps / 100 ps | not run | |
| rd_clk insertion / skew per lane | <= 350 ps / 80 ps | not run | |
| Gray pointer bit-to-bit skew | <= 250 ps | not run (bounded by set_max_delay) | |
| SLVT share of cells | <= 35% | not measured yet | |
| static IR drop | 1% partition, 2% top | not run | |
| cells, svu_chan | 20,000 planned | 19,441 synthesized | `runs/trial_placement.rst` |
| cells, svu_top | 18,000 planned (sign-off bar 54,000) | 151,339 synthesized | `runs/trial_placement.rst` |
| utilization | 58% partition, 52% top | 58% sized (52% placed), 52.1% | `runs/trial_placement.rst` |
| partition outline | about 1:2 | 49.68 x 97.20 um die | |
| top outline | | 233.28 x 368.28 um die | |

## Status

Closed:
- the specification (`doc/plan.rst`), the interface manual (`doc/interface.rst`), the
  units of the top (`doc/units.rst`) and the design review table (`doc/design_review.rst`);
- protocol models of the tag and return messages and of the reassembly pipeline
  (`make model`, outside CI), with the reduced sizes that fail;
- the whole RTL at full size and both testbenches; every bench run passes; coverage and
  mutant bars pass at both levels in the sign-off tool's trial runs;
- constraints for both modes at both levels, checked by the sign-off tool's early run;
- both levels synthesized and placed on the designed floorplan, with scan flops and
  chains, and the floorplan and scan check passing.

Open (each with its figure in `signoff/pending` or above):
- top setup after placement misses by 104 ps on the partitions' PHY pins, where the
  partition view has no lane clock trees yet, and by 29 ps on register paths
  (`runs/trial_placement.rst`);
- the top is 151,339 cells against a plan of 18,000 and the sign-off bar of 54,000;
- clock trees, routing, GDS, hand-off views, flat timing, the project's own sign-off
  scripts (clock figures, Gray skew, SLVT share, IR, scan shift simulation, four-state
  simulation) and a whole sign-off run;
- RTL freeze has not been declared.

## Building and testing

Tools the project needs, as installed on the build machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, and for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: sign-off lock, design, bench, coverage and mutants at both levels, the partition through global placement, the early constraint checks of both levels, and the floorplan and scan check with its failing case |
| `make chan-place`, `make top-place` | each level through detailed placement |
| `make model` | the protocol models |

`build/` holds every result and is not committed.
