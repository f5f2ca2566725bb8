Release run r5
==============

.. image:: r5.png
   :width: 600

Release 1.1's routed block. ``r5_clock.png`` shows the clock nets alone and
``r5_congestion.png`` the estimated routing congestion of the global-route database. All three
are drawn by ``make picture``.

How it ran
----------

A clean clone of commit ``f3b1cb1`` in a build folder of its own started
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at 05:58, then ``make handoff
NUM_THREADS=8`` in the same folder. The clone was never moved and nothing in it changed. The
session ended at 13:23, after the final stage, the GDS and the views and while the sign-off
command ran (27 checks had passed, none had failed). The next session started the same two
commands again at 13:49 in the same clone and build folder. Make found every stage up to the
views current, so only the sign-off command, the checks after it and the hand-off ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 87,490 cells (the flat count that the size check reads: 87,481)
   * - floorplan to detailed placement
     - 14 min
     - starting utilization 53.1% on the fixed die, setup +6.0 ps with ideal clocks
   * - clock trees and taps
     - 35 min
     - 6 channel-leaf buffers, 5 delay buffers taken out above the gates, 876 hold buffers
   * - global route and repair
     - 18 min
     - no overflow, 485 hold buffers, setup +3.1 ps and hold +8.0 ps, 1,048,251 um of wire
   * - detailed route
     - 4 h 30 min
     - 0 markers after eight passes, peak 41.1 GB
   * - ECO
     - 39 min
     - 2 slew buffers, 37 hold buffers, 165 nets routed again, 0 markers, peak 42.1 GB
   * - final, GDS, views
     - 17 min
     - five timing models, five hold models, abstract LEF
   * - sign-off command
     - 55 min (second start)
     - SIGNOFF PASS
   * - clock schedule checks, own checks
     - 12 min
     - both clock checks pass at SS and FF; own checks pass
   * - hand-off
     - 19 min
     - five models and hold models match the block, the probe fails as it should, pins and clock schedule pass; ``SHA256SUMS`` below

Against run r4
--------------

No flow input changed between r4's commit ``0fc2313`` and ``f3b1cb1`` before the views, and
every figure of the stages before the ECO route is r4's to the last digit: the cell counts, the
tree stage's buffers, the global route's wire length and slack, and the detailed route's
markers after each pass (36,936, 4,997, 3,495, 77, 18, 14, 14 and 0). The ECO stage read the
same routed slack (setup +14.1 ps and hold +20.0 ps at SS, hold -0.6 ps at FF) and put in the
same 37 hold buffers on the same 165 nets.

One figure differs. The ECO route took four passes with 449, 19, 8 and 0 markers, where r4's
took 313, 10, 0 and 0. A clean clone of r4's flow inputs on a second machine of this kind gave
449, 19, 8 and 0 as well, so on the same inputs and thread count the stage repeated on two
machines and r4 is the odd run. Its cause is not found (``doc/flow.rst``, section
Repeatability). Only the ECO's own nets are routed differently. The final stage extracts again,
and the timing after it is r4's in every mode and corner (table below).

The run was slower than r4: the detailed route took 4 h 30 min against 3 h 31 min, with the
same markers and passes. Its passes took 43, 60, 47, 28, 30, 13, 6 and 38 minutes.

Timing on the routed wires
--------------------------

