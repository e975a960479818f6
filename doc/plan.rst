Plan
====

The shadow view unit answers host reads in a window of the expander's address space with a
view of a CSR matrix held in DRAM. A dense read returns one row of the matrix with its zeros
filled in. A gather read returns ``x[col[k]]`` for the nonzeros of one row, packed in nonzero
order. The unit walks the row-pointer and column-index arrays itself, through four LPDDR5X
x16 channels at 8533 MT/s. Its ports, registers and view are specified in the Interface
manual, and the units of the top in Units of the top.

The design is taken to sign-off in ASAP7 at 1,067 MHz (core_clk period 0.937 ns) on two levels.

===================== ====================================================================
level                 contents
===================== ====================================================================
``svu_chan`` (x4)     one channel: capture of its two byte lanes on their read clocks, one
                      elastic buffer per lane, deskew, SEC-DED, tag match and the return
                      port, and the request queue of 16 to the channel's controller.
                      Hardened once and placed four times (``u_chan0`` to ``u_chan3``)
``svu_top``           AXI4 read subordinate, register file, row-pointer walker and pointer
                      cache, slot planner, tag table and request issue, reassembly, the line
                      buffer, the view readers and beat former, and all SRAMs
===================== ====================================================================

Clocks and modes
----------------

SDC clock names equal the source ports at each level. The partition's read clocks are
``rd_clk0`` and ``rd_clk1``.

===================== ========= ================================================ ================
clock                 period    registers                                        relation
===================== ========= ================================================ ================
``core_clk``          0.937 ns  all other registers                              main clock
``ch<c>_rd_clk<l>``   0.937 ns  capture and buffer write of lane ``l``           asynchronous
``apb_clk``           10 ns     register file                                    asynchronous
``scan_clk``          10 ns     all registers, in scan shift                     shift mode only
===================== ========= ================================================ ================

The read clocks come from the same source as core_clk with an unknown, drifting phase, and
are treated as asynchronous. Uncertainty is 28 ps for setup and 8 ps for hold on all
clocks. There are two modes. In ``func`` each clock root passes its functional clock. In
``shift`` (``test_mode`` = 1) a clock multiplexer behind ``svu_clk_mux`` at each root selects
``scan_clk``, which each level takes from its ``scan_clk`` pin.

Normal operation
----------------

Partition data path
^^^^^^^^^^^^^^^^^^^

=================== ========== =============================================================
stage               clock      function
=================== ========== =============================================================
capture             rd_clk     73-bit register per lane (valid, 64 DQ bits, 8 check bits)
buffer write        rd_clk     12 entries of 72 bits, write pointer in a cyclic Gray code of
                               24 states, sticky overflow, writer-seen peak
synchronizers       both       two stages for each Gray pointer, in both directions
pop and deskew      core_clk   pops both lanes in the same cycle once both hold a beat
SEC-DED             core_clk   one stage: syndrome, correction and detection per lane word,
                               byte interleave into one 128-bit beat
tag match           core_clk   head of the posted-tag queue (20) and beat index 0 to 3
return register     core_clk   drives ``ret_*``, which has no ready
=================== ========== =============================================================

The write sides of both lanes open through one enable from the core side, raised 8 core
cycles after reset while the PHY is idle. Both lanes therefore start on the same beat.

PHY capture window
^^^^^^^^^^^^^^^^^^

The PHY holds a lane's data valid from 60 ps to 450 ps after the rising edge of its read
clock at the partition pin. The capture flops take it on the rising edge that reaches them
after the lane's clock insertion ``L``, which must fall inside the window. In the SDC the
window is written from the previous edge (``-max 0.997`` = 0.937 + 0.060, ``-min 0.450``),
so the capture is an ordinary single-cycle check and needs no exception. Until the trees are
built the lane registers carry an ideal latency of 280 ps.

At SS, with about 30 ps of input path and the flop's setup and hold times of about 22 ps and
12 ps:

::

  setup margin = L - (60 + 30 + 22 + 28)  = L - 140 ps
  hold margin  = (450 + 30) - (L + 12 + 8) = 460 ps - L

=============================== ============ ============ ============
L at SS                         250 ps       320 ps       350 ps
=============================== ============ ============ ============
setup margin, SS                110 ps       180 ps       210 ps
hold margin, SS                 210 ps       140 ps       110 ps
L at FF (estimate, 0.6 of SS)   150 ps       190 ps       210 ps
setup margin, FF (estimate)     40 ps        80 ps        100 ps
=============================== ============ ============ ============

The FF tree is shorter while the window stays where the PHY quotes it. The FF setup margin
(about ``0.95 L_FF - 118`` ps, with a shorter input path and setup time) therefore sets the lower
end, and the SS hold margin and the insertion limit set the upper end.

The first full pass built its lane delay after the lane's test multiplexer, so the delay held
back scan_clk too. In shift mode the PHY inputs then needed hold buffers, which took the FF
setup margin of the functional window (-1.5 ps on two capture pins), and the lane target rose
to 330 ps for that shift hold, with a latest derated arrival at SS of 360 to 365 ps against
the limit of 350 ps (``runs/chan_first_pass.rst``, run 11). The delay now sits ahead of the
multiplexer, on the ``rd_clk`` input alone, and the lane insertion follows from the functional
window alone.

The routed trees of run 11 came to 0.57 of their SS insertion at FF. The latest derated arrival
at SS lay 9% above the lane's mean arrival (5% of late derate and the spread of the leaves), so
a latest arrival of at most 335 ps asks for a mean of at most 307 ps. The target is a mean
arrival of 300 ps at SS:

=============================================== ============
figure at the lane's target                     value
=============================================== ============
mean arrival ``L`` at SS                        300 ps
latest derated arrival at SS (1.09 ``L``)       327 ps (at most 335 ps)
setup margin at SS (0.95 ``L`` - 140 ps)        145 ps
hold margin at SS (460 ps - 1.09 ``L``)         133 ps
mean arrival at FF (0.57 ``L``)                 171 ps
setup margin at FF (0.95 ``L_FF`` - 118 ps)     44 ps
=============================================== ============

In shift mode the lane flops take scan_clk through the multiplexer and the lane's own tree,
without the delay, at about the insertion of the core tree, so shift paths between lane and
core registers need no hold chains and the PHY inputs need no shift-only hold buffers.


Beat latency
^^^^^^^^^^^^

A beat must reach ``ret_valid`` at most 12 core cycles after the rising edge of ``rd_clk``
that captures it on the later lane. The count from that edge, register by register:

=========================================== ======================== ======
step                                        register                 cycles
=========================================== ======================== ======
buffer write, next rd_clk edge              buffer entry, pointer    1
first synchronizer stage, next core edge    ``u_write_sync``         up to 1
second synchronizer stage                   ``u_write_sync``         1
pop                                         ``pop_words``            1
SEC-DED                                     ``check_data``           1
tag match                                   return register          1
total                                                                6
late resolution of a synchronizer                                    +1 = 7
lane lag or wander                                                   +1 = 8
bound                                                                12
=========================================== ======================== ======

