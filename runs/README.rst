===========
Layout runs
===========

1 Lane partition
================

The lane partition ``sce_lane`` is built from its RTL to GDS and to the
views that the top reads by ``make views-lane``. Its latest build, run 26
from the RTL of 0d58b79 with the four-span walk and the three-span joins,
holds 22,849 cells and 6,988 registers at synthesis in a core of 114.372
x 114.48 um, starts at 58.4% utilization and passes sign-off.

The picture ``sce_lane.png`` (``make lane-picture``) shows the placement
of that layout's final database with the routing and the power grid left
out. The eight SRAMs stand in two tiers along the south edge, each
labelled with its bank, its orientation and the side of its pins, and
the two pin channels and the north band carry the names of the
floorplan's regions. The units are coloured as below, and the cells that
the flow added (hold, repair and clock buffers) are grey.

================================================  ============
Units                                             Colour
================================================  ============
``lane_ingress``, ``lane_config``                 green
``lane_desc_queue``                               yellow
``lane_arg_decoder``, ``lane_prefix_sum``         cyan
``lane_span_queue``, ``lane_bank_scheduler``      magenta
``lane_bank_array``                               red
``lane_byte_crossbar``                            dark green
``lane_packer``                                   dark magenta
``lane_egress``                                   blue
================================================  ============

1.1 Runs
--------

Every run of the lane that decided something is listed below, failed ones
included. The slacks are the flow's own with the flow SDC: with placement
parasitics in runs 1 and 2, and with the final extraction from run 4 on.
WNS is at the slow corner and hold at the fast one. Overflow is the global
router's total congestion after its last repair, DRC the detailed router's
violations, and area the area of the logic cells without fill, taps and
macros.

===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========
Run  Date        Commit      Stage reached          WNS ps   TNS   Hold ps  Overflow  DRC  Area um2
===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========
1    2026-12-21  28ee5d7     Placement              +101.2   0     -8.2     n/a       n/a  2,923.7
2    2026-12-21  28ee5d7     Clock tree             +87.7    0     +10.1    n/a       n/a  3,134.5
3    2026-12-21  several     Clock tree trials      n/a      n/a   n/a      n/a       n/a  n/a
4    2026-12-21  416287d     GDS, views             +82.7    0     +6.5     34        0    3,525.2
5    2026-12-21  416287d     Sign-off, failed       +66.9    0     +6.8     45        0    3,531.8
6    2026-12-21  416287d     GDS, scan by leaf      +92.4    0     +15.3    11        0    3,517.4
7    2026-12-21  2540aca     GDS, views             +95.2    0     +8.1     not kept  0    4,400.0
8    2026-12-21  2540aca     Sign-off, passed       +104.2   0     +10.8    2         0    4,433.1
9    2026-12-21  2540aca     Rebuilt, sign-off      +104.2   0     +10.8    2         0    4,433.1
10   2026-12-21  e41c3ac     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
11   2026-12-21  2ff86e1     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
12   2026-12-22  992264a     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
13   2026-12-22  a63ff2d     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
14   2026-12-23  c44f040     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
15   2026-12-23  c7186c8     make signoff, passed   +104.2   0     +10.8    2         0    4,433.1
16   2026-12-23  8ffcb38     GDS, 53% rule          +68.0    0     +12.4    n/a       0    4,586.1
17   2026-12-23  6c06504     GDS, outline kept      +56.9    0     +7.1     n/a       0    4,613.2
18   2026-12-23  acea3b5+    GDS, credit choice     +54.6    0     +11.4    n/a       0    n/a
19   2026-12-23  efc0e99     Sign-off, passed       +98.2    0     +10.8    n/a       0    4,567.3
20   2026-12-24  03aee06     GDS, any-byte reads    +91.7    0     +10.5    n/a       0    n/a
21   2026-12-24  778ef85     Sign-off, record only  +79.5    0     +13.1    n/a       0    n/a
22   2026-12-24  50be2cf     GDS, kept nets         +81.5    0     +13.6    n/a       0    n/a
23   2026-12-24  32edded     GDS, chosen chunk end  +44.8    0     +12.8    n/a       0    n/a
24   2026-12-24  6776f9e     Sign-off, passed       +72.7    0     +6.3     n/a       0    4,497.4
25   2026-12-24  1732b8e     Sign-off, passed       +23.9    0     +3.9     n/a       0    4,862.4
26   2026-12-24  0d58b79     Sign-off, passed       +34.7    0     +7.3     n/a       0    4,875.6
===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========

