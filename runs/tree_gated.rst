Clock trees against the routed wires
====================================

Run ``r3`` failed the project's clock check on its routed layout, where the tree stage had shown
no fault. We added a clock check on the global routes, calibrated it on r3, found two causes, and
rebuilt the clock trees on r3's own placed database (``5_3_place.odb``) with the tree, tap and
global-route stages of commit ``bf7a53d`` plus one change at a time, four threads each. No trial
went through detailed routing.

::

   clk_core  SS   mean 304.1  max 377.4  skew 97.6   (limits 350 and 80)
   clk_core  FF   mean 209.3  max 274.6  skew 86.0
   u_grid_bank3.u_macro  grid  FF  planned -33.0  achieved -49.2  off -16.2

Clock check on the global routes
--------------------------------

``make clock_schedule_global_route`` runs ``scripts/clock_schedule.tcl`` on
``7_1_global_route.odb`` with ``estimate_parasitics -global_routing`` on the routes that the
database keeps, one corner a session, and writes ``clock_schedule_global_route_{SS,FF}.txt``.
It adds to each clk_core figure the shift that routing brought in run r3 (``clock_route_shift``
in ``flow/settings.tcl``), judges the sum against the limits, and prints the global-route estimate
beside it. The shift is r3's routed check less the same check on r3's global-route database:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Corner
     - Global routes
     - Routed
     - Shift
   * - insertion delay
     - SS
     - 426.6
     - 377.4
     - -49.2
   * -
     - FF
     - 312.7
     - 274.6
     - -38.1
   * - skew outside the schedule
     - SS
     - 112.5
     - 97.6
     - -14.9
   * -
     - FF
     - 103.0
     - 86.0
     - -17.0
   * - SRAM offset, mean of the nine (range)
     - SS
     -
     -
     - -0.5 (-4.9 to +1.1)
   * -
     - FF
     -
     -
     - -0.2 (-4.5 to +1.7)
   * - register mean
     - SS
     - 340.1
     - 304.1
     - -36.0
   * -
     - FF
     - 232.4
     - 209.3
     - -23.1

The global routes overrate every wire of the tree. The insertion and skew shifts are those of r3's
latest registers, which sit behind carrier-table segment gates. For the latest free-running
register the shift was -43.1 ps at SS and -28.3 ps at FF, so where that register sets the figure
the check reads up to 6 ps low at SS and 10 ps low at FF. The same segment gates come out
latest on both (``g_carrier[44]``, ``[53]``, ``[18]``), so the global routes show the fault that
the routed wires have.

Cause
-----

``scripts/clock_spread.tcl`` now splits the clk_core registers into the free-running ones and those
of each kind of clock gate, and the trial figures below come from it. The r3 figures here were read
with a one-off script that groups the registers the same way, on the tap stage's database with
placement parasitics, on the global-route database and on the final database with its SPEF. Mean
and latest arrival in ps at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Placement
     - Global routes
     - Routed
   * - free-running
     - 12,913
     - 323.8 / 357.2
     - 339.5 / 371.7
     - 298.1 / 328.6
   * - carrier-table segment gates
     - 2,624
     - 318.0 / 329.3
     - 360.6 / 426.6
     - 331.6 / 377.4
   * - carrier-table common gates
     - 2,880
     - 315.5 / 328.2
     - 337.0 / 355.8
     - 310.8 / 327.2
   * - ingest column gates
     - 4,096
     - 307.3 / 317.5
     - 330.9 / 340.5
     - 300.4 / 310.3

The gated registers are not late on the tree stage's own estimate. The builder balances the
registers below each gate, not the gate's clock pin: with ``set_debug_level CTS "insertion delay"
2`` it prints the mean arrival of each gate's registers, then delays the early branches in the top
tree::

   [DEBUG CTS-insertion delay] register tree clk_core_regs: average sink arrival is 3.351e-10
   [DEBUG CTS-insertion delay] register tree u_ingest.u_columns.g_gate\[2\].u_gate.gated_clk: average sink arrival is 3.492e-10
   [DEBUG CTS-insertion delay] register tree u_carrier_table.g_carrier\[44\].segment_clk: average sink arrival is 2.982e-10
   [INFO CTS-0036]  inserted 10 delay buffers

