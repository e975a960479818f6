Integration
===========

``svu_top`` is the shadow view unit as the chip places it, one block in ASAP7 at 1,067 MHz
(core_clk period 0.937 ns). Its four channel partitions (``svu_chan``, hardened once and placed
as ``u_chan0`` to ``u_chan3``) stand on its south edge, where each channel's PHY and controller
abut it, and it holds the ten SRAMs of the line buffer and pointer cache. The host's AXI4 read
port leaves on the north edge and the register port (APB) on the west edge. The signals are
specified in the Interface manual and the budgets are derived in the Plan.

Release 1.0 stays tagged at commit ``d79743d`` (``v1.0``). It is made from partition run 16 and
top run 6 after its ECO round, and these notes no longer describe it.

The notes follow the databases that came after the release, partition run 17 and top run 7 after
its fourth ECO round, both described in Runs, Closure pass. Figures come from these two databases
and name the run that made them. A figure that was not measured again on them keeps the run that
made it, from the first pass recorded in Runs (partition runs 10 and 11, First pass of the
partition, and top runs 1 to 3, Top first, second and third pass) or from release 1.0's
databases, and is marked as not measured again.

The partition is signed off. The sign-off command's whole run on partition run 17, with its
figures recorded, ended SIGNOFF PASS with 26 checks passed. The top is not signed off. The
command's whole run on top run 7 after its fourth ECO round ended SIGNOFF OPEN with 27 checks
passed. Setup and hold are met in both modes at every corner, by at least 10.2 ps and 3.0 ps
(estimates), and antennas are not judged, because the kit has no antenna rules. Two checks stay
open, each on a row of ``signoff/pending`` whose reason starts with ``tool:``. The rtl check
of the whole run finds 1,523 of 26,270 registers' next states and the two pointer RAMs'
``ce_in`` inputs different from the RTL, while the same check run alone on the same
configuration passed on the databases of the first, second and fourth ECO rounds (Runs, RTL comparison
of the top). The electrical check reads the partition as an abstract and lists 763 channel
ports as meeting logic with no buffer, although the partition's own port buffer stands behind
each of them, as described under Floorplan.

The third open item in ``signoff/pending`` is flat timing through both levels, on top run 7
after its fourth ECO round with partition run 17. In shift, hold misses at the partitions' eight
chain heads, by up to 85.4 ps at SS and 40.5 ps at FF, and in functional mode hold misses by
2.9 ps at FF on one path from a partition into the top. Both are described under Test mode.

Top run 9 is the latest build: the top's RTL after the view's two mends (a dense burst stops
reading its row past the nonzero at which its placement stops, and a gather index error holds
past the splitter's cut at 8 beats; the partition's RTL and ports are unchanged), on partition
run 17's views, with the flow that aims the partitions' ``scan_clk`` feed at their scan-entry
lead (commit ``b6d8923``) and gives the registers behind the partitions' outputs 6 ps more hold
uncertainty at global route (commit ``1997bf7``). It is routed and is described in Runs, View
mend pass. The command's whole run on its second ECO round ended SIGNOFF OPEN with 27 checks
passed: setup (+10.3 ps) and hold (+4.0 ps) met in both modes at every corner, the gate-level
simulation passing, and only the two ``tool:`` rows above open. Flat through both levels it
meets shift hold at the partitions' chain heads and the core_clk skew limit (89.6 ps at SS), and
misses func/FF hold by 0.8 ps on one path, partition 3's ``ret_data[5]`` into the top's arrival
register. Its pin placement is that of run 7 (``doc/pin_order.rst`` came out unchanged), and its
die, core and floorplan are the same. The figures below stay those of top run 7 and have not
been brought to run 9; the README gives run 9's figures against each target.

Floorplan
---------

Partition
^^^^^^^^^

The partition is routed on M2 to M6, and its abstract obstructs M1 to M6 over the whole outline,
so the top reaches it only through its pins and over it only on M7. The signal pins are on M5.
The south edge faces the PHY and the controller. It carries lane 0 on the west, the controller
ports in the middle and lane 1 on the east, each lane in the PHY's bit order with its ``rd_clk``
pin in the middle. The north edge carries core_clk in its middle, the top's request port, the
status and return ports, the reset and the test and scan pins.

================================== ======================================== ========================
figure                             value                                    run
================================== ======================================== ========================
die                                45.36 x 88.56 um                         partition run 17
core                               43.20 x 86.40 um, 50.0% at placement,    partition run 17
                                   57.2% on the final database (plan 58%)
lane 0 pins, south edge            1.116 to 17.148 um, ``rd_clk0`` at 8.988 partition run 17
controller pins, south edge        17.340 to 27.996 um                      partition run 17
lane 1 pins, south edge            28.236 to 44.268 um, ``rd_clk1`` at      partition run 17
                                   36.156
``core_clk``, north edge           22.572 um                                partition run 17
================================== ======================================== ========================

Positions are pin centres from the die's west edge. The order within each lane is checked by
``make pin-order`` against the floorplan hook and is tabled in Pin order. The core is sized for
58% on the final database rather than at placement, with an aspect ratio of 2.0. The cell area
that the chain probe grew from synthesis to its final database sets the share at placement
(Runs, Closure pass).

