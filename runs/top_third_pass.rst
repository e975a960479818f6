Top third pass
==============

Top run 3 rebuilt ``svu_top`` from synthesis on unchanged RTL (commit ``1f5d013``) and on the
partition's views, with the flow of commit ``9d42638``. The partition was rebuilt as well,
because the chain stitcher that both levels read had changed, and came out identical to
partition run 11 (same chains, same views, same sign-off result). Every change answers a
miss of top run 2 (``runs/top_second_pass.rst``):

* Chains of 3,271 and 3,264 flops: the stitcher rounded each chain's share up. The remainder
  now goes one flop each to the first chains.
* VSS drop of 2.61% at a core_clk leaf buffer (149.4, 117.7 um): the rail of the row next to
  line-buffer banks 5 to 7 had no via for 40 um, because the core's M5 straps stopped at the SRAM
  grid's halo, which matched the rows' halo. The SRAM grid's halo is now 1.08 um above and
  below, so the core straps reach that rail.
* Clock-pin slew of 103 ps at TT on 40 pins: banks 2 and 3, and banks 6 and 7, each shared one
  leaf net with 20 flops. A leaf now takes one SRAM at most.
* Slew up to 344 ps on placement buffers' loads: global-route repair had no slew margin. It
  now keeps 20% (``SLEW_MARGIN``).
* Setup -5.9 ps after extraction, 10.5 ps less than at global route: ``SETUP_SLACK_MARGIN``
  went from 5 to 15 ps.
* 16 partition chain ports without a buffer: the chain-end nets were released to repair, but
  nothing needed a buffer there. The tree stage now puts a BUFx2 at each of these ports.
* Registers without a partner in the RTL comparison: memory inference had taken
  ``u_axi.beat_ptr[3:0]`` and ``show_slot`` into the read ports of the queue and slot arrays and
  mapped them back as five unnamed copies, which the comparison could not pair, and the
  unpaired copies let its random runs diverge. Synthesis now runs with ``-nordff``.
* Flat func/SS -252.7 ps on partition chain inputs: the bound for core_clk into the read
  clocks stood in the flow's constraints only. It moved into the func constraints.

The RTL comparison was tried on the new netlist before the layout existed: the sign-off
command's ``rtl`` check alone (``--only rtl``) on the floorplan database of run 3 passed, with
81,261 compare points of which 7 rest on random cycles. Synthesis gave 152,056 cells
(32,268 um2), 471 more than run 2, and 26,162 flops instead of 26,167.

Placement ended at 51.9% (``make check-top`` passes, with chains of 3,270 and 3,269 flops) and a worst slack of -104.1 ps on the PHY pins of the placed partition views,
which carry no lane trees, as in runs 1 and 2.

The figures below come from the flow's own reports (``make top-final``, THREADS = 8), at the
slow corner unless the fast one is named.

==================================== ============ ============ ============ ==============
figure                               run 2 final  tree         global route limit or goal
==================================== ============ ============ ============ ==============
setup WNS, slow (ps)                 -5.9         +14.7        +11.6        0
setup WNS, fast (ps)                 +11.0        +10.9        +10.9        0
hold WNS, slow (ps)                  +3.2         -4.0         +11.6        0
hold WNS, fast (ps)                  +3.0         -10.8        +0.6         0
global route overflow                                          0            0
wire length (m)                      1.01                      1.31
run time (minutes)                                25           32
==================================== ============ ============ ============ ==============

Global route repaired 45 of 908 failing setup endpoints (the worst 5%), mostly by threshold
swaps (496 of 532 resized cells), and placed 832 hold buffers and 13 slew buffers. The tree
reaches the top's flops at a mean of 454.7 ps at SS and the partitions' at 453.4 ps.

Detailed routing ended with no violation after 82 minutes (48,072 markers after the first
pass, 5,512 after the second) and peaked at 45.7 GiB of the machine's 47.2 GiB of memory, so it
needs the machine to itself at 8 threads. The final report after extraction:

==================================== ============ ============ ============ ==============
figure                               run 2 final  run 3 final  run 3 ECO    limit or goal
==================================== ============ ============ ============ ==============
setup WNS, slow (ps)                 -5.9         -4.5         +10.6        0
setup TNS, slow (ps)                 -24.9        -7.3         0
setup WNS, fast (ps)                 +11.0        +11.0        +11.0        0
hold WNS, slow (ps)                  +3.2         +6.1         +6.1         0
hold WNS, fast (ps)                  +3.0         -6.4         -6.4         0
slew violations (flow's count)       48           0            0            0
core_clk insertion, latest sink (ps) 532          463.3        463.3        600
==================================== ============ ============ ============ ==============

The slew margin at global route removed every slew miss, and the setup margin halved the
setup loss from global route to extraction but did not close it (7 endpoints, TNS -7.3 ps).
The fast corner's hold miss of -6.4 ps is a single endpoint.

ECO round
---------

``make top-eco`` reads the routed database with the flow's constraints and the final
extraction of each corner, and repairs in three steps: slew (``repair_design``), threshold
swaps for setup, and then buffers and sizes for setup and hold. Threshold flavours share
footprints and pins, so the second step touches no wire. After the third step only the new and
resized cells are legalized, the touched nets lose their wires, and the router runs in a
session of its own. The result is written as variant ``eco``, whose final report, extraction
and GDS are what sign-off reads.

The round was tried first on run 2's database. Its repairs took setup from -5.9 to +10.2 ps
and the 48 slew misses to none, with 92 nets to route again. The router, run in the same
session with the extraction loaded, was stopped by the kernel for memory at 42 GB in its first
pass; in a session of its own at 4 threads it reached 42.7 GB at 60% of its first pass while
the top's tree ran beside it, and was stopped again. Two faults of the tool were met on the
way: a threshold swap before ``global_route -start_incremental`` crashed the resizer in the
global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``), and ``repair_design``
after the swaps stopped on a net's global route (RSZ-0074). The script starts the global
router first and repairs slew before timing.

