Release run r8 (release 1.3, first attempt)
===========================================

A clean clone of commit ``185839a`` in a build folder of its own ran ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` from 05:35. The sign-off command ended SIGNOFF FAIL at
09:24, so ``make handoff`` did not run. Release 1.3 is not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.5 min
     - netlist identical to trial ``t2``'s
   * - floorplan to detailed placement, spares
     - 7 min
     - placed database and ``spares.tsv`` byte for byte ``t2``'s, 53 clusters
   * - clock trees and taps
     - 13 min
     - every SRAM tap on the register tree
   * - global route and repair
     - 12.5 min
     - setup -23.6 ps at SS on a carrier's clock-gate enable, hold +8.0 ps
   * - detailed route
     - 1 h 56 min (router 1 h 53 min)
     - 0 markers after seven passes (36,124, 4,260, 2,888, 62, 6, 6, 0), peak 30.7 GB
   * - ECO
     - 26 min
     - routed setup -11.7 ps at SS and hold -2.0 ps at FF before it; 139 hold buffers; route
       to 0 markers; setup +1.3 ps and hold +6.6 ps after it (flow's extraction)
   * - final, GDS, views
     - about 20 min
     -
   * - sign-off command
     - about 27 min
     - SIGNOFF FAIL

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rmm (not signed off): 26 passed; failed: clocks, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 74.062 ps (at most 60), u_carrier_table.c_init[597]$_DFF_P_/CLK; 7 of 23089 pins over
           fail slew/shift/TT: 74.062 ps (at most 60), u_carrier_table.c_init[597]$_DFF_P_/CLK; 7 of 23089 pins over
   ERROR faults       5 of 6 items passed
           error slvt_swap: the fault's build failed, which is no catch: [ERROR ODB-0368] Attempt to change master of dont_touch instance u_ahb.u_revision.bit_0
   figures: setup_slack_ns=0.001265 hold_slack_ns=0.006571 cell_area_um2=16448 power_mw=82.99

Every other check passed, DRC, LVS, IR, equiv, rtl and slack among them. The clock schedule
checks and the own checks passed after it.

* The seven pins lie on one gated leaf of the carrier table,
  ``clknet_2_3_0_u_carrier_table.g_carrier[19].common_clk``: 12 sinks and 91 um of wire, mostly
  on M2 and M3, from a ``BUFx16f`` at the leaf's east end. The slew is set by the wire and reads
  74 to 76 ps at every corner. The next leaf's worst pin reads 55.6 ps at TT. The flow times no
  TT corner. Trial run ``t14`` showed the same leaf at 77.5 ps on ``t2``'s tree.
* The fault ``slvt_swap`` swapped every third cell, the dont_touch revision ties included,
  which ODB refuses.

Fix (commit ``1248cfc``, not yet run through a release): the ECO stage gives each leaf with a
register clock pin over 57 ps at the slow corner a copy of its driver for those sinks. On r8's
routed database that splits two leaves (8 of 12 and 6 of 15 sinks). The fault skips dont_touch
cells, and its build then passes and the layout figures report the SLVT share over its limit.

Own targets against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (``r5``)
     - r8
   * - Hold at FF, at least +5 ps
     - +4.8 ps
     - +6.6 ps (sign-off)
   * - ``clk_core`` insertion at SS, at most 330 ps
     - 340.4 ps
     - 326.6 ps, skew 60.3 ps
   * - SRAM offsets within 12 ps at SS and FF
     - 14.6 ps
     - worst 11.6 ps (``u_cbuf_bank1``, FF), 5.1 ps at SS
   * - Detailed route within 3 h, under 36 GB
     - 4 h 30 min, 41.1 GB
     - 1 h 56 min, 30.7 GB
   * - Setup at SS
     - +15.3 ps
     - +1.3 ps

Hashes of the final layout, for a metal-only release on it (``eco/base.sha256`` is not committed
until release 1.3 is signed off, since the fix changes the ECO stage and so the final DEF):

.. code-block:: text

   df5c9aa7cf1eb995b8b7956b78bb765b0b2a7355dadb3acc534e96953d1dd285  8_final.def
   045435720c37b3e017d7611c2432d4a86edf9f944fd1e15b2778a40cccf752d0  spares.tsv

What went unchecked: the hand-off did not run, and ``runs/signoff.csv`` was not renewed. Setup
at SS ended +1.3 ps, the thinnest of any release run. The metal-only ECO's layout steps ran
once on r8's final database (names as planned, ten nets, four branches) and its sign-off did not.
