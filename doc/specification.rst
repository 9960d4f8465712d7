==========================================
String Construction Engine Specification
==========================================

1 Design
========

The string construction engine (SCE) builds string columns for the query
offload accelerator, which carries four such engines. One engine has eight
identical lane partitions (``sce_lane``) in two rows of four around a
horizontal spine, and a top (``sce_top``) that parses the NoC ingress stream,
dispatches work to the lanes along the spine and merges their words onto the
NoC egress stream. The ports, packet formats, registers and outcomes are
given in the String Construction Engine Interface.

Each lane holds ``BANKS`` word-interleaved instances of the kit's 256x64 SRAM
(``fakeram_256x64``, 16.72 x 42.0 um, pins on its west edge on M4). The
delivered value is 8, so the engine holds 64 macros, and a lane is accepted
with 6 to 8 banks. The SRAM has a typical timing view only, which is derated
by 10% at every corner, and every figure that rests on its timing is an
estimate.

The engine is built in ASAP7 for the targets below. Throughput and latency
are given in section 6 of the interface specification.

===============================  ==============================================
Target                           Value
===============================  ==============================================
Setup corner                     SS, 0.63 V, 100 C, with 5% OCV
Hold corners                     SS and FF
``clk_core``                     1.176 ns (850 MHz), 35 ps setup uncertainty
``clk_noc``                      1.000 ns (1.0 GHz), 30 ps setup uncertainty
Hold uncertainty                 8 ps on both clocks
Scan shift                       10.0 ns (100 MHz) on both clock pins
``clk_core`` insertion delay     595 ps at most, pin to any register, flat
``clk_core`` skew                100 ps at most, flat
Lane starting utilization        53%
Routing layers                   M1 to M6 in a lane, M1 to M7 at the top
SLVT cells                       32% at most
Static IR drop                   3% per rail (1.5% lane, 1.5% top)
Planned size                     48,000 cells per lane, 24,000 at the top
===============================  ==============================================

2 Clocks, resets and modes
==========================

The core clock runs the lanes, the parser, dispatch, the merge and the core
side of both FIFOs. The NoC clock runs only the NoC side of the two FIFOs and
the ingress packet tracker. The two clocks are asynchronous. In the ``func``
mode ``scan_en`` and ``test_mode`` are 0. In the ``shift`` mode ``test_mode``
is held at 1, the tester drives both clock pins at 10 ns, and ``scan_en`` is
timed from an input delay on each shift clock (section 10).

Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin reaches each clock domain through a
``sce_reset_sync``, which asserts its output at once and releases it on the
second clock edge after the pin rises. ``test_mode`` bypasses the
synchronizers, so the tester drives the resets directly. The core reset
reaches the lanes through one register stage at the top and enters each lane
on its ``rst_core_n`` port as a synchronous input.

The logic is reset as listed below.

==============================================  ===============================
Logic                                           Reset by
==============================================  ===============================
Lanes, parser, dispatch, merge control          ``rst_core_n`` or ``rst_noc_n``
Both FIFOs, both sides                          ``rst_noc_n`` only
Open-column flags of the merge                  ``rst_noc_n`` only
Packet tracker, ``core_active`` synchronizer    ``rst_noc_n`` only
==============================================  ===============================

Only the crossings below carry signals between the clock domains. Each uses
the two-flop ``sce_sync`` wrapper.

==========================================  ===================================
Crossing                                    Form
==========================================  ===================================
Ingress and egress FIFO pointers            Gray code, one synchronizer each
                                            way
``core_active`` into ``clk_noc``            One bit, set a cycle after the
                                            core reset ends
``rst_core_n`` pin into ``clk_noc``         One bit, so that ``s_axis_tready``
                                            falls before ``core_active`` can
                                            report the reset
==========================================  ===================================

The timing exceptions are listed below with their reasons. There are no
others.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Paths
     - Constraint
     - Reason
   * - Between ``clk_core`` and ``clk_noc``
     - No clock groups
     - Every crossing path is bounded by one of the rows below
   * - Gray pointer bits to the first synchronizer flop
     - 1.0 ns maximum, data path only
     - The bits of one pointer must arrive within one cycle of each other
   * - FIFO storage to the read side (parser register, ``m_axis_*`` ports)
     - One ``clk_core`` period (1,176 ps) maximum from the ingress FIFO,
       1.0 ns from the egress FIFO, data path only
     - An entry is written at least two read-side edges before its pointer
       makes it visible
   * - Reset pins and ``core_active`` to the first synchronizer flop
     - One period of the receiving clock maximum, data path only, no hold
       check
     - Assertion is asynchronous by definition, and release is retimed by
       the synchronizer

3 Top
=====

3.1 Ingress
-----------

The ingress FIFO (``sce_async_fifo``, 8 entries of 513 bits, ``s_axis_tdata``
and ``s_axis_tlast``) takes beats on ``clk_noc`` and delivers them on
``clk_core``, and sustains one beat per core cycle. The packet parser reads one beat per cycle, decodes the header, rejects a
fill whose rows would pass the last bank row before any of its beats is
dispatched, and closes short and long packets as the interface specification
states. Dispatch is cut-through, so a packet cannot be dropped whole once its
beats reach a lane.

3.2 Dispatch and configuration
------------------------------

The dispatch bus is one 512-bit broadcast (``in_data``, ``in_kind``,
``in_row``, ``in_last``) with a valid and a ready for each lane. It has one
register stage at the west end and none along the spine. Every lane port is
registered inside the lane, and every ready comes from a register, so every
spine wire runs from a flop to a flop. Each receiver keeps room for the one
transfer that can arrive after it lowers ready, so each link sustains one
transfer per cycle. The farthest lane pins are about 440 um from the west
end, which a buffered M6 link covers in about 230 ps at SS (plan estimate),
against the 764 ps that a lane leaves outside itself.

A configuration write is sent to a lane only when the lane's ``idle`` is high
and at least five edges after the last dispatch beat moved to that lane
(change 3). ``idle`` falls in the cycle after a beat moves, so the
top can still see it high in the cycle after a beat has moved, and a plan
that registered ``idle`` at the top would see it high for one more. Five
edges cover both with two to spare. The delivered top reads the lane's
``idle`` register directly.
A configuration packet waits at the parser until this holds, and the packets
behind it wait too, so configuration is constant within a column.

3.3 Egress merge
----------------

The lanes' registered words go straight into the egress FIFO, with no skid
register at the merge (change 4). All lanes share one registered
``out_ready``, which is high while the FIFO will have two free entries. The
FIFO is therefore the receiver that keeps
room for the word in flight. An entry written on ``clk_core`` is seen as free
again at most five ``clk_core`` edges later (two ``clk_noc`` synchronizer
edges, the read, and two ``clk_core`` synchronizer edges), so with two entries
kept free, eight entries sustain one beat per core cycle while
``m_axis_tready`` is high. Every cycle in which at least one lane's word
moves writes one entry, with slot i holding lane i's word and a slot without
a word written as zeros.

An egress FIFO entry holds 1,088 bits, which are 1,024 data bits and 8 bits
per slot (byte count, kind, last and error). ``m_axis_*`` is presented from
the FIFO's read multiplexer without an output register. ``m_axis_tkeep`` is
decoded from the byte counts, ``m_axis_tuser`` is taken from the kind, last
and error bits, and ``m_axis_tlast`` is the OR of the last bits. The read
select is a one-hot register on ``clk_noc``.

4 Lane
======

4.1 Units
---------

A lane contains the units below, one module per file. The SRAM, the clock
gate and the synchronizers sit behind the wrappers ``sce_bank_ram``,
``sce_clock_gate``, ``sce_sync`` and ``sce_reset_sync``.

=======================  ======================================================
Unit                     Function
=======================  ======================================================
``lane_ingress``         Port registers, fill writes of one bank row a cycle,
                         descriptor split
