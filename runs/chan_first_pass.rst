First pass of the partition
===========================

The partition ``svu_chan`` was taken from its placed database to GDS with
``make chan-cts chan-route chan-final``, its routed views were written with
``make chan-views``, and the whole sign-off run was ``signoff run signoff/svu_chan.toml``.
The stages after placement read ``flow/chan/cts.mk``, ``route.mk`` and ``final.mk``, each of
which includes the one before it and ``config.mk``, so their settings leave synthesis and
placement as built. The tree stage was run ten times. The runs below are those that decided
something, and the figures at the end are from the last run, which repeats run 7.

Clock trees
-----------

The stock tree of BUFx12f buffers, with clock wires estimated as M5, reached the registers
of every clock in about 150 ps at SS. The lanes need 250 to 320 ps for the PHY window, and
the top balances its registers to about 200 ps inside the partition. The hook
``flow/chan/clock_delay.tcl`` therefore puts BUFx2 buffers ahead of each tree's root, on
the output of the clock's mux, one at a time until the registers' mean arrival at SS lies
within 10 ps under the target.

Run 1 sized the chain from its first buffer, which added only 6.8 ps because the mux then
drove one small input in place of the root buffer. The chain came out at 22 and 18 buffers,
and the lanes at 550 and 477 ps. The loop has measured each buffer since.

Run 2 met the targets (core_clk 196 ps, lanes 306 and 308 ps at SS) and left hold at
-131 ps at SS. In shift mode scan_clk reached the lane registers 181 ps after the core
registers, 110 ps from the longer lane trees and 70 ps from the wire to the lane muxes at
the south edge. A chain hop from a core register into a lane register then needs that much
hold delay, and the read pointers' paths into their synchronizers cannot take it within
their 150 ps bound. Run 3 added buffers on the scan input of the core mux until the mean
arrival of scan_clk at the core registers equals that at the lane registers. This costs the
functional clocks nothing, since that input is held low in functional mode.

=========================== =============== ===============
figure at SS (tree stage)   run 2           run 3
=========================== =============== ===============
scan_clk spread             124 ps          11 ps
worst hold                  -131 ps         -17.6 ps
=========================== =============== ===============

Run 6 raised the lane target from 300 to 330 ps, for the reason given under the PHY inputs
below. A target of 340 ps built the same chain, since the chain stops within 10 ps under its
target, and one more buffer would have passed 350 ps.

Hold repair
-----------

From the tree on, the flow reads ``constraints/svu_chan.flow.sdc``. It sources the
functional constraints, frees ``test_mode`` and ``scan_en``, and adds scan_clk with the
shift constraints' port budgets beside the functional ones, so that repair sees the
chains and the ports in shift mode. Sign-off still reads ``svu_chan.func.sdc`` and
``svu_chan.shift.sdc``, which hold the test pins by case analysis.

``repair_timing`` left a few hold misses in every run (RSZ-0064). The hook
``flow/hold_mend.tcl`` buffers each pin under the hold margin of 15 ps, a round at a time,
while the pin's setup slack stays above 10 ps. A synchronizer's D pin also lies on the reset
path, whose setup is tight, so there the buffer goes on the input of the pin's driver that
carries the pointer bit. Run 3 left 8 chain pins at -17.6 ps, and run 4 mended them.

Runs 4 and 6 ended at the synchronizers. Run 4 closed shift hold on them but had no shift
port budgets in the flow's constraints. Run 6 added the budgets and left -2.6 ps at FF on
five pointer bits into the core side, where the buffer had gone on the D pin and the reset
path stopped it. Run 7 moved that buffer onto the driver's input.

PHY inputs
----------

The shift constraints give every input a hold budget of 0 ps against scan_clk. With the PHY
inputs' short paths this needs about two BUFx2 on each PHY data pin, and those buffers come
out of the functional setup margin of the PHY window at FF. In run 5, with lanes at 300 ps,
146 capture pins stayed about 10 ps short of hold because setup stopped the buffers. Lanes
at 330 ps gave the FF setup about 17 ps more.

