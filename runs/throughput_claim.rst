Throughput with equal E, sweep and reproduction
================================================

The specification's E_min table (section Ingest load latency and the least E) and its section
Throughput give what two carriers at 256QAM read in data REs per core cycle with equal E in both
slots. The sweep behind them ran on the RTL of commit ``de1e761`` (``rtl/`` is unchanged since
``153f2e8``) at ``COMPACT_WIDTH`` 16 and 48, from scratch scripts and a scratch copy of the
testbench with a measuring run of its own. None of it was committed, so no figure of the table
could be rebuilt from the repository.

``scripts/throughput_sweep.py`` now does the same from committed files. For each point it writes
the case with the reference model (``gen_cases.throughput``, which draws every block's rv and F
as the scratch generator did, from seed 1000 + N), builds the sign-off bench with the sign-off
command's Verilator options and the project's SRAM and clock-gate models, and runs
``+test=workload +verilator+seed+1`` on that case, which the bench measures as one phase. The
width is set in a copy of ``rtl/rmm.sv``, and ``--rtl`` takes a changed copy of ``rtl/``. A probe
bound into ``rmm`` prints each load, from the ingest taking a block's first beat to its
descriptor, plus one cycle as the specification counts L_ingest. The scratch run opened its
window at the same cycle and stopped after it. The bench runs the case to its end and checks
every RE against the model, so each point also checks the data path.

Cause
-----

The figure misses 1.0 because the reader comes first at every bank. While both slots read the
same bank, the ingest's writes to it wait, its in-order write stage stops behind the two-entry
bank queue, and the load stops back to ``s_axis_tready``. At K = 6144 a load takes 480 cycles
with the reader idle and up to 809 with both slots reading. Every load longer than any before it
costs a slot a few turns. The specification gives the mechanism. Three mends were tried, in
copies only, and none was adopted (RTL unchanged).

Runs
----

All at commit ``938abd3``, whose ``rtl/``, ``tb/`` and ``tests/cases`` equal those of ``de1e761``.
The sign-off run and the switch check ran on a clean export of the commit. The sweeps ran in the
working tree with the script and the model's new case added, and with the bench's change to the
loading steps that commit ``645445d`` holds, which the workload run does not reach. Seeds 1 to 4,
with 8 for the mixed points::

   signoff run signoff/rmm.toml -j 2 --only lock,design,bench --out OUT
   python3 tb/switch_check.py --work OUT
   python3 scripts/throughput_sweep.py --widths 16 -j 3 40:672-2400/64 40:776 512:920-2584/64 \
       1024:1192-3048/64 1024:1704 2016:1888-6048/64 2016:2712 2048:1840-6128/64 2048:3304 \
       4096:3344-12176/128 4096:5192 6144:3888-18224/256 6144:6144,6424,6600
   python3 scripts/throughput_sweep.py --widths 48 -j 3 40:672-2400/64 40:824 512:920-2584/64 \
       1024:1192-2984/128 1024:2408 2016:1888-5984/128 2016:3696 2048:1840-6064/128 2048:3800 \
       4096:3344-12048/256 4096:7096 6144:3888-18224/256 6144:6144,6600,9512
   python3 scripts/throughput_sweep.py --widths 16,48 --seeds 1-4 -j 3 40:776,824 512:1048,1240 \
       1024:1704,2408 2016:2712,3696 2048:3304,3800 4096:5192,7096 6144:6424,9512
   python3 scripts/throughput_sweep.py --widths 16,48 --seeds 1-8 -j 3 40:1152+512:1400
   python3 scripts/throughput_sweep.py --widths 16,48 -j 3 6144:6144,6600
   python3 scripts/throughput_sweep.py --rtl RTL_COPY -j 3 40:776 1024:1704 6144:6424 6144:6144 \
       40:1152+512:1400
   python3 scripts/throughput_sweep.py --rtl RTL_COPY --widths 48 -j 3 40:824 6144:9512 6144:6424 \
       6144:6144 40:1152+512:1400