Top
^^^

The partitions stand upright (R0) on the south edge of the top's core, ``u_chan0`` to
``u_chan3`` from west to east, with channels of 10.8 um between them (at most 12 um). Soft
blockages keep placement out of the channels, which take repeaters only. Each channel port of
the top (``ch<c>_phy*``, ``ch<c>_rd_clk*``, ``ch<c>_ctl_*``) stands on the die's south edge
straight below the partition pin that it feeds, 1.08 um (the core margin) below it, on a bare
wire. The partition's port buffer stands behind its pin (for a read clock, the first buffer of
the lane delay, which stands ahead of the lane's test multiplexer), so nothing is inserted
between the top's port and the partition. The project's own check (``make signoff-scripts``, top
run 7 after its fourth ECO round with partition run 17) reads the partition's database and finds
such a buffer behind all 764 of these ports. The sign-off command reads the partition as an
abstract instead and lists 763 of them as meeting logic with no buffer, a limit of the tool that
``signoff/pending`` records. The top routes on M2 to M7 and uses no layer above M7.

=========== ==================================================================== =====
edge        ports                                                                layer
=========== ==================================================================== =====
south       the channel ports of each partition, below its pins, and             M5
            ``core_clk`` in the channel between ``u_chan1`` and ``u_chan2``
north       host AXI (``axi_*``), read address first                             M5
north       ``scan_out[0]`` to ``scan_out[7]``, each above its chain's stripe    M3
west        APB, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``, ``test_mode``,      M4
            ``scan_en``, ``scan_clk``, ``scan_in[0]`` to ``scan_in[11]`` and
            ``scan_out[8]`` to ``scan_out[11]``, above the partitions
east        ``scan_in[12]`` to ``scan_in[15]`` and ``scan_out[12]`` to           M4
            ``scan_out[15]`` (chains of ``u_chan2`` and ``u_chan3``), just
            above the partitions
=========== ==================================================================== =====

================================== ======================================== ============================
figure                             value                                    run
================================== ======================================== ============================
die                                216.05 x 361.80 um                       top run 7 after its fourth
                                                                            ECO round
core                               213.89 x 359.64 um                       top run 7 after its fourth
                                                                            ECO round
utilization                        48% at placement, 51.97% on the final    top run 7 after its fourth
                                   database (plan 52%)                      ECO round
``core_clk`` pin, south edge       108.012 um from the west edge            top run 7 after its fourth
                                                                            ECO round
================================== ======================================== ============================

The top's width is four partitions, three channels and one spare placement site, and its height
follows from its cell and macro area at 48%, the share at placement that top run 6's growth
from placement to its final database called for.

M7 for the chip
^^^^^^^^^^^^^^^

A third of the M7 tracks is kept free for the chip's routes over the top. 56 of every 168 M7
tracks lie under obstructions that run the whole height of the block, and the top puts neither
signal wire nor supply strap in them. The top's M7 supply straps and signal routes use the
other two thirds. The reservation measured 33.65% of the tracks (1,136 of 3,376 in 21 bands),
with no signal wire and no supply shape in it (top run 7 after its fourth ECO round, ``make
signoff-scripts``).

Clocks
------

Each clock is driven at its port, as the constraints assume, by a BUFx8 that stands for the
chip's tree. The port budgets below count from the clock's arrival at the level's register
nearest its mean arrival, not from its pin. At the top that mean is taken over the top's own
registers, because the sign-off command's top-level session reads the partitions and SRAMs as
blocks, and the project's flat sessions refer their budgets to the register that this session
chose. The chip must therefore clock the host's and the controllers' registers at the top's mean
arrival of core_clk, or take the difference out of its share of the budget.

core_clk
^^^^^^^^

