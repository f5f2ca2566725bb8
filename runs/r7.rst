Release run r7: one run of make eco_release (release 1.2)
=========================================================

.. image:: r7.png
   :width: 350

The east side of the die around the change, cells only, at 0.05 um a pixel. The ECO's cone
cells, load buffers and hold buffers (``eco_tag_*``) are drawn in green; the 42 new registers
stand among the FIFO and output registers and are not marked. ``r7_routes.png`` shows the same
area with its wires. Both were drawn from this run's final database by::

   make picture ODB=build/eco/8_final.odb PNG=r7.png RES=0.05 VIEW=cells \
     AREA="237.97 34 272.97 105" HIGHLIGHT="eco_tag_*"

and the same with ``VIEW=routes``.

How it ran
----------

Release 1.2 is release 1.1 with tag bits [11:10] carrying the modulation code
(``eco/README.rst``). This run is one uninterrupted ``make eco_release NUM_THREADS=8`` at commit
``13ba153``, in the clone of run ``r5``, whose ``make signoff`` and ``make handoff`` had built
release 1.1 in the same build folder.

- The clone was moved from ``6565f75`` (where run ``r6`` had ended) to ``13ba153`` by ``git
  checkout``, and ``git status`` was clean afterwards. From ``f3b1cb1`` to ``13ba153`` nothing in
  ``rtl/``, ``constraints/``, ``flow/``, ``model/`` or ``design.json`` changed, and make rebuilt
  nothing of release 1.1: the run's log starts at the ECO's copy.
- Before the run, run ``r6``'s ECO folder (``build/eco``) and its sign-off folder were moved out
  of the build folder, so every ECO file came from this run.
- The make ran from 18:55 to 20:25 (1 h 30 min) and exited 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - patched copy (``eco/make_src.sh``)
     - 18:55
     - three patches applied; the model's tests 21 of 21; the cases written again
   * - synthesis and plan
     - 18:55 to 18:57
     - 42 new registers, 195 cone cells, 37 nets at the cones' edge; ``plan.json`` byte for
       byte run r6's
   * - layout (``eco/functional.tcl``) and GDS
     - 18:57 to 19:25
     - 283 cells added, none of release 1.1's moved; 757 nets routed again; 1,402, 53, 24 and
       0 markers after four passes, 19 min 52 s, peak 41.95 GB
   * - ``make eco_mutants``
     - 19:25 to 19:27
     - the clean copy passes every run; the three mutants caught (below)
   * - ``make eco_signoff``
     - 19:27 to 20:02
     - SIGNOFF PASS rmm_eco, 30 checks passed (below)
   * - ``make eco_own_checks``
     - 20:02 to 20:09
     - ECO own checks: pass
   * - ``make eco_handoff``
     - 20:09 to 20:25
     - views, abstract comparison, probe, pin order and clock schedule pass; ``SHA256SUMS``
       written

Against run r6
--------------

The ECO's copy was built again from ``13ba153``. Its bench now holds the mutant 22 check of
commit ``1249cab``, which run r6's copy lacked. The RTL patch, the synthesis and the plan were
the same, and so was the layout:

- The final DEF and netlist are byte for byte run r6's.
- The SPEF differs only in its ``*DATE`` line.
- The GDS differs in 858 bytes. A record-by-record reading of both streams (20,424,860 records
  each) found them all in the dates of the library header and of 142 structure headers
  (``BGNLIB``, ``BGNSTR``). That reading was a one-off script and is not part of the project.
- The layout stage's log is r6's line for line, save the times and memory figures.

The picture is drawn from this run's database. Run r6's record does not give its area, so the
two pictures are not compared by pixel.

Sign-off
--------

::

   SIGNOFF PASS rmm_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   figures: synth_cells=87341 die_area_um2=49675 core_area_um2=47728 cell_area_um2=16348
            wire_length_um=8.3135e+05 power_mw=82.547 period_ns=0.88889 setup_slack_ns=0.015314
            hold_slack_ns=0.00419 timed_endpoints=93647 exceptions=26 excepted_endpoints=23356

- Passed, as in run r6: size, structure (4 constant outputs listed, tag bits [15:12]; bits
  [11:10] are out of the allowance), bench (17 of 17 on the patched copy), placement, design,
  frozen (7 of 7 items against release 1.1's final database; the 42 new registers were the only
  changes that its ``except`` list allowed), coverage, crossings, LVS, equiv (against the
  patched synthesis), grid, gate-level simulation, parasitics, electrical, slack, corners, power
  (82.5 mW), DRC (107 of 532 windows), mutants, clocks, constrained, exceptions, SDC, macros, IR,
  rtl (against the patched RTL), routing, goals and faults (5 of 5).
- Passed, unlike run r6: record, 22 of 22 items. Each recorded figure equals the ``rmm_eco`` row
  that run r6 wrote into ``runs/signoff.csv``.
- Not applicable: lock, because the clone lies outside the work area, as in runs r5 and r6; its
  limits file is the committed one, which CI compares. Antenna (the kit has no antenna rules),
  rebuilt and levels (no such views or blocks).
- The mutant check caught 29 of 30 (96.7%, run r6 28 of 30). Mutant 22 is now caught by the
  patched copy's bench. Survivors 3, 99 and 110 are release 1.1's
  (``runs/mutants_baseline.rst``).
- Every slack item of the sign-off report reads as in run r6.

