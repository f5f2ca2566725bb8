Full pass from a clean checkout
==============================

.. image:: full_w16.png
   :width: 600

The routed block of this run: SRAMs along the south edge, each circular-buffer stack now with a
gap between its banks, the keep-out empty above the context SRAM, the M5 to M9 grid over all.
``full_w16_clock.png`` shows the clock nets alone, ``full_w16_congestion.png`` the estimated
routing congestion (RUDY) of the global-route database. All three are drawn by
``make picture`` (``scripts/layout_picture.tcl``).

How it ran
----------

A clean clone of commit ``33b28b3`` (the frozen RTL of ``29367c5``, COMPACT_WIDTH 16), in a
build folder of its own, ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``. That
commit carries the fixes that run ``route_w16`` pointed to: a gap between the banks of each
circular-buffer stack, a buffer for clock sinks far from their leaf driver, a tie cell for each
constant pin, and ``test_mode`` buffered like ``scan_en``.

- Synthesis to the routed database ran in that one command, without a stop: synthesis took
  2 minutes, floorplan to detailed placement 7, the clock trees and taps 15, global routing 15,
  detailed routing 2 h 10 min.
- Before the ECO stage began, the checkout was brought to commit ``2dcba4f``, whose only
  changes touch files that no earlier stage reads (``flow/eco.tcl`` and the floorplan check of
  CI). The ECO stage (setup repair, then hold buffers) ran out of memory in its incremental
  detailed route (below) and was stopped by hand.
- ``ECO=off``, which passes the routed database on unchanged, was added (commits ``ba4a400``
  and ``f049df7``), the checkout brought to it, and ``make signoff ... ECO=off`` resumed from
  the ECO stage: final stage, GDS, views, the sign-off command, the clock-schedule check and the
  project's own checks. The pending list was updated in the checkout before the sign-off
  command started (commits ``6efa727`` and ``a481f64``), from the routed database's figures.

``ECO=off`` is make's default from the commit that carries this record, so ``make signoff``
on a clean checkout of it builds what this run built. So the layout is one clean checkout's
build, but not one uninterrupted ``make signoff``: the
command stopped once on the ECO and once on a script error in the pass-through (``return``
outside a procedure), and was resumed each time from the stage that failed.

Synthesis, placement and the clock trees
----------------------------------------

88,222 cells, as in run ``route_w16`` (the RTL and synthesis script are the same). The core is
268.06 x 178.74 um; the upper circular-buffer banks stand at y = 45.36 um, 1.2 um above the
lower ones. Placement met setup with ideal clocks (worst +0.3 ps), 25,658 um2 of cells, 54%.

The tree stage found one group of far sinks::

   far sinks: 2 on clknet_3_6__leaf_clk_mod, 141 um from its driver, get clkbuf_far_1

These are the two flops of the clk_mod reset synchronizer. On the routed wires their clock
pins read 44.7 ps of slew at SS, against 113.8 ps in run ``route_w16``.

The taps, judged at SS and FF together on placement parasitics::

   placed tap u_cbuf_bank0.u_macro  group buffer   off plan SS   -5.7 ps, FF  -10.0 ps
   placed tap u_cbuf_bank1.u_macro  group buffer   off plan SS    4.0 ps, FF   -1.7 ps
   placed tap u_cbuf_bank2.u_macro  group buffer   off plan SS   -6.0 ps, FF  -10.2 ps
   placed tap u_cbuf_bank3.u_macro  group buffer   off plan SS    3.6 ps, FF   -2.0 ps
   placed tap u_context_ram.u_macro group context  off plan SS   14.9 ps, FF   10.8 ps
   placed tap u_grid_bank0.u_macro  group grid     off plan SS    8.7 ps, FF    3.2 ps
   placed tap u_grid_bank1.u_macro  group grid     off plan SS    8.6 ps, FF    3.1 ps
   placed tap u_grid_bank2.u_macro  group grid     off plan SS   -3.2 ps, FF  -13.5 ps
   placed tap u_grid_bank3.u_macro  group grid     off plan SS   -3.1 ps, FF  -13.4 ps

Repair after the tree: 3,334 setup endpoints (206 buffers, 789 resizings), 4,337 hold
endpoints (5,962 hold buffers); setup -4.5 ps, hold +4.8 ps.

Global route
------------

The constant nets were repaired first::

   [INFO RSZ-0042] Inserted 271 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 6 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0038] Inserted 2228 buffers in 3 nets.

