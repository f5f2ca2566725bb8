Clock trees, SRAM taps and repair
=================================

.. image:: clock_tree.png
   :width: 600

The tree stage starts from the placed database of the current RTL (COMPACT_WIDTH 16, 93,484
cells after placement). All figures here use placement parasitics, with clock wires estimated
on M5, and both corners in one session.

Insertion delay
---------------

The first tree, of LVT ``BUFx4`` to ``BUFx12f`` buffers with the stock clustering, built on the
previous placement of the same width, gave a mean register arrival of 367 ps at SS, over the 350 ps limit before any register was counted at its
latest. We then built trial trees on the same placement and read the latest register's path:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers
     - Clock gates
     - Mean at SS (ps)
     - Latest at SS, late (ps)
   * - 1
     - SLVT ``BUFx8``, ``BUFx12f``, ``BUFx16f``, root ``BUFx16f``
     - ``ICGx1`` RVT
     - 327
     - 388
   * - 2
     - as 1, root ``BUFx4``, clusters of 20 within 30 um
     - ``ICGx4`` SLVT
     - 412
     - 494
   * - 3
     - SLVT ``BUFx12f`` to ``BUFx24``, root ``BUFx4``
     - ``ICGx4`` SLVT
     - 394
     - 471
   * - 4
     - as 1
     - ``ICGx4`` SLVT
     - 313
     - 373
   * - 5
     - SLVT ``BUFx12f`` and ``BUFx16f``, clusters of 30 within 60 um
     - ``ICGx4`` SLVT
     - 307
     - 363

The path to the latest register shows where the time goes: 40 ps in the port's driving cell,
two repeaters on the 90 um from the north edge to the root, delay buffers that the builder
adds to the register branch to match the gated branches, and then seven levels and a leaf.
A small root buffer cost a stage everywhere (trials 2 and 3). The gated branches are the
deepest (root, four levels, the gate, three levels), so an ``ICGx4`` in SLVT shortened every
branch by about 15 ps (trial 4 against 1). Larger clusters then saved a level (trial 5), which
is the setting the flow keeps.

SRAM taps
---------

The SRAM clock pins are taken off the net before the tree is built, and the builder balances
the 22,465 registers and 136 clock gates alone. The tap stage went through three versions.

* The first hung each tap on the tree net whose driver's arrival fitted, measured without the
  new wires. Every choice fell on a net near the root, and with the wires estimated the SRAMs
  came out 90 to 116 ps later than planned.
* The second ranked every buffer pin of the tree by its arrival and its distance from the
  tap, and measured all nine taps together with the wires estimated. The taps settled within
  10 ps of their targets, but the project's clock-schedule check on that database read every
  SRAM 18 to 34 ps earlier than planned at SS and 15 to 28 ps at FF. Two faults added up. The
  target was the mean midway between early and late arrival, but each SRAM was measured at
  its late arrival, which is 5% longer. And several taps hung on the first levels of the
  register trunk with long branches, whose load delayed every register below by about 11 ps
  after the mean had been taken.
* The third measures registers and SRAMs alike at their late arrival at SS (the plan scaled by
  the 1.05 derate), takes the mean again after every round of taps, and charges 1 ps for every
  um of new wire, so that taps stay on branches near the SRAMs::

     clk_core mean register arrival at SS, late 330.5 ps
     tap u_cbuf_bank0.u_macro  group buffer  BUFx6f_ASAP7_75t_SL on clknet_2_1_0_clk_core_regs target 279.8 ps, off by  -5.4 ps
     tap u_cbuf_bank1.u_macro  group buffer  BUFx4_ASAP7_75t_SL  on clknet_2_1_0_clk_core_regs target 279.8 ps, off by   9.7 ps
     tap u_context_ram.u_macro group context BUFx2_ASAP7_75t_SL  on clknet_1_1_0_clk_core_regs target 279.8 ps, off by -11.5 ps
     tap u_grid_bank2.u_macro  group grid    BUFx3_ASAP7_75t_SL  on clknet_2_2_0_clk_core_regs target 279.8 ps, off by   2.2 ps

Repair
------

With propagated clocks, 120 endpoints failed setup, all of them clock-gate enables of the
carrier table, at worst -120 ps (TNS -7.3 ns). A gate is clocked where its branch leaves the
trunk, about 85 ps before its own registers, and the gating check adds 42 ps of setup, while
the enable logic from ``u_readout`` and the command decode had been closed for ideal clocks.
From the second tap version's database::

   u_readout.ring_read[1]/CLK                              340.8
   u_carrier_table.g_carrier[53].u_segment_gate.u_icg/ENA  1171.7
   u_carrier_table.g_carrier[53].u_segment_gate.u_icg/CLK  1110.6 (next edge)
   slack (VIOLATED)                                        -115.5

Setup repair closed them by sizing (179 threshold-voltage swaps, 77 upsized) and 82 buffers.
Hold then failed at 5,167 endpoints, at worst -44 ps (TNS -18.7 ns), mostly scan inputs (QN to
SI between flops on different branches) and the west inputs, whose registers sit on the
register branch while the port budget counts from a register on a gated branch. At FF the
gated branches run about 50 ps ahead of the register branch, since they hold fewer stages.

The first hold repair, with a 10 ps margin and a cap of 10% of the instances on new buffers,
stopped on the cap (RSZ-0060) after 10,153 buffers with -24.5 ps left. The cap is on the
count, not on the area, so it is now 40%, and the margin is 5 ps. That repair met hold at
both corners with 6,006 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - After the tree, before repair
     - After repair
   * - Setup WNS at SS (ps)
     - +2.7
     - -120.5
     - +9.8
   * - Setup failing endpoints
     - 0
     - 120
     - 0
   * - Hold WNS, worst corner (ps)
     - not timed
     - -44.1
     - +4.9
   * - Hold buffers
     - 0
     - 0
     - 6,006 (438 um2, 2.6% of cell area)
   * - Cell area, taps included (um2)
     - 15,725
     - not reported
     - 16,617
   * - SLVT share of cells
     - under 1%
     - not counted
     - 1.6%

The project's clock-schedule check on this database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``clk_core`` mean / latest register (ps)
     - 311 / 342
     - 209 / 243
     - latest 350
   * - ``clk_mod`` mean / latest register (ps)
     - 193 / 246
     - 118 / 158
     - latest 350
   * - Skew outside the schedule, ``clk_core`` (ps)
     - 58
     - 56
     - 80
   * - Worst SRAM against its plan (ps)
     - +10.8 (``u_cbuf_bank1``)
     - -22.0 (``u_context_ram``)
     - 15

The context SRAM misses its FF plan. Its tap is the smallest buffer (``BUFx2``) on a long
branch, which shrinks less at FF than the tree stages it stands in for. The next change is to
keep the tap sizes to ``BUFx3`` and up, or to predict each tap's FF figure from its own cells
before keeping it.

What was not checked: clock-pin slew (the SDC sets no clock-path limit, so it is left to
sign-off's 60 ps rule), and nothing here rests on extracted parasitics.