The sign-off command's slack check, one mode and corner a session on its own extraction
(``worst`` lines of its ``timing/MODE/CORNER/sta.tsv``, register and port endpoints together),
against release 1.1 (run r5):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, r5 (ps)
     - Setup, r7 (ps)
     - Hold, r5 (ps)
     - Hold, r7 (ps)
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

Each r7 figure equals run r6's. At TT and FF the worst setup endpoint is an output port.
The worst setup path at SS runs from ``u_grid_writer.word_consumed_valid`` to
``u_grid_writer.fill[22][9]``, as in release 1.1. The worst hold at FF runs from
``u_fifo.entries[3][7]`` to the scan input of ``u_fifo.entries[5][38]``.

The ECO's mutants
-----------------

``make eco_mutants`` (``eco/mutant_check.sh``) on the patched copy::

   mutant_check: clean copy, every run passes
   mutant_check: code_bits_swapped caught by the tag check in 8 of 12 runs
   mutant_check: reference_unmasked caught by the tag check in 10 of 12 runs
   mutant_check: reserved_bit_set caught by the tag check in 11 of 12 runs
   mutant_check: PASS

Own checks
----------

``make eco_own_checks`` on the ECO's final database::

   clock schedule at SS passed
   clock schedule at FF passed
   xcheck: pass, 0 unknown samples of control outputs after reset, 9 s
   switch_check: pass, longest switch 9 core cycles against 10, 24 s
   scan shift: pass, 8 chains, 22873 flops, 64-bit pattern, 3864 shift cycles, 180 s
   hold buffers        1406 cells named holdN, eco_hold_R_N or eco_tag_hold_N, 102.5 um2, 0.63% of standard-cell area, limit under 10%  pass
   SLVT share          2731 of 98252 cells, 2.78%, limit 28%  pass
   utilization         55.9% of 47107.3 um2 (core less keep-out), starting target 53%, reported only
   ECO own checks: pass

The hold-buffer figure now counts the ECO's 8 hold buffers (commit ``13ba153``); run r6 read
1,398. The clock schedule at SS::

   clk_core   mean 298.0  insertion 340.4  skew 65.0
   clk_mod    mean 164.7  insertion 201.3  skew 42.9
   u_cbuf_bank3  +14.5 ps off plan    u_cbuf_bank1  +14.4 ps off plan   (limit 15)

Scan chain 3 (``clk_core``) holds 3,792 flops and the ``clk_mod`` chain 65, as in run r6.

Hand-off
--------

``make eco_handoff``::

   abstract func SS: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract func TT: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 309.5 ps below the model's
   abstract func FF: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   abstract shift SS: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 447.5 ps below the model's
   abstract shift FF: 996 values compared, worst difference 0.000 ps, hold model's clock-to-output up to 231.1 ps below the model's
   abstract probe: the check failed on the moved value, as it should
   pin order: the layout's pins match doc/pin_order.csv and doc/pin_order.inc
   clock schedule at SS passed
   clock schedule at FF passed

The LEF is byte for byte release 1.1's. ``SHA256SUMS``. Every line but ``rmm.gds`` and
``rmm.spef`` equals run r6's, and those two differ by their dates, as above::

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   2edde594bb19e6b2ffab758f7b3c73247ccec5960f0e0abd81ceafa680900342  ./reports/abstract_func_FF.txt
   6a35d15edd5ba9d336779cfe5d26eed67e00654ee8d4d926808bffb779bdf898  ./reports/abstract_func_SS.txt
   c0e5021e9e6abc55897bef3c83fec5761f558ae731ed195115cfb60d0b73a85b  ./reports/abstract_func_TT.txt
   29779cbe94621062a3d08a3b5db671fdfc43483e5dd57162817f750131d06c19  ./reports/abstract_shift_FF.txt
   403463ce2976028b0da2390b7ea02b21e15514133b277d33cae73cfd10115059  ./reports/abstract_shift_SS.txt
   e6207e6b0f620cf2cbdc986b4a7fd5a09d3e54ad250318e1152c17b6726a8615  ./reports/clock_schedule_FF.txt
   f75cfa717e8db88005bbd7195a5f6c7cfba6c89b66e981c27fca0d7643e4a69f  ./reports/clock_schedule_SS.txt
   f150abbbcadbd5645192e633c44f989b0dfcf0ffe84dd5908ba45d097b1bbe1b  ./rmm.gds
   3885e1e4f46a30dea043bb2140e1ee48f91c08ad4e55c0b16626f8f7ebd15676  ./rmm.lef
   be4506712969cca431265d78890f99c14ed44851b0cbd28ed65e504f8c80b126  ./rmm.spef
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

- ``make signoff`` for release 1.1 ran at ``f3b1cb1`` (run r5), not at ``13ba153``. The commits
  since change the frozen bench and cases (the mutant 22 check), the ECO's files, scripts and
  documents, and none of the inputs of release 1.1's stages.
- The new registers joined the nearest chain of their domain, so 40 of them went into one
  ``clk_core`` chain, now 40 flops longer than the others.
- The ECO's pre-route hold buffers go only to the new cells' inputs. The worst hold at FF
  (+4.2 ps, 0.6 ps below release 1.1) lies on an existing FIFO register's scan input, among the
  wires that the ECO routed again.
- The clock schedule's report on global routes adds run r3's routing shift to the insertion and
  skew, but not to the mean.
- The timing figures rest on the SRAMs' typical-only views, DRC ran on the windows that the
  sign-off command draws, and crosstalk is not measured, as for release 1.1.