The row for lane lag covers a beat that waits for the pointer of the other lane, or whose
read-clock period was stretched by wander. The partition bench checks each beat against 12
and prints the largest count as ``chan_latency_cycles``. Its runs gave 6 in the offsets run,
which has no wander, and at most 8 in the workload run.

Elastic-buffer depth
^^^^^^^^^^^^^^^^^^^^

The writer frees an entry only when the read pointer that popped it has come back through its
synchronizers. With one beat a cycle, the entries that the writer sees in use are the cycles
of that round trip, plus the terms that stretch it. The phases of the two crossings add up to
one cycle, because both clocks run at the same rate.

=============================================== ========= =======
term                                            cycles    entries
=============================================== ========= =======
write to the first core_clk stage (phase ``p``) ``p``
second stage, then pop                          2
back to the first rd_clk stage                  ``1 - p``
second stage, then full check at the next write 2
round trip                                      5         5
lag of the later lane, which holds the pop      1         6
wander across an edge                           1         7
late resolution, one in each direction          2         9
=============================================== ========= =======

The floor is 9. The buffer depth ``D`` is accepted from 6 to 12, and throughput does not
depend on it. Because the partition stays under the plan's 20,000 cells even at the top of
that range, ``D`` = 12, which leaves three entries above the floor. The first yosys synthesis
gives these generic counts:

======= ============ =======
``D``   cells        flops
======= ============ =======
6       6,122        2,291
9       8,075        2,727
12      8,871        3,159
======= ============ =======

Mapped to ASAP7 cells by the flow the partition has 19,441 cells at ``D`` = 12. No logic is
added to reach the estimate. The pointers step through the reflected Gray codes of the
indices 4 to 27, whose first and last codes differ in one bit, and the writer-seen peak is a
4-bit Gray count. The partition bench prints the largest ``stat_peak`` as ``eb_peak``. It was
6 in the offsets run (lane lag up to 0.99 cycle) and 7 in the workload run with wander. The
benches' synchronizers always resolve in time, and the last row of the table rests on the
derivation alone.

Posted tags
^^^^^^^^^^^

The controller keeps at most 16 tags posted and not returned, a line counting as returned
when its last beat has crossed the pins. A returned line still holds its tag until its beat 3
passes tag match. Between the pins and tag match there are at most 15 beats (capture, 12
buffer entries, pop and SEC-DED registers), and 15 beats in order hold the beat 3 of at most
4 lines.

::

  tag queue = 16 posted + 4 lines inside the partition = 20

A queue sized for the posted limit alone overflows, which the message model shows (see
Protocol models).

Top data path
^^^^^^^^^^^^^

An AR passes the AR queue (16) to the splitter, which checks it and cuts it into row jobs at
row-pitch boundaries and, in gather mode, at 8 beats. A burst that crosses a multiple of the
row pitch continues with the next row at beat 0. The walker looks up ``row_ptr[r]`` and
``row_ptr[r+1]`` in the pointer cache (64 lines of 16 pointers in two single-port macros
interleaved by word), reads a missing line, and also reads the next line when the row lies
in the upper half of its line. The planner turns each job into work records and allocates
their slots one a cycle in record order. A record goes on only when it holds all its slots,
which lets the oldest record always finish. A dense record holds at most 4 index and 4 value
lines. A gather record covers at most 8 beats, or 64 nonzeros, and so holds at most 5 index
slots and 4 output slots.

Request issue sends one request a cycle, pointer reads first, then line reads in planner order,
then x reads in view order, each only while its partition's ``req_ready`` is high. Each
channel owns 32 tags (``32c`` to ``32c + 31``). A tag is free again only after beat 3 of its
line has been looked up in the tag table.

Bank writes and staging
^^^^^^^^^^^^^^^^^^^^^^^

In core cycle ``t`` channel ``c`` may write only bank pair ``(t + c) mod 4``, so the four
channels never meet on a bank. Value lines store word ``w`` in bank ``w``, index lines in bank
``(w + 4) mod 8``, and a gather element is written with a 32-bit mask into the word of its
output lane. Each channel stages its writes in four queues, one per bank pair, each of depth 2.

The depth of 2 follows from three facts. Each pair gets at most one write per line, because a
value or index line writes each pair once and an x line writes only the beat that holds its
element. Lines never interleave on a channel. A pair drains once every four cycles. A write
therefore waits behind at most the write of the previous line to the same pair. The pipeline
model confirms depth 2 and shows that depth 1 loses a beat. Its traces start with a value
line whose beats each arrive just after their pair's turn, followed on the same channel by an
index line whose beat 0 goes to pair 2, or by an x line whose element lies in beat 0 on
pair 1.

The queues of a channel keep their writes in one store of four entries. An assertion in
``svu_stage`` checks in each bench run that a write always finds a free entry. The pipeline
model keeps separate queues and does not cover the shared store.

Line-buffer reads
^^^^^^^^^^^^^^^^^

A slot is read only in a cycle after its registered fill state shows it written, and a read
never meets the write of its word. From filled lines the view delivers one 256-bit beat a
cycle in both modes.

* Gather. Output lane ``e`` lies in bank ``e / 2``, and an output beat (half a slot) is four
  banks read in one cycle.
* Dense. The value and index words of the same nonzeros lie four banks apart. Each of the two
  readers reads up to four words a cycle in order into its register FIFO, and stops at the
  first word whose bank is taken. The two streams therefore settle into step, each reading
  four words (eight nonzeros) a cycle from its four banks. The beat former takes one
  half-line (up to eight nonzeros) a cycle, and a beat without nonzeros costs no read. A
  row whose ``row_ptr[r]`` is not a multiple of 8 spans one half-line more than its beats,
  so it takes one cycle more than its beats. Rows that start on a multiple of 8 follow each
  other without a gap. Within one burst the output buffers hide the extra cycle after a
  stall.

Bank reads go to the gather output reader first, then the value reader, then the index reader.

Throughput
^^^^^^^^^^

The figures in this section are estimates from the arithmetic below. The workload run
measures 1.061 cycles a beat in dense mode and 6.086 in gather mode (top bench
``+test=workload``).

