Detailed-route memory and time
==============================

Run ``r3``'s detailed route peaked at 42.2 GB of the machine's 47 GB with 8 threads, so nothing
else of size can run beside it. The router's region query of that run holds 3,910,224 shapes on V1
and 2,505,362 on M1, against 188,299 on M2 and under 230,000 on any other layer. The V1 shapes are
the cuts between the M1 and M2 rails, which run on top of each other along every row, and which
the grid joins with a via array at the least cut pitch over their whole length (about one cut
every 46 nm).

Run ``route_memory`` is r3's global-route database with the grid built again at a V1 cut pitch of
0.54 um (the row pitch) in place of the least pitch, then the detailed route of the flow with 8
threads, stopped at 40% of the first pass. The router's query then holds 582,101 V1 shapes. From
its own progress lines:

.. list-table::
   :header-rows: 1

   * - First pass
     - r3: time, memory
     - V1 pitch 0.54 um: time, memory
     - Markers (both)
   * - 10%
     - 1:11, 13.0 GB
     - 1:07, 8.8 GB
     - 0
   * - 20%
     - 2:47, 22.4 GB
     - 2:33, 14.6 GB
     - 0
   * - 30%
     - 4:16, 27.1 GB
     - 3:55, 17.6 GB
     - 8,213
   * - 40%
     - 7:12, 27.2 GB
     - 6:49, 17.6 GB
     - 8,213

The rail vias account for about a third of the router's memory and little of its time: the same
markers came at the same points, 5 to 8% sooner, and two other jobs shared the machine during the
trial. The grid change was not taken into the flow, since neither static IR drop nor the grid and
DRC checks of sign-off have been run with it. Run r3 read 1.11% drop on VDD and 1.15% on VSS
against 3%.

The clock trees' non-default rule
---------------------------------

The ECO stage's route stalled on clock nets that carry the tree builder's non-default rule (double
spacing on 290 trunk nets, run record "ECO on run r3's routed database"), so run ``route_ndr``
took the rule off those nets on r3's global-route database and ran the flow's detailed route, 8
threads, stopped at 50% of the second pass. The wires were routed as for any other net.

.. list-table::
   :header-rows: 1

   * - Point
     - r3: time, markers
     - rule off: time, markers
   * - first pass, 50%
     - 10:36, 8,213
     - 6:39, 6,302
   * - first pass, end
     - 36:22, 37,011
     - 16:18, 32,690
   * - second pass, 40%
     - 20:16, 27,075
     - 6:51, 23,525

The router's peak stayed near r3's (35.7 GB after the first pass, against 37.5 GB). The first pass
took 45% of r3's time and the second ran three times as fast, so the rule, on 0.3% of the nets,
holds most of the detailed route's time. It was not taken into the flow: the rule keeps the clock
trunks apart from their neighbours, the sign-off command measures no crosstalk, and the clock
figures that the tree stage is judged by were calibrated on r3's routes with the rule in place.
A CI run shared the machine during part of both passes, so these times are if anything long.
