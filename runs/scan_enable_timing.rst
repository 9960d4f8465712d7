=========================
Scan enable in shift mode
=========================

1 Change
========

Both sign-off modes held ``scan_en`` by case analysis, at 0 in the
functional mode and at 1 in shift, so its paths were timed in neither. The
shift constraints of both levels now leave it free with its budget on the
shift clocks (10% of the 10 ns period at the top, 65% at the lane, from an
input delay of 0 at the registers' mean clock arrival), while ``test_mode``
stays at 1. At the top ``scan_en`` has an input delay on each clock that it
feeds. A path that leaves on one clock's delay and ends at the other clock's
registers counts one clock's tree against the other's, so it is bounded by
one shift period and has no hold relation. The lane's timing views keep the
setup arc of ``scan_en``, which the lane's flow constraints declare false at
the functional period, so the top times it into the lanes. All 68,993
functional endpoint slacks of the top were unchanged with the new views.

With ``scan_en`` free the capture paths behind the bypassed reset
synchronizers appear in shift mode, and sign-off's crossing check listed 615
of them. A crossing entry for the shift mode gives them their reason: the
tester drives both reset pins directly and holds them steady.

2 Findings on run T10
=====================

Sign-off's timing groups on the layouts of lane run 9 and top run T10 gave
the figures below with the new constraints. The top failed on one scan
flop and on its port.

.. code-block:: text

   FAIL  slack   hold/shift/SS: -0.023016 ns, scan_en to
         u_ingress_fifo.g_entry[7].word[323]$_DFF_P_/SE; 1 of 46062 endpoints miss
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The flop is a ``clk_noc`` register of the ingress FIFO next to the west
edge, and its scan enable pin hung on the port's net itself. The flow's
constraints hold ``scan_en`` at 0, so the flow's port buffering and its
hold repair both passed over it.

3 Fix
=====

The top's repair stage on the routed layout (``flow/sce_top/eco_route.tcl``)
now buffers the ``scan_en`` port and repairs the tree's hold as the shift
mode times it, on the nets of the tree only, with every other net held.
Earlier stages are unchanged: the stage found the 91 pins over the slew
limit that it found on T10. It inserted 7 hold buffers. A balanced tree
built as one was not needed for margin, since the shift setup slack is
12.7% of the period at the lane and 51.9% at the top, and it was not
built. Three trials were dropped on the way:

* The lane's two-level tree grown at the top as well (``SCAN_ENABLE_TREE``)
  changed the top's layout from placement on, and the repair stage then
  added 2,425 cells.
* The port buffer inserted after global placement gave a new placement
  whose functional setup slack in the flow fell from +59.4 to +3.1 ps.
* The hold repair without the exceptions between the two clocks' delays
  found 7,229 endpoints and inserted 4,979 hold buffers.

4 Figures
=========

The table gives the shift mode's figures before the change (T10, lane run
9, ``scan_en`` held), with the new constraints on those layouts, and on the
top rebuilt with the fixed repair stage. Slacks are sign-off's at SS for
setup and FF for hold; the tree figures are ``make scan-enable-tree-lane``
and ``scan-enable-tree-top`` on the flow's extraction at SS.

=====================================  ============  ==============  =============
Figure                                 Held          Free, T10       Free, fixed
                                                                     repair stage
=====================================  ============  ==============  =============
Lane shift setup, worst                +3,186 ps     +1,295 ps       +1,295 ps
Lane shift hold, worst                 +12.0 ps      +12.0 ps        +12.0 ps
Lane hold from scan_en                 not timed     +33.9 ps        +33.9 ps
Top shift setup, worst                 +8,060 ps     +5,264 ps       +5,232 ps
Top shift hold, worst                  +3.1 ps       -17.6 ps        +3.0 ps
Top ``scan_en`` port buffer            none          none            one
Top tree, latest arrival, SS           1,559 ps      1,559 ps        1,575 ps
Top tree depth, buffer levels          22            22              23
Lane tree, latest arrival, SS          2,114 ps      2,114 ps        2,114 ps
Lane tree depth, buffer levels         21            21              21
Widest tree net, top / lane            44 / 46       44 / 46         44 / 46
=====================================  ============  ==============  =============

The top's worst shift hold after the fix is the boundary path into lane 2
of the functional mode (runs/top_boundary_hold.rst), and its hold from
``scan_en`` is +85.8 ps at FF on the flow's extraction. The functional
figures of the rebuilt top in sign-off are +79.7 ps setup at SS and +3.0 ps
hold at FF, against +80.7 and +3.1 ps on T10.

5 Open
======

Both trees are deep: 21 and 23 buffer levels, which placement repair grew
from the split scan enable nets. They leave the margins above and meet the
slew limit, and the tester's budget holds, so the trees were left as
built. The lane's tree takes 2.1 ns at SS, the largest share of its shift
setup path. A stage that builds the tree as one from the port would
shorten it; it was not written.