A gather row needs its index lines and then its x lines, two DRAM round trips in series. A
round trip is the controller's latency of up to 100 core cycles plus about 25 cycles in the
unit (issue, request queue, the partition's return path and the staging). A row takes about
250 cycles plus one cycle per nonzero for issuing its x reads. The goal must also hold where a
row gives few beats with data. For rows of 16 nonzeros with only their 2 data beats counted:

::

  rows in flight = (250 + 16) / (12 cycles x 2 beats) = 11.1, so 12
  slots          = 12 rows x (5 + 4) = 108 of 128
  tags a channel = request rate x latency = 0.25 a cycle x 125 cycles = 31 of 32

Twelve rows also fit the AR queue of 16. In the workload below each row is a burst of 8
beats, and the limit is request issue instead. A row of ``n`` nonzeros costs ``n`` x reads
and about ``(n + 15) / 16`` index lines, and the four channels return one line a cycle
between them, the same rate as issue.

::

  gather, mean n = 40:  (40 + 3.4) requests / 8 beats = 5.4 cycles a beat  (goal 12.0)

A dense row of 128 beats needs about 7 line reads, and a dense record holds at most 8 slots,
so 16 records fit the line buffer. Later rows fill while earlier ones stream, and only the
first row's two round trips are exposed.

::

  tags a channel = 7 reads / 128 cycles x 125 cycles / 4 channels = 1.7 of 32
  dense          = (4,096 beats + about 300 cycles) / 4,096 beats = 1.07 cycles a beat  (goal 2.0)

Workload
^^^^^^^^

The throughput workload is fixed here, before its first measurement.

==================== =====================================================================
item                 setting
==================== =====================================================================
matrix               256 rows, 1,024 columns, row lengths uniform from 16 to 64 nonzeros,
                     columns random and strictly increasing in each row
dense                region 0, pitch 4 KiB (128 beats a row), one AR per row with
                     ``arlen`` 127, rows 0 to 31
gather               region 1, pitch 256 B (8 beats a row), one AR per row with ``arlen``
                     7, rows 0 to 255
host                 up to 16 ARs outstanding, ``rready`` high
controllers          ``ctl_req_ready`` high, latency uniform from 60 to 100 core cycles,
                     lines returned out of order
figure               core cycles from the first AR handshake to the last R beat, over the
                     number of R beats (``dense_cycles_per_beat``, ``gather_cycles_per_beat``)
goal                 at most 2.0 (dense) and 12.0 (gather)
==================== =====================================================================

Clocking
--------

core_clk
^^^^^^^^

core_clk is balanced through the hierarchy. The figures are budgets; the built trees are
measured in the run records.

=============================================== ===============================
segment                                         budget
=============================================== ===============================
top tree, root mux to the partitions' pins      at most 300 ps
partition tree, pin to flops                    about 235 ps
top flops and SRAM clock pins                   balanced with the partitions' flops
insertion at each flop and SRAM                 below 580 ps (limit 600 ps)
skew, flat across both levels                   below 100 ps (limit 100 ps)
=============================================== ===============================

core_clk enters the top on the south edge, in the channel between ``u_chan1`` and
``u_chan2``, and each partition on the middle of its north edge.

Read clocks
^^^^^^^^^^^

Each read clock enters its partition in the middle of its lane on the south edge, with the
top's port directly below, so the top adds no tree. The lane's tree serves its capture and
buffer-write registers, its reset synchronizer and the synchronizers of the read pointer and
the enable.

=============================================== ===============================
figure                                          budget
=============================================== ===============================
insertion from the partition pin                300 ps mean at SS, latest
                                                derated 335 ps (limit 350 ps)
skew within a lane                              plan 60 ps (limit 80 ps)
=============================================== ===============================

Clock gates
^^^^^^^^^^^

Every register group of 16 bits or more that loads under one enable is clocked through a clock
gate, at both levels. Such a group then loads on every edge of its gated clock and needs no
enable multiplexer, and its clock pins stay still while it holds. Groups of fewer than 16
bits keep their multiplexer, because each gate is a branch of the tree that must be balanced,
and a small group saves less clock power than the gate's latch and branch take.

The gate is ``svu_clk_gate``, a wrapper over the kit's integrated clock gate
(``ICGx2_ASAP7_75t_L``, a latch that is open while the clock is low, followed by an AND). Its
enable comes from logic of the gate's own clock domain and is timed as a clock-gating setup
check at the gate's latch, so it must settle before the rising edge. Its test enable is
``scan_en``. In shift every gate is therefore open and the chains shift through every flop,
while in the capture cycle (``scan_en`` low) each gate follows its functional enable. A gated
group with a synchronous reset has the reset condition in its enable. Every enable comes from
registers that reset clears, so no gate output is unknown after reset.

Each elastic-buffer entry has its own gate on the lane's read clock, after the lane's test
multiplexer. The trees balance the gated branches against the free ones within the skew
budgets of core_clk and of each lane. The gated groups of each level are listed below.

Partition groups
~~~~~~~~~~~~~~~~

Each gate's test enable is ``scan_en``, and ``rst`` is the domain's synchronous reset
(``rd_rst[l]`` in a lane, else the core reset), so every gate is open in reset and every
enable is known after it. The partition has 41 gates (``g_entry[i].u_gate``,
``u_pop_gate``, ``g_request[i].u_gate``, ``u_output_gate``) over 2,400 of its 3,159 flops.

================================= ======================== ======= ======================= ======================
group                             module                   bits    clock                   enable
================================= ======================== ======= ======================= ======================
``entries[i]``, i = 0 to 11       ``svu_chan_lane_write``, 72 each ``rd_clk<l>`` after the ``rst | (write &``
                                  one per lane                     lane's test multiplexer ``(write_addr == i))``
``pop_words``                     ``svu_chan_deskew``      144     core_clk                ``rst | pop``
``requests[i]``, i = 0 to 14      ``svu_chan_request``     33 each core_clk                ``rst | (push &``
                                                                                           ``(write_slot == i))``
``ctl_req_addr``, ``ctl_req_tag`` ``svu_chan_request``     33      core_clk                ``rst | load``
================================= ======================== ======= ======================= ======================

=============================================== ============================================
group                                           keeps its multiplexer, or has none, because
=============================================== ============================================
``write_addr``, ``write_index``, ``write_gray`` 14 bits under ``write`` (lane write pointer)
``peak``, ``peak_gray``, ``overflow``           8 bits and 1 bit (lane write side)
``read_addr``, ``read_index``, ``read_gray``    14 bits under ``pop`` (lane read pointer)
``tags[i]``, i = 0 to 19                        7 bits an entry, each entry under its own
                                                enable (tag queue)
tag and request queue slots, ``count``          5 bits or fewer each
``beat_count``, ``ctl_req_valid``               2 bits and 1 bit
``startup``, ``enable``, ``started``            3 bits and fewer (``svu_chan_control``)
``wait_count``, ``underflow``                   2 bits and 1 bit (``svu_chan_deskew``)
``capture_valid``, ``capture_word``             load every cycle: no enable
check stage, return register                    load every cycle: no enable (``check_*``,
                                                ``corrected``, ``uncorrectable``, ``ret_*``,
                                                ``untagged``, ``tag_lost``)
posted tag, ``stored``, ``req_ready``           load every cycle: no enable
read-side ``peak``, synchronizers               load every cycle: no enable
=============================================== ============================================

Top groups
~~~~~~~~~~

Each unit of the top that holds a gate takes ``scan_en`` from the top's port for the gates'
test enable, and ``rst`` is the domain's synchronous reset (``core_rst``, or ``apb_rst`` in
``svu_regfile``). The top has 562 gates over 24,032 of its 26,169 flops (generic yosys
synthesis of the RTL).

Most groups load under the enable that their multiplexer had. Four kinds depart from that:

* Pipeline stages whose contents are read only with their valid load under that valid: the
  arrival and lookup registers of ``svu_stage``, the bank write registers of
  ``svu_reassembly`` and the issue and data stages of ``svu_view_stream``.
* The event counters of ``svu_core_regs`` load only on their pulse.
* The fill state has one gate a slot for its four pairs. Up to four channels write pairs of
  one slot in a cycle, so each pair keeps its own write select behind the gate.
* The planner's clamp states load ``chunk_low`` and ``chunk_high`` whether or not the bound
  moves, so those gates open on the state alone.

A one-hot enable decoded from an index is written with its valid as a select
(``valid ? 1 << index : 0``), so that an index that no write has set yet leaves no enable
unknown in four-state simulation.

============================================= ==================== =============== ======== =======================
group                                         module               bits            clock    enable
============================================= ==================== =============== ======== =======================
``queue_*[i]``, i = 0 to 15                   ``svu_axi_sub``      50 each         core_clk ``ar_push &``
                                                                                            ``(write_ptr == i)``
``slot_data[i]``, i = 0, 1                    ``svu_axi_sub``      256 each        core_clk ``beat_take &``
                                                                                            ``(fill_slot == i)``
``head_*``                                    ``svu_splitter``     44              core_clk ``ar_ready &``
                                                                                            ``ar_valid``
``prep_*``                                    ``svu_splitter``     94              core_clk ``head_go``
``start_*``                                   ``svu_splitter``     106             core_clk ``prep_go``
``cut_*`` burst fields                        ``svu_splitter``     32              core_clk ``start_go``
``cut_row``, ``cut_excess``                   ``svu_splitter``     44              core_clk ``start_go |``
                                                                                            ``(cut_emit &``
                                                                                            ``take_row)``
``cut_beat``, ``cut_left``, ``cut_remaining`` ``svu_splitter``     30              core_clk ``start_go |``
                                                                                            ``cut_emit``
``job``, ``job_first``                        ``svu_splitter``     50              core_clk ``out_free &``
                                                                                            ``(spare_valid |``
                                                                                            ``cut_emit)``
``spare_job``, ``spare_first``                ``svu_splitter``     50              core_clk ``~out_free &``
                                                                                            ``cut_emit``
``num_rows[n]`` to ``x_base[n]``, 6 a region  ``svu_regfile``      24 or 28        apb_clk  ``rst`` or a write of
                                                                                            the field while the
                                                                                            region is disabled
``prdata``                                    ``svu_regfile``      32              apb_clk  ``rst`` or an answer
``*_count[c]``, 4 a channel                   ``svu_core_regs``    16 each         core_clk ``rst`` or the
                                                                                            counter's pulse
``reg_data``                                  ``svu_core_regs``    32              core_clk ``req_seen &``
                                                                                            ``~reg_ack``
``desc[n]`` fields, n = 0 to 3                ``svu_desc_copy``    165 each        core_clk ``take_copy``
``waiting_job``, ``waiting_first``            ``svu_walker``       50              core_clk ``job_valid &``
                                                                                            ``job_ready``
``current_*``, ``look_*``, ``read_address``   ``svu_walker``       120             core_clk ``load_current``
``reading_*``                                 ``svu_walker``       28              core_clk ``read_valid``
``walk_*``                                    ``svu_walker``       90              core_clk ``reading | emit``
``beat_data[e][b]``, e = 0, 1, b = 0 to 3     ``svu_ptr_cache``    128 each        core_clk ``beat_arrival[e] &``
                                                                                            ``(arrival_index[e]``
                                                                                            ``== b)``
``write_*`` (fill write register)             ``svu_ptr_cache``    137             core_clk ``|beat_ready``
``fetch_active_*[e]``, e = 0, 1               ``svu_ptr_cache``    24 each         core_clk ``fetch_valid &``
                                                                                            ``(fetch_entry``
                                                                                            ``== e)``
``line_tag[l]``, l = 0 to 63                  ``svu_ptr_cache``    16 each         core_clk ``fill_done &``
                                                                                            ``(fill_done_line``
                                                                                            ``== l)``
``row_*``                                     ``svu_planner``      59              core_clk ``accept``
``chunk_low``                                 ``svu_planner``      33              core_clk ``accept``, low clamp
                                                                                            state, count state
                                                                                            without ``chunk_valid``
``chunk_high``                                ``svu_planner``      33              core_clk ``accept`` but of a
                                                                                            gather row, high and
                                                                                            high clamp states
``chunk_work``, its counts and lines          ``svu_planner``      152             core_clk count state without
                                                                                            ``chunk_valid``
``record`` fields, both counts                ``svu_planner``      96              core_clk ``load_record``
``idx_slot``, ``index_line``, ``index_done``  ``svu_planner``      66              core_clk ``load_record |``
                                                                                            ``(allocate &``
                                                                                            ``index_step)``
``data_slot``, ``value_line``, ``data_done``  ``svu_planner``      59              core_clk ``load_record |``
                                                                                            ``(allocate &``
                                                                                            ``~index_step)``
``work``                                      ``svu_planner``      153             core_clk ``hand_over | finish``
``u_fetch_queue`` entries, 2                  ``svu_ptr_cache``    34 each         core_clk ``push &``
                                                                                            ``(write_pointer``
                                                                                            ``== i)``
``u_line_queue`` entries, 4                   ``svu_planner``      37 each         core_clk the same
``u_request_queue`` entries, 2 a channel      ``svu_req_issue``    31 each         core_clk the same
``entries[i]``, 32 a channel                  ``svu_tag_table``    17 each         core_clk ``write_valid[c] &``
                                                                                            ``(write_index[c]``
                                                                                            ``== i)``
``arrival_*``                                 ``svu_stage``,       138             core_clk ``ret_valid``
                                              one a channel
``lookup_*``                                  ``svu_stage``        155             core_clk ``arrival_valid``
``entry[i]``, i = 0 to 3                      ``svu_stage``        140 each        core_clk ``store & grant[i]``
``write_*`` of pair p but quarter and high    ``svu_reassembly``   153 a pair      core_clk the send valid of
                                                                                            the pair's channel
``fill_count[s]``, ``fill_poison[s]``, 128    ``svu_fill_state``   16 each         core_clk ``rst | clear[s]``, or
                                                                                            ``hit[p][s]`` of any
                                                                                            pair
``held``                                      ``svu_view``         153             core_clk ``work_valid &``
                                                                                            ``work_ready``
``check_line``                                ``svu_view_stream``, 17              core_clk ``expand_take``
                                              index and value
``hold_line``                                 ``svu_view_stream``  17              core_clk ``hold_load``
``queue[i]``, i = 0 to 2                      ``svu_view_stream``  39 each         core_clk a move into the
                                                                                            entry, or a partial
                                                                                            grant at the head
``issue_*``                                   ``svu_view_stream``  27              core_clk ``granted``
``data_*``                                    ``svu_view_stream``  27              core_clk ``issue_valid``
``u_records`` entries, 2                      ``svu_view_stream``  48 each         core_clk ``push &``
                                                                                            ``(write_ptr == i)``
``u_words`` rows, 4 lanes of 4 entries        ``svu_view_stream``  69 (index) or   core_clk ``write_lane[lane]``
                                                                   65 (value) each          ``& (write_ptr ==``
                                                                                            ``entry)``
``stage_*``                                   ``svu_idx_reader``   109             core_clk ``pick``
``add_*``                                     ``svu_idx_reader``   58              core_clk ``stage_done &``
                                                                                            ``stage_send``
``u_records`` entries, 4                      ``svu_idx_reader``   42 each         core_clk ``push &``
                                                                                            ``(write_ptr == i)``
``u_requests`` entries, 3                     ``svu_idx_reader``   43 each         core_clk the same
``next_*``                                    ``svu_gather_out``   19              core_clk ``next_take``
``wait_*`` but the sampled counts             ``svu_gather_out``   19              core_clk ``wait_load``
``u_records`` entries, 16                     ``svu_gather_out``   47 each         core_clk ``push &``
                                                                                            ``(write_ptr == i)``
``u_beats`` entries, 5                        ``svu_gather_out``   258 each        core_clk the same
``beat_*`` (R beat register)                  ``svu_view_out``     260             core_clk ``take``
``u_rows`` entries, 4                         ``svu_beat_former``  27 each         core_clk ``push &``
                                                                                            ``(write_ptr == i)``
``u_beats`` entries, 2                        ``svu_beat_former``  258 each        core_clk the same
``next_*``                                    ``svu_beat_former``  49              core_clk ``row_pop``
``open_first_beat`` to ``open_num_cols``      ``svu_beat_former``  48              core_clk ``next_take``
compare stage                                 ``svu_beat_former``  543             core_clk ``compare_load``
rank stage                                    ``svu_beat_former``  490             core_clk ``rank_load``
place stage                                   ``svu_beat_former``  488             core_clk ``place_load``
``waiting[i]``, i = 0, 1                      ``svu_beat_former``  475 each        core_clk ``incoming &``
                                                                                            ``(write_slot == i)``
``open_data[lane]``, lane = 0 to 7            ``svu_beat_former``  32 each         core_clk ``step &``
                                                                                            (``first_hit[lane]``
                                                                                            in a merge, else
                                                                                            ``segment_open``)
============================================= ==================== =============== ======== =======================

============================================================= ===========================================
group                                                         keeps its multiplexer, or has none, because
============================================================= ===========================================
``write_ptr``, ``done_ptr``, ``split_ptr``, ``beat_ptr``      5 bits each (``svu_axi_sub``)
``beat_count``                                                8 bits under ``beat_take``
``slot_id``, ``slot_resp``, ``slot_last``                     9 bits a slot, each with its reset
``held``, slot selects, ``axi_rvalid``, ``axi_arready``       2 bits and fewer
``*_valid`` of the splitter's stages, ``cut_first``           1 bit each
``enable``, ``gather``, ``pitch_log2`` of a region            6 bits under a write of ``CTRL``
APB handshake (``active`` to ``core_addr``)                   5 bits and fewer
``peak``, ``*_pulse``, ``overflow``, ``underflow``            load every cycle: no enable
``ready_count``, ``core_up``, ``core_ready``                  4 bits and fewer
``jobs_in_flight``                                            13 bits a region
``cache_clear``, ``desc[n].valid``                            1 bit each
``present``, ``pending``, ``busy`` (walker)                   load every cycle: no enable
walker flags (``waiting_valid`` to ``walk_valid``)            1 bit each
``line_valid``                                                1 bit a line, each under its own enable
``beat_arrived``, ``beats_written``, ``fetch_active*``        4 bits and fewer (pointer cache)
``bound_state``, ``chunk_first``, ``chunk_last``              3 bits and fewer
planner flags (``chunk_valid`` to ``work_valid``)             1 bit each
``unresolved``, ``earlier``, ``row_stopped`` (planner)        5 bits and fewer
``slot_alloc``                                                load every cycle: no enable
free lists (``released`` to ``head_valid``)                   load every cycle: no enable
FIFO pointers and counts                                      5 bits and fewer each
``entry[i]`` of the job FIFO (``svu_view_out``)               14 bits an entry
``svu_reasm_queue`` entries                                   2 bits an entry
``send_index``, ``busy``, stage valids                        4 bits and fewer (``svu_stage``)
``turn``, ``write_quarter``, ``write_high``                   load every cycle: no enable
``bank_ren``, ``bank_raddr``                                  load every cycle: no enable (7 bits
                                                              a bank)
``slot_free``                                                 load every cycle: no enable
``line_index``, ``hold_poison``, window flags                 4 bits and fewer (``svu_view_stream``)
``free_slot`` (streams and gather output)                     load every cycle: no enable
``lead``, ``allowed``                                         5 bits and fewer (``svu_val_reader``)
``element_ptr``, ``element_index``, ``stop_index``            9 bits and fewer (``svu_idx_reader``)
``stopped``, ``part_error``                                   1 bit each
``wait_count_low``, ``wait_count_high``, ``wait_poison``      8 bits
``claim_*`` (gather output)                                   15 bits under ``issue``
``read_*``, ``data_*`` (gather output)                        8 bits each, load every cycle
``head_*``, ``zero_left`` (``svu_view_out``)                  14 bits
``cursor``, ``stopped``                                       13 bits
``placed_last``, ``last_beat``, ``open_beat``, ``error_from`` 12 bits each, each under its own
                                                              enable
``next_beat``, ``at_last``                                    13 bits
``open_lanes``, ``open_error``                                9 bits
assembly flags and ``segment_ptr``                            4 bits and fewer (``svu_beat_former``)
``record_taken``, ``record_done``, ``record_stopped``         4 bits and fewer (``svu_beat_former``)
``u_records`` entries (``svu_beat_former``)                   4 bits an entry
synchronizers                                                 load every cycle: no enable
============================================================= ===========================================

The enables that settle latest come from ports or from long decisions. ``axi_arvalid``
reaches the AR queue's gates up to 470 ps into the cycle (its port budget), and the
partition's ``ret_valid`` reaches the arrival register's gate up to 468.5 ps into it. The
request-queue and tag-table gates open on the issue choice (``push``), the window queue's on
the bank grant and the open-beat lanes of the beat former on the assembly step. These are
the clock-gating checks to watch.

Crossings
^^^^^^^^^

Only the signals below cross between clocks. Paths between core_clk and the read clocks, and
between core_clk and apb_clk, get one core period with ``set_max_delay -ignore_clock_latency``
and no hold check, except the Gray pointers, which get 150 ps.

=========================================== ============== ========= ================================
signal                                      direction      width     bound
=========================================== ============== ========= ================================
write pointer, per lane                     rd to core     5, Gray   150 ps a bit, two stages
read pointer, per lane                      core to rd     5, Gray   150 ps a bit, two stages
writer-seen peak, per lane                  rd to core     4, Gray   150 ps a bit, two stages
write enable, per lane                      core to rd     1         937 ps, two stages
enable acknowledge (``open``), per lane     rd to core     1         937 ps, two stages
overflow flag, per lane                     rd to core     1         937 ps, two stages
buffer entries, read under the pointers     rd to core     72 x 12   937 ps, read only after the
                                                                     write pointer has crossed
APB request and address                     apb to core    1 + 5     937 ps, two stages on the
                                                                     request
acknowledge and read data                   core to apb    1 + 32    937 ps, two stages on the
                                                                     acknowledge, data held
core-up flag                                core to apb    1         937 ps, two stages
region enables                              apb to core    4         937 ps, two stages
descriptor fields                           apb to core    per field 937 ps, taken only under the
                                                                     synchronized enable
``core_rst_n``                              to core, rd    1         reset synchronizers, 937 ps
``apb_rst_n``                               to apb, core   1         reset synchronizers, 937 ps
=========================================== ============== ========= ================================

The descriptor fields need no synchronizer of their own, because a descriptor can be written
only while its region is disabled and the core copies it only while the synchronized enable is
high.

Gray pointers
^^^^^^^^^^^^^

The bits of a Gray pointer must reach their first synchronizer flop at most 250 ps apart,
from launch, at both corners.

::

  bit-to-bit skew <= path limit + launching tree skew
                   = 150 ps (set_max_delay on each bit) + 100 ps (core_clk) = 250 ps
  read clock side:   150 ps + 80 ps = 230 ps

The synchronizers are placed beside the pointer registers that they sample, above the lane's
write side.

Floorplan and power
-------------------

Partition
^^^^^^^^^

The partition is a rectangle of about 1:2 at 58% utilization, counted as standard cells over
the core area, on M1 to M6. The south edge carries lane 0 on the west, the controller ports in
the middle and lane 1 on the east, each lane in the PHY's bit order with its ``rd_clk`` pin in
the middle. Each lane's capture and buffer-write flops sit above its pins, with the core-side
read, deskew, SEC-DED and tag match above them. The request queue takes the middle column
between the lanes. The north edge carries core_clk in its middle, the top's request port, the
status and return ports, resets and scan.

Top
^^^

The four partitions stand in a row on the south edge, ``u_chan0`` to ``u_chan3`` from west to
east, with channels of 10.8 um (at most 12 um) that take repeaters only. A band of 21.6 um
above them holds each channel's staging over its partition and the bank write registers.
Above the band the eight line-buffer banks stand in one row, mirrored in pairs so that each
pair shares a pin channel, with the pointer-cache pair at the west end beside the walker. The
row and the pair are centred together, because with the gated partitions the block is too
narrow to centre the banks alone. No macro is rotated. The tag table, request issue and view logic lie north of the macros, the
AXI ports on the north edge and APB, resets and scan on the west edge. Three groups of chain
ports stand elsewhere, near their flops: each of the top's eight chains ends at the north edge
above its stripe, where its ``scan_out`` leaves, and the chains of ``u_chan2`` and ``u_chan3``
enter and leave on the east edge just above the partitions. Utilization counts
standard cells, SRAMs and partitions over the core area, at 52% on the final database. The
floorplan is sized at 48%, because the tree's, repair's and hold buffers added 4.1 points in
top run 6. The top routes on M2 to M7,
and 56 of every 168 M7 tracks lie under obstructions, keeping a third free for the chip's
routes.

Sizes
^^^^^

=========================== ================================ ===========================================
figure                      ``svu_chan``                     ``svu_top``
=========================== ================================ ===========================================
plan estimate               20,000 cells                     18,000 cells
first pass, synthesis       19,441 cells (3,159 flops)       152,056 cells (26,162 flops)
clock gates, synthesis      11,138 cells (3,159 flops,       110,503 cells (26,162 flops, 562 gates),
                            41 gates)                        plus 4 partitions and 10 SRAMs
die                         45.36 x 88.56 um (limit          216.05 x 361.80 um (limit 91,500 um2)
                            4,925 um2)
core                        43.20 x 86.40 um                 213.89 x 359.64 um
=========================== ================================ ===========================================

The outlines are those of partition run 17 and top run 7.

The first pass's counts come from partition run 11 and top run 3, and the gated counts from the
flow's synthesis of the RTL with clock gates (partition run 16 and top run 4, ``runs/closure_pass.rst``).
Utilization follows the definitions above: standard cells over the core at the partition, and
standard cells, SRAMs and partitions over the core at the top. The partition's core is sized for
58% on the final database: the synthesized cells take 50% of it, because a probe of the
partition's chain change grew its cells 1.147 times from synthesis to the final database
(``runs/closure_pass.rst``). The top's width is set by four
partitions and three channels (4 x 45.36 + 3 x 10.8 um, and one site to spare), and its height by
its cell area at 48%, because top run 6 grew from 50.2% at placement to 54.3% on its final
database. Partition run 17 ended at 57.2% and top run 7 at 51.97%.

The gates took out the enable multiplexer of every gated flop, 43% of the partition's cells and
27% of the top's. The top stays far above the plan's estimate of 18,000 cells, because the
plan's structures (fill state, beat former, tag table, queues) are flops, 26,162 of them, and
the kit has no enable flop for the groups under 16 bits. No function is cut and nothing is added
to reach a size.

============== ======================= ===== ================ ========================
role           macro                   count size (um)        wrapper
============== ======================= ===== ================ ========================
line buffer    ``fakeregfile_128x64``  8     8.36 x 33.6      ``svu_sram_2p128x64``
pointer cache  ``fakeram_256x64``      2     16.72 x 42.0     ``svu_sram_1p256x64``
============== ======================= ===== ================ ========================

Both macros have a typical view only. Their timing arcs carry a 10% derate, and all figures
that rest on them are estimates.

Power
^^^^^

Static IR drop is shared out between the levels, because their drops add: 1% in the
partition and 2% at the top, 3% in all. SLVT cells are used only where a path needs them, at
most 35% of the cells at each level. For IR analysis each 128x64 macro takes 2.0 mW and each
256x64 macro 2.5 mW.

======== ================================================================================
level    grid
======== ================================================================================
chan     M1 and M2 rails, M5 and M6 straps at 5.4 um pitch, supply pins on the M6 straps
top      the same rails and straps, M7 straps in the free two thirds of the M7 tracks
         joining the partitions' M6 pins, M5 straps at 2.16 um over the SRAMs' M4 pins
======== ================================================================================

Implementation
--------------

Stages
^^^^^^

Both levels are built by OpenROAD-flow-scripts with the project's hooks. Each stage is a make
target that reruns when the content of its inputs changes, and saves its database.

================= ========================= ==============================================================
stage             targets                   the project's part
================= ========================= ==============================================================
synthesis         ``chan-synth``,           LVT, RVT and SLVT, no adder map, no ABC buffering; the top reads
                  ``top-synth``             the partition's Liberty view for its ports
floorplan         ``chan-floorplan``,       scan flops swapped in by odb, die and core from the
                  ``top-floorplan``         utilization, pins in PHY bit order, macro rows, M7 obstructions,
                                            power grid
placement         ``chan-place``,           chains stitched by location after global placement, flow checks
                  ``top-place``             of constraints, macros and supplies
clock tree        ``chan-cts``, ``top-cts`` delay buffers ahead of each root to its target insertion, port
                                            buffers on the chain ends, timing repair on the constraints read
                                            again, a hold mend pass
routing           ``chan-route``,           global route judged for overflow and timing before detailed
                  ``top-global-route``,     route, then fill
                  ``top-route``
final             ``chan-final``,           final report with each corner's extraction read by
                  ``top-final``             ``read_spef -corner``, GDS
views             ``chan-views``            partition LEF abstract and Liberty, one corner a session, from
                                            constraints without drivers
================= ========================= ==============================================================

The top is synthesized, placed and routed on the views of the routed partition. The placed
partition's abstract has the same outline and pins, but its obstructions on the threshold
implant layers differ from the routed one (12 differences in top run 6), and sign-off compares
the top's floorplan with the abstract that it reads.

Partition trees
^^^^^^^^^^^^^^^

The stock tree of a lane reaches its registers in about 250 ps at SS, short of the PHY
window's aim. Buffers are therefore put on the lane's ``rd_clk`` input, ahead of its test
multiplexer, one at a time, until the mean arrival at SS lies within 10 ps of its target:
300 ps for each read clock. core_clk's buffers go ahead of its tree's root to 200 ps. In shift
mode scan_clk reaches every register through its domain's multiplexer without the lane delay,
so the lane and core registers take it at about the same insertion.

Top tree
^^^^^^^^

core_clk's root multiplexer is placed where core_clk enters, in the channel between
``u_chan1`` and ``u_chan2``. The tree builder puts every macro and every clock gate on one
macro tree and balances it as a whole, so with the partitions on it the gated flops came out
at 638 ps (top run 4). The partitions' and SRAMs' clock pins are therefore held off the net
while the tree is built. The builder then makes a macro tree of the clock gates alone, a
register tree of the flops without a gate, and a subtree below each gate. Its own delay
buffers, which it sets from an estimate of the gated subtrees, are removed. The tree is then
balanced by hand, at SS, on the mean arrival of each group of flops:

=============================== ==========================================================
group                           balance
=============================== ==========================================================
gated flops, one group a gate   a chain of small buffers ahead of the gate's clock pin,
                                until the group's mean lies within half a buffer of the
                                target
flops without a gate, SRAMs     buffers after the register tree's root; each SRAM clock pin
                                is joined to the nearest leaf of the register tree that
                                clocks no other SRAM
partitions                      a buffer of their own on the multiplexer's output, a
                                repeater halfway to each pair of partitions and a strong
                                buffer between the pair's pins, with a chain ahead of it;
                                a partition's flops are its pin's arrival plus the view's
                                pin-to-flop latency
partitions' ``scan_clk`` pins   a copy of the partitions' feed from the ``scan_clk`` port,
                                with a chain ahead of each pair's buffer, where needed, that brings the
                                pins to the arrival of scan_clk at the ``core_clk`` pins,
                                less the partition's scan-entry lead
=============================== ==========================================================

Inside the partition, scan_clk passes an input buffer and the scan side of the root multiplexer,
which is 112 ps longer at SS than the ``core_clk`` pin's way into the same multiplexer (367.0 to
369.6 against 255.4 to 256.0 ps from the pin to the mean flop, in the flat sessions on partition
run 17 within top run 7). Top run 7
brought the two pins together, so in shift the partitions' flops took scan_clk 125 to 135 ps after
the mean of the top's flops at SS and the partitions' chain heads missed hold. From top run 8 the
``scan_clk`` pins are aimed 112 ps ahead of the ``core_clk`` pins.

