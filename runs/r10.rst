Release run r10 (release 1.4, metal-only ECO)
=============================================

.. image:: r10_eco.png
   :width: 600

The four spares used (green, left: ``spare_00_flop_0``, ``spare_00_flop_1``, ``spare_00_or2_0``
and ``spare_00_oai22_0``), the revision tie ``u_ahb.u_revision.bit_0`` and the flag register
``u_carrier_table.framing_seen`` (green, right), with the ten touched nets (yellow), over x 128
to 176 um and y 160 to 186 um of this run's final database (``scripts/layout_picture.tcl``
with ``VIEW=cells RES=0.05 AREA="128 160 176 186"``, ``HIGHLIGHT`` and ``NETS`` naming them).
The line to the top right is the existing M5 and M6 wire of ``u_ahb.core_reset_hclk`` to its
port buffer, which the ECO kept.

How it ran
----------

The start is release 1.3's final database as run ``r9`` made it. ``make metal_release
NUM_THREADS=8`` ran in the folder of run r8, after that folder had rebuilt release 1.3 from its
ECO stage at the inputs of ``5937356`` (``runs/r9.rst``, section Rebuild in r8's folder): its
``8_final.def`` and ``spares.tsv`` match ``eco/base.sha256``, which the target checks before it
copies its start, so the start is byte for byte r9's final DEF. It ran beside r9's views,
sign-off and hand-off.

* First invocation, at commit ``0dc6627``, from 19:17: the layout steps, the ECO's own
  mutants and sign-off ran, and sign-off ended ``SIGNOFF FAIL rmm_metal: 28 passed; failed:
  faults, record``. The fault ``metal_revision_unchanged`` could not be judged, since its clean
  run called the spare check without the used spares and failed on their new connections (13
  misses), and ``record`` found no ``rmm_metal`` row in ``runs/signoff.csv``, since the target
  ran without ``SIGNOFF_ARGS=--record``. The run was stopped in its own checks.
* Commit ``6552a9d`` calls the fault's spare check as the own checks do (``USED`` and
  ``RECORD``). By hand the call passed on the ECO's layout and printed ``MISS revision bit 0``
  on the start.
* Second invocation, at ``6552a9d``, from 20:08: ``make metal_release NUM_THREADS=8
  SIGNOFF_ARGS=--record``. Make found the layout current (no input of it changed) and ran the
  mutants, sign-off, own checks and hand-off.The target ended with rc 0 at 21:05:41.

So the layout steps ran once, at ``0dc6627``, and the checks twice; this is not one
uninterrupted run of the target from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - edits and held layout (``metal_hold``)
     - 0.6 min
     - the planned edits (the check counts 14 pins moved), 99,049 other nets held as
       special wiring
   * - route (``metal_route``)
     - 3.7 min
     - 6 nets routed again and 4 branches, 0 markers at the end, peak 7.7 GB
   * - patched copy and its synthesis
     - 1.4 min
     - the copy's netlist, for the layout's netlist and equivalence
   * - wires copied, final files, extraction (``metal``)
     - 3.0 min
     - ``spares_used.txt``: the four spares above
   * - checks against the start (``metal_check``)
     - 1.3 min
     - pass: 740,432 cells compared (634,823 fillers), 14 pins moved as planned
   * - GDS
     - 0.2 min
     -
   * - ECO's own mutants (second invocation)
     - 3 min
     - 5 of 5 caught by their own checks
   * - sign-off command (second invocation)
     - 30 min
     - SIGNOFF PASS ``rmm_metal``, 29 passed
   * - own checks, hand-off (second invocation)
     - 25 min
     - own checks pass; hand-off's models within 0.000 ps, probe fails as it should, pins and
       clock schedule pass

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Became
   * - ``spare_00_flop_0``
     - the synchronizer's first stage, D from the flag register's QN
   * - ``spare_00_flop_1``
     - its second stage, on the same ``hclk`` leaf
   * - ``spare_00_or2_0``
     - ``~framing_live``, from the second stage's QN and ``u_ahb.core_reset_hclk``
   * - ``spare_00_oai22_0``
     - STATUS[4] into the read mux
   * - ``u_ahb.u_revision.bit_0``
     - revision bit 0 moved to its partner's value: ID 0x524D4D21

Changes
-------

From ``reports/metal_check.txt``:

.. code-block:: text

   net shapes_removed shapes_added
   _022872_ 0 41
   _041433_ 0 43
   _041434_ 0 29
   net15160 10 22
   u_ahb.core_reset_hclk 0 16
   u_ahb.revision[0] 1 5
   spare_00_low 114 93
   eco_framing_meta 0 3
   eco_framing_flag_hclk_n 0 11
   eco_framing_live_n 0 11
   layers changed: M2 M3 M4 V1 V2 V3
     M2 110 shapes
     M3 81 shapes
     M4 15 shapes
     V1 55 shapes
     V2 108 shapes
     V3 30 shapes

Ten nets changed: six were routed again and four kept their old wires and gained a branch of
7.8 to 20.7 um. No cell was added, moved, resized or removed, fill included. The change takes
six mask layers, V1, M2, V2, M3, V3 and M4, within the aim of M1 to M4 and their vias; M1 is
untouched. The ASAP7 design rule manual (Table 2.3.1) draws M4 by self-aligned double
patterning and the others in one exposure each, so M4 may cost more than one mask.

Timing of the touched paths
---------------------------

The flow's own timing (``reports/metal_timing.txt``; the start's figures from the same script
on the start database with release 1.3's SPEF):

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``clk_core`` to ``spare_00_flop_0``, against the 888 ps bound
     - none
     - +772.5 ps at SS, +830.9 ps at FF
   * - ``spare_00_flop_0`` to ``spare_00_flop_1``, hold
     - none
     - +24.0 ps at SS, +7.7 ps at FF
   * - ``ahb_rdata[4]``, setup at SS
     - +1,160.8 ps
     - +1,126.7 ps
   * - ``ahb_rdata[4]``, hold at FF
     - +76.3 ps
     - +64.9 ps
   * - whole block, setup at SS and hold at FF
     - +1.3 ps, +6.6 ps
     - +1.3 ps, +6.6 ps

No touched net breaks a slew, capacitance or fanout limit, and no buffer or gate drive was
needed.

Sign-off
--------

The sign-off command with ``signoff/rmm_metal.toml`` (second invocation):

.. code-block:: text

   SIGNOFF PASS rmm_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   PASS  frozen       16 of 16 items passed
           ports, base_layers, clock_tree, pins, pin_order, outline: 0 changes
           layer/V4 to layer/M9: 0 changes
           figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=10
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
           registers: 22879 of 22879 registers' next states proved equal to the synthesised netlist
   PASS  faults       3 of 3 items passed
           metal_revision_unchanged: the command exited with 1 and printed 'MISS revision bit 0'
           metal_wire_on_m5: the command exited with 1 and printed "above the ECO's layers"
           metal_filler_moved: the command exited with 1 and printed 'METAL CHECK FAIL cell FILLER'
   PASS  clocks       22 of 22 items passed
           slew/func/TT: 53.715 ps (at most 60); 0 of 23089 pins over
   figures: synth_cells=87618 cell_area_um2=16449 power_mw=82.987 setup_slack_ns=0.001323 hold_slack_ns=0.006558

Every check of release 1.3's sign-off passed again on the ECO's layout, bench (the patched
bench, 17 of 17), coverage, mutants, gatesim, DRC, LVS, IR, slack and electrical among them,
with setup +1.3 ps at SS and hold +6.6 ps at FF, release 1.3's figures. The bench's mutant
check left release 1.3's survivors 3, 99 and 110. ``runs/signoff.csv`` has its ``rmm_metal``
rows from this sign-off.

The frozen check's figure counts one cell added and one removed. The start's and the result's
DEF components (740,432, name and master) and Verilog instances (716,256) were compared line
by line and are the same; which cells the figure counts was not found. The first sign-off
(first invocation) gave the same result on every check but faults and record.

Own checks and hand-off
-----------------------

``make metal_own_checks`` (in the target, second invocation) printed ``metal ECO own checks:
pass``:

.. code-block:: text

   clock     corner   mean_ps    max_ps   skew_ps     limit      (ECO's routed wires)
   clk_core  SS         288.5     326.6      60.3    350/80
   clk_core  FF         200.1     238.9      58.1    350/80
   worst SRAM offset: u_cbuf_bank1 -11.6 ps at FF
   xcheck: pass, 0 unknown samples of control outputs after reset   (the patched copy)
   STATUS after power-up, hresetn alone, rst_mod_n alone, rst_core_n alone, all resets: 00000000
   switch_check: pass, longest switch 9 core cycles against 10
   scan shift: pass, 8 chains, 22873 flops, 64-bit pattern
   hold buffers        1512 cells, 110.2 um2, 0.68% of standard-cell area  pass
   SLVT share          2589 of 97801 cells, 2.65%, limit 28%  pass
   spare cells: {DFFHQNx1 210} ... {OR2x2 52} {OAI22x1 52}
   revision byte 0x21, partner ties at most 0.31 um from their ties
   spare check: passed

The clock schedule reports differ from run r9's only in the database named in their first
line, as no clock net changed. The spare check
held the four used spares only to their places and read the revision byte as 0x21 from the
ties that drive it.

The hand-off (``make metal_handoff`` in the target) wrote the func models at SS, TT and FF and
the shift models at SS and FF with their hold models from the ECO's layout. Each matched the
block on 996 values with a worst difference of 0.000 ps; the probe's moved value failed by
2.000 ps as it should; the pins matched ``doc/pin_order.csv``; the abstract LEF is byte for
byte release 1.3's. Its ``SHA256SUMS``::

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   f98a6cc73200eecd5cc39ea940540fd9a8528349a2ce5a9fb69cc1abc4a92eea  ./reports/abstract_func_FF.txt
   3b9dd78865bab283b5657ec907b169495fc7d377bfe72e900b503838bdf67a37  ./reports/abstract_func_SS.txt
   17001e5b53971f930dbf477b27b242452d8c300482c2d5719a203efb90b3fc6c  ./reports/abstract_func_TT.txt
   54f061708aa7fd971524ff5879a6b9a6161724e2e8e447d61e81562c4036167b  ./reports/abstract_shift_FF.txt
   bf93f2b89d7627f781ff276ca07d05b2c72367030326d0c8a9dcf7d13601bc76  ./reports/abstract_shift_SS.txt
   78606f8aac7eb148beba40b1dd7d2a8ddc87516f48ea03cfb6cd16d14c1c716e  ./reports/clock_schedule_FF.txt
   2186f1d6da12e376b6af69da8728e4361060f9140a84d59e3dc4339c97638b21  ./reports/clock_schedule_SS.txt
   ec7ba7db592e93e4658a1c956112383a20d4920e1f161643f6f35940407c95f6  ./rmm.gds
   fb4d8748515bac3e3ac3c03a46c109974075ed561bec0b116eb09423562fe998  ./rmm.lef
   4367426b2dcac32b64f4fa484a9720b06dd7f34c1d2f2c73596bccf4c9e9bffb  ./rmm.spef
   27a8224e8fc9822a90de2d7323a6e8af3bcbab580dd493215f804f692addb014  ./rmm.v
   344c3ee9c2913e23d8b24040b5907540f71e892504be4e9c9eeb1c661369ecf9  ./rmm_FF.lib
   4d8816534f63e1d2deb591c8b15dfbd47a3e83e91fb023c42bb7b04232565e49  ./rmm_FF_min.lib
   f37442f557a8c7fd930690a26719af28d0353acecc677c6f6e531bdf20b837af  ./rmm_SS.lib
   5deb4df4fd13ec6aa877d8fa91661333f32e9795ece4590354845224117595be  ./rmm_SS_min.lib
   fd0b891c6fe882c3e38ec7cb6176267a5cd2a8326649e0ea29eef66efe038a87  ./rmm_TT.lib
   afe09cc453da0e1776c862ccb155ad300c8bf77854e60244368e21a70af41ca7  ./rmm_TT_min.lib
   d4caa4aff22fb8af23954cf73de6a3a355ed4b1d201cc583abc407eced4b502b  ./rmm_func.sdc
   27e0fe64c840f0de4bdf871db8197c72c0afe8a23067e8a9fec335603f3b2539  ./rmm_shift.sdc
   8d656fbac6768bcbf2738fa599a44c2b37ec991208046f786b19ecf86fae007b  ./rmm_shift_FF.lib
   e05412f8047857e95d46ab83e3237a959813c36ed9921211fb9a77cd989fa4bb  ./rmm_shift_FF_min.lib
   fa9af4394e572eab35df8888da0a89d67fc903110f2db48757093841d14f8673  ./rmm_shift_SS.lib
   e18c75a03e1e1abd199df0cd89035ffe339b52d5c2bda6a95cd458b03808e72c  ./rmm_shift_SS_min.lib

What went unchecked
-------------------

* The layout steps ran at ``0dc6627`` and the checks at ``6552a9d``; the target has not run
  uninterrupted from a clean checkout.
* The start was rebuilt in r8's folder, not in r9's clean clone; it equals r9's by the hashes
  of its DEF and spare record, and nothing else was compared.
* DRC ran on the windows that the sign-off command draws, and no crosstalk is measured.