On run 3 the round ran with threshold swaps only (``SVU_ECO_REROUTE`` = 0), because a round
with buffers needs the router over the whole top for about an hour with the machine to itself.
13 cells changed flavour and setup went from -4.5 to +10.6 ps; no net was touched. The hold
miss at the fast corner needs a buffer and stays for the next round.

Sign-off
--------

The command ran on the ECO database with every check but DRC (``--only ... --record``) and,
beside it, DRC alone (``--only drc -j 4``), which passed on the deck's 178 sampled windows.

==================== =========== ============== ==========================================
check                run 2       run 3 ECO      note
==================== =========== ============== ==========================================
slack, setup         -5.9 ps SS  +10.6 ps SS    met in both modes at every corner
slack, hold          -1.4 ps FF  -9.6 ps FF     six endpoints, each fed from a port
ir                   2.61%       1.40%          VDD 1.40%, VSS 1.31%, limit 2%
rtl                  fail        pass           81,261 points, 7 on random cycles
clocks               103.1 ps    76.7 ps        clock-pin slew at TT on 19 pins, limit 60
electrical           fail        open           only the 764 channel ports remain
parasitics           pass        fail           42 nets without wires
lvs                  pass        fail           the same 42 nets open
routing              pass        fail           the same 42 nets open
==================== =========== ============== ==========================================

The run ended ``SIGNOFF FAIL svu_top (not signed off): 18 passed; failed: rtl, routing, ir,
lvs, parasitics; open: size, slack, clocks, electrical, levels``. The rtl and ir failures are
the rows of run 2 that still stood in ``signoff/pending`` when the run started ("nothing
fails under the pending row"); both rows are gone since. ``make signoff-scripts`` on the same
database passed bench figures, SLVT share and port buffers (764 ports, none bare), gave 54.2%
utilization, and its flat sessions refused to run on the 42 nets without parasitics.

The hold misses are ``scan_in[4]`` into the SI pin of the first flop of chain 4 (func/FF
-4.8 ps, shift/FF -9.6 ps, shift/TT -4.4 ps) and five ``apb_pwdata`` bits into
``u_regs.region_desc`` in shift mode at SS (-3.9 ps). At global route the worst hold was
+0.6 ps at FF, and after extraction these paths miss. They need hold buffers, which the next
ECO round with routing places.

The parasitics and LVS failures come from the ECO round, not from routing. The database
written from its repair session had lost the wires of the 42 nets around the 13 swapped cells
(five of them, read in both databases, have wires in run 3's final database and none after the
round). The
stage now applies the swaps to the routed database in a plain session and fails if any net
is left without a wire. On run 3's database it applied all 13 swaps and found every net
wired. Sign-off was not rerun on that output in this pass.

The clock-pin slew miss moved from the leaves that carried two SRAMs to 19 staging registers
of ``u_reasm`` channel 2, at 76.7 ps against 60 ps. Its leaf was not yet read.

Sign-off of the fixed ECO stage
-------------------------------

The ECO stage was run again on run 3's final database with the swaps applied in a plain
session (``make top-eco``): 13 threshold swaps, no net rerouted, every net still wired. The
command then ran every check but DRC on its output (``--only`` with every other check, not
recorded), and the project's scripts ran on the same database (``make signoff-scripts``).

==================== ============== ============== ==========================================
check                first ECO      fixed ECO      note
==================== ============== ============== ==========================================
routing              fail           pass           no open net, no rule broken
parasitics           fail           pass           every loaded net extracted
lvs                  fail           pass           every pin on its net
size                 open           pass           152,056 cells against the new bar of 225,000
slack                open           open           the same six hold misses, setup met
clocks               open           open           76.7 ps on the same 19 pins at TT
rtl                  pass           fail           see below
==================== ============== ============== ==========================================

The run ended ``SIGNOFF FAIL svu_top (not signed off): 19 passed; failed: size, rtl, routing,
lvs, parasitics; open: slack, clocks, electrical, levels``. Size, routing, LVS and parasitics
failed only because their rows still stood in ``signoff/pending`` ("nothing fails under the
pending row"), so the lost wires of the first ECO output are gone.

The RTL comparison failed on this run: 1,376 of 26,272 registers' next states differ from the
RTL, and 43 RTL registers and 10 netlist registers found no partner (``u_view.u_beat_former``,
``u_request.u_issue`` tag free lists). The same synthesized netlist passed the check in the run
above, and the final netlist differs from the base one only in the 13 swapped cell names. The
machine carried about 15 threads beside the run. The cause was not found, and the next build
replaces this netlist.

The project's scripts on the fixed ECO database:

================ =========================================================================
script           result
================ =========================================================================
timing           fail: func/SS setup -256.5 ps on the SI pin of ``u_chan1`` lane 0's capture
                 flops (the partitions' chain inputs), shift/SS hold -71.0 ps on the D pins of
                 ``u_chan3`` lane 1's capture flops from the PHY ports
core_clock       pass: 463.3 ps insertion and 46.8 ps skew at SS
read_clock       fail: latest derated arrival 364.7 ps against 350 ps, skew 9.2 ps
gray_skew        pass: 21.5 ps at SS
utilization      fail: 54.2% against 52%
m7_reserve       pass: 33.80% of the M7 tracks, no shape in them, no unrouted net
port_buffers     pass: 764 partition ports, none bare
clock_slew       skipped: the constraints set no clock slew limit, so nothing was measured
================ =========================================================================
