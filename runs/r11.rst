Release run r11 (release 1.5)
=============================

.. image:: r11.png
   :width: 600

Release 1.5's routed block with the 53 spare clusters and the revision ties and their partners
in green (``make picture ODB=build/rmm/8_final.odb PNG=... VIEW=cells RES=0.25
HIGHLIGHT="spare_* u_ahb.u_revision.*"`` on this run's final database).

How it ran
----------

A clean clone of commit ``153f2e8`` in a build folder of its own ran ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` from 05:10:36. Every layout stage, the GDS and the views
ran at ``153f2e8``, and the sign-off command started at 09:42:46. Its crossings category failed:
the live framing flag, which release 1.5 moves into the RTL, crosses from ``clk_core`` into
``u_ahb.u_framing_sync`` with no ``[[crossing]]`` entry in ``signoff/rmm.toml`` (only the metal
release's configuration listed it). That invocation was stopped at 10:10 after the power
category, with faults, goals and record not yet run, so it gave no verdict.

Commit ``92a9da9`` adds the entry. The clone pulled it, and the head's later commits up to then,
none of which changes an input of a layout stage (``rtl/``, ``flow/``, ``constraints/`` and
``design.json`` are those of ``153f2e8``; the commits change the bench, its cases, the own
checks, the fault list, the sign-off configuration and the documents). ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record`` then ran again from 16:11:17 to 17:13:18: make found every
stage up to the views current and ran the sign-off command (16:11 to 17:02), the clock schedule
checks and the own checks. So the layout steps ran once, at ``153f2e8``, and the checks that
count ran at ``92a9da9``; ``make handoff NUM_THREADS=8`` followed in the same folder.

The layout steps ran beside other jobs on the machine (bench runs, mutant checks and the
throughput sweep of the working tree), and the checks beside the sweep of run record
``throughput_claim``. Nothing was paused.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 87,545 cells in the flow's count; 87,536 in sign-off's size check (release 1.3: 87,696)
   * - floorplan to detailed placement, spares
     - 9 min
     - placed setup +0.73 ps at SS
   * - clock trees and taps
     - 17.6 min
     - setup -33.4 ps, hold +4.95 ps after the tree (flow)
   * - global route and repair
     - 22.5 min
     - setup -84.7 ps before repair, on the carrier segment gates' enables
       (``u_grid_writer.word_carrier`` to ``g_carrier[*].u_segment_gate.u_icg/ENA``); +1.63 ps
       and hold +7.82 ps after it; 0 overflow, 1,047,946 um of global routes
   * - detailed route
     - 2 h 56 min (router 2 h 52 min)
     - 0 markers after eight passes (36,265, 4,872, 3,113, 57, 9, 8, 8, 0), peak 31.2 GB
   * - ECO
     - 34 min
     - routed setup +4.7 ps at SS and hold +0.6 ps at FF before it; no clock leaf split; 110
       hold buffers; route to 0 markers (1,420, 118, 30, 0), peak 32.2 GB; setup +5.0 ps and
       hold +6.5 ps after it (flow's extraction)
   * - final, GDS, views
     - 11 min
     -
   * - sign-off command (second invocation)
     - 51 min
     - SIGNOFF OPEN, goals open on the pending item
   * - clock schedule, own checks
     - 11 min
     - pass
   * - hand-off
     - 12 min
     - five models and hold models match the block, the probe fails as it should, pins and
       clock schedule pass; ``SHA256SUMS`` below

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN rmm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 1083 s
   PASS  slack        42 of 42 items passed, 1046 s
           setup/func/SS: 0.005022 ns, u_grid_writer.word_carrier[3]$_DFF_P_/QN to u_carrier_table.g_carrier[44].u_segment_gate.u_icg/ENA
           hold/func/FF: 0.006541 ns, u_ingest.row_entry[0][24]$_DFFE_PP_/QN to u_ingest.u_columns.g_column[3].systematic_bits[63]$_DFF_P_/D
   PASS  clocks       22 of 22 items passed, 1793 s
           slew/func/TT: 51.631 ps (at most 60), u_carrier_table.g_carrier[51].segment_word[19]$_DFF_P_/CLK; 0 of 23091 pins over
   PASS  ir           2 of 2 items passed, 2113 s
           drop/VDD: 1.5371 % (at most 3), drop/VSS: 1.2069 %
   PASS  mutants      2 of 2 items passed, 1465 s
           survivors 3, 99 and 110; 29 of 30 caught, control 18 of 20
   PASS  faults       8 of 8 items passed, 678 s
           command_hresetn_reset: 'split by hresetn: carrier'; loading_block_rise_late: 'carrier 1 held but not busy'
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_data_re_per_cycle: 0.997 (at least 1) [open: 0.9970 at K 6144 and E 6424 ...]
   figures: synth_cells=87536 placed_cells=98874 cell_area_um2=16440.8 wire_length_um=8.2710e+05 power_mw=85.85 setup_slack_ns=0.005022 hold_slack_ns=0.006541

In the func mode hold reads +17.1 ps at SS, +14.2 ps at TT and +6.5 ps at FF, and setup +5.0 ps
at SS, +178.8 ps at TT and +224.8 ps at FF; the shift mode's hold is the same and its setup
+41.8 ps at SS. The lock was compared and passed. Every other check passed, DRC (on the 107 of
532 windows that the command draws), LVS, grid, electrical, equiv, rtl, gatesim, bench (17 of
17), coverage and the eight faults among them. The one open item is the goal
``bench_data_re_per_cycle``, listed in ``signoff/pending`` with its cause (specification,
section Ingest load latency and the least E); the workload's mixed phase printed
``unequal_data_re_per_cycle`` 0.9832. ``runs/signoff.csv`` comes from this run (rows ``rmm``).

The first invocation, at ``153f2e8``, had printed before it was stopped:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 646 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: framing_flag (clk_core) to u_ahb.u_framing_sync.meta (hclk).

Own checks
----------

.. code-block:: text

   clock     corner   mean_ps    max_ps   skew_ps     limit      (routed wires)
   clk_core  SS         304.8     342.7      61.8    350/80
   clk_mod   SS         170.6     210.5      44.0    350/80
   clk_core  FF         210.4     248.6      57.8    350/80
   worst SRAM offset: u_context_ram -14.4 ps at FF, -13.5 ps at SS (limit 15)
   xcheck: pass, 0 unknown samples of control outputs after reset, 7 s
   split_check: pass, 480 trials, 224 ran, 256 not run, 17 s
   switch_check: pass, longest switch 9 core cycles against 10, 25 s (556 ready switches: 20, 531, 5)
   loading_check: pass, 596564 carrier cycles judged in 12 runs, 38 s
   scan shift: pass, 8 chains, 22875 flops, 64-bit pattern, 3831 shift cycles, 205 s
   spare cells         1121 cells, 143.3 um2, 0.88% of standard-cell area, in neither share below
   hold buffers        1341 cells, 97.8 um2, 0.60% of standard-cell area, limit under 10%  pass
   SLVT share          2586 of 97753 cells, 2.65%, limit 28%  pass
   utilization         56.1% of 47107.3 um2 (core less keep-out), starting target 53%
   spare check (global route and final): revision byte 0x30, partner ties at most 0.31 um from their ties, passed

On the global routes the clock schedule read ``clk_core`` at 339.0 ps and skew 55.4 ps at SS
(run r3's routing shift added), and every SRAM within 13.6 ps of plan.

Release 1.3's own targets, read again
-------------------------------------

Release 1.3 set itself tighter targets than the requirements (README, section Release 1.3).
This layout meets the requirements' limits and misses two of those tighter targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (``r9``)
     - r11
     - Status
   * - Hold at FF, at least +5 ps
     - +6.6 ps
     - +6.5 ps (sign-off)
     - met
   * - ``clk_core`` insertion at SS, at most 330 ps (requirement 350)
     - 326.6 ps
     - 342.7 ps, skew 61.8 ps
     - missed; within 350
   * - SRAM offsets within 12 ps at SS and FF (requirement 15)
     - 11.6 ps
     - 14.4 ps (``u_context_ram``, FF); four of 18 offsets over 12 ps
     - missed; within 15
   * - Detailed route within 3 h, under 36 GB
     - 2 h 9 min, 30.9 GB
     - 2 h 56 min, 31.2 GB, beside other jobs
     - met
   * - Setup at SS (no target)
     - +1.3 ps
     - +5.0 ps
     - met

The causes of the longer insertion and the larger SRAM offsets were not looked for in this run.
Run record ``clock_r11`` looks for them on this run's databases.

Spares
------

From the spare stage's report (``reports/spares.txt``): 53 clusters (3 on ``hclk``, 2 on
``clk_mod``, 48 on ``clk_core``) of 21 cells each, 143.0 um2, 0.93% of the 15,453.7 um2 of
standard cells before the spares. Farthest register from a cluster of its clock: 22.1 um
(``hclk``), 11.8 um (``clk_mod``), 27.2 um (``clk_core``). The ``clk_mod`` reset synchronizer
lies 150.0 um from the nearest ``clk_mod`` cluster (133.5 um in release 1.3). The revision byte
reads 0x30 (base revision 3, metal revision 0).

Hand-off
--------

``make handoff NUM_THREADS=8`` ran in the same folder after the sign-off target, from 17:13 to
17:25: each of the five models and their hold models matched the block on 996 values (worst
difference 0.000 ps); the probe's moved value failed by 2.000 ps as it should; the pins matched
``doc/pin_order.csv``; the clock schedule passed at SS and FF. The abstract LEF is byte for
byte release 1.3's (run ``r9``), since the outline, pins and keep-out are unchanged.

.. code-block:: text

   244d55dcfb48bc6eceb0a19aeec6f718c5466921931f6735b1fba321c6a68a2c  ./pin_order.csv
   924e225608750d8bd07ae5e298a8f74854431c0b963a83eca234fe6ea557bd51  ./reports/abstract_func_FF.txt
   b2369d4b14ffcfb0035fcb1db4adafcbbea5c45ea321b574ac7b15904b472d40  ./reports/abstract_func_SS.txt
   f9c54a08cc502864eee94ee5f78c295b5146748e5aef5ba8cd4441bb59f7f151  ./reports/abstract_func_TT.txt
   2f8f7823dab2f629c52ab9c8c143af831607a15f3918576f519dc961008ff340  ./reports/abstract_shift_FF.txt
   3671cc82f9d51242d0bef8503b27d5d253758a1c200a7fc5a9bc22d7dc99e6e5  ./reports/abstract_shift_SS.txt
   07214f2184f9c540c07da59f882c756cf013c7072f18254e21410514c8755135  ./reports/clock_schedule_FF.txt
   609eb9717085bb79a27c848ac83e88d1003868366bf893fa7c5f2cb8ded514c2  ./reports/clock_schedule_SS.txt
   8cb24f4e130491589e8a8971bc39066a8071627d26851a7cbfca9fa8879006bf  ./reports/clock_schedule_global_route_FF.txt
   9d197f491ca17107ba4b5e2d1ace9c6db305beb2d69d32c018ca80b07db24fec  ./reports/clock_schedule_global_route_SS.txt
   0cb1abb658a39abdb342660a65a58601d601616958fe61e1177c0b0288bc54cd  ./rmm.gds
   fb4d8748515bac3e3ac3c03a46c109974075ed561bec0b116eb09423562fe998  ./rmm.lef
   0f776287465ad868791555f7cfa015fc17fbf9bdaff8fae2a28a1aee75fa165f  ./rmm.spef
   5798bbb0593b448c11ffd69d0aa4e99c119b36d41292ebaa5cbc010eb63f6c58  ./rmm.v
   f4343ba033136f3e8b100e51bd71098157caed8394c4f5ca842cab2d7d25dd44  ./rmm_FF.lib
   5caa596a5dbe14a5e45a8fb59c99c9376774fe5d40c0873941a921c01f080b03  ./rmm_FF_min.lib
   36ca6d8ff4a6a3e9c0354f00d70ebf155a02a78172969757ec62740839167981  ./rmm_SS.lib
   591b49cdda46b2fb0ca35c888ba18530076a69c3d41eaf39948ab45064f915be  ./rmm_SS_min.lib
   b56b292a5dd339fc05bd4a4819702f65c17c1ad5649081296a5c5895cef786cc  ./rmm_TT.lib
   dfc9dcc62969b0e43ea39c86ea8b448763f4c36c9c9ac5d5b1378d7c110f94b6  ./rmm_TT_min.lib
   d4caa4aff22fb8af23954cf73de6a3a355ed4b1d201cc583abc407eced4b502b  ./rmm_func.sdc
   27e0fe64c840f0de4bdf871db8197c72c0afe8a23067e8a9fec335603f3b2539  ./rmm_shift.sdc
   43aa3e721a1ec733e258a73942ee0bc11719341651209f8d0abcf1a7f3b3e6aa  ./rmm_shift_FF.lib
   777e8ec9e5c2689d9c79107ba576aad13dbe345ad5d2539d370fa478f6277d0d  ./rmm_shift_FF_min.lib
   dbacb7802e5207e88b1ead083a7a69787c12e3876973c91e755d632c0ccb1688  ./rmm_shift_SS.lib
   ec2d1fd31cafe8268db4a41f2c8b9ea52c9487477ae51bb1939384a55e3d45d0  ./rmm_shift_SS_min.lib
