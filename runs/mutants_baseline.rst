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
