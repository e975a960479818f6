Closure pass
============

The first full pass (partition run 11, top run 3) was reviewed, and two findings changed the
RTL and the partition's clocking: the design had no clock gates (C1), and the lane delay sat
after the lane's test multiplexer, so it delayed scan_clk too (C2). The findings, and those of
the review of the change itself (D1 to D7), are entered in the design review table. This
record follows the rebuild of both levels on the new RTL.

Clock gates
-----------

Every register group of 16 bits or more that loads under one enable now takes its clock through
``svu_clk_gate``, a wrapper over the kit's ``ICGx2_ASAP7_75t_L`` with its test enable on
``scan_en``. Each gated group lost its enable multiplexer. The specification lists the gated
groups of each level, with each enable, and the groups that keep their multiplexer, each with
its reason (section Clock gates).

=============================== ============================ ============================
figure                          ``svu_chan``                 ``svu_top``
=============================== ============================ ============================
gates                           41                           562
flops behind a gate             2,400 of 3,159               24,025 of 26,162
cells after synthesis, before   19,441                       152,056
cells after synthesis, after    11,138                       110,503
=============================== ============================ ============================

The counts are the flow's synthesis (``synth_stat.txt`` of each level). The ports behave cycle
for cycle as before: both benches, coverage and the default mutant draw pass on the new RTL
(sign-off command, ``--only lock,design,bench,coverage,mutants``). A lockstep simulation of the
partition's old and new RTL side by side on random stimulus (about 775,000 cycles over four read
clock phases, with resets, test mode and faults) found no difference at the ports, and caught a
deliberately late enable. It was run once and is not part of the project.

The four-state simulation (``make xprop``) now checks every gate output after reset, at both
levels: all 41 of the partition's and all 726 of the top's (its own 562 and the partitions'
164) are known after reset. Its failing case removes the reset from one gate enable's source
(``tests/cases/xprop_gate_enable_reset.sed``). On the way, Icarus refused an assignment to a
field of an array element in ``always_comb`` (``svu_view_stream``), which was rewritten
through a plain struct, and a shift by an unknown slot number in ``svu_reassembly`` was written
as a select, so that no gate of the fill state is unknown after reset.

The benches run more slowly on the gated RTL in Verilator: the top's ten runs took 80 to 131 s in
all (21 s before), and the wander run 9 s (1.5 s). A profile of the workload run put 25% of the
time in the scheduler's triggers and 23% in the latches of the 562 gates, which the simulator
evaluates at every time step of the bench, and 3% in the bench's own code. The run time is
therefore about the number of time steps a core cycle (39.5) times a fixed cost. The bench now
changes lane data, and lets the core and read clocks fall, only on four shared instants a core
period, between the core clock's own steps. A beat is driven on the first instant from a third
of a period before its edge and turns to junk on the first instant after it, so the falling
edges and neighbouring rising edges still see junk, and the PHY window itself stays with STA, as
before. With about 14.5 steps a cycle the ten runs take 55 s (sign-off's bench check, four runs
at a time on a busy machine; 48 s one at a time), the figures move by at most 0.3%, coverage is
unchanged and the default mutant draw caught 28 of 30 and 20 of 20 in 24 minutes at four jobs. A
stalled run now ends at the bench's watchdog rather than at the command's time limit. This is
still above the command's guidance of 40 s for all runs together; what remains is the gate
model and the eight read clocks' independent edges, which are the stimulus itself. CI (``.ci/run``
on a clean clone of ``309fd51`` with an empty HOME, beside the top's clock tree stage) then passed
in 711 s, against 1,717 s for the last landing, and in 738 s on ``c5d7ed3``.

Wander latency
--------------

The top bench's ``wander`` run reads only the top's ports, as the sign-off command requires. The
latency of each beat is measured by a probe bound to every ``svu_chan`` instance
(``tb/top/svu_wander_probe.sv``), which sees only the partition's ports, so it also binds to the
partition in a netlist. It counts each beat from the later of its two capture edges to the core
edge that launches ``ret_valid``. ``make wander`` runs the bench's wander run with the probe.

========================= ======== ================================================
figure                    result   run
========================= ======== ================================================
``wander_latency_cycles`` 7        ``make wander``, RTL with clock gates, 30,736 beats
``wander_eb_peak``        6        the same run, read from the PEAK register
========================= ======== ================================================

``make wander-fails`` runs it on a partition whose deskew holds each pop for seven cycles, and
the probe reports 13 and 14 core cycles. A run on the final netlists (``make wander-netlist``) was
not made, because no final netlist with gates existed yet.

Top floorplan on the smaller partition
--------------------------------------

The gated partition is 43.20 um wide (49.68 um before), so the top's core narrowed to 205.25 um.
Two scripts failed on it and were fixed at the cause:

* The macro row placed the banks centred and the pointer caches beyond their west end, which
  now fell outside the core (``MPL-0034``, x = -5.86 um). The banks and the caches are now
  centred together, and ``make check-top`` checks that.
* A full grid step of spare core width, meant to hold the 0.024 um by which ``place_macro``
  moves each partition onto its tracks, left a 1 um strip east of ``u_chan3`` that the M6
  straps could not reach (``PDN-0179``). The spare is one site now, and the floorplan fails
  if a partition reaches past the core.

