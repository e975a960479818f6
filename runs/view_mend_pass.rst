View mend pass
==============

Two faults of the view changed the top's RTL after its layout, and CI gained the top's early
constraint check. The partition's RTL did not change. This record gives the faults, their
mends, the bench figures before and after, and top run 9, the top of the mended RTL.

Dense walk
----------

A dense burst read every index and value line of its row. The planner walked a dense row record
by record to its end, since nothing told it where the placement procedure of the Interface
manual (The view, Dense mode) stops. On a row of 4,000 nonzeros in columns ``2k + (k mod 2)``,
a one-beat burst at beat 0 read 250 index and 250 value lines, and so did bursts at beats 5 and
100, which need 2 and 26 index lines.

The view now reports each dense record to the planner once the beat former has examined it, in
record order, with whether the row's placement had stopped by then. The planner keeps a row at
most one record ahead of the records reported, and after a stop it closes the row with an empty
record. So a burst reads at most one group of four index and four value lines past the group
that holds the stopping nonzero. The top bench's ``stops`` run checks that bound:

============================ ===================== =====================
one-beat burst               lines read, before    lines read, after
============================ ===================== =====================
beat 0 (bound 8)             250 / 250             8 / 8
beat 5 (bound 8)             250 / 250             8 / 8
beat 100 (bound 32)          250 / 250             32 / 32
============================ ===================== =====================

The R beat of the burst at beat 100 now comes 257 cycles after its AR (135 before), because the
walk waits for the beat former's reports. The bursts at beats 0 and 5 take 106 and 74 cycles
(106 and 68 before). The workload's throughput did not change.

Gather index error at the cut
-----------------------------

The splitter cuts a gather job at 8 beats, and the index reader cleared its stop state with each
record, so an index error before the cut did not reach the beats after it. A 16-beat burst of a
row with a poisoned index beat at ``k = 4`` to ``7`` returned beats 8 to 15 OKAY, and on a row of
100 nonzeros the unit issued x reads for ``k = 64`` to 99.

The splitter now marks the first job of each row's part of a burst, and that mark reaches the
work record's ``first_chunk``. A gather record without it takes on the error of the record before
it, issues no x read and reports its beats poisoned. The ``stops`` run's 16-beat bursts now
return 16 SLVERR beats with 4 x reads (``k = 0`` to 3), and two 8-beat bursts to the same row keep
their own responses.

``make bench-fails`` runs the ``stops`` run on two broken copies, a planner that walks dense rows
to their end and an index reader without the carry, and both fail with the run's own messages.

Benches on the mended RTL
-------------------------

=================================== ==================== ====================
figure                              before the mends     mended RTL
=================================== ==================== ====================
dense, cycles a beat                1.061                1.061
gather, cycles a beat               6.070                6.070
wander latency, core cycles         7                    7
elastic buffer peak                 6                    6
coverage, lines / branches          99.90% / 99.34%      99.90% / 99.36%
mutants, all / control              28 of 30 / 20 of 20  28 of 30 / 20 of 20
slots run peak                      110                  107 (bound 108)
cells after synthesis               110,503 (run 4)      110,242
=================================== ==================== ====================

