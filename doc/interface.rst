==========================================
String Construction Engine Interface
==========================================

1 Overview
==========

The string construction engine (SCE) turns row descriptors into string
columns. Each of its eight lanes holds a byte buffer, reads the spans that a
row descriptor names, and returns the column as a packed data buffer and a
32-bit offsets array. The top, ``sce_top``, receives buffer fills,
descriptors and configuration on a 512-bit AXI4-Stream ingress port and
returns the lanes' words on a 1,024-bit AXI4-Stream egress port.

This document gives what is seen at the ports of ``sce_top`` and of the lane
partition ``sce_lane``, and the outcome wherever two requests meet on one
address or resource. Bit 0 is the least significant bit, and byte k of a
vector occupies bits 8k+7 to 8k. All quantities are for the delivered
configuration of ``BANKS`` = 8 unless stated.

2 Clocks, resets and modes
==========================

The engine has two clocks and two active-low reset pins, listed below.

==============  ========================================================
Signal          Description
==============  ========================================================
``clk_core``    Core clock, 850 MHz (1.176 ns). Lanes, parser, dispatch,
                merge and the core side of both FIFOs.
``clk_noc``     NoC clock, 1.0 GHz, asynchronous to ``clk_core``. The
                NoC side of both FIFOs and the ingress packet tracker.
``rst_core_n``  Core reset. Asserted low, asynchronously.
``rst_noc_n``   NoC reset. Asserted low, asynchronously. Resets the
                whole engine.
==============  ========================================================

Each reset pin must stay low for at least 16 cycles of ``clk_core`` with
both clocks running. Every register resets synchronously. The reset pins
reach each domain through reset synchronizers, which assert at once and
release on the second clock edge after the pin rises. In test mode
(``test_mode`` = 1) the synchronizers are bypassed and the pins reset the
registers directly.

2.1 NoC reset
-------------

A low ``rst_noc_n`` resets both domains, all lanes and both FIFOs. While it
is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low. After release,
``s_axis_tready`` rises once both domains are out of reset, and a beat
offered in that first cycle is accepted.

2.2 Core reset
--------------

A low ``rst_core_n`` with ``rst_noc_n`` high resets the core domain and the
lanes. The NoC side sees it through a two-stage synchronizer.

* Ingress. ``s_axis_tready`` falls at the second or third ``clk_noc`` edge
  after ``rst_core_n`` falls. Beats taken after ``rst_core_n`` falls and
  before that edge, and all beats still in the ingress FIFO, are discarded,
  because the FIFO's core side reads and drops every entry from the first
  ``clk_core`` edge after ``rst_core_n`` falls until it has left reset. ``s_axis_tready`` rises again only after the core side has left
  reset and reported so through a synchronizer. If a packet was cut, a
  packet tracker in the NoC domain, reset only by ``rst_noc_n``, accepts and
  discards the rest of that packet up to its ``s_axis_tlast``, so that
  parsing restarts at a header.
* Egress. Words already in the egress FIFO, and a beat presented on
  ``m_axis_*``, are kept and delivered under the usual handshake. The egress
  FIFO is reset only by ``rst_noc_n``.
* Open columns. The merge keeps one open-column flag per lane, reset only by
  the NoC reset. A flag is set when a word of a column enters the egress
  FIFO and cleared with the column's last word. After a core reset ends, the
  first beat written to the egress FIFO is a closing beat that carries, in
  each slot whose flag is set, a word with no bytes, kind offsets, last and
  error. The receiver discards such a column. No other word of a lane is
  sent ahead of it. If no flag is set, no closing beat is written.

3 Top ports
===========

The top's ports are listed below. Both NoC interfaces are timed on
``clk_noc``.

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``clk_core``               in     Core clock
``clk_noc``                in     NoC clock
``rst_core_n``             in     Core reset, active low
``rst_noc_n``              in     NoC reset, active low
``s_axis_tvalid``          in     Ingress beat valid
``s_axis_tready``          out    Ingress beat accepted
``s_axis_tdata[511:0]``    in     Ingress data
``s_axis_tlast``           in     Last beat of a packet
``m_axis_tvalid``          out    Egress beat valid
``m_axis_tready``          in     Egress beat accepted
``m_axis_tdata[1023:0]``   out    Eight 128-bit slots, slot i from lane i
``m_axis_tkeep[127:0]``    out    Valid bytes, 16 bits per slot
``m_axis_tuser[23:0]``     out    Three bits per slot (section 3.3)
``m_axis_tlast``           out    High when any slot carries a last word
``scan_en``                in     Scan shift enable
``test_mode``              in     Test mode, bypasses reset synchronizers
``scan_in[37:0]``          in     Scan chain inputs
``scan_out[37:0]``         out    Scan chain outputs
=========================  =====  =============================================

