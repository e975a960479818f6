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