In run 7 five capture pins missed FF setup by up to 2.4 ps, each with a fourth hold buffer
that the mend added at 10 ps of setup. Their shift hold at FF was 14 to 17 ps. Run 9 raised
the mend's setup bar to 20 ps, and the PHY capture pins then kept shift hold misses of up to
3.7 ps at FF (TNS -62 ps at global route), which ``repair_timing`` did not mend. The PHY pins
have about 12 ps between the two checks at FF, near the 10 to 11 ps of one BUFx2 there, so
run 10 went back to run 7's bar.

Names, port buffers and slews
-----------------------------

Run 4 gave the inserted buffers and their nets the same names. OpenSTA's SPEF reader then
took a net's nodes for the pins of the like-named instance (STA-1652 on 1,710 nodes), and
sign-off's parasitics, power and ir failed on it. Nets have been named apart since
(``*_net``).

The chain ports ``scan_in`` and ``scan_out`` got their nets only when the chains were
stitched, after placement had buffered the ports, so sign-off's electrical check found no
buffer on them. ``flow/port_buffers.tcl`` buffers them before the tree.

In run 6 extraction raised the slew on one BUFx10 net of 112 loads to 332 ps, against the
Liberty limit of 320 ps. Repair at global route has a slew margin of 20% since run 7.

Results
-------

Figures of run 10. Slack and clock arrival come from the flow's ``corners:`` lines, which
``flow/corner_report.tcl`` prints in the stage logs under
``build/chan/logs/asap7/svu_chan/base/``. At the tree they rest on placement parasitics with
the clock wires as M5, at global route on the global routes, and at the end on the OpenRCX
extraction, read with ``read_spef -corner`` for each corner. Hold in the flow includes the
shift paths. Area is standard-cell area.

================ ============================ ========== ========== =============== ========= ===== ========== ===========
stage            command                      WNS SS/FF  TNS        hold SS/FF      overflow  DRC   area (um2) utilization
================ ============================ ========== ========== =============== ========= ===== ========== ===========
clock tree       ``make chan-cts``            -9.6/+5.1  -34.7 ps   +24.1/+3.0      n/a       n/a   2,620      58%
global route     ``make chan-route``          +5.2/+8.3  0          +15.8/+0.6      0         n/a   2,620      58%
final            ``make chan-final``          +7.5/-2.4  -3.1 ps    +7.8/+2.4       0         0     2,620      58%
sign-off         ``signoff run ...``          +7.5/-2.4  -3.1 ps    +2.8 (shift FF) n/a       pass  2,595      58.0%
================ ============================ ========== ========== =============== ========= ===== ========== ===========

Setup at the tree is repaired at global route. The final setup miss is on five PHY capture
pins at FF, as above. The detailed router ended with no violation after four iterations
(5,787 at the first), on 74,003 um of wire and 180,919 vias. Sign-off counts the cells of
its own final netlist, and its area leaves out fill and taps.

Clock arrival at the registers after extraction, the mean and the spread of the registers'
arrivals:

============== ============== ========== ============== ==========
clock          insertion SS   skew SS    insertion FF   skew FF
============== ============== ========== ============== ==========
core_clk       185.3 ps       7.2 ps     105.0 ps       5.9 ps
rd_clk0        329.4 ps       8.4 ps     185.8 ps       7.8 ps
rd_clk1        333.7 ps       7.3 ps     187.3 ps       8.1 ps
scan_clk       449.4 ps       18.6 ps    243.4 ps       10.3 ps
============== ============== ========== ============== ==========

Sign-off's own figures agree within 1 ps (``clock_arrival_rd_clk1_func_SS_ns`` 0.3337).
The lanes stand above the plan's aim of 320 ps and under the limit of 350 ps.

Sign-off
--------

=================== ======================= ================================ ================
check               run 4 (timing, layout)  run 6                            run 7 and 10
=================== ======================= ================================ ================
parasitics          fail, shared names      pass                             pass
power, ir           error, shared names     pass                             pass
electrical          fail, chain ports       fail, slew 332 ps on 36 pins     pass
slack               hold/shift -46 ps       hold/shift/FF -2.6 ps, 5 pins    setup/func/FF
                                                                             -2.4 ps, 5 pins