Chains 4i to 4i+3 are the four chains of lane i. Chains 32 to 35 hold the
top's ``clk_core`` registers and chains 36 and 37 its ``clk_noc``
registers. In functional mode ``scan_en`` and ``test_mode`` are 0.

Both NoC ports follow the AXI4-Stream rules. A beat moves on a rising
``clk_noc`` edge at which ``tvalid`` and ``tready`` are both high. Once
``m_axis_tvalid`` is high, the beat and ``m_axis_tvalid`` hold until the
beat moves, a NoC reset aside.

3.1 Ingress packets
-------------------

An ingress packet is a header beat followed by payload beats, and ends with
the beat that has ``s_axis_tlast`` high. The header fields are listed below.
Header bits not listed are reserved and ignored.

==========  ===========  ====================================================
Bits        Field        Description
==========  ===========  ====================================================
1:0         ``kind``     0 fill, 1 descriptors, 2 configuration, 3 reserved
6:4         ``lane``     Target lane
15:8        ``row``      Fill only. First bank row to write
31:16       ``count``    Fill: bank rows (payload beats). Descriptors: rows.
                         Configuration: 0
35:32       ``addr``     Configuration only. Register address
95:64       ``data``     Configuration only. Register data
==========  ===========  ====================================================

A fill writes ``count`` consecutive bank rows from ``row`` on, one payload
beat per bank row. A bank row holds 8 x ``BANKS`` bytes, and byte j of a
payload beat is written to buffer address ``(row + n) * 8 * BANKS + j`` for
the n-th payload beat. Bytes from 8 x ``BANKS`` upward are ignored.

A descriptors packet carries ``count`` rows of one column, four row
descriptors per payload beat (``ceil(count / 4)`` beats). Descriptor k of a
beat occupies bits 128k+127 to 128k. Rows beyond ``count`` in the last beat
are ignored. A packet with ``count`` = 0 has no payload and builds an empty
column. Each descriptor holds four spans, span s in bits 32s+31 to 32s of
the descriptor.

==========  ==========  ====================================================
Span bits   Field       Description
==========  ==========  ====================================================
15:0        ``addr``    Byte address of the span's first byte in the buffer
31:16       ``len``     Length in bytes, 0 for an unused span
==========  ==========  ====================================================

A row's bytes are its spans' bytes in span order. A span with ``len`` > 0
and ``addr + len`` > 2,048 x ``BANKS`` lies outside the buffer. It counts as
empty, and its column ends with error.

A configuration packet writes ``data`` to register ``addr`` of the target
lane (section 5). The top holds the packet, and the packets behind it,
until that lane is idle.

3.2 Malformed packets
---------------------

Every malformed packet has the outcome below. An error notice is a dispatch
beat of kind 3 that sets the lane's fill error flag (section 4.3).

=================================================  =============================
Case                                               Outcome
=================================================  =============================
Descriptors, ``tlast`` before ``count`` rows       The rows received form the
                                                   column, which ends with error
Descriptors, no ``tlast`` after ``count`` rows     The column ends with error
                                                   after ``count`` rows. Beats
                                                   up to ``tlast`` are discarded
Fill, ``tlast`` before ``count`` rows              Rows received are written.
                                                   Error notice
Fill, no ``tlast`` after ``count`` rows            ``count`` rows are written,
                                                   the rest discarded. Error
                                                   notice
Fill with ``count`` = 0 or ``row + count`` > 256   Rejected at the header,
                                                   nothing written, packet
                                                   discarded. Error notice
Configuration with payload beats                   The write is made, the
                                                   payload discarded. Error
                                                   notice
Kind 3                                             Packet discarded. Error notice
=================================================  =============================

3.3 Egress beats
----------------