The first two sweeps are the points of the scratch sweep, E stepped as the specification states,
and made 1,416 and 948 runs (E = 1,704 at K = 1024 is named twice in the first). The third
gives ``throughput_claim.csv`` beside this record. The copy with 8 queue entries took its points
in two commands. Every figure and every count of data REs of the 2,436 points that the scratch
sweep also ran is equal to its own, mends and mixed points included.

The bench passed in every run except where the case itself leaves a check with nothing to do:
the cover ``wrap`` at K = 6144 with E of 3,888 and 4,144, the cover ``partial`` at E = 6,144,
whose blocks fill whole grid words, and the figure of equal E in the mixed points. The workload
run, the switch check and the point with the longest load read::

   window 39328 to 63398 core cycles, 23998 data REs
   workload phase 1 (K 6144, E 6424 in every block, 2 carriers at 256QAM): 0.9970 data REs per core cycle
   FIGURE data_re_per_cycle 0.9970
   PASS  bench        17 of 17 items passed, 40 s
   W 16 6144:6424 seed 4: 0.9979, longest load 809, bench PASS
   test=workload           531      531       578        0       9  8: 548, 9: 30
   switch_check: pass, longest switch 9 core cycles against 10, 37 s

The figures of section Throughput follow: phases 0 to 3 read 1.0000, 0.9970, 0.9978 and 0.9832.

Results at width 16
-------------------

The figure is the range over every seed and every E from E_min up. The longest load is the
longest with both slots reading over all runs of the row, against the table's.

.. list-table::
   :header-rows: 1

   * - K
     - E run (bits)
     - Figure from E_min up
     - Least E with 1.0000 on every seed
     - Longest load (cycles)
     - Table's L_ingest
   * - 40
     - 672 to 2,400, 29 values
     - 0.9996 to 1.0000
     - 800
     - 91
     - 91
   * - 512
     - 920 to 2,584, 27
     - 0.9996 to 1.0000
     - 1,176
     - 129 (E = 1,496)
     - 125
   * - 1024
     - 1,192 to 3,048, 30
     - 0.9988 to 1.0000
     - never
     - 208 (E = 2,728)
     - 207
   * - 2016
     - 1,888 to 6,048, 67
     - 0.9985 to 1.0000
     - 2,208
     - 335 (E = 5,280)
     - 333
   * - 2048
     - 1,840 to 6,128, 69
     - 0.9968 to 1.0000
     - never
     - 439 (E = 4,848)
     - 407
   * - 4096
     - 3,344 to 12,176, 71
     - 0.9963 to 1.0000
     - never
     - 650 (E = 7,184)
     - 643
   * - 6144
     - 3,888 to 18,224, 60
     - 0.9943 to 1.0000
     - never
     - 809 (E = 6,424)
     - 797

Results at width 48
-------------------

No row reads 1.0000 on every seed at any E. The E_min column is the specification's for this
width.

.. list-table::
   :header-rows: 1

   * - K
     - E run (bits)
     - E_min (bits)
     - Figure from E_min up
     - Longest load (cycles)
     - Specification's longest
   * - 40
     - 672 to 2,400, 29
     - 824
     - 0.9994 to 1.0000
     - 97 (E = 2,400)
     - 97
   * - 512
     - 920 to 2,584, 27
     - 1,240
     - 0.9985 to 1.0000
     - 154 (E = 1,240)
     - 149
   * - 1024
     - 1,192 to 2,984, 16
     - 2,408
     - 0.9983 to 1.0000
     - 296 (E = 2,088)
     - 295
   * - 2016
     - 1,888 to 5,984, 34
     - 3,696
     - 0.9972 to 1.0000
     - 506 (E = 5,088)
     - 456
   * - 2048
     - 1,840 to 6,064, 35
     - 3,800
     - 0.9931 to 0.9998
     - 672 (E = 4,272)
     - 469
   * - 4096
     - 3,344 to 12,048, 36
     - 7,096
     - 0.9912 to 0.9991
     - 954 (E = 12,048)
     - 881
   * - 6144
     - 3,888 to 18,224, 60
     - 9,512
     - 0.9885 to 1.0000
     - 1,418 (E = 10,800)
     - 1,183

