===========
Offset loop
===========

1 Loop
======

The running offset of ``lane_prefix_sum`` is the lane's only one-cycle
loop. In the delivered RTL the register ``u_prefix_sum.running`` takes the
sum of itself and the decoder's registered pair sum
(``u_arg_decoder.pair_sum``) in every cycle that the hold enable
``u_prefix_sum.advance`` is high, and that enable is a register loaded from
the egress next state. The direct form in ``rtl/reference/lane_prefix_sum.sv``
adds both row lengths in the loop and forms the enable from the egress
state of the same cycle.

The String Construction Engine Specification, section 5, closes the loop
when the lane's output trace matches the reference form's cycle for cycle
on the sustained workload and the loop has positive setup slack at SS. Both
were checked on the RTL of 2540aca, which is unchanged in ``rtl/`` since,
and on the layout of lane run 9 as signed off in
``build/signoff/sce_lane-base``.

2 Trace comparison
==================

``make loop-trace`` builds the lane twice with the trace harness
``tests/loop_trace/lane_trace_tb.sv``, once with each form of the prefix
sum, plays each run's case in both, and compares every lane output at
every rising clock edge from the release of reset to the end of the drain.
A word is a cycle with ``out_valid`` and ``out_ready`` both high. The
three runs are listed below.

===============  ======================  ===================  ========  =====  ===========
Run              Case                    Stall, pace, seed    Cycles    Words  Differences
===============  ======================  ===================  ========  =====  ===========
workload         ``lane_workload``       0%, 0%, 1            6,837     6,387  none
workload_stalls  ``lane_workload``       40%, 0%, 3           16,843    6,578  none
backpressure     ``lane_backpressure``   70%, 30%, 5          7,353     1,377  none
===============  ======================  ===================  ========  =====  ===========

The target printed these lines, and ``make loop-trace-fails`` then
rejected a copy of the workload trace with one changed cycle, an empty
trace and one cut to 1,500 lines.

.. code-block:: text

   workload           pass  6837 cycles, 6387 words identical
   workload_stalls    pass  16843 cycles, 6578 words identical
   backpressure       pass  7353 cycles, 1377 words identical

3 Timing at SS
==============

Sign-off's SS setup report of the lane (``timing/func/SS/setup.rpt``)
lists five paths, and three of them end in the loop's unit. Its worst
endpoint in the loop, ``running[29]``, is also the lane's second worst
setup endpoint after ``out_ready`` to ``u_egress.out_valid`` (+98.0 ps).
The paths that start at ``running`` and those through ``advance`` are not
among the reported ones, so they were timed in OpenROAD on the same
layout: sign-off's netlist ``layout/final.v``, its SS parasitics
``parasitics/SS.spef``, ``constraints/sce_lane_func.sdc``, and the
platform's SS libraries for LVT and RVT cells with ``fakeram_256x64.lib``.
That session gave sign-off's own slack for the path into ``running[29]``
(109.05 ps in both). After the cell and macro LEF and Liberty files were
read, the session ran these commands.

.. code-block:: tcl

   read_verilog final.v
   link_design sce_lane
   read_spef SS.spef
   set ::clock_tree_built 1
   read_sdc constraints/sce_lane_func.sdc
   report_checks -path_delay max -to   [get_cells {u_prefix_sum.running[*]*}]
   report_checks -path_delay max -from [get_cells {u_prefix_sum.running[*]*}]
   report_checks -path_delay max -from [get_cells u_prefix_sum.advance*] -to [get_cells {u_prefix_sum.running[*]*}]
   report_checks -path_delay max -to   [get_cells u_prefix_sum.advance*]
   report_checks -path_delay max -from [get_cells u_prefix_sum.advance*]

The SDC's port budget helper propagates the clocks only when
``::clock_tree_built`` is set, so it is set before the SDC is read, as
sign-off does. The worst setup path of each kind is given below.

=======================  ===================================  ===================================  ==========
Path                     Startpoint                           Endpoint                             Slack ps
=======================  ===================================  ===================================  ==========
Into the loop            ``u_arg_decoder.pair_sum[0]``        ``u_prefix_sum.running[29]``         +109.1
Around the loop          ``u_prefix_sum.running[0]``          ``u_prefix_sum.running[29]``         +143.6
Out of the loop          ``u_prefix_sum.running[0]``          ``u_prefix_sum.offsets_a[31]``       +152.9
Enable into the loop     ``u_prefix_sum.advance``             ``u_prefix_sum.running[2]``          +479.2
Into the enable          ``u_egress.partial_count[0]``        ``u_prefix_sum.advance``             +540.0
Out of the enable        ``u_prefix_sum.advance``             ``u_desc_queue.count[2]``            +388.6
=======================  ===================================  ===================================  ==========

