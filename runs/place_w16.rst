Placement at COMPACT_WIDTH 16 after the timing changes
======================================================

.. image:: place_w16.png
   :width: 600

This run took commit ``8a433ae`` from a clean clone through synthesis, floorplan, power grid,
scan replacement, timing-driven global placement, scan stitching, detailed placement and
repair (``make place NUM_THREADS=4``). Clocks are ideal and parasitics are estimated from the
placement at the slow corner.

::

   cells 15129.0 um2, macros 9983.0 um2, core 268.38 x 179.01 um
   keep-out 168.588 79.11 193.59 104.22
   tns max 0.00
   wns max 0.00
   worst slack max 6.53
   Design area 25714 um^2 54% utilization.

The worst path now ends on a clock-gate enable in the carrier table
(``cfg_wr_carrier[4]`` to ``g_carrier[14].u_segment_gate.u_icg``). Worst slack by unit, at the
D pins of each unit's registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
   * - u_ingest
     - 19.2
   * - u_grid_writer
     - 29.4
   * - u_readout
     - 33.2
   * - u_reader
     - 64.2
   * - u_sequencer
     - 79.9
   * - u_scrambler
     - 85.2
   * - u_fifo
     - 419.8
   * - u_carrier_table
     - 496.3
   * - u_ahb
     - 728.5

Before and after the changes since the first placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial_w32_place``
     - this run
   * - COMPACT_WIDTH
     - 32
     - 16
   * - Synthesized cells
     - 77,773
     - 88,815
   * - Placed standard cells (taps aside)
     - 84,166
     - 93,314
   * - Standard-cell area (um2)
     - 13,206
     - 15,533
   * - Setup WNS (ps)
     - -150.4
     - 0, worst +6.5
   * - Setup TNS (ps)
     - -146,810
     - 0
   * - SLVT cells
     - 595
     - 1

What closed the gap:

* Timing-driven global placement. On the first netlist alone it took the worst slack from
  -150 to -100 ps and the total from -147 to -28 ns.
* RTL changes in every core unit: the carrier table behind clock gates so that the reset
  reaches only gate enables, registered lookups in the sequencer, a registered carry in the
  data-RE counter, the reset applied after the grid writer's fill adder, the reader's
  precomputed shift amounts and one-hot bit search, the scrambler's parallel slot steps, and
  two more pipeline stages in the ingest.

The cell count grew with the rest of the RTL, not with the width. The flops alone are 22,787,
of which the per-carrier configuration and the ingest's column registers are the larger part.
The design is about 1.9 times the planned 50,000 placed cells.

Not done in this run: hold (no clock tree), the fast corner, routing, and the shift mode's
timing. These come with the clock tree.
