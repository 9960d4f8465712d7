==========================
Top boundary hold at FF
==========================

1 Path
======

Sign-off of top run T10 reads its worst hold at FF, +3.1 ps, on the reset
into lane 2. The top register ``lane_rst_n[2]`` drives
``u_lane2/rst_core_n`` through one inverter. Inside the lane the pin passes
two buffers and reaches the lane's reset register ``rst_n`` and, through
``port_rst_n``, the ``idle``, ``in_ready`` and ``out_valid`` registers.
Sign-off times the path against the hold arc of ``rst_core_n`` in the
lane's fast view. Flat timing times it to each of the four registers, and
``idle`` is the tightest of them.

The +12.6 ps of ``make flat-timing`` belongs to another path. It is the
lane's egress scan path from ``u_egress.g_entry[1].stored_word[59]`` to the
SI pin of ``u_egress.g_entry[3].stored_word[61]``, which lies wholly inside
a lane and is hidden from the top's sign-off by the views. The lane's own
sign-off reads it at +12.0 ps. On the reset path ``make flat-timing`` reads
+24.1 ps, so the two timers differ there by 21.0 ps.

2 Terms of the reset path
=========================

The table sets the sign-off path beside the flat path to ``u_lane2/idle``,
once with sign-off's own extraction at both levels and once with the
flow's extraction that ``make flat-timing`` reads. Times are in ps from the
rising edge at the ``clk_core`` pin, and the flat data arrival at the lane
pin is read at the input of the lane's first buffer (``hold5352/A``).

=======================================  ================  ================  ================
Term                                     Sign-off, view    Flat, sign-off    Flat, flow
                                                           extraction        extraction
=======================================  ================  ================  ================
Launch clock at ``lane_rst_n[2]/CLK``    272.5             272.6             265.3
Data at ``u_lane2/rst_core_n``           320.7             320.6             314.4
Data at ``idle`` D                       in the view       376.5             371.4
Capture clock at ``clock_column_2/Y``    247.0             246.7             220.2
Capture clock at ``u_lane2/clk_core``    253.5             not a timing      not a timing
                                                           point             point
Capture clock at ``idle`` CLK            in the view       360.2             333.6
Clock uncertainty                        8.0               8.0               8.0
Clock reconvergence pessimism            0.0               0.0               0.0
Hold requirement                         56.1 (view arc)   5.4 (SDFHx1)      5.8 (SDFHx1)
Data required time                       317.6             373.7             347.3
Slack                                    +3.1              +2.8              +24.1
=======================================  ================  ================  ================

The capture side of the two reports shows where the time goes. Sign-off,
with the lane as its view:

.. code-block:: text

     24.9723    0.0111    0.0491    0.0671 ^ clock_trunk_north_1/Y (BUFx16f_ASAP7_75t_L)
     23.4619    0.0104    0.0493    0.1164 ^ clock_trunk_east_1/Y (BUFx16f_ASAP7_75t_L)
      2.8403    0.0086    0.0512    0.1676 ^ clock_trunk_east_2/Y (BUFx16f_ASAP7_75t_L)
                0.0256    0.0065    0.2535 ^ u_lane2/clk_core (sce_lane)
                          0.0080    0.2615   clock uncertainty
                          0.0000    0.2615   clock reconvergence pessimism
                          0.0561    0.3176   library hold time
                                    0.0031   slack (MET)

Flat, with the flow's extraction at both levels:

.. code-block:: text

                0.0730    0.0242    0.0418 ^ clock_trunk_north_1/A (BUFx16f_ASAP7_75t_L)
                0.0685    0.0225    0.0857 ^ clock_trunk_east_1/A (BUFx16f_ASAP7_75t_L)
                0.0674    0.0221    0.1289 ^ clock_trunk_east_2/A (BUFx16f_ASAP7_75t_L)
                0.0168    0.0031    0.3336 ^ u_lane2/idle$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          0.0080    0.3416   clock uncertainty
                          0.0000    0.3416   clock reconvergence pessimism
                          0.0058    0.3473   library hold time
                                    0.0241   slack (MET)

The wires into the three trunk buffers read 26.8, 27.3 and 29.8 ps in
sign-off's extraction, inside the steps of 49.1 to 51.2 ps above, against
24.2, 22.5 and 22.1 ps in the flow's.

3 The view's hold arc
=====================

The view's 56.1 ps is the lane's share of the flat path, referred to its
pins. The table takes the lane's terms from the flat run with sign-off's
top extraction and the flow's lane extraction, the one the view was
written from (slack +3.3 ps), and the pin arrivals from sign-off's path
(clock 253.5 ps, data 320.7 ps).

