ECO review: modulation code in the output tag
=============================================

Release 1.2 puts the modulation code of each data RE into tag bits [11:10] of the east output
(``m_axis_tdata[43:42]``), sets them to 0 on a reference RE and leaves tag bits [15:12] at 0.
The code is the label's own bits [9:8], which the level stage already uses for the mapping. From
there the two bits follow the RE through ``level_tag``, ``amplitude_tag``, the spare and output
registers of ``rmm_readout``, the 16 FIFO entries and the east output register, under the same
enables as I and Q.

The change was read against the Vryburg-RMM specification (Readout, Output FIFO, Reset structure,
A reset of one domain alone) and the Vryburg-RMM interface (East output, Resets), together with
the plan in Functional ECO: modulation code in the output tag, its two patches and its three
mutants. On the patched copy built by ``bash eco/make_src.sh build/eco/review_src`` these ran:

* the bench through the sign-off command, with ``--only design,bench`` on a copy of
  ``signoff/rmm_eco.toml`` whose design and SRAM models point at the copy (logs in
  ``build/signoff/eco_review``);
* ``eco/mutant_check.sh``, which builds its own copies with every patch in;
* ``tb/switch_check.py`` inside the copy, because the new review patch changes the bench that it
  builds (pass, longest switch 9 core cycles against 10);
* the same bench with a counting module bound in, which counts the codes at each register on
  the tag path. It reaches inside the design, which the bench must not do, so it served this
  review only and is not kept.

Synthesis, OpenROAD, equivalence and gate-level simulation did not run for the review. They
ran later on the ECO's layout (run records ``r6`` and ``r7``), which finding 9 cites.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 22 9 35 30

   * - #
     - Case
     - Verdict
     - Resolution
     - Run and result
   * - 1
     - A reference RE between data REs of two modulations of one carrier
     - new test
     - No case held one, because the comb missed both modulation changes of the ``host`` case.
       The RE's pending label is the first of the next block, so this is where a lost mask
       would show the new block's code. ``eco/patches/30_review_reference_between_modulations.patch``
       gives carrier 0's last 256QAM block in ``host`` an E of 2408 instead of 2400, which puts
       a comb position in front of its first 16QAM RE. It also adds the bench kind
       ``reference_change``, counted like the other kinds, so a run whose case holds one and
       never checks it fails. The patch table of the ECO plan needs a row for it.
     - ``test=host``: ``cover tag_reference_change 1, 1 in the case``, BENCH PASS. All 12
       runs pass with the patch in, and ``eco/mutant_check.sh`` passes
   * - 2
     - The interface's East output table still gives tag bits [15:10] as 0, and the
       specification's Tag and output order does not name the code
     - defect
     - For release 1.2 the table gets [11:10] as the modulation code of a data RE (0 on a
       reference RE) and [15:12] as 0, and Tag and output order names the code. The ECO plan
       keeps ``doc/`` out of the frozen tree, so both can change with the release.
     - None, documents only. Done with release 1.2: the interface's East output table and the
       specification's Tag and output order give the code and the release it came with
   * - 3
     - FIFO storage: a new bit lost or stuck in one of the 16 entries, or written and read
       under different indices
     - covered
     - Each entry is 49 bits, written whole under one push and read whole under one load. The
       Gray pointers and the full and empty tests do not change.
     - ``tag_modulation_check`` on every RE of all 12 runs, pass. The counting module saw
       every entry read with both values of bit 10 and of bit 11 in 10 runs (``test=drift``
       and ``test=qpsk_grid`` carry one code only)
   * - 4
     - Output register, spare entry, level and product registers with the FIFO full and
       ``m_axis_tready`` low
     - covered
     - ``level_tag`` and ``amplitude_tag`` load on ``flow`` like I and Q. The spare entry and
       ``fifo_wr_data`` take the whole 49-bit word.
     - ``test=backpressure``: the spare entry took 120, 84, 472 and 1,511 REs of codes 0 to 3
       and returned every one, and east beats were held with each code. ``east_hold_check``
       keeps ``m_axis_tdata`` stable, new bits included. Pass
   * - 5
     - ``rst_core_n`` alone, with the FIFO full and in each phase of a transfer
     - covered
     - The core reset does not touch the FIFO, so queued REs leave with the tags written before
       it. REs in the readout registers are dropped whole with their valid bits, as the
       specification allows.
     - ``test=reset_core``: 173 REs of codes 0 and 3 left the FIFO during core resets, and
       the first RE after each of 14 releases was a 256QAM RE. All were checked. Pass, and
       ``test=reset_all`` (24 phases, all resets together) passes
   * - 6
     - ``rst_mod_n`` alone, in mid-traffic and in each phase of a transfer
     - covered
     - The write side reports full, so the readout holds its RE, tag included, in
       ``fifo_wr_data`` and the spare entry until the write side leaves reset.
     - ``test=reset_mod``: REs of codes 0, 1 and 3 were held through a reset, and the first
       REs after the releases carried codes 0, 1 and 3. Loss within 17 REs a reset. Pass
   * - 7
     - A carrier reconfigured between blocks
     - covered
     - The code travels in each label from the grid writer, so a CONFIGURE never changes the
       tag of a label already written (the scale, unlike the code, is read at fetch). The
       bench works the code out from the beats and the CONFIGURE commands, not from the model.
     - ``test=host`` (busy update from 256QAM to 16QAM at the next first block, idle update
       from 64QAM to QPSK) and ``test=short`` (every carrier runs QPSK, 16QAM and 256QAM in
       turn). Pass
   * - 8
     - Code bits swapped, reference RE not masked, reserved bit set
     - covered
     - 64QAM (code 2) never passes through a reset, since the reset runs share a case of codes
       0, 1 and 3. Each bit still takes both values there, and after the level stage each bit
       has its own flops, so no case is added.
     - ``eco/mutant_check.sh``: caught by the tag check in 8, 10 and 11 of 12 runs, clean copy
       passes
   * - 9
     - The layout. The 42 new registers and 195 cone cells are placed and connected by script,
       so a wrong edge net or clock leaf would drop a bit in the netlist alone. The two new
       ``m_axis_tdata`` flops also load the ``m_axis_tready`` load enable (532 ps inside the
       block) and drive two more east outputs (482 ps)
     - covered
     - The ECO's sign-off configuration checks equivalence with the patched synthesis, runs
       the 12 bench runs on the final netlist and times the port budgets. The specification's
       budget for the load enable already counts all 49 data flops.
     - Runs ``r6`` and ``r7``: equiv against the patched synthesis, gate-level simulation on the
       final netlist and slack in both modes at SS, TT and FF pass in the sign-off of
       ``signoff/rmm_eco.toml``; in the first attempt's layout ``m_axis_tdata[43:42]`` had 302 and
       311 ps of setup slack at the port. Closed