Partition lane trees (runs 12 to 15)
------------------------------------

The lane delay now sits between each ``rd_clk`` port and the functional input of its lane's test
multiplexer (``flow/chan/clock_delay.tcl``), so scan_clk no longer passes it. Runs 12 to 15 built
the partition of the first pass's RTL with the new trees:

* Run 12: no buffer between a PHY port and its capture flop after the tree (the first tree, built
  before the flow constraints dropped the PHY ports' shift budget, had two on every input), but
  extraction put 55 to 57 pins over the 320 ps slew limit, the worst a reset net of 153 loads at
  375 ps, against its global-route estimate.
* Runs 13 and 14: splitting nets over 100 loads hung all 100 on one BUFx2 (707 pins over), so
  repair at global route keeps 50% of the slew limit in hand instead. Electrical passes from run
  14 on.
* Run 15: at a target of 300 ps the BUFx2 steps of about 16 ps left lane 1's latest derated
  arrival at 335.7 ps; at 295 ps both lanes take eight buffers and end at 288 ps.

================================== ================ ================
figure (SS / FF)                   run 11           run 15
================================== ================ ================
rd_clk0 mean arrival               329.4 / 185.8 ps 287.7 / 161.4 ps
rd_clk1 mean arrival               333.7 / 187.3 ps 287.9 / 160.8 ps
scan_clk mean arrival              449.4 / 243.4 ps 282.3 / 151.1 ps
PHY capture setup at FF, worst     -1.5 ps          +20.8 ps
Gray bits, shift hold at FF        -2.6 ps          +10.4 ps
hold-mend buffers                  617              24
================================== ================ ================

Shift hold at the PHY capture pins still failed in run 15, by 12.6 ps at SS and 16.7 ps at FF, on
all 146 capture flops. In shift every scan flop takes SI, but the kit's scan flop keeps a hold
check on D with no condition on SE, and the shift budget counts the PHY inputs from the mean
scan_clk arrival, which the capture flops trail by the derates on about 150 ps of insertion. A
buffer on each input would take the FF setup of the functional window to about +4 ps (run 12's
first tree). The shift constraints now take the hold check from the PHY ports off
(``set_false_path -hold``), with the reason beside it, and the scan shift simulation drives every
data input of the level at random in every shift cycle, so a data input that reached a chain in
shift would fail it. The top's shift constraints carry the same exception for ``ch*_phy*``.

Partition run 16
----------------

Run 16 is the partition of the RTL with clock gates, built with the lane trees of run 15 and a
lane target of 300 ps.

================================== =============================================
figure                             run 16 (flow's final report, SS / FF)
================================== =============================================
cells after synthesis              11,138 (41 clock gates)
core                               41.04 x 78.84 um, 58% at placement
standard cells, final              2,303 um2, 71% of the core
setup                              +8.2 / +19.5 ps
hold                               +26.5 / +7.9 ps
core_clk insertion, skew           235.2 ps, 33.0 ps / 131.4 ps, 19.0 ps
rd_clk0 insertion, skew            283.6 ps, 8.2 ps / 158.0 ps, 8.0 ps
rd_clk1 insertion, skew            285.9 ps, 9.4 ps / 159.5 ps, 7.8 ps
scan_clk insertion, skew           340.3 ps, 33.4 ps / 181.2 ps, 19.0 ps
detailed route                     21 minutes at 8 threads, peak 7.0 GB
================================== =============================================

The core fits the outline that the floorplan gave for 58% at placement, but the final database
holds 71%. The difference is mostly 2,805 hold buffers from repair after the tree, ahead of 2,448
SI pins of chain hops and only 44 D pins: 906 and 901 SI pins in the two lanes, 472 in the request
queue. Each buffer
entry and queue entry is a leaf of its own behind its gate, the chains are stitched by location
across those leaves, and repair keeps 15 ps of hold margin on every hop in shift. Run 11 had 955
such buffers and 617 from the mend pass. Stitching each chain along its clock leaves, or sizing
the floorplan for the final area, is the next step; neither was run.

Top run 4
---------

Run 4 is the top of the RTL with clock gates, on the views of partition run 16. It was placed,
and its clock tree was built and then stopped in repair, for the reasons below. It was not routed.

================================== =============================================
figure                             run 4
================================== =============================================
cells after synthesis              110,503 (26,162 flops, 24,025 of them behind 562 gates)
die, core                          207.41 x 342.36 um, 205.25 x 340.20 um
utilization at placement           50.2% (``make check-top`` passes, 8 chains of 3,270
                                   and 3,269 flops)
setup at placement, ideal clocks   -18.1 ps on core_clk registers, -153 ps on the PHY pins
                                   of the placed partition views, which carry no lane trees
================================== =============================================

The tree builder put the 537 gates on core_clk's macro tree with the four partitions ("Clock net
core_clk_root for macros has 541 sinks"), and only 2,097 free registers on the register tree. It
balanced the gates' clock pins to the partitions' internal latency, so right after the tree
(``4_1_pre_repair_hold_setup.odb``, SS, propagated, estimated wires):

================================== =============================================
pins                               arrival at SS
================================== =============================================
partition core_clk pins            403 to 430 ps
gate clock pins                    612 ps mean, 520 to 668 ps
every core_clk register, flat      638 ps mean, 579 to 749 ps
================================== =============================================

That is over the 600 ps insertion limit before any repair, and the partitions' own tree now takes
235 ps (185 ps in run 11), so their flops sit at about 640 to 665 ps. The tree script then moved
the free registers only (``flops 412.5 to 424.7 ps at slow against the partitions' 572.3``): most
flops hang below the gates, which its balance buffers do not reach. Setup repair began at -259 ps
on the enables of the tag table's gates (``u_request.u_tag_table.g_bank[3].g_entry[5].u_gate``),
whose clock pins lead the launching registers by the gate's subtree and whose enable cones are
among the deepest of the top (14 to 15 levels of two-input logic), with 3,796 endpoints failing.
The run was stopped there.

A probe on the same placement held the partitions' and SRAMs' clock pins off the net, so that
the builder made one tree for the gates and the free registers, and measured it the same way:
the 25,450 registers of the top at 568 ps mean at SS (513 to 655 ps), the gates' clock pins at
544 ps mean (437 to 578 ps). With the gates on the register tree the builder's tree alone is
about 100 ps longer than the whole top tree of run 3, because every gated group needs a level
of its own below its gate, levels are balanced across the gates (``-balance_levels``) and the
leaf clusters of 16 sinks within 30 um add levels. Two more probes with the stock leaf clusters, with and without
``-balance_levels``, gave the same tree to the picosecond: 569 ps mean (508 to 640 ps), the gates'
pins at 545 ps, and 198 delay buffers that the builder inserted to balance its branches
(``CTS-0036``). A top on that tree could not be balanced to the partitions' flops under 600 ps
either; the builder's delay buffers are the first thing to read in the next run.

Two last probes took the builder's balance out. With ``-no_insertion_delay`` the registers came to
495 ps mean at SS but spread from 378 to 586 ps, with the gates' pins at 437 ps; with the stock
tree and its 198 delay buffers removed afterwards, 500 ps mean from 409 to 599 ps, the gates' pins
at 441 ps. So about 70 ps of the tree is the builder's own balance, and the gated groups' subtrees
below their gates spread over about 150 ps (the largest gated nets carry 260 sinks, such as
``u_view.u_view_out.beat_clk``). The next tree balances those subtrees by hand, from a stock tree
without the builder's delay buffers, and splits the largest gated groups' leaves.

The next run needs, in this order: the gates on the register tree, not the macro tree, so that
core_clk reaches the partitions' pins early and the balance buffers move the gated flops too; a
shorter tree below the gates (leaf clusters and level balancing judged at the tree, not
assumed); the partition's own tree back toward 200 ps; and clock-gating setup on the deep
enables, by placing each gate near its enable logic and, where that is not enough, a registered
enable (review finding D3).

Top run 5
---------

Run 5 keeps run 4's placement and builds the tree as the probes suggested. The partitions' and
SRAMs' clock pins are held off the net, so the builder's macro tree holds the 537 gates alone
and its register tree the 2,097 flops without a gate. Its 172 delay buffers are removed, and
the tree script then balances every group by hand at SS, on the mean of the early and late
arrival (the section Top tree of the specification):

================================== ============================================
step                               at SS, from the run's log
================================== ============================================
gated flops' means, stock tree     378.0 to 492.0 ps (one mean a gate)
partitions' flops, own feed        496.6 to 500.8 ps, so the target is 500.8 ps
one delay buffer ahead of a gate   25.6 ps
after two rounds of chains         480.0 to 509.5 ps, 2,587 delay buffers
flops without a gate               364.7 to 494.6 ps (7 buffers after their root)
partitions after their chains      517.6, 518.0, 500.8 and 500.4 ps
apb_clk                            14 buffers, 237.5 to 482.0 ps
================================== ============================================

The first feed of the partitions, one buffer beside the root multiplexer driving all four pins
across the 200 um row, put their flops at 580 ps; the estimated wire from it to the far pins
took 110 ps with 335 ps of slew. A buffer of their own on the multiplexer's output, a repeater
halfway to each pair and a buffer between the pair's pins brought them to 497 to 501 ps, with
no wire over 30 um. The first pair then took one buffer too many (17 ps), because the step of a
delay buffer was measured on it; the next run uses the gates' step instead.

The whole flat picture after the tree was worse than the group means (``clock:`` lines of the
log, early to late with the 5% derate):

========================== ======================== ========================
pins                       SS                       FF
========================== ======================== ========================
top flops (25,450)         423.2 / 492.4 / 636.8 ps 267.5 / 307.1 / 421.1 ps
SRAM clock pins (18)       448.9 / 534.7 / 643.5 ps 283.9 / 346.9 / 427.4 ps
partitions' flops          453.8 / 509.2 / 566.3 ps 287.4 / 317.8 / 348.6 ps
insertion, skew            643.5 ps, 220.3 ps       427.4 ps, 160.0 ps
========================== ======================== ========================

Setup repair then took the gates' enables from -155.7 ps (``u_request.u_tag_table`` bank 3's
entry gates, as in run 4) to +11.9 ps within a few minutes. Hold repair found 25,258 endpoints
failing at its 15 ps margin (-135.4 ps worst, -159.9 ns in all) and had inserted 7,605 buffers
(+3.4% of area) with -36.7 ns left and the worst stuck at -118.1 ps on ``u_bank5``'s write data,
when the run was stopped. Two causes are plain. The chains were stitched by location, so most
links join flops of two different gated branches, and such a hold check takes the 5% derate of
both branches' own paths (delay chain, gate and subtree, about 150 ps each) as well as their
skew. The SRAMs hang on the leaves of a register tree that now holds only 2,097 flops, up to
48 um from their drivers, so their clock pins come 40 ps after the flops on average and up to
150 ps late, and their 50 ps hold on the write data grows to 118 ps.

Run 6 therefore links the flops of one clock net in a row in each chain
(``SVU_CHAIN_ORDER`` ``clock_nets`` in the top's placement), which needs a new global placement,
and takes the gates' step for the partitions' chains.

Top run 6
---------

Run 6 was placed again, with each chain linking the flops of one clock net in a row (8 chains of
3,270 and 3,269 flops, 50% at placement). Its tree gives each SRAM clock pin a buffer of its own,
fed from the net above its leaf, and takes the gates' step for the partitions' chains. A harness
that ran this tree script on run 5's tree, before any repair, gave the top's flops 423.2 to
566.8 ps at SS early to late (636.8 ps in run 5) and an insertion of 575.7 ps: the outliers of
run 5 were the flops on the leaves that also carried an SRAM's 25 fF. On run 6's own placement:

================================== ============================================
figure                             run 6, after the tree and repair
================================== ============================================
gated flops' means                 378.0 to 487.6 ps stock, 479.8 to 508.1 ps
                                   after 2,561 delay buffers
flops without a gate               361.5 to 491.4 ps (7 buffers after their root)
SRAM clock pins                    489.2 to 556.4 ps (mid, SS)
partitions' flops                  497.0, 496.6, 500.8 and 500.4 ps
core_clk at the top's flops, SS    496.4 ps mean, 450.9 to 550.5 ps, skew 99.6 ps
core_clk at the top's flops, FF    309.1 ps mean, 287.8 to 372.5 ps, skew 84.8 ps
flat, early to late with derate    SS 416.3 to 599.8 ps (SRAMs the latest),
                                   FF 266.7 to 402.3 ps
setup, estimated wires             +2.8 ps SS, +28.4 ps FF
hold misses at repair (15 ps)      10,077 endpoints, -81.4 ns (25,258 and
                                   -159.9 ns in run 5)
hold after 3,274 buffers           -45.2 ps SS, -93.5 ps FF (-18.4 ns)
================================== ============================================

The stage took 44 minutes, 17 of them for the gates' chains. What hold repair left
(``RSZ-0064``) is the write data of the line-buffer banks at FF, led by ``u_bank7``, whose clock
pin hangs on a leaf 66 um away and comes at 402 ps at FF against the flops' 307 ps: the SRAMs'
branches carry more wire than the flops', and wire does not scale with the corner as cells do.
Setup was met after the tree; the tag table's gate enables, which stopped run 4, started at
-155 ps and were repaired within minutes.

Global route first overflowed at the partitions' north edges, where the staging queues' return
data leave the partitions (``ret_data`` of channels 2 and 3 at y = 81 um, capacity 0 over the
partition), and cleared in the router's extra iterations: 0 overflow, 22.5% of the resources
used, 1,215 mm of wire, in 21 minutes. Its repair then met:

================================== ============================================
figure, global route               run 6
================================== ============================================
setup before and after repair      -40.0 ps to -17.7 ps, 4 endpoints left
                                   (``u_chan2/scan_in[0]`` the worst)
hold before repair                 2,437 endpoints, -89.4 ps, -16.2 ns
hold during repair                 -46.3 ps on ``u_bank7``'s write data after
                                   2,510 buffers, -2.6 ns
after repair                       setup -17.7 ps SS on one endpoint, +28.3 ps
                                   FF; hold +8.8 ps SS, +4.4 ps FF
core_clk at the top's flops        SS 508.8 ps mean, 456.5 to 559.2 ps, skew
                                   102.7 ps; FF 318.0 ps mean, skew 86.2 ps
stage time, peak memory            80 minutes, 5.4 GB
================================== ============================================

Hold is met at global route at both corners, with the flow's 15 ps margin not reached everywhere
(``RSZ-0064``). Skew at SS is 2.7 ps over the 100 ps budget on the estimated global routes.
Detailed routing was not started in this pass. The banks' write data need the SRAM clock earlier, not later, since they
need 50 ps of hold at every corner. One attempt was made on run 6's tree before repair, in a
harness that ran the tree script on the saved tree: each SRAM's buffer fed from the register
tree's net that passes nearest (0.1 to 12.4 um, against up to 66 um) and its chain aimed 20 ps
ahead of the flops' target (more would not fit the 100 ps skew budget, which the top's flops alone
fill at 99.6 ps). It made the SRAM pins worse at SS (462.8 to 568.8 ps mid, 611.5 ps late with the
derate, against 599.8 ps) and no better at FF (399.7 against 402.3 ps late), because the nearest
nets were often leaves whose own arrival is already at the target, so it was not kept. The next
attempt feeds the SRAM buffers from the register tree's root side with a chain of their own, and
judges them at FF as well as at SS.

Partition probe on the chain order
----------------------------------

The partition was run once more through the whole flow with the top's chain order
(``SVU_CHAIN_ORDER`` ``clock_nets`` added to its configuration in a scratch checkout, nothing else
changed), to see how much of its utilization miss comes from chain links between gated leaves.
It was not signed off and is not the partition that the top reads.

================================== ==================== ====================
figure, flow's final report        run 16               probe
================================== ==================== ====================
hold misses at the tree's repair   2,957 endpoints      928 endpoints
cells named as hold buffers        2,839                568
standard-cell area                 2,302.7 um2          2,139.0 um2
utilization of the core            71.2%                66.1%
setup, SS / FF                     +8.2 / +19.5 ps      +5.9 / +20.1 ps
hold, SS / FF                      +7.9 ps FF           +18.8 / -3.1 ps
================================== ==================== ====================

The order takes 2,271 hold buffers out, and the rest of the miss is the outline: 2,139 um2 at 58%
needs a core of 3,688 um2 against 3,236 um2, which the 4,925 um2 ceiling allows. Both go into the
partition's next run, with the top following its new outline.

The command's whole run on partition run 16 ended ``SIGNOFF PASS svu_chan: 26 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record`` (``--record``, figures
in ``runs/signoff.csv``). The lock check had no locked copy beside that checkout to compare, and
``signoff lock`` was run on its own in the main checkout.

================================== =============================================
figure                             partition run 16, sign-off
================================== =============================================
setup, func                        +8.2 ps SS, +47.5 ps TT, +19.5 ps FF
hold, func                         +37.1 ps SS, +21.6 ps TT, +12.6 ps FF
hold, shift                        +26.5 ps SS, +16.2 ps TT, +8.8 ps FF
clock skew at the ports            27.2 ps
static IR drop                     0.34% (2.36 mV)
power on the workload at TT        6.86 mW (10.69 mW in run 11)
mutants, default draw              30 of 30, 19 of 20 in control logic
cell area, wire                    2,281 um2, 57.5 mm
================================== =============================================

Mutant draws 2 and 3 of the partition on this bench caught 28 of 30 with 19 and 20 of 20 in
control logic. The top's mutant draw 2 on the gated RTL and final bench (``--only mutants --seed
2``, 92 minutes beside other jobs) caught 27 of 30 (one more proved equivalent) and 18 of 20 in
control logic, within the bars. Draw 3 of the top was started after it and had not ended when
this record was written.