The target is the later of two figures: the mean of the deepest gated groups, less 30 ps, so
that the five gather-queue and two beat-former groups of 258 to 482 flops need no chain, and
the partitions' flops as the shortest feed reaches them.

Hold repair and test mode
^^^^^^^^^^^^^^^^^^^^^^^^^

Placement reads the functional constraints, in which ``test_mode`` and ``scan_en`` are held at
0. From the clock tree on, the flow reads its own constraints (``svu_chan.flow.sdc`` and
``svu_top.flow.sdc``), which leave both pins free and add scan_clk with the shift mode's port
budgets, so that timing repair fixes hold on shift paths too. The sign-off modes hold the pins
by case analysis. Hold misses that repair leaves (RSZ-0064) are buffered at their pins by a
mend pass, and where the pin's setup is tight, at its driver's input. From top run 8 the repair
after global route gives the top's registers behind the partitions' outputs 6 ps more hold
uncertainty, because the partition's view gives those outputs' clock-to-output about 6 ps later
at FF than the flat netlists.

Hand-off views
^^^^^^^^^^^^^^

``make chan-views`` writes the partition's abstract (``svu_chan.lef``), its Liberty view at
each corner, its netlist, its SPEF at each corner and its constraints of both modes. Each
Liberty view is written in an OpenROAD session of its own, with only that corner loaded, on
the routed tree and that corner's extraction, from the functional constraints without driving
cells. With several corners loaded the fast view would take the slow clock-to-output, and a
driving cell on the clock port would be folded into every arc.

