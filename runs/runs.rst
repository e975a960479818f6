Runs
====

One row per run that decided something. Slack is the worst of the slow corner (SS, 5% derate,
10% on the SRAMs' typical views) and the fast corner, from the flow's own report unless the
sign-off command is named. Before the clock tree the clocks are ideal, and before routing the
wires are estimated. A review row gives the command's checks run on a database that it does not
sign off, an ECO row the repairs' own figures before their routing, and a flat probe row the
flat sessions' figures on a global route's estimated wires. Area is the standard-cell area of the
level.

=================== ======== ============ ======== ======== ========= ======== ========== ===============
run                 level    stage        WNS (ps) TNS (ns) hold (ps) overflow DRC        area (um2)
=================== ======== ============ ======== ======== ========= ======== ========== ===============
``trial_placement`` svu_chan placed       0        0        n/a       n/a      n/a        2,360 (synth)
``trial_placement`` svu_top  placed       -322     -105.4   n/a       n/a      n/a        19,000 (synth)
``port_buffers``    svu_top  placed       -104     -60.2    n/a       n/a      n/a        19,000 (synth)
``chan_run4``       svu_chan final        +7.2     0        +0.3 FF   0        0 (router) 2,576
``chan_run6``       svu_chan sign-off     +0.5 FF  0        -2.6 FF   0        0          not read
``chan_run7``       svu_chan sign-off     -2.4 FF  -0.003   +2.8 FF   0        0          2,595
``chan_run10``      svu_chan sign-off     -2.4 FF  -0.003   +2.8 FF   0        0          2,595
``chan_run9``       svu_chan global route +2.9     0        -3.7 FF   0        n/a        not read
``chan_run11``      svu_chan sign-off     -1.5 FF  -0.002   -2.6 FF   0        0          2,591
``top_run1``        svu_top  placed       -201     -305.2   n/a       n/a      n/a        43,901 (with macros)
``top_run1``        svu_top  clock tree   -99.4    -17.5    -4.2 FF   n/a      n/a        not read
``top_run1``        svu_top  global route -66.3    -8.6     +7.9 FF   0        n/a        not read
``top_run2``        svu_top  clock tree   +4.8     0        -6.0 FF   n/a      n/a        not read
``top_run2``        svu_top  global route +4.6     0        +8.8 FF   0        n/a        not read
``top_run2``        svu_top  final        -5.9     -0.025   +3.0 FF   0        0 (router) not read
``top_run2``        svu_top  sign-off     -5.9     -0.025   -1.4 FF   0        pass       22,792
``top_run3``        svu_top  placed       -104     -84.1    n/a       n/a      n/a        32,268 (synth)
``top_run3``        svu_top  clock tree   +10.9    0        -10.8 FF  n/a      n/a        not read
``top_run3``        svu_top  global route +10.9    0        +0.6 FF   0        n/a        not read
``top_run3``        svu_top  final        -4.5     -0.007   -6.4 FF   0        0 (router) not read
``top_run3``        svu_top  ECO          +10.6    0        -6.4 FF   0        0 (router) not read
``top_run3``        svu_top  sign-off     +10.6    0        -9.6 FF   0        pass       not read
``chan_run15``      svu_chan sign-off     +8.1     0        -16.7 FF  0        pass       2,591
``chan_run16``      svu_chan final        +8.2     0        +7.9 FF   0        0 (router) 2,303
``chan_run16``      svu_chan sign-off     +8.2     0        +8.8 FF   0        pass       2,281
``top_run4``        svu_top  placed       -153     -89.5    n/a       n/a      n/a        not read
``top_run4``        svu_top  clock tree   -259     -59.2    n/a       n/a      n/a        stopped
``top_run5``        svu_top  clock tree   +11.9    n/a      -118 SS   n/a      n/a        stopped
``top_run6``        svu_top  clock tree   +2.8     0        -93.5 FF  n/a      n/a        not read
``top_run6``        svu_top  global route -17.7    -0.018   +4.4 FF   0        n/a        not read
``top_run6``        svu_top  detailed     n/a      n/a      n/a       0        19 (stop)  not read
``top_run6``        svu_top  detailed     n/a      n/a      n/a       0        0 (router) not read
``top_run6``        svu_top  final        -12.2    -0.037   -1.4 SS   0        0 (router) 20,265
``top_run6``        svu_top  review       -12.2    -0.037   -7.3 SS   0        not run    20,009
``top_run6``        svu_top  ECO          +13.3    0        +5.1 SS   n/a      stopped    not read
``top_run6``        svu_top  ECO, swaps   +10.0    0        +2.1 FF   0        0 (router) not read
``top_run6``        svu_top  sign-off     +10.0    0        +0.5      0        pass       20,009
``top_tree_probe``  svu_top  clock tree   n/a      n/a      n/a       n/a      n/a        not read
``chan_run17a``     svu_chan final        +8.2     0        -2.4 FF   0        0 (router) 2,132
``chan_run17``      svu_chan final        +8.0     0        +7.3 FF   0        0 (router) 2,134
``chan_run17``      svu_chan sign-off     +8.0     0        +7.3 FF   0        pass       2,110
``top_run7``        svu_top  clock tree   -2.0     -0.002   -30.2 SS  n/a      n/a        not read
``top_run7``        svu_top  global route n/a      n/a      -16.3     0        stopped    not read
``top_run7``        svu_top  global route +3.4     0        +3.9 FF   0        n/a        not read
``top_run7``        svu_top  global route +6.0     0        +4.6 FF   0        n/a        not read
``top_run7``        svu_top  detailed     n/a      n/a      n/a       0        0 (router) not read
``top_run7``        svu_top  final        -20.6    -0.079   -8.4 FF   0        0 (router) 20,258
``top_run7``        svu_top  ECO, swaps   +10.2    0        -6.4 FF   0        0 (router) not read
``top_run7``        svu_top  sign-off     +10.2    0        -4.3 FF   0        pass       19,989
``top_run7``        svu_top  ECO, swaps   +10.2    0        -0.7 FF   0        0 (router) not read
``top_run7``        svu_top  sign-off     +10.2    0        -0.26 FF  0        pass       19,989
``top_run7``        svu_top  ECO, swaps   +10.2    0        -0.1 FF   0        0 (router) not read
``top_run7``        svu_top  review       +10.2    0        -0.15 FF  0        not run    not read
``top_run7``        svu_top  ECO, swaps   +10.2    0        +3.0 FF   0        0 (router) not read
``top_run7``        svu_top  sign-off     +10.2    0        +3.0 FF   0        pass       19,989
``top_run8``        svu_top  clock tree   -2.0     -0.002   -30.2 SS  n/a      n/a        not read
``top_run8``        svu_top  global route +9.7     0        +4.0 FF   0        n/a        not read
``top_run8``        svu_top  flat probe   +8.0     0        -4.1 FF   n/a      n/a        not read
``top_run9``        svu_top  placed       -238     -135.7   n/a       n/a      n/a        not read
``top_run9``        svu_top  clock tree   +15.7    0        -41.1 FF  n/a      n/a        not read
``top_run9``        svu_top  global route +3.9     0        +3.3 FF   0        n/a        not read
``top_run9``        svu_top  detailed     n/a      n/a      n/a       0        0 (router) not read
``top_run9``        svu_top  final        -12.8    -0.043   -11.7 FF  0        0 (router) 20,120
``top_run9``        svu_top  ECO, swaps   +10.3    0        -3.2 FF   0        0 (router) 20,120
``top_run9``        svu_top  sign-off     +10.3    0        -2.1 FF   0        pass       19,851
``top_run9b``       svu_top  ECO, swaps   +10.3    0        -0.0 FF   0        0 (router) 20,120
``top_run9b``       svu_top  sign-off     +10.3    0        +4.0 FF   0        pass       19,851
=================== ======== ============ ======== ======== ========= ======== ========== ===============

Records:

* ``trial_placement.rst``: first synthesis and placement of both levels, and the second
  placement of the top with its port buffers kept beside the ports.
* ``chan_first_pass.rst``: the partition's clock trees, routing, GDS, views and whole sign-off
  runs (runs 1 to 11).
* ``top_first_pass.rst``: the top's synthesis, placement, clock tree and routing on the
  partition's views.
* ``top_second_pass.rst``: the top rebuilt on the RTL after its two changes, to GDS, with its
  sign-off run (DRC left out) and flat timing through both levels.
* ``top_third_pass.rst``: the top rebuilt for run 2's misses (chains, grid, clock leaves, slew
  and setup margins, synthesis with ``-nordff``), the ECO stage and its sign-off run.