core_clk enters the top on the south edge between ``u_chan1`` and ``u_chan2``. Its root
multiplexer sits at that entry, at the head of the channel just north of the partitions, and a
BUFx16f beside it drives the top's register tree and the clock gates' tree. Each partition takes
core_clk in the middle of its north edge from a feed of its own, which starts at the root
multiplexer and runs through a repeater halfway to a BUFx16f between the two pins of each pair.
Each SRAM clock pin has a BUFx16f beside it, fed by a trunk of its own from the register tree's
root, one trunk for each half of the SRAM row (88.9 and 137.4 um with two and three repeaters in
top run 7's tree).

The tree's target is the later of the partitions' flops and the deepest gated branches less 30 ps,
and in top run 7 the partitions' flops set it. Chains of BUFx2 ahead of the clock gates and of the
SRAM clock buffers, and BUFx16f after the register tree's root, bring the top's flops and SRAM
clock pins to that target. Before global route, a leaf net whose flops see more than 55 ps of clock
slew at SS on placement wires is split into runs of at most 30 um, each behind a BUFx12f. Top run
7's ECO rounds then took some gated branches' delay buffers, tree buffers and clock gates one
threshold flavour faster, to mend hold on paths from ports and partition pins (Runs, Closure pass).

======================================== ========================= =============================================
figure                                   budget or limit           measured
======================================== ========================= =============================================
top tree, root mux to the partition pins at most 300 ps            267 to 279 ps at SS (top run 1, not measured
                                                                   again)
partition tree, pin to flops             about 235 ps              237.2 ps at SS, skew 34.6 ps (partition run
                                                                   17)
mean arrival at the top's flops          balanced to the           471.2 ps at SS and 297.1 ps at FF, against
                                         partitions' flops         460.9 and 289.4 ps at the partitions' flops
                                                                   (estimate), top run 7 after its fourth ECO
                                                                   round
latest sink, flat                        below 580 ps (limit       568.6 ps at SS with the late derate, at a
                                         600 ps)                   flop. The flow's final report gives the
                                                                   latest mean arrival as 526.2 ps at the
                                                                   registers. The SRAM pins arrive at 459.0 ps
                                                                   on average and 495.9 ps at the latest with
                                                                   the late derate (top run 7 after its fourth
                                                                   ECO round)
insertion through both levels, flat      limit 600 ps              568.6 ps at SS, 376.5 ps at FF (top run 7
                                                                   after its fourth ECO round)
skew through both levels, flat           limit 100 ps              95.2 ps at SS, 79.5 ps at FF (top run 7
                                                                   after its fourth ECO round)
======================================== ========================= =============================================

The flat figures come from ``make signoff-scripts`` on top run 7 after its fourth ECO round with
partition run 17, over the flops of both levels and the 18 SRAM clock pins. The latest sink is a
flop of ``u_reasm`` (``u_reasm.g_channel[3].u_stage.ptr_beat_line[0]``) at both corners, and the
earliest at SS is another (``u_reasm.g_channel[0].u_stage.arrival_data[43]``), so no SRAM clock
pin sets either figure. The flow's own spread of mean arrivals is 88.2 ps at SS and 73.6 ps at
FF, over the registers alone and with the SRAM pins and the partitions' flops as well.

Read clocks
^^^^^^^^^^^

Each lane has a read clock from the PHY (``ch<c>_rd_clk<l>``, 0.937 ns). It comes from the
same source as core_clk with an unknown, drifting phase and is treated as asynchronous. The
top's port stands directly below the partition's ``rd_clk`` pin, in the middle of its lane, so
the top adds no tree. The two lanes of a channel carry the same beats in the same order, with a
phase between them below one period.

The PHY must hold a lane's data valid from 60 ps to 450 ps after the rising edge of its read
clock at the partition pin, which the constraints apply at the top's port as well. The capture
flops take the data on the edge that reaches them after the lane's insertion ``L``, which must
fall inside that window.

======================================== ========================= ===================================
figure                                   plan or limit             measured
======================================== ========================= ===================================
mean insertion ``L`` at SS               300 ps                    301.5 and 297.3 ps (partition run
                                                                   17)
latest arrival at SS with late derate    at most 335 ps (limit     334.6 and 330.2 ps from the top's
                                         350 ps)                   port (top run 7 after its fourth
                                                                   ECO round, flat)
mean insertion at FF                     171 ps (0.57 ``L``)       168.0 and 166.9 ps (partition run
                                                                   17)
skew within a lane                       plan 60 ps (limit 80 ps)  11.3 and 13.3 ps at SS, 13.5 and
                                                                   15.9 ps at FF (top run 7 after its
                                                                   fourth ECO round, flat)
======================================== ========================= ===================================

The two figures of a row are lanes 0 and 1, which are alike in every partition. The flat figures
come from ``make signoff-scripts`` on top run 7 after its fourth ECO round with partition run 17.
The lane delay, five BUFx2 on each lane in partition run 17, stands between the ``rd_clk`` pin
and the functional input of the lane's test multiplexer, so scan_clk does not pass it. In the
first pass it stood after the multiplexer, where the shift hold of the PHY inputs raised the lane
target to 330 ps and the latest arrival went over the limit.

apb_clk and scan_clk
^^^^^^^^^^^^^^^^^^^^

apb_clk (10 ns) clocks the register file and is asynchronous to core_clk. It enters on the west
edge with the APB ports. Its tree is delayed to the core tree's arrival so that chain links
between the two need no hold chains in shift. Over its 712 registers it arrives at 465.7 ps mean
at SS (452.3 to 472.3 ps) and 269.5 ps at FF, against 471.2 ps and 297.1 ps for core_clk at the
top's flops (top run 7 after its fourth ECO round, flow's final report).

scan_clk (10 ns, 100 MHz) runs in shift mode only. It enters the top on the west edge and each
partition on its north edge, and ``test_mode`` = 1 makes the root multiplexers of both levels
pass it. In the partition it reaches the registers at 329.3 ps at SS with 42.0 ps of skew and
at 176.9 ps at FF with 21.6 ps (partition run 17). Each lane's multiplexer has a buffer on its
scan input, set so that the lane registers take scan_clk about 12 ps ahead of the core registers
at SS, and the read pointers that cross from the core into the lanes' synchronizers then need no
hold buffer. At the top scan_clk reaches the 26,162 registers at 552.0 ps mean at SS (518.4 to
606.6 ps) and 324.1 ps at FF (303.8 to 377.5 ps), from the flow's final report on top run 7
after its fourth ECO round.

