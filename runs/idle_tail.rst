REs of a carrier that leave after STATUS reads it idle
======================================================

The interface notes counted at most 17 REs of a carrier that could still leave the east port
once STATUS reads it idle (16 in the FIFO and 1 in the output register). The readout's
carriers-inside vector, which feeds the carrier table's data bit, covers the fetch pipeline,
the word ring and the saved position, and drops the carrier once its last word has left the
current word register. Five registers past that point are not counted: the RE, level and
product stages, the output register ahead of the FIFO and its spare entry. With the east port
held, an idle carrier can therefore still have 22 REs to leave. This count was read from
``rtl/rmm_readout.sv``; the case of a K = 120 block stalled on the east port was not run here.

Each RE past the word register already carries its position, comb and scale, so a CONFIGURE
after the idle report changes none of them. The design stays as it is. The interface notes
(section Register map, STATUS results and the table of when configuration takes effect) now
give the 22 REs, and the bench's STATUS check in ``test=short`` (``check_state``) allows 22
instead of 17 before it requires the data bit.

Check on a bad design
---------------------

Two mutants of the data bit ran through the mutant check, once with the bench at the new bound
(``MUTANT_DIR=runs/idle_tail bash scripts/mutant_check.sh build/idle_tail``, 4 jobs) and once
with the bench of ``acce3de`` at 17 (8 jobs). Both runs printed the same lines::

   mutant_check: clean copy, 12 of 12 runs pass
   mutant_check: data_grid_readout_dropped, test=short: 20 tail check errors, 0 whole-word errors
       ERROR at 4582.310 ns: carrier 1 has 32 REs to come but STATUS gave 1000 for idle, loading, data, active
   mutant_check: data_grid_readout_dropped caught by the tail check in 1 of 12 runs
   mutant_check: data_readout_dropped survives the tail check (runs failed: none)
   mutant_check: FAIL

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bound 17 (before)
     - Bound 22 (after)
   * - ``data_grid_readout_dropped`` (data bit sees neither segment nor readout)
     - caught in ``test=short``, 20 errors, each at 32 REs to come
     - caught in ``test=short``, 20 errors, each at 32 REs to come
   * - ``data_readout_dropped`` (data bit leaves out the readout's word buffer)
     - survives all 12 runs
     - survives all 12 runs

What stays open
---------------

The readout's term of the data bit is not seen by any bench run. No run reads STATUS while a
carrier's last words are in the word ring with its segment empty, so dropping the term changes
no checked value. A test that reaches that state was not written. The two mutants are kept in
``runs/idle_tail`` and are not part of ``make mutant_check``, which would fail on the survivor.
The sign-off command's own mutant check and the mutant check of ``tests/mutants`` passed on the
changed bench (``make bench``, ``make mutant_check``, 8 threads).