Runs 20 to 24 are the lane of the scheduler that reads from any byte
(lane_row_ends.rst). Run 21's sign-off failed only its record check,
whose figures were not yet renewed, and run 24's flow figures are under
the flow constraints, which hold the scheduler 150 ps short. Run 24's
sign-off (``make signoff-lane``) passed: setup +84.1 ps at SS, hold +2.6
ps at FF.

Runs 25 and 26 are the lane of the offsets path and scheduler of change
14 (lane_short_spans.rst), laid out in a scratch build folder of the
same files and signed off from this tree (``make signoff-lane``). Run 25
(1732b8e) read setup +49.1 ps at SS and hold +9.0 ps at FF, run 26
(0d58b79, without the pair-room condition) +78.0 ps and +7.7 ps. Their
flow figures are under the flow constraints.

Runs 16 to 19 are the lane of the mended RTL (lane_rate_relayout.rst).
Runs 16 and 17 were built from the working trees that 8ffcb38 and
6c06504 then committed, and run 18 from a working tree that had the
first half of efc0e99's scheduler change (the ``+``). Run 16's die of 13,466 um2 missed the 13,300 um2 goal, so run 17
keeps the outline. Run 19's sign-off (``make signoff-lane`` in the
development build of accca15, whose lane inputs are those of efc0e99)
passed: setup +104.4 ps at SS, hold +11.1 ps at FF. Its area column is
sign-off's cell area, the others the flow's report. The router's
overflow was not read for these runs.

Run 15 is the lane of the release build of release 1.2, one uninterrupted
``make signoff`` from a fresh clone of c7186c8 on an empty build folder
(1 h 40 min, exit 0). Its final DEF, GDS, netlist and SPEF
are byte for byte those of a build of release 1.1's commit (c3340e5,
``make gds-lane views-lane gds-top`` in a fresh clone on an empty build
folder), and its sign-off passed with the same figures: the base rows of
``runs/signoff.csv`` came out unchanged.

