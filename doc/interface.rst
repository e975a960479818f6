Interface
=========

This manual gives everything that can be seen at the ports and registers of the two
levels, ``svu_top`` and the channel partition ``svu_chan``. A testbench written from it
alone must be able to predict every R beat, every controller request and every register
value. Sizes and margins are derived in the plan.

Data in DRAM
------------

A region describes one CSR matrix of ``num_rows`` rows and ``num_cols`` columns in the
unit's DRAM space. The space is 16 GiB, addressed by a 28-bit line address ``L`` (64-byte
lines, byte address ``64 * L``). Every array is made of 32-bit little-endian elements, 16
to a line, and starts on a line boundary.

============ =============================================================
array        element ``k``
============ =============================================================
row pointer  ``row_ptr[r]``, unsigned, the first nonzero of row ``r``
column index ``col[k]``, unsigned column of nonzero ``k``
value        ``val[k]``, FP32 value of nonzero ``k`` (dense mode)
vector       ``x[j]``, FP32 element ``j`` of the gathered vector (gather mode)
============ =============================================================

Element ``k`` of an array with base line ``B`` lies in line ``B + k / 16`` at byte
``4 * (k mod 16)``. Row ``r`` has the nonzeros ``k`` with ``row_ptr[r] <= k <
row_ptr[r+1]``. A row whose ``row_ptr[r+1]`` is not above ``row_ptr[r]`` has no nonzeros.
Element addresses wrap at 2^28 lines.

Address to channel
^^^^^^^^^^^^^^^^^^

The unit's four channels follow the expander's interleave. Line ``L`` lives in channel
``c`` at channel line address ``A``:

======================= ======================================
field                   value
======================= ======================================
channel ``c``           ``L[1:0] ^ L[9:8]``
channel line ``A``      ``L[27:2]`` (26 bits, ``ctl_req_addr``)
======================= ======================================

Every read is one full line. The unit also reads the next row-pointer line of a region
ahead of need (only lines that hold ``row_ptr[r]`` of an ``r`` up to ``num_rows``), and a
dense burst can read index and value lines past the nonzero at which its placement stops,
within the bound given under Dense mode. A controller can therefore see reads that no host
read needs. The controller never merges two reads, so two nonzeros that gather from one x
line cause two reads of that line, and their order is free.

Byte order across the lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A line returns as four core beats in order. Core beat ``b`` (0 to 3) holds bytes ``16b``
to ``16b + 15`` of the line, byte ``i`` of the beat in ``ret_data[8i+7:8i]``. On the PHY
each beat is 8 transfers of 16 bits. Transfer ``t`` (0 to 7) carries beat byte ``2t`` on
lane 0 and byte ``2t + 1`` on lane 1. Each lane delivers its 8 bytes as one 64-bit word,
transfer ``t`` in ``phy<l>_dq[8t+7:8t]``, with the 8 check bits of that word on
``phy<l>_ecc``.

============= =========================== ===========================
beat byte     lane                        lane word bits
============= =========================== ===========================
``2t``        0                           ``phy0_dq[8t+7:8t]``
``2t + 1``    1                           ``phy1_dq[8t+7:8t]``
============= =========================== ===========================

Check bits
^^^^^^^^^^

Each lane word carries an extended Hamming (72,64) SEC-DED code. Data bit ``j`` (0 to 63)
takes code position ``p(j)``, the ``j``-th number, counted from 0, of the increasing
sequence 3, 5, 6, 7, 9, 10, ..., 71 of the integers from 3 to 71 that are not a power of
two. Check bit ``i`` (0 to 6) is the XOR of the data bits whose position has bit ``i``
set. Check bit 7 is the XOR of all 64 data bits and check bits 0 to 6.

On receipt the syndrome ``s[6:0]`` is the XOR of the received and the recomputed check
bits 0 to 6, and ``q`` is the XOR of all 72 received bits.

======================== ===================================================
condition                outcome
======================== ===================================================
``s = 0``, ``q = 0``     clean
``q = 1``, ``s = 0``     check bit 7 flipped; data good, counted corrected
``q = 1``, ``s = 2^i``   check bit ``i`` flipped; data good, counted corrected
``q = 1``, ``s = p(j)``  data bit ``j`` flipped and corrected
``q = 1``, other ``s``   uncorrectable
``q = 0``, ``s != 0``    uncorrectable (double error)
======================== ===================================================