Each survivor was then worked from the interface specification and the RTL, with the mutation
applied by hand to a scratch copy of the RTL and the bench run on it. One got a test that kills
it. Seven were judged unobservable at the ports by reading, not by a proof, and two stay open.

=== ============================================= ===========================================
#   mutant (draw)                                 outcome
=== ============================================= ===========================================
1   lane 1 entry reset value bit 17,              unobservable: an entry reaches the pop
    ``svu_chan_lane_write`` (chan, 2)             words only after it was written
2   deskew ``wait_count`` reset to 1 in the       caught: lane 1 held two and three
    no-mismatch branch (chan, 2)                  read-clock periods behind lane 0 in
                                                  ``+test=faults``; two periods raise no
                                                  flag, three raise underflow alone; the
                                                  mutant fails with ``stat_underflow set``
3   lane 0 entry 10 load with ``write`` stuck     open: it matters only with 12 unread
    at 1 (chan, 2)                                beats held, beyond the PHY contract (the
                                                  bench peaks at 7); no test
4   lane 1 ``overflow`` stuck at 0 in             unobservable: pops, returns and flags
    ``accept`` (chan, 3)                          stop two cycles after the overflow, and
                                                  reset clears the extra writes
5   ``stored`` without its reset,                 unobservable: ``stored`` drains to 0 in
    ``svu_chan_request`` (chan, 3)                15 cycles, inside the 256-cycle minimum
                                                  reset