Each egress beat carries up to one word of each lane. Slot i holds lane i's
word in ``m_axis_tdata[128i+127:128i]``. Its valid bytes are bytes 0 to n-1
of the slot, marked in ``m_axis_tkeep[16i+15:16i]``, and its
``m_axis_tuser`` bits are given below. A slot without a word has zero keep,
user and data bits.

================  ==========  ==================================================
``tuser`` bit     Field       Description
================  ==========  ==================================================
3i                ``kind``    0 data word, 1 offsets word
3i+1              ``last``    The column's last word
3i+2              ``error``   The column ended with error (only with ``last``)
================  ==========  ==================================================

A column leaves a lane as data words and offsets words.

* Data words carry the column's bytes, the rows' bytes in row order, packed
  without gaps (in the aligned-row revision with ``ALIGN_ROWS`` set, each
  row is followed by its zero pad bytes, section 5.1). A data word holds 1
  to 16 bytes. A lane sends a word with fewer than 16 bytes when no further bytes of the column are ready in the
  next cycle, so word boundaries depend on timing and the receiver joins the
  valid bytes.
* Offsets words carry the column's offsets array of ``rows + 1`` 32-bit
  entries. Entry 0 is ``COLUMN_BASE`` and entry i is ``COLUMN_BASE`` plus
  the lengths of rows 0 to i-1, modulo 2^32. Entry k is in word k / 4 at
  bits 32(k mod 4)+31 to 32(k mod 4). Every offsets word holds four entries
  (16 bytes) except the last, which holds the rest.
* The last word of every column is its last offsets word, with ``last`` set.
  Every data word of the column leaves before it, and no word of the next
  column leaves before it. Apart from that, data and offsets words of one
  column may interleave in any order.

4 Lane ports
============

The lane's ports are listed below. Every input is captured in a register at
the lane's edge and every output comes from a register.

=========================  =====  ==========================================
Port                       Dir    Description
=========================  =====  ==========================================
``clk_core``               in     Core clock
``rst_core_n``             in     Synchronous reset, active low, one cycle
                                  at least
``in_valid``               in     Dispatch beat valid
``in_ready``               out    Dispatch beat accepted
``in_kind[1:0]``           in     0 fill, 1 descriptors, 2 descriptors
                                  with error, 3 error notice
``in_row[7:0]``            in     Fill: bank row. Descriptors: valid
                                  mask of the four descriptors
``in_data[511:0]``         in     Fill bytes or four descriptors
``in_last``                in     Last beat of the packet
``cfg_valid``              in     Configuration write, one cycle
``cfg_addr[3:0]``          in     Register address
``cfg_data[31:0]``         in     Register data
``idle``                   out    The lane holds no work
``out_valid``              out    Egress word valid
``out_ready``              in     Egress word accepted
``out_kind``               out    0 data, 1 offsets
``out_last``               out    The column's last word
``out_error``              out    The column ended with error, only with
                                  ``out_last``
``out_bytes[4:0]``         out    Valid bytes, 1 to 16
``out_data[127:0]``        out    Word, byte 0 first
``scan_en``                in     Scan shift enable
``test_mode``              in     Test mode
``scan_in[3:0]``           in     Scan chain inputs
``scan_out[3:0]``          out    Scan chain outputs
=========================  =====  ==========================================

A dispatch beat moves on a rising edge at which ``in_valid`` and
``in_ready`` are both high, and an egress word likewise with ``out_valid``
and ``out_ready``. Each link sustains one transfer per cycle. Once
``out_valid`` is high, the word holds until it moves or the lane is reset.

4.1 Dispatch beats
------------------

A fill beat (kind 0) writes one bank row. A descriptors beat (kind 1 or 2)
carries four descriptors, of which those with their bit set in
``in_row[3:0]`` are rows of the column, always from descriptor 0 upward. A
descriptors beat with ``in_last`` ends the column, and kind 2 on that beat
ends it with error. A descriptors beat with an empty mask and ``in_last``
ends the column with no more rows. An error notice (kind 3) carries no data.

4.2 Idle and configuration
--------------------------

``idle`` is high when the lane is out of reset and holds no beat,
descriptor, read or word, and no column is open. It is low in the cycle
after any dispatch beat moves. ``in_ready``, ``idle`` and ``out_valid`` are
low after every edge from the first at which the lane samples
``rst_core_n`` low to the second at which it samples it high.

