==================
Lane sign-off runs
==================

1 First full run
================

The first whole sign-off ran on the lane routed from the RTL of 416287d
while the descriptor queue was being deepened (5,061 registers). The timing
groups had passed on the run before it (setup +82.3 ps at SS, hold +8.1 ps
at FF, clock latency 174.8 ps, skew 17.2 ps). The whole run failed on four
checks.

.. code-block:: text

    FAIL  structure    5 of 6 items passed, 31 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  rtl          5 of 6 items passed, 611 s
            fail registers: 174 of 5052 registers' next states differ from the RTL: u_arg_decoder.length_column_end, ...
    FAIL  mutants      1 of 2 items passed, 735 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sce_lane-base: run once with --record, and commit it

Each has its own cause.

==========  ====================================================  ==============================================
Check       Cause                                                 Fix
==========  ====================================================  ==============================================
structure   The lane's reset arrives synchronized from the top,   ``[[allow]]`` entry for ``test_mode`` in the
            so nothing in the lane reads ``test_mode``            lane's sign-off configuration, with the reason
rtl         Five RTL files changed between synthesis and the      Rebuilt from the committed RTL of 2540aca,
            check                                                 unchanged until the run ended
mutants     Six mutants survived the testbench                    Testbench work; 96.7% on the next run
record      No recorded figures yet                               Run with ``--record``
==========  ====================================================  ==============================================

Placement, grid, routing, antennas, DRC, LVS, power, IR drop, equivalence
with the synthesized netlist and every timing group passed on that run.

2 Final run
===========

The final run read the lane built from 2540aca (7,038 registers) with the
flow described in the other records. Every check passed.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 221 s
    PASS  routing      6 of 6 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  clocks       10 of 10 items passed, 864 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 952 s
    SIGNOFF PASS sce_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout was signed off three times. Before the second run the flow had
merged the GDS again, with a new time stamp in its header, and before the
third a comment in the flow settings had rebuilt the layout, whose DEF came
out the same to the byte. The top's level check compares the lane's GDS by
its bytes, so the final GDS is now taken only from a new final database,
with its dates cleared (``flow/common/gds_clear_dates.py``). The three runs
gave the same figures, and the third is the recorded one.

The main figures of the run are listed below. Run 9 rebuilt the lane on
an empty build folder and passed again, its record check finding every
figure within 2% of these; the file ``sce_lane_signoff.txt`` beside this
one holds every check's line of run 9.

=======================================  ====================================
Figure                                   Value
=======================================  ====================================
Setup slack, func, SS / TT / FF          +98.0 / +184.7 / +229.8 ps
Hold slack, func, SS / TT / FF           +40.1 / +23.0 / +12.0 ps
Setup slack, shift, SS                   +3,186 ps
Clock latency (mean at SS)               176.1 ps
Clock skew                               19.5 ps
Port skew                                9.2 ps
Clock slew (TT)                          30.6 ps
Router violations                        0
DRC markers judged                       0 (20,730 stock markers in 11 rules)
Static IR drop                           0.56% (3.9 mV), limit 1.5%
Power                                    40.6 mW, of which 35.4 mW macros
Cells                                    19,218 logic, 24,261 placed
Cell area                                4,433.1 um2
Core                                     114.372 x 114.48 um
Utilization (cells, taps and macros)     77.1%
=======================================  ====================================

3 Crossings and scan
====================

The lane has one clock, and every input is timed against it, so no
``[[crossing]]`` entry is needed. The scan ports are listed under
``[[inserted]]``, and the final netlist is compared with the RTL with
``scan_en`` and ``test_mode`` at 0.

4 Not checked
=============

The DRC deck ran on 36 of the die's 144 windows. The SRAM timing views are
typical only, so the paths through the macros are estimates, and the
flat timing with the top is left to the top's run.