Mends in copies
---------------

Each mend is a one-line change in a copy of ``rtl/`` run with ``--rtl``. The figures are the
range over seeds 1 to 4, with the longest load after the slash.

.. list-table::
   :header-rows: 1

   * - RTL
     - K 40, E 776
     - K 1024, E 1,704
     - K 6144, E 6,424
     - K 6144, E 6,144
     - K 40 and 512 mixed
   * - Width 16 as committed
     - 0.9996 to 1.0000 / 91
     - 0.9991 to 0.9998 / 207
     - 0.9970 to 0.9979 / 809
     - 0.9966 to 0.9990 / 790
     - 0.9757 to 0.9848 / 123
   * - Bank queue ``DEPTH`` 2 to 4 (``rmm_ingest_bank_queue``)
     - 0.9996 to 1.0000 / 91
     - 0.9998 to 1.0000 / 170
     - 0.9980 to 0.9992 / 615
     - 0.9976 to 0.9985 / 583
     - 0.9757 to 0.9848 / 123
   * - Bank queue ``DEPTH`` 2 to 8
     - 0.9996 to 1.0000 / 91
     - 0.9998 to 1.0000 / 162
     - 0.9995 to 0.9998 / 490
     - 0.9996 to 0.9998 / 490
     - 0.9757 to 0.9848 / 123

At width 48 the reader requests the window's second word when ``p mod 64 + WINDOW - 1 >= 64``.
With the constant 15 in place of ``WINDOW - 1`` (``rmm_reader``, ``s1_window_crosses``), which
the compactor allows because it never takes a bit beyond p + 15, width 48 reads in every point
exactly what width 16 reads, data REs and longest load alike (width 16 at E = 824 and 9,512 is in
``throughput_claim.csv``). The bank requests alone set the figure:

.. list-table::
   :header-rows: 1

   * - RTL
     - K 40, E 824
     - K 6144, E 6,424
     - K 6144, E 9,512
     - K 6144, E 6,144
     - K 40 and 512 mixed
   * - Width 48 as committed
     - 0.9994 to 1.0000 / 97
     - 0.9732 to 0.9833 / 797
     - 0.9891 to 0.9958 / 1,125
     - 0.9843 to 0.9860 / 932
     - 0.9747 to 0.9842 / 154
   * - Width 48, constant 15
     - 1.0000 / 91
     - 0.9970 to 0.9979 / 809
     - 0.9947 to 0.9983 / 756
     - 0.9966 to 0.9990 / 790
     - 0.9757 to 0.9848 / 123

Eight entries take the figure to 0.9995 at K = 6144 but not to 1.0, and cost about 1,800 flops
(run record ``throughput_attempts``). No mend moves the mixed points.

More seeds and mixes
--------------------