A configuration write takes effect for every descriptors beat that moves on
``in_*`` after it. The top sends a write only while the lane's ``idle`` is
high and at least five edges after the last dispatch beat moved to that
lane, so a write never meets a column in progress, and configuration is
constant within a column.

4.3 Conflicts inside a lane
---------------------------

The outcomes where two requests meet on one resource are listed below.

==================================================  ============================
Case                                                Outcome
==================================================  ============================
Fill beat while earlier reads are still to issue    The fill waits until every
                                                    read of descriptors accepted
                                                    before it has issued. The
                                                    reads see the old bytes
Descriptors beat behind a fill                      Its reads see the new bytes
Two reads on one bank in one cycle                  The later read in row order
                                                    moves to the next cycle. Byte
                                                    order is kept
Configuration write and queued descriptors          Cannot meet (section 4.2)
Configuration write and a beat at the same edge     Not allowed. The top never
                                                    sends both (section 4.2)
Error notice                                        Sets the fill error flag. The
                                                    next column to end carries
                                                    error, and the flag clears
Reset and a transfer in flight                      A descriptors beat or error
                                                    notice is lost, and a fill
                                                    beat may or may not be
                                                    written. No port accepts a
                                                    beat in reset
==================================================  ============================

5 Lane registers
================

The lane has the configuration registers below, written through
``cfg_*``. Writes to other addresses are ignored. There is no read port.

=======  ================  =====  ==========================================
Address  Name              Reset  Description
=======  ================  =====  ==========================================
0x0      ``COLUMN_BASE``   0      Entry 0 of each column's offsets array
0x1      ``CONTROL``       0      Bit 0 ``ALIGN_ROWS`` in the aligned-row
                                  revision (section 5.1), reserved in the
                                  base revision. Bits 31:1 reserved. Reserved
                                  bits are written as zero and ignored
=======  ================  =====  ==========================================

5.1 Aligned rows
----------------

This section holds for the aligned-row revision only. In the base revision
``CONTROL`` has no function, and a write to it changes no output.

While ``ALIGN_ROWS`` is 1, each row's length is rounded up to a multiple of
4: a row of L bytes, L being the sum of the lengths of its spans inside the
buffer, takes 4 x ceil(L / 4) bytes. A row of 0 bytes stays 0, and a length
that is a multiple of 4 is unchanged. The offsets array is built from the
rounded lengths. In the data, each row's bytes are followed by its 0 to 3
pad bytes, of value 0x00, ahead of the next row's bytes, and the last row of
the column is padded as well. Pad bytes are data bytes: they are counted in
``out_bytes`` and marked in ``m_axis_tkeep``, they share data words with row
bytes, and word boundaries depend on timing as for any data byte.

Like every register, ``ALIGN_ROWS`` applies to the descriptors beats that
move after the write, which the top makes only to an idle lane (section
4.2), so it is constant within a column. Both resets clear it. With
``ALIGN_ROWS`` at 0 the lane behaves as the base revision. The throughput
and first-byte figures of section 6 hold with either value.

6 Performance
=============

The figures below hold with ``BANKS`` = 8, no bank conflict and egress
ready. Each span reads its own 8-byte words, so two spans that read the same
word make two reads on its bank.

A lane reads up to four spans a cycle. Rows that need more, which are
rows of four spans under 12 bytes, of three spans under 8 bytes and of
two spans of 4 bytes in all, get fewer than one egress word per cycle
(rows of four 2-byte spans about 738 words per 1,000 cycles, of four
1-byte spans about 499). This falls short of the one word per cycle that
the requirements ask for and is listed as open.

=======================================================  ======================
Quantity                                                 Value
=======================================================  ======================
Egress words per lane                                    1 per ``clk_core``
                                                         cycle, data and
                                                         offsets words together
Data words for rows of L bytes, L a multiple of 16       L / (L + 4) of the
                                                         egress words
First byte of a descriptor, idle lane                    14 cycles at most,
                                                         from the cycle in which
                                                         the descriptor moves on
                                                         ``in_*`` to its first
                                                         byte on ``out_*``
=======================================================  ======================