Global routing had no overflow: M2 40.6%, M3 35.6%, M4 22.3%, M5 4.5%, M6 11.9%, M7 0.1%,
932,543 um of wire. On the routes' parasitics setup was -94.6 ps (239 endpoints) and hold
-16.5 ps (1,081 endpoints); the repair (88 buffers, 180 resizings, 1,100 hold buffers) ended at
setup +4.3 ps and hold +4.8 ps, 27,187 um2 of cells, 57%.

The congestion picture shows no hot spot in the logic beyond single tiles; the SRAMs read as
full because their obstructions count.

Detailed route
--------------

With 8 threads and a peak of 42.4 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
   * - 0
     - 37,736
     - 27.5
   * - 1
     - 5,608
     - 34.5
   * - 2
     - 3,652
     - 25.9
   * - 3
     - 83
     - 15.6
   * - 4 (guides)
     - 6
     - 7.0
   * - 5 (guides)
     - 6
     - 1.3
   * - 6 (stubborn tiles)
     - 0
     - 14.0

The router ended with no marker after 2 h 6 min. The stack gap removed the two M4 spacing
markers of run ``route_w16``.

ECO stage
---------

On the extracted routed wires::

   routed: worst setup slack -10.9 ps, worst hold slack -13.2 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   hold ECO: 335 endpoints within 2.0 ps of a miss
   ECO: 338 new or resized cells
   ECO: 676 nets lose their wires

The setup repair took the three failing endpoints to +6.0 ps by Vt swaps alone. The
incremental detailed route then went over the whole die; after 20% of its first pass it read
0 markers, and at 30% 1,486,958, with the same net (``net12077``, on M2 near x = 203, y = 160)
named again and again, and 46.6 GB of the machine's 47 in use. It was stopped there. What made
the router loop on that net was not found; the ECO's rerouting of 676 nets is not usable as it
stands, and ``ECO=off`` is the flow's setting until it is.

Final stage and timing
----------------------

OpenROAD's own extraction of the filled database (``build/rmm/reports/final_summary.txt``):
setup WNS -10.9 ps at SS (TNS -19.0 ps, 3 endpoints), hold WNS -13.2 ps at FF.

The worst setup path is the one of run ``route_w16`` again, from the host's carrier selection
through the carrier table's 64-way lookup::

    330.4  330.4   clock network delay (propagated)   launch, cfg_ro_carrier[0]
     51.7  517.4 ^ place12161/Y (BUFx5_ASAP7_75t_L)   fanout 48
    120.8  638.2 ^ place12158/Y (BUFx3_ASAP7_75t_L)   fanout 28
    121.7  759.9 ^ place12157/Y (BUFx5_ASAP7_75t_L)   fanout 59
    136.1  896.0 ^ place12156/Y (BUFx3_ASAP7_75t_L)   fanout 46
     27.3  973.2 ^ hold17249/Y (BUFx2_ASAP7_75t_R)
     21.8  995.0 ^ _097108_/Y (AO21x1_ASAP7_75t_L)
     29.5 1024.6 ^ hold17250/Y (BUFx2_ASAP7_75t_R)
     37.3 1102.2 ^ hold17251/Y (BUFx2_ASAP7_75t_R)
     41.1 1155.7 v hold17252/Y (BUFx2_ASAP7_75t_R)
    280.4 1169.3   clock network delay (propagated)   capture, u_readout.address_settings[5]
    -10.9          slack (VIOLATED)

The select fans out through a chain of four buffers (430 ps), four hold buffers stand on the
same path, and the launching register's clock arrives 50 ps after the capturing one's. This
points at the lookup's select, twice now: a registered copy of the carrier number for each
group of table entries, or a buffer tree rather than a chain, and the two registers on one
branch of the tree.

The worst hold path at FF is a scan input from a free-running register into a carrier-table
register behind a clock gate, 54 ps later::

    177.2  177.2   clock network delay (propagated)   u_grid_writer.write_pointer[61][0]
     16.3  226.1 v hold16602/Y (BUFx2_ASAP7_75t_R)
    231.4  231.4   clock network delay (propagated)   g_carrier[42].segment_word[4]/SI
    -13.2          slack (VIOLATED)

This points at the scan stitching, as before: chains ordered by clock branch as well as by
location need no hold buffer on such links.

On the routed wires, 91 pins exceed the Liberty's 320 ps slew limit at SS (worst 372.9 ps),
all loads of ``BUFx10`` buffers with 66 to 75 loads that placement's repair built
(``place10601``, ``place14467``). No repair after global routing looks at slew, so the
routed wires' extra load went unseen. This points at a repair_design pass on the global
routes' parasitics.

Sign-off
--------