6   walker ``walk_first_beat[10]`` stuck at 1     unobservable: that path serves error and
    (top, 2)                                      zero jobs, whose first beat the view never
                                                  reads
7   bank 1 lane constant 1 to 0,                  unobservable: it adds a bank 1 read whose
    ``svu_bank_arb`` (top, 2)                     data no reader takes
8   ``u_chan0`` lane 0 ``opened`` stuck at 1      unobservable at the top's ports: no
    (top, 2)                                      request reaches the partition before
                                                  ``core_ready``, 16 cycles after reset
9   uncorrectable counter's gate enable stuck     unobservable: with no pulse the counter
    at 1, ``svu_core_regs`` (top, 2)              reloads its own value
10  fill state ``hit`` of slot 115 stuck at 0     open: it shows once 116 slots are in use;
    (top, 2)                                      the runs reach slot 103 at most, and three
                                                  stimuli tried reached 106, 98 and 99
=== ============================================= ===========================================

The partition bench's runs took 3.2 s in all with the new section (2.6 s before). Two bench
weaknesses follow from the open rows: no top run uses more than about 106 of the 128
line-buffer slots, and no partition run holds 12 unread beats in a lane's buffer.

The draws were run again on the changed benches (``-j 4`` for the top, ``-j 2`` for the
partition). The partition's draw 2 now catches 29 of 30 and 19 of 20 (rows 1 and 3 survive),
and its draw 3 28 of 30 and 20 of 20 (rows 4 and 5). The top's default draw on the faster bench
caught 28 of 30 and 20 of 20 in 24 minutes, and its draw 3 27 of 30 and 18 of 20 in 24 minutes.
Draw 3's survivors have no better test yet: ``fill_poison`` bit 258 of the fill state stuck at
0, a constant bit of ``u_chan2``'s startup count in reset (``svu_chan_control``), ``u_chan0`` lane
0's read-pointer synchronizer bit 0 stuck at 1, and two ``hit`` bits stuck in the fill state's
poison update (bits 457 and 60).