Run 14 is the lane of the release build of release 1.1, one uninterrupted
``make signoff`` from a fresh clone of c44f040 on an empty build folder
(3 h 15 min, exit 0). Its final DEF, GDS, netlist and SPEF are run 13's
byte for byte (compared with the development build of 6307be3, which
gave run 13's), and its sign-off passed with the same figures: sign-off's
record of them, ``runs/signoff.csv``, came out unchanged.

Run 13 is the lane of the first release build of release 1.1, one
uninterrupted ``make signoff`` from a fresh clone of a63ff2d on an empty
build folder (3 h 36 min, exit 0). Its sign-off passed with every figure that runs 12
and T13 recorded (``runs/signoff.csv``'s base rows came out the same),
and a development build of 6307be3 gave its DEF, GDS and netlist byte
for byte.

Run 12 is the lane of the release build, one uninterrupted ``make
signoff`` from a fresh clone of 992264a on an empty build folder. Its DEF
and GDS are run 11's byte for byte, and its sign-off passed with run 11's
figures (every recorded figure equal but the simulation time). Run 11 is
the lane of the first release build, ``make signoff`` from a fresh clone
of 2ff86e1 on an empty build folder. Its DEF is run 10's byte for byte,
and its sign-off passed with run 10's figures.

Run 10 is the lane of ``make signoff`` from a fresh clone of e41c3ac on
an empty build folder, with the scan scripts merged into flow/common and
the stages keyed on content. Its DEF and GDS are those of runs 8 and 9,
and its sign-off passed with the same figures (the shift mode now times
scan_en: shift setup +1,295 ps at SS). Run 9 rebuilt the lane from its
committed sources on an empty build folder, with the flow unchanged
since run 8, and gave the same figures as run 8 (the table's, and 24,261
placed cells); its sign-off run (``make signoff-lane``) passed again
with the same recorded figures (setup +98.0 ps at SS, hold +12.0 ps at
FF). Runs 4 to 6 used the RTL of 416287d with the descriptor queue being
deepened in the working tree, so their netlists differ from that commit
and from each other (4,487 registers in runs 1 and 2, 5,117 in run 4 and
5,061 in runs 5 and 6). Run 3 built trees alone, in scratch sessions, on
the placements of run 2, of a 5,116-register netlist of the same kind
and of run 7. The hold slack of run 1 is with ideal clocks, before the
tree. Runs 4 to 8 had no router violation, and the sign-off DRC of runs
5 and 8 judged no marker.

1.2 Records
-----------

Each record gives the failing paths or report lines, the diagnosis, the
fix and the figures before and after.

==============================  =============  ====================================================
Record                          Runs           Subject
==============================  =============  ====================================================
``lane_first_placement.rst``    1              Density by region of the first placement
``lane_clock_tree.rst``         2, 3, 7, 8     Insertion delay within 190 ps with the clock gates
``lane_scan_order.rst``         5, 6           Scan chains ordered by clock leaf, hold buffers
``lane_signoff.rst``            4, 5, 8        Sign-off failures and the passing run
``lane_rate_relayout.rst``      16 to 19,      Column ends, credit pauses, the reset drain and the
                                T17 to T19,    new layouts of both revisions
                                A9 to A15,
                                TA7, TA8
``lane_row_ends.rst``           20 to 24,      Row ends off a shared window, the scheduler that
                                T20 to T23,    reads from any byte and the new layouts of both
                                A16 to A25,    revisions
                                TA9, TA10
``lane_short_spans.rst``        25, 26, T24,   Short rows and rows of several short spans, four
                                T25            spans a cycle, the starting utilization
==============================  =============  ====================================================

1.3 Files
---------

``signoff.csv`` holds the figures that sign-off recorded on the base's
runs 24 and T23 and the aligned revision's runs A25 and TA10 of the
development build of 7dd4f97. Release 1.2's figures (runs 15, T16, A8
and TA6) are in that file at the tag ``release-1.2``. ``sce_lane_signoff.txt``,
``sce_top_signoff.txt``, ``sce_lane_aligned_signoff.txt`` and
``sce_top_aligned_signoff.txt`` hold the verdict, check lines and main
items of those runs (``make signoff-excerpts``), and ``own_signoff.txt``
and ``own_signoff_aligned.txt`` the project's scripts on them.

2 Top level
===========

The top ``sce_top`` is built with the lane's own views by ``make route-top``
and ``make gds-top``, and judged at global route first by ``make grt-top``.
Its latest layout, from run T25, holds the eight lanes in a die of 580.6 x
312.7 um, with a 76 um spine and the west region fenced for global
placement. The picture ``sce_top.png`` shows that layout.

2.1 Runs
--------

Every run of the top with the lane's views that decided something is
listed below. WNS and TNS are the flow's own at the slow corner and hold
at the fast one, with placement parasitics up to global route and the
extraction once routed. Overflow is the global router's total congestion,
and area the logic cells' area at placement. The top's flow scripts were
uncommitted working-tree changes in runs T2 to T7.

===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========
Run  Date        Commit      Stage reached          WNS ps   TNS   Hold ps  Overflow  DRC  Area um2
===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========
T1   2026-12-21  1f233c7     Global route, failed   n/a      n/a   n/a      29,236    n/a  n/a
T2   2026-12-21  1f233c7     Global route, failed   -282.5   n/a   +9.5     failed    n/a  7,908
T3   2026-12-21  1f233c7     Global route, failed   -105.3   n/a   +9.3     failed    n/a  8,318
T4   2026-12-21  d61b2a1     Global route, failed   -292.9   n/a   -7.6     failed    n/a  n/a
T5   2026-12-21  8c90b2a     Global route           +62.3    0     +10.0    20        n/a  7,188
T6   2026-12-21  8c90b2a     Routed, GDS            +73.2    0     +9.6     4         0    7,203
T7   2026-12-21  8c90b2a     Global route           +37.8    0     +10.4    17        n/a  n/a
T8   2026-12-21  8c90b2a     GDS, sign-off, failed  +33.0    0     +10.3    5         0    7,262
T9   2026-12-21  8c90b2a     GDS, sign-off partial  +59.7    0     +16.3    4         0    7,426
T10  2026-12-21  c2332ea     GDS, sign-off, passed  +59.4    0     +16.6    4         0    7,426
T11  2026-12-21  e41c3ac     make signoff, passed   +59.3    0     +16.6    4         0    7,426
T12  2026-12-21  339dc7a     Release, sign-off ok   +59.3    0     +16.6    4         0    7,426
T13  2026-12-22  992264a     make signoff, passed   +59.3    0     +16.6    4         0    7,426
T14  2026-12-22  a63ff2d     make signoff, passed   +59.3    0     +16.6    4         0    7,426
T15  2026-12-23  c44f040     make signoff, passed   +59.3    0     +16.6    4         0    7,426
T16  2026-12-23  c7186c8     make signoff, passed   +59.3    0     +16.6    4         0    7,426
T17  2026-12-23  ee65eb2     GDS                    +66.8    0     +17.6    n/a       0    n/a
T18  2026-12-23  eddb05d     Sign-off, failed       +16.4    0     -10.4    n/a       0    n/a
T19  2026-12-23  fc9e2bd     Sign-off, passed       +16.1    0     +13.9    n/a       0    n/a
T20  2026-12-24  778ef85     GDS, sign-off stopped  +55.1    0     +17.9    n/a       0    n/a
T21  2026-12-24  50be2cf     GDS, not read          n/a      n/a   n/a      n/a       0    n/a
T22  2026-12-24  32edded     GDS, not read          n/a      n/a   n/a      n/a       0    n/a
T23  2026-12-24  6776f9e     Sign-off, passed       +3.1     0     +16.5    n/a       0    n/a
T24  2026-12-24  0d58b79     Sign-off, setup fail   +5.9     0     +17.7    n/a       0    n/a
T25  2026-12-24  acf2a00     Sign-off, passed       +34.7    0     +17.8    n/a       0    n/a
===  ==========  ==========  =====================  =======  ====  =======  ========  ===  =========

T17 to T19 are the top of the mended RTL (lane_rate_relayout.rst). T17
took the views of an earlier lane build of that work. T18 is on run
19's views, and its sign-off failed hold at FF by 35.3 ps into lane 4's
``in_data[125]``, 131 endpoints at lanes' input pins, and the exceptions
check on a shift-mode pointer bound. T19 adds 1,496 hold buffers on the
nets into the lanes' pins in the routed repair stage, and its sign-off
passed: setup +40.1 ps at SS, hold +11.5 ps at FF.

T24 and T25 are the top on lane run 26 (lane_short_spans.rst). T24's
sign-off failed setup by 11.2 ps at SS on lane 7's ``out_data`` into the
egress FIFO, 17 endpoints, where its flow read +5.9 ps; T25's flow keeps
25 ps of setup margin in repair (acf2a00), and its sign-off passed: setup
+14.5 ps at SS, hold +16.8 ps at FF. ``sce_top.png`` shows T25. T25's
sign-off was repeated on the top cases of 0400ece, whose unaligned_rows
case plays short-span rows: it passed with the same figures, and its
mutants group caught 29 of 30 where the first run had caught 27.

T20 to T23 are the top on the lanes of the scheduler that reads from any
byte (lane_row_ends.rst). T23's routed repair stage adds 1,543 hold
buffers on the nets into the lanes' pins, and its sign-off passed: setup
+18.7 ps at SS, hold +12.6 ps at FF, where the flow read +3.1 ps on one
net into lane 3's ``in_data[8]``. WNS in the
table is that of clk_core.

T1 is the previous flow with a 60 um spine. The WNS of T2 to T4 is that
after the clock tree's repair, where those runs stopped being useful. T6
reached GDS but left 154 ports without a buffer, which the sign-off's
electrical check failed, so T8 repeats it with the ports buffered once the
fence is released. Sign-off on T8 then read one hold miss of 0.3 ps and
40 scan enable pins over the slew limit, so T9 repairs with a hold margin
of 20 ps and a slew margin of 20%. The flow of T9, run from the working
tree on top of 8c90b2a, is committed unchanged as c8f4104. Sign-off on T9
found 58 scan enable pins over the slew limit, and the flow's constraints
turned out to hide that tree from every repair. T10 rebuilds T9 from an
empty build folder, which gave T9's layout again, and adds a last stage on
the routed database that repairs the scan enable tree alone
(``flow/sce_top/eco_route.tcl``); its WNS and hold are the final report's
after that stage, and its whole sign-off run passed (``SIGNOFF PASS``).
95188d9 and later commits rebuild the same DEF. T11 is T10 with a repair
stage that also buffers the scan_en port and repairs the scan enable
tree's hold as the shift mode times it (scan_enable_timing.rst); its
earlier stages give T10's layout. It is the top of ``make signoff`` from
a fresh clone of e41c3ac, whose sign-off passed (setup +79.7 ps at SS,
hold +3.0 ps at FF, shift setup +5,232 ps) and whose own scripts passed 7
of 7 (own_signoff.txt). ``sce_top.png`` shows it.

T13 is the top of the release build, one uninterrupted ``make signoff``
from a fresh clone of 992264a on an empty build folder. Its DEF and GDS
are T12's byte for byte, and its sign-off passed with T12's figures
(setup +79.7 ps at SS, hold +3.0 ps at FF, shift setup +5,232 ps). It ran
beside the aligned lane's ECO and sign-off, and the aligned top's run
came after it, so the machine held one top sign-off run at a time.

T16 is the top of the release build of release 1.2 (c7186c8), with run
15. Its final DEF, GDS, netlist and SPEF are those of the build of
c3340e5 byte for byte, and its sign-off passed with T15's recorded
figures. Its mutants group set one mutant aside (``row_mask[2]`` stuck at
0 in lane 3's decoder, which survives in the aligned top's run TA6) and
caught 30 of the 30 it counted, where T15 counted 29 of 30 caught.

T15 is the top of the release build of c44f040, with run 14. Its final
DEF, GDS, netlist and SPEF are T14's byte for byte, and its sign-off
passed with T14's figures.

T14 is the top of the first release build of release 1.1 (``make signoff`` of
a63ff2d, with run 13). Its sign-off passed with T13's figures. A
development build's top first differed from it: the flow's finishing
steps had remade the filled layout and copied it over the repaired one
when the files' dates came out in the wrong order, so that build kept
91 pins over the slew limit. The finishing steps now hold the repaired
layout (6307be3), and the rebuilt development top's DEF, GDS, netlist
and SPEF are T14's byte for byte.

T12 is the top of the first release build. ``make signoff`` of 2ff86e1 built
it from a fresh clone on an empty build folder, and its DEF and GDS are
T11's byte for byte. That run's top sign-off was killed by the kernel for
memory while the aligned top's ran beside it, so the sign-off run of T12
was made alone on the same build from a clone of 339dc7a, and passed with
T11's figures (setup +79.7 ps at SS, hold +3.0 ps at FF, shift setup
+5,232 ps). ``sce_top.png`` shows T11's layout, which is T12's and T13's.

