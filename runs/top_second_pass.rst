Top second pass
===============

Top run 2 rebuilt ``svu_top`` from synthesis on the RTL of commit ``1f5d013`` and on the views
of partition run 11. Two RTL changes after the freeze took the two worst paths of top run 1 out,
each for a reason that its global-route report gives (``runs/top_first_pass.rst``):

* ``svu_axi_sub``: the R channel holds its beats in two slots, and ``axi_rready`` moves only the
  slot select and the count. In run 1 the port, 470 ps into the cycle, reached the load enables
  of 512 data flops (the output and skid registers) through nine cells, -66.3 ps.
* ``svu_beat_former``: the index error's beat compare is taken from registers ahead of the
  start select. In run 1 a 12-bit carry chain followed ``row_ended`` into the beat queue,
  -58.7 ps.

The ports behave cycle for cycle as before. The top bench, coverage (99.84% lines, 99.26%
branches) and mutants (29 of 30, 20 of 20) pass on the new RTL, and its figures are unchanged
(1.061 and 6.086 cycles a beat). A sequential equivalence check of each unit against its
earlier text (a miter under ``abc pdr``) was undecided after 25 minutes and was stopped; it
proves nothing either way.

The chain ports also moved. The top's own chains end at the north edge above their stripes, so
each ``scan_out`` now leaves there, and the chains of ``u_chan2`` and ``u_chan3`` use the east
edge. In run 1 ``u_chan3/scan_in[0]`` missed by 54.8 ps and ``scan_out[7]`` by 46.4 ps.

The figures come from the flow's own reports (``make top-global-route``, then ``make
top-route``, with THREADS = 8), at the slow corner unless the fast one is named.

==================================== ============ ============ ============ ==============
figure                               run 1 GRT    tree         global route limit or goal
==================================== ============ ============ ============ ==============
setup WNS, slow (ps)                 -66.3        +4.8         +4.6         0
setup TNS, slow (ns)                 -8.6         0            0
setup WNS, fast (ps)                 +9.9         +10.9        +10.9        0
hold WNS, slow (ps)                  +15.0        +2.0         +15.1        0
hold WNS, fast (ps)                  +7.9         -6.0         +8.8         0
global route overflow                0                         0            0
wire length (m)                      1.50                      1.30
run time (minutes)                   44           26           25
==================================== ============ ============ ============ ==============

Synthesis gave 151,585 cells (26,167 flops, 32,271 um2), 410 more than run 1. Placement
ended at 52% with a worst slack of -104.1 ps on the PHY pins of the placed partition views,
which carry no lane trees, as in run 1 (TNS -122 ns, against -305 ns in run 1). The tree
stage repaired 168 of 3,377 failing setup endpoints (the worst 5%) and placed 12,431 hold
buffers; global route placed 874 more.

The tree reaches the top's flops at a mean of 455.2 ps at SS (406 to 526 ps with derates),
the SRAM clock pins at 480.3 ps and the partitions' flops at 452.4 ps. At FF the means are
289.0, 302.8 and 300.9 ps. The latest sink is at 532 ps SS, under the limit of 600 ps.

The worst endpoints at global route are spread over the design, with no path group standing
out::

  u_axi.queue_addr[10][9]$_DFFE_PP_/D                        required 1312.49  actual 1307.84  slack  4.65
  u_view.u_beat_former.open_data[180]$_DFFE_PP_/D            required 1363.17  actual 1357.97  slack  5.20
  u_request.u_tag_table.g_bank[3].entries[217]$_DFFE_PP_/D   required 1335.92  actual 1330.60  slack  5.33

The chain inputs of the partitions, which are bounded by a max delay in the flow's
constraints, now have 18.3 ps of slack or more.
