# Vryburg-RMM

Vryburg-RMM is the rate-matching and resource-grid slice of a broadcast exciter. Turbo-coded
blocks arrive on a 48-bit AXI4-Stream port and are sub-block interleaved into a circular buffer
of four SRAM banks. Two reader slots take them from the redundancy-version offset with the
filler positions skipped, the bits are scrambled per carrier and staged as 16-bit constellation
labels in a resource grid of four SRAM banks, and a readout sends them on a second 48-bit
AXI4-Stream port as scaled I/Q with the reference-signal comb and a tag. Up to 64 carriers
share the block, and a 64x256 SRAM holds their running state. The host reaches it over
AHB-Lite. The block is implemented flat on ASAP7 at 1.125 GHz, in a 3:2 die of
272.970 x 181.980 um.

![Routed block, run r3](runs/r3.png)

**Release 1.0 (not signed off).** Release 1.0 rests on run `r3` (record `runs/r3.rst`): a
clean clone of commit `022fb22` built from synthesis to GDS at full size and signed off by one
`make signoff`, with `runs/signoff.csv` renewed from it. The make was never restarted, but it
was paused once while the views were written, so that `signoff/pending` could be brought to the
routed database's figures before the sign-off command read it; no flow stage reads that file.

The block is not signed off. The sign-off command printed SIGNOFF FAIL: 25 checks passed, slack
and electrical were open on the pending list, and the faults check failed because one planted
fault rests on the project's clock-schedule check, which already fails on the clean layout
(insertion delay, skew outside the schedule, one SRAM offset). A pending row for faults was
added after the run. Each open item below is listed with its figure and cause.

The hand-off views were built from run `r3`'s final database by `make handoff` of the release
commit, which adds to commit `022fb22` only changes to the ECO stage (off by default), the
pending list, documents and run records. The RTL froze at commit `29367c5` and has changed twice
since, each time for a report (`221c5a2` and `fce0e47`, listed in `doc/spec.rst`, section RTL
freeze).

**Since release 1.0.** The flow has changed for each open item, and each change was judged on
r3's own databases, not yet in a full run. On r3's routed database the ECO stage, now on by
default, buffered the port paths and the scan-enable net, and the sign-off command, run on the
result for slack and electrical alone, found no miss in any mode or corner: setup +9.4 ps, hold
+0.5 ps (run `eco_r3`, `runs/eco_r3.rst`). On r3's placed database the new tree stage passes
the clock check on the global routes at SS and FF (run `gr_combined`). The pending list is
therefore empty, so that the next full run can show SIGNOFF PASS or name what still fails. Run
r3's open items are listed in `runs/r3.rst`.

## Targets and results

The figures come from run `r3` (commit `022fb22`, ECO stage off) unless a row names another
run. Timing is read one corner a session on the routed wires, as sign-off reads it, and rests
on the typical-only SRAM views.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, `clk_core` 888.9 ps | met | +9.4 ps | sign-off slack; `runs/r3.rst` |
| Hold at SS, TT and FF, both modes | met | met at SS and TT; -10.6 ps at FF on 57 endpoints in func and in shift, all from input ports; open | sign-off slack |
| Insertion delay, `clk_core` and `clk_mod` | at most 350 ps | 377.4 ps (`clk_core`) and 209.0 ps (`clk_mod`) at SS; open | `make clock_schedule` |
| Skew outside the schedule | at most 80 ps | 97.6 ps at SS, 86.0 ps at FF; open | `make clock_schedule` |
| Scheduled SRAM offsets | within 15 ps of plan at SS and FF | 17 of 18 within; `u_grid_bank3` 16.2 ps early at FF; open | `make clock_schedule` |
| Electrical (slew, capacitance, fanout) | Liberty limits | slew over 320 ps on 14 scan-enable pins at SS (342.1 ps), none at TT or FF; open | sign-off electrical |
| Static IR drop | 3% per rail | 1.11% on VDD and 1.15% on VSS, static, from the block's own M9 pins | sign-off ir |
| Power | estimate | 82.6 mW at the sign-off command's power corner, with the locked SRAM powers | sign-off power |
| Hold buffers | under 10% of cell area | 1,210 buffers, 88.2 um2, 0.54% | `make own_checks` |
| SLVT cells | at most 28% | 2.41% (2,348 of 97,454) | `make own_checks` |
| Utilization | 53% at the start | 53.1% at the start on the fixed die; 55.7% after routing | floorplan stage, `make own_checks` |
| Outline | 3:2, long side east-west; goal at most 49,862 um2 | die 272.970 x 181.980 um, 49,675 um2 | floorplan stage, sign-off goals |
| Throughput | 1.0 data RE per core cycle at 256QAM | 1.0000 (`test=workload`) | sign-off goals |
| Carrier switch to first coded bit out of the reader | within 10 core cycles | 9 (`test=drift`, `test=workload`, `test=backpressure`), no lost turn in 43 ready switches | `make switch_check` |
| Scan shift through every chain | every chain | 8 chains, 22,831 flops, all shift a 64-bit pattern | `make own_checks` |
| No unknown control output after reset | none | 0 unknown samples, Icarus four-state | `make own_checks` |
| Synthesized cells | at most 100,000 (locked); plan about 50,000 | 87,490 (size check passes); by unit in `doc/spec.rst` | sign-off size, `make unit_size` |
| DRC, LVS | clean | pass (DRC on 107 of 532 windows drawn by the command; LVS traced to the cells' pins, SRAMs as black boxes) | sign-off |
| Sign-off at both corners in both modes | SIGNOFF PASS | SIGNOFF FAIL: failed faults (clock schedule), open slack and electrical | `runs/r3.rst` |

## What is closed and what is open

Closed:

- The specification, interface notes, review table (every finding names its run or test) and
  the reference model with its cases.
- RTL at full size with the nine SRAMs. Two changes since run `full_w16`, each with its report:
  the carrier-table lookup takes a registered copy of the pick for each group of eight entries,
  so no select net spans the table (setup is met), and the reader reads the window's second word
  only when the window reaches it, which leaves the banks to the ingest's flush (throughput
  0.9975 to 1.0000, `runs/throughput_attempts.rst`).
