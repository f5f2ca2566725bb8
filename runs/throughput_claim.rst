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

Not run or not checked
----------------------

* The table's both-slots L_ingest came from scratch runs at points that were not logged. The
  script does not give those values again. Over the sweep it sees longer loads in six of the seven
  rows at width 16 (table above), so the E_min that the table derives from them is low.
* Scratch runs with 28,000 cycles of warm-up, a mixed case with the two sizes in turn instead
  of at random (0.9111) and the mixed case with the comb every 12 REs (the same figures as
  without it) used options that the script does not have. The specification cites none of them,
  and they were not run again.
* Width 32 and other seeds were not run. Every run used ``+verilator+seed+1``. The scratch runs
  used Verilator's default seed and gave the same figures.
* The mends were not synthesized or timed. Their flop counts are estimates from the entry width.
* No power or IR analysis has used the new workload's activity.
* The scratch sweep's CSV (about 450 kB) is not committed.