* ``closure_pass.rst``: clock gates at both levels, the lane delay ahead of the test
  multiplexer (partition runs 12 to 15 on the first pass's RTL), the partition on the gated RTL
  (run 16), the top's placement and trees on it (runs 4 to 6), run 6's route, final stage, ECO
  repairs and the review of its final database by the command's timing and layout checks, and
  partition run 17 (chains by clock net, a core for 58% on the final database, the lanes'
  scan_clk ahead of the core's; ``chan_run17a`` is its first build, before that lead), and top
  run 7's tree and global routes (the first stopped in its hold repair, the third with the
  clock leaves split), its detailed route, final stage, four ECO rounds with the command's
  whole run on the first, second and fourth, the flat sessions' port-budget reference, the
  flat shift analysis (the partitions' scan-entry lead, the flat shift constraints), top run
  8's tree and global route, both levels built again on a replaced machine (partition run 17
  signed off again, top run 8 to global route with the same figures), a flat probe of run 8
  before routing, and the mutant survivors taken to formal proof.
* ``view_mend_pass.rst``: the view's two mends (a dense burst's walk ends past its stop, a gather
  index error holds past the cut at 8 beats), the benches on the mended RTL, CI's early check of
  the top, partition run 17 built on the next machine, and top run 9 on the mended RTL with its
  two ECO rounds (``top_run9b`` is the second, with the skew step and the capture steps for scan
  links and shared leaves).
* ``rtl_compare.rst``: the cause of the top's failing RTL comparison (flops that synthesis
  merged into twins), and the configuration entry under which the check passes on top run 6; on top run 7 the
  whole runs fail it while the check alone passes (the ``tool:`` row).
