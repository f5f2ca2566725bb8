Mutant baseline on the RTL as Yosys reads it
============================================

The first mutant run stopped before drawing any mutant. With no mutant on, every bench run
failed on the netlist that the check builds from the RTL through Yosys, while the same runs
passed on the RTL in Verilator::

   ERROR mutants      0 of 1 items passed, 118 s
           error run: with no mutant on, run test=workload of rmm_tb does not pass on the RTL
           as Yosys reads it: BENCH FAIL: 21 errors in run workload

Each unit was then replaced, one at a time, by its own Yosys reading inside the otherwise
unchanged RTL. Only ``rmm_reader`` failed. A trace of its bank requests showed the second
block of ``test=short`` (region 1, rows from 0x55) read from row 0::

   RTL      RDREQ 771000 0110 00555500
   Yosys    RDREQ 771000 0110 00000000

The reader wrote ``cb_rd_row`` with two dynamic part-selects in one process, one for each
bank of the window. Yosys writes such a target as ``x[$signed(b) +: 32]`` with a negative
base, which Verilator 5.046 evaluates unshifted, while Icarus gives the bits that the language
requires. Only one bank's row then survived in simulation. Each bank's row now has its own
register with a static select (commit ``63c37b1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing on the Yosys reading
     - 0 of 11
     - 10 of 11 (switch then failed on its rate; it is now a goal)
   * - Mutants, all modules
     - not drawn
     - past the bar
   * - Mutants, control logic
     - not drawn
     - past the bar

The sign-off run on commit ``ca39dbb`` gave bench 16 of 16, coverage 99.7% of lines and
99.6% of branches (three points excluded with reasons), and both mutant bars met, with six
survivors that the bench is being extended to catch. Whether the gate netlists built before
``63c37b1`` were affected was not checked; the rewrite removes the construct either way.

Survivors
---------

Of the six survivors of that run, the bench now catches three (commit ``47b94b2``): an early
release of the core reset synchronizer (mutant 17, by the check that ``s_axis_tready`` stays
low for three ``clk_core`` edges after release), a wrong bit in the grid writer's open-word
busy flag (22, by STATUS of drained carriers, a catch that rests on this bench's timing), and a
stale comb phase in the readout (91, by east holds in the switch run). The run on that commit
gave 29 of 30 mutants over all modules and 18 of 20 in control logic. The three left cannot
be shown at a port:

* 3: the state register's POST state waits on ``desc_ready``, which is always 1 there, since
  the sequencer frees a region's table entry before the reader can return the region.
* 99: bank 2's merge-read search starting at entry 1 only swaps the order of two waiting
  merge reads, and the word written is the same.
* 110: the scrambler's held ``sc_block_last`` is read only while ``sc_valid`` is high, and
  the mutant changes it only while ``sc_valid`` is low.

Mutant 22 again
---------------

Mutant 22 survived the sign-off run of release run ``r5``. It is not the busy flag's carrier
number but its slot index: slot 0's open word of carrier 29 is compared with slot 1's carrier,
so carrier 29 reads as holding data when slot 1's last, closed word was carrier 29's and slot 0
holds a partly filled word of another carrier. The ``test=short`` catch needed that state in the
very cycle of one STATUS read, and the reader change of ``fce0e47`` moved it away (the bench of
today fails the mutant on the RTL of ``47b94b2`` and ``f920da6`` and passes it on that of
``fce0e47``). ``test=qpsk_grid`` now builds the state on purpose: a 256QAM block stalls on its
full segment in a partly filled word, confirmed by SNAPSHOT, while a block of every other
carrier passes through the other slot, and each of those carriers must then read idle; the same
is done with the slots swapped. The hand-made mutant fails ``test=qpsk_grid`` at every seed and
at core periods of 0.888889 and 0.95 ns, and the sign-off command's mutant check, run on the
bench with this change (``make bench``), left survivors 3, 99 and 110 only.
