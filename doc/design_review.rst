===========================================
String Construction Engine Design Review
===========================================

1 Review of the plan
====================

Before any design work, the String Construction Engine Implementation Plan
was reviewed by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. The faults they could show are listed below with the
fix and the test or run that covers each. Lane and top testbench runs are
named as in the testbenches, and runs/ holds the records of the flow runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Spine credits through two register stages each way, with one merge
       slot per lane, return after 7 to 8 cycles, so a lane sends one word
       every 8 cycles. Dispatch has the same limit.
     - No register stage along the spine. Every spine link is a valid and
       ready pair with a registered ready, and its receiver keeps room for
       the transfer in flight. For egress that receiver is the egress FIFO,
       which lowers ``out_ready`` with two entries free (change 4).
     - Top run workload. The slowest lane moves at least 1,000 words per
       1,000 cycles with all eight lanes busy: 1,000 at 2540aca, once S5
       was fixed (378 before).
   * - R2
     - high
     - Four 3-byte rows wait in the packer for the next descriptor beat,
       which can come 8 to 256 cycles later behind other lanes' packets, so
       the first byte leaves at cycle 17 or later against 14.
     - The packer sends a partial word when neither gathered bytes nor a
       hold follow in the next cycle. The scheduler sends a hold only while
       no data-word credit is left (T2).
     - Lane run short_rows, with idle gaps and with beats of four rows of
       four 1- to 3-byte spans. Every row's first byte leaves within 14
       cycles.
   * - R3
     - high
     - A configuration write reaches the lane within 3 cycles while most of
       a column's rows are still queued, so the rest of the column is built
       with the new setting. With the aligned-row bit, offsets and data then
       disagree.
     - The lane reports ``idle``, and the top writes configuration only to an
       idle lane (tightened by S1). In the aligned-row revision the row-end
       flag rides with the row's last kept span through the span queue,
       and the bank scheduler makes the pad at issue (specification,
       section 12.2).
     - Top run config_after_last, which writes configuration right after a
       column's last descriptor; on the aligned revision's patched RTL it
       changes ``ALIGN_ROWS`` there. The lane testbench fails on a write
       while ``idle`` is low; the top testbench cannot see a lane's
       ``idle`` and checks the outcome.
   * - R4
     - medium
     - With ``BANKS`` = 6, a 64-byte fill beat maps two words each onto banks
       0 and 1 in one cycle, and span addresses from 12,288 wrap onto low
       rows.
     - A fill beat is one bank row of 8 x ``BANKS`` bytes, the buffer holds
       2,048 x ``BANKS`` bytes, and a span past it is an error. With 6 or 7
       banks the span split takes one more stage inside the latency margin.
     - The lane testbench built with ``BANKS`` = 6 (``make
       bench-lane-banks6``), outside sign-off. Every run passes; since
       change 14 short_rows takes 13 cycles at worst there (15 before).
   * - R5
     - medium
     - Offsets words share the lane's one-word egress port, so 16-byte rows
       give 0.8 data words per cycle and 8-byte rows 0.67.
     - None. The requirement's word rate counts both kinds of word, and the
       interface specification states the data rate L / (L + 4) for rows of
       L bytes.
     - Top run workload, which reports data words, offsets words and their
       sum.
   * - R6
     - high
     - A core reset alone with ``m_axis_tready`` low drops ``m_axis_tvalid``
       without a handshake, keeps ``s_axis_tready`` high for beats that are
       then lost, and lets the parser read a fill data beat as a header.
     - The egress FIFO and a presented beat are kept. ``s_axis_tready`` falls
       through a synchronizer (S2). A packet tracker reset only by
       ``rst_noc_n`` discards the rest of a cut packet.
     - Top run core_reset, in mid-packet with egress stalled, with
       AXI4-Stream assertions on both ports and a transfer in the first
       cycle after the reset.
   * - R7
     - high
     - A NoC reset alone empties the FIFOs in the middle of a descriptor
       packet, the lane never sees ``in_last``, and the next column is
       joined to the cut one without error.
     - A NoC reset resets the whole engine, lanes included.
     - Top run noc_reset, in mid-traffic and with a packet in the first
       cycle after it.
   * - R8
     - medium
     - A descriptor packet whose header announces 8 beats but ends at beat 3
       has already sent rows to the lane and cannot be dropped whole, and a
       fill at row 250 for 10 beats wraps onto rows 0 to 3.
     - Every malformed case has a stated outcome. A short packet is closed
       at ``tlast`` with error, a long one is cut at its header's count, and
       a fill past the last bank row is rejected at its header.
     - Top run malformed, with short, long and out-of-range packets.
   * - R9
     - high
     - With 2,500 um2 of cells in a 10,300 um2 lane and 12 um channels that
       hold only 402 um2 of registers, the north band starts at 79% density.
       The stated side of 104 to 112 um also gave 48% to 50.5% utilization.
     - The side follows from the 53% rule (102 to 111 um, planned at 108 um).
       The channels hold the bank registers, the fill write path and the
       first crossbar stage, and area is budgeted by region at no more than
       about 60%.
     - Density map and per-region density report of the first lane
       placement, recorded in runs/: 65.0%, 65.1% and 65.0%, then 62% with
       the final netlist. The channels hold the read decode and first
       crossbar stage instead of address registers (see 4.3 of the
       specification).
   * - R10
     - medium
     - The far lanes' clock pins are 664 um from the corner along the trunk,
       not 500, so the trunk takes 345 to 385 ps against a 350 ps share.
     - Trunk budget of 385 ps on double-width, double-spacing M7 and M6,
       with the tree builder's wire model set to them, and 190 ps in a lane
       with its clock gates, which leaves 20 ps.
     - Flat insertion delay and skew check on the routed top and lanes
       (``make clock-tree-check``). Open: the top routed with a lane
       abstract read 617.6 ps and 204.4 ps, and the top with the lane's
       real views is not yet routed.
   * - R11
     - medium
     - The top's estimate left out the FIFO read selection (about 6,400
       cells on 1,600 bits) and the spine repeaters, so the top is about
       30,000 cells, not 21,000.
     - Estimate raised to about 30,000 cells, then brought near 24,000 by
       S4. The measured count replaces it in the specification, with its
       difference from the requirements' 12,000 and 204,000.
     - First synthesis of both levels: top 23,350 cells without the lanes,
       engine 177,198 at 2540aca (specification section 6).