- The testbench with twelve runs, coverage and mutants in CI; the switch check (`make
  switch_check`) with its lost-turn assertion and counted cover; review case 6 (a partly filled
  last grid word) asserted and covered in `test=backpressure`. `test=switch` prints its rate of
  0.12 data RE per cycle with no goal, the stated rate for blocks (K = 40, E = 64 and 72) below
  the least E of 672 bits.
- The fixed 3:2 die, scan chains ordered by clock branch (the 183 scan-link hold misses of run
  `full_w16` are gone), fanout and slew repair on the global routes (slew misses from 61 to 83
  pins down to 14), and a tree whose register arrivals spread 38 ps at SS on placement
  parasitics (`runs/tree_clusters.rst`).
- Power and IR now run with the renewed macro powers. In run `r3` the block draws 82.6 mW and drops 1.11% on VDD and 1.15% on VSS, against 3%.
- The hand-off: abstract LEF with the keep-out open on M1 to M4, timing models of the func mode
  at SS, TT and FF and of the shift mode at SS and FF, each compared with the routed block
  within 1 ps, the pin order with its check, and the planned and achieved skew schedule
  (`doc/integration.rst`).
- The sign-off checks that pass in run `r3`: design, bench 17 of 17, coverage, mutants, size, structure, crossings, equivalence, the comparison with the RTL, gate-level simulation, placement, macros, grid, routing, DRC, LVS, corners, parasitics, power, IR, clocks, SDC, constrained, exceptions and goals (throughput 1.0 and the die area); antenna, levels, frozen and rebuilt are not applicable.

Open, with run `r3`'s figures and what has changed since:

- Hold at FF, -10.6 ps on 57 endpoints in both modes, on paths from input ports. The cause is
  found: every stage read the SDC before its parasitics, so the port budgets counted from a
  register whose routed clock came 15 ps late at FF, and the flow read these paths as met (-0.9
  ps). Commit `218c1b2` reads the SDC again once the parasitics are in; on r3's tree database the
  global-route repair then ends at +6.2 ps with the right budgets (`runs/port_budgets.rst`). On
  r3's routed database the ECO stage buffers them, and sign-off's slack check then passes in both
  modes at every corner (hold +0.5 ps, run `eco_r3`). No full run has these changes yet.
- Slew on 14 pins of the scan-enable tree at SS, up to 342.1 ps against 320. The constant nets
  are now repaired again on the global routes at an 8% margin (worst 294 ps there, against 326 ps
  in r3), and again by the ECO stage on the routed wires, after which sign-off's electrical check
  passes on r3's layout (run `eco_r3`). No full run has these changes yet.