Bench on the patched copy
-------------------------

Every run printed ``BENCH PASS`` with no error line, and the sign-off command reported
``PASS bench 17 of 17 items passed``. Tag checks are the REs checked on bits [15:10]. A replayed
case is counted each time it runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Tag checks
     - QPSK
     - 16QAM
     - 64QAM
     - 256QAM
     - Reference
   * - ``workload``
     - 19,364
     - 0
     - 0
     - 0
     - 17,750
     - 1,614
   * - ``short``
     - 150,480
     - 73,656
     - 35,574
     - 0
     - 19,536
     - 21,714
   * - ``long``
     - 15,718
     - 0
     - 0
     - 9,301
     - 4,642
     - 1,775
   * - ``switch``
     - 326
     - 0
     - 0
     - 0
     - 272
     - 54
   * - ``drift``
     - 10,806
     - 0
     - 0
     - 0
     - 10,806
     - 0
   * - ``backpressure``
     - 4,683
     - 0
     - 184
     - 985
     - 3,256
     - 258
   * - ``host``
     - 7,965
     - 1,501
     - 1,250
     - 1,001
     - 2,401
     - 1,812
   * - ``qpsk_grid``
     - 50,200
     - 46,480
     - 0
     - 0
     - 0
     - 3,720
   * - ``reset_core``
     - 3,156
     - 1,360
     - 500
     - 0
     - 877
     - 419
   * - ``reset_mod``
     - 6,352
     - 3,539
     - 849
     - 0
     - 1,280
     - 684
   * - ``reset_ahb``
     - 4,380
     - 2,400
     - 600
     - 0
     - 900
     - 480
   * - ``reset_all``
     - 2,253
     - 1,200
     - 300
     - 0
     - 510
     - 243
