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

The benches run more slowly on the gated RTL in Verilator: the top's ten runs took 80 s in all
(21 s before), and the wander run 9 s (1.5 s). Every gated clock is a clock of its own for the
simulator's scheduler.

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