=================================================  ========
Term                                               ps
=================================================  ========
Late clock, ``clk_core`` pin to ``idle`` CLK       107.2
Early data, ``rst_core_n`` pin to ``idle`` D       57.0
Hold of the ``idle`` register                      5.8
Lane's hold requirement, flat                      56.0
Hold arc of ``rst_core_n`` in the fast view        56.1
=================================================  ========

The view looks up its arc at a clock slew of 25.6 ps and a data slew of
19.0 ps, inside its index of 0 to 313.75 ps. Its clock pin gives a
latency of 90.5 ps (``min_clock_tree_path``) to 112.0 ps
(``max_clock_tree_path``) at that slew, the earliest and latest of the
lane's registers. The flat clock reaches the four reset registers 103.0 to
107.2 ps behind the pin, within that range. The hold arc carries the
latency of its own register and not the pin's latency figures.

4 Cause
=======

The difference is the top's extraction. The table swaps one input at a
time on the reset path. Rows A and F replay sign-off's timing script in
OpenROAD 26Q2 with the lane's fast view, and rows B to E time both
levels flat in the timer of ``make flat-timing``, with sign-off's or the
flow's extraction at each level.

===  ==================  ==================  ==================  ========
Row  Lane                Top extraction      Lane extraction     Slack ps
===  ==================  ==================  ==================  ========
A    fast view           sign-off            flow (in the view)  +3.1
B    netlist             sign-off            flow                +3.3
C    netlist             sign-off            sign-off            +2.8
D    netlist             flow                sign-off            +23.7
E    netlist             flow                flow                +24.1
F    fast view           flow                flow (in the view)  +23.9
===  ==================  ==================  ==================  ========

The view against the lane netlist on the same extraction moves the slack
by 0.2 ps (A to B, E to F), and the lane's extraction by at most 0.5 ps
(B to C, D to E). The top's extraction moves it by 20.8 ps on the view
(A to F) and by 20.8 to 20.9 ps flat (C to D, B to E). OpenSTA 3.1.0,
timing both netlists flat, reads +2.9 ps on the same path with row C's
extractions and +24.1 ps with row E's. With row E's it also finds the
worst hold of ``make flat-timing``, +12.6 ps on the egress scan path in
every lane.

Sign-off extracts the top again from its own layout export, and ``make
flat-timing`` reads the extraction that the flow wrote. The two agree on
the trunk's total resistance and capacitance, but not on how they are
spread along each wire. Sign-off's extraction writes a straight trunk run
as one resistor, with its ground capacitance split between the two ends
and all of its coupling on the far end. On the net of
``clock_trunk_north_1`` one resistor holds 1,710.7 of the net's 2,138 ohm,
with 6.8 fF of coupling behind it. The flow's extraction divides the same
run into 45 resistors of about 49 ohm with the coupling along them. The
table gives the capture trunk to lane 2, with the Elmore delay to the next
buffer (coupling grounded) and the wire delay that the timer reported at
FF.

========================  ===============  ===============  ===========  =============  ============
Net driven by             R, ohm           C, fF            Resistors    Elmore, ps     Timer, ps
                          sign-off / flow  sign-off / flow  sign-off /   sign-off /     sign-off /
                                                            flow         flow           flow
========================  ===============  ===============  ===========  =============  ============
``clock_trunk_0``         2,161 / 2,154    22.4 / 21.8      9 / 47       28.7 / 24.7    26.8 / 24.2
``clock_trunk_north_1``   2,138 / 2,131    22.3 / 21.5      7 / 45       29.4 / 22.6    27.3 / 22.5
``clock_trunk_east_1``    2,116 / 2,110    20.8 / 21.5      5 / 44       33.0 / 22.2    29.8 / 22.1
``clock_trunk_split``     3,209 / 3,200    33.0 / 32.6      10 / 68      21.6 / 14.3    21.6 / 16.2
``clock_branch_east_1``   1,713 / 1,705    15.2 / 15.2      8 / 36       5.5 / 4.2      7.2 / 6.2
========================  ===============  ===============  ===========  =============  ============

The lane's clock pin is therefore 26.8 ps later in sign-off's extraction
(at ``clock_column_2/Y``), while the top's register tree, whose nets are
short, brings the launching register only 7.3 ps later. Hold on every
path from a top register into a lane is about 21 ps tighter in sign-off,
and hold from a lane into the top is 14 to 16 ps looser (section 6).

5 The views
===========

The fast view is written correctly, and ``flow/common/write_views.tcl``
is left unchanged. The checks below support that.

=============================  ==========================================================
Check                          Finding
=============================  ==========================================================
Corner                         ``max_clock_tree_path`` at 20 ps reads 111.4 ps in the
                               fast view, 135.5 ps in the typical view and 179.7 ps in
                               the slow view, so the fast view holds FF figures.