Bench additions for the open survivors
--------------------------------------

Three survivors got tests, and one was bounded by a run that reaches as far as the design lets it.

=== ============================================= ===========================================
#   mutant (draw)                                 outcome
=== ============================================= ===========================================
3   lane 0 entry 10 load with ``write`` stuck     caught: the faults run stops the
    at 1 (chan, 2)                                partition's core clock while three lines
                                                  of beats cross the pins, so both buffers
                                                  hold 12 beats from entry 10 round the end
                                                  of the buffer; every beat must come back
                                                  intact with both peaks at 12, and a
                                                  thirteenth beat on lane 0 must raise lane
                                                  0's overflow alone. The mutant fails with
                                                  an unexpected ``stat_uncorr[0]`` pulse on
                                                  30 of 30 seeds
10  fill state ``hit`` of slot 115 stuck at 0     open, judged unobservable by reading: the
    (top, 2)                                      free list hands out the lowest free slot,
                                                  and the records that the planner, the
                                                  view's 17 jobs and the two line streams
                                                  can hold at once come to about 112 slots.
                                                  The new slots run holds 110 behind a held
                                                  R channel (highest slot 109) and catches
                                                  the same mutant at slots 104 to 109, which
                                                  no other run does
11  ``u_control.startup[2]`` stuck at 1           caught: the resets run drives beats on
    (chan, default)                               both lanes in the cycles before the
                                                  buffers open, after eight releases at
                                                  different phases of core_clk, and checks
                                                  that no return, flag or peak moves
