Global-route margins and layer adjustments
==========================================

Two questions from run ``full_w16`` were answered on its own databases before the next full
run: how far hold slack moves from the global routes to the routed wires, and whether less
M2 at global routing eases the detailed route.

Hold from global routes to routed wires
---------------------------------------

``scripts/hold_slacks.tcl`` wrote the FF hold slack of every endpoint within 30 ps of a miss,
once on ``7_1_global_route.odb`` routed globally again with the flat adjustment of 0.25 and
once on ``8_final.odb`` with its SPEF. ``scripts/hold_shift.py`` compares the two::

   routed less global-route hold slack, ps
   all 28856: min -24.8  1st -10.8  5th -4.1  median -0.6  95th 3.4  max 22.0
   SI 21275: min -24.8  1st -11.7  5th -4.8  median -0.5  95th 4.1  max 22.0
   D 7539: min -13.4  1st -5.0  5th -2.5  median -0.8  95th 1.4  max 21.9

Scan inputs moved more than data inputs (1st percentile -11.7 ps against -5.0 ps), since the
worst of them are the links from free-running into gated registers, whose routed clocks
differ most from the estimate. The chains are now ordered by clock branch, which removes most
of those links, and the hold repair inside the global route uses a margin of 8 ps
(``route_hold_margin_ps``). That covers about 98% of the endpoints; the rest are left to the
ECO stage.

Layer adjustments
-----------------

Detailed routing of run ``full_w16`` took 2 h 10 min at 8 threads and peaked at 42.4 GB. Its
first pass ended with 37,736 markers, 25,485 of them on M2 (12,879 end-of-line keep-out,
6,228 recheck, 3,239 shorts). Global routing had filled M2 to 41% while M5 to M7 stayed under
12%. We routed ``7_1_global_route.odb`` globally again with three sets of adjustments (no
repair):

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 demand
     - M3 demand
     - M4 demand
     - Overflow
     - Wire length (um)
   * - 0.25 on M2 to M7 (run ``full_w16``)
     - 387,797
     - 483,033
     - 231,675
     - 0
     - 932,543
   * - 0.5 M2, 0.3 M3, 0.15 above
     - 300,040
     - 467,257
     - 307,862
     - 0
     - 929,762
   * - 0.6 M2, 0.4 M3, 0.2 above
     - 240,408
     - 440,547
     - 346,821
     - 0
     - 933,153

We then started the detailed route on the last of these at 6 threads and stopped it at 30%
of its first pass: 6,491 markers against 8,392 at the same point of run ``full_w16`` (23%
fewer). Its memory followed the same line as run ``full_w16`` (12.5 GB at 10%, 21.7 GB at
20%, 26.6 GB at 30%), so the memory peak does not come from M2 crowding, and we did not find
its cause. Running 7 threads with ``MALLOC_ARENA_MAX=2`` doubled the CPU time of pin access and
was stopped before routing, so it did not settle the question either. The time of the stopped
route is not comparable, since other jobs shared the machine.

The flow now uses 0.6 on M2, 0.4 on M3 and 0.2 above (``routing_layer_adjustments``). The
next full run measures the whole detailed route.