Four seeds at a point give a range, not a bound, since the figure depends on which long loads
fall in the window. At commit ``8ae9b9b`` (``rtl/`` as ``153f2e8``, the sweep with
``--carriers`` and ``--comb``), each row of the E_min table ran again at E_min with seeds 5 to
64 and at seven E spread evenly from E_min to about 3 K with seeds 1 to 32, at both widths, and
five mixes ran with seeds 1 to 32. The tables are in ``runs/throughput`` (generated; each file's
first line is its command, run with ``-j 3`` or ``-j 4`` and ``--out`` a folder of its own)::

   python3 scripts/throughput_sweep.py --widths 16 --seeds 5-24 40:776 512:1048 1024:1704 \
       2016:2712 2048:3304 4096:5192 6144:6424                      # w16_emin_seeds_5-24.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 25-64 (the same points)  # w16_emin_seeds_25-64.csv
   python3 scripts/throughput_sweep.py --widths 48 --seeds 5-64 40:824 512:1240 1024:2408 \
       2016:3696 2048:3800 4096:7096 6144:9512                      # w48_emin_seeds_5-64.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 1-32 40:1008,...,2400 ...  # w16_spread.csv
   python3 scripts/throughput_sweep.py --widths 48 --seeds 1-32 40:1048,...,2400 ...  # w48_spread.csv
   python3 scripts/throughput_sweep.py --widths 16,48 --seeds 1-32 40:1152+512:1400   # mix1.csv
   python3 scripts/throughput_sweep.py --widths 16,48 --seeds 1-32 --comb 12 40:1152+512:1400  # mix2.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 1-32 --carriers 4 --comb 12 \
       40:1256+512:1528+1024:2184+2016:3192                         # mix3_16.csv, mix3_48.csv at 48
   (the same without --comb)                                        # mix4_16.csv, mix4_48.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 1-32 1024:2184+6144:6904  # mix5_16.csv, mix5_48.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 1-32 --carriers 3 --comb 12 \
       2048:3784+4096:5672                                          # mix6_16.csv, mix6_48.csv

The mixes at width 48 take E_min + 480 of that width. The earlier sweeps of this record are
``w16_steps.csv`` and ``w48_steps.csv`` (the first two commands above), with
``throughput_claim.csv``. Every run that two tables share gave the same figure. Every bench
passed but for the covers that a case leaves empty and the figure of equal E in the mixes.
``scripts/throughput_bound.py`` then printed::

   python3 scripts/throughput_bound.py --width 16 --margin 0.002 \
       --emin 40:776,512:1048,1024:1704,2016:2712,2048:3304,4096:5192,6144:6424 \
       runs/throughput/w16_*.csv runs/throughput_claim.csv
       K  E_min  runs    E   least   at E, seed  bound  longest
      40    776   392   34  0.9990    776,   54  0.997       91
     512   1048   380   31  0.9992   1048,   13  0.997      130
    1024   1704   344   22  0.9988   2088,    3  0.996      208
    2016   2712   500   61  0.9980   5096,   25  0.996      335
    2048   3304   468   53  0.9964   5728,   17  0.994      439
    4096   5192   504   62  0.9962   7184,   28  0.994      650
    6144   6424   480   56  0.9943   6424,   60  0.992      823

   python3 scripts/throughput_bound.py --width 48 --margin 0.009 \
       --emin 40:824,512:1240,1024:2408,2016:3696,2048:3800,4096:7096,6144:9512 \
       runs/throughput/w48_*.csv runs/throughput_claim.csv runs/throughput/mix*.csv
       K  E_min  runs    E   least   at E, seed  bound  longest
      40    824   380   31  0.9992    824,   14  0.990       97
     512   1240   344   22  0.9983   1240,    5  0.989      155
    1024   2408   308   13  0.9979   2592,   10  0.988      297
    2016   3696   356   25  0.9966   5376,   21  0.987      517
    2048   3800   360   26  0.9887   3800,   33  0.979      673
    4096   7096   364   27  0.9905   9272,    5  0.981      963
    6144   9512   424   42  0.9863   9512,   17  0.977     1418
   mix 1024:2888+6144:9992: 32 runs, 0.7786 (seed 5) to 0.9708, longest load 1268
   mix 2048:4280+4096:7576 carriers 3 comb 12: 32 runs, 0.9489 (seed 24) to 0.9942, longest load 941
   mix 40:1152+512:1400: 32 runs, 0.9694 (seed 12) to 0.9850, longest load 155
   mix 40:1152+512:1400 carriers 2 comb 12: 32 runs, 0.9694 (seed 12) to 0.9850, longest load 155
   mix 40:1304+512:1720+1024:2888+2016:4176 carriers 4 comb 12: 32 runs, 0.9177 (seed 21) to 0.9877, longest load 477
   mix 40:1304+512:1720+1024:2888+2016:4176 carriers 4 comb none: 32 runs, 0.9533 (seed 15) to 0.9877, longest load 477