``lane_config``          Configuration registers on the ``cfg_*`` port
``lane_desc_queue``      Eight descriptor beats, read by the span walk and
                         the row decode with a pointer each (changes 7, 9)
``lane_arg_decoder``     Up to four spans a row, row length as the sum of span
                         lengths, two rows a cycle
``lane_prefix_sum``      Two offsets a cycle and the running offset loop
``lane_span_queue``      Up to four spans and a column-end marker a cycle
                         from the walk, written straight into eight entries
                         of 32 bits, each a marker or a span's first word
                         (bank, row and byte), its length, a flag for 16
                         bytes or less and one for a span outside the
                         buffer (change 14)
``lane_bank_scheduler``  Reads the next 16 bytes of the span in hand each
                         cycle, up to three words. The last piece of a span
                         joins up to three head spans, whole while their
                         bytes fit 16 and their words lie in banks behind
                         the pieces before them, and the first head not
                         joined whole gives its first bytes as far as the
                         banks reach (changes 12, 14). With no span in hand
                         the chunk starts at the first head. Holds the word
                         in progress while no data-word credit is left
                         (change 10)
``lane_bank_array``      ``BANKS`` instances of ``sce_bank_ram``, word w in
                         bank w mod ``BANKS``, row w div ``BANKS``
``lane_byte_crossbar``   Gathers up to 16 bytes from the 8 x 64 read bits into
                         one word, in two stages
``lane_packer``          Packs gathered bytes into data words, sends a partial
                         word when neither gathered bytes nor a hold follow in
                         the next cycle
``lane_egress``          Four offsets a word, interleaves offsets and data
                         words on ``out_*``
=======================  ======================================================

4.2 Byte buffer
---------------

The buffer holds 2,048 x ``BANKS`` bytes in 256 bank rows of 8 x ``BANKS``
bytes (change 6). A fill beat is one bank row and writes every bank in one
cycle, so no read runs in that cycle. A fill beat waits in the lane until
every read of the descriptors accepted before it has issued, to avoid
overwriting bytes that a queued descriptor still needs. With 8 banks the
split of a byte address into bank, row and byte is bit slicing. With 6 or 7
banks the span placement divides by a constant in one more stage.

4.3 Latency
-----------

The data path and the offsets path split after the descriptor queue, so the
first data byte does not wait for its offset. The table gives the stage of
each step for a descriptor accepted on ``in_*`` in cycle 0 by an idle lane
with no bank conflict and ``out_ready`` high. The plan put a bank address
register beside each macro and a descriptor queue stage ahead of the span
walk. The delivered lane starts the span walk as a beat enters the empty
queue, and each macro takes its pins from the chunk decode, since the macro
registers its own inputs. That saves two cycles.

=====  ========================================================================
Cycle  Data path step
=====  ========================================================================
1      Port register, span walk starts, spans and their byte placement
       written into the span queue
2      Scheduler issue from the first head
3      Chunk register drives the macro pins
4      SRAM read with byte lanes
5      First crossbar stage, one per group of four banks
6      Second crossbar stage, packer and egress register, first word on
       ``out_*``
=====  ========================================================================

The requirement is 14 cycles. The margin is derived below.

=============================================================  ==========
Item                                                           Cycles
=============================================================  ==========
Stages above                                                   6
Division of the span placement with 6 or 7 banks, in the walk  0
cycle
An offsets word taking the egress port ahead of the data word  1
Four spans a cycle, fourth row of a beat of sixteen one-byte   3
spans
Planned worst case                                             10
Margin to the requirement                                      4
=============================================================  ==========

The lane testbench run workload measures 6 cycles from an idle lane, and the
run short_rows measures 13 cycles at worst over beats of sixteen one- to
three-byte spans, with 8 banks and with 6 (commit 1732b8e). The plan's
worst case is below what short_rows measures, because the packer waits
for a whole word or the column's end before the first data word leaves.
The six-bank build's 15 cycles of the earlier RTL are gone.

5 Offset loop
=============

The running offset is the only one-cycle loop in the lane. Each cycle it adds
the two row lengths of a pair to the running offset, and it holds when the
offsets path cannot advance under egress backpressure. The first RTL writes
it in its direct form, a three-input 32-bit add whose hold enable is formed
from the egress ready state in the same cycle. That module is kept unchanged
as the reference.

The delivered RTL restructures the loop cycle-exactly. The pair sum is formed
one stage earlier, so the loop contains a two-input add. The hold enable is
a register whose next value is computed a cycle ahead (the egress holds no
offsets word), ORed with the egress taking its one word in this cycle,
which the egress forms from its own registers (change 14). The
prefix-sum unit is placed beside ``lane_egress`` so that the enable stays
local. The loop is closed when it has positive slack at SS and ``make
loop-trace`` finds the lane's output trace on the sustained workload
identical, cycle for cycle, to that of the reference.

6 Sizes
=======

The plan's estimates set the first floorplan. The first synthesis of each
level replaced them, and the lane came out below 24,000 cells, so
``BANKS`` stays at 8. The requirements count cells as placed, so the table
below gives each level's logic cells in its final layout, with the top's
lanes as macros and not counted in its cells, from ``make placed-cells``
on lane run 26 and top run T25. Tap, fill and decap cells are counted
apart and are not logic cells. Macro areas are the SRAM Liberty's.

======================  ==========  ==========  ===========  =============
Placed cells            Lane        Top         Engine       Share of the
                                                             engine
======================  ==========  ==========  ===========  =============
From synthesis          22,575      23,570      204,170      74.0%
Repair buffers          2,572       22,614      43,190       15.7%
Hold buffers            1,873       3,272       18,256       6.6%
Port buffers            703         1,691       7,315        2.7%
Clock tree buffers      270         627         2,787        1.0%
Scan buffers            24          13          205          0.1%
Logic cells             28,017      51,787      275,923      100%
Tap cells               1,700       6,808       20,408
Fill cells              12,346      41,783      140,551
Decap cells             10,995      194,049     282,009
======================  ==========  ==========  ===========  =============

The engine holds 275,923 logic cells as placed, 35.3% above the
requirements' about 204,000, which were eight lanes of 24,000 and a top
of 12,000. The lanes are 17% over their estimate: 28,017 placed from
22,849 at synthesis, the flow adding 5,442 buffers, of which 1,873 repair
hold. The four-span walk and three-span joins of change 14 added about
2,950 cells at synthesis. The rest of the difference lies at the top.
Its synthesis gives about 23,500 cells,
because it holds two 8-entry FIFOs of 1,088 and 513 bits, which are
12,808 storage flops, so it is twice the requirements' 12,000 but within
its planned size of 24,000. Its layout then adds 28,217 buffers, 22,614
of them for slew and timing on the FIFO buses and the lane wires, which
run up to 500 um across the spine, and 3,272 for hold, part of them on
the nets into the lanes' pins. The lane's eight-beat descriptor queue
adds about 3,900 flops to each lane (change 7), which the lane's own
estimate took in, and its second read port (change 9) about 970 cells.
Change 4 removed the per-lane skid registers and the FIFO's output
register (about 4,000 cells), and the storage is clock-gated by entry, so
it needs no enable multiplexer.

