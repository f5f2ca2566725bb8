Release run r4
==============

.. image:: r4.png
   :width: 600

The routed block of this run on the fixed 3:2 die. ``r4_clock.png`` shows the clock nets alone
and ``r4_congestion.png`` the estimated routing congestion of the global-route database. All
three are drawn by ``make picture``.

How it ran
----------

A clean clone of commit ``4650b6e`` started ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
at 15:39 in a build folder of its own, from synthesis to the project's own checks, without a
restart. At 15:55, while the tree stage ran, the clone was moved by a fast-forward to commit
``0fc2313``, which changes only the ECO stage's hold margin (``flow/eco.tcl``, from 2 to 5 ps),
a script and documents; no stage before the ECO reads those files, and the ECO stage started
long after the move. The run is therefore the run of commit ``0fc2313``. The make had read its
Makefile at the start; that file is the same in both commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 87,490 cells (the flat count that the size check reads)
   * - floorplan to detailed placement
     - 10 min
     - starting utilization 53.1% on the fixed die, setup +6.0 ps with ideal clocks
   * - clock trees and taps
     - 27 min
     - 6 channel-leaf buffers, 5 delay buffers taken out above the gates, 876 hold buffers,
       setup +9.7 ps and hold +5.0 ps
   * - global route and repair
     - 16 min
     - no overflow, 86 constant-net buffers, 485 hold buffers, setup +3.1 ps and hold +8.0 ps,
       1,048,251 um of wire
   * - detailed route
     - 3 h 31 min
     - 0 markers after eight passes, peak 42.9 GB
   * - ECO
     - 28 min
     - 2 slew buffers, 37 hold buffers, 165 nets routed again, 0 markers, peak 41.6 GB
   * - final, GDS, views
     - 11 min
     -
   * - sign-off command, clock schedule checks, own checks
     - 45 min, then 10 min
     - SIGNOFF PASS; both clock checks pass at SS and FF; own checks below

The stages up to global routing gave the figures of run ``gr_combined`` to the last digit (that
run took r3's placed database through the same tree, taps and global-route scripts), so the
placement of this run is r3's.

What changed since run ``r3``
-----------------------------

- Port budgets are read again after the parasitics in every stage that times on them (commit
  ``218c1b2``, record ``port_budgets``).
- The constant nets (scan enable, test mode) are repaired a second time on the global routes at
  an 8% margin, and once more by the ECO stage on the routed wires.
- The tree stage gives late leaves strung along an SRAM channel a buffer of their own and takes
  out the delay buffers above the carrier-table and column gates (record ``tree_gated``).
- ``make signoff`` runs the clock check on the global routes as well.
- The ECO stage is on: it keeps the routed wires through extraction, takes the clock trees'
  non-default rule off before its route, and chains every endpoint within 5 ps of a hold miss
  (records ``eco_r3`` and ``eco_confined``).

Global route
------------

``make clock_schedule_global_route`` on this run's global-route database (the make runs it after
the sign-off command; it was also run beside the detailed route, with the same result)::

   clk_core  SS   insertion 329.1  skew 60.9   (limits 350 and 80)
   clk_core  FF   insertion 236.7  skew 55.3
   worst SRAM offset  u_cbuf_bank1 +13.3 ps at SS, u_grid_bank0 -12.7 ps at FF (limit 15)

Setup +3.1 ps and hold +8.0 ps after the global-route repair, with both corners loaded.

Detailed routing
----------------