- The clock schedule: the latest `clk_core` register at 377.4 ps against 350, and skew
  outside the schedule 97.6 ps at SS and 86.0 ps at FF against 80; `u_grid_bank3` 16.2 ps early
  at FF. The causes are carrier-table segment-gate trunks that global and detailed routing send
  on detours, and free-running leaves strung along SRAM channels (`runs/tree_gated.rst`). The
  tree stage now gives such leaves a buffer of their own and takes out the delay buffers above
  the gates by the gain their registers make on the routes. On r3's placement the new clock check
  on the global routes (`make clock_schedule_global_route`, calibrated on r3) reads 329.1 ps and
  60.9 ps at SS, 236.7 and 55.3 ps at FF, every SRAM within 13.3 ps of plan. No routed run has
  this tree yet, and the calibration rests on one run.
- The ECO stage: on r3's routed database it now routes its edits to the end (107 hold buffers,
  2 slew buffers, 0 markers after four passes, 29 minutes) once the clock trees' non-default rule
  is taken off before its route; the first attempt stopped at 885 markers between that rule's
  clock nets and the rails. Its hold margin at FF is thin (+0.5 ps by sign-off's reading), and
  no full run has gone through it. It is make's default now.
- Detailed routing takes 2 h 46 min and 42 GB with 8 threads. A third of the memory is the
  rails' V1 cuts, and most of the time goes to the 290 clock trunks that carry the tree's
  non-default rule: without it the first pass took 16 min against 36 and the second ran three
  times as fast (`runs/route_memory.rst`). Neither change is taken in: the sparser cuts need a
  full run for their drop, and the sign-off command measures no crosstalk, which the rule guards
  against.
- The block holds 97,454 placed standard cells (16,255 um2, taps and fill aside) against the
  planned 50,000; the size table by unit is in the specification.
- The faults check: the planted clock-schedule fault cannot be told apart while the clean layout
  fails that check, so sign-off counted faults as failed in run `r3`; its pending row was added
  after the run.

Known weaknesses: the SRAM views are typical-only; the switch check binds to the reader's
ports and counts offsets with 3 to 12 hits each; the E_min table rests on ingest latencies
measured with the reader idle and is optimistic by up to about 60 cycles of turnaround; the
timing models carry only the late clock-to-output, so the top must check hold at the block's
outputs flat; mutants 99 and 110 survive as before.

## Hand-off

`make signoff` followed by `make handoff` builds the release from a clean checkout. The
hand-off collects in `build/rmm/handoff`: GDS, abstract LEF, gate-level netlist, SPEF (one
extraction corner, the kit has one RC set), the SDC of both modes, the timing models
`rmm_{SS,TT,FF}.lib` (func) and `rmm_shift_{SS,FF}.lib`, the pin order (`doc/pin_order.csv`)
and the clock schedule reports. `make abstract_check` compares each model with the routed block
and `make pin_order_check` the pins with the committed order. The release's views were built
from run `r3`'s database; `doc/integration.rst` gives the chip team the outline, pins, supplies,
clocks, scan, constraints and what the hand-off leaves unchecked.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmm` is the top |
| `tb/` | self-checking testbench (`rmm_tb`), the switch monitor and its check, and the simulation models |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/` |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/settings.tcl` |
| `scripts/` | the project's own checks and analysis scripts (floorplan and scan targets, scan shift, four-state run, layout figures, clock schedule, abstract comparison, pin order, unit size, clock spread, hold shift) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, flow and integration notes, pin order |
| `runs/` | run records with report excerpts and layout pictures |

## Tools and commands

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off and is required. Only `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the switch check; the flow through scan stitching; early sign-off on the stitched database; the floorplan and scan target check |
| `make place` | synthesis to detailed placement and timing repair, `build/rmm/5_3_place.odb` |
| `make global_route`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later stages; `eco` repairs the last misses on the routed wires, and passes the database on unchanged with `ECO=off` |
| `make clock_schedule_global_route` | the clock schedule check on the global-route database, with the shift that routing brought in run `r3` added |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule checks on the global routes and on the routed wires, and `make own_checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; about 4 h 30 min with 8 threads in run `r3`, up to 42 GB in detailed routing, so nothing else heavy can run beside it |
| `make handoff` | the hand-off views from the final database, their comparison with the block, the pin order check and the clock schedule, collected in `build/rmm/handoff` |
| `make picture ODB=... PNG=...` | a layout picture (`VIEW=cells`, `routes`, `clock` or `congestion`) for a run record |
| `make unit_size` | cells, flops and area by unit from a hierarchical synthesis |
| `make switch_check` | the switch check: the bench with the reader monitor on three runs, `FIGURE switch_latency_cycles` |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
