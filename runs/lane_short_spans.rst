=====================================================
Short rows and rows of several short spans
=====================================================

1 Faults
========

Offsets path. The prefix sum held whenever the egress held an offsets
word, also in the cycle in which the port took that word, because its
enable was registered from the egress's next state. Two pairs then took
three cycles, 1.33 rows a cycle, where one-span rows of L bytes need
16 / (L + 4). At a column's end the last offsets word was formed in a
cycle of its own, in which nothing could load for the port, since the
next column's data words wait behind it.

Data path. A chunk held the last piece of the span in hand and the first
bytes of one head span only. A head span joined whole ended the chunk
and the span behind it loaded for the next cycle, although its words lay
in banks that no read of the cycle used, and the span walk let two spans
a cycle leave a beat. Rows of four 4-byte spans got half a row a cycle
where they need 0.8.

2 Mends (commit 1732b8e)
========================

* ``lane_prefix_sum`` advances while the egress holds no offsets word,
  and while it holds one word in the cycle the port takes it.
  ``lane_egress`` loads a column's last word in the cycle the port takes
  the word before it. The reference form changes the same way. 1732b8e
  also let a pair into the partial word beside a waiting word; that
  brought rows of 5 + 1 + 7 bytes alone to 977.8 and was taken out again
  in the next RTL commit, which is the one laid out as run 26.
* ``lane_span_queue``: up to four spans and a column-end marker leave the
  walk a cycle, as many as the queue has room for, and are written into
  its eight entries in the same cycle. The select registers and the
  direct hand-over to the scheduler are gone.
* ``lane_bank_scheduler`` joins up to three head spans behind the span in
  hand. Each head's tests (bank distance, room behind the pieces before
  it, bytes, reach) are formed side by side and the chain only ANDs them.
  The first head not joined whole gives its first bytes up to the space
  left as far as the banks reach, or loads as the next span in hand. With
  no span in hand the chunk starts at the first head, as a piece of no
  bytes in that head's bank, so no cycle only loads a span.

3 Tests before and after
========================

The lane workload's sweep holds ten new columns of 40 rows, every span in
an 8-byte word of its own after the previous span's word (commit
4916dc0). On the RTL before the mends the workload gave 975.3 egress
words per 1,000 cycles and failed; on 0d58b79 it gives 1,000, and every
lane and top testbench run passes (``make bench-lane``, ``make
bench-top``, ``make bench-lane-banks6``, ``make loop-trace``).

The figures below, each from one row pattern alone in columns of 40 rows
played as a workload case, come from ``scripts/rate_probe.py`` on the
lane testbench (eight banks) of the RTL of commit 0d58b79, with
``ALIGN_ROWS`` clear and, on the aligned revision's patched testbench
(``--aligned``), set. "Reported before" are the figures given with the
fault; the probe was not run on the RTL before the mends.

==========================================  ===========  ========  ========
Rows (span offsets in the row; stride)      Reported     0d58b79   0d58b79,
                                            before                 aligned
==========================================  ===========  ========  ========
One span of 4, 5, 6, 7, 8 bytes; 8          659 to 969   1,000     1,000
20 + 4 bytes (0, 24; 32)                    856          1,000     1,000
9 + 9 bytes (0, 16; 32)                     932          1,000     1,000
4 + 4 bytes (0, 8; 16)                      756          1,000     1,000
Four 4-byte spans (0, 8, 16, 24; 32)        630          1,000     1,000
5 + 1 + 7 bytes (0, 8, 16; 24)              719          1,000     1,000
Three 12-byte spans (0, 16, 32; 48)         1,000        1,000     1,000
Four 2-byte spans (8j; 32)                  not given    737.8     737.8
Three 2-byte spans (8j; 24)                 not given    812.5     912.1
Four 1-byte spans (8j; 32)                  not given    499.0     499.0
1 + 3 bytes (0, 8; 16)                      not given    954.6     954.6
==========================================  ===========  ========  ========

The last four need more than four spans a cycle, or four exactly (1 + 3
bytes: a chunk that starts with no span in hand holds three spans, and
the column-end marker takes a cycle), and stay below one word a cycle.
A scratch probe on the RTL with the offsets-path mend alone gave 835,
918, 756, 631 and 721 for the five rows of several spans.