2 Review of the changes
=======================

Cases S1 to S4 came from a second reading of the plan and the
requirements, and S5 from the top testbench's workload run. Each led to
one of the changes listed in section 14 of the String Construction Engine
Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The top's registered copy of ``idle`` is still high for two cycles
       after a dispatch beat moves, so a configuration packet right behind a
       descriptor packet overtakes its descriptors.
     - Change 3. The top writes configuration only when ``idle`` is high and
       at least five edges after the last dispatch beat moved to that lane.
     - Top run config_after_last, with the packets back to back.
   * - S2
     - high
     - The core reset, asserted asynchronously into running ``clk_noc``
       registers, can reach some of them a cycle before others, so a beat
       can be taken by some flops and not by others.
     - Change 1. Both FIFOs are reset only by the NoC reset, the ingress
       FIFO's core side discards its entries during a core reset, and the
       NoC side sees that reset only through synchronizers. The drain is
       registered on ``clk_core`` (T3).
     - Top runs core_reset and reset_drain.
   * - S3
     - high
     - After a core reset, the words of a cut column are followed by the
       next column of the same lane, and the receiver cannot tell where the
       cut column ends.
     - Change 2. The merge keeps an open-column flag per lane, reset only by
       the NoC reset, and writes a closing beat (no bytes, kind offsets, last
       and error) in every open slot before any new word.
     - Top run core_reset.
   * - S4
     - medium
     - The planned top of about 30,000 cells exceeds its locked planned size
       of 24,000 cells.
     - Change 4 removes the per-lane skid registers and the FIFO output
       register (about 4,000 cells), and the FIFO storage is clock-gated by
       entry without enable multiplexers.
     - First synthesis: 24,576 cells in the top's first trial, 23,350 at
       2540aca, within the planned 24,000.
   * - S5
     - high
     - The dispatch bus is one stream in packet order, and a lane held one
       queued descriptor beat, so a lane with a full queue stalled every
       lane. The top workload ran the slowest lane at 378 words per 1,000
       cycles.
     - Change 7. Each lane queues eight descriptor beats (four gave 982,
       six 990).
     - Top run workload, 1,000 at 2540aca.

3 Review of release 1.2
=======================

The cases below were reported against release 1.2, whose workloads had
hidden them: the lane workload was one long column and the top's used
columns of 16 rows. Each was fixed in the RTL, the constraints or the
hand-off step, and both revisions were laid out and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A column's last offsets word waits in the egress for the column's
       data, which holds the offsets path. The descriptor queue popped a
       beat only when both paths were done with it, so the span walk
       stopped after the next column's first beat, and every column end
       cost two egress cycles with short rows.
     - Change 9. The span walk and the row decode read the descriptor
       queue with a pointer each, and an entry is free once both have
       passed it.
     - Lane run workload, whose sweep now holds columns of 40 and 24
       aligned 16-byte rows: 967.0 words per 1,000 cycles before T1 and T2
       were fixed, 1,000 after.
   * - T2
     - high
     - With one data-word credit left the scheduler issued only a window
       that ended in the word in progress, and the packer sent the bytes in
       hand as a short word. Rows off an 8-byte boundary then split a word
       at every credit pause, with two short words in each column.
     - Change 10. One credit lets any chunk go, and with none left the
       scheduler holds the word in progress by an empty chunk.
     - Lane run workload, whose sweep now holds columns of 64-byte rows 5
       bytes past an 8-byte boundary. It fails on any column with a short
       data word before its last: 64 columns before, none after.
   * - T3
     - high
     - The ingress FIFO's drain took the core reset straight from its
       synchronizer, which asserts between clock edges, into read-side
       registers that only the NoC reset clears, so a reset near an edge
       could move some of them and not the others.
     - The drain comes from a ``clk_core`` register fed by the synchronized
       core reset (section 11 of the specification).
     - Top run reset_drain, with the probes of the project's own top bench:
       the inputs of registers that the core reset does not clear may
       change only at ``clk_core`` edges. It failed before the fix.
   * - T4
     - medium
     - The ingress write pointer and the egress read pointer, launched on
       ``clk_noc``, were bounded by the ``clk_core`` period (1,176 ps).
     - All four Gray pointer paths are bounded by 1.0 ns in both mode
       files.
     - ``make pointer-bounds`` (part of ``make own-signoff``), which failed
       on the old bound.
   * - T5
     - medium
     - The hand-off SDC sourced a helper of the sign-off installation to
       build every port budget, so an integrator's timer stopped there.
     - ``make handoff`` writes each level's SDC in a timing session as
       plain values.
     - ``make handoff-sdc-check``, which failed on the copied files.

