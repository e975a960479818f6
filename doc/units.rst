Units of the top
================

The top is built from three core_clk units between the host side and the partitions, with
types from ``svu_pkg``. Every unit takes ``clk`` (core_clk at its root mux) and ``rst``
(active high, synchronous, from the domain's reset synchronizer), and every unit that holds a
clock gate also takes ``scan_en`` for the gates' test enable. Valid and ready pairs
follow the AXI rule: a transfer happens in a cycle with both high, and valid never waits
on ready.

=================== ====================================================================
unit                function
=================== ====================================================================
``svu_axi_sub``     AR queue of 16, handing ARs to the splitter in order, and the R
                    channel from two slots, ``rid`` and ``rlast`` by count
``svu_splitter``    checks each AR, cuts it into row jobs at row-pitch boundaries (and,
                    in gather mode, at 8 beats), waits for the region's copy
``svu_regfile``     APB side, descriptors, handshake to the core registers
``svu_core_regs``   core side of status, counters and peaks, ready after reset
``svu_desc_copy``   enable synchronizers, descriptor copies, work-in-flight counts
``svu_request``     row-pointer walker and pointer cache, slot planner, tag table,
                    request issue and channel steering
``svu_reassembly``  per-channel staging by bank pair, bank write schedule, fill state,
                    the line buffer (8 banks)
``svu_view``        index and value readers, dense beat former, gather output reader,
                    zero fill and pack, slot release
=================== ====================================================================

Line buffer
-----------

A slot is one address (0 to 127) in all eight banks, 64 bytes. A slot holds one of:

============ ============ ================================= =====================
content      tag kind     word ``w`` (0 to 7) in bank       bank pair
============ ============ ================================= =====================
value line   ``TAG_LINE`` ``w``                             ``w / 2``
index line   ``TAG_IDX``  ``(w + 4) mod 8``                 ``(w / 2 + 2) mod 4``
output slot  ``TAG_X``    lane ``e`` in bank ``e / 2``,     ``e / 4``
                          low half for even ``e``
============ ============ ================================= =====================

Return beat ``b`` of a line is words ``2b`` (``ret_data[63:0]``) and ``2b + 1``. Bank pair
``p`` is banks ``2p`` and ``2p + 1``. In core cycle ``t`` (a free-running count) channel
``c`` may write bank pair ``(t + c) mod 4`` and no other, so the four channels never meet
on a bank. Each channel stages its beats by target pair, so a beat waits only for its own
pair's turn.

The fill state of each slot is a count per bank pair, 0 to 4, and a poison bit per pair.
A line beat sets its pair's count to 4. A gather element adds 1 to the count of its lane's
pair. A poisoned beat or element sets the pair's poison bit. The planner clears a slot's
state when it allocates the slot. A word is read only in a cycle after its pair shows it
written. The fill state is registered, so a read never meets the write of its word.

Work records
------------

The request side turns each row job into work records (``work_t``), in job order.

=============== ==================================================================
kind            meaning
=============== ==================================================================
``WORK_ZERO``   ``num_beats`` beats of zeros, OKAY
``WORK_ERROR``  ``num_beats`` beats of zeros, SLVERR
``WORK_DENSE``  the nonzeros ``elem_lo`` to ``elem_hi - 1`` of a dense row, at most 4
                index lines; ``idx_slot[i]`` and ``data_slot[i]`` hold lines
                ``elem_lo / 16 + i`` of the index and value arrays. The row's first
                record has ``first_chunk``, its last ``last_chunk``; beats
                ``first_beat`` to ``first_beat + num_beats - 1`` are formed across them
``WORK_GATHER`` one row job of at most 8 beats. ``elem_lo`` is ``row_ptr[r] + 8 *
                first_beat`` and ``elem_hi`` is ``min(row_ptr[r+1], elem_lo + 8 *
                num_beats)``, both clamped to ``row_ptr[r+1]``. Beat ``j`` holds the
                elements ``elem_lo + 8j`` onwards, below ``elem_hi``. ``idx_slot[i]``
                holds index line ``elem_lo / 16 + i`` (up to 5), ``data_slot[m]`` the
                output slot of beats ``2m`` and ``2m + 1``, allocated only where
                ``elem_lo + 16m < elem_hi``. Element ``k`` goes to lane ``(k -
                elem_lo) mod 16`` of ``data_slot[(k - elem_lo) / 16]``
=============== ==================================================================

The first dense record of a row covers ``row_ptr[r]`` up to the end of the fourth index
line that it touches, each later one the next 64 nonzeros, line-aligned. A row with no
nonzeros gives one dense record with ``elem_lo = elem_hi``. ZERO, ERROR and GATHER
records have ``last_chunk`` set. Their ``first_chunk`` is set only on the record that
begins the row's part of the burst, because in gather mode the splitter cuts that part into
jobs of 8 beats.

The index reader issues no x read from the first element of a poisoned index beat on, and
marks the record poisoned from that element's beat. A GATHER record without
``first_chunk`` that follows a poisoned record is poisoned from its first beat and issues
no x read. The error therefore holds to the end of the row's part of the burst and never
reaches the next burst. The gather output reader returns the poisoned beats as SLVERR.

The view reports every dense record in order once the beat former has examined its last
half-line (``dense_done``), together with whether the row's placement had stopped by then
(``dense_stopped``). The planner builds record ``N + 1`` of a row only after records 0 to
``N - 1`` are reported, so a row has at most two records that are not yet reported. When a
record of the row is reported stopped, the planner ends the walk with an empty record
(``elem_lo = elem_hi``, no slots, ``last_chunk`` set), which closes the row in the beat
former. Reports that belong to an earlier row are counted off and never end a later row.

Slots are allocated in record order, one at a time, and a record is passed on when all
its slots are allocated. Every older record already holds all its slots and finishes
without any newer one, so allocation never deadlocks. A record that finds no free slot
waits for older ones to release theirs. x reads need only a tag, and are never held
behind a waiting allocation.

Request issue
-------------

One request a cycle, chosen among pointer reads, line reads (in planner order) and x
reads (in view order), in that priority, each to the channel of its line and only while
that partition's ``req_ready`` is high. Tags ``32c`` to ``32c + 31`` belong to channel
``c``, and each request takes the lowest free tag of its channel. The tag table is four
banks of 32 entries, and the reassembly of channel ``c`` reads only bank ``c``, because a
tag returns on the channel that it was sent to. The entry is written in the same cycle as
the request, and the tag is free again when beat 3 of its line has been handled by the
reassembly.

Unit ports
----------

``svu_request``

====================== === ========================= ========================================
port                   dir type                      function
====================== === ========================= ========================================
``job_valid``          in  1
``job_ready``          out 1
``job``                in  ``row_job_t``             from the splitter
``job_first``          in  1                         the job begins its row's part of the burst
``desc``               in  ``desc_t [3:0]``          copies, static while work is in flight
``cache_clear``        in  4                         pulse: invalidate the region's lines
``ptr_pending``        out 4                         a pointer read of the region is out
``work_valid``         out 1
``work_ready``         in  1
``work``               out ``work_t``
``dense_done``         in  1                         a dense record has been examined
``dense_stopped``      in  1                         its row had stopped by then
``slot_alloc_valid``   out 1                         a slot is allocated this cycle
``slot_alloc``         out 7
``slot_free``          in  128                       slots released this cycle
``x_valid``            in  1
``x_ready``            out 1
``x``                  in  ``x_req_t``               gather element to read
``tt_tag``             in  ``[3:0][6:0]``            tag table read address per channel
``tt_entry``           out ``tag_entry_t [3:0]``     combinational read data
``tag_done_valid``     in  4                         beat 3 of the tag's line handled
``tag_done``           in  ``[3:0][6:0]``
``ptr_beat_valid``     in  4                         a pointer-line beat, no ready
``ptr_beat_line``      in  ``[3:0][5:0]``            cache line from the tag entry
``ptr_beat_index``     in  ``[3:0][1:0]``
``ptr_beat_data``      in  ``[3:0][127:0]``
``ptr_beat_poison``    in  4
``req_valid``          out 4                         to partition ``c``
``req_ready``          in  4
``req_addr``           out ``[3:0][25:0]``
``req_tag``            out ``[3:0][6:0]``
====================== === ========================= ========================================

``svu_reassembly``

====================== === ========================= ========================================
port                   dir type                      function
====================== === ========================= ========================================
``ret_valid``          in  4                         from partition ``c``
``ret_tag``            in  ``[3:0][6:0]``
``ret_beat``           in  ``[3:0][1:0]``
``ret_data``           in  ``[3:0][127:0]``
``ret_poison``         in  4
``tt_tag``             out ``[3:0][6:0]``
``tt_entry``           in  ``tag_entry_t [3:0]``
``tag_done_valid``     out 4
``tag_done``           out ``[3:0][6:0]``
``ptr_beat_*``         out                           as at ``svu_request``
``slot_alloc_valid``   in  1
``slot_alloc``         in  7
``fill_count``         out ``[127:0][3:0][2:0]``     registered
``fill_poison``        out ``[127:0][3:0]``          registered
``bank_ren``           in  8
``bank_raddr``         in  ``[7:0][6:0]``
``bank_rdata``         out ``[7:0][63:0]``           one cycle after ``bank_ren``
====================== === ========================= ========================================

``svu_view``

====================== === ========================= ========================================
port                   dir type                      function
====================== === ========================= ========================================
``work_valid``         in  1
``work_ready``         out 1
``work``               in  ``work_t``
``desc``               in  ``desc_t [3:0]``          ``num_cols``, ``x_base``
``fill_count``         in  ``[127:0][3:0][2:0]``
``fill_poison``        in  ``[127:0][3:0]``
``bank_ren``           out 8
``bank_raddr``         out ``[7:0][6:0]``
``bank_rdata``         in  ``[7:0][63:0]``
``x_valid``            out 1
``x_ready``            in  1
``x``                  out ``x_req_t``
``slot_free``          out 128                       one-hot bits, several in a cycle
``beat_valid``         out 1                         R beats in order
``beat_ready``         in  1
``beat_data``          out 256
``beat_err``           out 1                         SLVERR
``job_done``           out 1                         last beat of a record with ``last_chunk``
``job_done_region``    out 2
``dense_done``         out 1                         a dense record has been examined, in order
``dense_stopped``      out 1                         its row had stopped by then
====================== === ========================= ========================================

Bank reads go to the gather output reader first, then the value reader, then the index
reader. Each reader reads its words in order and stops at the first word whose bank is
taken, so the value and index streams of a dense row, whose words lie four banks apart,
settle into reading four words each per cycle.