The sign-off command's slack check, one mode and corner a session on its own extraction
(``worst`` lines of its ``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +15.3
     - +22.1
   * - func TT
     - +204.2
     - +13.6
   * - func FF
     - +261.0
     - +4.8
   * - shift SS
     - +96.5
     - +22.1
   * - shift TT
     - +316.8
     - +13.6
   * - shift FF
     - +431.1
     - +4.8

Every endpoint meets setup and hold in both modes at SS, TT and FF, and the electrical check
finds no slew, capacitance or fanout over its limit.

Clock schedule
--------------

``make clock_schedule_global_route`` and ``make clock_schedule``, as ``make signoff`` ran them::

   global route  clk_core  SS  insertion 329.1  skew 60.9    FF  236.7  55.3
   routed        clk_core  SS  mean 297.9  max 340.4  skew 65.0   (limits 350 and 80)
   routed        clk_mod   SS  mean 164.0  max 201.1  skew 43.2
   routed        clk_core  FF  mean 204.1  max 247.0  skew 61.3
   routed        clk_mod   FF  mean 103.8  max 131.5  skew 33.0
   clock schedule at SS passed
   clock schedule at FF passed

Every SRAM lies within 15 ps of its planned offset. The worst are ``u_cbuf_bank3`` (planned
-50.0 ps, achieved -35.4 ps, 14.6 ps off) and ``u_cbuf_bank1`` (14.5 ps off), both at SS, as in
r4.

Sign-off
--------

::

   SIGNOFF PASS rmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   figures: synth_cells=87481 die_area_um2=49675 core_area_um2=47728 cell_area_um2=16311
            wire_length_um=8.269e+05 power_mw=82.396 period_ns=0.88889 setup_slack_ns=0.015314
            hold_slack_ns=0.00478 timed_endpoints=93475 exceptions=26 excepted_endpoints=23348

- Passed: size, structure, design, bench (17 of 17), placement, equiv, coverage, crossings,
  gate-level simulation, LVS, power (82.4 mW), grid, parasitics, electrical, slack, corners,
  DRC (on 107 of the die's 532 windows that the command draws), mutants, constrained,
  exceptions, clocks, SDC, macros, IR, rtl, routing, goals and faults (5 of 5).
- Not applicable: lock (the clone lies outside the work area, so the command found no locked
  copy to compare; the clone's limits file is byte for byte the locked one), frozen, antenna,
  rebuilt, levels, record.
- The mutant check passed its bars with four survivors: 3, 22, 99 and 110. Mutants 3, 99 and
  110 cannot be seen at a port (``runs/mutants_baseline.rst``). Mutant 22 was caught by the
  bench of commit ``47b94b2`` only by the timing of one STATUS read, and survives here. The
  check that catches it came after this run, in commit ``1249cab``
  (``runs/mutants_baseline.rst``, section Mutant 22 again).
- ``runs/signoff.csv`` written by ``--record`` is byte for byte r4's.

Own checks
----------

``make own_checks`` on the final database, as ``make signoff`` ran it::

   xcheck: pass, 0 unknown samples of control outputs after reset, 9 s
   switch_check: pass, longest switch 9 core cycles against 10, 27 s
   scan shift: pass, 8 chains, 22831 flops, 64-bit pattern, 3824 shift cycles, 270 s
   hold buffers        1398 cells named holdN or eco_hold_R_N, 101.9 um2, 0.62% of standard-cell area, limit under 10%  pass
   SLVT share          2731 of 97969 cells, 2.79%, limit 28%  pass
   utilization         55.8% of 47107.3 um2 (core less keep-out), starting target 53%, reported only
   own checks: pass

``make signoff`` exited 0.

Hand-off
--------

``make handoff`` ran after ``make signoff`` in the same build folder and exited 0. Its checks,
in the order that it runs them::

   abstract func SS: 988 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract func TT: 988 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 309.5 ps below the model's
   abstract func FF: 988 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   abstract shift SS: 988 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract shift FF: 988 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   FAIL ahb_readyout rising_edge cell_rise to hclk in the hold model: 110.900 ps, block's earliest 108.900 ps
   abstract probe: the check failed on the moved value, as it should
   pin order: the layout's pins match doc/pin_order.csv and doc/pin_order.inc
   clock schedule at SS passed
   clock schedule at FF passed

Each comparison covers the model and its hold model (``*_min.lib``). The ``shift`` models time
the registers behind the clock gates, so their 988 values include ``scan_in[2:0]`` and
``scan_out[1:0]``. The hand-off's ``SHA256SUMS``::

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   3abc7547fcf7cdf1822ae4e7b2a690feed05ae60816fe9d066a33a50119594c3  ./reports/abstract_func_FF.txt
   9357a07f5e7a67955baf7255652671ce36aed5ea99c10d4e00ae206b75be9e74  ./reports/abstract_func_SS.txt
   469217fe6d7fc7a58dec5b340e2d5c2e4b8c49ef60656d4d20f2a21224d3a694  ./reports/abstract_func_TT.txt
   706d24a7910d6b3fddf330e2ade1f2d694eefcc5b742fa9336d778827c7a4fe0  ./reports/abstract_shift_FF.txt
   9fc172cd0e9d114aa42b579782c039f6c946138442dd64a6bf2e717b92d50701  ./reports/abstract_shift_SS.txt
   e0fb9448024d227c42f94a7878b529b94e9f35d56f19e21303291f2f131aba17  ./reports/clock_schedule_FF.txt
   e52806c3b6bc2a7908f5ffdfb101dcc470f9e4170142c0752ccd0728b4cdaa0c  ./reports/clock_schedule_SS.txt
   427bd243e3bb1a9a2c04b9f6e7b1f0cd70b10a2d62675709b13a4bd147025d54  ./reports/clock_schedule_global_route_FF.txt
   74e25ef8ccb4f7de689943b2e9522205e7b22ed371d4f585ef94d12c9f016023  ./reports/clock_schedule_global_route_SS.txt
   cf77617429e1c361b963f090418a50548db0958e4d80502e77d3e95c85453d55  ./rmm.gds
   3885e1e4f46a30dea043bb2140e1ee48f91c08ad4e55c0b16626f8f7ebd15676  ./rmm.lef
   bfc58f4784c836eb6b526665ded5515fa3115dffe3c15dd2237ad67e0125897a  ./rmm.spef
   13b426bcd0f52ed5a0a03400f1d060093338455f08118ce25fb67094a5af5261  ./rmm.v
   064938b7059eaa5d2d70bef4a17d96645d713354e7fa1de8502f5aceb929b548  ./rmm_FF.lib
   4bdcf1f97c7c6f3f7e43bd152be7d35aaf92a79a179400ae6a3d3a628871cc86  ./rmm_FF_min.lib
   a3d39cf4938db647226df47f294de94bffed624ea75c523439c900258c2212c1  ./rmm_SS.lib
   2a81e02c84269ee309c081343f1d1277e86a980de77e4868640561c78387cd93  ./rmm_SS_min.lib
   8557e0a5c631cd3aab7567d555bcf15d0b4a66e842a203119c246c95b27065ab  ./rmm_TT.lib
   ab94b56bc06015ae27b3534f0e18c2077f6ba9a45ea6d674a3c101f914bd52d8  ./rmm_TT_min.lib
   d4caa4aff22fb8af23954cf73de6a3a355ed4b1d201cc583abc407eced4b502b  ./rmm_func.sdc
   27e0fe64c840f0de4bdf871db8197c72c0afe8a23067e8a9fec335603f3b2539  ./rmm_shift.sdc
   d3abb8292a39378ba0b987802f5c13e3f30b4070c5986d4e3c7c1dbbf766ace7  ./rmm_shift_FF.lib
   24c9b7571eeb86e3350678d14f72cd50e9daa9aa165a0bd74dac3c34ef4dadb7  ./rmm_shift_FF_min.lib
   d5b6c023a5daef71db67573ea0d90c35bd9995ea2f7002f86f8f10af512ce6cb  ./rmm_shift_SS.lib
   a97faa3332355f78faadc4345c7e00bad40b9a94e521a6647bbcd8931f4401d2  ./rmm_shift_SS_min.lib

The pictures of this run are byte for byte r4's.

Not run or not checked
----------------------

- The timing figures rest on the SRAMs' typical-only views.
- DRC ran on the 107 of 532 windows that the sign-off command draws.
- The sign-off command measures no crosstalk.
- Mutant 22 survives this run's bench (see Sign-off).
- The global-route clock report adds run r3's routing shift to the insertion and skew but not
  to the mean, so its ``clk_core`` mean at SS (332.1 ps) reads above its insertion (329.1 ps).
- The margins are thin: hold +4.8 ps at FF, ``clk_core`` insertion 9.6 ps under its limit at
  SS, and the offsets of ``u_cbuf_bank1`` and ``u_cbuf_bank3`` 0.5 and 0.4 ps inside theirs.
