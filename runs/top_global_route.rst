======================================
Top global route with the lane's views
======================================

1 Failure
=========

With the lane's own views (114.372 x 115.56 um) in place of the planned
abstract, the top (580.6 x 297.0 um, 60 um spine, nothing fenced) failed
global route in run T1. The last congestion report and the router's
notes read:

.. code-block:: text

   Total         11319103       2515531           22.22%            11 / 10 / 29236
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
     up to 150% near (134.5, 172.1) um.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
     (90.1, 297.0) um: 2133 nets must cross its edge, and at these settings
     the router counts 2458 tracks across it.

The lane's LEF obstructs M1 to M6 over its whole outline, as the abstract
did, so the top can cross a lane only on M7, which runs north and south.
Every east-west wire therefore passes through the spine, and all of them
cross the spine's west end, beside the dispatch pins of lanes 0 and 4.
Placement had spread 4,502 of the egress FIFO's 9,018 named cells into the
first 120 um of the spine, so the FIFO's buses crossed that edge as well
as the lane wires.

2 Trials
========

Each trial was judged at global route. The table gives the nets that the
router counted across the west region's east edge, and the total
overflow of its last congestion report.

===  =========  ==========================================================  ==================  ========
Run  Spine um   West region fence                                           Nets across edge    Overflow
===  =========  ==========================================================  ==================  ========
T1   60         none                                                        2,133 (2,458 tr.)   29,236
T2   72         every cell of the netlist                                   4,755 (3,137 tr.)   failed
T3   72         named FIFO cells only                                       17,831 (3,137 tr.)  failed
T4   72         every cell but the lane-facing registers                    6,962 (3,137 tr.)   failed
T5   72         as T4, QN inverters free, released after global placement   below the limit     20
T6   76         as T5                                                       below the limit     4
T7   76         as T5, rows 2.16 um off the lanes, plain column clock nets  below the limit     17
T8   76         as T6, ports buffered after the fence is released           below the limit     5
T9   76         as T8, hold and slew margins raised                         below the limit     4
===  =========  ==========================================================  ==================  ========

T2 kept all the FIFO cells in the west region, and placement met timing.
Repair then split each broadcast wire into several buffer branches inside
the region, so 4,755 nets crossed the edge, with up to 1,421% demand at
the corner of lane 4 (90.1, 190.4 um).

T3 fenced only the cells that keep their module's name. The placer keeps
cells outside a group out of its region, even an inclusive one, so the
FIFOs' read multiplexers, whose cells have flat names, were pushed into
the spine and every storage flop's output crossed the edge.

T4 left the 601 registers that drive the lanes' dispatch and
configuration ports and the eight lane reset registers free. Counting the
nets across the edge by their driver showed the remaining cause:

.. code-block:: text

   E rebuffer        2384     repair buffers legalized outside the region
   W comb            1150
   W rebuffer         654
   E u_dispatch.in_   512     QN to its inverter, which was fenced
   E output           365     port buffers pushed into the spine

Cells created after the fence (port buffers, repair buffers) join no group,
and the placer and legalizer kept them out of the west region. T5 drops
the fence once global placement has placed the fenced cells
(``post_global_place.tcl``), leaves the inverter behind each lane-facing
register free, and leaves the ports unbuffered ahead of placement. Global
route then finished with 20 overflowing gcell edges, all of them 1 track
over, beside the dispatch pins of lane 4 (x 91 to 141 um, y 178 to 185 um).

T6 raises the spine to 76 um, which leaves 4 edges: two beside lane 4's
dispatch pins (96.9, 189.8 and 192.1 um) and one beside lane 7's clock pin
(520.4, 193.8 um), where the trunk's double-width column net needs three
of the few M5 tracks. T7 kept rows 2.16 um off the lanes and gave the
column nets the default rule, and came out worse (17), so T6 was routed.
T6 left 154 ports unbuffered, which sign-off's electrical check fails,
so T8 inserts the port buffers right after the fence is released, next to
their ports.

3 Result
========

The figures are the flow's own after the global route's repair, with
placement parasitics at SS for setup and at FF for hold.

==========================  ===============  ===============  ===============
Figure                      T1               T6               T9
==========================  ===============  ===============  ===============
Die (um)                    580.6 x 297.0    580.6 x 312.7    580.6 x 312.7
Overflow                    29,236           4                4
Setup WNS ps                n/a              +74.0            +44.6
Hold WNS ps                 n/a              +10.1            +20.0
Logic area um2 (placement)  n/a              7,203            7,426
Router violations           n/a              0                0
==========================  ===============  ===============  ===============

T6, T8 and T9 routed with no violation. Their extracted timing is given in
the runs table.

4 Not checked
=============

The 4 overflowing edges that T9 left were resolved by the detailed router.
A spine between 72 and 76 um and the row halo were not searched further,
so the spine's margin is unmeasured.