At width 16 the mixes read 0.9694 to 0.9869 (mix1 and mix2, equal), 0.8033 to 0.9286 (mix5),
0.9469 to 0.9777 (mix6), 0.9423 to 0.9650 (mix4) and 0.9164 to 0.9650 (mix3). The least of the
four-seed steps fell by at most 0.0006 at width 16 (K = 40: 0.9996 to 0.9990) and by up to
0.0044 at width 48 (K = 2048: 0.9931 to 0.9887), so the margins are 0.002 and 0.009, twice
that rounded up. At width 16 no E that ran with 32 seeds or more read 1.0000 on every seed; the
four-seed sweep's "least E with 1.0000 on every seed" (800, 1,176 and 2,208 at K = 40, 512 and
2016) did not hold with more seeds. The specification now gives the least and the bound. Given a table whose figure does not
parse, ``scripts/throughput_bound.py`` prints a MISS line and exits 1 (tried once).

More cases of two mixes
-----------------------

With E not all equal the figure spreads far from case to case, so the least of 32 cases is no
floor. At commit ``0e73ce7`` (``rtl/`` as ``153f2e8``) two mixes ran with more seeds, each
command with ``-j 3`` or ``-j 4`` and an ``--out`` folder of its own::

   python3 scripts/throughput_sweep.py --widths 16 --seeds 33-98 --comb 12 40:1152+512:1400  # mix2_seeds_33-98.csv
   python3 scripts/throughput_sweep.py --widths 16 --seeds 33-48 1024:2184+6144:6904         # mix5_16_seeds_33-48.csv
   python3 scripts/throughput_sweep.py --widths 48 --seeds 33-48 1024:2888+6144:9992         # mix5_48_seeds_33-48.csv

Every bench's one error was the expected one, that the case has no phase with equal E.
``scripts/throughput_bound.py`` with the same arguments as above then printed, for the mixes::

   width 16:
   mix 1024:2184+6144:6904: 48 runs, 0.8033 (seed 29) to 0.9286, longest load 767
   mix 40:1152+512:1400 carriers 2 comb 12: 98 runs, 0.9684 (seed 73) to 0.9869, longest load 130
   width 48:
   mix 1024:2888+6144:9992: 48 runs, 0.7786 (seed 5) to 0.9708, longest load 1268

The least of the mix with the comb fell from 0.9694 to 0.9684 with 66 more cases, 0.0014 above
the 0.967 that the specification had given for it as the least seen less a margin. The mix of K
= 1024 and 6144 kept its least. A case that was not run can read lower still. The specification's table now gives each mix's least and greatest
with the count of cases and says that no figure is a bound with E not all equal; the bench
prints the mixed phase of ``test=workload`` with no bound.

Not run or not checked
----------------------

* The table's both-slots L_ingest came from scratch runs at points that were not logged. The
  script does not give those values again. Over the sweep it sees longer loads in six of the seven
  rows at width 16 (table above), so the E_min that the table derives from them is low.
* Scratch runs with 28,000 cycles of warm-up, a mixed case with the two sizes in turn instead
  of at random (0.9111) and the mixed case with the comb every 12 REs (the same figures as
  without it) used options that the script does not have. The specification cites none of them,
  and they were not run again.
* Width 32 was not run, and seeds beyond 64 at E_min, 98 for the two-carrier mix with the comb,
  48 for the mix of K = 1024 and 6144 and 32 elsewhere were not run. Every case of the sweep has
  a symbol length of 1,200 REs and, with a comb, offset 3c on carrier c; other symbol lengths and
  offsets were not run. Every run used ``+verilator+seed+1``. The scratch runs
  used Verilator's default seed and gave the same figures.
* The mends were not synthesized or timed. Their flop counts are estimates from the entry width.
* Power and IR drop with the new workload's activity were analysed in release run ``r11``.
* The scratch sweep's CSV (about 450 kB) is not committed; the script's own sweeps are, in
  ``runs/throughput``.
