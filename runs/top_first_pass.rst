Top first pass
==============

The top ``svu_top`` holds four partitions ``svu_chan`` as macros, eight ``fakeregfile_128x64``
banks of the line buffer and two ``fakeram_256x64`` of the pointer cache. This pass took it from
synthesis through global routing and into the first iteration of detailed routing, on the placed
partition's views up to placement and on the routed partition's views from the clock tree on. The
figures come from the flow's own reports (``make top-place``, then the stages ``top-cts``,
``top-global-route`` and ``top-route``, with THREADS = 8), at the slow corner unless the fast one
is named. Before global routing they rest on the flow's estimates of wire parasitics.

Summary
-------

==================================== ============ ============ ============ ==============
figure                               placement    clock tree   global route limit or goal
==================================== ============ ============ ============ ==============
setup WNS, slow (ps)                 -201.1       -99.4        -66.3        0
setup TNS, slow (ns)                 -305.2       -17.5        -8.6
setup WNS, fast (ps)                 -72.1        +12.8        +9.9         0
hold WNS, slow (ps)                  (ideal)      +5.4         +15.0        0
hold WNS, fast (ps)                  (ideal)      -4.2         +7.9         0
design area (um2)                    43,901       45,323       46,013
utilization                          52%          54%          55%
global route overflow                                          0            0
run time (minutes)                   30           42           44
peak memory (GB)                     3.1          4.8          6.6
==================================== ============ ============ ============ ==============

Synthesis took 7 minutes and gave 151,175 cells (26,161 flops, 32,211 um2). The floorplan took
5 minutes. Synthesis was first started at 12:22 and stopped at 12:37, because six files under
``rtl/top`` changed a minute after it had read them. The run here is the second, on the RTL of
commit ``f7ce4d5``, except that it read ``svu_beat_former`` before a last edit of that
commit. The text it read was proved equivalent to the committed one by register
correspondence (yosys ``equiv_simple`` and ``equiv_induct``, 5,430 cells, all proven).

Placement
---------

With ideal clocks after detailed placement the worst endpoints were::

  u_axi.axi_rdata[177]$_DFFE_PP_/D                          required  861.29  actual 1062.40  slack -201.11
  u_request.u_tag_table.g_bank[2].entries[543]$_DFFE_PP_/D   required  872.19  actual 1070.32  slack -198.13
  u_chan0/phy1_ecc[6] (svu_chan)                             required  896.27  actual 1000.39  slack -104.11
  scan_out[14] (output)                                      required  440.50  actual  481.33  slack  -40.83

The first is a port budget. ``axi_rready`` arrives 470 ps into the cycle and reaches the load
enables of the 256-bit R data and skid registers through two levels of buffers and an OA211. The
second is logic depth across the die, 17 cells from the tag free list of channel 3
(``u_issue.g_channel[3].u_tag_free.head_valid``) to the write enables of bank 2 of the tag table.
The PHY pins miss because the placed partition's view has no lane trees, as the trial placement
found, and they meet once the routed views are read (+9.9 ps at global route). ``scan_out[14]``
ends a chain of ``u_chan3``, whose port sits on the west edge 200 um away on a wire that
placement keeps bare.

Clock tree
----------

core_clk reaches the top's flops through a register tree and the partitions' pins through a macro
tree, both built by ``clock_tree_synthesis`` below the root mux of ``svu_clk_mux``. The builder
balances the two for the partitions' pin-to-flop latency, which their Liberty views give (165 to
198 ps at the slow corner in the routed views, 222 to 256 ps in the placed ones). The tree was
estimated with M5 wires, and the SRAMs' clock pins were taken off the net for the build and hung
on the nearest leaf of the register tree afterwards.

The first trees were tried on the trial placement with the placed views, and the first column
below is the builder's tree as it came out. The root mux, an AO21x1, had been placed in the middle
of the die, 130 um north of the clock port and of the partitions' tree, and drove both trunks
itself: 205 ps with a slew of 419 ps. The builder then delayed the
register tree by seven buffers to match the partitions, and the latest sink came at 761 ps. The
flow now moves the mux to the head of the channel where core_clk enters, at double drive, which
took the insertion to 630 ps. After the tree, a BUFx16f beside the mux drives both trunks, the
builder's delay chain comes out, and buffers after the register tree's root bring the flops'
mean arrival to the partitions' flops (``flow/top/tree.tcl``). A first version of that hook
inserted the buffers with ``insert_buffer -load_pins``, which put them on the partitions' branch
(partitions at 659 ps, flops at 389 ps), and was stopped before repair.

In shift mode the register file's tree and the core's tree both carry scan_clk, and the chains
link them. The register file's tree came out at 193 ps against the core's 457 ps, which would have
needed about 260 ps of hold buffers on each link from it into the core's flops, so 15 BUFx2 ahead
of its root bring its mean arrival to the core's (454 ps). The two clocks are asynchronous in
functional mode.