Port driver                    The views are written with ``::lane_views`` set, which
                               drops the lane constraints' ``set_driving_cell`` lines.
                               The view agrees with the flat lane within 0.2 ps (rows A
                               and B), which leaves no room for a driver's delay in its
                               arcs.
Derates                        With the top's derates set to 1.0, sign-off reads +32.1 ps
                               and flat timing +40.3 ps (rows A and B), and the view's
                               arc stays at 56.1 ps. The 8.2 ps are the lane's 5% derates
                               on the 107.2 ps of clock (5.1 ps) and the 57.0 ps of data
                               (3.0 ps), which the hold arc holds from the lane's
                               constraints and which the top does not apply to a check
                               again. With the top's derates in place the two
                               agree, so they are counted once.
Derates on output arcs         From ``u_lane0/in_ready`` into the top, sign-off reads
                               +104.4 ps and flat timing +104.3 ps with the derates, and
                               +141.4 and +141.2 ps without, so the view's delay arcs take
                               the top's derate once.
Clock reconvergence            The launching register's tree and the trunk part at the
                               ``clk_core`` pin, which drives ``clock_tree_pad_0`` and
                               ``clock_trunk_0``. Reconvergence pessimism is therefore 0
                               on every top-to-lane path in both timers, and the view
                               loses none. Inside a lane it is 36.6 ps on the egress
                               scan path, which the lane's sign-off times.
Slew and load index            The clock slew of 25.6 ps and the data slew of 19.0 ps lie
                               inside the tables. The view's clock pin loads
                               ``clock_column_2`` with 23.2 fF, against 22.7 fF flat.
=============================  ==========================================================

Note that the hold arcs carry the lane's derates from its own constraints.
The views must be written again if the top's derates ever differ from the
lane's 5%.

6 Other boundary paths
======================

The table lists the worst hold paths at FF from a top register into a
lane, by lane pin, in the configurations of section 4. The startpoints
are the top registers of the same names (``lane_rst_n[2]``,
``u_dispatch.in_data[37]`` and so on). In the flat runs the
endpoint is the lane register behind the pin (``u_ingress.beat_data``,
``u_config.write_data`` and the ``idle`` registers).

==========================  ============  ============  ============  ============
Lane pin                    A, sign-off   B, flat       C, flat       E, flat
                            view          mixed         sign-off      flow
==========================  ============  ============  ============  ============
``u_lane2/rst_core_n``      +3.1          +3.3          +2.8          +24.1
``u_lane4/in_data[37]``     +3.2          +3.4          +3.7          +23.9
``u_lane4/cfg_data[28]``    +3.3          +3.4          +3.8          +23.7
``u_lane4/in_data[25]``     +4.5          +4.7          +4.4          +24.7
``u_lane4/in_data[141]``    +5.1          +5.3          +5.4          +26.0
``u_lane4/in_data[219]``    +5.5          +5.7          +6.0          +27.0
``u_lane4/in_data[323]``    +5.7          +5.8          +6.0          +26.1
``u_lane1/rst_core_n``      +7.6          +7.8          +7.7          +25.8
==========================  ============  ============  ============  ============

The lane 2 reset register ``rst_n`` reads +5.8 ps in row C, behind
``idle``. From a lane into the top the worst hold path runs from
``u_lane0/u_ingress.in_ready`` into ``u_dispatch.quiet[0][1]`` and reads
+104.4 ps in row A, +104.3 ps in row B, +102.6 ps in row C and +88.6 ps in
row E.
There the trunk launches, so the flow's extraction reads less slack.

7 Runs
======

All runs used the T10 layout at FF in ``func`` mode and wrote only to a
scratch folder. Sign-off's timing was replayed from its script as the run
recorded it (libraries with its SEQ copies, the routed database, its
FF extraction read before and after the constraints, propagated clocks,
on-chip variation), about 5 minutes a run. Row C is also what ``make
flat-session FLAT_MODE=func FLAT_CORNER=fast
TOP_SIGNOFF_RUN=build/signoff/sce_top-base
LANE_SIGNOFF_RUN=build/signoff/sce_lane-base`` reports (+2.8 ps, setup
+281.9 ps). Rows B, D and E ran the flat-timing script with the extractions
swapped and the paths reported. Each OpenSTA run took about 8 minutes.

The following were not checked. Hold at SS and TT, and the ``shift``
mode, were not replayed, although sign-off's report gives the same
+3.1 ps at FF in ``shift``. Setup was not examined, and the later lane
clock of sign-off's extraction favours setup into a lane and penalizes
setup out of one. Which of the two extractions is nearer the routed wires
was not judged, and sign-off's remains the one that counts. No file of the repository
was changed, so no check was written that needed to be seen failing.
