Trial run t14 of release 1.4's metal-only ECO
=============================================

.. image:: t14_eco.png
   :width: 600

The four spares used (green, left: ``spare_00_flop_0``, ``spare_00_flop_1``, ``spare_00_or2_0``
and ``spare_00_oai22_0``), the revision pair, the inverter left open and the flag register
(green, right), with the ten touched nets (yellow), over x 128 to 176 um and y 160 to 186 um.
The line to the top right is the existing M5 and M6 wire of ``u_ahb.core_reset_hclk`` to its
port buffer, which the ECO kept. Drawn by ``make picture`` with ``NETS``.

This run tried the ECO's layout steps before release 1.3's own final database exists. It is
not a release run, and its start is not release 1.3.

How it ran
----------

* The start was a stand-in: trial run ``t2``'s routed database after its ECO stage
  (``runs/t13.rst``), taken through the flow's final stage of commit ``185839a`` (fill,
  extraction, DEF). ``t2`` ran on the inputs of commit ``c9c9558``. Its synthesis, placement and
  spare record equal the release 1.3 run's, whose placed database is byte for byte ``t2``'s,
  but its clock tree, routing and repair do not.
* ``eco/base.sha256`` was written from the stand-in for this run only.
* ``make metal_layout NUM_THREADS=4`` in a clone with the ECO's files of commit ``a8e3a87``,
  beside release 1.3's detailed route on the same machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - edits and held layout (``metal_hold``)
     - 36 s
     - 14 pin edits as planned, every other net special
   * - route (``metal_route``)
     - 6 min 13 s
     - 10 nets, six optimization passes, 0 markers, peak 7.0 GB
   * - wires copied, final files, extraction (``metal``)
     - 2 min 51 s
     - ``spares_used.txt``: the four spares above
   * - checks against the start (``metal_check``)
     - about 1 min
     - pass
   * - GDS
     - 14 s
     -

Changes
-------

From ``reports/metal_check.txt``:

.. code-block:: text

   net shapes_removed shapes_added
   _022872_ 0 56
   _041433_ 0 39
   _041434_ 0 25
   net15160 10 26
   u_ahb.core_reset_hclk 0 15
   u_ahb.revision[0] 4 8
   spare_00_low 123 98
   eco_framing_meta 0 11
   eco_framing_flag_hclk_n 0 11
   eco_framing_live_n 0 11
   layers changed: M2 M3 M4 V1 V2 V3

Four nets kept their old wires and gained a branch. No shape changed on V4 or above, and no cell
moved, changed master or left, fill included. The change takes six mask layers: V1, M2, V2, M3,
V3 and M4. The ASAP7 design rule manual (Table 2.3.1) draws M4 by self-aligned double patterning
and the others in one exposure each, so M4 may cost more than one mask. A route on M2 and M3
alone would keep M4.

Timing of the touched paths
---------------------------

The flow's own timing (``reports/metal_timing.txt`` and ``metal_timing_start.txt``), both
corners in one session with the SPEF read for each:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``clk_core`` to ``spare_00_flop_0``, against the 888 ps bound
     - none
     - +768.9 ps at SS, +829.3 ps at FF
   * - ``spare_00_flop_0`` to ``spare_00_flop_1``, hold
     - none
     - +24.7 ps at SS, +7.9 ps at FF
   * - ``ahb_rdata[4]``, setup at SS
     - +1,165.0 ps
     - +1,128.8 ps
   * - ``ahb_rdata[4]``, hold at FF
     - +76.6 ps
     - +63.5 ps

No touched net breaks a slew, capacitance or fanout limit.

Sign-off
--------

The sign-off command with ``signoff/rmm_metal.toml``, groups run one at a time with ``--only``:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=10

Its timing group, two checks at a time beside release 1.3's detailed route:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 77.478 ps (at most 60), u_carrier_table.c_init[597]$_DFF_P_/CLK; 14 of 23089 pins over
           fail slew/shift/TT: 77.478 ps (at most 60), u_carrier_table.c_init[597]$_DFF_P_/CLK; 14 of 23089 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   figures: setup_slack_ns=0.006852 hold_slack_ns=0.007778

The worst setup is +6.9 ps at SS and the worst hold +7.8 ps at FF, both away from the change.
Sign-off reads hold between the synchronizer's flops as +7.9 ps at FF, the crossing at +829.3 ps
against its bound at FF, and ``ahb_rdata[4]`` at +1,400.3 ps setup and +63.6 ps hold at FF. The
clock slew misses lie on the leaf ``clknet_2_3_0_u_carrier_table.g_carrier[19].common_clk``
(13 sinks, a ``BUFx16f`` driver, x 115 to 142 um and y 150 to 172 um), a ``clk_core`` net behind
a carrier's clock gate that the ECO did not touch and whose wires the frozen check finds
unchanged. The clocks check did not run on the stand-in's start, so whether the start misses the
same is not known. The stand-in's tree is ``t2``'s, built before commit ``3b74a6f`` changed the
tree rule.

Equivalence with the patched RTL's synthesis passed, the first spare flop's inverted state
included (review row 34). The frozen check counts one cell added and one removed while its
``base_layers`` item finds no change. Which cells these are was not found.

What went unchecked
-------------------

* The start was not release 1.3. The ECO has not run on release 1.3's final database.
* The sign-off command's routing, antenna, DRC, LVS, power, IR and gate-level checks, the own
  checks and the hand-off did not run on this layout.
* Hold between the synchronizer's flops, +7.9 ps at FF in sign-off's reading, is the
  thinnest figure of the change.
