Design review
=============

Each row is a fault found in the plan, with the case that shows it, its fix and the run that
covers it. O, L and B come from the first review of the plan (ordinary operation, limits and
errors, budgets), R from a second review, C from the review of the first full pass (partition
run 11 and top run 3) and D from the review of the changes that followed it. Runs are named as in ``tb/chan/runs.txt`` (partition
bench) and ``tb/top/runs.txt`` (top bench).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A gather row needs its index lines and then its x lines, about 263 cycles for 16
       nonzeros. An AR queue of 4 and 4 rows in flight then give 10.7 to 13.3 cycles a beat on
       rows of 16 to 64 nonzeros against 12.
     - high
     - AR queue of 16, 12 rows in flight, pointer and index requests ahead of x reads, the
       next pointer line read ahead, index lines counted in the channel budget.
     - top ``rates``, ``workload``
   * - O2
     - Random gather columns put 2.6 reads on the busiest bank on average, and columns 3, 19,
       35 and so on all fall in bank 1, whose beat takes 8 cycles to read.
     - high
     - Each gather element is written at fill time into its output lane with a 32-bit mask, each
       bank has its own read address, and index lines are stored four banks over.
     - top ``filled``
   * - O3
     - Concatenating the two lane words builds element 0 from memory bytes 0, 2, 4 and 6,
       because lane 0 carries the even byte of each transfer.
     - high
     - SEC-DED on each lane word, then byte interleave, as tabled in the Interface manual.
     - top ``directed``, every partition run
   * - O4
     - A line steered by any hash other than the expander's interleave returns another line's
       data.
     - high
     - The channel is ``L[1:0] ^ L[9:8]``, the expander's interleave, an integration
       requirement.
     - top ``directed``
   * - O5
     - A controller that posts tags when it picks a request runs about 25 tags ahead and
       overflows the queue, and a tag posted after its line's first beat reaches tag match
       mis-tags the line.
     - medium
     - The controller posts no later than the first beat at the pins with at most 16 tags
       posted and not returned, and a beat without a tag is dropped and counted.
     - partition ``tags``, top ``stress``
   * - O6
     - Smaller points: element destinations, pointer-cache clearing and read-ahead, columns
       out of order, row pitch and row ends, capture width, several slots freed in a cycle,
       merged reads, Gray codes for other depths, WRAP, FIXED and narrow bursts.
     - low
     - Each is settled in the Interface manual or in Units of the top.
     - top ``directed``, ``axi``, partition ``offsets``
   * - L1
     - A controller outside the reset accepts tag 5 before a 16-cycle ``core_rst_n`` and returns
       it after slot 5 was reused, so a new read returns old data with OKAY.
     - high
     - ``core_rst_n`` also resets the controllers and lasts at least 256 core cycles, longer
       than their 200-cycle longest return, and the partition drops tags and beats in reset.
     - partition ``resets``, top ``resets``
   * - L2
     - With lane 1 lagging 0.6 cycle, separate releases let lane 0 store beat j and lane 1 beat
       j + 1, and every later beat pairs wrongly while each half passes its check.
     - high
     - Both lanes open through one enable from the core side, raised while the PHY is idle,
       and an underflow stops the partition.
     - partition ``resets`` (release swept across a read-clock period), ``faults``
   * - L3
     - A double error turns column 20 into 200 and its beat returns zeros with OKAY. A
       poisoned pointer line is also cached without its poison.
     - high
     - A poisoned index or pointer line makes the rest of the row's burst SLVERR and issues
       no requests, and the pointer cache never keeps a poisoned line.
     - top ``ecc``
   * - L4
     - Reprogramming takes about 128 core cycles while a gather burst of ``arlen`` 255 takes
       3,072. One burst then mixes two matrices, and stale pointer lines hit.
     - medium
     - The core takes its copy only when the region has no work in flight, each burst keeps
       its copy, and the region's cache lines are cleared with the copy.
     - top ``descriptors``
   * - L5
     - With lane 1 lagging 0.95 cycle and a late synchronizer resolution the writer sees 6
       entries in use, a false overflow at a depth of 6.
     - medium
     - The floor is derived (9 entries) and the depth is 12.
     - partition ``offsets``, ``workload``, top ``wander`` (``eb_peak``). Late resolution is
       covered by the derivation only
   * - B1
     - Capturing on the falling edge at 468.5 ps plus the tree samples 218 to 318 ps after the
       PHY's window has closed.
     - high
     - Rising-edge capture with a lane insertion of 250 to 320 ps at SS, the window written
       from the previous edge.
     - STA of the PHY ports against the pin at SS and FF, partition ``garbage``
   * - B2
     - Two SEC-DED stages, 2 cycles of lane lag and a late capture give 12.5 cycles against
       12.
     - medium
     - SEC-DED in one stage, 6 cycles and 8 at worst.
     - every partition run (``chan_latency_cycles``)
   * - B3
     - A stuck DQ bit gives a corrected word on every beat, 10.7 per apb_clk cycle, and a pulse
       synchronizer passes one in 2 to 3 apb_clk cycles.
     - medium
     - Counters on core_clk, saturating, read through a request and acknowledge handshake.
     - partition ``ecc``, top ``ecc``
   * - R1
     - Sixteen posted tags plus the lines between the pins and tag match exceed a queue of
       16, and the next posted tag is lost.
     - high
     - The queue holds 20.
     - partition ``tags``, message model
   * - R2
     - A burst that crosses a multiple of the row pitch keeps reading past the end of its row.
     - high
     - Bursts are cut at row-pitch boundaries and continue with the next row at beat 0.
     - top ``directed``
   * - R3
     - Pointer reads of the old descriptor return after the re-enabled region's lines were
       cleared, and refill the cache with old pointers.
     - high
     - The copy is taken and the region's lines cleared only when no work of the region,
       pointer reads included, is in flight, and new ARs of the region wait for the copy.
     - top ``descriptors``
   * - R4
     - Index lines of many rows take every slot, no x read has an output slot, and gather
       mode hangs.
     - high
     - Slots are allocated per work record in order and a record goes on only with all its
       slots, so the oldest record always finishes. A gather record holds at most 5 index
       and 4 output slots.
     - top ``stress`` (12 rows of 256 nonzeros)
   * - R5
     - One in-order staging queue per channel drains mixed index and value lines at two
       thirds of their arrival rate, and overflows.
     - high
     - Staging by bank pair, depth 2. Each write waits only for its own pair.
     - pipeline model, top ``stress``
   * - R6
     - Dense mode cannot read the values and indices of one beat per cycle.
     - medium
     - Value and index words are read as two in-order streams into register FIFOs, four banks
       apart, up to four words each a cycle, and the beat former takes up to eight nonzeros
       a cycle.
     - top ``filled``
   * - C1
     - The RTL has no clock gates. Each of the top's 26,162 flops carries an enable multiplexer
       and a clock pin that toggles every cycle, although the RTL is meant to keep clock gates
       behind wrappers.
     - medium
     - Every group of 16 bits or more that loads under one enable is clocked through
       ``svu_clk_gate`` (the kit's ICG, test enable on ``scan_en``), the elastic-buffer
       entries included. An RTL change after freeze, with this finding as its reason.
     - every bench run, sign-off rtl, ``make xprop`` (no gate output unknown after reset),
       ``make scan-sim`` (every gate open in shift)
   * - C2
     - The lane delay follows the lane's test multiplexer, so it delays scan_clk. Shift hold
       at the PHY inputs then needed buffers, which cost FF setup (-1.5 ps on two capture
       pins), left shift hold at FF at -2.6 ps on four Gray bits and flat shift hold at the
       top's PHY ports at -64.3 ps, and set a lane target of 330 ps whose latest derated
       arrival (360 to 365 ps) breaks the 350 ps limit.
     - high
     - The delay goes ahead of the multiplexer, on ``rd_clk`` only, and the lane target
       (300 ps mean at SS, latest derated arrival at most 335 ps) follows from the functional
       window alone.
     - partition sign-off timing, ``make signoff-scripts`` (read clocks)
   * - C3
     - Port-fed endpoints of the top miss hold: ``scan_in[4]`` into chain 4's first flop
       (func/FF -4.8 ps, shift/FF -9.6 ps), ``apb_pwdata`` into ``u_regs.region_desc``
       (shift/SS -3.9 ps). Repair before routing left them no margin.
     - medium
     - Hold margin at repair on port-fed endpoints and chain heads, and the ECO stage for
       what remains on the routed database. Met on top run 6 (+0.5 ps). On top run 7, 21
       endpoints missed by at most 4.3 ps after a first ECO round of threshold swaps alone:
       partition pins and ports wired to flops through bare wires or buffers already at the
       slowest flavour, and one scan link with no cell between. The ECO stage now takes a
       launching flop one flavour slower where its path has no slower cell left, and for a
       port- or partition-fed miss speeds the capturing flop's clock: the gated branch's own
       delay buffers, then the tree buffers below the gate and the gate itself, each swap kept
       only where the moved flops keep their setup floor and at least 5 ps of output hold.
       Met on top run 7's fourth ECO round (485 threshold swaps, no net routed again): the
       command reads every hold check met in both modes at SS and FF. Flat through both
       levels, the partitions' chain heads (fed from ``scan_in[8]`` to ``scan_in[15]``) still
       miss shift hold by up to 85.4 ps at SS, and one partition-fed path func/FF hold by
       2.9 ps; the flow of top run 8 carries their fix.
     - top sign-off timing
   * - C4
     - Clock-pin slew at TT is 76.7 ps against 60 ps on 19 leaves of ``u_reasm`` channel 2's
       staging registers. The leaf clusters are too large or too spread for their drivers.
     - medium
     - Leaf clusters and drivers sized so that every clock pin stays within 60 ps at TT in
       both modes. On the gated top (run 6, 188.8 ps on 41 pins) the slow edges came from six
       SRAM clock buffers hung on one branch net of the free flops' tree, so the SRAM buffers
       are fed from trunks of their own. Top run 7's tree left 11 leaf nets of small gated
       groups spread over up to 134 um (107.3 ps at TT), so such leaves are split into runs of
       at most 30 um before global route. Met on top run 7: 59.8 ps at most in both modes, and
       the command's clocks check passes again on its fourth ECO round.
     - top sign-off clocks (the project's ``clock_slew`` script measures nothing, since the
       constraints set no clock-path limit for it)
   * - C5
     - The top's final utilization is 54.2% against 52% (top run 3), after the tree's and repair's
       buffers.
     - low
     - The outline is sized from the new netlist for 52% on the final database, within the
       ceiling of 91,500 um2. Met on top run 7: 51.97% (placed at 48%), 78,168 um2.
     - ``make signoff-scripts`` (utilization), sign-off layout
   * - C6
     - The top's detailed route peaked at 45.7 of 47.2 GiB at eight threads, and a killed
       route loses the run.
     - medium
     - The router runs alone at a pinned thread count whose peak leaves at least 6 GiB free,
       stated in the run record. The peak follows the routing state and not the threads (45.7
       to 46.3 GiB at six, eight and twelve threads in top runs 3 and 6), and a C library with
       two arenas took about 16% off a partition's growth in the router's first pass, so the
       margin needs a smaller routing state. Not met after three attempts: top run 7, placed
       at 48%, peaked at 47,706 MB at twelve threads, 0.6 GiB free.
     - the top run's record
   * - C7
     - The routed top that sign-off last read (run 3's first ECO output) had lost the wires of
       42 nets, and the fixed ECO stage had not been signed off since.
     - high
     - The ECO stage applies threshold swaps in a plain session, and both that session and
       the ECO's own detailed route check that every net keeps its wire before the database is
       written. The check is seen to reject a placed database in CI. Each of top run 7's four
       ECO rounds kept every wire, and the command's routing, parasitics and LVS checks pass on
       the fourth.
     - top sign-off routing, parasitics and LVS, ``make check-flow-fails``
   * - D1
     - With the lane delay off the scan path, the core multiplexer's scan-input buffers are
       still needed: the lane trees are longer than the core tree and their multiplexers sit
       70 um away on the south edge, so lane flops would take scan_clk about 100 to 120 ps
       after core flops (estimate), and the read pointers' paths into their synchronizers
       cannot take that much hold delay within their 150 ps bound.
     - high
     - The scan-input buffers stay, sized with every gate open, to bring the core and lane
       scan_clk means within 10 ps of each other.
     - partition sign-off timing (shift)
   * - D2
     - The lane target is a mean over every lane flop, and 864 of about 960 sit behind the
       entry gates. The 73 capture flops, which alone see the PHY window, may lie 54 ps below
       the mean within the planned skew, which leaves about 2 to 15 ps of FF setup margin.
     - high
     - The lane target is taken on the capture flops, and the gated entries are balanced to
       them.
     - partition sign-off timing (func, FF), ``make signoff-scripts`` (read clocks)
   * - D3
     - A gate's enable must arrive ahead of the gate's own clock pin, which leads its flops by
       the gate and its subtree. Port-fed enables (the AR queue from ``axi_arvalid`` at 470 ps)
       and the staging and bank-write enables of the one-cycle grant loop had little setup
       margin before (top run 3 met by 10.6 ps after threshold swaps).
     - medium
     - Clock-gating setup is timed in every mode at both corners. A group whose enable comes
       from a port or from the grant loop keeps its multiplexer or takes a registered enable.
     - sign-off slack (gating)
   * - D4
     - The shift constraints hold ``scan_en`` at 1 by case analysis, and ``scan_en`` is every
       gate's test enable. OpenSTA passes no rising edge through a gate whose SE is held at 1,
       so the gated registers are untimed in shift in any OpenSTA session that reads those
       constraints.
     - high
     - The sign-off command times the gated registers itself. The project's flat timing in
       shift leaves ``scan_en`` free at the gates and holds it only at the scan flops' SE pins,
       and the integration notes say so for the hand-off constraints.
     - ``make signoff-scripts`` (flat timing, shift)
   * - D5
     - Flat core_clk skew had 32.9 ps of headroom (67.1 ps at SS, top run 2), and a gate stage
       that the trees leave unbalanced would use it up while the balance of mean arrivals
       hides it.
     - medium
     - The trees balance gated against free branches, and the flat clock figures are taken
       over every sink, gated or free.
     - ``make signoff-scripts`` (core clock)
   * - D6
     - The specification said that the gated groups are listed but gave no list, so the
       enables cannot be checked group by group.
     - low
     - The gated groups of each level are listed with their enables.
     - this specification, section Clock gates
   * - D7
     - With the functional enable at 0 an undriven ``scan_en`` makes every gate output unknown.
     - low
     - Every bench drives ``scan_en`` to 0 from time zero, and the four-state simulation checks
       every gate output after reset.
     - ``make xprop``
   * - D8
     - With the lane delay ahead of the multiplexer, shift hold at the 146 PHY capture flops'
       D pins still missed by 12.6 ps at SS and 16.7 ps at FF (partition run 15): the kit's
       scan flop checks hold on D with no condition on SE, and the capture flops trail the
       mean scan_clk arrival that the port budget counts from.
     - medium
     - In shift the PHY ports get one scan period and no hold check, as the resets do,
       because every scan flop takes SI there. The scan shift simulation drives every data
       input at random in every shift cycle.
     - partition sign-off (slack, constrained), ``make scan-sim``