2.2 Records
-----------

==============================  =============  ====================================================
Record                          Runs           Subject
==============================  =============  ====================================================
``top_global_route.rst``        T1 to T9       Spine height and the west region fence
``top_clock_balance.rst``       T2, T3, T6     Lane clock pins against the top's register tree
``top_signoff.rst``             T6, T8 to T10  Sign-off failures, the repair stage, the final run
``top_boundary_hold.rst``       T10            Hold into the lanes: sign-off against flat timing
``scan_enable_timing.rst``      T10, T11       scan_en timed in shift mode, its port and hold
``offset_loop.rst``             9              Offset loop trace, timing and placement
``aligned_eco.rst``             A1 to A8,      Aligned-row ECO on the lane, its trials and sign-off
                                TA1 to TA6
``lane_rate_relayout.rst``      A9 to A15,     The ECO made again on the new base
                                TA7, TA8
``lane_row_ends.rst``           A16 to A25,    The ECO on the scheduler that reads from any byte
                                TA9, TA10
``lane_short_spans.rst``        25, 26, T24,   Short rows and rows of several short spans, four
                                T25            spans a cycle, the starting utilization
==============================  =============  ====================================================

3 Aligned-row revision
======================

The revision is made by ``make gds-lane-aligned`` on the routed lane of
run 24 and by ``make gds-top-aligned`` on the top of T23. A25 is the
current stage: its edits at the change's points come to 194 cells and
13 flops, and the stage adds 212 cells and moves 3 (215 against the
limit of 250). Its sign-off run passed with 29 checks (setup +28.2 ps at
SS, hold +3.6 ps at FF). TA9, its top, adds no cell, and its sign-off failed the lanes' minimum
period on views that carried the flow's scheduler margin. TA10, the same
top on views without it, passed with 30 checks (setup +18.6 ps at SS,
hold +12.6 ps at FF), and its DEF is the base top's byte for byte. Runs
A16 to A24 are in ``lane_row_ends.rst``, and ``sce_lane_aligned.png``
shows A25. The ECO of A15 and TA8 (``lane_rate_relayout.rst``), on the
scheduler that read windows, is kept in ``eco/previous``.