All 64 segment gates hang below ``delaybuf_8`` and ``delaybuf_9``, and 62 common gates below
``delaybuf_5`` to ``delaybuf_7``. On the routes the gated registers then gain on the free-running
ones: 39.3 ps at SS (35.2 ps at FF) behind the segment gates, 21.0 (16.4) behind the common gates
and 18.8 (15.3) behind the column gates. Each carrier's 41 segment registers lie across the whole
80 x 25 um segment band of the carrier table, among the other 63 carriers' registers, so 64 trees
run their trunks from one cluster of gates near x 216 um to leaves near x 198 and 240 um. Global
routing sends some of them on long detours: the trunk of ``g_carrier[44]`` (HPWL 54 um) has guides down
to y 108 um from a band at y 160 to 172 um, 257 um of guides against 78 um for ``g_carrier[8]``.
Which trees take the detours changes from run to run (``g_carrier[5]``, ``[37]`` and ``[32]`` in trial C),
so no single gate can be moved to meet it.

The free-running tree itself spreads 63 ps at SS on its own estimate, up to 357.2 ps. The 332 ps
quoted in the r3 record came from trial F of ``tree_clusters`` on run r2's placement, not from
r3's tree. Its latest leaves stand in the SRAM pin channels, where no H-tree branch point can stand:
``clkbuf_6_32__f`` at (159.7, 51.0) um drives 13 leaves 11 to 43 um south of it, and their
registers (``ctx_rdata``) arrive at 254 ps at FF against 196 ps for the earliest.

Fix
---

The tree stage (``flow/clock_tree.tcl``) takes two steps after the builder, both on placement
parasitics:

- Channel leaves. Leaves more than 15 um from their driver and more than 10 ps after the register
  mean get a buffer of their own at their centre, fed from the net one level up. On r3's placement
  this gives 6 buffers for 35 leaves, and on the global routes of trial C the free-running
  registers spread 42.2 ps at FF against 55.8 ps for r3. Leaves below a clock gate are left alone,
  since their wires already crowd the carrier table.
- Gated branches. Each gate's registers aim ahead of the free-running mean by the gain measured
  above (``gate_routed_shift``: 39.3 ps for the segment gates, 21.0 ps for the common gates and
  18.8 ps for the column gates), and a delay buffer of the top tree comes out where every gate
  below it wants at least half its delay::

     delay buffer delaybuf_8_clk_core (19.1 ps) taken out above 64 gates
     delay buffer delaybuf_9_clk_core (17.4 ps) taken out above 64 gates
     delay buffer delaybuf_5_clk_core (18.2 ps) taken out above 62 gates
     delay buffer delaybuf_4_clk_core (25.5 ps) taken out above 4 gates
     delay buffer delaybuf_0_clk_core (17.7 ps) taken out above 1 gates

This is a calibration, as the taps' ``tap_routed_shift`` is, and not a cure. The segment trees'
detours stay, and the latest register is still a segment register on the global routes.

Result
------

Trial D against r3, in ps. The routed column is r3's own check. The other two are the global-route
check with the shift added, so r3's insertion and skew there equal the routed ones by construction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - ``r3`` routed
     - ``r3`` global routes
     - D global routes
   * - insertion delay (at most 350)
     - SS
     - 377.4
     - 377.4
     - 329.1
   * - skew outside the schedule (at most 80)
     - SS
     - 97.6
     - 97.6
     - 60.9
   * - SRAM farthest from plan (within 15)
     - SS
     - -12.4 (``u_context_ram``)
     - +8.7 (``u_grid_bank2``)
     - +13.3 (``u_cbuf_bank1``)
   * - insertion delay
     - FF
     - 274.6
     - 274.6
     - 236.7
   * - skew outside the schedule
     - FF
     - 86.0
     - 86.0
     - 55.3
   * - SRAM farthest from plan
     - FF
     - -16.2 (``u_grid_bank3``)
     - -15.5 (``u_grid_bank3``)
     - -12.7 (``u_grid_bank0``)
   * - hold slack after repair, SS and FF in one session
     - both
     - none
     - +8.00
     - +8.00
   * - hold buffers, tap and global-route stages
     - both
     - 1,210 in the final layout
     - 694 + 517
     - 876 + 471

