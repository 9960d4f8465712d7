====================
Lane first placement
====================

1 Run
=====

The first placement of the lane came from the committed flow at 28ee5d7,
on the RTL with the shallow descriptor queue (15,103 cells and 4,487
registers after synthesis). The floorplan script sized the core to
103.79 x 103.95 um at 52.8% starting utilization, with 18.45 um channels
between the macro pairs. The run stopped after detailed placement.

2 Density by region
===================

The design review (finding R9) asked for the density of each region of the
floorplan after the first placement, against the budget of about 60% per
region. The placement report gave the figures below, each the area of the
cells whose centre lies in the region over the row area in it.

===============  =========  ==========  =======
Region           Rows um2   Cells um2   Density
===============  =========  ==========  =======
West channel     1,292.6    840.3       65.0%
East channel     1,279.0    832.6       65.1%
North band       1,925.5    1,250.8     65.0%
===============  =========  ==========  =======

The placer spread the cells evenly, so the band did not start near 75% as
the review had feared for empty channels. All three regions stand about 5
points over the 60% budget, because placement and repair grew the cell
area from 2,731 um2 (synthesis with scan) to 2,924 um2, which is 56.5% of
the core less the macros. The slack with placement parasitics was +101.2 ps
at the slow corner, with no failing endpoint.

3 Later placements
==================

The same report on later netlists kept the three regions within 0.1 points
of each other. The deeper descriptor queue (2540aca, 7,038 registers) gave
62.1%, 62.1% and 62.0%, at 56.5% overall. No region needed the span queue or
the bank scheduler moved into the channels.

4 Not checked
=============

Only the three regions were measured. Smaller windows, such as the mouths
of the channels, were not.
