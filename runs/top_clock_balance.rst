===========================
Top clock trunk and balance
===========================

1 Aim
=====

The lane's views carry its own clock tree, a mean register arrival of
177.7 ps at SS and 105.0 ps at FF behind its ``clk_core`` pin. Flat skew
within 100 ps therefore needs each lane pin to receive the clock about
178 ps before the mean of the top's registers. The trunk from the corner
pin to the lane pins is about 300 ps long at SS even with 200 um repeater
steps, so it cannot be made earlier. The top's own register tree has to
be made later instead.

2 Change
========

``clock_balance.tcl`` placed delay cells only ahead of the trunk's split,
which delays the lanes. It now also places them ahead of the root of the
register tree, between the ``clk_core`` port and the tree's root buffer.
Late lanes first shed trunk cells and then delay the register tree, and
early lanes do the reverse. The shift of the register tree is read at its
root pin, so that each step needs only the eight lane pin arrivals and not
the mean over 13,800 registers.

3 Runs
======

The table gives the balance that the clock tree step reported and the
setup slack after its repair, both with placement parasitics at SS.

===  ==============================  ============  =========  ==========  ===============
Run  Tree                            Delay cells   Lane pins  Aim         Setup WNS ps
===  ==============================  ============  =========  ==========  ===============
T2   ICGx1 gates, stock buffers      3 at root     306 ps     320 ps      -282.5 (1,649)
T3   ICGx4 gates, BUFx16f, BUFx12f   7 at root     372 ps     379 ps      -105.3 (63)
T6   as T3, placement of T6          6 at root     291 ps     298 ps      +115.8
===  ==============================  ============  =========  ==========  ===============

In T2 the worst path launched from a dispatch register 734 ps after the
clock edge, behind the weak ICGx1 of ``u_dispatch.u_data_gate`` and four
buffer levels below it:

.. code-block:: text

     96.9  134.7 ^ clock_tree_pad_0/Y (BUFx4_ASAP7_75t_L)
    110.3  327.2 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_R)
     27.0  551.8 ^ u_dispatch.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     53.3  731.7 ^ clkbuf_leaf_16__14952_/Y (BUFx10_ASAP7_75t_R)
                  -196.1   slack (VIOLATED)

The gated branches thus spread the top's own registers over more than
200 ps, before any lane is counted. From T3 on, the 18 clock gates are
swapped for the lane's ICGx4 and the tree is built from BUFx16f and
BUFx12f LVT, as in the lane. The rest of T3's misses came from the fence
(``top_global_route.rst``), and T6 met timing after the tree.

4 Flat measurement
==================

``make clock-tree-check`` on the final layouts, with both levels'
extractions, gave the arrivals below at SS (pin to register clock pin).
T9 is the final layout.

===  ============  ======  =======  ==============  =======
Run  Level         Sinks   Min ps   Mean ps         Max ps
===  ============  ======  =======  ==============  =======
T6   Top           9,420   458.9    473.1           486.3
T6   Each lane     7,038   460.6    470.7 to 472.7  482.1
T9   Top           9,420   453.5    470.2           481.5
T9   Each lane     7,038   467.0    477.2 to 479.8  489.1
===  ============  ======  =======  ==============  =======

In T9 the insertion delay is 489.1 ps against the 595 ps limit, and the
skew 35.7 ps against 100 ps. The earliest register is
``u_dispatch.cfg_valid[2]`` and the latest a lane register.

5 Open
======

The repair after the tree made setup worse in T2 (from -129.9 to -282.5 ps
while it resized 34,310 cells), so a large miss after the tree is better
mended at its cause than left to repair.