The router's count after each pass (``DRT-0199``), with the pass's time::

   pass 0: 36,936 markers, 37 min, 39.7 GB peak
   pass 1:  4,997 markers, 51 min, 42.9 GB
   pass 2:  3,495 markers, 38 min
   pass 3:     77 markers, 21 min
   pass 4:     18 markers, 22 min
   pass 5:     14 markers, 10 min
   pass 6:     14 markers,  5 min
   pass 7:      0 markers, 27 min (the router's stubborn-tile pass)

The first three passes followed run r3's (37,011, 4,948, 3,445). The last 14 markers lay on
the carrier-table gates' clock trunks, which carry the tree's non-default rule, beside the
rails (a short between two ``common_clk`` trunks on M4 at about x = 141, y = 160, and M3 and
M4 spacing to VDD and VSS), and on three M2 end-of-line keep-outs; passes 4 to 6 ran on few
threads (34, 13 and 7 CPU minutes). The route took 3 h 31 min against r3's 2 h 46 min, 45
minutes of it in passes 4 to 7.

ECO
---

On the extracted wires, with both corners loaded and the SDC read after the SPEF::

   routed slow: worst setup slack 14.1 ps, worst hold slack 20.0 ps
   routed fast: worst setup slack 260.7 ps, worst hold slack -0.6 ps
   hold ECO: 37 endpoints within 5.0 ps of a miss
   hold ECO: 37 buffers, 0 endpoints left for their setup slack
   ECO: 165 nets lose their wires, 76 of them beside a new, resized or moved cell, 11 cut on a pin
   eco slow: worst setup slack 15.3 ps, worst hold slack 21.9 ps
   eco fast: worst setup slack 260.8 ps, worst hold slack 4.8 ps

The constant-net repair put 2 buffers on 2 nets. The largest legalizing move was 0.7 um. The
route took four passes (313, 10, 0 and 0 markers) and 20 minutes, and its peak was 41.6 GB
without jemalloc. Run r3's routed hold at FF, -10.6 ps on 57 endpoints, is -0.6 ps here before
the ECO: the port budgets now count from the right register.

Timing on the routed wires
--------------------------

The sign-off command's slack check, one mode and corner a session on its own extraction
(``worst`` lines of its ``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +15.3
     - +22.1
   * - func TT
     - +204.2
     - +13.6
   * - func FF
     - +261.0
     - +4.8
   * - shift SS
     - +96.5
     - +22.1
   * - shift TT
     - +316.8
     - +13.6
   * - shift FF
     - +431.1
     - +4.8

Every endpoint meets setup and hold in both modes at SS, TT and FF, and the electrical check
finds no slew, capacitance or fanout over its limit. The ECO stage's own reading (+15.3 ps setup
at SS, +4.8 ps hold at FF, both corners in one session) equals sign-off's.

Clock schedule
--------------

``make clock_schedule`` on the final layout with its SPEF (the make's own run after the sign-off
command)::

   clk_core  SS   mean 297.9  max 340.4  skew 65.0   (limits 350 and 80)
   clk_mod   SS   mean 164.0  max 201.1  skew 43.2
   clk_core  FF   mean 204.1  max 247.0  skew 61.3
   clk_mod   FF   mean 103.8  max 131.5  skew 33.0
   u_cbuf_bank3.u_macro  buffer  SS  planned -50.0  achieved -35.4  off +14.6
   u_grid_bank0.u_macro  grid    FF  planned -33.0  achieved -44.6  off -11.6

Both corners pass, every SRAM within 15 ps of plan. Against the global-route check's estimate
(329.1 and 60.9 ps at SS, 236.7 and 55.3 ps at FF, worst offsets 13.3 and -12.7 ps) the routed
insertion is 11.3 ps (SS) and 10.3 ps (FF) later and the skew 4.1 and 6.0 ps wider; the offsets
moved by 1.3 ps at most. Against run r3 (377.4 ps and 97.6 ps at SS, 86.0 ps skew at FF) the
tree stage's changes took 37 ps off the insertion and 33 ps off the skew at SS. The margins
left are thin: 9.6 ps of insertion at SS and 0.5 and 0.4 ps on the offsets of ``u_cbuf_bank1``
and ``u_cbuf_bank3`` at SS.

Sign-off
--------

::

   SIGNOFF PASS rmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=87481 die_area_um2=49675 core_area_um2=47728 cell_area_um2=16311
            wire_length_um=8.269e+05 power_mw=82.396 period_ns=0.88889 setup_slack_ns=0.015314
            hold_slack_ns=0.00478 timed_endpoints=93475 ...

- Passed: size, structure, bench (17 of 17), design, placement, equiv, crossings, coverage, grid,
  LVS, gate-level simulation, parasitics, electrical, slack, corners, power (82.4 mW), macros,
  DRC (on 107 of the die's 532 windows that the command draws), mutants, constrained, clocks,
  SDC, exceptions, rtl, IR (1.10% on VDD, 1.15% on VSS), routing, goals (throughput 1.0, die
  49,675 um2) and faults (5 of 5 planted faults caught, the clock-schedule fault among them).
- Not applicable: lock (a clean clone has no lock to compare), frozen, antenna, rebuilt,
  levels, record.
- ``runs/signoff.csv`` is this run's, written by ``--record``.
- The sign-off command took 45 minutes.

Own checks
----------

``make own_checks`` on the final database (the make's own run)::

   xcheck: pass, 0 unknown samples of control outputs after reset, 11 s
   switch_check: pass, longest switch 9 core cycles against 10, 26 s
   scan shift: pass, 8 chains, 22831 flops, 64-bit pattern, 3824 shift cycles, 251 s
   standard cells      97969 cells, 16311.0 um2, taps and fill aside
   hold buffers        1398 cells named holdN or eco_hold_R_N, 101.9 um2, 0.62% of standard-cell area, limit under 10%  pass
   SLVT share          2731 of 97969 cells, 2.79%, limit 28%  pass
   utilization         55.8% of 47107.3 um2 (core less keep-out), starting target 53%, reported only
   own checks: pass

``make signoff`` exited 0. ``make abstract_check pin_order_check`` ran afterwards in the same
build folder (4 threads, beside the own checks): each of the five timing models matched the
routed block (worst difference 0.000 ps), and the layout's pins match ``doc/pin_order.csv``.
``make handoff`` itself was not run on this layout.

Not run or not checked
----------------------

- The timing figures rest on the SRAMs' typical-only views.
- DRC ran on the 107 of 532 windows that the sign-off command draws.
- The sign-off command measures no crosstalk.
- The margins are thin: hold +4.8 ps at FF, ``clk_core`` insertion 9.6 ps under its limit at
  SS, and two SRAM offsets 0.4 and 0.5 ps inside theirs. The tree's correction for routing rests
  on run r3, and this run is the second that it was seen on.