The partitions' ``scan_clk`` pins have a copy of their ``core_clk`` pins' feed, taken from the
``scan_clk`` port. In top run 7 the tree put a chain of BUFx2 ahead of each pair's buffer (seven
in each) to bring the pins to the arrival of scan_clk at their ``core_clk`` pins through the
root multiplexer: 250.3 to 255.9 ps at SS before the chains, 373.6 to 379.5 ps after, against
385.5 to 391.5 ps (the tree's own estimate at placement). A partition's flops take scan_clk
through an input buffer and the scan side of its root multiplexer, which take 112 ps longer at
SS than its ``core_clk`` pin's path into the same multiplexer. In shift the partitions' flops
are therefore clocked 125 to 135 ps after the mean of the top's flops at SS (595.1 ps in the flat
session, with the late derate), about 218 ps after
the top's reference register (top run 7 after its fourth ECO round with partition run 17, flat).
The flat shift hold misses that this causes are described under Test mode. From top run 8 the
tree aims the pins 112 ps ahead of the ``core_clk`` pins' arrival.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer on each
clock that they clear. Each partition synchronizes ``core_rst_n`` itself on core_clk and on each
read clock. From the pin to the synchronizers the constraints allow one core period. The clocks
must run through the reset, because every other flop resets synchronously.

=============== =================== ==============================================================
reset           minimum length      what the chip must hold during it
=============== =================== ==============================================================
``core_rst_n``  256 core_clk cycles core_clk and the eight read clocks running, ``test_mode`` and
                                    ``scan_en`` low. The four channel controllers take the same
                                    ``core_rst_n``. A controller returns each read that it
                                    accepted within 200 core cycles, so those returns arrive
                                    while the partitions are in reset and are dropped
``apb_rst_n``   8 apb_clk cycles    apb_clk and core_clk running. All regions read as disabled
                                    and the core sees them disabled within 4 core cycles
=============== =================== ==============================================================

After ``core_rst_n`` is released, the partitions open their lanes' write sides 8 core cycles
later and take requests about 14 cycles after the release. The top takes its first AR at most 32
core cycles after the release. An APB read of a core register completes with ``apb_pslverr``
while the core is in reset.

Test mode
---------

``test_mode`` = 1 makes the clock roots of both levels pass ``scan_clk``, and ``scan_en`` = 1
makes the scan flops take their scan inputs. In functional operation both must be held at 0, which
the functional constraints assume. In shift the chip must hold the eight read clocks low. Both
resets bypass their synchronizers in test mode and reach the D side of every flop, which a shift
does not use, so a shift does not depend on them. In shift each port but the PHY ports is timed against scan_clk with 4.0 ns of the 10 ns
period outside and a hold budget of 0 ps. The PHY ports, like the resets, get one scan period and
no hold check, because their capture flops take SI in shift. Every gate is open in shift
(``scan_en`` is the gates' test enable). An OpenSTA session that holds ``scan_en`` at 1 by case
analysis passes no clock edge through the gates and leaves the gated registers untimed, so the
project's own flat timing holds the scan flops' SE pins instead, and the chip's shift timing must
do the same.

=========================== ============================= ============================================
chains                      length                        ports
=========================== ============================= ============================================
0 to 7, the top's own       3,270 and 3,269 flops (top    ``scan_in`` on the west edge, ``scan_out``
                            run 7 after its fourth ECO    on the north edge
                            round)
``8 + 2c + i``, chain ``i`` 1,577 and 1,576 flops         west edge for ``u_chan0`` and ``u_chan1``,
of ``u_chan<c>``            (partition run 17)            east edge for ``u_chan2`` and ``u_chan3``
=========================== ============================= ============================================

A load of the longest chain takes 3,270 shift cycles, 32.7 us at 100 MHz. ``make scan-sim``
shifted every chain on the netlists of top run 7 after its fourth ECO round and partition run 17:
the partition's 2 chains alone, and all 16 chains at the top, each with its stream unchanged.

Flat timing through the partitions' netlists (``make signoff-scripts`` on top run 7 after its
fourth ECO round with partition run 17) refers each port budget to the register that the
command's top-level session of the same mode and corner chose. Setup is met in every mode and
corner (func/SS +8.0 ps), and hold misses in two places, which ``signoff/pending`` lists as one
open item.