Port budgets, drivers and loads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each port's driver and load model what lies outside it. Timing views of the partition are
written without drivers, because the view writer would fold the clock driver into each arc.

================================================== ========== ======= =====
top ports                                          budget     driver  load
================================================== ========== ======= =====
``axi_ar*``, ``axi_rready``                        470 ps     BUFx4
``axi_arready``, ``axi_r*`` outputs                470 ps             6 fF
``apb_*`` inputs                                   4.0 ns     BUFx2
``apb_prdata``, ``apb_pready``, ``apb_pslverr``    4.0 ns             4 fF
``ch*_ctl_req_ready``, ``ch*_ctl_tag*``            380 ps     BUFx4
``ch*_ctl_req_*`` outputs                          380 ps             2 fF
``ch*_phy*``                                       window     BUFx4
clocks                                                        BUFx8
resets, ``test_mode``, ``scan_en``, ``scan_in``               BUFx2
``scan_out``                                       468.5 ps           2 fF
================================================== ========== ======= =====

================================================== ========== ======= =====
partition ports                                    budget     driver  load
================================================== ========== ======= =====
``ctl_req_ready``, ``ctl_tag*``                    420 ps     BUFx4
``ctl_req_*`` outputs                              420 ps             2 fF
``req_valid``, ``req_addr``, ``req_tag``           468.5 ps   BUFx4
``req_ready``, ``ret_*``, ``stat_*``               468.5 ps           4 fF
``phy*``                                           window     BUFx4
clocks                                                        BUFx8
resets, ``test_mode``, ``scan_en``, ``scan_in``               BUFx2
``scan_out``                                       468.5 ps           2 fF
================================================== ========== ======= =====