=== ============================================= ===========================================

Row 10's bound comes from reading the planner, the view and the line streams, not from a proof,
and the slots run's figure comes from a probe bound into the planner (``make slots``, which fails
below 108 slots and has a failing case with R left free). The entry 10 test covers entry 10
alone: the same mutant on another entry would need the held beats to start elsewhere. The
partition's runs still take about 3 s in all, the top's eleven runs 51 to 58 s.

The partition's three draws on the bench of commit ``e42887d`` (``--only mutants``, ``-j 1``)
catch 30 of 30 and 20 of 20 (default), 29 of 30 and 20 of 20 (draw 2, row 1 survives) and 28 of 30
and 20 of 20 (draw 3, rows 4 and 5 survive). Each survivor is one of the rows judged unobservable
by reading above.

Top run 6, detailed route
-------------------------

Run 6's global route was routed in detail at a pinned six threads (``SVU_ROUTE_THREADS``), alone on
the machine but for bench and mutant jobs of one or two threads. Pin access took 10 minutes, and
each of the router's passes took far longer than on run 3 at eight threads:

========== ================ ============ ============ ================
pass       violations after elapsed      CPU time     peak memory
========== ================ ============ ============ ================
0          48,576           66 minutes   6 h 28 min   44,231 MB
1          7,376            92 minutes   9 h 1 min    47,460 MB
2          5,384            66 minutes   6 h 30 min   47,460 MB
3          436              44 minutes   4 h 22 min   47,460 MB
4          87               10 minutes   45 min       47,460 MB
5          19               14 minutes   21 min       47,460 MB
6          19               7 minutes    9 min        47,460 MB
========== ================ ============ ============ ================

Run 3 at eight threads went from 48,072 violations to 5,512, 3,637 and 102 in 26, 25, 15 and 6
minutes, with 3 h 14 min, 3 h 6 min, 1 h 48 min and 43 min of CPU time. The first pass's
violations were in the same number, but each pass took twice to three times the CPU time, and the
violations fell more slowly (Metal2 ``eolKeepOut``, short and spacing violations were most of
them). Global route had put 27% of Metal2's and 37% of Metal3's resources to use, against 7% and 8%
on Metal6 and Metal7, with the platform's flat adjustment of 0.25 on every layer. The cause of the
slower passes was not found in this pass. Two likely ones were not checked. The first is the
hold buffers and delay chains packed beside the SRAMs' pins, which the tree and the repairs put
into the 10.8 um pin channels. The second is the crowding of Metal2 and Metal3, which a higher
adjustment on those layers would move up.