The path into the loop and the path around it run through the same carry
chain of 28 cells from bit 0 to bit 29. The path around the loop has
34.5 ps more slack, because its launching flop is a faster LVT cell
(``SDFHx2_ASAP7_75t_L``, 85.4 ps against 100.8 ps from clock to output)
and its launch and capture share the clock tree down to
``clkbuf_3_8__f_clk_core``, which returns 26.3 ps of reconvergence
pessimism against 8.6 ps. The enable register drives 275 endpoint pins in
``u_prefix_sum``, ``u_egress``, ``u_desc_queue``, ``u_arg_decoder`` (its
stage clock gate included) and ``u_span_queue``, and none of its paths
comes near the adder's.

The path into the loop as sign-off reported it (times in ns) is shown
below, with the clock tree and the middle of the carry chain left out.

.. code-block:: text

   Startpoint: u_arg_decoder.pair_sum[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_prefix_sum.running[29]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
                       0.0283    0.0031    0.1878 ^ u_arg_decoder.pair_sum[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.2767    0.0497    0.1008    0.2886 v u_arg_decoder.pair_sum[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        3    2.0816    0.0386    0.0259    0.3145 ^ _30357_/Y (NOR2x1_ASAP7_75t_L)
        2    1.4604    0.0174    0.0344    0.3489 ^ _30365_/Y (MAJx2_ASAP7_75t_L)
   ...
        2    1.1433    0.0200    0.0408    1.1046 v _30469_/Y (AO32x1_ASAP7_75t_L)
        1    0.4443    0.0163    0.0354    1.1400 v _30675_/Y (AO32x1_ASAP7_75t_L)
        1    0.5416    0.0160    0.0302    1.1702 v _30676_/Y (AO22x1_ASAP7_75t_L)
                       0.0160    0.0000    1.1702 v u_prefix_sum.running[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.1702   data arrival time
                       0.0190    0.0010    1.3288 ^ u_prefix_sum.running[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0350    1.2938   clock uncertainty
                                 0.0086    1.3025   clock reconvergence pessimism
                                -0.0232    1.2793   library setup time
                                           1.2793   data required time
                                           0.1091   slack (MET)

The path around the loop, from the OpenROAD session (times in ps), ends as
follows.

.. code-block:: text

   Startpoint: u_prefix_sum.running[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_prefix_sum.running[29]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
                      22.5266    1.2579  185.3054 ^ u_prefix_sum.running[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        6    4.7944   48.1846   85.4321  270.7375 v u_prefix_sum.running[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
        3    2.0816   38.6346   26.9269  297.6644 ^ _30357_/Y (NOR2x1_ASAP7_75t_L)
   ...
        1    0.5416   16.0312   30.2138 1153.3275 v _30676_/Y (AO22x1_ASAP7_75t_L)
                      16.0315    0.0328 1153.3604 v u_prefix_sum.running[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        1153.3604   data arrival time
                      19.0230    0.9769 1328.8323 ^ u_prefix_sum.running[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -35.0000 1293.8323   clock uncertainty
                                26.3236 1320.1559   clock reconvergence pessimism
                               -23.2157 1296.9401   library setup time
                                        1296.9401   data required time
                                         143.5798   slack (MET)

4 Placement
===========

The register locations below are taken from the final DEF
(``build/sce_lane/final/sce_lane.def``, the same file as sign-off's
``layout/final.def``), with each box spanning the cells' full outlines.
The lane's die is 114.372 x 115.560 um. The decoder keeps no register for
``pair_length_b``, which the delivered loop does not read, and synthesis
removed it.

==========================================  =====  =======================================  ==============
Register group                              Count  Bounding box, um                         Size, um
==========================================  =====  =======================================  ==============
``u_prefix_sum.running``                    32     (79.434, 63.990) to (93.420, 73.980)     13.99 x 9.99
``u_prefix_sum.offsets_a``, ``offsets_b``   64     (81.540, 59.670) to (94.500, 74.250)     12.96 x 14.58
``u_prefix_sum.advance``                    1      (95.634, 90.990) to (96.984, 91.260)     1.35 x 0.27
``u_prefix_sum.fresh``, ``offsets_valid``   2      (90.828, 90.450) to (96.444, 91.260)     5.62 x 0.81
``u_arg_decoder.pair_sum``                  19     (79.434, 71.820) to (89.802, 76.950)     10.37 x 5.13
``u_arg_decoder.pair_length_a``             18     (79.326, 71.550) to (90.234, 77.490)     10.91 x 5.94
Pair control in ``u_arg_decoder``           5      (89.964, 93.420) to (95.472, 97.470)     5.51 x 4.05
``u_config.column_base``                    32     (80.082, 106.380) to (93.150, 111.510)   13.07 x 5.13
Egress state feeding ``advance``            8      (86.454, 88.830) to (101.628, 113.130)   15.17 x 24.30
==========================================  =====  =======================================  ==============

The pair control registers are ``pair_valid``, ``pair_count[1:0]``,
``pair_column_end`` and ``pair_error``. The egress registers that feed
``advance`` are ``data_done``, ``partial_count[2:0]``, ``pending_last``,
``second_valid``, ``word_last`` and ``word_valid``. The distances in the
next table are Manhattan distances between cell centres, for the groups'
centroids and for the nearest and farthest pair of cells.

==================================  ==============  ==================
Groups                              Centroids, um   Cell to cell, um
==================================  ==============  ==================
``running`` and ``pair_sum``        8.8             0.5 to 22.4
``running`` and ``pair_length_a``   8.4             0.4 to 23.0
``running`` and the offsets         3.6             0.6 to 22.3
``running`` and ``advance``         30.8            24.5 to 36.1
``running`` and ``column_base``     40.6            33.3 to 58.7
``advance`` and its egress state    3.9             1.7 to 31.1
==================================  ==============  ==================

The adder's registers sit in one cluster with the decoder's pair sum and
length registers in the east half of the die, and the two registers of the worst path
(``pair_sum[0]`` and ``running[29]``) are 15.9 um apart. The enable
register sits with the egress state 22 um further north, so the enable
is formed locally, as the specification intends. Its run of about 31 um
to the adder costs little against the enable's slack in section 3.

5 Aligned-row revision
======================

The figures of this section come from a fresh clone of 855e06f on
2026-12-23 (lane sign-off runs ``sce_lane-base`` and ``sce_lane-aligned``
of ``make signoff-lane`` and ``make signoff-lane-aligned`` in one build
folder, both ``SIGNOFF PASS``), on the aligned revision's third form
(A8, runs/aligned_eco.rst). Its lane DEFs give the same loop figures as
the release build of release 1.2 (+109.0 and +270.2 ps into the loop).

The third form rounds each row length up to a multiple of 4 in the
adders of the offsets path. The decoder's pair adder rounds row b and
passes on bits 1:0 of row a, and in ``lane_prefix_sum`` the running
offset enters both adders with its bits 1:0 set while ``ALIGN_ROWS`` is
1, which rounds row a; bits 1:0 of both sums are the running offset's.
The reference form in the revision's copy
(``build/aligned/rtl/reference/lane_prefix_sum.sv``, from the revision's
RTL patch) adds the rounded lengths directly, each length plus 3 with
bits 1:0 cleared. ``make loop-trace-aligned`` repeats the comparison on
the patched copy from ``make aligned-sources``. It builds the copy's file
list ``build/aligned/rtl/lane_files.f`` as delivered and with the copy's
reference form swapped in, searches the copy's folder alone for modules,
and plays the revision's cases from ``make aligned-cases``. The
revision's ``lane_workload`` and ``lane_backpressure`` write
``ALIGN_ROWS`` to 1 before their first beat, and its workload adds a
column of 400 rows of 1 to 40 bytes after the sustained part.
``lane_aligned`` is the revision's own case, which sets and clears the
bit between columns, and it runs with the lane bench's stall and pace.
The target's results are listed below, and no run found a difference.

===============  ======================  ===================  ========  =====  ===========
Run              Case                    Stall, pace, seed    Cycles    Words  Differences
===============  ======================  ===================  ========  =====  ===========
workload         ``lane_workload``       0%, 0%, 1            8,688     7,728  none
workload_stalls  ``lane_workload``       40%, 0%, 3           20,489    8,019  none
backpressure     ``lane_backpressure``   70%, 30%, 5          7,434     1,399  none
aligned          ``lane_aligned``        20%, 10%, 1          10,708    5,375  none
===============  ======================  ===================  ========  =====  ===========

.. code-block:: text

   workload           pass  8688 cycles, 7728 words identical
   workload_stalls    pass  20489 cycles, 8019 words identical
   backpressure       pass  7434 cycles, 1399 words identical
   aligned            pass  10708 cycles, 5375 words identical

The comparison was seen to fail: with the reference form's rounding
taken out (its lengths left as they come, in the build folder's copy),
all four runs failed, with 101, 283, 440 and 943 differing cycles.
Until 855e06f the revision's copy of the reference form had no
``ALIGN_ROWS`` input, and the target stopped at the build of the
reference trace. CI did not run it then; ``make ci-aligned`` runs it now.

To confirm that the rounding reached the loop, the base lane's delivered
trace build was run on the revision's workload case, where the
``CONTROL`` write changes nothing. Its trace matches the patched lane's
through the sustained part, whose rows are multiples of 16 bytes, and
first differs at line 6,698. The first offsets word that differs (line
6,701) carries the offsets 0x100028, 0x100094 and 0x100110 from the
patched lane against 0x100026, 0x100092 and 0x10010c from the base lane.
Of the 8,660 lines that both traces have, 1,955 differ, 101 of them
offsets words, and the base trace is 28 lines shorter.

``make loop-timing`` (``scripts/loop_timing.tcl``) times the loop's six
path kinds at SS on each lane sign-off run's DEF and SS extraction, with
the functional constraints. Every path kind has the same start and end
registers in both runs.

=======================  ==========================  ===========================  ========  =========
Path                     Startpoint                  Endpoint                     Base, ps  Aligned,
                                                                                            ps
=======================  ==========================  ===========================  ========  =========
Into the loop            ``pair_sum[0]``             ``running[29]``              +109.0    +270.2
Around the loop          ``running[0]``              ``running[29]``              +143.5    +244.8
Out of the loop          ``running[0]``              ``offsets_a[31]``            +152.1    +248.3
Enable into the loop     ``advance``                 ``running[2]``               +469.3    +468.5
Into the enable          ``partial_count[0]``        ``advance``                  +539.0    +538.3
Out of the enable        ``advance``                 ``u_desc_queue.count[2]``    +384.1    +383.9
=======================  ==========================  ===========================  ========  =========

The ECO left all 7,038 registers of the base lane where they were and of
the same cell, the 173 of the placement table in section 4 among them
(the two final DEFs compared by a script run outside make), so the
loop's placement is the base's. The three paths through the adders
gained 100 to 161 ps because their cells changed threshold. A session
in the flow's timer on the same two runs (outside make) listed the path
into the loop: the same 28 cells from ``pair_sum[0]`` to ``running[29]``
in both, all LVT in the base and all SLVT in the aligned lane, with no
ECO cell on it. The ECO's rounding cells ``eco1_2``, ``eco1_4`` and
``eco1_6`` take ``u_config.align_rows`` and ``running[0]`` into bit 0 of
both adders, so the paths from the new ``align_rows`` register to
``running[29]`` and to ``offsets_a[31]`` run through the whole of both
carry chains (+213.6 and +217.1 ps in the aligned lane). The ECO's
threshold swap takes the cells on the worst path to every endpoint under
25 ps, and in its first round, on the placed edits before repair, the
worst setup slack was -218.8 ps. At least 16 of the 28 cells were
swapped in the rounds before repair (503 cells in three rounds), since
the round after routing swapped 12 cells in all. That their paths came
from the ``align_rows`` net, not yet buffered then, is the likely cause,
but the rounds do not log which endpoint's path carried each cell.

The base's figures equal those of the release builds of releases 1.1 and
1.2, whose base lane is the same byte for byte. Against section 3's
session, they read 0.1 ps lower into and around the loop, 0.8 to
4.5 ps lower on the paths out of the loop and through the enable's input
and output, and 9.9 ps lower on the enable path into the loop. That
session timed lane run 9's sign-off extraction without the SRAM's
derate, in OpenROAD, where the script runs in the flow's timer. The gap
on the enable path comes from the timer. Section 3's commands were run
in OpenROAD on the release build's lane run 11 (its ``layout/final.v``
and ``parasitics/SS.spef``), once with the SRAM's derate and once
without, and the same commands were run in the flow's timer. OpenROAD
gave +479.2 ps in both sessions, which is section 3's figure, and the
flow's timer gave +469.3 ps, the script's. The two paths have the same
cells, input slews and loads. All but 0.2 ps of the gap is in one arc,
``_30615_`` (``AO33x2_ASAP7_75t_R``) from ``B1`` to ``Y`` falling, at
73.0 ps in and 0.84 fF out: 78.96 ps in OpenROAD against 88.64 ps in the
flow's timer. The cell's Liberty gives that pin several arcs, each with
its own state condition (``sdf_cond``), plus one without a condition,
and the two timers take different ones. Neither the layout nor the
derate moves the figure. Which arc sign-off's timer takes on this path
was not read, since its reports do not list the path.
``make loop-timing-fails`` shows the script refusing a missing run and a
setup uncertainty raised by 500 ps.

6 Open
======

Hold of the loop at FF was not examined here. The comparison covers the
lane's ports only, so a difference inside the unit that never reaches an
output is not seen. The OpenROAD session read the platform's sequential
libraries, while sign-off reads copies whose clock-gate ``when``
conditions are cleared. The two agreed on the reproduced path to 0.01 ps,
but the other paths in section 3 have no sign-off figure to compare with.
