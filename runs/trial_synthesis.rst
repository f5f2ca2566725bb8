Trial synthesis and the compactor width
=======================================

The first synthesis of the full RTL was run at three compactor widths with the flow's own
Yosys script (flat, slow corner, LVT flops, LVT, RVT and SLVT logic). The RTL was that of the
first complete unit set, before the scan swap.

.. list-table::
   :header-rows: 1

   * - COMPACT_WIDTH
     - Cells
     - Area (um2, macros included)
     - Flops
   * - 16
     - 72,421
     - 20,099
     - 16,889
   * - 32
     - 77,773
     - 20,680
     - 17,254
   * - 48
     - 80,275
     - 20,964
     - 17,337

The width moves about 8,000 cells across its range, against more than 70,000 for the rest of
the block. The reference model's search (``model/derive_width.py``) shows that 16 is the
least width that holds 8 valid positions in every window, so we set COMPACT_WIDTH to 16, the
value nearest the planned 50,000 placed cells.

The block is well above that plan. The per-carrier tables in flops (configuration, grid
pointers and fill counts, readout state) and the ingest's column registers hold most of the
17,000 flops. Once the remaining units were complete, the same script gave 92,473 cells and
23,516 um2 at width 16. The specification's outline is recomputed from that figure.

What was not done: no hierarchical breakdown by unit was taken from the flat run. The unit
figures quoted in the specification come from each unit's own trial synthesis.
