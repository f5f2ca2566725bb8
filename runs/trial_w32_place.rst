First placement at COMPACT_WIDTH 32
===================================

.. image:: trial_w32_place.png
   :width: 600

The first full pass through global placement, scan stitching, detailed placement and timing
repair ran at width 32, with ideal clocks and placement parasitics at the slow corner.

::

   tns max -146810.41
   wns max -150.40
   Design area 23373 um^2 55% utilization.

Endpoints below zero slack, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - u_reader
     - 392
     - -150.4
   * - u_ingest
     - 858
     - -137.5
   * - u_sequencer
     - 114
     - -136.2
   * - u_grid_writer
     - 72
     - -115.6
   * - u_readout
     - 115
     - -113.1
   * - u_scrambler
     - 91
     - -104.8
   * - u_carrier_table
     - 534
     - -95.0
   * - top-level registers
     - 246
     - -139.0

Two causes stood out in the paths.

* The core reset reaches about 20,000 flops. Synthesis merged it into enable logic, and
  repair built a daisy chain of ten BUFx16f cells behind one NAND gate. That chain alone took
  500 ps on the grid writer's fill counters::

     u_core_reset_sync.release_q  51 ps
     _086854_ (NAND2x2)           156 ps
     load_slew3380 .. load_slew3348 (10 x BUFx16f)  662 ps
     ... fill[1][9]/D             957 ps, required 842 ps

* The reader's window path from the slot's group count to the window register runs through
  36 cells, about 990 ps.

Global placement was made timing-driven, which on this netlist alone took the worst slack to
-100 ps and the total to -28 ns. The reset chain was then removed in the RTL: the carrier
table's configuration went behind clock gates, so the reset reaches only gate enables, and the
grid writer applies its reset after the fill adder. The logic depth went to the reader's RTL,
together with the sequencer's lookup through the carrier table and the 32-bit performance
counter. The width was set to 16 in the same step. The outcome is in ``place_w16``.