A core beat is poisoned (``ret_poison``) when either lane word is uncorrectable. Its data
is then whatever the lane words held, uncorrected.

The view
--------

An AXI read address selects a region, a row and a beat of that row:

=================== ================================================
field               value
=================== ================================================
region ``n``        ``araddr[39:38]``
row ``r``           ``araddr[37:0] >> pitch_log2``
beat ``b``          ``(araddr[37:0] mod 2^pitch_log2) >> 5``
=================== ================================================

``araddr[4:0]`` are ignored, so each beat is the aligned 32-byte beat that holds the
address. Beat ``i`` of a burst reads address ``araddr + 32 i``, so a burst that crosses a
multiple of the row pitch continues with the next row at beat 0. Each R beat is eight
FP32 lanes, lane ``e`` in ``rdata[32e+31:32e]``.

Dense mode
^^^^^^^^^^

Beat ``b`` of row ``r`` holds columns ``8b`` to ``8b + 7``, column ``8b + e`` in lane
``e``. A lane holds ``val[k]`` of the nonzero placed there, else zero. Columns at or above
``num_cols`` read as zero. The nonzeros of the row are placed in order of ``k`` by this
procedure, which also settles columns that are not strictly increasing. A burst reads
beats ``b0`` to ``b1`` of the row (the part of the burst in that row).

::

  cur = b0                              # beat being formed
  err_from = none
  for k in row_ptr[r] .. row_ptr[r+1]-1:
      if col[k] came from a poisoned index beat:
          err_from = cur; stop
      if col[k] >= 8*(b1+1): stop                 # later nonzeros are not placed
      if col[k] >= 8*(cur+1): cur = col[k] / 8    # beats in between read zero
      if col[k] >= 8*cur and col[k] < num_cols:
          lane (col[k] mod 8) of beat cur = val[k]    # a later k overwrites
          if val[k] came from a poisoned value beat: beat cur is SLVERR
  beats err_from .. b1 are SLVERR

A nonzero whose column lies below the beat being formed is dropped (columns ``[9, 3]``
read column 9 only; ``[3, 3]`` reads the second value in column 3). Each nonzero is
counted by the loop exactly once, even where it is not placed.

Index and value lines are read in groups of four consecutive lines, starting at the line
that holds ``row_ptr[r]``. The unit reads at most one group past the group that holds the
nonzero at which the procedure stops, and no line past the one that holds
``row_ptr[r+1]-1``.

Gather mode
^^^^^^^^^^^

Beat ``b`` of row ``r`` holds the nonzeros ``k = row_ptr[r] + 8b + e`` (``e`` = 0 to 7)
that are below ``row_ptr[r+1]``, with ``x[col[k]]`` in lane ``e``, and zero in lanes past
the row's end. Each such nonzero is one read of line ``x_base + col[k] / 16``.

If ``col[k]`` comes from a poisoned index beat, the beat that holds ``k`` and every later
beat of the row in the burst are SLVERR, and no x read is issued for ``k`` or any later
nonzero of that part of the burst. A poisoned x beat makes the beat of its element SLVERR.

Responses
^^^^^^^^^

Every beat of a SLVERR response carries zero data.

======================================================= =================================
case                                                    every beat of the burst
======================================================= =================================
``arburst`` not INCR, or ``arsize`` not 5 (32 bytes)    SLVERR
region not enabled                                      SLVERR
row ``r >= num_rows``                                   OKAY, zero (per row of the burst)
a row pointer from a pointer line with a poisoned beat  SLVERR (per row of the burst)
======================================================= =================================

In gather mode each 8 beats of a row's part of a burst read the row's pointer line again.
Where only an earlier read of the line saw the error, the later beats read their index lines
and are either OKAY with their data, or SLVERR with no x read.

Responses come in the order in which their AR was accepted, with ``rid = arid``, no
interleaving, and ``rlast`` on beat ``arlen``. Accepted ARs do not wait on each other's
regions: an AR is handled when all ARs before it have been.

Top ``svu_top`` ports
---------------------

``c`` is 0 to 3, ``l`` is 0 or 1. Every output is driven by a register except ``scan_out``.

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