``signoff run signoff/rmm.toml -j 8 --record``, as ``make signoff`` calls it, on
``8_final.odb`` and ``8_final.gds``, with the pending list of commit ``a481f64``. It ran in the
clone, which has no reference copy of the locked files beside it, so lock printed N/A there;
CI's own run of the lock check is separate. The command's lines::

   SIGNOFF OPEN rmm (not signed off): 23 passed; open: power, ir, slack, electrical, goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - The command's line, or its open item
   * - bench, coverage, mutants
     - pass
     - 16 of 16; 99.7% of lines, 99.6% of branches; mutants 29 of 30 (96.7%) and 18 of 20
       control (90%)
   * - design, size, structure, crossings, equiv, gatesim, sdc, constrained, exceptions
     - pass
     - equiv: compared only with scan_en = 0, test_mode = 0
   * - rtl
     - pass
     - 85 of 85 outputs, 23,924 of 24,073 registers' next states proved; 149 of 72,177 compare
       points rest on 20,000 random cycles (not a full proof)
   * - placement, macros, grid, routing, parasitics, corners
     - pass
     - routing 5 of 5; macros 15 of 15, with the stack gap
   * - drc
     - pass
     - the deck ran on 107 of the die's 532 windows; 59,554 markers lie in 17 rules that stock
       blocks break too and are not judged; SRAMs as black boxes
   * - lvs
     - pass
     - 0 shorts, 0 of 105,318 nets open, SRAMs as black boxes
   * - clocks
     - pass
     - 22 of 22, clock-pin slew and port skew in both modes at every corner
   * - faults
     - pass
     - 5 of 5, context_sram_off_plan among them (its clean run now passes at SS)
   * - slack
     - open
     - setup -10.9 ps at SS (3 endpoints, TNS -19.0 ps); hold -13.2 ps at FF (183 endpoints,
       -672.8 ps in all) and -5.1 ps at TT (10), the same in shift
   * - electrical
     - open
     - slew: 61 pins over at SS and TT, 83 at FF, worst ``_135237_/B`` 372.9 ps against 320
   * - power, ir
     - open
     - ``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above
       zero`` (the locked table gives it 0.0 mW; ``tool:`` rows)
   * - goals
     - open
     - 0.9975 and 0.1235 against 1.0, as before
   * - antenna, lock, frozen, rebuilt, levels, record
     - N/A
     - record: 19 figures written to ``runs/signoff.csv``, not compared

Checks that passed here with a pending row of run ``route_w16`` would have failed the run on
that row, so the routing, clocks and fault rows were taken out beforehand from the routed
database's own figures (commits ``6efa727`` and ``a481f64``): routing with no marker, clock
pins at most 55.9 ps of slew at SS, and the clock schedule passing at SS, where the fault's
clean run reads it.

Own checks
----------

``make clock_schedule`` and ``make own_checks`` after the sign-off command (``make signoff``
exits 2, since the clock schedule fails at FF)::

   clk_core  SS  mean 286.3  max 335.1  skew 79.8
   clk_mod   SS  mean 142.4  max 179.0  skew 41.0
   clock schedule at SS passed (every SRAM within 9.0 ps of plan)
   clk_core  FF  mean 198.4  max 251.2  skew 80.5
   FAIL clk_core skew outside the schedule 80.5 ps at FF exceeds 80 ps
   FAIL u_grid_bank2.u_macro is -17.1 ps off its planned offset at FF, beyond 15 ps
   FAIL u_grid_bank3.u_macro is -17.3 ps off its planned offset at FF, beyond 15 ps
   xcheck: pass, 0 unknown samples of control outputs after reset, 10 s
   scan shift: pass, 8 chains, 22783 flops, 64-bit pattern, 3816 shift cycles, 266 s
   hold buffers   7062 cells named holdN or eco_hold_R_N, 514.8 um2, 3.03% of standard-cell area
   SLVT share     2183 of 104118 cells, 2.10%, limit 28%  pass
   utilization    57.1% of 47291.3 um2 (core less keep-out), starting target 53%

Insertion on clk_core rose from 306 to 335 ps at SS against run ``route_w16`` and skew
outside the schedule from 61 to 80 ps; the tap offsets of the context SRAM and the
circular-buffer banks came in, and the second grid pair stays 17 ps early at FF.

What the run points to
----------------------

Find why the ECO's incremental route loops on one net, or route the ECO's few nets by a
smaller means; fix the lookup select's fan-out and the two registers' clock branches; stitch
scan chains by clock branch; repair slew on the global routes' parasitics; trim the grid SRAMs'
taps at FF, which the routed wires move by 3 to 4 ps against the placement estimate.
