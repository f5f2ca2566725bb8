First routed run
================

.. image:: route_w16.png
   :width: 600

The routed block: SRAMs along the south edge, the keep-out empty above the context SRAM, the
M5 to M9 grid over all. ``route_w16_clock.png`` shows the clock nets alone.

The frozen RTL (commit ``29367c5``, COMPACT_WIDTH 16) built by the flow of commit ``42b4e3d``.
Synthesis to the clock trees ran through ``make global_route`` with 8 threads. Global routing
(``flow/global_route.tcl``) ran by hand with 6 threads and detailed routing
(``flow/detail_route.tcl``) with 8, each from the database of the stage before, in a build
folder of their own, since a second tap experiment was using the main one at the time.
The hold ECO stage (``flow/eco.tcl``) was started on the routed database and stopped by hand
during its detailed route, for the time (see below), so ``7_3_eco.odb`` of this run is a copy
of the routed database, and the final stage (fill, DEF, netlist, extraction) and the GDS ran on
that with ``make gds``. Two fixes were made to the final stage during the run and are in the
commit that carries this record: every flavor's fillers are offered (the first try stopped on
DPL-0050, no RVT filler), and a net that bore its tap instance's name is renamed (the SPEF read
back its internal nodes as the instance's pins, STA-1652). The tap stage now gives that net the
new name itself.

Synthesis
---------

88,222 cells, 23,179 um2 (28.7% in flops). The flops of unpacked arrays now carry their
declared element and bit; ``flow/synth.tcl`` renamed the flops of 89 memories. The comparison
with the RTL on the floorplan database then passed with three arrays under ``[[retimed]]``
(``doc/flow.rst``, section Register names).

Placement and the clock trees
-----------------------------

The placed database met setup with ideal clocks (worst +3.0 ps). The tree stage took 45 s,
and the tap and repair stage about 20 minutes. The taps now finish on the option whose worse
error over SS and FF is least, measured with both corners loaded (placement parasitics):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap
     - Delay buffer
     - Off plan at SS (ps)
     - Off plan at FF (ps)
   * - ``u_cbuf_bank0`` to ``3``
     - SLVT ``BUFx3``
     - none
     - -1.0 to +3.5
     - -2.4 to -5.6
   * - ``u_context_ram``
     - SLVT ``BUFx6f``
     - none
     - +20.7
     - +15.0
   * - ``u_grid_bank0`` and ``1``
     - SLVT ``BUFx2``
     - SLVT ``BUFx2``
     - +7.9 to +8.4
     - -12.1 to -12.4
   * - ``u_grid_bank2`` and ``3``
     - SLVT ``BUFx3``
     - none
     - -4.1 to -4.9
     - -13.3 to -14.1

The context SRAM comes out 21 ps late at SS although every option was tried: its tap stands
beside its clock pin under the keep-out, far from any tree net whose arrival fits, and even the
largest tap cannot drive that wire early enough. A trial version of the tap stage that moved
such a tap to other tree nets (up to the root net) found none better (+19.5 ps at SS, +14.0 at
FF) and was not kept. The fix this points to is a tap that drives the long wire from the tree
net's end rather than from the SRAM's.

Repair after the tree: 110 endpoints failed setup (clock-gate enables of the carrier table,
as before), closed by 159 buffers and 530 resizings; hold failed at 4,182 endpoints and took
5,709 hold buffers. After repair: setup +2.6 ps, hold +4.8 ps, 26,536 um2 of cells, 55%.

Global route
------------

``scan_en`` was buffered (2,223 buffers on that one net), and global routing finished with no
overflow, 929,817 um of wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 40.3%
     - 0
   * - M3
     - 35.8%
     - 0
   * - M4
     - 22.2%
     - 0
   * - M5
     - 4.6%
     - 0
   * - M6
     - 11.6%
     - 0

On the routes' parasitics setup was -44.4 ps (205 endpoints) and hold -8.2 ps (916
endpoints). The stage's repair inserted 190 buffers and 923 hold buffers and resized 264
cells, and ended at setup +2.4 ps and hold -2.3 ps at FF, on one scan input
(``u_context_ram.wdata_q[0]`` SI). 27,140 um2 of cells, 57%.

Detailed route
--------------

Pin access took about 3 minutes. The router's passes, with 8 threads and a peak of 42 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
   * - 0
     - 37,831
     - 31
   * - 1
     - 5,361
     - 28
   * - 2
     - 3,813
     - 28
   * - 3
     - 61
     - 15
   * - 4 (guides)
     - 12
     - 9.5
   * - 5 (guides)
     - 12
     - 3.5
   * - 6 to 47
     - 2
     - about 4 in all

