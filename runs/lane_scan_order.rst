===============================
Lane scan order and hold repair
===============================

1 Run
=====

The lane routed on the RTL of 416287d with the descriptor queue being
deepened (5,061 registers) took 2,720 hold buffers, 1,797 at the clock tree
step and 923 at global routing, against 21,313 cells in all. Hold repair
works to a margin of 10 ps at the fast corner, since hold inside a block
reads 4 to 6 ps worse in flat timing than alone.

2 Diagnosis
===========

Each hold buffer was traced forward to the pin that it delays.

===========================  =======
Endpoint                     Buffers
===========================  =======
Scan input (SI)              1,021
Data input (D)               1,086
SRAM input                   431
Logic ahead of a register    181
Scan enable (SE)             1
===========================  =======

The chains were stitched by location after global placement, so a link
often joins two flops on different leaves of the clock tree, or behind
different clock gates. A typical link at the fast corner, before repair:

.. code-block:: text

     1.2   97.3 ^ u_arg_decoder.pair_length_a[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    35.3  132.6 v u_arg_decoder.pair_length_a[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1  132.7 v u_desc_queue.g_entry[2].stored[210]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    ...
     1.5  115.0 ^ u_desc_queue.g_entry[2].stored[210]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  123.0   clock uncertainty
    -5.7  117.2   clock reconvergence pessimism
     5.5  122.7   library hold time

The capturing flop is clocked 17.7 ps after the launching one. Between two
flops on one leaf, the clock-to-output delay of 35 ps covers the hold time,
the uncertainty and the margin with about 12 ps to spare, so the skew
between leaves, not the link itself, called for the buffers.

3 Fix
=====

After the tree is built and before timing repair,
``flow/common/scan_reorder.tcl`` orders each chain by clock leaf. A chain
keeps its flops and its strip of the core. The flops of one leaf net follow
each other in their stitched order, and the leaves follow in the order of
their first flop on the stitched chain, so the chain still runs south and
back north. The scan-out buffer moves beside the new last flop, and
``scan_chains.txt`` is written again for the shift simulation. Of about
5,060 links, 275 now join two leaves.

4 Before and after
==================

Both runs used the same netlist and settings, the order of the chains
aside.

===============================  ===========  ===========
Figure                           Stitched     By leaf
===============================  ===========  ===========
Hold buffers, tree step          1,797        1,605
Hold buffers, global routing     923          533
Hold buffers on SI paths         1,021        88
Hold buffers in all              2,720        2,138
Cells                            21,313       20,694
Cell area                        3,531.8 um2  3,517.4 um2
Setup slack, SS                  +66.9 ps     +92.4 ps
Hold slack, FF                   +6.8 ps      +15.3 ps
Global routing overflow          45           11
Router violations                0            0
===============================  ===========  ===========

The slacks are the flow's own, with the final extraction and the flow SDC.
On the deeper queue (2540aca, 7,038 registers) the lane took 2,092 hold
buffers, 382 of the links joining two leaves.

5 Remaining hold buffers
========================

Most of the rest are set by the constraints, not by the tree. The port
budgets give every input a minimum delay of 0 from the mean clock arrival,
and the ingress registers behind their gate are clocked up to 15 ps after
the mean, so about 530 inputs need one to three buffers each. The SRAM
views ask for 50 ps of hold on every input pin.

6 Not checked
=============

The shift simulation through the reordered chains belongs to the scan
check and was not run here. Setup on the SI links is timed only at the
10 ns shift period in the sign-off modes.