C6 is not met. At six threads the router's peak was 47,460 MB (46.3 GiB) of the machine's
48,327 MB (47.2 GiB), which leaves 0.9 GiB free, against the 6 GiB asked. Run 3 at eight threads
peaked at 46,756 MB, so two threads fewer saved nothing that shows: the router's memory follows
the design's routing state, not its threads. With 1.1 GB left during pass 1, a swap file of
16 GiB was added to the machine as a guard against the out-of-memory killer. Its use read 0 at
each of six readings in passes 1 to 3 and at every 20 s sample from pass 3 on, and it was removed
once the route had stopped. The fix has to come
from the routing state: fewer cells crowded at the SRAM pins (the SRAM clock pins
earlier, so that their write data need fewer hold buffers) and less of Metal2 and Metal3 in use.

The route was stopped in its seventh pass, the first on stubborn tiles, 5 hours 19 minutes after it
started: 19 violations had stood through passes 5 and 6, and pass 7 had reached 10% in 6 minutes,
so it could not end before this pass had to close. No routed database was written, and run 6 is
judged at global route only. The next attempt routes run 6 again only with the causes above
looked at first, at placement or global route: where the 19 stubborn violations sit (the router's
report was not written), and how many of the hold buffers and delay cells stand in the SRAM pin
channels.

Top run 6, second detailed route
--------------------------------

The router's report after its fifth pass placed the 19 stubborn violations: 16 at x = 60 um,
y = 164 to 168 um, among the gated clock nets of ``u_request.u_tag_table`` bank 2 (the entries'
``clknet_0`` and leaf nets, with their double-spacing rule, and VSS), and three at x = 39 to 46 um,
y = 94 to 99 um. Run 6's global route was routed again in detail, unchanged, at a pinned twelve
threads with the passes bounded at nine (``make top-route``), since the first attempt had shown
that the router's memory does not follow its threads and no second run fits beside it. The
ECO stage was made ready to take the nets of any violations left after the last pass.

========== ================ ============ ============ ================
pass       violations after elapsed      CPU time     peak memory
========== ================ ============ ============ ================
0          48,576           38 minutes   7 h 23 min   45,826 MB
1          7,376            50 minutes   9 h 37 min   46,829 MB
2          5,384            41 minutes   7 h 47 min   46,829 MB
3          436              24 minutes   4 h 38 min   46,829 MB
4          87               9 minutes    52 min       46,829 MB
5          19               15 minutes   23 min       46,829 MB
6          19               7 minutes    10 min       46,829 MB
7          0                22 minutes   4 h 12 min   46,829 MB
========== ================ ============ ============ ================

Every pass left exactly the violations of the first attempt at six threads, so the result does
not depend on the thread count, and twelve threads took passes 0 to 3 in 153 minutes against 268.
The stubborn tiles' pass (7) cleared the last 19 in 22 minutes. The route took 3 h 27 min in all
(pin access 5 minutes), with 981,338 um of wire and 1,439,146 vias, and ended clean.

C6 is still not met. The resident peak was 46,829 MB (45.7 GiB) of 48,327 MB, 1.5 GiB free against
the 6 GiB asked. The 16 GiB swap file was added again as a guard, and mutant draws of one or two
threads ran beside the router, so swap held up to 3.8 GB in passes 1 to 3. The memory grows in
pass 0 from 5.2 GB after track assignment to 43.6 GB, the same at six, eight and twelve threads.
Its cause inside the router was not found.

Top run 6, final
----------------

The final stage (``make top-final``, 24 minutes) extracted the routed top at each corner and
timed it on the partition's views:

=================================== ============================================================
figure                              top run 6, final
=================================== ============================================================
setup                               -12.2 ps SS (TNS -36.6 ps, 6 endpoints: ``u_view.u_gather_out``
                                    ``.wait_count_low``, two gate enables of ``u_request.u_ptr_cache``
                                    entry 1, ``u_view.u_beat_former.at_least[32]`` and
                                    ``u_request.u_walker.present[0]``), +28.5 ps FF
hold                                -1.4 ps SS on ``u_regs.region_desc[318]`` (from the APB write
                                    data), +2.1 ps FF
core_clk at the top's flops, SS     471.9 ps mean, 427.6 to 531.6 ps (104.0 ps), latest derated
                                    573.8 ps
core_clk at the SRAM pins, SS       505.1 ps mean, latest derated 585.9 ps
core_clk at the partitions, SS      465.5 ps mean of the pins plus the partition's view latency
spread of mean arrivals, all sinks  116.0 ps SS (427.6 to 543.6 ps), 98.6 ps FF
slew violations                     74 (read by the ECO stage)
cells                               26,162 flops, 562 clock gates, 6,225 clock buffers and 1,398
                                    clock inverters, 25,000 repair buffers, 75,426 other cells
standard-cell area                  20,265 um2 (with taps), 54% of the core with the macros
=================================== ============================================================

Setup and hold are for the ECO stage. The core_clk spread of 116 ps at SS misses the 100 ps of the
specification. It comes from the tree, which the ECO does not change: the flops' mean arrivals
run from 427.6 to 531.6 ps and the SRAM pins' up to 543.6 ps. The SRAM clock pins are the latest
sinks, as foreseen from the tree (599.8 ps latest derated after the tree, 585.9 ps routed). The
utilization of 54% is over the 52% asked (C5), with 25,000 repair buffers (how many serve hold
was not counted).