From the global-route report of D at SS::

   clk_core          332.1           329.1           350          60.9        80                378.3            75.8
     free-running                                           SS registers 12913 mean 336.0 min 316.9 max 354.5 spread 37.5 ps
     u_carrier_table.g_carrier[*].u_segment_gate.u_icg      SS registers  2624 mean 328.0 min 310.5 max 378.3 spread 67.8 ps

D meets the limits on this estimate, with 21 ps of insertion and 19 ps of skew to spare at SS.
Against the margins we wanted it misses three: the latest register is 329 ps at SS against 320,
``u_cbuf_bank1`` and ``u_cbuf_bank3`` sit 13.3 ps from plan at SS and ``u_grid_bank0`` 12.7 ps at
FF against 12, and it needs 136 more hold buffers than r3. The latest registers are still the
segment registers of whichever trees the router sends on detours.

Trials
------

Figures are the global-route check with the shift added (insertion and skew of clk_core, the SRAM
farthest from plan), the global-route stage's final hold and setup slack with both corners, and
the hold buffers of the tap and global-route stages.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS insertion / skew
     - FF insertion / skew
     - SRAM farthest from plan, SS / FF
     - Hold, setup
     - Hold buffers
   * - ``r3``
     - none (its own global-route database)
     - 377.4 / 97.6
     - 274.6 / 86.0
     - +8.7 / -15.5
     - +8.00, +4.07
     - 694 + 517
   * - A
     - leaves moved up the tree
     - stopped
     -
     -
     -
     -
   * - B
     - clock wires on M5 to M7
     - stopped
     -
     -
     -
     -
   * - C
     - channel leaves
     - 384.0 / 98.1
     - 280.5 / 86.1
     - +10.6 / -13.9
     - +7.67, +5.13
     - 1,002 + 489
   * - D
     - C and gated branches
     - 329.1 / 60.9
     - 236.7 / 55.3
     - +13.3 / -12.7
     - +8.00, +3.08
     - 876 + 471
   * - E
     - gated branches alone
     - 337.5 / 63.4
     - 248.1 / 66.6
     - +12.4 / -13.9
     - +7.24, -0.48
     - 734 + 557
   * - F
     - D without the column gates' shift
     - not checked
     -
     -
     - +8.00, +2.26
     - 767 + 638

- A, leaves moved up the tree: each leaf more than 6 ps off the register mean took its input from
  the tree net whose arrival suited it. The moves loaded nets that other leaves hung on, and after
  three rounds the leaves' late arrivals spread from 311 to 379 ps at SS against 316 to 357 ps
  before. Stopped
  at the tree stage.
- B, clock wires on M5 to M7 only (``clock_routing_layers``): before repair the global routes gave
  -114.9 ps of setup and -86.9 ps of hold against -76.8 and -33.9 ps for r3, and the router dropped
  the non-default rule of 21 gated trunks to ease congestion (GRT-0273). Stopped during repair.
- C, channel leaves alone. A first version also buffered leaves below the gates (20 of its 26
  buffers) and was dropped before its tap stage.
- C, D and E together show that each step needs the other. Channel leaves alone leave the
  segment registers latest, and gated branches alone leave the channel leaves in the way.
- D is the flow from this record on. Its column-gate shift took ``delaybuf_4`` out above two of
  the eight column gates, which became the earliest registers (302.5 ps at SS on the global
  routes).
- F left the column gates alone. It reached global route with more hold buffers than D, and its
  clock check could not be run while the machine had less than 10 GB of memory free.

Not run or not checked
----------------------

- No trial went through detailed routing, extraction or the sign-off command. Every clock figure
  here is a global-route estimate with r3's routed shift added.
- The trials used the global-route stage of commit ``bf7a53d``, which reads the port budgets once
  before the routes' parasitics are in. Most of the added hold buffers of trials C, D and F sit on
  input-port paths (171 at the port buffers and 94 at the ingest skid registers in trial C's tap
  stage), whose budgets count from the register mean that the trees moved.
- The shift rests on one routed run, and its insertion and skew terms are those of the segment
  registers.
- Slew and capacitance on the clock were read on the global routes of trial D at SS only (no
  violator).