BUFx4 stands for the output stages of the PHY and the controller, which abut the south
edges, for the host's repeaters at the end of the chip spine and for the top's request issue
registers. BUFx8 stands for the clock trees above each level and BUFx2 for the slow control
and register nets. A load of 2 fF is an input stage next to the pin, 4 fF the top's wire to
the staging band and its register (or the register bus), and 6 fF the spine's repeater. The
partition's controller budget is the top's 380 ps plus 40 ps for the top's port buffer and
wire. The request and return ports between the levels split the period in half, and the PHY
ports are held to the window derived in PHY capture window.

``axi_rready`` arrives after half the period, too late to reach the load enables of 256 data
bits through a fanout tree. The R channel therefore holds its beats in two slots whose loads
depend only on registers and on the returning beat, and ``axi_rready`` moves only the slot
select and the count. The data outputs leave through a two-input mux after the slots, inside
their own budget of 470 ps (6.9 ps of slack on ``axi_rdata[135]`` after the top's clock tree
in top run 2).

Special cases
-------------

Resets
^^^^^^

Each domain has a reset synchronizer behind ``svu_rst_sync``, asserted asynchronously and
released on the domain's clock. Each partition synchronizes ``core_rst_n`` itself, on core_clk
and on each read clock. All other flops reset synchronously. No port accepts a transfer while
the logic behind it is in reset, as the Interface manual states in its section Reset.