=================== === ===== ===========================================================
port                dir width function
=================== === ===== ===========================================================
``core_clk``        in  1     core clock, 0.937 ns
``core_rst_n``      in  1     core reset, active low, asynchronous
``apb_clk``         in  1     register clock, 10 ns
``apb_rst_n``       in  1     register reset, active low, asynchronous
``ch<c>_rd_clk<l>`` in  1     read clock of lane ``l`` of channel ``c``
``scan_clk``        in  1     scan shift clock, 10 ns
``test_mode``       in  1     1 selects ``scan_clk`` at every clock root
``scan_en``         in  1     1 selects the scan path
``scan_in``         in  16    chains 0 to 7 are the top's, ``8 + 2c + i`` is chain ``i``
                              of channel ``c``
``scan_out``        out 16    chain outputs, numbered as ``scan_in``
=================== === ===== ===========================================================

Host AXI4 read subordinate (core_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================ === ===== ===============================================
port             dir width function
================ === ===== ===============================================
``axi_arvalid``  in  1
``axi_arready``  out 1     low while the AR queue (16) is full or in reset
``axi_arid``     in  6
``axi_araddr``   in  40
``axi_arlen``    in  8
``axi_arsize``   in  3
``axi_arburst``  in  2
``axi_rvalid``   out 1
``axi_rready``   in  1
``axi_rdata``    out 256
``axi_rid``      out 6
``axi_rresp``    out 2     0 OKAY, 2 SLVERR
``axi_rlast``    out 1
================ === ===== ===============================================

APB (apb_clk)
^^^^^^^^^^^^^

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out, as APB3. Registers are
word-aligned, ``apb_paddr[1:0]`` ignored.

Controller and PHY of channel ``c``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each channel's ports are those of the partition below with the prefix ``ch<c>_``
(``ch2_ctl_req_valid``, ``ch2_phy1_dq``, ``ch2_rd_clk1``).

Partition ``svu_chan`` ports
----------------------------

=================== === ===== ========== ===============================================
port                dir width clock      function
=================== === ===== ========== ===============================================
``core_clk``        in  1                core clock
``core_rst_n``      in  1     async      channel reset, synchronized inside
``rd_clk<l>``       in  1                read clock of lane ``l``
``scan_clk``        in  1
``test_mode``       in  1
``scan_en``         in  1
``scan_in``         in  2                chain inputs
``scan_out``        out 2                chain outputs
``phy<l>_valid``    in  1     rd_clk<l>  beat valid
``phy<l>_dq``       in  64    rd_clk<l>  lane word
``phy<l>_ecc``      in  8     rd_clk<l>  check bits
``ctl_req_valid``   out 1     core_clk   request to the controller
``ctl_req_ready``   in  1     core_clk
``ctl_req_addr``    out 26    core_clk   channel line address
``ctl_req_tag``     out 7     core_clk
``ctl_tag_valid``   in  1     core_clk   the controller posts a return tag
``ctl_tag``         in  7     core_clk
``req_valid``       in  1     core_clk   request from the top
``req_ready``       out 1     core_clk
``req_addr``        in  26    core_clk
``req_tag``         in  7     core_clk
``ret_valid``       out 1     core_clk   return beat, no ready
``ret_tag``         out 7     core_clk
``ret_beat``        out 2     core_clk   0 to 3, in order
``ret_data``        out 128   core_clk   corrected, lanes interleaved
``ret_poison``      out 1     core_clk   uncorrectable
``stat_overflow``   out 2     core_clk   sticky, one per lane
``stat_underflow``  out 1     core_clk   sticky
``stat_peak0``      out 4     core_clk   largest occupancy seen by lane 0's writer
``stat_peak1``      out 4     core_clk   same for lane 1
``stat_corr``       out 2     core_clk   pulse per lane word corrected
``stat_uncorr``     out 2     core_clk   pulse per lane word uncorrectable
``stat_untagged``   out 1     core_clk   pulse per beat dropped for lack of a tag
``stat_tag_lost``   out 1     core_clk   pulse per tag dropped on a full tag queue
=================== === ===== ========== ===============================================

PHY lane
^^^^^^^^

The PHY drives ``valid``, ``dq`` and ``ecc`` of a lane valid from 60 ps to 450 ps after
each rising edge of that lane's ``rd_clk`` at the pin, and the partition captures them on
the next rising edge, whose clock insertion ``L`` inside the partition (250 to 320 ps at
SS) falls inside the window. Outside the window they are unknown. A zero-delay simulation
has no clock tree, so there the window is referred to the capture flops: valid from
``L - 60`` ps before to ``450 - L`` ps after the capturing edge. A beat is one cycle with
``valid`` high. Both lanes of a channel carry the same beats in the same order, with a
phase between them below one read-clock period. Each read clock runs without stopping
while ``core_rst_n`` is high, outside shift.

Controller
^^^^^^^^^^

Requests use valid and ready: a request is taken in a cycle with both high, and
``ctl_req_valid`` stays high with the same address and tag until taken. The partition
queues 16 requests from the top in order, and ``req_ready`` is high while the queue has
room.

The controller contract, which the testbench's controller model keeps and the unit relies
on:

* It returns each accepted read as four beats on both lanes, back to back or with gaps,
  and lines in any order, but never interleaves two lines.
* It posts each line's tag (``ctl_tag_valid`` for one cycle) in the order in which the
  lines return, no later than the cycle in which the line's first beat crosses the PHY
  pins. A beat crosses the PHY pins at the ``rd_clk`` edge that captures it on the earlier
  lane, and a tag posted in the core cycle that holds that edge is in time.
* At most 16 tags are posted and not yet returned, a line counting as returned when its
  last beat has crossed the PHY pins.
* It is reset by ``core_rst_n`` together with the unit, and returns every read that it
  accepted within 200 core cycles.

The partition attaches the oldest posted tag to each beat, with ``ret_beat`` counting 0
to 3, and retires the tag after beat 3. Its tag queue holds 20 tags, which covers 16
posted tags and the lines that have crossed the pins but not yet reached tag match. A beat
that arrives with no tag queued is dropped and pulses ``stat_untagged``. A tag posted to a
full queue is dropped and pulses ``stat_tag_lost``.

A beat reaches ``ret_valid`` at most 12 core cycles after the rising edge of ``rd_clk``
that captures it on the later of the two lanes.

Elastic buffers
^^^^^^^^^^^^^^^

Each lane's elastic buffer holds 12 beats. A beat that finds its buffer full, as its
writer sees it, is dropped and sets ``stat_overflow`` for the lane. If one lane stays
empty for more than two core cycles while the other holds a beat, ``stat_underflow`` is
set. Both are faults of the PHY or the clocking, after which lane alignment is lost: the
partition then drops every beat and tag until ``core_rst_n``, and reads in flight are not
returned. ``stat_peak<l>`` is the largest number of beats that lane ``l``'s writer has
seen in its buffer since reset, counted after each write.

Reset
-----

================ ============================================= ======================
reset            clears                                        minimum length
================ ============================================= ======================
``core_rst_n``   every core_clk and rd_clk register, the        256 core_clk cycles
                 partitions, and the controllers
``apb_rst_n``    every apb_clk register, so every region is     8 apb_clk cycles
                 disabled and every descriptor field reads 0
================ ============================================= ======================

Every clock runs while either reset is asserted. From the first core_clk edge after
``core_rst_n`` falls until the unit is ready after it, ``axi_arready``, ``axi_rvalid``, ``req_ready`` and
``ctl_req_valid`` are low, and the partitions ignore ``ctl_tag_valid``. The unit takes its
first AR at most 32 core cycles after ``core_rst_n`` rises. The partitions ignore
``phy<l>_valid`` until they open their elastic buffers, 8 core cycles after their own
synchronized reset ends (10 to 11 cycles after ``core_rst_n`` rises). The PHY is idle then,
because the controllers are in reset too.

From the first apb_clk edge after ``apb_rst_n`` falls, ``apb_pready`` is low. The core sees every region disabled
from at most 4 core cycles after ``apb_rst_n`` falls, so new ARs get SLVERR. Bursts that
the core has started keep their descriptor copy and complete normally.

An APB read of a register kept on core_clk (``0x004`` to ``0x04C``) while the core is in
reset completes with ``apb_pslverr`` and zero data. A core-register read that overlaps an
edge of ``core_rst_n`` completes within the 12 wait states, with ``apb_pslverr`` and zero
data or with a value that the register held during the read. A reset of ``core_rst_n`` alone keeps
every descriptor and enable. After it, each enabled region takes its copy again.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Reserved bits read 0 and ignore writes. An
access to an address not listed completes with ``apb_pslverr`` and no effect.

============= ================ ==== ============================================================
offset        name             acc  fields
============= ================ ==== ============================================================
``0x000``     ``ID``           RO   ``0x53560100``
``0x004``     ``STATUS``       RO   bit ``2c+l``: overflow of channel ``c`` lane ``l``;
                                    bit ``8+c``: underflow of channel ``c``; bit 16: core ready,
                                    1 once the unit takes ARs after ``core_rst_n``
``0x008``     ``PEAK``         RO   bits ``4(2c+l)+3`` to ``4(2c+l)``: ``stat_peak<l>`` of channel ``c``
``0x010+4c``  ``CORR<c>``      RO   corrected lane words of channel ``c``, including the words of
                                    beats dropped for lack of a tag, 16 bits, saturating
``0x020+4c``  ``UNCORR<c>``    RO   uncorrectable lane words of channel ``c``, including the words
                                    of beats dropped for lack of a tag, 16 bits, saturating
``0x030+4c``  ``UNTAGGED<c>``  RO   beats dropped for lack of a tag, 16 bits, saturating
``0x040+4c``  ``TAGLOST<c>``   RO   tags dropped, 16 bits, saturating
``0x100+64n`` ``CTRL<n>``      RW   bit 0: enable; bit 1: mode (0 dense, 1 gather);
                                    bits 11 to 8: ``pitch_log2`` (6 to 15)
``0x104+64n`` ``ROWS<n>``      RW   bits 23 to 0: ``num_rows``
``0x108+64n`` ``COLS<n>``      RW   bits 23 to 0: ``num_cols``
``0x10C+64n`` ``PTRBASE<n>``   RW   bits 27 to 0: base line of the row pointers
``0x110+64n`` ``IDXBASE<n>``   RW   bits 27 to 0: base line of the column indices
``0x114+64n`` ``VALBASE<n>``   RW   bits 27 to 0: base line of the values
``0x118+64n`` ``XBASE<n>``     RW   bits 27 to 0: base line of the vector
============= ================ ==== ============================================================

``STATUS`` to ``TAGLOST<c>`` are kept on core_clk. Registers on core_clk are read through a request and acknowledge handshake, so such a
read takes wait states (``apb_pready`` low) of up to 12 apb_clk cycles. Counters and
sticky flags clear only on ``core_rst_n``. A ``pitch_log2`` below 6 is taken as 6, and the
field reads back as written. A write to an RO register completes with ``apb_pslverr`` and
no effect.

Descriptor changes
^^^^^^^^^^^^^^^^^^

A descriptor is programmed while its region is disabled. A write to ``ROWS`` to
``XBASE`` of an enabled region completes with ``apb_pslverr`` and no effect. A write to
``CTRL`` of an enabled region may clear ``enable``. It changes nothing else and
completes without ``apb_pslverr``. The core sees a write to ``CTRL`` before its APB
transfer completes.

The core keeps its own copy of each descriptor. It takes the copy when it sees the
region's enable high and the region has no work in flight. Work in flight is every burst
or row of that region that the core has started and not finished returning, and every
pointer read of that region not yet returned. Taking the copy invalidates the region's
pointer-cache lines. An AR of a region that is enabled but has no copy yet waits at the
head of the AR queue until the copy is taken. An AR of a disabled region gets SLVERR on
every beat. A burst keeps the copy that it started with, so disabling and reprogramming a
region while a burst of it is in flight never mixes two descriptors in one burst, and a
row pointer cached under the old descriptor is never used under the new one. The pointer
cache keeps lines per region and does not see DRAM writes, so after row pointers change,
every region that reads them is disabled and enabled again.

Where requests meet
-------------------

================================================ ===================================================
case                                             outcome
================================================ ===================================================
two nonzeros of one row gather from one x line   two reads; either may return first
two rows use the same pointer line               one read; the second lookup waits for the fill
a line-buffer word read and written in a cycle   never happens: a word is read only in a cycle after
                                                 its fill state shows it written
a slot or tag reused                             only after its last read has issued (slot) or its
                                                 beat 3 has arrived (tag)
descriptor change with reads in flight           see Descriptor changes
APB read of a core register during core reset    PSLVERR, zero data
================================================ ===================================================
