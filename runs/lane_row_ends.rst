=====================================================
Row ends off a shared window and the new layouts
=====================================================

1 Fault
=======

The bank scheduler read the span in hand in 16-byte windows counted from
its first 8-byte word and joined the next span's first window, or its
lead word alone, only where the bytes fit in 16. Wherever a row's last
window and the next row's first window did not fit together, each issued
alone, and the cycle carried fewer than 16 bytes. For 64-byte rows at
byte 3 + 77k, row 2's last window holds 13 bytes and row 3's first 14
(6 in its lead word), so 27 bytes took two cycles. Over a column these
cycles outgrew the quarter of a cycle a row that the offsets words leave
the egress, which then idled about one cycle in 17.

The scheduler now keeps the span in hand as a byte position (bank, row
and byte of its next word) with the bytes left, and reads the next 16
bytes each cycle, up to three words in three banks in a row. The last
piece of a span takes the next span's first bytes up to 16, as far as
the banks behind its own words reach, and the next span goes on from the
byte after them (``rtl/lane_bank_scheduler.sv``). The span queue's
entries became 31 bits in place of 52 (``rtl/lane_span_queue.sv``), which
took the lane's starting utilization from 54.7% to 53.6% in the kept
outline, so the floorplan check's range is 51.5 to 54.5% again.

2 Tests before and after
========================

The lane workload's sweep gained three rounds of columns of 40 rows, each
row one span: 64 bytes at 3 + 77k, 32 at 5 + 45k, 16 at 3 + 29k and 48 at
7 + 61k, ahead of the earlier cuts so that they lie inside the measured
window. The aligned workload adds 61-byte rows at 3 + 77k with
``ALIGN_ROWS`` set, and the top's sustained run gives all eight lanes
twelve rounds of 16-row columns of 64-byte rows at 3 + 77k.

=======================================  ==========  ==========
Run (words per 1,000 cycles)             Before      After
=======================================  ==========  ==========
Lane workload                            975.6       1,000
Aligned lane workload                    964.4       1,000
Top workload (sustained), slowest lane   991         1,000
Lane workload, 6 banks (outside          974.9       1,000
sign-off)
=======================================  ==========  ==========

Each placement alone, played on the old RTL, gave 944, 910, 910 and 929
and the padded rows 919. The loop trace comparison finds the lane
identical to its reference on its three runs, short_rows keeps 14 cycles
at worst in both revisions, and with six banks it still takes 15, the
listed miss of that build.

3 Layout runs
=============

The lane was laid out five times on the new scheduler. Runs 20 and 21
were signed off in part before the aligned ECO showed that the base had
to change. The slacks are the flow's own, at SS and FF.

===  ====================================================  ========  =======  ==================
Run  Change (commit)                                       Setup ps  Hold ps  Result
===  ====================================================  ========  =======  ==================
20   Scheduler that reads from any byte (03aee06)          +91.7     +10.5    GDS
21   Head span's end from its length (778ef85)             +79.5     +13.1    sign-off passed
                                                                              but its record
22   Seven kept nets, whole join completes by the head     +81.5     +13.6    GDS, ECO A17 to
     span's end (50be2cf)                                                     A20
23   Chunk end chosen among sums beside the join test      +44.8     +12.8    GDS, ECO A21 to
     (32edded)                                                                A23
24   Scheduler held 150 ps short in the flow (6776f9e)     +72.7     +6.3     signed off
===  ====================================================  ========  =======  ==================

Run 24's setup figure is under the flow's own constraints, which keep
the margin. Its sign-off read setup +84.1 ps at SS and hold +2.6 ps at
FF, both at the lane's ports.

The aligned revision's ECO was made again ten times. The count is of
cells added and moved by the ECO stage (``make gds-lane-aligned``), and
the slack is the stage's own after its threshold swap.

=====  ========================================================  ==============  =========
Run    Change                                                    Cells added,    Setup ps
                                                                 moved
=====  ========================================================  ==============  =========
A16    Points of A15 on run 21                                   stopped         n/a
A17    Kept nets, refusal through the clash test, phase from     309, 2          -135.5
       the position's next value (run 22)
