Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 5% derate, 10% on
the SRAMs' typical views) from the flow's own report, before clock trees, so clocks are
ideal. Area is the standard-cell area of the placed level.

=========================== ======== ========= ======== =========== ======= ========== ===== ============
run                         level    stage     WNS (ps) TNS (ns)    hold    overflow   DRC   area (um2)
=========================== ======== ========= ======== =========== ======= ========== ===== ============
``trial_placement``         svu_chan placed    0        0           n/a     n/a        n/a   2,360 (synth)
``trial_placement``         svu_top  placed    -322     -105.4      n/a     n/a        n/a   19,000 (synth)
``port_buffers``            svu_top  placed    -104     -60.2       n/a     n/a        n/a   19,000 (synth)
=========================== ======== ========= ======== =========== ======= ========== ===== ============

Records:

* ``trial_placement.rst``: first synthesis and placement of both levels, and the second
  placement of the top with its port buffers kept beside the ports.