crossings           not run                 fail, ``peak[3]`` unlisted       pass
record              not run                 error, no row                    error, no row
=================== ======================= ================================ ================

The crossing of lane 1's ``peak[3]`` passed once the peak crossing listed it, since synthesis
shares the top bit of ``peak_gray`` with the binary peak register. Every other check passed
or had nothing to judge, DRC and LVS among them. The record fails because
``runs/signoff.csv`` has not been written. The two open items stand in ``signoff/pending``.

================================ ======================= ============
sign-off figure                  SS                      FF
================================ ======================= ============
setup, func                      +7.5 ps                 -2.4 ps
hold, func                       +37.5 ps                +13.0 ps
hold, shift                      +13.0 ps                +2.8 ps
clock skew, all registers, shift 18.9 ps
static IR drop                   0.50%
cells placed, cell area          18,376, 2,595 um2
utilization                      58.0%
wire                             74,003 um, 180,921 vias
power (workload, TT)             10.7 mW
================================ ======================= ============

::

  FAIL  slack  setup/func/FF: -0.002431 ns (at least 0), phy1_dq[62] to
        g_lane[1].u_write.capture_word[62]$_SDFF_PP0_/D; 5 of 6310 endpoints miss

The five misses could close with a delay cell smaller than a BUFx2 on these inputs, or with
a lane insertion a few picoseconds later, still under 350 ps. Neither was tried.

The project's own scripts on run 6 (``make signoff-scripts`` on the routed partition) gave
lane skew of 8.1 and 6.6 ps at SS, a Gray pointer spread of at most 21.7 ps at SS and
14.4 ps at FF, an SLVT share of 15.9% and a beat latency of 6 to 8 cycles.

What was not run
----------------

No flat timing with the top, no ECO on the five PHY pins, and no run with ``--record``. The
GDS was checked for vias by counting shapes on V1 to V5, and its DRC is sign-off's deck on 36
of the die's 50 windows. The routed views were compared with the flow's own report only
through the clock tree path that they give.

Run 11
------

Run 11 changed only the hold mend (``flow/hold_mend.tcl``): a pin that already meets hold and
is short only of the 15 ps margin gets another buffer only if its setup slack exceeds the bar
by a buffer's delay at FF (12 ps). It ran from the clock tree on (``make chan-views``) and
then through the whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``.

================================ ======================= ============
sign-off figure                  run 10                  run 11
================================ ======================= ============
setup, func, FF                  -2.4 ps, 5 pins         -1.5 ps, 2 pins
hold, shift, FF                  +2.8 ps                 -2.6 ps, 4 pins
cell area                        2,595 um2               2,591 um2
wire                             74,003 um               73,883 um
checks passed                    25                      25
================================ ======================= ============

::

  fail hold/shift/FF: -0.002613 ns (at least 0), g_lane[0].u_write.write_gray[2]$_SDFFE_PP1P_/QN to
       g_lane[0].u_read.u_write_sync.meta[2]$_SDFF_PP0_/D; 4 of 6309 endpoints miss, by 0.006736 ns in all
  fail setup/func/FF: -0.001473 ns (at least 0), phy1_dq[62] to
       g_lane[1].u_write.capture_word[62]$_SDFF_PP0_/D; 2 of 6310 endpoints miss

The rule closed three of the five PHY pins, but the two left still carry four mend buffers,
which the mend placed while their hold was negative. The Gray bits into the first synchronizer
stage, whose setup is bound by the crossing's max delay, met hold in the flow with less than
the new bar and lost the buffer that run 10 gave them. In shift mode the lane trees' delay
chains (eleven BUFx2 after the lane mux, about 100 ps at SS) delay scan_clk as much as
rd_clk, which is why the PHY inputs need hold buffers at all. Moving the chain ahead of the
mux on the rd_clk side, with the domains' scan balance rebuilt, would remove most of them; it
was not tried. The top was built on this run's views.