In shift, hold misses at the eight chain heads of the partitions, the SI pins of the lanes'
first flops, which take the top's ``scan_in[8]`` to ``scan_in[15]``: by up to 85.4 ps at SS
(``u_chan0``, chain 9) and 40.5 ps at FF. The partitions' flops take scan_clk 125 to 135 ps
after the mean of the top's flops at SS, about 218 ps after the top's reference register. The
top's tree brought each partition's ``scan_clk`` pin to the arrival of scan_clk at its
``core_clk`` pin, but inside the partition the scan clock passes an input buffer and the scan
side of the root multiplexer, 112 ps at SS longer than the ``core_clk`` pin's way into the same
multiplexer (367.0 to 369.6 ps from the pin to the mean flop, against 255.4 to 256.0 ps). The
command's shift timing reads the partitions' timing views, which are written in functional mode
with no arc from ``scan_in`` and none of the shift paths, so it does not see these paths. Threshold
swaps on the routed databases cannot close them: with the top's scan feed at its fastest flavour
and the chain heads' buffers at the slowest in both levels, a trial in the flat session still
left 11.0 ps at SS and 19.1 ps at FF. The flow of run 8 aims the feed at the lead instead.

Paths through the partitions' functional pins in shift (the controller's tag and ready inputs,
the request port, the return and status ports) end at D pins and gate enables that a shift never
uses, and the flat shift constraints take their hold checks out (see Timing exceptions). Before
that they missed by up to 119.9 ps at SS, from the ``ch*_ctl_tag`` inputs into the partitions'
``u_tag_match.post_tag`` flops.

In functional mode, hold misses by 2.9 ps at FF on one endpoint, from ``u_chan1``'s
``untagged`` flop into ``u_core_regs.untagged_pulse[1]``. The partition's view reads that path
about 6 ps slower than the flat netlist, so the command's top-level run reads it as met, by
3.0 ps. The ECO stage's threshold swaps cannot reach it, because its launching flop is inside the
partition, the one cell between is at the slowest flavour already and the capturing flop hangs on
no clock gate. A hold buffer on that net, which the router would have to place, or a change inside
the partition is left for the rebuild. The flow of run 8 gives the 628 registers behind the
partitions' outputs 6 ps more hold uncertainty at its repair after global route, where the repair
can still place buffers.

The flat sessions in functional mode read ``svu_top.func_flat.sdc`` on top of the functional
constraints. It takes ``scan_in`` off the read clocks, because the top's budget of ``scan_in``
carries the top's mean core_clk arrival, which the latency-free bound of one core period then
counted against the lane capture flops' SI pins (up to -241.1 ps at SS without it, top run 6
after its ECO round, not measured again). ``scan_en`` holds those flops on D in this mode.

Supplies
--------

There is one supply pair, ``VDD`` and ``VSS``. The chip connects to the top's pins on M7. The
top's M7 straps land on the partitions' M6 supply pins, and M5 straps over the SRAMs join their
M4 pins. Static IR drop is divided between the levels, because the drops add up.

============ ========================================== ======== =================================
level        supply pins                                IR share measured drop
============ ========================================== ======== =================================
``svu_top``  M7, vertical straps 0.544 um wide at       2%       1.57% (VDD 1.48%, VSS 1.57%,
             10.752 um pitch, 20 ``VDD`` and 20                  sign-off command on top run 7
             ``VSS``, in the free two thirds of the M7           after its fourth ECO round,
             tracks                                              estimate)
``svu_chan`` M6, horizontal straps 0.288 um wide at     1%       0.36% (VDD 0.36%, VSS 0.35%,
             5.4 um pitch, 16 of each                            partition run 17)
============ ========================================== ======== =================================

The strap counts are those of the hand-off LEF of each level. Both drops are static, with ideal
supplies at the pins. The top's worst drop is on VSS at an SRAM clock buffer. The flow's own
analysis of top run 7 after its fourth ECO round reads 0.71% on VDD and 0.90% on VSS. The
sign-off command's figure is the one held against the share. It takes each partition at the
power of its own run and each SRAM as set out under Estimates.

The two shares add up to 3% from the top's pins to the partitions' cells.

Port budgets, drivers and loads
-------------------------------

Each driver and load stands for what lies outside the port. BUFx4 stands for the output stages
of the PHY and the controller, which abut the south edge, for the host's repeaters at the end of
the chip spine, and at the partition for the top's registers that send the requests. BUFx8
stands for the clock trees above each level and BUFx2 for the slow control and register nets.
Budgets are the input or output delay outside the level, from the clock's mean arrival, with a
minimum of 0 ps.

================================================== ========== ========= =====
top ports, functional mode                         budget     driver    load
================================================== ========== ========= =====
``axi_ar*``, ``axi_rready``                        470 ps     BUFx4
``axi_arready``, ``axi_r*`` outputs                470 ps               6 fF
``apb_*`` inputs                                   4.0 ns     BUFx2
``apb_prdata``, ``apb_pready``, ``apb_pslverr``    4.0 ns               4 fF
``ch*_ctl_req_ready``, ``ch*_ctl_tag*``            380 ps     BUFx4
``ch*_ctl_req_*`` outputs                          380 ps               2 fF
``ch*_phy*``                                       window     BUFx4
clocks                                                        BUFx8
resets, ``test_mode``, ``scan_en``                            BUFx2
``scan_in``                                        468.5 ps   BUFx2
``scan_out``                                       468.5 ps             2 fF
================================================== ========== ========= =====