The router ended after 48 passes and 2 h 26 min with 2 markers left, both M4 spacing between
an SRAM of a stacked circular-buffer pair and the read-data wire of the SRAM above it, at the
edge where the two macros meet::

   violation type: Metal Spacing
     srcs: inst:u_cbuf_bank0.u_macro net:u_cbuf_bank1.macro_rdata\[0\]
     bbox = (20.8540, 44.1600) - (20.8780, 44.2080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_cbuf_bank2.u_macro net:u_cbuf_bank3.macro_rdata\[0\]
     bbox = (32.8860, 44.1600) - (32.9100, 44.2080) on Layer M4

The stacked macros abut, and the upper macro's lowest pin sits so close to the shared edge that
its wire can leave it only along the lower macro's obstruction. This points at the floorplan:
a gap of one routing pitch or more between the macros of each stack.

After the first pass the markers were almost all on M2 (eolKeepOut 12,693, Recheck 6,468,
Short 3,408, EOL 2,195 of 37,831), where global routing had put 40% of the tracks to use. This
points at M2: a larger M2 adjustment in global routing would move wires up to M3 and M4 and
shorten the first passes, which took most of the time.
Hold ECO
--------

On the extracted routed wires the ECO stage read::

   routed: worst setup slack -14.6 ps, worst hold slack -7.1 ps
   hold ECO: 89 endpoints within 2.0 ps of a miss

It inserted the 89 buffers and began the incremental detailed route, whose first pass went
over the whole die (20% in 4.4 minutes) although only the changed nets had lost their wires.
It was stopped there, because its 20 minutes or more would not have left time for the
sign-off run in the session. The routed database therefore goes to sign-off with its hold
misses. Making the ECO's route touch only the changed nets' tiles is open.

Final stage
-----------

OpenROAD's own extraction of the filled database (``build/rmm/reports/final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - -14.6 ps, one endpoint (TNS -14.6 ps)
   * - Hold WNS at FF
     - -7.1 ps
   * - Wire
     - 721,054 um, 1,200,837 vias

The worst setup path runs from ``cfg_ro_carrier[1]`` through the carrier table's 64-way lookup:
the select net is buffered in a chain of four ``BUFx5`` with 43 to 56 loads each (370 ps), and
two hold buffers stand on the same path, because the launching register's clock arrives 42 ps
after the capturing one's::

   304.8  304.8   clock network delay (propagated)           launch, cfg_ro_carrier[1]
    68.2  567.6 ^ place12460/Y (BUFx5_ASAP7_75t_L)          fanout 51
   116.9  684.5 ^ place12459/Y (BUFx5_ASAP7_75t_SL)         fanout 43
   108.7  793.2 ^ place12458/Y (BUFx5_ASAP7_75t_L)          fanout 49
   101.5  894.7 ^ place12457/Y (BUFx5_ASAP7_75t_SL)         fanout 56
    28.1 1013.7 ^ hold23373/Y (BUFx2_ASAP7_75t_R)
    33.1 1084.6 ^ hold23374/Y (BUFx2_ASAP7_75t_R)
   263.0 1151.9   clock network delay (propagated)           capture, address_settings[6]
   -14.6          slack (VIOLATED)

This points at the lookup's select: a registered copy of the carrier number for each group
of table entries, or a tree of larger buffers, rather than a chain.

The worst hold paths at FF are scan inputs from a register on the free branch of the tree to a
carrier-table register behind a clock gate, whose branch arrives about 59 ps later::

   163.4  163.4   clock network delay (propagated)   u_readout.request_settings[14]
    19.8  224.6 v hold16457/Y (BUFx2_ASAP7_75t_R)
   224.7          data arrival time                  g_carrier[43].segment_word[8]/SI
   222.6  222.6   clock network delay (propagated)
    -7.1          slack (VIOLATED)

This points at the scan stitching, which orders flops by location only: chains that keep gated
and free branches apart need no hold buffer on those links.

Sign-off
--------

``signoff run signoff/rmm.toml -j 8 --record`` on ``8_final.odb`` and ``8_final.gds``, with the
pending list as it stood before the run (it still held rows from before routing, so each check
that passed printed "nothing fails under the pending row" and counts as failed for that alone).
The checks' own lines:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - What failed, or notes
   * - lock, design, size, structure, crossings, equiv, rtl, gatesim, bench, coverage, mutants
     - pass
     - rtl: 150 of 72,177 points rest on random cycles; mutants 29 of 30 and 18 of 20
   * - placement, macros, grid, antenna, lvs, drc, corners, parasitics
     - pass but for the stale pending row
     - antenna: the kit has no antenna rules; DRC on 107 of 532 windows, 59,887 markers in the
       16 rules that stock blocks break too; LVS traced to the cells' pins, SRAMs as black
       boxes
   * - sdc, constrained, exceptions
     - pass
     -
   * - slack
     - open
     - ``setup/func/SS: -0.014551 ns ... 1 of 46551 endpoints miss``; ``hold/func/FF:
       -0.007075 ns ... 44 of 46543 endpoints miss, by 0.1243 ns in all``; ``hold/func/TT:
       -0.001437 ns ... 1 of 46543``; the same in shift
   * - electrical
     - open
     - ``slew/func/SS: 255 pins over; worst u_reader.g2_pattern[1][4]$_DFF_P_/D 13.98 ns (at
       most 0.32)``: the tie-low net ``scan_out_0_tied`` (one ``TIELOx1``, ten loads) and
       ``test_mode`` (136 clock-gate test enables on one port buffer, 2.2 ns)
   * - clocks
     - open
     - ``slew/func/TT: 110.27 ps (at most 60), u_mod_reset_sync.meta$_DFF_PN0_/CLK; 14 of
       22787 pins over``
   * - power, ir
     - open
     - ``error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power
       above zero``: the locked table gives it 0.0 mW
   * - routing
     - open
     - ``rules/Metal_Spacing/M4: 2``, the two markers that the router left
   * - goals
     - open
     - 0.9975 and 0.1235 against 1.0, as listed
   * - faults
     - open
     - 4 of 5 pass; ``context_sram_off_plan``: ``the command fails without the fault``, since the
       project's copy lacked ``build/rmm/lib`` (now in its needs, not rerun) and the clock
       schedule fails without the fault too
   * - levels, frozen, rebuilt
     - N/A
     - no hardened block, nothing frozen, no committed view
   * - record
     - N/A
     - 19 figures written to ``runs/signoff.csv``

The last line::

   SIGNOFF FAIL rmm (not signed off): 14 passed; failed: placement, macros, grid, antenna, drc,
   lvs, corners, parasitics; open: routing, power, ir, slack, clocks, electrical, goals, faults;
   not applicable: frozen, rebuilt, levels, record

The eight checks under "failed" failed only on their stale pending rows. ``signoff/pending``
now drops those rows and gives each open check this run's figures. With that list,
``signoff run signoff/rmm.toml -j 6 --only placement,macros,grid,antenna,drc,lvs,corners,parasitics``
on the same layout printed::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  grid         7 of 7 items passed, 337 s
   PASS  parasitics   3 of 3 items passed, 538 s
   PASS  corners      11 of 11 items passed, 538 s
   PASS  macros       15 of 15 items passed, 555 s
   PASS  drc          3 of 3 items passed, 812 s

A whole run with the updated list has not been made.

Own checks on the final layout (``make clock_schedule`` and ``make own_checks``)::

   clk_core  SS  mean 274.4  max 306.4  skew 61.3
   clk_mod   SS  mean 146.8  max 173.2  skew 30.4
   clk_core  FF  mean 189.9  max 231.2  skew 67.9
   FAIL u_context_ram.u_macro is 16.2 ps off its planned offset at SS, beyond 15 ps
   FAIL u_cbuf_bank1.u_macro is -15.2 ps off its planned offset at FF, beyond 15 ps
   FAIL u_cbuf_bank3.u_macro is -15.4 ps off its planned offset at FF, beyond 15 ps
   FAIL u_grid_bank2.u_macro is -17.4 ps off its planned offset at FF, beyond 15 ps
   FAIL u_grid_bank3.u_macro is -16.6 ps off its planned offset at FF, beyond 15 ps
   xcheck: pass, 0 unknown samples of control outputs after reset, 10 s
   scan shift: pass, 8 chains, 22783 flops, 64-bit pattern, 3816 shift cycles, 244 s
   hold buffers   6632 cells named holdN or eco_hold_R_N, 483.5 um2, 2.85% of standard-cell area
   SLVT share     2026 of 103447 cells, 1.96%, limit 28%  pass
   utilization    57.0% of 47291.3 um2 (core less keep-out), starting target 53%

What the run points to, for the next pass: buffer ``test_mode`` as ``scan_en`` is and split the
tie cells (repair_tie_fanout) in placement; give the reset synchronizers' clocks a tree branch;
stitch scan chains by clock branch as well as location; widen the carrier-table lookup's select
fan-out; leave a routing pitch between stacked SRAMs; move routing off M2 with a larger M2
adjustment; confine the ECO's detailed route to the changed nets; and drive a distant SRAM tap
from the tree's end.