======================= ========================================== ================================
reset                   clears                                     afterwards
======================= ========================================== ================================
``core_rst_n`` alone    all core_clk and rd_clk registers at both  the unit takes its first AR at
                        levels, the controllers, counters, flags,  most 32 core cycles after
                        peaks, descriptor copies and the pointer   release (ready in the 16th cycle
                        cache. Descriptors and enables are kept    after the synchronized release),
                                                                   and each enabled region takes
                                                                   its copy again
``apb_rst_n`` alone     all apb_clk registers. All regions are     the core sees all regions
                        disabled and all descriptor fields read 0  disabled within 4 core cycles,
                                                                   through a synchronizer of
                                                                   ``apb_rst_n``. Bursts already
                                                                   started keep their copy
both                    all of the above                           the unit comes up with all
                                                                   regions disabled
======================= ========================================== ================================

While the core is in reset an APB read of a core register completes with ``apb_pslverr``,
because the core-up flag crosses to apb_clk through a synchronizer that keeps running through
an APB reset. The partitions raise their buffer enable 8 core cycles after release and take
requests once both lanes have acknowledged it, about 14 cycles after release and within the 32.

=============== ===================== ======================================================
reset           minimum length        reason
=============== ===================== ======================================================
``core_rst_n``  256 core_clk cycles   longer than the 200 core cycles in which a controller
                                      returns every read that it accepted, so each return of
                                      a read accepted before the reset arrives while the
                                      partition is still in reset and is dropped. It also
                                      covers the two-stage synchronizers on core_clk and
                                      the read clocks, and the APB handshake, whose core side
                                      returns to idle within 3 core cycles
