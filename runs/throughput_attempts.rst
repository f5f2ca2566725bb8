Throughput attempts on the workload
===================================

The goal ``bench_data_re_per_cycle`` of at least 1.0 read 0.9975 in ``test=workload`` on
commit ``e7e3aa5`` (sign-off run with ``--only bench``). We traced the run, tried three kinds
of change against the cause and adopted the one that reaches 1.0 without adding flops. The
workload, the testbench and the limits were not changed.

Cause
-----

We bound a probe into ``rmm`` in a scratch build of the same testbench (not committed) that
prints slot ends, offers taken, region releases, descriptors and the ingest's state. The
window of ``test=workload`` loses exactly one stretch. The probe counts cycles from time zero,
about 50 ahead of the core counter that the window line reads::

   window 1298 to 7288 core cycles, 5975 data REs
   2659  slot A ends, takes the block in region 2, region 0 returned
   2664  ingest takes the first beat of the next block into region 0
   2739  load done, flush starts
   2854  slot B ends, no offer
   2873  flush and drain done
   2881  descriptor posted
   2884  slot B takes the block

Slot B idles for 30 cycles, 15 turns, which are the 15 missing REs (the specification estimates
about 22). The region turnaround was 222 cycles here, against the 149 cycles that the
specification derives at K = 1024 from the ingest's own bench. The difference is bank
contention. The reader requested both words of its window in every turn, so each slot held two
of the four banks in every one of its cycles, and a bank stays in a slot's pair for two words
(about 32 cycles). Where both slots hold one bank, the ingest's two-entry queue for it fills,
the packer stops, and the drain waits for the last word of that bank. Over the 17 block loads of
the run the turnaround ranged from 151 to 307 cycles (mean 213), and flush plus drain from 79 to
212 cycles, against 75 with the reader idle.

Attempts
--------

All figures are from ``test=workload`` with ``+verilator+seed+1``, the sign-off run's seed.
Turnaround is slot end to descriptor posted, over the 17 loads of the run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 18 28

   * - Change
     - Figure
     - Data REs in 5,990 cycles
     - Turnaround (cycles)
     - Cost
   * - None (commit ``e7e3aa5``)
     - 0.9975
     - 5,975
     - 151 to 307, mean 213
     -
   * - Region returned at the last turn instead of four cycles later
     - 0.9975
     - 5,975
     - 149 to 307, mean 208
     - none
   * - Ingest bank queues of 4 entries
     - 0.9998
     - 5,989
     - 149 to 204, mean 174
     - about 600 flops
   * - Ingest bank queues of 8 entries
     - 1.0000
     - 5,990
     - 150 to 175, mean 162
     - about 1,800 flops
   * - Second word read only when the window reaches it (adopted)
     - 1.0000
     - 5,990
     - 149 to 211, mean 170
     - no flops, 10 cells
   * - The last change with 4-entry queues
     - 1.0000
     - 5,990
     - 148 to 175, mean 156
     - about 600 flops

* Returning the region at the last turn saves three cycles where slot B waited 30, so it
  changes nothing in the window. It is not adopted.
* Deeper queues let the packer run on past a bank that both slots hold. Four entries still
  leave slot B one turn short. Eight reach 1.0 at the price of six more entries of about 75 bits
  (row, word and flags) in each of the four queues. The queue costs are counted from the entry
  width, not synthesized.
* With a window of 16 positions the second word holds part of the window only when
  p mod 64 is 49 or more, which is 15 of every 64 positions. The reader now requests it only
  then, so a slot holds one bank in most turns and the ingest finds a free bank far more often.
  The words that are not read lie beyond the window, and the compactor never selects them.
  Flops and cells are from a generic Yosys synthesis of ``rmm_reader`` alone at width 16
  (11,787 cells before, 11,797 after, 1,129 flops in both).
* Running the systematic and parity packers side by side, which the specification gives as
  about 32 cycles off the flush, was not built. With the reader idle the flush and drain take
  75 cycles, so the contention, which added up to 137, was the larger term.

Adopted change
--------------

``rmm_reader`` gates the bank request of the window's second word with the condition that the
window crosses into it. We ran the sign-off command on the change twice, on its first base and
again on ``753102a``, which had meanwhile changed the readout and the carrier table:

.. list-table::
   :header-rows: 1

   * - Check
     - ``e7e3aa5`` with the change
     - ``753102a`` with the change
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, ``FIGURE data_re_per_cycle 1.0000``
     - 16 of 16, ``FIGURE data_re_per_cycle 1.0000``
   * - coverage
     - 99.7% of lines, 99.6% of branches
     - 99.7% of lines, 99.6% of branches
   * - mutants
     - 27 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30 over all modules, 18 of 20 in control logic
   * - lock
     - not applicable in a separate worktree
     - ``signoff lock`` passes in the checkout

The survivors of both mutant runs lie outside the changed lines (the ingest's POST state, the
grid writer's open-word flag, a bank queue's merge-read search, the scrambler's held block end
and, in the first run, the reader's first-turn counter). The window reads 5,990 data REs in
5,990 core cycles. In the scratch build the figure stays at 1.0000 with ``+verilator+seed+2``,
``3`` and ``7``. The old RTL reads 0.9975 with seeds 2 and 3 (7 was not run).

Open points
-----------

* The margin is small. At the coincidence above, the descriptor is now posted 11 cycles
  before slot B ends (cycles 2845 and 2856). A workload whose slots end closer together can
  still lose turns. The 4-entry queues raise the margin (worst turnaround 175 cycles) and are
  the next step if that is needed.
* The specification's turnaround of 149 cycles at K = 1024, and its least E, rest on the
  ingest with no reader interference. With both slots reading, the worst turnaround measured
  here is 211 cycles after the change (307 before), so the least E of that table is low.
* ``test=switch`` was not a target of this work. It reads 0.1235 before and after (both
  sign-off runs).
* Timing of the changed request logic was not checked. It adds a 6-bit compare of the slot's
  position to the logic in front of the ``cb_rd_req`` registers.
* The specification's section on the ingest load latency still gives the old loss and
  0.9975, and the pending list still holds the goal's row. Both are to be brought in line
  with this change.