At synthesis, on the RTL of commit 0d58b79 in the flow of runs 26 and
T25, the counts were these (sign-off's size check). The lane's area is that of its standard
cells with scan flops.

=========  ==================  ==========  ======================  ===========
Level      Cells               Flops       Standard-cell area      Macros
=========  ==================  ==========  ======================  ===========
Lane       22,849              6,988       4,365 um2               8 x 688 um2
Top        23,510              13,839      not counted apart       8 lanes
Engine     206,302             69,743                              64
=========  ==================  ==========  ======================  ===========

The lane's first synthesis, before the descriptor queue grew to eight
entries, gave 14,780 cells and 4,424 flops.

7 Floorplan
===========

7.1 Lane
--------

The lane side follows from the 53% rule. Utilization is the synthesized
standard-cell area, scan flops included, over the core area less the macro
footprints. Eight macros cover 5,618 um2, so 2,500 to 3,500 um2 of cells need
a core of 10,335 to 12,222 um2, which is 102 to 111 um square. The lane core
is planned at 108 x 108 um (400 rows), where 53% holds 3,204 um2 of cells.
The side is derived again from the first synthesis, and the top outline
follows it. The outline has been kept since (change 11), and the lane of
the RTL before change 14, with 4,008.2 um2 of cells, started at 53.6%.
The RTL of change 14 has 4,365 um2 of cells with scan flops and
starts at 58.4% in run 26, which misses the 53% target and the
floorplan check's range of 51.5 to 54.5%. The outline stays, because
the lane's die is held at 13,300 um2 and the top is built around it.
Run 26 at 58.4% routed clean and signed off. The floorplan check lists
the item as a miss, so that it is printed with its figure on every run
and fails the check once it passes. The trials in runs/
lane_short_spans.rst found no saving of that size that keeps the rate:
the descriptor queue needs its eight beats and the egress data queue
its five words, and synthesis for area saves under 25 um2.

In the lower-row orientation (R0) the macros stand in two tiers of four
along the south edge, 84 um high. Each tier is two face-to-face pairs (MY on
the west, R0 on the east), so every macro's pins open into one of two pin
channels. Banks 0 to 3 face the west channel and banks 4 to 7 the east
channel. The outer macros sit on the west and east edges and the middle two
stand back to back, so each channel is (108 - 4 x 16.72) / 2 = 20.56 um
wide. A channel must be at least 17 um wide, because row segments shorter
than 14 um beside a macro get no tap cells and the macros keep a 1.5 um
halo. A band 24 um high runs along the north edge above the macros. Read and
fill data cross the macros on M5 and M6, which the macros leave free.

Area is budgeted by region, and no region may start above about 60% density,
because a 53% average with lightly filled channels would leave the band near
80%. The regions are listed below for the R0 orientation.

=============  ======================  ==========  ==========  ==========================================
Region         Extent (um)             Area (um2)  At 60%      Contents
=============  ======================  ==========  ==========  ==========================================
Band           x 0 to 108,             2,592       1,555       Port registers, control units, second
               y 84 to 108                                     crossbar stage, ``lane_packer``,
                                                               ``lane_egress`` with ``lane_prefix_sum``
                                                               beside it
West channel   x 16.72 to 37.28,       1,727       1,036       Address and write registers of banks
               y 0 to 84                                       0 to 3, fill write path, first crossbar
                                                               stage
East channel   x 70.72 to 91.28,       1,727       1,036       The same for banks 4 to 7
               y 0 to 84
=============  ======================  ==========  ==========  ==========================================

The regions hold 3,627 um2 at 60%, against the 3,204 um2 that 53% places in
the lane. The band can therefore take at most 1,555 um2 (49%) of the lane's
cells, and the channels must take 1,649 to 2,072 um2 (51% to 65%). Each
channel's first crossbar stage selects from its own four banks, so 256 read
bits leave the channels instead of 512. If the first synthesis shows the channel units below 51% of
the cell area, the span queue and bank scheduler move to the north ends of
the channels, then the second crossbar stage and the packer, until the band
is at or below 60%. The first lane placement's per-region density report,
recorded in runs/, checks the budget.

Every lane signal pin is on the spine-facing edge, on M3 and M5 in turn, in
data-flow order from west to east. The clock pin is at the middle of that
edge. The lane has 714 pins (571 inputs and 143 outputs, the clock
included) on a 108 um edge, which is about 0.15 um per pin. The supply pins
are the lane's M6 straps.

7.2 Top outline and regions
---------------------------

The top's height is two lanes, the spine and a 2.7 um margin at each
edge. With the hardened lane of 114.372 x 115.56 um and a 76 um spine this
is 2 x 115.56 + 76.14 + 2 x 2.7 = 312.66 um. Four lanes on a 124.416 um
pitch leave channels of 10.044 um, and with the 90 um west region and the
east margin the width is 580.608 um. The outline is 580.608 x 312.66 um,
which is 1.86:1, and the regions are listed below.

==================  ============================  ================  ==========================================
Region              x (um)                        y (um)            Contents
==================  ============================  ================  ==========================================
West region         0 to 90                       0 to 312.66       FIFOs, parser, merge
Lanes 0 to 3        90 + 124.416i, 114.372 wide   2.7 to 118.26     Orientation R0, pins facing north
Spine               90 to 577.62                  118.26 to 194.4   Dispatch registers and wires, egress
                                                                    wires, repeaters, clock trunk
Lanes 4 to 7        as lanes 0 to 3               194.4 to 309.96   Orientation MX, pins facing south
Lane channels       204.372 + 124.416i, 10.044    both rows         No cells (i = 0 to 2)
==================  ============================  ================  ==========================================

Global placement holds every cell of the netlist in the west region except
the registers that drive the lanes' dispatch and configuration ports and
their resets, which stand at the spine's west end. Each lane wire then
leaves the west region once. The fence is released before repair, so that
repeaters and port buffers go where their nets need them.

The channels between lanes are plain and 10 um wide, within the 12 um limit.
They hold no cells, because rows that short beside a macro get no taps. Lane
i of the upper row sits above lane i - 4, so the two share the x position of
every pin and one spine wire can serve both. The west region's height is set
by the lanes, so its cells start well below the lanes' density.

The NoC pins, 515 for ingress and 1,180 for egress, are spread along the west
edge on M4 and M6, ingress to the south and egress to the north, with the
test, reset and ``clk_noc`` pins between them beside the spine. ``clk_core``
enters at the southwest corner, where the chip's clock generator sits.

7.3 Spine
---------

The top can cross a lane only on M7, because the lanes use M1 to M6. Every
east-west signal therefore runs in the spine, whose height is set by the
signals that cross its west end.

======================================================================  =======
Group                                                                   Signals
======================================================================  =======
Dispatch, shared (``in_data``, ``in_kind``, ``in_row``, ``in_last``)    523
Dispatch valid and ready, 8 lanes                                       16
Configuration, shared (``cfg_addr``, ``cfg_data``)                      36
Configuration valid and ``idle``, 8 lanes                               16
Egress words (``out_valid`` to ``out_data``), 8 lanes                   1,096
Egress ready, shared                                                    1
Scan chains, 8 lanes                                                    64
``scan_en``, ``test_mode``, lane reset                                  3
Total                                                                   1,755
======================================================================  =======

The horizontal layers M2, M4 and M6 offer 25.9, 20.8 and 15.6 tracks per um
of height. Half of them are taken for signals, because the repeaters, the
supply straps and the clock trunk need the rest, so 1,755 signals need 56 um.

The spine is 76 um high, because global routing with the lane's own views
showed 60 um too low. The horizontal demand peaks beside the dispatch pins
of lanes 0 and 4, where the 523 shared dispatch wires turn into both rows
while all the egress wires pass by. At 60 um the router counted 2,133 nets
across 2,458 tracks at the west region's edge and did not finish. At 72 um,
with the fence above, 20 gcell edges there were one track over, and at
76 um 4 were, which detailed routing resolved.

8 Clock tree
============

``clk_core`` enters at the southwest corner and runs as a buffered trunk on
M7 north through the west region to the spine's centre line, then on M6 east
along the spine, with a branch on M7 to each lane's clock pin. The trunk
uses double-width, double-spacing wires, and the tree builder's wire model is
set to those layers. The table derives the budget for the far lanes (3 and
7).

=========================================  ==========  ==========
Segment                                    Length      Budget
=========================================  ==========  ==========
Corner north to the spine's centre line    138 um
East along the spine to lane 3's pin line  496 um
Branch to the lane's clock pin             30 um
Trunk, at 45 ps per 100 um at SS           664 um      299 ps
Root buffer and branch drivers                         86 ps
Trunk total                                            385 ps
Lane tree with its clock gates                         190 ps
Reserve                                                20 ps
Insertion delay limit                                  595 ps
=========================================  ==========  ==========

The table uses the planned outline. On the delivered outline of section
7.2 the far lanes' trunk is about 714 um (156 um north, 520 um east and a
38 um branch), which the same rate puts at 321 ps, 22 ps over the planned
trunk. The routed top of run T9 measured less: the trunk reaches the lanes'
clock pins after about 300 ps, and the flat insertion delay is 489.1 ps at
most with a flat skew of 35.7 ps (``make clock-tree-check``), so the wire
rate of the table is pessimistic for the trunk as built.