=========================== ============ ============ ============ ==========
core_clk, slow (ps)         as built     mux moved    this run     limit
=========================== ============ ============ ============ ==========
top flops                   623 to 756   509 to 625   406 to 518
SRAM clock pins             642 to 761   528 to 630   427 to 524
partition flops             633 to 738   518 to 606   415 to 487
insertion                   761          630          524          600
spread of mean arrivals                               47.9         100
=========================== ============ ============ ============ ==========

The ranges run from the earliest to the latest arrival with the 5% derates, and the spread is
that of each sink's mean of early and late over the top's flops, the SRAMs and the partitions'
flops. The first two columns are on the trial placement with the placed views, the last on this
placement with the routed views. At the fast corner the insertion is 334 ps and the spread
34.9 ps. The partitions' pins are reached at 249 to 299 ps (mean of early and late 267 to 279 ps),
above the budget of 250 ps for the top's tree.

The repair after the tree began to work through all 5,843 failing setup endpoints at about 50 a
minute, which would have taken two hours, and was stopped. Setup repair now takes the worst 5%
(``TNS_END_PERCENT``). The next run stopped after its repair in the partition's shared hold hook,
which cannot insert a buffer at ``u_chan0/ctl_req_ready``, a bare wire from its port, so the top
now has a post-tree hook of its own without that step. The run in the table repaired 292 setup
endpoints (66 buffers, 930 cells resized, 744 of them to a faster threshold voltage) and placed
11,074 hold buffers.

Global route
------------

Routed as it leaves the tree stage, the design carries ``scan_en`` as one net of 26,160 pins,
because ``scan_en`` and ``test_mode`` were held constant through placement and nothing buffered
them. A trial route of the tree database sat in the router's first overflow iteration for 14
minutes and was stopped. A repair of
slew and capacitance ahead of the route (``flow/top/route_pre.tcl``) now builds their trees (2,613
buffers in 2 minutes), and the route then ends with no overflow after two iterations.

======== =========== =============== ======
layer    resources   demand          usage
======== =========== =============== ======
M2       1,607,161   618,459         38.5%
M3       2,198,457   871,027         39.6%
M4       1,683,387   304,658         18.1%
M5       1,656,796   202,983         12.3%
M6       1,096,364   46,033          4.2%
M7       678,899     12,956          1.9%
======== =========== =============== ======

The routed wire length is 1.50 m. The repair at global route worked on the worst 5% of the 2,811
failing setup endpoints, which left 760 failing, and placed 815 hold buffers. Hold then meets at
both corners, and no antenna violation was found (the kit has no antenna rules). The worst endpoints
at global route::

  u_chan3/scan_in[0] (svu_chan)                             required 1081.31  actual 1136.10  slack  -54.79
  u_axi.axi_rdata[181]$_DFFE_PP_/D                          required 1297.01  actual 1363.28  slack  -66.27
  u_view.u_beat_former.u_beats.entry[45]$_DFFE_PP_/D        required 1362.12  actual 1420.81  slack  -58.69
  scan_out[7] (output)                                      required 1007.33  actual 1053.73  slack  -46.41

``u_chan3/scan_in[0]`` is the chain input of ``u_chan3``. The partition's chains start on lane
flops, so its view checks ``scan_in`` against a read clock, and the top's port, 200 um west,
drives the pin through a bare wire (226 ps, slew 301 ps). The tree stage releases the partitions'
chain-end wires to repair, but no repair buffered this one. The flow's constraints bound the
crossing like the partition's own, but the input delay still counts from core_clk's mean arrival.
``axi_rdata`` is the ``axi_rready`` port budget above, now nine cells after the port. The beat
former's path is RTL depth: 21 cells from ``row_ended`` through a carry chain of six MAJ cells to
the load of ``u_beats``. ``scan_out[7]`` is the order of the
top's chains: chain 7 takes the easternmost stripe and ends at ``u_axi.axi_rdata[149]`` on the
north edge, 300 um from its port on the west edge, behind five repeaters.

What was not run
----------------

Detailed routing (``make top-route``) was started from this global route at 16:58 and stopped at
17:15. Pin access took 11 minutes, and a fifth of the way through the router's first iteration it
held 33 GB, with 6 GB left on the machine beside the partition's own detailed route (7.5 GB), and
it was still growing (19 GB at a tenth). It needs the machine to itself. The DRC count, the final
report with extraction (``make top-final``), the GDS, the layout picture and the sign-off run of
the top are therefore not in this record.

Of the sign-off checks only those on the sources ran (``--only
lock,design,bench,coverage,mutants,size``). All passed except ``size`` (136,980 cells without
buffers and ties, against 54,000), which stays open.

This pass is already behind its inputs. Three view units changed after its synthesis (commit
``e6fb2b7``), and the partition's routed views were written three times during it (13:52, 15:08
and 16:01). The tree and routing used the set of 15:08, so ``make top-cts`` and everything after
it will run again on the next ``make``, from synthesis.