4 Review of the mended build
============================

The cases below were reported against the build that mended T1 to T5.
The first was fixed in the RTL, the aligned revision's patch and ECO were
brought to the new RTL, and both revisions were laid out and signed off
again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The scheduler read a span in 16-byte windows counted from its
       first word and joined the next span only where the two windows'
       bytes fit in 16. Wherever a row's last window and the next row's
       first did not, a cycle carried fewer than 16 bytes: 64-byte rows at
       3 + 77k gave 943 words per 1,000 cycles, 32-byte rows at 5 + 45k
       910.
     - Change 12. The scheduler reads the next 16 bytes of a span from any
       byte, and the last piece of a span takes the next span's first bytes
       as far as the banks reach.
     - Lane run workload, whose sweep now holds columns of 64-, 32-, 16-
       and 48-byte rows at 3 + 77k, 5 + 45k, 3 + 29k and 7 + 61k: 975.6
       words per 1,000 cycles before, 1,000 after. The aligned workload
       adds 61-byte rows at 3 + 77k (964.4 before, 1,000 after), and the
       top's sustained run eight lanes on the 64-byte rows (991 before,
       1,000 after).
   * - U2
     - medium
     - The lane started at 54.7% utilization against the target of 53%,
       and the floorplan check's range had been widened to 55.5% so that
       it passed.
     - The check's range is 51.5 to 54.5% again. The span queue's entries
       of change 12 take 31 bits in place of 52, and the lane starts at
       53.6% in the kept outline.
     - ``make floorplan-check-lane`` (part of CI), start_utilization.
   * - U3
     - high
     - The prefix sum held whenever the egress held an offsets word, also
       in the cycle the port took it, and a column's last offsets word was
       formed in a cycle of its own: one-span rows of 4 to 8 bytes gave 659
       to 969 words per 1,000 cycles.
     - Change 14. The prefix sum advances as the port takes the word;
       the last word loads as the word before it leaves. The reference form changes the same way.
     - Lane run workload with one-span rows of 8 down to 4 bytes (975.3
       words per 1,000 cycles before, with U4's rows, and 1,000 after),
       ``make loop-trace`` and ``make loop-timing``.
   * - U4
     - high
     - A chunk joined one head span at most and the walk let two spans a
       cycle leave a beat: rows of 20 + 4, 9 + 9, 4 + 4, four 4-byte and
       5 + 1 + 7 bytes gave 630 to 932.
     - Change 14. The walk writes up to four spans a cycle into the span
       queue and the scheduler joins up to three head spans. Rows that
       need more than four spans a cycle stay short (interface
       specification, section 6): open.
     - Lane run workload with those rows, 1,000 after; the aligned
       workload takes them with ``ALIGN_ROWS`` set, 1,000.
   * - U5
     - medium
     - Change 14 adds about 350 um2 of cells, and the lane starts at
       58.4% in its kept outline against the target of 53%.
     - None: the outline is held by the lane's die limit and the top, and
       the trial savings (a descriptor queue of seven beats, an egress
       data queue of four words, synthesis for area) cost rate or saved
       under 25 um2. The floorplan check lists the item as a miss. Open.
     - ``make floorplan-check-lane`` (MISS start_utilization, 58.4% in
       run 26), whose ``--strict`` run fails, and the model tests of the
       listed misses; runs/lane_short_spans.rst.
   * - U6
     - medium
     - The top's mutants group on T25 left three survivors in the lane
       logic of change 14, since no top case played rows of several short
       spans.
     - The top case unaligned_rows also plays the lane workload's
       short-span columns on every lane, in both halves of the buffer,
       and random rows of one to four short spans one word apart.
     - Top sign-off mutants group on the cases of 0400ece: 29 of 30
       caught, where T25 had 27. The survivor left, bit 2 of
       ``follow_distance``, is equivalent (specification, section 13).
