Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each worked concrete cases through it and reported faults that they could show. The first table
holds the findings of that review, the second the cases of a later reading. Each row names the
bench run, assertion or flow run that covers the fix. Bench runs are named by their plusargs
(``test=NAME``) in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 34 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Macro row overruns the keep-out when the context SRAM stands west of it
     - blocker
     - Context SRAM directly south of the keep-out with its own pin channel, order:
       circular-buffer pair, reader room, grid pair, channel, context SRAM, grid pair
     - Floorplan stage and the CI floorplan check (macros legal, clear of the keep-out,
       orientation, channels)
   * - 2
     - Registered ``m_axis_tready`` halves the east rate or repeats a beat
     - blocker
     - ``m_axis_tready`` drives the output register's load enable, the FIFO pops when it loads
     - ``test=backpressure`` (random ready, each beat exactly once), ``test=workload``
       (ready high, one beat per ``clk_mod`` cycle), m_axis handshake assertion
   * - 3
     - A reset of one domain leaves the FIFO and the host handshake half reset
     - blocker
     - Either FIFO reset holds both halves, write side released after the read side. Core
       reset seen on ``hclk`` gives ERROR on commands and holds both handshake sides
     - ``test=reset_core``, ``test=reset_mod``, ``test=reset_ahb``, ``test=reset_all``
   * - 4
     - A handshake completes on the first edge of a reset
     - major
     - ``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with the asynchronously asserted
       synchronizer outputs
     - Assertion "no handshake in reset" with its cover, in every run
   * - 5
     - A synchronizer on ``hresetn`` drops the first transfer after release
     - major
     - ``hresetn`` is timed as an ``hclk`` input, with no synchronizer
     - ``test=reset_ahb``, access in the first ``hclk`` cycle after release
   * - 6
     - Odd R splices a stale half word at the wrap
     - major
     - The ingest writes the first 64 bits again after bit N_cb
     - ``test=long`` (K = 6144, R = 193) and ``test=short`` at every rv with E above N_cb,
       wrap assertion with its cover
   * - 7
     - One shadow register for two slots loses turns when switches coincide
     - major
     - A prefetch pool that either slot takes from, reads ahead of writes
     - Switch check (``tb/switch_check.py``) on ``test=drift``, ``test=workload`` and
       ``test=backpressure``: assertion ``switch_turn_check`` (a slot with a ready offer at
       its last turn has the new block's first bits at the reader output 8 cycles later) with
       its counted cover ``switch_turn_cover``, and the figure ``switch_latency_cycles``
       (9 core cycles against 10). The review's case at K = 40, E = 64 and 72 lies far below
       the least E of 776 bits, so ``test=switch`` only prints its rate (0.12 data RE per
       cycle) with no goal
   * - 8
     - Stale context when one carrier's next block is prefetched before its write-back
     - major
     - A carrier is held by one slot at most, a kept carrier takes only the block fields, a
       carrier is not offered again before its write-back
     - ``test=backpressure``, which sends the unequal case (consecutive blocks of one carrier beside a second carrier)
   * - 9
     - Grid smaller than a block deadlocks with a fixed carrier order
     - blocker
     - The readout serves any segment that holds a full word or a block's last labels
     - ``test=qpsk_grid``, run to completion under the watchdog
   * - 10
     - Read-modify-writes in series for R below 64
     - major
     - For R below 64 the whole block stays in the accumulators and each word is written
       once
     - ``test=short`` and ``test=workload``, load latency derived in the specification
   * - 11
     - Throughput figure counted over busy cycles only
     - major
     - Two free-running counters captured by one snapshot command
     - ``test=workload`` prints ``FIGURE data_re_per_cycle``, the least over its phases with
       equal E. It reads 0.9970 against the goal of 1.0 at commit ``938abd3`` (K = 6144,
       E = 6,424), a miss that stands in the pending list (run record ``throughput_claim``)
   * - 12
     - Host update and slot write-back overwrite each other in the context SRAM
     - major
     - Carrier configuration is held in its own table, the sequencer is the only writer of
       the context SRAM
     - ``test=host``
   * - 13
     - A scheduled offset made of cell delay halves at FF
     - major
     - The schedule gives each group's offset at SS and at FF
     - ``make clock_schedule`` on the final layout, at SS and FF (runs ``full_w16`` and ``r3``;
       in run ``r3`` one SRAM is 16.2 ps off plan at FF, listed)
   * - 14
     - Macro power counted twice in the IR analysis
     - minor
     - Locked additions of 0 and 1.9 mW on top of the Liberty's own power
     - Sign-off power and IR checks with the locked macro powers (run ``full_w16``: 79.2 mW,
       drop 1.32% on VDD and 1.18% on VSS)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 34 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset of one domain reaches running logic of the other asynchronously, and a
       core-only reset withdraws an offered east beat
     - major
     - Reset levels that cross domains are synchronized on assertion and release. The FIFO
       write side reports full while in reset, so the readout holds its beat. The east output
       register is reset only by the ``clk_mod`` reset
     - ``test=reset_mod``, ``test=reset_core``, m_axis handshake assertion
   * - 2
     - The scrambler advances 8 steps on a short last turn and runs on across transport blocks
     - major
     - The Gold state advances by the bits taken, and restarts from ``c_init`` on a block
       with the first flag, in a kept slot too
     - ``test=backpressure``, unequal case (64QAM, E = 4710 over three blocks)
   * - 3
     - No interface supplies each block's E
     - major
     - E and rv travel in TUSER with each block, through the descriptor to the slot
     - Every bench case sends its own E per block
   * - 4
     - Host updates wait forever for a kept carrier, or apply inside a codeword
     - major
     - ``c_init`` and modulation apply at the carrier's next block with the first flag,
       kept or not
     - ``test=host``
   * - 5
     - A prefetched context tied to a busy slot idles the other slot
     - major
     - Either slot takes any prefetched block
     - ``test=backpressure``, unequal case (a long block beside a short one, a third carrier arriving)
   * - 6
     - A block's last grid word is partly filled, the next block of the carrier writes into
       the same word, and the readout loses or repeats labels
     - major
     - Every block starts a new grid word. The unused labels of a block's last word are
       written as 0, with the valid bit clear, and the readout sends only valid labels
     - Assertion ``partial_check`` with its counted cover in every run (the REs of a partly
       filled last word and of the next block's first word against the model).
       ``test=backpressure`` sends carrier 0 at 64QAM in blocks of 261 and 262 labels, each
       followed by another block of the carrier

Releases 1.3 and 1.4
--------------------

The plans of the new base build (release 1.3) and of the metal-only change after it (release
1.4) were read by one reader who had the requirements, the signed-off block and the two plans.
Findings 17 and 18 concern release 1.4 and are listed with it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 34 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Spares and revision ties exist before global route, where the tie repair replaces each
       tie by new ones beside its loads, and stops on a dont_touch load
     - serious
     - The revision ties, their partners, the spares' ties and their nets are dont_touch and
       held in place, and the tie repair skips a dont_touch tie. Every spare input is on its
       cluster's own tie, so no synthesis tie has a dont_touch load. The stitch's removal of
       idle ties skips dont_touch ones
     - ``make spare_check`` on the global-route and final databases (in ``make own_checks``),
       and the fault ``revision_tie_replaced``, which the check must catch
   * - 16
     - A spare flop with its clock pin tied is an unclocked register, and spare scan flops would
       be stitched or counted off the chains
     - serious
     - Spare flops are plain ``DFFHQNx1`` with D tied low, clocked from their area's running
       clock, sinks of the tree. The stitch takes only ``SDFHx1``
     - The early sign-off run on the stitched database (constrained, exceptions, sdc) and the
       floorplan and scan target check, which counts the spare flops and their clocks
   * - 19
     - The context SRAM's capture registers lie up to 42 um inside its pin channel, farther
       than 30 um from any cluster outside it
     - minor
     - Clusters are seeded at registers, so those registers get clusters among them in the
       channel's rows
     - The spare stage's report of the farthest register of each domain from a cluster

The built spare stage and the release 1.3 flow were then read again with only the
requirements, the specification and the plan of the change as input, looking for what a later
metal-only fix would trip on. That reading took in the trial run's spare, tree and grid
databases and ran none of the later stages.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 34 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - ``clk_core`` registers counted the ``hclk`` and ``clk_mod`` clusters, so 343 of them had
       no ``clk_core`` spare flop within 30 um (worst ``cmd_result[59]``, 44.2 um)
     - serious
     - Every domain counts only the clusters on its own clock, in seeding and in the report
     - The spare stage, which fails on a register beyond 30 um of a cluster of its clock
   * - 21
     - The spare check read the expected byte from the checkout's RTL and held every spare to
       its unused state, so it would fail on any metal revision
     - serious
     - The value of a bit is taken from whichever tie of its pair drives it, against a byte
       that a metal revision names (``REVISION``), and the spares that a fix uses are named
       (``USED``) and held only to their place
     - ``make spare_check`` and the fault ``revision_tie_replaced``; on a metal revision,
       release 1.4's own checks (run ``r10``, ``REVISION=0x21`` with its four used spares) and
       the fault ``metal_revision_unchanged``
   * - 22
     - A metal-only release needs a rebuild of release 1.3 whose base layers match the made
       ones exactly, and net names follow from placement
     - serious
     - Releases are built at the pinned 8 threads, every stage up to detailed routing has
       repeated to the last digit there (``doc/flow.rst``, Repeatability), and the release
       record keeps the hashes of the final DEF and of ``spares.tsv``
     - Run ``r9``'s record and ``eco/base.sha256``, which ``make metal_release`` checks before
       it copies its start (run ``r10``); release 1.3's final DEF came out byte for byte the
       same in ``r9`` and in r8's folder
   * - 23
     - The tree builder hung a cluster's flops on up to three leaves, about 19 ps apart at
       hold, which a metal-only fix cannot buffer
     - minor
     - The tree stage puts each cluster's flops on the leaf of its first flop
     - The tree stage's count of moved spare flops, and the clock schedule with the spare flops
       among the sinks
   * - 24
     - The ``clk_mod`` reset synchronizer on the north edge seeded a cluster 130 um from the
       FIFO and output stage, on the synchronizer's far branch
     - minor
     - Reset synchronizers seed no cluster, and their distance is reported apart
     - The spare stage's report
   * - 25
     - The metal-only procedure of release 1.4 is not written, and the ECO stage routes on M2
       to M7. Every spare and revision net is dont_touch, which ODB enforces on each edit
     - minor
     - Release 1.4's ECO takes dont_touch off the cells and nets it rewires, routes those nets
       alone with the other wires held, and its [frozen] table keeps the layers it did not
       change
     - Release 1.4's ECO run ``r10``: sign-off's frozen check (``layers``) and its
       ``nets_rerouted`` figure
   * - 26
     - The spare stage enforced none of its targets, seeded from a cell's corner but reported
       from its centre, and the spare check compared no place
     - minor
     - The stage fails on a register beyond reach or a cluster spread over 5 um, seeds from
       centres, and writes every spare's place, which the check compares together with the
       FIRM status
     - The spare stage, and ``make spare_check`` on the global-route and final databases
   * - 27
     - Nothing at gate level shows that a fix built from resetless spare flops is known after
       reset, and a patch that writes the synchronizer with a reset fails equivalence
     - minor
     - For release 1.4: the patch writes the synchronizer without a reset, as the existing
       core-running synchronizer is, and the four-state run reads STATUS after each reset
     - Release 1.4's four-state run and sign-off's equiv check (run ``r10``)
   * - 28
     - The grid comment named the wrong pitch and gave an unmeasured drop
     - minor
     - The comment gives the 0.54 um rail pitch and leaves the drop to sign-off's IR check
     - Sign-off's ir, grid and drc checks on release 1.3's run ``r9`` (IR 1.46% on VDD)
   * - 29
     - This table's row 15 claimed that the tie repair skips a tie with a dont_touch load
     - minor
     - The row states what is relied on: the repair skips a dont_touch tie, and no synthesis
       tie has a dont_touch load
     - ``make spare_check`` on the global-route database

Release 1.4
-----------

Findings 17 and 18 come from the reading of the plans of releases 1.3 and 1.4 above. The
metal-only change was then read again with only the requirements, the specification, the plan
of the change and its RTL patch as input, looking for a wrong value or an unknown on STATUS[4],
a spare that cannot reach, and a timing or crossing fault. That reading ran only queries of the
trial run's routed database. It found no wrong value or unknown on STATUS[4] in the plan's
logic, and rows 30 to 35 hold its findings. The run named in the last column of rows
31 to 34 is release 1.4's ECO run ``r10`` (``runs/r10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 34 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - ``rst_core_n`` falls shortly before an ``hclk`` edge: STATUS[0]'s synchronizer takes the
       pin while the framing flag clears only at the next ``clk_core`` edge, so a bare
       synchronizer shows bits 0 and 4 set together in about a fifth of reset phases
     - serious
     - STATUS[4] is the synchronizer's output gated with the core's running state as ``hclk``
       sees it, one more gate from the host cluster
     - The ECO bench's live check (``test=reset_core``: the core reset at random phases with the
       flag set, ``reset_race`` reads) and the mutant ``framing_running_gate_dropped``
   * - 18
     - The four-state run samples six control outputs and not ``ahb_rdata``, and the gate-level
       run starts from random values, so nothing sees an unknown from resetless spare flops. A
       synchronizer written with a reset fails equivalence against the resetless spares
     - minor
     - The patch writes the synchronizer without a reset, as the core-running synchronizer is,
       and the four-state run of the patched copy reads STATUS after each reset
     - The copy's four-state run (``STATUS after <reset>`` lines) and sign-off's equiv check on
       the ECO's layout
   * - 30
     - The RTL patch alone leaves the bench expecting ID 0x524D4D20 and reading STATUS bits 0
       to 3 only, so the new logic is untested and every ID check fails
     - serious
     - The bench patch expects 0x524D4D21 and judges STATUS[4] in every STATUS read against the
       bench's own copy of the flag, and the four-state patch checks every STATUS read
     - ``make metal_mutants``: five mutants of the new logic, each caught by its own error line
   * - 31
     - The spare cluster's low net and the revision ties are dont_touch, which ODB enforces on
       each edit, and the spare check wants them dont_touch. The old wires of a net whose pins
       change would still reach the moved pins
     - major
     - The stage takes dont_touch off each cell and net that it rewires for the edit and puts it
       back on the low net and the revision pair. Every net whose pins change loses its wires
       and is routed again, and the spares used are listed for the spare check
     - ``scripts/spare_check.tcl`` with ``REVISION=0x21`` and the used spares, and sign-off's
       routing, LVS and DRC checks
   * - 32
     - A detailed route on the routed database also moves neighbours and clock trunks, so the
       [frozen] wires of V4 to M9 would change
     - major
     - The changed nets are routed in a scratch database in which every other net is held as
       special wiring, and their wires are copied back
     - Sign-off's frozen check (``layers``) and its ``nets_rerouted`` figure
   * - 33
     - The plan's cell and net names come from a trial run made before the last flow commits of
       release 1.3
     - major
     - The stage checks every connection that it changes against the one that it expects on
       the start database, prints what it found, and stops on any difference
     - The ECO stage on release 1.3's final database, and sign-off's equiv check
   * - 34
     - The first spare flop holds the inverse of the RTL's first synchronizer stage, since its
       data comes from the source flop's QN
     - minor
     - None in the layout, since no inverter can go ahead of the first stage without logic in
       the crossing. Equivalence must match the flop with its inverse
     - Sign-off's equiv check on the ECO's layout
   * - 35
     - ``hresetn`` alone leaves STATUS[4] set while it clears STATUS[3], STATUS[4] can fall one
       ``hclk`` cycle before STATUS[0] rises, and cluster ``spare_00`` gives up its only OR2 and
       OAI22
     - minor
     - The interface notes (sections Register map and Resets) say so, and the specification
       names the spares used and the inverter left open
     - The ECO bench (``test=reset_ahb``: the flag kept through ``hresetn``, ``kept`` reads)