================================================== ========== ========= =====
partition ports, functional mode                   budget     driver    load
================================================== ========== ========= =====
``ctl_req_ready``, ``ctl_tag*``                    420 ps     BUFx4
``ctl_req_*`` outputs                              420 ps               2 fF
``req_valid``, ``req_addr``, ``req_tag``           468.5 ps   BUFx4
``req_ready``, ``ret_*``, ``stat_*``               468.5 ps             4 fF
``phy*``                                           window     BUFx4
clocks                                                        BUFx8
``core_rst_n``, ``test_mode``, ``scan_en``                    BUFx2
``scan_in``                                        468.5 ps   BUFx2
``scan_out``                                       468.5 ps             2 fF
================================================== ========== ========= =====

The window is the PHY's, written from the edge before (input delay 997 ps maximum and 450 ps
minimum). The partition's controller budget is the top's 380 ps plus 40 ps for the top's port
buffer and wire. The request and return ports between the levels split the
period in half. The partition's timing views are written without drivers, because the view
writer would fold the clock driver into every arc.

The hand-off views of each level (``make views``) are its GDS, LEF and netlist, a Liberty view
and a SPEF file for each of the slow, typical and fast corners, and the constraints of each mode,
at the top together with the two files that only the flat sessions read. ``files.txt`` names each
file with the hash of the database that it came from. The flow's extraction has one set of RC
rules, so the three SPEF files of a level are identical (partition run 17, top run 7 after its
fourth ECO round), and the wire parasitics are the same at every corner.

Timing exceptions
-----------------