A probe order of the new columns with the 4-byte one-span rows right
behind the 48-byte uneven rows gave 999.8 (one cycle lost): the offsets
path waits through the long column's end behind its last word, and the
4-byte rows then need its full rate. The sweep plays the one-span rows
from 8 bytes down to 4, which the workload passes. The effect remains
for a 4-byte-row column behind a long data-bound column.

4 Layouts
=========

Both lanes were laid out in a scratch build folder of the same files
(the flow of this tree, unchanged) and signed off from this tree.

===  ========  =======================  ========  =======  ========  =======  =============
Run  Commit    Cells at synthesis,      Flow      Flow     Sign-off  Sign-    Result
               start utilization        setup ps  hold ps  setup ps  off
                                                                     hold ps
===  ========  =======================  ========  =======  ========  =======  =============
25   1732b8e   22,827, 58.3%            +23.9     +3.9     +49.1     +9.0     SIGNOFF PASS
26   0d58b79   22,849, 58.4%            +34.7     +7.3     +78.0     +7.7     SIGNOFF PASS
===  ========  =======================  ========  =======  ========  =======  =============

Flow figures are under the flow's constraints, which keep 150 ps on the
scheduler; sign-off's setup is at SS and hold at FF. Both routed with no
router or antenna violation. Run 26 holds 28,017 logic cells at 65.2% of
the core. Its offset loop reads +159.3 ps around the loop at SS (``make
loop-timing``). The aligned revision was not laid out.

The top was laid out twice on run 26's views. T24's flow read setup
+5.9 ps at SS and hold +17.7 ps at FF; its sign-off failed setup by 11.2
ps at SS on lane 7's ``out_data[87]`` into the egress FIFO's entry 6
(17 endpoints, 120 ps in all), every other check that had run passing
(its DRC was stopped). Sign-off's extraction reads these spine wires
about 17 ps worse than the flow, so T25's repair keeps 25 ps of setup
(acf2a00): its flow reads setup +34.7 ps and hold +17.8 ps, and its
sign-off passed (29 checks; setup +14.5 ps at SS, hold +16.8 ps at FF;
slowest lane 1,000 words per 1,000 cycles).

5 Starting utilization
======================

Run 26 starts at 58.4% (4,365 um2 of cells with scan flops in 7,475 um2
of core less macros), against the target of 53% and the floorplan
check's range of 51.5 to 54.5%. The lane before change 14 started at
53.6%. The die cannot grow past its limit of 13,300 um2 (13,216.8 um2
now), so about 290 um2 would have to come out of the cells. The new walk
and scheduler account for about 350 um2; the descriptor queue, at about
1,800 um2 of its 3,920 flops and read multiplexers, is the largest unit.

The trials below were made on scratch copies of 9029bb8 with the lane
and top testbenches (``make bench-lane``, ``make bench-top``) and the
synthesis script, and none is in the tree.

==========================================  ====================================  ==========
Trial                                       Result                                Saving
==========================================  ====================================  ==========
Descriptor queue of seven beats             top sustained run 997 words per       about
                                            1,000 cycles (lane 5); lane runs      220 um2
                                            pass
Seven beats and an egress data queue of     lane workload fails: 4,094 words in
four words                                  its 4,096-cycle window
Span queue of six entries and an egress     lane workload fails: 4,080 words
data queue of four words
Eight beats with the walk's share limited   top sustained run 985, 987 and 993
to 4, 5 and 6 beats (a shallower address
store)
Synthesis with the goal area                9,356.0 against 9,363.6 um2           7.6 um2
Synthesis without the scheduler's 150 ps    9,340.2 um2                           23.4 um2
==========================================  ====================================  ==========

The descriptor queue needs its eight beats for the top's rate, because
the dispatch bus stalls every lane while one lane's queue is full, and
the entries that the walk has not passed need their addresses and
lengths alike. The item stays open: the floorplan check lists it as a
miss (58.4%), which CI prints on every run and which fails the check
once it passes. CI in a fresh clone of eb9f173 then passed 11 of 11
steps; in a fresh clone of 549f614, before the item was listed, it had
passed 8 of 11, the three misses being this figure.
