Partition first pass
====================

The partition ``svu_chan`` was taken from its placed database (``runs/trial_placement.rst``)
through clock tree, routing and GDS, its hand-off views were written, and the sign-off
command ran whole on it. All runs used THREADS = 8. Figures are from the flow's ``corners:``
report lines (estimated wires before routing, each corner's extraction after it) and, where
named, from the sign-off command's run.

Clock trees
-----------

=========== ============================================================== ===============================
run         result                                                         fix that followed
=========== ============================================================== ===============================
1           the lane's delay chain was sized from its first buffer and     the chain grows one buffer at
            overshot: rd_clk 550 and 477 ps at SS; shift hold -433 ps,     a time; core_clk aimed at
            scan_clk spread over 413 ps                                    200 ps and the lanes at 300
2           trees on target (core_clk 196 ps, lanes 306 and 308 ps at SS,  buffers on the scan input of
            skew 4 to 7 ps); hold -131 ps on shift paths, because          the core clock's multiplexer
            scan_clk reached the lane registers 181 ps after the core      balance scan_clk
            registers
3           scan_clk skew 11 ps; hold -17.6 ps on 8 chain pins that        a mend pass buffers each hold
            repair_timing left (RSZ-0064)                                  miss that repair leaves
4           kept; routed clean; the final report met setup and hold        buffers and their nets named
            (+7.2 ps, +0.3 ps FF), but the SPEF reader took 1,710 nodes of apart (``*_net``)
            nets named like their buffers for instance pins (STA-1652)
5, 6        shift port budgets added to the flow's constraints; sign-off   the crossing entry of the
            of run 6 failed crossings (the peak's top bit launched from    peak names ``peak[3]``; hold
            ``peak[3]``), electrical (slew 332 ps on a net of 112 loads),  mend in rounds; slew margin
            hold -2.6 ps at FF on five synchronizer inputs                 at global route
7           sign-off fails setup at FF by 2.4 ps on five PHY capture pins  see below
            only
8, 9        lane target 340 ps (built the same chain as 330), then a mend  back to run 7's settings
            that buffers a pin only with 20 ps of setup: shift hold -3.7
            ps at FF on the PHY pins at global route, stopped
10          run 7's settings again                                         not finished in this pass
=========== ============================================================== ===============================

Sign-off of run 7
-----------------

``signoff run signoff/svu_chan.toml`` (whole, default out) on run 7::

  FAIL  slack        35 of 36 items passed
        fail setup/func/FF: -0.002431 ns (at least 0), phy1_dq[62] to
        g_lane[1].u_write.capture_word[62]$_SDFF_PP0_/D; 5 of 6310 endpoints miss, by 0.003072 ns in all
  PASS  drc, lvs, routing, grid, ir, power, gatesim, equiv, crossings, electrical, clocks, sdc,
        constrained, exceptions, bench, coverage, mutants and the rest

Run 7's record fails too, because ``runs/signoff.csv`` has not been written.

================================ ======================= ============
figure                           SS                      FF
================================ ======================= ============
setup, func                      +7.5 ps                 -2.4 ps
hold, func                       +37.5 ps                +13.0 ps
hold, shift                      +13.0 ps                +2.8 ps
core_clk insertion               185 ps                  105 ps
rd_clk0 / rd_clk1 insertion      329 / 334 ps            186 / 187 ps
clock skew, all registers, shift 18.9 ps
static IR drop                   0.50%
cells placed, cell area          18,376, 2,595 um2
utilization                      58.0%
wire                             74,003 um, 180,921 vias
power (workload, TT)             10.7 mW
================================ ======================= ============

The five misses are PHY capture flops. In shift mode the PHY inputs are timed against
scan_clk, which reaches the lane registers through their trees, so these inputs need hold
buffers. At FF the same buffers sit in the PHY window's setup path, where the window leaves
about 12 ps, the delay of one BUFx2. Runs 8 and 9 showed that moving the mend's setup bar or
the lane target only moves the miss from one side to the other. The next pass places a
smaller delay cell on these inputs or moves the lane's capture insertion by a few
picoseconds, within the 350 ps limit.

The project's own scripts on run 6 (``make signoff-scripts`` on the routed partition): lane
skew 8.1 and 6.6 ps at SS, Gray pointer spread at most 21.7 ps at SS and 14.4 ps at FF, SLVT
share 15.9%, beat latency 6 to 8 cycles.

What was not run
----------------

Run 10 did not finish in this pass. Flat timing with the top needs the routed top.