The hand-off constraints of each level and mode are ``constraints/svu_chan.func.sdc``,
``svu_chan.shift.sdc``, ``svu_top.func.sdc`` and ``svu_top.shift.sdc``, and for timing
through the partitions' netlists ``svu_top.func_flat.sdc`` and ``svu_top.shift_flat.sdc`` on top of
the functional and shift constraints. Their exceptions are
listed below with the check that covers each. Exceptions between asynchronous clocks rest on the
crossing structure, which the sign-off configuration lists crossing by crossing
(``signoff/svu_chan.toml`` and ``signoff/svu_top.toml``). None of the constraints uses
``set_multicycle_path`` or ``set_disable_timing``, and no path inside one functional clock is
excepted. The exceptions that rest on the tester in shift mode have no proof or testbench
assertion and are open items.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 26 20

   * - level, mode
     - command
     - object
     - reason
     - covered by
   * - chan func
     - ``set_clock_latency 280``, only while ``::clock_tree_built`` is unset
     - clock pins of ``g_lane*.u_write.*`` and ``g_rd_root*.u_rd_rst_sync.*``
     - Before the lane trees exist the lane registers take the insertion that the PHY window
       asks of them, so that placement times the PHY inputs as they will be.
     - Removed by the flow's constraints from the clock tree on. The built insertion is
       measured by ``make signoff-read-clocks``.
   * - chan func
     - ``set_case_analysis 0``
     - ``test_mode``
     - Functional mode, in which each root multiplexer passes its functional clock.
     - Requirement on the chip (Test mode).
   * - chan func
     - ``set_case_analysis 0``
     - ``scan_en``
     - Functional mode, in which each scan flop takes D.
     - Requirement on the chip (Test mode).
   * - chan func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``rd_clk0``, ``rd_clk1`` to ``core_clk``
     - The read clocks have no fixed phase to core_clk. Only synchronized levels and Gray counts
       cross, and buffer words are read after their pointer has crossed, so one core period
       bounds each path.
     - Crossing list of ``signoff/svu_chan.toml``. Partition bench ``offsets`` and
       ``workload`` (no overflow, peak 7 of 12).
   * - chan func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``core_clk`` to ``rd_clk0``, ``rd_clk1``
     - The write enable and the read pointers cross to the write sides through synchronizers.
     - As above.
   * - chan func
     - ``set_false_path -hold``
     - from ``rd_clk0``, ``rd_clk1`` to ``core_clk``
     - No phase relation between the lanes and the core.
     - As above.
   * - chan func
     - ``set_false_path -hold``
     - from ``core_clk`` to ``rd_clk0``, ``rd_clk1``
     - No phase relation between the core and the lanes.
     - As above.
   * - chan func
     - ``set_max_delay 150 -ignore_clock_latency``
     - from ``rd_clk0``, ``rd_clk1`` to the D pins of ``u_write_sync.meta*`` and
       ``u_peak_sync.meta*``
     - The bits of a Gray pointer must reach their first stage within 250 ps of each other,
       and 150 ps of path leaves 100 ps for the launching tree's skew.
     - ``make signoff-gray-skew``, 22.5 ps at SS (top run 7 after its fourth ECO round, flat).
   * - chan func
     - ``set_max_delay 150 -ignore_clock_latency``
     - from ``core_clk`` to the D pins of ``u_write.u_read_sync.meta*``
     - The read pointers back to the write sides, bounded as the write pointers.
     - As above.
   * - chan func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``core_rst_n``
     - The reset is asynchronous and reaches only the reset synchronizers, which release on
       their own clocks.
     - Reset crossing of ``signoff/svu_chan.toml``.
   * - chan func
     - ``set_false_path -hold``
     - from ``core_rst_n``
     - The reset is asserted without regard to any clock.
     - As above.
   * - chan shift
     - ``set_case_analysis 1``
     - ``test_mode``
     - Shift mode, in which each root multiplexer passes scan_clk.
     - Requirement on the chip (Test mode).
   * - chan shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - Shift mode, in which each scan flop takes its scan input.
     - Requirement on the chip (Test mode).
   * - chan shift
     - ``set_max_delay 10000 -ignore_clock_latency``
     - from ``core_rst_n``
     - In test mode the reset bypasses the synchronizers and reaches the D side of every flop,
       which a shift does not use (``scan_en`` selects SI), so it gets one scan period.
     - ``make scan-sim``, which drives the reset at random in every shift cycle.
   * - chan shift
     - ``set_false_path -hold``
     - from ``core_rst_n``
     - The reset is asserted without regard to scan_clk, and in shift it reaches only D pins
       that a shift does not use.
     - ``make scan-sim``, as above.
   * - chan shift
     - ``set_max_delay 10000 -ignore_clock_latency``, ``set_false_path -hold``
     - from ``phy0_*``, ``phy1_*``
     - In shift every scan flop takes SI, so a PHY input at a capture flop's D is never
       captured, while the kit's scan flop checks hold on D with no condition on SE. The
       capture flops trail the mean scan_clk arrival that a port budget counts from.
     - ``make scan-sim``: every data input is driven at random in every shift cycle, and each
       chain must still shift its stream unchanged.
   * - top func
     - ``set_case_analysis 0``
     - ``test_mode``
     - Functional mode, in which each root multiplexer passes its functional clock.
     - Requirement on the chip (Test mode).
   * - top func
     - ``set_case_analysis 0``
     - ``scan_en``
     - Functional mode, in which each scan flop takes D.
     - Requirement on the chip (Test mode).
   * - top func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``apb_clk`` to ``core_clk``
     - The register file and the core meet only through two-stage synchronizers, and through
       descriptor fields and read data held steady while their qualifier crosses.
     - Crossing list of ``signoff/svu_top.toml``.
   * - top func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``core_clk`` to ``apb_clk``
     - The core's acknowledge, read data and core-up flag, which cross alike.
     - As above.
   * - top func
     - ``set_false_path -hold``
     - from ``apb_clk`` to ``core_clk``
     - No phase relation between the register clock and the core.
     - As above.
   * - top func
     - ``set_false_path -hold``
     - from ``core_clk`` to ``apb_clk``
     - No phase relation between the core and the register clock.
     - As above.
   * - top func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``core_clk`` to ``ch*_rd_clk*``
     - Each partition's chains start on a lane flop, so ``scan_in``, timed on core_clk, meets
       a read clock there. The top bounds it as the partitions do, since flat timing found it
       unbounded (-252.7 ps, top run 2).
     - Chain-input crossing of ``signoff/svu_top.toml`` (``scan_en`` is 0 in functional mode).
       ``make signoff-timing``.
   * - top func
     - ``set_false_path -hold``
     - from ``core_clk`` to ``ch*_rd_clk*``
     - No phase relation between the core and the lanes.
     - As above.
   * - top func
     - ``set_max_delay 937 -ignore_clock_latency``
     - from ``core_rst_n``, ``apb_rst_n``
     - Both resets are asynchronous and reach only reset synchronizers, at this level and in
       the partitions.
     - Reset crossings of ``signoff/svu_top.toml``.
   * - top func
     - ``set_false_path -hold``
     - from ``core_rst_n``, ``apb_rst_n``
     - The resets are asserted without regard to any clock.
     - As above.
   * - top shift
     - ``set_case_analysis 1``
     - ``test_mode``
     - Shift mode, in the partitions too.
     - Requirement on the chip (Test mode).
   * - top shift
     - ``set_case_analysis 1``
     - ``scan_en``
     - Shift mode, in which each scan flop takes its scan input.
     - Requirement on the chip (Test mode).
   * - top shift
     - ``set_case_analysis 0``
     - ``ch*_rd_clk*``
     - The PHYs hold their read clocks during a shift, and the partitions shift on scan_clk
       through their own multiplexers.
     - Requirement on the chip (Test mode). Nothing checks it, and the scan simulation ties the
       read clocks low.
   * - top shift
     - ``set_max_delay 10000 -ignore_clock_latency``
     - from ``core_rst_n``, ``apb_rst_n``
     - In test mode both resets bypass their synchronizers and reach the D side of every flop,
       which a shift does not use (``scan_en`` selects SI), so they get one scan period.
     - ``make scan-sim``, which drives both resets at random in every shift cycle.
   * - top shift
     - ``set_false_path -hold``
     - from ``core_rst_n``, ``apb_rst_n``
     - The resets are asserted without regard to scan_clk, and in shift they reach only D pins
       that a shift does not use.
     - ``make scan-sim``, as above.
   * - top func, flat
     - ``set_false_path``
     - from ``scan_in[*]`` to ``ch*_rd_clk*``
     - Each partition's chains start on a lane capture flop, which ``scan_en`` holds on D in
       this mode. The top's ``scan_in`` budget carries the top's mean core_clk arrival, which
       the latency-free bound above counts against the lane flop. It stands in
       ``svu_top.func_flat.sdc``, which only timing through the partitions' netlists reads. The
       partition's own sign-off bounds the same path against its own tree.
     - ``scan_en`` is 0 in functional mode (case analysis). ``make signoff-timing``.
   * - top shift, flat
     - ``set_max_delay 10000 -ignore_clock_latency``, ``set_false_path -hold``
     - from ``ch*_phy*``
     - As in the partition's shift constraints, for the partitions' PHY capture flops. They stand
       in ``svu_top.shift_flat.sdc``, which only timing through the partitions' netlists reads,
       because the partition's timing view has no shift arc from these pins.
     - ``make scan-sim``, as above.
   * - top shift, flat
     - ``set_false_path -hold``
     - through the partitions' ``ctl_req_ready``, ``ctl_tag_valid``, ``ctl_tag[*]``, ``req_*``,
       ``ret_*`` and ``stat_*`` pins
     - Every path through these pins ends at a D pin or a clock gate's enable, which a shift
       never uses (each scan flop takes SI, and ``scan_en`` holds every gate open). In shift the
       partitions' flops take scan_clk about 125 ps after the top's at SS, so these unused checks
       miss by up to 119.9 ps (top run 7 after its fourth ECO round). The chains cross the levels only at ``scan_in`` and
       ``scan_out``, and the controller's request outputs keep their port budget. It stands in
       ``svu_top.shift_flat.sdc``.
     - ``make scan-sim``: every data input is driven at random in every shift cycle, and the
       top's flops shift chain data onto the request port.

