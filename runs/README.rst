Runs
====

Each run that decided something has a record beside this table. ``signoff.csv`` is generated:
the sign-off command writes it with ``--record`` (``make signoff SIGNOFF_ARGS=--record``), and
the ``rmm`` rows here come from the sign-off run of ``r11`` (release 1.5), the ``rmm_metal``
rows from that of ``r10`` (release 1.4), and the ``rmm_eco`` rows from that of ``r6`` (release
1.2; run ``r7`` compared its figures with them and found each equal); later sign-off runs compare their
main figures with it. Slack is setup at the slow
corner in ps. Placement figures use ideal clocks and placement parasitics. A figure that does not exist at
that stage reads none.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``trial_synthesis``
     - first unit set
     - synthesis, widths 16, 32, 48
     - none
     - none
     - none
     - none
     - none
     - 10,116 to 10,981 (macros aside)
   * - ``trial_w32_place``
     - first unit set, width 32
     - detailed placement and repair
     - -150.4
     - -146,810
     - not analysed
     - none
     - none
     - 13,206
   * - ``place_w16``
     - ``8a433ae``, width 16
     - detailed placement and repair
     - 0 (worst +6.5)
     - 0
     - not analysed
     - none
     - none
     - 15,533
   * - ``floorplan_grid``
     - ``8a433ae``, width 16
     - detailed placement and repair
     - 0 (worst +2.7)
     - 0
     - not analysed
     - none
     - none
     - 15,725
   * - ``clock_tree``
     - ``8a433ae``, width 16
     - clock trees, SRAM taps, setup and hold repair
     - 0 (worst +9.8)
     - 0
     - +4.9 (worst of SS and FF)
     - none
     - none
     - 16,617
   * - ``global_route``
     - ``8a433ae``, width 16
     - global route and repair (detailed route started, not finished)
     - 0 (worst +1.7)
     - 0
     - +4.2 (worst of SS and FF)
     - 0
     - none
     - 17,235
   * - ``route_w16``
     - ``29367c5`` (frozen), flow ``42b4e3d``, width 16
     - global and detailed route, fill, GDS, sign-off run
     - -14.6 (1 endpoint, sign-off)
     - -14.6 ps
     - -7.1 at FF (44 endpoints)
     - 0
     - 2 router markers; DRC check passes
     - 16,962 (taps and fill aside)
   * - ``full_w16``
     - ``29367c5`` (frozen), flow ``33b28b3`` (ECO stage off), width 16
     - clean checkout to GDS, sign-off run (SIGNOFF OPEN)
     - -10.9 (3 endpoints, sign-off)
     - -19.0 ps
     - -13.2 at FF (183 endpoints)
     - 0
     - 0 router markers; DRC check passes
     - 17,009 (taps and fill aside)
   * - ``throughput_attempts``
     - ``e7e3aa5`` and the reader's gated second-word read, width 16
     - bench, coverage and mutants on RTL
     - none
     - none
     - none
     - none
     - none
     - none (reader alone +10 generic cells)
   * - ``tree_clusters``
     - ``29367c5`` and ``2d59d62``, placed databases of ``full_w16`` and ``r2``
     - tree stage only, eight trials
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``route_margins``
     - ``29367c5``, databases of ``full_w16``
     - global route again and 30% of a detailed route's first pass
     - none
     - none
     - none
     - 0
     - 6,491 markers at 30% of the first pass (8,392 before)
     - none
   * - ``trial1``
     - ``29367c5`` RTL, flow ``ede5818``
     - global route and repair, no record of its own (``route_margins``)
     - +2.7 (global route)
     - 0
     - +7.9 (worst of SS and FF)
     - 0
     - none
     - none
   * - ``r1``
     - ``c576238``
     - stopped at the tree stage: a far clock gate's escaped name was escaped again
       (STA-0363, fixed in ``2d59d62``)
     - +6.0 (placement)
     - 0
     - none
     - none
     - none
     - none
   * - ``r2``
     - ``2d59d62``
     - stopped at the tap stage: delay buffers on the register trunk (``tree_clusters``,
       fixed in ``022fb22``)
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``r3``
     - ``022fb22`` (ECO stage off), width 16
     - clean checkout to GDS, sign-off run, hand-off views (release 1.0)
     - +9.4 (sign-off)
     - 0
     - -10.6 at FF (57 endpoints, both modes)
     - 0
     - 0 router markers
     - 16,255 (taps and fill aside)
   * - ``eco_confined``
     - ``29367c5``, routed database of ``full_w16``, ECO of ``b1f99f4``
     - ECO stage to 60% of its route's first pass, stopped
     - -10.9 before the ECO
     - none
     - -13.2 before the ECO
     - none
     - 4,127 markers at 60% of the first pass (1,486,958 at 30% before the fix)
     - none
   * - ``tree_gated``
     - ``022fb22``, placed database of ``r3``, flow ``bf7a53d`` and one tree change a trial
     - tree, taps and global route, six trials (two stopped); clock check on the global routes
     - +3.1 (global route, trial D)
     - 0
     - +8.0 (worst of SS and FF, trial D)
     - 0
     - none
     - none
   * - ``port_budgets``
     - ``022fb22``, tree database of ``r3``, flow ``218c1b2``
     - global route and repair, three trials for the constant nets
     - +4.1 (global route)
     - 0
     - +6.2 (worst of SS and FF, port budgets on the routes)
     - 0
     - none
     - none
   * - ``eco_r3``
     - ``022fb22``, routed database of ``r3``, ECO stage of ``2b9feff``
     - ECO edits and incremental route; first attempt stopped at pass 3, second to 0 markers
     - +9.4 after the ECO (stage's extraction)
     - 0
     - -11.0 before, +0.5 after the ECO (FF, stage's extraction)
     - none
     - 885 markers after pass 2 (first), 0 (second)
     - none
   * - ``route_memory``
     - ``022fb22``, global-route database of ``r3``, V1 cut pitch 0.54 um
     - detailed route to 40% of its first pass, stopped
     - none
     - none
     - none
     - none
     - 8,213 markers at 40% of the first pass, as in r3
     - none
   * - ``gr_combined``
     - ``022fb22``, placed database of ``r3``, flow ``441585a``
     - tree, taps and global route; clock check on the global routes passes
     - +3.1 (global route)
     - 0
     - +8.0 (worst of SS and FF)
     - 0
     - none
     - none
   * - ``route_ndr``
     - ``022fb22``, global-route database of ``r3``, clock non-default rule taken off
     - detailed route to 50% of its second pass, stopped
     - none
     - none
     - none
     - none
     - 32,690 markers after the first pass (r3 37,011)
     - none
   * - ``r4``
     - ``0fc2313`` (ECO stage on), width 16
     - clean checkout to GDS, sign-off run: SIGNOFF PASS
     - +15.3 (sign-off)
     - 0
     - +4.8 at FF (sign-off, both modes)
     - 0
     - 0 router markers; sign-off DRC passes
     - 16,311 (sign-off cell_area_um2)
   * - ``r5``
     - ``f3b1cb1`` (release 1.1), width 16
     - clean checkout to GDS, sign-off run: SIGNOFF PASS, ``make handoff`` complete
     - +15.3 (sign-off)
     - 0
     - +4.8 at FF (sign-off, both modes)
     - 0
     - 0 router markers; sign-off DRC passes
     - 16,311 (sign-off cell_area_um2)
   * - ``r6``
     - release 1.1 with the ECO patches of ``64f44a5`` (release 1.2)
     - functional ECO on r5's final database, sign-off run at ``6565f75``: SIGNOFF PASS with
       [frozen], own checks and ``make eco_handoff`` pass
     - +15.3 (sign-off)
     - 0
     - +4.2 at FF (sign-off, both modes)
     - 0
     - 0 router markers after the ECO route; sign-off DRC passes
     - 16,348 (sign-off cell_area_um2)
   * - ``r7``
     - ``13ba153`` (release 1.2)
     - one ``make eco_release`` on r5's final database from a clean checkout: SIGNOFF PASS with
       [frozen] and record, own checks and ``make eco_handoff`` pass; layout byte for byte r6's
     - +15.3 (sign-off)
     - 0
     - +4.2 at FF (sign-off, both modes)
     - 0
     - 0 router markers after the ECO route; sign-off DRC passes
     - 16,348 (sign-off cell_area_um2)
   * - ``route_trunks``
     - release 1.1's r5 databases
     - detailed route of r5's global routes, first passes, with the sparse rail cuts and with the
       tree rule at default spacing on M1 to M3
     - none
     - none
     - none
     - 0
     - 36,805 to 36,936 after the first pass
     - none
   * - ``t1``
     - ``2baf80e`` with the first spare stage and the pin placer (release 1.3 trial)
     - global route
     - -6.5 (global routes)
     - -11.1
     - +6.7
     - 0
     - none
     - 26,620 (design area at global routing)
   * - ``t2``
     - inputs of ``c9c9558`` (release 1.3 trial)
     - detailed route in 2 h 24 min at 31.8 GB, then the ECO stage
     - -15.4 (global routes); -19.5 routed before the ECO
     - -143.4 (global routes)
     - +8.0 (global routes); -5.0 at FF routed before the ECO
     - 0
     - 0 router markers after eight passes
     - 26,623 (design area at global routing)
   * - ``t14``
     - ``a8e3a87`` ECO steps on a final stand-in from ``t2`` (release 1.4 trial)
     - metal-only ECO layout, 10 nets routed on M2 to M4
     - +6.85 (flow, after the ECO)
     - none
     - +7.8 (flow); +7.9 between the synchronizer's flops at FF
     - 0
     - 0 router markers
     - unchanged (no cell added)
   * - ``r8``
     - ``185839a`` (release 1.3, first release run)
     - clean checkout to GDS, sign-off run: SIGNOFF FAIL (clocks, faults)
     - +1.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off, both modes)
     - 0
     - 0 router markers; sign-off DRC passes
     - 16,448 (sign-off cell_area_um2)
   * - ``r9``
     - ``5937356`` (release 1.3)
     - clean checkout to GDS, sign-off run: SIGNOFF PASS, ``make handoff`` complete; routed
       database byte for byte r8's
     - +1.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off, both modes)
     - 0
     - 0 router markers; sign-off DRC passes
     - 16,449 (sign-off cell_area_um2)
   * - ``r10``
     - ``0dc6627`` and ``6552a9d`` (release 1.4)
     - metal-only ECO on release 1.3's final database: SIGNOFF PASS with
       [frozen], own checks and ``make metal_handoff`` pass; 10 nets on M2 to M4
     - +1.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off, both modes)
     - 0
     - 0 router markers after the ECO's route; sign-off DRC passes
     - 16,449 (sign-off cell_area_um2; no cell added)
   * - ``r11``
     - ``153f2e8`` (layout) and ``92a9da9`` (checks), release 1.5
     - clean checkout to GDS, sign-off run: SIGNOFF OPEN (goals, the pending throughput goal),
       own checks and ``make handoff`` pass
     - +5.0 (sign-off)
     - 0
     - +6.5 at FF (sign-off, both modes)
     - 0
     - 0 router markers after the ECO's route; sign-off DRC passes
     - 16,441 (sign-off cell_area_um2)
   * - ``clock_r11``
     - ``153f2e8`` (r11's databases, read only)
     - tree stage and routed block of ``r11``, clock arrivals at SS and FF
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``throughput_claim``
     - ``de1e761``, ``8ae9b9b`` and ``0e73ce7`` (``rtl/`` as ``153f2e8``), widths 16 and 48,
       and three mends in copies
     - bench on RTL: sign-off bench and switch check at ``938abd3``, 2,568 sweep runs of two
       carriers at 256QAM (``FIGURE data_re_per_cycle`` 0.9970), then 3,976 runs with more
       seeds and 384 runs of five mixes of two to four carriers, then 98 more runs of two
       mixes (least 0.7786)
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``idle_tail``
     - ``acce3de`` (RTL) with the bench's STATUS check at 17 and at 22 REs, and two data-bit
       mutants in copies
     - mutant check on RTL, twelve bench runs a copy: the mutant without segment or readout
       term caught in ``test=short``, the one without the readout term survives
     - none
     - none
     - none
     - none
     - none
     - none