The far lanes' clock pins are about 520 um from the corner in a straight
line. Branches to nearer lanes, and the top's own ``clk_core`` registers in
the west region, are padded to land within the 100 ps skew limit. Insertion
delay and skew are measured flat across the levels.

``clk_noc`` enters on the west edge and clocks only the FIFO sides in the
west region. Its tree is kept short, because the ``s_axis_*`` inputs have a
minimum input delay of 0 ps, and every picosecond of insertion at the
capturing registers must be repaired as hold delay on 514 inputs at FF.

9 Power grid and IR drop
========================

The lanes use M1 to M6 and carry their supplies on M6 straps. The top adds M7
straps across the whole outline and connects them to every lane's M6 straps.
The top's supplies are fed where the chip's M8 straps would cross its M7
straps, and those points are given to sign-off as sources. The drops of the
two levels add, so the 3% static limit per rail is shared as 1.5% (9.5 mV)
inside a lane and 1.5% at the top. Each macro is taken at 2 mW, which is
16 mW per lane.

10 Scan and clock gating
========================

All functional flops are scan flops, except the reset synchronizer flops.
The chains are listed below. The top routes each lane's chains to its own
top pins without joining them, and the top's own flops form chains for each
clock domain, so no chain crosses domains and no lockup latch is needed.

===========  =============  ===================================================
Chains       Clock          Flops per chain
===========  =============  ===================================================
4i to 4i+3   ``clk_core``   Lane i, about 900 (3,600 / 4, plan estimate)
32 to 35     ``clk_core``   Top, at least 2,176 (egress FIFO storage alone)
36 to 37     ``clk_noc``    Top, at least 2,052 (ingress FIFO storage alone)
===========  =============  ===================================================

The top's chains are more than twice as long as the lanes', so they set the
shift time of a pattern, at least 22 us at 100 MHz. The chain count is fixed
by the 38 pin pairs ``scan_in[37:0]`` and ``scan_out[37:0]`` (change 5).

Clock gates are ``ICGx1`` cells behind ``sce_clock_gate``. The FIFO storage
is gated by entry, and a lane gates its queues and wide registers. ``scan_en``
opens every gate in shift mode, and it is buffered as a tree because it
reaches every scan flop and gate. The lane's gates count inside its 190 ps
tree budget.

The plan leaves the scan enable tree to the flow. At the top the flow's
constraints hold ``scan_en`` at 0, as functional mode does, and under
that case analysis the timer gives its tree no transitions, so placement,
tree and routing repairs never buffer it: the routed top of run T9 had 91
pins over the 0.32 ns slew limit on the flow's extraction, up to 376 ps.
The top's flow therefore ends with a repair stage on the routed layout,
with ``scan_en`` free and only the tree's nets open to change. It
buffers the ``scan_en`` port, mends slew on the tree and repairs the
tree's hold as the shift mode times it. The shift mode leaves
``scan_en`` free with its budget on each shift clock (10% of the period at
the top, 65% at the lane), so sign-off times its setup and hold into every
scan flop and clock gate at both levels; on the top rebuilt in this way the
tree's latest arrival is 1.57 ns at SS, over 23 buffer levels, and the
lane's 2.11 ns over 21 (runs/scan_enable_timing.rst). The integration notes
give the tester's budget.

11 Reset of one domain
======================

A NoC reset resets the whole engine, lanes included, because a NoC reset in
the middle of a descriptor packet would otherwise leave a lane with a column
that never sees ``in_last``.

A core reset alone resets the lanes and the core-side logic, and leaves both
FIFOs to the NoC reset (change 1). While the core domain is in reset, the
ingress FIFO's core side pops and discards one entry a cycle, so the FIFO
empties without moving a pointer out of turn. The drain is taken from a
``clk_core`` register fed by the synchronized core reset, because the
reset asserts between clock edges and the read side, which only the NoC
reset clears, must take every pop at one edge in all of its flops. The NoC side sees the core
reset only through synchronized signals. The ``rst_core_n`` pin, synchronized
into ``clk_noc``, lowers ``s_axis_tready`` at the second or third ``clk_noc``
edge, and ``core_active``, synchronized the same way, keeps it low until the
core side has left reset. A packet tracker in the NoC domain, reset only by
``rst_noc_n``, discards the rest of a packet that the reset cut, so the parser
restarts at a header. The egress FIFO is untouched and keeps delivering its
words, and a beat presented on ``m_axis_*`` is held until it is taken.

The merge keeps one open-column flag per lane, reset only by the NoC reset
(change 2). A flag is set when a word of a column enters the egress FIFO and
cleared with the column's last word. After a core reset, ``out_ready`` stays
low until the merge has written one closing beat, which carries a word with
no bytes, kind offsets, last and error in every slot whose flag is set. The
receiver can then separate the cut column from the next one.

The minimum reset pulse of 16 ``clk_core`` cycles (interface specification,
section 2) covers the pin synchronizer, the fall of ``s_axis_tready`` and the
core side's emptying of a full ingress FIFO, with 10 cycles to spare (top
run reset_drain).

12 Aligned-row revision
=======================

This section describes the revision as built and laid out on the RTL
before change 14, whose scheduler joined one head span. The RTL patch
has since been brought to the scheduler of change 14 (commit 1a8e383):
each of the four picks carries its row-end flag, the join chain pads
every head that ends its row from the phase and the bytes ahead of it,
a head whose bytes fit and whose pad does not is not joined, and a pad
that passes 16 bytes fills the chunk and leaves a piece that reads
nothing. The patch keeps that logic in small modules at the nets it
replaces (64d1a29), and its simulations pass (``make ci-aligned``). The
points of section 12.6 were brought to the new scheduler for three of
their five rounds (238 cells and 13 flops, runs/aligned_eco.rst, A9).
The fourth cannot be built on run 26, because synthesis tests the
second head's room without forming the byte sum that the pad enters,
and the edits would pass the limit of 250 cells. A base that keeps the
join chain's sums as nets, as change 13 kept the earlier join test's,
is a change of the base RTL, so the revision has no ECO, layout or
sign-off on the RTL of change 14.

The base revision ships without the aligned-row option, which awaits the
customer's approval. It is planned as an ECO on the routed base databases of
the lane and the top, with the clock tree and the macros frozen. Its RTL and
testbench changes exist as patches, ``eco/aligned_rtl.patch`` and
``eco/aligned_tb.patch``, which ``make aligned-sources`` (``mk/aligned.mk``)
applies to copies of ``rtl/`` and ``tb/`` under ``build/aligned``. The base
RTL and testbenches are unchanged. The ECO netlists and layouts are built
and proved (section 12.6).

12.1 Behaviour
--------------