A18    Phase from the chunk's byte count                         301, 2          -69.7
A19    Phase counted a cycle late from the chunk register        364, 4          -195.2
A20    Phase from a register and an offset kept at flushes       337, 0          -81.6
A21    Chosen chunk end, head pad in the byte sum (run 23)       277, 7          +17.2
A22    As A21, repair without buffers                            213, 5          -208.1
A23    As A21, new cells drawn to their nets' centres            272, 6          +3.9
A24    As A23 on run 24, repaired to the flow's margin           314, 10         -63.9
A25    As A24, repaired to the plain constraints                 212, 3          +14.8
=====  ========================================================  ==============  =========

A16 stopped on ``no routed net has the function of _07954_``: the new
base had no net for the head span's byte count, and with the clash
test's bank redirected instead it left 44 registers whose data input
differed from the patched netlist, at 676 cells. The base scheduler now
keeps seven nets through synthesis, where the change enters: the span's
reach, the clash test's distance, the whole-join flag, the two spans'
byte sum, the chunk's byte count, the whole join's end and the chosen
chunk end. On them the points build about 200 cells and match every
register. A synthesis of the patched lane at a 2.0 ns clock, for smaller
modules, gave 311 cells and -257.9 ps on run 22, so the ECO is built
from the synthesis at the lane's own clock.

A17 to A20 missed timing on the path from the span pad through the join
test into the position and the phase, which each trial moved. Run 23
chooses the chunk's end among sums made beside the join test, which took
the base scheduler's worst slack at synthesis from -63 ps to -13 ps and
A21 to +17.2 ps, but its repair added 65 buffers (277 cells). A22 showed
that the buffers are needed, and A23 that a better start for the new
cells saves few. Run 24's flow gives the scheduler's registers 185 ps of
setup uncertainty in place of 35, so the base is built with the room that
the ECO then uses. Repaired to that margin as well, the ECO added 314
cells (A24). The ECO stage now repairs against the plain constraints,
and A25 needs 5 cells of repair: 207 cells and flops of edits, 212 cells
added and 3 moved, 215 against the limit of 250.

The top was laid out on each lane build. T20 (run 21's views) read
setup +55.1 ps and hold +17.9 ps in the flow; its sign-off was stopped
when the base changed. T21 and T22 were made on runs 22 and 23 and not
read. T23, on run 24's views, reads setup +3.1 ps, on one net from the
dispatch register into lane 3's ``in_data[8]`` (the next path has +34.8
ps), and hold +16.5 ps. The aligned top TA9, on A25's views, adds no
cell and reads setup +3.3 ps and hold +12.6 ps.

TA9's sign-off failed its slack check on the lanes' minimum period,
-149.5 ps at SS at every lane's ``clk_core``: the views read the flow's
constraints, whose scheduler margin the aligned lane uses, so its slow
view gave a minimum period of 1,325 ps. The views script now removes
setup uncertainty from every clock pin after reading the constraints
(removing it from register clock pins alone had left the chunk
register's gated clock pins with it). The aligned lane's view then gives
1,175.5 ps and the base lane's slow view is unchanged (1,094.7 ps). The
base lane's fast view changed, so the top was synthesized again; its
netlist came out the same and every later stage was kept, and T23's
sign-off was run again on the new views. TA10 is TA9 on the new views.

A25's first sign-off run failed only its frozen clock tree check, on the
six new row-end flops of the entries, which take their entry's clock
gate and were not in the check's list of new flops; the list now names
them.

4 Mutants
=========

Run 24's mutants group passed with two control survivors. One is the
chunk clock gate's enable held at 1, argued equivalent before. The other
holds at 1 the first-level count of slots 6 and 7 in the span queue's
test of a queued beat being done, so that a beat that ends with two
spans elsewhere pops the descriptor queue a cycle late and the span walk
slows. No case was limited by the walk. The lane workload now ends with
a column of 128 rows of two one-byte spans, each alone in a word, which
the walk paces at four cycles a beat of eight spans. Played on a scratch
copy with the mutation, it leaves a short data word in mid-column and
the workload run fails; on the real RTL it passes (11,686 cycles, 11,558
before the column).