The flow reads its own constraints from the clock tree on (``svu_chan.flow.sdc`` and
``svu_top.flow.sdc``). Each sources the level's functional constraints, with all their
exceptions above, and adds these:

=========== ================================================= ==============================================
level       command and object                                reason
=========== ================================================= ==============================================
chan        ``unset_case_analysis`` on ``test_mode``,         Repair sees the chains and both multiplexer
            ``scan_en``                                       inputs, so it fixes hold on shift paths too.
chan        ``unset_clock_latency`` on the lane registers'    The built lane trees replace placement's ideal
            clock pins                                        latency.
chan        ``set_clock_groups -logically_exclusive``,        The multiplexers pass scan_clk or the
            ``scan_clk`` against ``core_clk``, ``rd_clk0``,   functional clocks, one at a time.
            ``rd_clk1``
top         ``unset_case_analysis`` on ``test_mode``,         Repair also sees the shift paths. The reason
            ``scan_en``                                       stands in the file's opening comment, with
                                                              only a label at the command.
top         ``set_clock_groups -logically_exclusive``,        The root multiplexers pass scan_clk or the
            ``scan_clk`` against ``core_clk``, ``apb_clk``,   functional clocks, one at a time.
            ``ch*_rd_clk*``
=========== ================================================= ==============================================

Each exception of the hand-off constraints has its reason in a comment above it. Three give it
by reference to the comment before (the core-to-lane bound, the read pointers' 150 ps and the
top's core-to-APB bound). In the flow's constraints the top's ``unset_case_analysis`` has only a
label above it. The constraints also source the sign-off installation's procedures for the mean
clock arrival (``at_mean_arrival``), which were not read for exceptions.

Estimates
---------

The SRAMs (``fakeregfile_128x64`` and ``fakeram_256x64``) have a typical view only. Their arcs
carry a 10% derate at each corner. Their power is what their Liberty views state and the 2.0 mW
(128x64) or 2.5 mW (256x64) that the sign-off configuration sets, which the IR analysis of top
run 7 after its fourth ECO round put at 7.9 mW for each 128x64 macro (the line-buffer banks) and
5.5 mW for each 256x64 macro (the pointer cache). The figures that rest on them are estimates:
the top's setup and hold slack, the core_clk insertion and skew at the top and through both
levels wherever an SRAM clock pin is the earliest or the latest sink, and the top's IR drop. On
top run 7 after its fourth ECO round no SRAM clock pin is either.

The top's own timing reads each partition as its abstract, the LEF and Liberty views of partition
run 17, not as its netlist. The figures that rest on the abstract are estimates too: the top's
setup and hold slack, the partitions' core_clk arrival in the top's flow report (the arrival at
the partition's pin plus the view's latency) and the top's IR drop, which counts each partition
at the power of its own run. The flat figures of ``make signoff-scripts`` read the partitions'
netlists instead. The view reads the partition's ``ret_data`` outputs and the ``untagged`` path
described under Test mode about 6 ps later than the flat netlist does, so on those paths the
top's own hold slack is the more optimistic figure. Every stage of top run 7 reads the routed
partition's views, and the sign-off command finds no difference between the partition's LEF and
the one that the top's layout was made with. The partition's own figures rest neither on the
SRAMs nor on its abstract.