The option is bit 0 of ``CONTROL`` (address 0x1), named ``ALIGN_ROWS``. It
resets to 0. Bits 31:1 stay reserved, written as zero and ignored. In the
base revision all of ``CONTROL`` is reserved: the lane holds no flop for it,
and a write with bit 0 set changes nothing.

While ``ALIGN_ROWS`` is 1, each row's length, the sum of the lengths of its
kept spans (spans outside the buffer count as empty, as before), is rounded
up to a multiple of 4 before the offset sum. A row of length 0 stays 0, and
a length that is already a multiple of 4 is unchanged, so the pad of a row
is 0 to 3 bytes. Offsets entry i is ``COLUMN_BASE`` plus the rounded lengths
of rows 0 to i-1. In the data buffer each row's bytes are followed by its
pad bytes, of value 0x00, ahead of the next row's bytes; the last row of a
column is padded as well, so the column's data is as long as its last
offsets entry less ``COLUMN_BASE``. The pad bytes are data bytes like any
other: they are counted in ``out_bytes`` and marked in ``m_axis_tkeep``, and
they share data words with row bytes. Word boundaries still depend on
timing.

The bit is taken like every configuration write: it applies to every
descriptors beat that moves on ``in_*`` after the write, and the top sends a
write only to an idle lane, at least five edges after the last dispatch
beat moved to it (section 3.2). The bit is therefore constant within a
column. A core or NoC reset clears it. The top forwards a configuration packet's address and 32
data bits to the lane unchanged (``top_dispatch`` registers the header's
bits 35:32 and 95:64 and drives them on ``cfg_addr`` and ``cfg_data``), so
the top's RTL needs no change. With ``ALIGN_ROWS`` at 0 the patched lane is
the base lane.

12.2 Implementation
-------------------

The pad is made where ``lane_bank_scheduler`` forms each chunk's byte
count and positions. ``lane_span_queue`` marks the last kept span of each
row, and the scheduler keeps the phase, the column's byte count modulo 4
over the chunks issued. The last piece of a span that ends its row
counts the row's pad as bytes of the chunk, and a span joined behind it
starts after the pad. No bank read covers the pad's lanes, so the byte
crossbar gives them as zeros. ``lane_byte_crossbar`` and ``lane_packer``
are unchanged, and each piece's first and last byte count real bytes
only. The offsets path rounds in the adders of the pair sum and of the
prefix sum.

The new logic sits in small modules of ``rtl/lane_align.sv``, which the
patch adds. Each takes base signals and gives the value that replaces
one of them, at the net where the change enters the base logic, and the
base logic in front of and behind that net stays as it is. Synthesis of
the patched lane keeps these modules apart (``SYNTH_KEEP_MODULES``), so
that their ports are nets of its netlist. The table lists the changes.

========================  ========================  ==========================================
Unit                      Module                    Change
========================  ========================  ==========================================
``lane_config``                                     New flop ``align_rows``, written by
                                                    address 0x1, bit 0
``lane_arg_decoder``      ``lane_align_operand``,   Row a's bits 1:0 enter the pair adder
                          ``lane_align_low``        set, and the pair sum's bits 1:0 are row
                                                    a's
``lane_prefix_sum``       ``lane_align_operand``,   The running offset's bits 1:0 enter both
                          ``lane_align_low`` (two)  adders set, and bits 1:0 of both sums are
                                                    the running offset's
``lane_span_queue``       ``lane_align_row_end``    Marks each pick that ends its row, in new
                                                    flops ``select_end``, while ``ALIGN_ROWS``
                                                    is set
``lane_span_queue``                                 Each entry holds the row-end flag in a new
                                                    bit 31, which the head and the span handed
                                                    straight to the scheduler pass on
``lane_bank_scheduler``   ``lane_align_span_pad``   The pad of the span in hand, its padded
                                                    byte count in the join tests, the chunk's
                                                    end and byte count and the second piece's
                                                    position, and the spill
``lane_bank_scheduler``   ``lane_align_head_pad``   The pad of a head span joined whole, and
                                                    the clash test's distance, which refuses a
                                                    join that fits only without the pad
``lane_bank_scheduler``   ``lane_align_sum_pad``    The head span's pad in the two spans' byte
                                                    sum, which the whole-join test, the
                                                    chunk's end and its byte count read
``lane_bank_scheduler``   ``lane_align_phase``      The phase's next value, from the chosen
                                                    chunk end less the position
``lane_bank_scheduler``   ``lane_align_pad_load``   A piece that spills loads the rest of its
                                                    pad as a piece of its own, which reads
                                                    nothing
``sce_lane``                                        Wiring of ``align_rows`` and of the row
                                                    ends
========================  ========================  ==========================================