The figures are the top bench's ``workload`` run, ``make wander``, the command's coverage and
mutant checks (``--only lock,design,bench,coverage,mutants``) on commit ``49dbfc9``, ``make
slots`` and the flow's synthesis. On commit ``43f9565`` the control draw kept one survivor on the
mended RTL (``open_error`` loaded outside the beat former's step, 19 of 20). It now has a test, a
phase of the ``ecc`` run with poisoned values in dense beats that straddle word rows, the draw
catches 20 of 20, and ``make bench-fails`` shows the run failing on that mutant. The twelve runs
take 54 s.

The slots run fell below its bound, because its long dense row can no longer run ahead of the
beat former. A second phase, which queues gather work around a dense row of two records with R
held, reached 107 and nothing tried went higher, so ``make slots`` fails and stays listed.

CI's early check of the top
---------------------------

``make test`` now synthesizes the top in ``build/top-ci`` on a stub of ``svu_chan`` with its RTL's
ports, writes timing views of the partition's global placement, and runs the command's early
check on that netlist with those views. Without a Liberty view the check took the partition's
PHY pins as timed in shift mode (584 inputs without an input delay) and could not tell whether
an exception matches a path. On a clean clone with an empty HOME, CI took 12 minutes 27 seconds
on commit ``43f9565``::

    PASS  constrained  19 of 19 items passed, 94 s
    PASS  exceptions   3 of 3 items passed, 94 s
    PASS  sdc          30 of 30 items passed, 95 s
    test: 6 passed, 0 failed

``make early-top-ci-fails`` shows the check failing on a false path to a pin that does not
exist. The check reads the functional and shift constraints. The flow's constraints and the
flat files are still read by no CI target.

Partition run 17 on the next machine
------------------------------------

The build machine was replaced again, so partition run 17 was built once more (``make chan-final
chan-views``, the flow of commit ``1997bf7``). Its final report reads setup +8.01 ps again, and the
command's whole run on it (``-j 4``, without ``--record``) ends ``SIGNOFF PASS svu_chan: 28
passed`` with every figure of ``runs/signoff.csv`` the same.

Top run 9
---------

Top run 9 is the mended RTL (commit ``5aa6fdf``) on partition run 17's views, with the flow of
commit ``1997bf7``, the flow of top run 8. Synthesis gives 110,242 cells, and ``make check-top``
passes on the global placement: 48.2% of the core, 26,231 scan flops in chains of 3,279 and
3,278.
``make scan-sim`` passes on that placement, with all 16 chains shifting and both resets at random
in every shift cycle.

The clock tree took 48 minutes, beside a CI run and the command's mutant check. The partitions'
``scan_clk`` pins stand at 266.2 to 270.8 ps at SS on placement wires, against an aim of 273.3
to 277.9 ps (run 8: 269.4 to 275.3). The repair at the tree found 10,214 endpoints with hold
violations and stopped with 3,714 hold buffers at -40.9 ps SS and -41.1 ps FF (run 8: -30.2 and
-25.1 ps). The worst endpoints are a scan link into ``u_request.u_issue``'s tag free list and
the SRAMs' write data pins::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3714 hold buffers.
    corners: slow setup 15.7 tns 0.0 hold -40.9 hold_tns -100.5
    corners: fast setup 38.5 tns 0.0 hold -41.1 hold_tns -9693.1

The global route took 54 minutes, 23 of them in the router's extra iterations after it took the
non-default rule off two of the partitions' feeds (GRT-0273). It ended with no overflow and
1,196,108 um of wire. Its repair found 1,068 endpoints under the hold margin, stayed at -19.4 ps
on the same scan link for a while, and met hold with 976 buffers. Setup repair reported misses
against its 15 ps margin (RSZ-0062), and the stage's report reads setup met::

    [INFO RSZ-0032] Inserted 976 hold buffers.
    corners: slow setup 3.9 tns 0.0 hold 5.2 hold_tns 0.0
    corners: fast setup 38.4 tns 0.0 hold 3.3 hold_tns 0.0
    corners: slow core_clk registers 25525 insertion 504.4 min 471.0 max 556.2 skew 85.2

==================================== ================== ==================
figure (flow's report, global route) top run 8          top run 9
==================================== ================== ==================
setup SS / FF                        +9.7 / +38.4 ps    +3.9 / +38.4 ps
hold SS / FF                         +7.6 / +4.0 ps     +5.2 / +3.3 ps
hold buffers at global route         250                976
core_clk skew SS / FF, registers     81.1 / 70.0 ps     85.2 / 59.2 ps
overflow                             0                  0
==================================== ================== ==================

Run 9 needs four times the hold buffers of run 8 at global route, and setup has 5.8 ps less
margin, on the same flow and partition views. Which paths the extra buffers sit on, and
whether the mended RTL or a different placement put them there, was not read. With no overflow and setup and hold
met, run 9 went on to its detailed route (below). No flat probe was run at global route.
``doc/images/svu_top_units.png`` is drawn from its global route.
Top run 9, detailed route and final stage
-----------------------------------------

``make top-route`` routed run 9's global route in detail at the pinned twelve threads, alone on
the machine with the 16 GiB swap file on. The router ended clean after its stubborn tiles' pass
(pass 7), in 2 h 53 min, with 963,138 um of wire and 1,393,581 vias:

========== ================ ============ ============ ================
pass       violations after elapsed      CPU time     peak memory
========== ================ ============ ============ ================
0          45,576           32 minutes   5 h 43 min   46,037 MB
1          7,237            45 minutes   8 h 1 min    47,806 MB
2          5,311            35 minutes   5 h 48 min   47,806 MB
3          280              22 minutes   3 h 22 min   47,806 MB
4          54               7 minutes    30 min       47,806 MB
5          20               10 minutes   12 min       47,806 MB
6          20               7 minutes    8 min        47,806 MB
7          0                15 minutes   2 h 46 min   47,806 MB
========== ================ ============ ============ ================

The peak, 47,806 MB, is run 7's within 100 MB; C6 stays unmet.

The final stage (``make top-final``, 15 minutes) extracted the routed top and timed it on
partition run 17's views::

    corners: slow setup -12.8 tns -43.0 hold -1.2 hold_tns -1.8
    corners: fast setup 38.6 tns 0.0 hold -11.7 hold_tns -789.8
    corners: slow core_clk registers 25525 insertion 473.0 min 432.2 max 535.5 skew 103.3
    corners: fast core_clk registers 25525 insertion 296.5 min 271.6 max 340.5 skew 68.9

Setup misses at SS by 12.8 ps, and hold by 11.7 ps at FF on far more endpoints than run 7's
final stage (TNS -789.8 ps against -44.6 ps). The skew over the top's registers at SS grew from
85.2 ps at global route to 103.3 ps (run 7's final stage: 85.7 ps). A session of the project's
own on this database, outside the flow, listed each register's mean core_clk arrival at SS: 97
of 25,525 stand at 520 ps or later, almost all in the tag table's gated entry groups
(``u_request.u_tag_table.g_bank[3].entries[136]`` to ``[152]`` at 533.6 to 535.5 ps, bank 2
entries 119 to 135 and bank 0 entries 510 to 526 at 522 to 531 ps), and the earliest are
``u_axi.slot_data`` at 436 ps and one ``u_view.u_view_out`` flop at 432.2 ps. The remaining
25,428 registers span 432 to 520 ps. Why the skew grew in routing, and whether those groups
were as late at global route, was not read.

Top run 9, ECO round
--------------------

The ECO stage (``make top-eco``, 56 minutes, the stage of commit ``f9ee3e0``, as in top run 7's fourth
round) read the final database with its extraction and stayed off the router.
It made 722 threshold swaps (173 cells to SL, 547 to R, 2 to L) and routed no net again; every
signal net kept its wire::

    eco: before: setup -12.8 ps (TNS -43.0 ps), hold -11.7 ps, 0 slew violations
    eco: threshold swaps: setup 10.3 ps (TNS 0.0 ps), hold -11.7 ps, 0 slew violations
    eco: hold round 1: 1736 endpoints under 10 ps, 39 cells and 463 launching flops one flavour slower
    eco: hold round 4: 613 endpoints under 10 ps, 0 cells and 1 launching flops one flavour slower
    eco: flavour swaps: setup 10.3 ps (TNS 0.0 ps), hold -11.5 ps, 0 slew violations
    eco: capture branches: setup 10.3 ps (TNS 0.0 ps), hold -8.1 ps, 0 slew violations
    eco: below the gates: setup 10.3 ps (TNS 0.0 ps), hold -3.2 ps, 0 slew violations
    eco: 0 nets to route again, 0 of them from the router's violations
    eco: every signal net has its wire

The capture-branch step kept 5 of its branch changes and the step below the gates 45 of 49, all
on ``u_reasm``'s arrival stages, whose flops capture the partitions' ``ret_data`` pins, and on
one request-queue entry. The stage's report on the ECO database, in the flow's constraints with
``scan_en`` free::

    corners: slow setup 10.3 tns 0.0 hold 11.6 hold_tns 0.0
    corners: fast setup 38.6 tns 0.0 hold -3.2 hold_tns -12.2
    corners: slow core_clk registers 25525 insertion 472.6 min 432.2 max 535.5 skew 103.3

The misses left at FF are eight ``ret_data`` paths of partition 2 into
``u_reasm.g_channel[2].u_stage.arrival_data`` (worst -2.45 ps at ``arrival_data[115]``), and two
scan links (``arrival_data[50]/SI`` at -3.17 ps, ``u_request.u_tag_table.g_bank[0].entries[263]/SI``
at -2.09 ps). The ECO changed no clock buffer on the tag table's branches, so the skew stays at
103.3 ps.

Top run 9, sign-off
-------------------

The command's whole run on run 9's ECO database (``signoff run signoff/svu_top.toml --record
-j 10``, 48 minutes, at commit ``e6a9317``, with ``make pictures``, ``make pin-order``, ``make
views``, ``make scan-sim`` and ``make wander-netlist`` beside it) ended::

    FAIL  slack        41 of 42 items passed, 577 s
            fail hold/shift/FF: -0.002089 ns (at least 0), u_regs.prdata[2]$_SDFF_PP0_/QN to u_request.u_tag_table.g_bank[0].entries[263]$_DFF_P_/SI; 1 of 54490 endpoints miss, by 0.002089 ns in all
    FAIL  gatesim      0 of 24 items passed, 1022 s
    OPEN  electrical   12 of 13 items passed, 569 s
    OPEN  rtl          5 of 6 items passed, 2905 s
    SIGNOFF FAIL svu_top (not signed off): 25 passed; failed: gatesim, slack; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: clocks (13 of 13), macros, routing, parasitics, LVS, DRC on the
deck's sample of 163 of 814 windows, grid, IR (1.50% on VSS, 1.03% on VDD), power (130.5 mW),
mutants (2 of 2) and the rest. Setup is +10.3 ps, met in both modes at every corner, and the
recorded figures (``runs/signoff.csv``) give 19,851 um2 of cells, 963,139 um of wire and
110,228 synthesized cells. The open items are the two ``tool:`` rows: the partition ports that
the command reads as unbuffered (764 listed), and the RTL comparison, which in the whole run now
fails 1,379 of 26,345 registers and lists 47 RTL registers with no partner. The same check
alone (``signoff run signoff/svu_top.toml --only rtl`` with its own ``--out``, ``-j 4``) on the
same database passes 7 of 7 items in 850 s, with 7 of 81,486 compare points resting on 20,000
random cycles, as on top run 7.

The one hold miss is a scan link with no logic but two hold buffers: ``u_regs.prdata[2]`` is
clocked from the APB branch (``u_regs.u_data_gate``, the ``scan_clk`` path through the APB
root's 14 delay buffers), the tag table entry from the core root, and the launching flop and
both hold buffers are already at the slowest flavour (R). The ECO stage's capture steps take
only paths from a port or a partition pin, so none of its steps could reach this link; it is a
pending row with that cause.

Every gate-level simulation failed from the first AR, on the flow's synthesized netlist and on
the final one alike, with every seed and with all flops at one: the beats came back SLVERR, or
OKAY with zero data. The top bench's RTL runs, built the same way, failed alike once started with
``+verilator+rand+reset+2``, on the mended RTL and with the mends taken out again (the index
reader's carry forced to 0, and the planner's first-chunk flag as before), and passed on the same
RTL with the bench of commit ``4ca10a5``. The bench of commit ``504b6bc`` (the gather cut
case) read its table of forced bit flips as ``forced_flips.exists(key) ? forced_flips[key] :
'0``; under random initialization every beat then carried random flips, which fits a read of a
missing key that adds the key with a random value, though Verilator's code for it was not read.
Commit ``6ec3503`` reads every associative array of the bench only inside an ``if`` on
``exists()``; the twelve runs then pass on the RTL with random seeds 1 and 2 and without random
initialization. The command's gate-level check alone (``--only gatesim``, its own ``--out``,
``-j 4``) on run 9's ECO database with that bench then passes 24 of 24 items in 1,590 s, on the
synthesized and the final netlist, every seed and all flops at one. With all flops at one, six of the twelve RTL runs stop at 10 ns on the
assertion ``send_head`` of ``svu_stage``, on the RTL before the mends too; a gate-level run has
no assertion, and this was not looked into further.

Flat timing through both levels
-------------------------------

``make signoff-scripts`` at commit ``e6a9317`` on run 9's ECO database with partition run 17
(the flat shift constraints of commit ``6e86d90``)::

    FAIL timing: setup_wns 8.0 ps at func/SS u_chan0/g_lane[1].u_write.u_read_sync.meta[1]$_SDFF_PP0_/D, limit 0 ps; setup_tns 0.0 ps at func/SS, limit 0 ps; hold_wns -2.1 ps at shift/FF u_request.u_tag_table.g_bank[0].entries[263]$_DFF_P_/SI, limit 0 ps (2 over); hold_tns -7.7 ps at func/FF, limit 0 ps (2 over)
    FAIL core_clock: insertion 576.2 ps at func/SS u_request.u_tag_table.g_bank[3].entries[136]$_DFF_P_/CLK, limit 600 ps; skew 109.1 ps at func/SS u_view.u_view_out.beat_data[97]$_SDFF_PN0_/CLK, limit 100 ps
    PASS read_clock: insertion 334.6 ps at func/SS u_chan0/lane0, limit 350 ps; skew 15.9 ps at func/FF u_chan0/lane1, limit 80 ps
    PASS gray_skew: spread 22.5 ps at func/SS u_chan0/lane1/u_read_sync, limit 250 ps
    PASS slvt_share: share 8.3 % at svu_chan 1061/12774, limit 35 %
    PASS utilization: utilization 51.8 % at svu_top core, limit 52 %
    PASS port_buffers: partition_ports 764 ports at svu_top; unbuffered 0 ports at svu_top, limit 0 ports

=============== ======================= ======================= ========================
mode / corner   setup                   hold                    run 7, fourth ECO round
=============== ======================= ======================= ========================
func/SS         +8.0 ps                 +16.1 ps                setup +8.0 ps
func/FF         +29.1 ps                -1.6 ps, TNS -7.7 ps    hold -2.9 ps
shift/SS        met                     +13.9 ps                hold -85.4 ps
shift/FF        met                     -2.1 ps, one endpoint   hold -40.5 ps
=============== ======================= ======================= ========================

The partitions' chain heads meet shift hold now: the flow of top run 8 aims the partitions'
``scan_clk`` at their scan-entry lead, and run 9 is its first routed result. The func/FF misses
are partition 2's ``ret_data`` pins into ``u_reasm.g_channel[2].u_stage.arrival_data`` (worst
``[43]``), which the top-level run passes through the partition's view; the flow's report with
its 6 ps margin for those registers reads them at -2.45 ps. The top's SLVT share is 4.0% (5,217
of 131,226 cells). The skew miss comes from the tag table's gated groups read in the final
stage's section above. ``make wander-netlist`` on run 9's and partition run 17's netlists reads
7 cycles of latency at most and an elastic-buffer peak of 6; ``make scan-sim`` on run 9's ECO
database passes all 16 chains (3,279 and 3,278 flops on the top's own); ``make pin-order`` left
``doc/pin_order.rst`` unchanged; ``make views`` wrote both levels' views from run 9's ECO
database and partition run 17.


Top run 9, second ECO round
---------------------------

The first round left three causes, each read from its paths. The scan link into the tag table
starts at a flop on the APB branch and ends at a tag-table entry whose gated branch takes
``scan_clk`` 84 ps later at FF; the launching flop and both hold buffers were already at the
slowest flavour, and the capture steps took only paths from a port or a partition pin. The
``ret_data`` paths of partition 2 end at ``u_reasm.g_channel[2].u_stage.arrival_data``, whose
branch from its gate down was already at the fastest flavour, under a shared leaf
(``clkbuf_leaf_116_core_clk_root``) of 51 ps at FF. The core_clk skew came from ten gated groups,
six of the tag table and four of ``u_reasm.g_channel[0]``'s staging entries, at 559.9 to 576.2 ps
late arrival at SS against 467.2 ps at the earliest flop, ``u_view.u_view_out.beat_data[97]``.
Their gates sit behind chains of two to six BUFx2 delay buffers of the low flavour, which the
tree stage put there to balance them. A session of the project's own on the final
database, with the flow's constraints and derates, gave the same earliest and latest arrivals
as the flat session.

The ECO stage of commit ``075f36e`` adds three steps, all threshold swaps. A skew step takes the
latest gated groups' delay chains, then their gate and the buffers below it, one flavour
faster until every top flop's late arrival at SS is within 92 ps of the earliest top sink, under
the capture steps' floors (40 ps of setup at the moved flops' inputs, and at their outputs at
least the hold they had or 5 ps). The capture steps also take paths from a register that still
miss after the launching steps, such as scan links. A step above the gate takes the shared
buffer that feeds a capturing gate's branch one flavour faster, under the same floors over every
flop and gate below it, and only where none of those flops then comes earlier at SS than the
earliest top sink. The round again started from the final database and routed no net again::

    eco: skew: 25535 sinks, earliest 467.2 ps at u_view.u_view_out.beat_data[97]$_SDFF_PN0_/CLK, latest 576.2 ps at u_request.u_tag_table.g_bank[3].entries[136]$_DFF_P_/CLK, bound 559.2 ps
    eco: skew: earliest 467.2 ps at u_view.u_view_out.beat_data[97]$_SDFF_PN0_/CLK, latest 556.8 ps at u_request.u_tag_table.g_bank[3].entries[384]$_DFF_P_/CLK, 89.6 ps
    eco: capture branch of u_request.u_tag_table.g_bank[0].g_entry[15].u_gate.u_icg (17 flops): 6 delay buffers one flavour faster, kept; u_request.u_tag_table.g_bank[0].entries[263]$_DFF_P_/SI hold -2.1 to 7.2 ps, the group's setup 97.3 to 72.9 ps and output hold 15.0 to 11.7 ps
    eco: above the gate, clkbuf_leaf_116_core_clk_root (BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 351 flops, 4 gates): kept; u_reasm.g_channel[2].u_stage.arrival_data[50]$_DFF_P_/SI hold -3.2 to 0.0 ps, the flops' setup 88.6 to 80.2 ps and output hold 6.2 to 6.3 ps, earliest at SS 481.5 ps
    eco: above the gates: setup 10.3 ps (TNS 0.0 ps), hold -0.0 ps, 0 slew violations
    eco: 765 threshold swaps for the routed database

The skew step kept all of its 11 changes (43 cells, in the ten groups), which moved those groups
7.7 to 30.8 ps earlier at SS. The capture steps kept 6 of 7 branch changes and 45 of 49 below the gates, as
in the first round, plus the tag-table branch of the scan link; the step above the gate kept
``clkbuf_leaf_116`` and took back two leaves whose flops would have lost output hold. In all,
765 swaps (223 to SL, 540 to R, 2 to L) on the final database, 43 more than the first round. The
stage's report::

    corners: slow setup 10.3 tns 0.0 hold 11.6 hold_tns 0.0
    corners: fast setup 38.6 tns 0.0 hold -0.0 hold_tns -0.0
    corners: slow core_clk registers 25525 insertion 472.2 min 432.2 max 516.7 skew 84.5

The figure of -0.0 ps at FF includes the flow's 6 ps of extra hold margin on the registers that
capture the partitions' pins. The skew of the report's own measure (mean arrivals) fell from
103.3 ps to 84.5 ps.

===================================== ===================== =====================
figure (flow's report, ECO database)  first round           second round
===================================== ===================== =====================
setup SS / FF                         +10.3 / +38.6 ps      +10.3 / +38.6 ps
hold SS / FF                          +11.6 / -3.2 ps       +11.6 / -0.0 ps
threshold swaps                       722                   765
core_clk skew, top registers, SS      103.3 ps              84.5 ps
standard-cell area                    20,120 um2            20,120 um2
===================================== ===================== =====================

Top run 9, sign-off of the second ECO round
-------------------------------------------

The command's whole run on the second round's database (``signoff run signoff/svu_top.toml
--record -j 10``, 56 minutes, with ``make views``, ``make pictures``, ``make pin-order``, ``make
scan-sim``, ``make wander-netlist`` and then ``make signoff-scripts`` beside it). A first start
of the run was stopped after its slack check, which passed every timing item and failed only on
the pending hold row, now stale; the row was taken out and the run started again::

    PASS  slack        42 of 42 items passed, 656 s
    PASS  gatesim      24 of 24 items passed, 1653 s
    OPEN  rtl          5 of 6 items passed, 3272 s
    OPEN  electrical   12 of 13 items passed, 643 s
    SIGNOFF OPEN svu_top (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.3 ps and hold +4.0 ps at worst (shift/FF, ``axi_arvalid`` into
``u_axi.write_ptr[0]``; func/FF +5.4 ps), met in both modes at every corner. The gate-level
simulation passes all 24 items in the whole run, on the synthesized and the final netlist. Every
other check passes: clocks (13 of 13, the slowest clock pin at TT at 51.6 ps), DRC on the deck's
sample of 163 of 814 windows, LVS, routing, parasitics, macros, grid, IR (1.50% on VSS, 1.03% on
VDD), power (130.6 mW), mutants (28 of 30 and 20 of 20). The two open items are the ``tool:``
rows: the port-buffer item lists the same 764 partition ports, and the RTL comparison fails 1,380
of 26,345 registers in the whole run.

``make signoff-scripts`` at commit ``075f36e`` on the same database with partition run 17::

    FAIL timing: setup_wns 8.0 ps at func/SS u_chan0/g_lane[1].u_write.u_read_sync.meta[1]$_SDFF_PP0_/D, limit 0 ps; setup_tns 0.0 ps at func/SS, limit 0 ps; hold_wns -0.8 ps at func/FF u_reasm.g_channel[3].u_stage.arrival_data[5]$_DFF_P_/D, limit 0 ps; hold_tns -0.8 ps at func/FF, limit 0 ps
    PASS core_clock: insertion 556.8 ps at func/SS u_request.u_tag_table.g_bank[3].entries[384]$_DFF_P_/CLK, limit 600 ps; skew 89.6 ps at func/SS u_view.u_view_out.beat_data[97]$_SDFF_PN0_/CLK, limit 100 ps

=============== ======================= ======================= ========================
mode / corner   setup                   hold                    first ECO round
=============== ======================= ======================= ========================
func/SS         +8.0 ps                 +16.1 ps                hold +16.1 ps
func/FF         +29.1 ps                -0.8 ps, one endpoint   hold -1.6 ps, TNS -7.7 ps
shift/SS        met                     +12.7 ps                hold +13.9 ps
shift/FF        met                     +4.0 ps                 hold -2.1 ps
=============== ======================= ======================= ========================

The flat skew, 89.6 ps, is the figure that the ECO session read for the top's sinks. The scan
link and partition 2's ``ret_data`` paths meet hold. One path misses, partition 3's
``u_tag_match.ret_data[5]`` into ``u_reasm.g_channel[3].u_stage.arrival_data[5]``, by 0.8 ps at
FF: its gate's branch is at the fastest flavour, and the step above the gate took its leaf
(``clkbuf_leaf_107_core_clk_root``) back because 323 flops below it would have kept 3.1 ps of
output hold against the floor of 5 ps. Read-clock insertion (334.6 ps), lane skew (15.9 ps),
Gray skew (22.5 ps), SLVT share (4.0% at the top) and utilization (51.8%) are as in the first
round. ``make wander-netlist`` reads 7 cycles at most and a buffer peak of 6, ``make scan-sim``
passes all 16 chains, ``make pin-order`` left ``doc/pin_order.rst`` unchanged, ``make pictures``
drew the same routed pictures, and ``make views`` wrote both levels' views again.

The RTL comparison alone (``--only rtl`` with its own ``--out``, ``-j 4``) on the second round's
database passes 7 of 7 items in 687 s, with the same 7 of 81,486 compare points resting on
random cycles, so the ``tool:`` row stands as before.

A session of the project's own on the second round's database (its 765 swaps replayed on the
final database, outside the flow) swapped ``clkbuf_leaf_107_core_clk_root`` to the fastest
flavour alone: the endpoint went from 0.0 to +3.2 ps in the flow's constraints and the 323
flops' output hold from 5.4 to 3.1 ps, and three hold rounds of the ECO stage after it (41
launching flops one flavour slower) brought that output hold back to +10.0 ps with setup
unchanged (+10.3 ps). So the step above the gate can keep such a swap if the hold rounds follow
it, which the stage does not yet do; no round with that order was run.

The command's whole run on partition run 17 (``signoff run signoff/svu_chan.toml -j 8``, without
``--record``, 11 minutes) ran again beside this round and ended ``SIGNOFF PASS svu_chan: 28
passed``, its record check finding all 17 figures of ``runs/signoff.csv`` unchanged.
