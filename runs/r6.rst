Release run r6: functional ECO on release 1.1
=============================================

Run r6 is superseded by run r7 (``runs/r7.rst``), one uninterrupted ``make eco_release`` at
commit ``13ba153`` that gave the same layout and the same sign-off figures.

.. image:: r6.png
   :width: 350

The east side of the die around the change, cells only, at 0.05 um a pixel. The ECO's
cone cells, load buffers and hold buffers are drawn in green; the 42 new registers stand among
the FIFO and output registers and are not marked. ``r6_routes.png`` shows the same area with
its wires. Both are drawn by ``make picture`` with ``AREA`` and ``HIGHLIGHT``.

How it ran
----------

Release 1.2 is release 1.1 with tag bits [11:10] carrying the modulation code
(``eco/README.rst``). It was made in the clone of run ``r5``, on release 1.1's final database,
after that clone's ``make signoff`` and ``make handoff`` had ended. The clone was moved from
``f3b1cb1`` to the ECO's commits as listed below. None of the moves touched ``rtl/``,
``constraints/``, ``flow/``, ``design.json`` or a script that a stage of release 1.1 reads, and
make rebuilt nothing of release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make eco_release NUM_THREADS=8``, 15:33
     - ``9c66d11``
     - Layout in 29 min, 0 route markers, setup +15.3 ps at SS, hold +4.4 ps at FF. The sign-off
       command failed electrical: 131 pins over the slew limit of 0.32 ns at SS in both modes
       (worst 0.367 ns on the scan enable of ``u_fifo.entries[0][20]``). The cones had put 12
       and 15 new loads on two scan-enable nets and 14 on the readout's ``flow`` enable, and a
       new FIFO input register drove 17 loads, because the plan copies the synthesized gates
       and not the buffers that the flow grew on them. Every other check that had run by then
       passed, [frozen] among them. The run was stopped before the routing, goals and faults
       checks.
   * - ``make eco_release NUM_THREADS=8``, 16:38
     - ``64f44a5``
     - Layout in 28 min (below), 0 route markers. The sign-off command passed 29 checks and
       failed record alone, because ``runs/signoff.csv`` had no row for ``rmm_eco`` yet: the
       first sign-off of a configuration must run with ``--record``. At 17:42, while the
       faults check ran, the clone was moved by a fast-forward to ``6565f75``, which mends the
       abstract comparison for the two newly timed ports (found when the hand-off was tried on
       the first attempt's layout in a build folder of its own) and adds a bench check for
       release 1.1 (mutant 22). Then the make was stopped, because its next step would have
       rebuilt the ECO's copy from the moved bench. The sign-off command ran on to its end.
   * - ``signoff run signoff/rmm_eco.toml -j 8 --record``, 17:47
     - ``6565f75``
     - SIGNOFF PASS rmm_eco, 29 checks passed (below); the ``rmm_eco`` rows of ``runs/signoff.csv`` come from this run
   * - ``make eco_own_checks`` and ``make eco_handoff`` with ``NUM_THREADS=6`` and the ECO's
       final files marked old (``-o``), 17:47, beside the sign-off command
     - ``6565f75``
     - Own checks pass; the hand-off passes its abstract comparison (five models and hold models, 996 values each, worst 0.000 ps), probe, pin order and clock schedule, and writes ``SHA256SUMS``

The second attempt's layout script puts the new loads of an existing net that gains 4 or more,
and all loads of a new net with more than 8, behind buffers of 8 loads at most (38 buffers on
22 nets). In the first attempt the new registers' paths had 245 ps of setup slack or more, far
above what a buffer costs. Make found the patched copy, its synthesis and the plan of the
first attempt current, since none of their inputs had changed, and started at the layout.

The sign-off command, the own checks and the hand-off after the move all read the ECO's copy
(``build/eco/src``) as the first attempt had built it, from inputs that are the same at
``64f44a5``, since no step rebuilt it. Its bench is therefore release 1.1's bench with the ECO's patches, without the
mutant 22 check of ``6565f75``.

So release 1.2 is not one uninterrupted run of ``make eco_release``. Its layout comes from one
run of that target, and its sign-off, own checks and hand-off from the same build folder,
each on that layout, with the commands above.

The change
----------

The patched RTL synthesized to 87,350 cells. ``eco/cone.py`` found 42 registers that release
1.1 lacks (``level_tag[11:10]``, ``amplitude_tag[11:10]``, ``spare_word[43:42]``,
``fifo_wr_data[43:42]``, ``u_fifo.entries[0..15][43:42]`` and ``m_axis_tdata[43:42]``; release
1.1's synthesis had pruned them as constant), and 195 cone cells between them and 37 existing
nets. The two tie cells that held ``m_axis_tdata[43:42]`` low stay in place with their outputs
open.

The layout stage (``eco/functional.tcl``) on release 1.1's final database, second attempt:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fill
     - 639,503 fillers taken out
   * - new cells
     - 237 (42 scan flops ``SDFHx1``, 195 cone cells), legalized with every cell of release
       1.1 locked, the farthest 3.6 um from its start point; no cell of release 1.1 moved or
       changed (the stage stops otherwise)
   * - clocks
     - each new register on the clock leaf of the nearest existing register on an ungated
       leaf, 0.4 to 1.9 um away
   * - scan
     - each new register after the nearest scan flop of its domain (order in the build's
       ``reports/eco_scan.txt``): 40 on ``clk_core`` chain 3 and 2 on the ``clk_mod`` chain
   * - loads
     - 38 buffers on 22 nets
   * - hold
     - 8 buffers on new endpoints within 15 ps of a hold miss (placement parasitics)
   * - route
     - 757 nets routed again (360 of new cells, 397 beside them); 1,402, 53, 24 and 0 markers
       after four passes, 21 min, peak 41.8 GB
   * - fill again
     - 637,780 of 639,503 fillers back under their own names and places, the rest covered by
       new cells or replaced by the filler placement
   * - total
     - 283 cells added, 28 min for the stage, GDS 3 min

The first attempt's route, with the same cells but for the load buffers, took 1,362, 49, 27, 1,
1 and 0 markers, and so did an earlier trial in a build folder of its own (its fill step, which
put the old fillers back by hand, failed and was replaced), so the route repeats on the same
inputs.

Timing
------

The sign-off command's slack check on the ECO's extracted wires, one mode and corner a session,
against release 1.1 (run ``r5``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, r5 (ps)
     - Setup, r6 (ps)
     - Hold, r5 (ps)
     - Hold, r6 (ps)
   * - func SS
     - +15.3
     - +15.3
     - +22.1
     - +25.6
   * - func TT
     - +204.2
     - +205.2
     - +13.6
     - +13.2
   * - func FF
     - +261.0
     - +260.8
     - +4.8
     - +4.2
   * - shift SS
     - +96.5
     - +96.5
     - +22.1
     - +25.6
   * - shift TT
     - +316.8
     - +316.8
     - +13.6
     - +13.2
   * - shift FF
     - +431.1
     - +431.1
     - +4.8
     - +4.2

The worst setup path is release 1.1's. The new registers' paths had 245 ps of setup slack or
more in the first attempt, before the load buffers. Hold at FF lost 0.6 ps. In the stage's own
reading the worst hold endpoint at FF was the scan input of ``u_fifo.entries[13][20]``, among
the FIFO registers where the new ones stand, whose wiring the ECO routed again; the stage's
hold buffers go only to the new cells' own inputs. ``m_axis_tdata[43:42]`` had 302 and 311 ps
of setup slack at the port in the first attempt.

The clock schedule (``make eco_own_checks``) against run r5::

   clk_core  SS   max 340.4  skew 65.0   (r5 340.4, 65.0)
   clk_mod   SS   max 201.3  skew 42.9   (r5 201.1, 43.2)
   clk_core  FF   max 247.0  skew 61.3   (r5 247.0, 61.3)
   clk_mod   FF   max 131.6  skew 32.6   (r5 131.5, 33.0)
   u_cbuf_bank3  SS  off +14.5  (r5 +14.6)    u_cbuf_bank1  SS  off +14.4  (r5 +14.5)

Sign-off
--------

::

   SIGNOFF PASS rmm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   figures: synth_cells=87341 die_area_um2=49675 core_area_um2=47728 cell_area_um2=16348
            wire_length_um=8.3135e+05 power_mw=82.547 period_ns=0.88889 setup_slack_ns=0.015314
            hold_slack_ns=0.00419 timed_endpoints=93647 exceptions=26 excepted_endpoints=23356

- Passed: size, structure (4 constant outputs listed, tag bits [15:12]; bits [11:10] are out of
  the allowance), bench (17 of 17 on the patched copy), placement, design, frozen (7 of 7
  items against release 1.1's final database; the 42 new registers were the only changes that
  its ``except`` list allowed), coverage, crossings, LVS, equiv (against the patched
  synthesis), grid, gate-level simulation, parasitics, electrical, slack, corners, power
  (82.5 mW against release 1.1's 82.4), DRC (107 of 532 windows), mutants, clocks,
  constrained, exceptions, SDC, macros, IR, rtl (against the patched RTL), routing, goals and
  faults (5 of 5).
- Not applicable: lock (the clone lies outside the work area, as in run r5), antenna, rebuilt,
  levels, and record, since ``--record`` wrote the figures rather than comparing them.
- The mutant check passed its bars with survivors 3, 22, 99 and 110, as in release 1.1.
- The second attempt's own sign-off run (without ``--record``) had ended with the same 29
  checks passed and record failed, for want of a row.

Own checks
----------

``make eco_own_checks`` on the ECO's final database::

   clock schedule at SS passed
   clock schedule at FF passed
   xcheck: pass, 0 unknown samples of control outputs after reset, 10 s
   switch_check: pass, longest switch 9 core cycles against 10, 25 s
   scan shift: pass, 8 chains, 22873 flops, 64-bit pattern, 3864 shift cycles, 206 s
   hold buffers        1398 cells named holdN or eco_hold_R_N, 101.9 um2, 0.62% of standard-cell area, limit under 10%  pass
   SLVT share          2731 of 98252 cells, 2.78%, limit 28%  pass
   utilization         55.9% of 47107.3 um2 (core less keep-out), starting target 53%, reported only
   ECO own checks: pass

The four-state run and the switch check ran on the ECO's patched copy. Scan chain 3
(``clk_core``) holds 3,792 flops (40 more) and the ``clk_mod`` chain 65 (2 more).

Hand-off
--------

``make eco_handoff`` (views, abstract comparison, probe, pin order, clock schedule)::

   abstract func SS: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract func TT: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 309.5 ps below the model's
   abstract func FF: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   abstract shift SS: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract shift FF: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   abstract probe: the check failed on the moved value, as it should
   pin order: the layout's pins match doc/pin_order.csv and doc/pin_order.inc
   clock schedule at SS passed
   clock schedule at FF passed

Each comparison holds 8 values more than release 1.1's 988: the clock-to-output arcs of
``m_axis_tdata[43:42]``. The abstract LEF is byte for byte release 1.1's. The hand-off's
``SHA256SUMS``::

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   2edde594bb19e6b2ffab758f7b3c73247ccec5960f0e0abd81ceafa680900342  ./reports/abstract_func_FF.txt
   6a35d15edd5ba9d336779cfe5d26eed67e00654ee8d4d926808bffb779bdf898  ./reports/abstract_func_SS.txt
   c0e5021e9e6abc55897bef3c83fec5761f558ae731ed195115cfb60d0b73a85b  ./reports/abstract_func_TT.txt
   29779cbe94621062a3d08a3b5db671fdfc43483e5dd57162817f750131d06c19  ./reports/abstract_shift_FF.txt
   403463ce2976028b0da2390b7ea02b21e15514133b277d33cae73cfd10115059  ./reports/abstract_shift_SS.txt
   e6207e6b0f620cf2cbdc986b4a7fd5a09d3e54ad250318e1152c17b6726a8615  ./reports/clock_schedule_FF.txt
   f75cfa717e8db88005bbd7195a5f6c7cfba6c89b66e981c27fca0d7643e4a69f  ./reports/clock_schedule_SS.txt
   a516dddea159ddacd898dd94fa26c6cee125dbb1a23fdef2f92feb2fd33d5fa0  ./rmm.gds
   3885e1e4f46a30dea043bb2140e1ee48f91c08ad4e55c0b16626f8f7ebd15676  ./rmm.lef
   45c875a7ff81a90e837e878ac6c226f44323eaca3e147051c9a306d092a85cdd  ./rmm.spef
   4728a454a968c723a23ce3d727f4a16737c9b1f0a312d8137b122dd91ed87a0a  ./rmm.v
   a950c62e8d649c34e83f654431d7a50a8208bc4db30cb30b595281eadc04eae9  ./rmm_FF.lib
   7c9559387753a171d5a499c26c35fab12b7d7d005d0c90b272e25d55b56dc637  ./rmm_FF_min.lib
   22cb33e420068412a9b9b1203221e35c6db74916d480cb99bd679d052d2321e8  ./rmm_SS.lib
   dcdca02220820328f4ee8fe2bcf6eecbb95c6c214c8fd6276aed2f0afe910458  ./rmm_SS_min.lib
   c00f027440a79b1bfe6ebe0e221e44d4200b5020a0afd9b1dd4eca117b0cdc2d  ./rmm_TT.lib
   18496d7631378ccd89102a53a92916ba9492ff5cbe65d44bef114a392c19a62a  ./rmm_TT_min.lib
   d4caa4aff22fb8af23954cf73de6a3a355ed4b1d201cc583abc407eced4b502b  ./rmm_func.sdc
   27e0fe64c840f0de4bdf871db8197c72c0afe8a23067e8a9fec335603f3b2539  ./rmm_shift.sdc
   bec14355196a8a23de9403ef094d5afd977dc7b56634c97750266f5f3590bf81  ./rmm_shift_FF.lib
   9455b56cadd913a02dee9269ec3df9b903b29f8ff07d26a77fc425df51ef5983  ./rmm_shift_FF_min.lib
   59fd67a4bd3f42f0bbdf5554d7a461257efb469ea1acafe7b87bf1472d6f16e0  ./rmm_shift_SS.lib
   95623fd977f3662ef4979cfeda3c8535bee7643325b389d280dcbf077c23d9ae  ./rmm_shift_SS_min.lib

Not run or not checked
----------------------

- The ECO's bench is the patched copy of commit ``64f44a5``. The check that catches mutant 22
  came later (commit ``1249cab``) and is not in it.
- ``make own_checks``' hold-buffer figure counts cells named ``holdN`` or ``eco_hold_R_N`` and
  leaves out the ECO's 8 hold buffers (``eco_tag_hold_N``).
- The new registers joined the nearest chain of their domain, so 40 of them went into one
  ``clk_core`` chain, which is now 40 flops longer than the others.
- The timing figures rest on the SRAMs' typical-only views, DRC ran on the windows that the
  sign-off command draws, and crosstalk is not measured, as for release 1.1.