A row's length rounded up to a multiple of 4 is the length with bits 1:0
cleared and a carry into bit 2 where either was set. A two-operand adder
whose first operand has bits 1:0 set gives exactly that carry for its
second operand, since 3 plus bits 1:0 of the second passes 3 only where
they are not 0. The pair adder sets row a's bits 1:0 and so rounds row b,
and passes row a's bits 1:0 on in the pair sum. The prefix sum's adders
set the running offset's bits 1:0, which rounds row a in both sums
(``offsets_a`` adds row a itself, the running sum adds the pair sum,
whose bits 1:0 are row a's). Bits 1:0 of every offset stay those of
``COLUMN_BASE``. With ``ALIGN_ROWS`` at 0 every operand and sum is the
base's.

The scheduler's pad is the amount that takes the phase, plus the bytes
of the last piece of a span that ends its row, to a multiple of 4. Where
the piece's bytes and its pad pass 16 (a spill), the piece takes as much
of the pad as fills the chunk to 16 bytes and issues as one that is not
the last. The span state then takes the rest of the pad, 1 to 3 bytes,
as a last piece of its own (``pad_only``). That piece reads nothing, so
its chunk's first-piece read flag is clear, and the next span's first
bytes can be joined behind it. The piece's reads and its word count for
the clash test take the real bytes only, from the span's reach.

A head span of 16 bytes or less that ends its row and is joined whole
takes its pad at the chunk's end: ``lane_align_sum_pad`` adds it to the
two spans' byte sum, from which the chunk's end and byte count are
taken. A join whose bytes fit 16 and whose pad does not is refused by
the clash test, to which ``lane_align_head_pad`` then gives no distance
between the banks, so the head span goes on alone in the next cycle.
The reach test takes the head span's end from its length, so it counts
real bytes only, and the pad, which reads nothing, can pass the banks'
reach. The phase moves by each data chunk's bytes, the chosen chunk end
less the position, and a column-end marker and a core reset clear it. The column's last row is padded, so the marker finds it
at 0 in an aligned column, and the next column starts at 0 after an
unaligned one.

``lane_prefix_sum`` needs no new register, and ``lane_byte_crossbar``,
``lane_packer``, ``lane_egress`` and the top are unchanged. The entries'
row-end bits take their entry's gated clock, and the other new registers
are plain flops on ``clk_core`` without a clock gate. The new registers
are these 13:

* ``u_config.align_rows``
* ``u_span_queue.select_end[1:0]`` (the pick ends its row)
* ``u_span_queue.g_entry[*].stored[31]`` (the entry's row-end flag, six
  entries)
* ``u_bank_scheduler.phase[1:0]`` (column's byte count modulo 4)
* ``u_bank_scheduler.span_row_end`` (the span in hand ends its row)
* ``u_bank_scheduler.pad_only`` (the span state holds a pad piece)

Registers whose input logic changes, by name: ``u_arg_decoder.pair_sum[1:0]``;
``u_prefix_sum.offsets_a``, ``offsets_b`` and ``running``, through the
adders' operands and bits 1:0; ``u_bank_scheduler.span_bytes`` and
``span_last`` (the pad piece's load), ``chunk_first``, and every register
behind the join tests and the chunk's end (``chunk_bytes``,
``chunk_second``, ``chunk_second_position``, ``second_high``,
``position``, ``exact_end``, the credits, the span state and the span
queue's ``read_select`` and ``count``).

The base scheduler keeps seven nets whole through synthesis, which are
the points where the change enters its netlist: the span's reach
(``span_reach``), the clash test's distance (``distance``), the
whole-join flag and the two spans' byte sum (``join_whole``,
``join_sum``), the chunk's byte count (``issue_bytes``), the whole
join's end (``end_head``) and the chosen chunk end (``chunk_end``).

12.3 Latency and throughput
---------------------------

No stage is added. The offsets path rounds in its adders, and the pad is
counted in the chunk that ends its row. Where it passes 16 bytes, its rest
issues as a piece of its own that the next span's first bytes can join.
The figures below were measured on the patched RTL (``make
bench-lane-aligned``, ``bench-lane-aligned-base``, ``bench-top-aligned``
and ``bench-top-aligned-base``).

======================================  ===================  ==================
Figure                                  ``ALIGN_ROWS`` = 1   ``ALIGN_ROWS`` = 0
======================================  ===================  ==================
Lane words per 1,000 cycles, workload   1,000                1,000
Top, slowest lane, words per 1,000      1,000                1,000
cycles, workload
First byte, idle lane (workload)        7                    7
First byte at worst, short_rows         14                   14
(tiny-span beats)
======================================  ===================  ==================

Inside the measured window only the workload's 61-byte rows have a pad,
which brings them to 64 bytes. Pads cost cycles in three ways: a pad
piece takes an issue cycle where the next span cannot join it, a join
that fits the space or the banks without the pad may not fit with it,
and the pad bytes are output words of their own. The lane run aligned
takes 10,402 cycles with the bit set. A probe bound to a scratch copy of
the patched lane of commit 778ef85, which is not part of ``make``,
counted in that run 168 pieces that spill, each leaving a pad piece, 22
of them right before a column-end marker, 67 joins behind a pad piece
and 74 whole joins refused by the head span's pad. The probe was not
repeated on the patch's last form, whose refusal and phase take other
nets to the same function (make bench-lane-aligned gives the same cycle
counts). With the bit clear, every base lane run gives the base's cycle
count, words and first-byte figures exactly.

12.4 Size
---------

The ECO may add or move at most 250 cells in a lane and 60 at the top.
The patched lane synthesizes to 20,156 cells and 6,922 registers
(``make synth-lane-aligned``, with the modules of section 12.2 kept
apart), against 19,894 and 6,909 for the base.

The edits are built at the points that ``eco/aligned_points.py`` names,
on the routed base netlist (``make eco-edits-lane``:
``flow/common/eco_points.py`` builds only the logic in front of each
point, from the patched netlist's cells, and stops at routed nets of the
same function). The table gives the parts on the routed lane of run 24.

===========================  =======================================  =====  =====
Part                         Point in the routed lane                 Cells  Flops
===========================  =======================================  =====  =====
``ALIGN_ROWS``               New flop ``align_rows``                  5      1
Rounding in the offsets      The adders' loads of ``length_row_a``    16     0
path                         and ``running`` bits 1:0, the sums'
                             bits 1:0
Row ends of the two picks    New flops ``select_end``                 45     2
Row-end flag in the entries  New flops ``stored[31]`` of the six      6      6
                             entries
Pad of the span in hand      Loads of ``span_bytes``, but the reach   45     0
                             adder, and of ``span_last``
Pad of the head span         Loads of ``join_sum`` and of the clash   47     0
                             test's ``distance``
Pad piece, phase, row end    Data inputs of ``span_bytes``,           30     4
                             ``span_last``, ``chunk_first``; new
                             flops ``phase``, ``span_row_end``,
                             ``pad_only``
Total                                                                 194    13
===========================  =======================================  =====  =====

About a third of the new cells are inverters: every register output is
the complement (the scan flop's QN pin), and a moved load keeps its
polarity. The stage's repair then leaves 212 cells added and 3 moved,
215 in all (section 12.6, run A25). The limit is met.

12.5 Verification
-----------------

The reference model takes the option as ``Lane(aligned=True)`` and
``Top(aligned=True)``, and its default is the base revision. The model
gives the data and offsets of each column, not its word boundaries, so
the third form's cycle changes need no model change. ``gen_cases.py
--aligned`` writes the revision's cases to ``build/aligned/cases``: every
base case played with ``ALIGN_ROWS`` set before its first beat, the top's
config_after_last changing the bit right behind a column's descriptors
packet, its config setting and clearing it with reserved bits, and a lane
run aligned with rows of every length from 0 to 40 in one to four spans,
zero-length rows, pads ending near or past the end of a pair of words
from the span's first word, spans at the buffer's end and outside it,
back-to-back writes and columns with the bit clear. For the hazards of
the pad at issue it also holds the cases below.

==========================================  =============================================
Hazard                                      Case
==========================================  =============================================
Pad across a word boundary                  Lane aligned: 96 rows of a short span and a
                                            span of three to six words from the same
                                            bank, each followed by a row of 13 to 15
                                            bytes
Pad at a column's end                       Lane aligned: 18 columns, 12 of them ending
                                            in a row built to leave a pad piece right
                                            before the column-end marker; top
                                            config_after_last
Row end inside a chunk that would join      Lane aligned: 80 row pairs, joined behind
the next row's first bytes                  the pad, refused at 16 bytes, joined behind
                                            a pad piece, refused by the next row's own
                                            pad, and a long span's first bytes joined
                                            behind the pad; top unaligned_rows
Core reset in mid-pad, access in the        Lane reset: the lane is cut at cycles chosen
first cycle after it                        for a held pad piece (twice) and for the
                                            issue of a piece that spills, and a beat is
                                            offered in the first cycle after the reset;
                                            top core_reset and noc_reset on rows built
                                            to spill
Bit set right behind a column with the      Lane aligned: 30 changes at the first idle
bit clear                                   cycle, each column starting with a short
                                            span and the set ones ending in a row built
                                            to leave a pad piece
==========================================  =============================================

The lane testbench takes a reset placed by the prelude (``OP_RESET``),
so that the reset case can cut the lane at a given cycle. The cut cycles
were found with a probe of the scheduler's state on a scratch copy of
commit 778ef85's patch, and must be found again after a change to the
lane's timing. That probe counted each hazard in the runs: 168 pad
pieces in the lane run aligned, 22 of them right before a column's end,
67 joins behind a pad piece and 74 whole joins refused by the head
span's pad, and in the lane run reset two cuts while a pad piece was
held and one on a spill. A reset while a pad piece waits for a credit
was not produced, and no case makes a pad cross an output word's end
under the scheduler that reads from any byte. A
configuration write cannot come in the first cycle after a reset, since
``idle`` is low then, so the earliest is the fourth.

The revision's lane bench has the base's eleven runs and aligned, and
the top bench keeps its twelve runs and reset_drain on the revision's
cases. Its
workload run also fails when a lane moves fewer words than core cycles
in the window. Both benches also run the base cases on the patched RTL.
The base RTL fails all twelve lane runs and ten of the twelve top runs on
the revision's cases (workload and config_wait pass, since their rows are
multiples of 4). ``make ci-aligned`` runs the model tests, all four
bench targets and ``make loop-trace-aligned``, which compares the
patched lane's offsets with the reference form of the prefix sum (its
direct sum of the rounded lengths).

The revision has its own sign-off configuration,
``signoff/sce_lane_aligned.toml`` and ``signoff/sce_top_aligned.toml``
(designs ``designs/*_aligned.json``), with the same locked limits. Its
function groups lock, design, bench, coverage and mutants are run by
``make signoff-ci-lane-aligned`` and ``signoff-ci-top-aligned``. Their
results in sign-off runs A25 and TA10 are given below.

=====================  ========================  ========================
Group                  Lane                      Top
=====================  ========================  ========================
Lines covered          100% (753 of 753)         99.7% (994 of 997)
Branches covered       100% (269 of 269)         99.2% (377 of 380)
Mutants caught         30 of 30                  29 of 30 (1 set aside)
Control mutants        19 of 20 (1 proved        19 of 20
caught                 equivalent)
=====================  ========================  ========================

All groups pass at both levels. The lane's survivor is the chunk clock
gate's enable held at 1 (README, section 3). A mutation of the scheduler's phase,
left uncleared by the core reset and applied by hand to a scratch copy,
passes every lane run and fails the top's core_reset and noc_reset runs.
The lane cannot show it, because the reset clears ``ALIGN_ROWS`` and the
column-end marker of the base-format column that the reset case then
checks clears the phase too. A pad-only flag left uncleared by the reset
is caught only by the new reset cases. A7's draw at the top had left a
survivor in the span queue's row phase, which the third form no longer
has. The cases that caught it (a kept span of 6 or 7 bytes, a span
outside the buffer and a kept span, first in a column on an idle lane)
stay in lane aligned and top unaligned_rows.

The top's two survivors are in base logic, survive on the base RTL as
well, and no test that passes on the real RTL can catch either of them:

* ``u_lane3.u_arg_decoder.row_mask[2]`` stuck at 0 in ``row_mask ==
  4'd0`` differs only for a mask of 4'b0100. The parser gives a
  descriptors beat a mask of 0001, 0011, 0111 or 1111, and the lane queues
  only descriptors beats. A mask of 0100 appears at the queue head only
  from a fill beat while the queue is empty, where ``pair0_needed`` is not
  used. A queued mask of 0100 would stop the real decoder, so a bench with
  one cannot pass.
* The ``kind == KIND_FILL`` term of ``u_lane2.u_ingress`` stuck at 1 is
  applied by the mutation to the port register's use only, where it counts
  only while a descriptors beat waits on a full queue. The queue's room and
  the read condition are then 0 whatever the term gives, so ``in_ready``
  never changes. The same term at the ``in_kind`` use is caught by the top
  run dispatch_rate.

Both were checked on scratch copies outside the repository: counters in
all twelve top runs and eleven lane runs found no cycle where either
mutant changes a used value, each mutant applied by hand to its one lane
passed all twelve top runs, and a k-induction proof on copies of
``lane_ingress`` and ``lane_desc_queue``, with two facts of the rest of
the lane taken as assumptions, showed the second term unchanged in every
reachable state. These checks are not part of ``make``. They were made on
the first form's RTL and cases and were not made again on the third
form's, whose changes reach neither the decoder's pair selection nor the
ingress port register.

12.6 ECO layout
---------------

The edits are made in five rounds, each on the routed netlist as the
rounds before it left it, so that a round reads nets whose function the
round before settled. The first sets the adders' low operand bits and
adds ``align_rows`` and the picks' row-end flops. The second gives the
offsets their low bits (where synthesis has folded a sum bit into its
registers' input gates and no routed net carries it, those inputs are
rebuilt), adds the entries' row-end flops and moves the loads of the
span state's byte count and last flag to the padded values. The loads
of the span's reach adder keep the real count. The third moves the loads
of the two spans' byte sum to the sum with the head span's pad, and the
fourth those of the clash test's distance to the distance that
``lane_align_head_pad`` gives. The fifth gives the span state its
pad-piece load and makes the scheduler's new registers. A moved load
follows its net through inverters and buffers, and a cell whose output
reaches only the span state's own registers, such as their hold path,
keeps the base value. A self-check compares every register input of the
edited netlist with the patched lane's on random patterns and finds none
that differs.

The base lane's flow gives the scheduler's registers and the span
queue's pop state 185 ps of setup uncertainty in place of 35
(``constraints/sce_lane_flow.sdc``), so that the base is built with room
for the pad ahead of the join test. Sign-off and the hand-off views read
the mode files, which do not have it, and the ECO stage drops those
lines from the routed base's constraints.

The lane's ECO (``make gds-lane-aligned``) runs on the base's routed
database. It applies the edits of section 12.4, places each new cell by
its neighbours with every old cell locked, then draws each new cell to
the mean of its nets' centres, clocks each new flop from the nearest
leaf of its clock or from its entry's clock gate and puts it on the
nearest point of a scan chain. Before any repair, each logic cell on the worst path to every
endpoint under 25 ps of setup slack, old or new, takes the SLVT cell of
the same footprint, in rounds until no such path is left. ASAP7's
threshold flavours share outlines and pins, so the swap moves no cell and
changes no wire. An old cell is let go of its hold for the swap alone.
The stage then repairs only the new cells and the touched nets. Old cells
on the paths that still come within 80 ps of a miss may take another cell
of their own footprint, with no buffer added for the margin alone, and
none of them moves. The stage reroutes and refills, and on the extracted
wires runs the threshold swap once more. ``make equiv-lane-aligned``
proves the ECO netlist equivalent to the patched RTL. Its job has no
hints, because the patched synthesis's stages, which describe another
netlist, led the search to no relation between the registers and an
undecided verdict. Every claim of equal function in the edits is proved
by z3 before a net is reused, after random patterns had let twelve wrong
reuses through in an earlier form.

On run 24 the repair adds 5 cells, and 3 old cells move.

The top's part (``make gds-top-aligned``) is the base's routed top timed
with the aligned lane's views and merged with its GDS. It first times the
same database with the base lane's views and repairs only where the
aligned views read worse, because the flow's own slack may lie below 0
where sign-off reads the base above it. It needs no fix, so it adds no
cell and its DEF and netlist are the base's.
``make equiv-top-aligned`` proves that netlist equivalent to the patched
copy's top with the lanes compared at their pins. Sign-off's frozen check
starts from the base top's routed netlist and keeps its ports, logic,
netlist and clock tree.

The trials of the present form are in runs/lane_row_ends.rst, and those
of release 1.2's form in runs/aligned_eco.rst.

13 Verification status
======================

The base revision's figures below were measured on the RTL of commit
0d58b79 (change 14) by the runs named: lane run 26 and top run T25 of its
development build (runs/README.rst) and the project's scripts on them,
or from release 1.0's build where the target was not measured again (the
scan enable tree of the lane). The aligned revision has no layout on
this RTL, so its rows give simulations of the patched RTL only. The SRAM
has a typical timing view only, so every slack through it rests on that
view with its 10% derate and is an estimate.

=======================================  ==========================================  =======================
Figure                                   Run                                         Result
=======================================  ==========================================  =======================
Cells of each level and of the engine    ``make placed-cells``, lane run 26, T25     275,923 placed
Words per 1,000 cycles                   Lane testbench run workload, whose sweep    1,000 and 1,000
                                         holds columns of 40 and 24 aligned
                                         16-byte rows, of 64-byte rows at
                                         5 + 72k, of 64-, 32-, 16- and 48-byte
                                         rows at 3 + 77k, 5 + 45k, 3 + 29k and
                                         7 + 61k, of one-span rows of 8 down to
                                         4 bytes and of rows of 20 + 4, 9 + 9,
                                         4 + 4, four 4-byte and 5 + 1 + 7
                                         bytes; top testbench run workload,
                                         eight lanes of 64-byte rows at 3 + 77k
Data words short inside a column         Lane testbench run workload                 none
First-byte latency                       Lane testbench runs workload, short_rows    6, and 13 at worst
Lane starting utilization                ``make floorplan-check-lane``, run 26       58.4%, a listed miss
Reset drain at one edge                  Top run reset_drain with the probes of      pass (fails on the
                                         ``make bench-top``                          unregistered drain)
Mutants caught, lane and top             Sign-off runs 26 and T25 (top: repeated on  30 of 30, 29 of 30
                                         the cases of 0400ece)
Flat insertion delay and skew            ``make clock-tree-check``, top run T25      533.1 ps, 70.0 ps
Flat setup and hold, func mode           ``make flat-timing``, top run T25           +15.4 ps, +10.4 ps
Gray pointer bounds, both modes          ``make pointer-bounds``, top run T25        1.0 ns, 4 of 4 paths
Static IR drop                           Sign-off, lane run 26 and top run T25       0.40%, 1.36%
Scan shift through every chain           ``make own-signoff``, top run T25           42 of 42 chains
Scan enable tree, latest arrival, SS     The top's repair stage, ``make              1.40 ns, 2.11 ns
                                         scan-enable-tree-lane`` (release 1.0)
Routed top netlist against its RTL       ``make equiv-top``, top run T25             equivalent
Hand-off SDC read in a fresh session     ``make handoff-sdc-check`` (release 1.2)    pass, 8 files
Loop trace                               ``make loop-trace``                         identical
Loop setup at SS                         ``make loop-timing``, lane run 26           +159.3 ps
Aligned rev., words per 1,000 cycles     Lane and top runs workload, patched RTL,    1,000 and 1,000
                                         ``ALIGN_ROWS`` set and clear                (both values)
Aligned rev., first-byte latency         Lane runs workload, short_rows, patched     6, and 13 at worst
                                         RTL, ``ALIGN_ROWS`` set and clear           (both values)
Aligned rev., base cases on patched RTL  ``make bench-lane-aligned-base``,           base cycles, all runs
                                         ``bench-top-aligned-base``                  pass
=======================================  ==========================================  =======================

The top's survivor is bit 2 of the scheduler's ``follow_distance`` stuck
at 1 in one lane. It changes ``room_one`` only for a distance of 3, where
the head's reach is 16 bytes, so ``follow_short`` is low and the branch
that reads ``room_one`` is not taken: no test can catch it. T25 had two
more survivors in the lane logic of change 14 (a bank match of the read
decode and the span queue's read select in the head's row bit 7), which
the short-span rows of the top case unaligned_rows now catch. The lane's
and the top's control survivors are those of section 12.5 and the README.

Sign-off runs for the base revision pass at both levels (lane run 26 and
top run T25). The aligned revision's two runs stand in
``signoff/pending``, since no ECO was made on this RTL. The flat figures
above read sign-off's own extraction. The review of the plan, and the
test or run that covers each of its findings, is kept in the String
Construction Engine Design Review.

14 Changes from the plan
========================

The changes below were made to the String Construction Engine Implementation
Plan after its design review. Each is described where it applies.

===  ==============================================  ================================================
No.  Change                                          Reason
===  ==============================================  ================================================
1    Both FIFOs are reset only by the NoC reset.     Asserting the core reset asynchronously into
     The ingress FIFO's core side discards its       running ``clk_noc`` registers could take a beat
     entries during a core reset, and the NoC side   in some flops and not in others. ``s_axis_tready``
     sees that reset only through synchronizers      now falls at the second or third ``clk_noc``
     (section 11).                                   edge, not the first.
2    Open-column flags and a closing beat after a    After a core reset the receiver could not tell
     core reset (section 11).                        a cut column from the next one.
3    A configuration write also waits at least five  ``idle`` falls a cycle after a beat moves, so
     edges after the last dispatch beat moved to     the top could see it high behind a beat and a
     the lane (section 3.2).                         write could overtake descriptors.
4    No skid registers at the merge, a shared        The planned top exceeded its planned size of
     ``out_ready`` with two free entries, 1,088-bit  24,000 cells. This saves about 4,000 cells.
     egress entries and no output register
     (section 3.3).
5    Top scan ports ``scan_in[37:0]`` and            The plan left the count to the scan plan
     ``scan_out[37:0]`` (section 10).                (four chains per lane and six at the top).
6    Byte buffer of 2,048 x ``BANKS`` bytes, bank    With 6 banks a fixed 64-byte beat would write
     row of 8 x ``BANKS`` bytes, one bank row per    two words into one bank in a cycle.
     fill beat (section 4.2).
7    Descriptor queue of eight beats in each lane    The dispatch bus is one stream in packet order,
     (section 4.1).                                  so a lane with a full queue stalls every lane.
                                                     With one queued beat the slowest lane of the
                                                     top workload gave 378 words per 1,000 cycles,
                                                     with four 982 and with eight 1,000.
8    The aligned revision makes each row's pad in    A7's pad in the span queue's entry fields came
     the bank scheduler at issue, as bytes of the    to 356 cells added or moved against the limit
     chunk that ends the row, from a phase of the    of 250. Counted on the routed lane, a pad sent
     column's bytes and a row-end flag that the      with the chunk to the crossbar plans at 169
     span queue carries, and rounds the row          cells with 11 flops and the scheduler's pad at
     lengths in the offsets path's adders. No pad    162 with 7. The latter was built, and adds or
     count travels to the packer (sections 12.2,     moves 181 (section 12.4).
     12.4).
9    The span walk and the row decode read the       While a column's last offsets word waited for
     descriptor queue with a pointer each, and an    its data, the shared head held the next
     entry is free once both have passed it          column's first beat, and every column end cost
     (section 4.1).                                  two egress cycles with short rows.
10   A chunk completes one word at most and issues   With one credit left only a chunk inside the
     with one data-word credit. With none left,      word in progress could issue, and the packer
     the scheduler holds the word in progress by an  sent the bytes in hand as a short word at every
     empty chunk (section 4.1).                      such pause.
11   The lane keeps the core outline of its first    The second read port of the descriptor queue
     synthesis (114.372 x 114.48 um), in which it    grew the lane to about 4,085 um2 of cells, for
     starts at 53.6% utilization (section 7.1).      which the 53% rule gave a die of 13,466 um2,
                                                     over the 13,300 um2 goal and the top's slots.
                                                     The entries of change 12 took it from 54.7% to
                                                     53.6%.
12   The bank scheduler reads the next 16 bytes of   The scheduler read 16-byte windows counted from
     the span in hand each cycle from any byte, and  a span's first word, so a cycle carried fewer
     the last piece of a span takes the next span's  than 16 bytes wherever a row's last window and
     first bytes as far as the banks after its own   the next row's first did not fit in 16 bytes
     words reach. The span queue's entries shrink    together. Rows of 64 bytes at 3 + 77k gave 943
     from 52 bits to 31 (section 4.1).               words per 1,000 cycles, and rows of 32 bytes at
                                                     5 + 45k 910. The lane workload, which holds such
                                                     rows, now gives 1,000 (975.6 before).
13   The scheduler keeps seven nets of its join      The aligned revision's pad enters the join
     test through synthesis, and the lane's flow     test, where the new base had no net of its own
     holds its registers 150 ps short (sections      for the ECO to reach, and its logic ahead of the
     12.2, 12.6).                                    join test needed 65 to 110 repair buffers on a
                                                     base laid out to the plain constraints, over
                                                     the ECO's limit of 250 cells.
14   The offsets path advances in the cycle the      One-span rows of 4 to 8 bytes gave 659 to 969
     port takes its offsets word, and a column's     words per 1,000 cycles, and rows of several short
     last word loads                                 spans (20 + 4, 9 + 9, 4 + 4, four 4-byte and
     as the word before it leaves. The span walk     5 + 1 + 7 bytes) 630 to 932. All give 1,000 on
     writes up to four spans and a marker a cycle    commit 1732b8e and its follow-up (runs/lane_short_spans.rst). The
     into eight entries, and the scheduler joins up  lane grew by about 350 um2 of cells and starts
     to three head spans (sections 4.1, 4.3, 5).     at 58.3% in its kept outline; the seven kept nets
                                                     of change 13 are gone with the join they served.
===  ==============================================  ================================================