Top run 6, ECO round
--------------------

The ECO stage (``make top-eco``) read the final database with each corner's extraction. Its
repairs, timed on that extraction before any new routing:

==================================== ========== ==================== ==========
step                                 setup, SS  hold                 slew
==================================== ========== ==================== ==========
before                               -12.2 ps   -1.4 ps              74 pins
``repair_design`` (8 buffers, 7 nets) -11.4 ps   -1.4 ps              0
threshold swaps (7 cells)            +13.3 ps   -1.4 ps              0
hold repair (9 buffers)              +13.3 ps   +5.1 ps              0
==================================== ========== ==================== ==========

That left 33 nets to route again (none from router violations, since the route had ended
clean). Its router, at twelve threads in a session of its own, did not route those nets alone:
its first pass went through the whole top, with 916 violations at 30% after 11 minutes and
44.8 GB in use, at the pace of the first pass of a full route. It was stopped, since it could not
end before this pass had to close, and no ECO database was written. The cause is still to be
found. The router may not take the database's wires as routed, or the guides that the ECO
session leaves may cover every net.

Top bench survivors on the final bench
--------------------------------------

The top default draw's two survivors and draw 3's five were worked again from the interface
specification and the RTL, each mutation applied by hand to a scratch copy of the RTL and all
eleven top runs built against it. Every run passes on the unchanged RTL.

=== ============================================= ===========================================
#   mutant (draw)                                 outcome
=== ============================================= ===========================================
12  ``free_valid`` of ``u_view.u_idx_reader``     unobservable, by reading: its only effect is
    ``.u_stream`` resets to 1 (top, default)      one release that reaches the free list two
                                                  cycles after reset, when all 128 slots are
                                                  free and none can have been handed out; a
                                                  scratch probe in the free list saw the full
                                                  mask and nothing taken at every such
                                                  release in all eleven runs
13  ``gather_free`` stuck at 0 in ``u_view``'s    unobservable, by reading: stuck for every
    release of one slot (top, default)            slot, the workload run stalls (tried), so
                                                  the survivor loses one slot once; 127 slots
                                                  remain, no run holds more than 110 and the
                                                  records can hold about 112 (row 10), and no
                                                  slot number reaches a port
14  ``fill_poison`` bit 258 stuck at 0 (top, 3)   caught by the stress run (``expected resp 2``
                                                  ``... seen resp 0`` on beat 5)
15  fill state ``hit`` bits 457 and 60 stuck in   caught by the stress run (beats 5 and 12)
    the poison update (top, 3)
16  ``u_chan0`` lane 0 read-pointer synchronizer  caught by the resets run (``channel 0 lane 0
    bit 0 stuck at 1 (top, 3)                     reads 0 after 1 beats since reset``)
17  a constant bit of ``u_chan2``'s startup       start-up count reset to 4: caught by the
    count in reset (top, 3)                       resets run. Reset to 1 or 2 (the write
                                                  sides open one or two cycles early): missed,
                                                  and now caught
=== ============================================= ===========================================

Rows 14 to 16 and the reset value of 4 were caught by the bench of commit ``e42887d`` already. For
row 17 the resets run now releases ``core_rst_n`` on the last data instant of a core period, four
times, with the PHY driving a beat on every lane up to 10 core cycles after each release, which
the partitions must ignore by the interface specification. STATUS and PEAK must show no beat and no
flag after each release. A count reset to 1 or 2 then fails with ``channel 2 lane 0 reads 1 after
0 beats since reset``. The failing case (``tests/cases/bench_chan_early_reset.sed``, start-up
count reset to 1) runs in ``make bench-fails``. By reading, one release catches a lane that opens
one cycle early on about 70% of the read clock's phases; the case failed within two releases on
every one of 16 channel and seed pairs tried. The changed part of the resets run grew from 1,516
to 2,967 core cycles, and the eleven runs took 53 s in all (48 to 57 s before, under the router's
load), still above the command's guidance of 40 s. Line and branch coverage stay at 99.90% and
99.34% (``--only bench,coverage``, 24 of 24 bench items).

Slot mutants of the line buffer stay beyond the bench: no run goes past about 110 of the 128
slots, the bench reaches nothing inside the design, and the mutant runs carry no assertions.

The top's draw 2 on this bench (commit ``fd72625``, ``--only mutants --seed 2 -j 2``, 47 minutes
beside the router) caught 27 of 30 (one more proved equivalent) and 18 of 20 in control logic.
Its five survivors are rows 6 to 10 of the table before: the walker's ``walk_first_beat[10]``, the
bank arbiter's lane constant, ``u_chan0`` lane 0's ``opened`` synchronizer stuck at 1, the
uncorrectable counter's load enable and the fill state's ``hit`` for slots 112 to 127
(``write_high[7]`` stuck at 0), all judged unobservable at the ports by reading.
The top's draw 3 on the same bench (``--seed 3 -j 2``, 42 minutes beside the router) caught 30 of
30 and 20 of 20 in control logic, one more of each proved equivalent.
