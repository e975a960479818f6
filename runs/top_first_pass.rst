Top first pass
==============

The top ``svu_top`` was taken from synthesis towards GDS once, on the views of the partition
``svu_chan``: the placed partition's views for synthesis, floorplan and placement, and the routed
partition's views from the clock tree on. It holds four partitions as macros, eight
``fakeregfile_128x64`` banks of the line buffer and two ``fakeram_256x64`` of the pointer cache.
Every figure below comes from the flow's own reports (``make top-place`` and the stages after it,
THREADS = 8), at the slow corner unless a fast one is named, with the flow's estimates of wire
parasitics before routing.

Synthesis and placement
-----------------------

Synthesis was started at 12:22 and stopped at 12:37, because six files under ``rtl/top`` changed
a minute after synthesis had read them. The run below is the second one, on the RTL of commit
``f7ce4d5``.

=================================== =====================
figure                              value
=================================== =====================
synthesized cells                   151,175
flops                               26,161 (6 of them reset synchronizer flops)
cell area after synthesis           32,211 um2
design area after placement         43,901 um2, 52% utilization
synthesis, floorplan, placement     7, 5 and 30 minutes
peak memory                         3.1 GB (global placement)
=================================== =====================

With ideal clocks after detailed placement, setup misses by 201 ps (TNS -305.2 ns at the slow
corner, -72 ps at the fast one). The worst groups::

  u_axi.axi_rdata[177]$_DFFE_PP_/D                       required  861.29  actual 1062.40  slack -201.11
  u_request.u_tag_table.g_bank[2].entries[543]$_DFFE_PP_/D required 872.19 actual 1070.32  slack -198.13
  u_chan0/phy1_ecc[6] (svu_chan)                          required  896.27  actual 1000.39  slack -104.11
  scan_out[14] (output)                                   required  440.50  actual  481.33  slack  -40.83

The first is a port budget: ``axi_rready`` arrives 470 ps into the cycle and fans out, through
two levels of buffers and an OA211, to the load enables of the 256-bit R data and skid registers.
The second is logic depth across the die: 17 cells from the tag free list of channel 3
(``u_issue.g_channel[3].u_tag_free.head_valid``) to the write enables of the tag table's bank 2.
The PHY pins still miss because the placed partition's view has no lane trees, as the trial
placement found, and ``scan_out[14]`` is the end of a chain of ``u_chan3``, whose port sits on the
west edge 200 um away on a wire that placement keeps bare.

Clock tree
----------

core_clk reaches the top's flops through a register tree and the partitions' pins through a
macro tree, both built by ``clock_tree_synthesis`` below the root mux of ``svu_clk_mux``. The tree
builder balances the two for the partitions' pin-to-flop latency, which their Liberty views give
(165 to 198 ps at the slow corner in the routed views, 222 to 256 ps in the placed ones).

The first trees were tried on the placement of the trial run with the placed views. The stock
settings gave an insertion of 761 ps and a skew of 137 ps across both levels. Placement had left
the root mux (an AO21x1) in the middle of the die, 130 um north of the clock port and of the
partitions' tree, and it drove both trunks itself: 205 ps with a slew of 419 ps. The
builder then delayed the register tree by seven buffers to match the partitions. The flow now
moves the mux to the head of the channel where core_clk enters, at double drive, and after the
tree a BUFx16f beside it drives both trunks. That took the insertion to 630 ps.

The builder's delay chain was then too long for the faster root. The tree hook
(``flow/top/tree.tcl``) removes the chain and adds buffers after the register tree's root until
the flops' mean arrival meets the partitions' flops. A first version, which inserted them with
``insert_buffer -load_pins``, put them on the partitions' branch instead (partitions at 659 ps,
flops at 389 ps), and was stopped before repair. The SRAMs' clock pins are taken off the net
before the tree is built and hung on the nearest leaf of the register tree afterwards, and the
register file's tree, which in shift mode meets the core's tree through the chains, is delayed
by BUFx2 buffers to the core's mean arrival.

======================= =========== =========== =========== ===========
figure                  stock tree  mux moved   final tree  limit
======================= =========== =========== =========== ===========
top flops, slow         623-756     509-625     406-518
SRAM clock pins, slow   642-761     528-630     427-524
partition flops, slow   633-738     518-606     413-487
insertion, slow         761         630         524         600
skew both levels, slow  137         121         118         100
insertion, fast         431         385         334
skew both levels, fast  83          79          76          100
======================= =========== =========== =========== ===========

All figures are in ps. The first two columns are on the trial placement with the placed views,
the last on this placement with the routed views. The partitions' pins are reached at 248 to
290 ps, above the budget of 250 ps for the top's tree, and the skew of the register tree alone
(112 ps) is above the limit of 100 ps. The register file's tree took 15 buffers of 17.4 ps
(193 to 454 ps mean arrival).

The first repair after the tree worked through all 5,843 failing setup endpoints at about 50 a
minute, so it was stopped and setup repair limited to the worst 5% (``TNS_END_PERCENT``). The
next run repaired for 21 minutes (58 buffers, 901 cells resized, setup still -131.9 ps at
``u_chan3/scan_in[1]`` with 842 endpoints failing, and 11,086 hold buffers), and then stopped in
the shared hold hook, which cannot insert a buffer at ``u_chan0/ctl_req_ready``, a bare wire from
its port. The top now has its own post-tree hook without that step.

What was not run
----------------