The lane's trials A1 to A8 are in ``aligned_eco.rst``. A8, release 1.2's
stage, is the third form of the change: the pad made at issue in the bank
scheduler and the rounding at the offsets path's adders. Its edits at
the change's points come to 174 cells and 7 flops, and the stage adds
180 cells and moves 1 (181 against the limit of 250, where A7 gave 356).
In the release build of c7186c8 its sign-off run is ``SIGNOFF PASS`` with
28 checks passed (setup +24.8 ps at SS, hold +11.9 ps at FF), and the
development build's run of the same commit, on the same DEF byte for
byte, passed 29 with the lock check. The top's part adds no cell, so its
DEF is the base's. Its sign-off run TA6, on A8's views in the same
release build, is ``SIGNOFF PASS`` with 29 checks passed: the level check
reads the lane's pass, and the frozen check, started from the base top's
routed netlist, and the cell goal pass with 0 changes and 0 cells added.
TA5, the release build of release 1.1, was open behind A7's lane.
``sce_lane_aligned.png`` (``make lane-picture-aligned``) shows the
aligned lane of the current stage with the ECO's new cells in red, the old cells that
took the SLVT twin in yellow, and ``lane_config`` in dark green, the
decoder and prefix sum in cyan and the span queue and scheduler in dark
magenta.
