=========================
Lane clock tree insertion
=========================

1 Budget
========

The lane's share of the core clock insertion delay is 190 ps, clock gates
included, from the lane's ``clk_core`` pin to any register at the slow
corner. Arrivals below are the mean of the early and late arrival (5%
derates on either side), with the flow SDC's BUFx4 driver on the pin, as
the clock report of the flow prints them.

2 First tree
============

The first tree (28ee5d7, 4,487 registers) was built with BUFx12f and BUFx8
and with the clock gates at the size that the RTL names (ICGx1, RVT). It
missed the budget by 4 ps at placement.

======  ==========  =====  =======  =======  =======
Corner  Sinks       Count  Min ps   Mean ps  Max ps
======  ==========  =====  =======  =======  =======
SS      registers   4,495  181.6    187.6    194.4
SS      gate pins   30     75.7     96.7     130.8
FF      registers   4,495  102.3    109.1    119.1
======  ==========  =====  =======  =======  =======

The latest register lies behind the ingress port gate.

.. code-block:: text

     8.7    8.7 ^ clk_core (in)
    33.0   41.8 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
    41.9   83.7 ^ clkbuf_leaf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
    26.1  109.8 ^ u_ingress.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    44.1  153.8 ^ clkbuf_0__05017_/Y (BUFx8_ASAP7_75t_L)
    50.1  204.0 ^ clkbuf_leaf_10__05017_/Y (BUFx8_ASAP7_75t_L)
     1.0  204.9 ^ u_ingress.beat_data[276]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

3 Diagnosis
===========

About 3,500 of the 4,487 registers sit behind the 30 clock gates, which
drive 32 to 523 registers each. The gated branches set the insertion delay:
two buffers above the gate, the gate, and two buffers below it. The free
branches are padded to the same arrival. The weak ICGx1 can drive only one
buffer, so the gates took a second buffer level behind them, and the two
BUFx8 stages behind the ingress gate took 44 and 50 ps.

The SRAM clock pins were not the cause. The tree builder put the eight
macros on the register tree, and they arrived within 4 ps of the registers'
mean at both corners, so they were left on the tree.

4 Fix
=====

The clock gates are swapped for ICGx4 LVT, of the same function, before the
tree is built (``flow/common/pre_cts.tcl``), and the tree is built with
BUFx16f and BUFx12f LVT. Each setting was tried alone on one placement
(416287d, 5,116 registers), and the tree builder's own latency range is
listed.

===================================================  ===============  =======  =======
Tree                                                 Latency ps       Skew ps  Buffers
===================================================  ===============  =======  =======
BUFx12f and BUFx8, ICGx1 RVT (first tree)            194.3 to 209.8   15.6     217
BUFx16f and BUFx12f, ICGx4 LVT                       168.9 to 191.0   22.1     168
The same with leaves of at most 32 registers         160.8 to 186.3   25.5     230
===================================================  ===============  =======  =======

The settings below changed nothing or made the latest register later, so
they were dropped.

===================================================  ==============================
Setting                                              Effect
===================================================  ==============================
Clock wire model on M5 (``set_wire_rc -clock``)      None: the estimate takes the
                                                     clock nets' routing layers
Skew bound of 15 ps                                  30 ps later
BUFx24 in the buffer list                            7 ps later
ICGx1 LVT, ICGx2 LVT, ICGx5 LVT in place of ICGx4    10 to 14 ps later
Root buffer BUFx24 or BUFx12f (2540aca)              8 to 9 ps later
Register slew aim of 55 ps (2540aca)                 10 ps later
Leaves of at most 48 registers (2540aca)             13 ps later
===================================================  ==============================

The deeper descriptor queue (2540aca) added eight gates of 490 registers.
With leaves of at most 32 the tree grew to seven levels and the register
arrivals reached 193.8 ps after routing, so the leaves went back to the
tree builder's default of 64, which gave five levels.

5 Result
========

The routed lane at 2540aca (7,038 registers, 28 gates) meets the budget by
2.9 ps at its latest register. The figures use the final extraction.

======  ==========  =====  =======  =======  =======
Corner  Sinks       Count  Min ps   Mean ps  Max ps
======  ==========  =====  =======  =======  =======
SS      registers   7,038  167.5    177.7    187.1
SS      macros      8      171.4    178.0    184.8
SS      gate pins   28     55.2     92.1     126.0
FF      registers   7,038  97.3     105.0    112.2
======  ==========  =====  =======  =======  =======

The margin at the latest register is small, and it moves by about 10 ps
from one netlist to the next. A further gain needs fewer registers behind
the largest gates (one gate for each half of a descriptor queue entry, for
example), which is an RTL change.

6 Not checked
=============

The insertion delay was measured with the flow SDC's BUFx4 on the clock
pin. The top drives the pin from its trunk, and the flat insertion delay
across both levels is measured at the top.
