Floorplan outline and the power grid beside the keep-out
========================================================

.. image:: floorplan_grid.png
   :width: 600

With some outlines the power-grid stage stopped on the east side of the keep-out. We forced
the core to 265.572 um (a die of 269.892 um) with the floorplan script of the time and ran the
grid stage on it::

   [WARNING PSM-0038] Unconnected shape on net VDD at (191.700um, 78.561um) - (195.804um, 78.579um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_282_east_1_Left_4502/VDD at location (191.754um, 78.570um).
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_315_east_1_Right_2447/VDD at location (195.750um, 87.210um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rows through the keep-out are split at its edges, and the tap tool cuts them again at the
second grid pair's halo. The context SRAM was centred under the keep-out, so its east edge
stood 4.1 um east of the keep-out's, and the grid pair 2 um beyond that. This left a sliver of
rows 4.1 um wide between the keep-out and the pair's halo, at the height of the grid banks
(y 78 to 88 um). The M5 straps are 5.4 um apart, and their phase against the keep-out follows
the core width, so for some widths no strap crossed the sliver. Its 36 rail pieces and their
endcaps then had no path to the grid. At the width of the current RTL a strap happened to
fall inside, 0.5 um from the sliver's end.

The fix removes the sliver for every outline rather than snapping the outline to the strap
pitch. The context SRAM now ends flush with the keep-out's east edge (its west edge moves
8.25 um outside the keep-out's, still inside the plan's channel), and the second grid pair's
halo starts at that edge. The floorplan script also stops if any row piece is narrower than a
strap pitch plus a strap width, so that a narrow piece can't reach the grid stage unnoticed.
The pin channels between paired banks hold 7.9 um of row and always meet a strap.

.. list-table::
   :header-rows: 1

   * - Outline
     - Script
     - Row piece east of the keep-out
     - Grid stage
   * - Die 269.892 um (forced)
     - before
     - 4.104 um, no strap
     - PSM-0069 on VDD
   * - Die 269.892 um (forced)
     - after
     - none
     - VDD and VSS connected (PSM-0040)
   * - Die 272.70 um (current RTL)
     - after
     - none
     - VDD and VSS connected, ``make place`` passes

The current RTL gives 15,129 um2 of cells after scan replacement and a core of 268.38 x
179.01 um. After detailed placement and setup repair, placement parasitics and ideal clocks
at SS give a worst slack of +2.7 ps, no failing endpoint and 25,708 um2 of cells (54%).
``scripts/check_floorplan.tcl`` passes on the stitched database (utilization 53.8%, keep-out
centre on the long axis two thirds from the west, macro order and orientation, 8 chains).

The grid stage still removes the M2 to M5 vias where a strap crosses the keep-out's own edge
(PDN-0195 at the forced width). Those vias would stand in the routing blockage, and no cell
there needs them.
