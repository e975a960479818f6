Trial placement
===============

The first synthesis and placement of both levels, at the full size of the specification,
with scan flops swapped in, 5% OCV, 10% on the SRAMs, 28 ps setup uncertainty, and the
core clock at 0.937 ns. The figures come from ``make chan-place top-place`` on the RTL of
this commit's parent series (the top's view unit before the filled-buffer fix).

Cell counts
-----------

========== ================== ============== ========= ================================
level      synthesized cells  planned cells  flops     note
========== ================== ============== ========= ================================
svu_chan   19,441             20,000         3,159     D = 12; 15,989 after placement
svu_top    151,339            18,000         26,135    partitions as macros
========== ================== ============== ========= ================================

The partition came out near its estimate, so the elastic-buffer depth stays at 12, the top
of the accepted range. The top is more than eight times its estimate. A trial synthesis
of each unit gave the request side 38,887 cells (the tag table 9,405 after it was split by
channel), the reassembly 24,986 (the fill state 9,587), the view 51,034 and the host-side
units about 14,500. Most of it is flops that the plan's structures need: 2,048 for the
fill state, 3,500 in the dense beat former, the AR queue, the tag table and the pointer
tags, each with an enable mux because the kit has no enable flop. No function was cut.
The sign-off size bar (1.5 times the locked 36,000) is missed, and the item is pending.

Outline
-------

========== ================ ================= =============
level      die (um)         core (um)         utilization
========== ================ ================= =============
svu_chan   49.68 x 97.20    47.52 x 95.04     58% sized, 52% after placement removed buffers
svu_top    233.28 x 368.28  231.12 x 366.12   52.1%
========== ================ ================= =============

Timing
------

The partition meets setup at the slow corner after detailed placement (worst slack
+0.8 ps, on the peak transfer into its synchronizer, which is bounded by a max delay).

The top misses by 322 ps after detailed placement (312 ps after global placement), and
every violating endpoint is a PHY data pin of a partition::

  u_chan2/phy1_dq[5] (svu_chan)   required 897.12  actual 1217.49  slack -320.36
  u_chan3/phy0_dq[17] (svu_chan)  required 900.96  actual 1209.08  slack -308.11
  u_chan3/ctl_req_ready (svu_chan) required 586.77 actual 652.21   slack  -65.44

The window is written from the previous edge (``-max 0.997``), so the data reaches the
partition pin at about 1.0 ns plus the top's input buffer and wire. The partition's view
is written from its placed database, where the lane clocks are ideal with no insertion,
so the capture flop's setup is checked at about 0.9 ns. With the partition's clock tree
in the view, the capture edge moves out by the lane insertion of 250 to 320 ps that the
plan places inside the window, which covers most of these misses. What stays (0 to 70 ps,
depending on the insertion reached) and the controller pin ``ctl_req_ready`` is the top's
input buffer and wire from its ports to the partition pins. The top's register-to-register
paths on core_clk meet (worst +0.6 ps). This diagnosis is from the report lines above and
was not yet confirmed by a run with the partition's clock tree.

Second placement of the top
---------------------------

The flow hook ``flow/top/global_place_pre.tcl`` keeps the port buffers at the ports and
off the wires from the ports to the partition pins, and the partitions' channel ports sit
1.08 um below their pins. The same RTL, placed again with the flow of commit ``ebff362``:

======================== =============== ===============
endpoint group           first placement second placement
======================== =============== ===============
partition PHY pins       -322 ps         -104 ps
core_clk register paths  +0.6 ps         -29 ps
chain-end outputs        met             -41 ps
TNS                      -105.4 ns       -60.2 ns
======================== =============== ===============

::

  u_chan0/phy1_ecc[6] (svu_chan)  required 896.27  actual 1000.39  slack -104.11
  u_chan0/phy0_dq[60] (svu_chan)  required 899.09  actual  999.04  slack  -99.95
  scan_out[14] (output)           required 440.50  actual  481.33  slack  -40.83

The data now reaches the partition pins 1 to 3 ps after the window's 997 ps, so the rest of
the PHY miss is the capture edge of a view without its lane trees, as above. The register
paths and the chain ends, whose order follows location only, are the next pass's work.
This run placed the RTL from before the beat-former fix of commit ``0d2b209``.

What was not run
----------------

No clock tree, routing or extraction. Hold is not judged before the trees. The figures at
the top rest on the SRAMs' typical views and on an unrouted partition view, so they are
estimates.