``apb_rst_n``   8 apb_clk cycles      covers the two-stage synchronizers on apb_clk and
                                      core_clk and the return of the APB handshake to idle,
                                      about 3 apb_clk cycles
=============== ===================== ======================================================

Faults and errors
^^^^^^^^^^^^^^^^^

An overflow or underflow of an elastic buffer closes the partition's write sides and makes it
drop every beat and tag until ``core_rst_n``. A beat with no tag queued is dropped and a tag
posted to a full queue is lost, each with its pulse. The outcomes seen at the ports, and the
handling of poisoned lines and descriptor changes, are given in the Interface manual, sections
Elastic buffers, Controller, The view and Descriptor changes.

Protocol models
---------------

The tag and return protocol and the reassembly pipeline were model-checked in Murphi before the
reassembly RTL was written. ``formal/murphi/run.sh`` builds and runs both models and the
reduced variants that must fail. An unexpected message or state is an assertion, and the
checker also reports deadlock.

============== ========================================= ============================= =========================
model          checks                                    size                          result
============== ========================================= ============================= =========================
messages.m     tag ownership (no tag reused while in     one channel, 4 tags, 3 slots, passes, 255,565 states.
               use, no return for a free tag), data      4 host reads, posted limit 2, With the tag queue at
               (a beat carries its own line), beat       tag queue 4, 4 beats between  the posted limit (2) a
               order at tag match, no untagged beat, no  the pins and tag match        posted tag is lost
               lost tag, no line filled twice, deadlock
pipeline.m     no staging overflow, no write to a free   two channels, two slots,      passes, 19.3 million
               slot, a line pair written once, element   staging depth 2 per pair,     states. At depth 1 a
               counts, no slot reused or read with       one step per core cycle       beat is lost
               writes pending, deadlock
============== ========================================= ============================= =========================

What the models leave out:

* messages.m has one channel, no resets, no poison and no x elements, and abstracts the beats
  to the identity of their line.
* pipeline.m has two channels and two slots rather than four and 128, no reader timing beyond
  a read in some cycle after the fill, no tags, and separate pair queues rather than the
  shared store of four.

What had to be decided to write them, and now holds in the design:

* An output slot may be reused while the x lines that filled it still pass their later beats,
  because those beats write nothing and only their tags stay held.
* A tag is free only after beat 3 of its line.
* The staging depth is 2 per bank pair.
* The posted-tag queue holds 20.

Each counterexample became a test. The lost posted tag is the partition bench's tag run with
16 tags posted ahead and lines back to back, and the lost staged beat is the top bench's
stress run of dense rows with index and value lines back to back.

Assertions
^^^^^^^^^^

Four units of the top carry concurrent assertions: ``svu_fill_state`` (``fill_order`` and
``alloc_write``), ``svu_reasm_queue`` (``overflow``), ``svu_request`` (``tag_done_own``) and
``svu_stage`` (``store_full`` and ``send_head``). The partition has none.

======================================= ====================================================
run                                     assertions
======================================= ====================================================
top bench on the RTL (Verilator), in    checked, and a failing one fails the run
sign-off bench, coverage and CI
mutant runs                             not checked, because the mutated RTL is written by
                                        Yosys without its assertions
gate-level runs (sign-off gatesim)      not checked, because the netlists hold none
four-state simulation (Icarus 13)       compiled but never checked: Icarus passes a failing
                                        ``assert property`` without a message
======================================= ====================================================
