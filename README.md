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

![Routed block, release run r5](runs/r5.png)

**Release 1.1: signed off.** Release 1.1 is commit `f3b1cb1`, built by release run `r5`
(record `runs/r5.rst`). A clean clone of that commit, never moved, ran `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` and then `make handoff` in the same build folder. The
session ended during the sign-off command, and the same two commands went on in the next
session from the same clone and folder, where make found every stage up to the views current.
The sign-off command printed `SIGNOFF PASS rmm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record`: setup +15.3 ps at SS and hold +4.8 ps at FF, in both modes at
SS, TT and FF. The clock schedule checks and the project's own checks passed, and `make
handoff` passed its abstract comparison (five models and their hold models, 988 values each,
worst difference 0.000 ps), the comparison's probe, the pin order and the clock schedule, and
wrote the hand-off with its `SHA256SUMS` (listed in the record). Every figure equals run r4's
to the last digit except the ECO stage's route markers (449, 19, 8 and 0 against r4's 313, 10,
0 and 0), with the same timing after it. `runs/signoff.csv` comes from this run. The pending
list is empty.

**Release 1.2: signed off.** Release 1.2 is release 1.1 with one functional ECO: tag bits
[11:10] of the east output carry each data RE's modulation code (0 on a reference RE), made on
release 1.1's routed database by script (`eco/README.rst`). Release 1.2 is commit `13ba153`,
built by release run `r7` (record `runs/r7.rst`): one uninterrupted `make eco_release
NUM_THREADS=8` from a clean checkout of that commit in the clone of run `r5`, after `make
signoff` there, in 1 h 30 min. It added 283 cells (42 scan flops, 195 cone cells, 38 load buffers
and 8 hold buffers), moved or removed no cell of release 1.1, and routed 757 nets again to 0
markers. It printed `SIGNOFF PASS rmm_eco: 30 passed; not applicable: lock, antenna, rebuilt,
levels`: setup +15.3 ps at SS and hold +4.2 ps at FF, in both modes at SS, TT and FF. Its
[frozen] check against release 1.1's final database passed (ports, placement, clock tree,
pins, pin order and outline kept, with the 42 new registers named as new clock sinks), and its
record check found every figure equal to the `rmm_eco` row. The ECO's three mutants were
caught; the own checks passed (clock schedule at SS and FF, four-state run, switch check, scan
shift through 8 chains of 22,873 flops, layout figures); and `make eco_handoff` found the five
models and their hold models equal to the layout on 996 values each (worst 0.000 ps), with the
probe, pin order and clock schedule passing (`SHA256SUMS` in the record). The layout is byte
for byte that of run `r6` (DEF and netlist; the GDS and SPEF differ only in their dates).
Run `r6` made the first release 1.2 in several steps (its layout by `make eco_release` at
`64f44a5`, its sign-off at `6565f75`) and is superseded by r7. `make signoff` still builds
release 1.1.

**Release 1.0** (commit `022fb22`, run `r3`, record `runs/r3.rst`) is not signed off: r3 ended
SIGNOFF FAIL (hold at FF on port paths, scan-enable slew, the clock schedule). It is superseded
by release 1.1. Run `r4` (commit `0fc2313`, record `runs/r4.rst`) ended SIGNOFF PASS on the
same flow inputs as release 1.1 up to the views. Release 1.1 adds a hold model beside each
timing model (`*_min.lib`, the earliest clock-to-output, for `read_liberty -min`) with its
comparison and probe, `shift` models that time the registers behind the clock gates
(`flow/shift_gates.tcl`), and the ECO stage's guide report.

The RTL froze at commit `29367c5` and has changed twice since, each time for a report
(`221c5a2` and `fce0e47`, listed in `doc/spec.rst`, section RTL freeze). Release 1.2's change is
a patch in `eco/patches`, applied to a copy, so `rtl/` stays release 1.1's.

## Targets and results

The figures come from release run `r5` (release 1.1, commit `f3b1cb1`). Timing is read one
corner a session on the routed wires, as sign-off reads it, and rests on the typical-only SRAM
views.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, `clk_core` 888.9 ps | met | +15.3 ps | sign-off slack; `runs/r5.rst` |
| Hold at SS, TT and FF, both modes | met | +4.8 ps at FF, +13.6 ps at TT, +22.1 ps at SS, in both modes | sign-off slack |
| Insertion delay, `clk_core` and `clk_mod` | at most 350 ps | 340.4 ps (`clk_core`) and 201.1 ps (`clk_mod`) at SS | `make clock_schedule` |
| Skew outside the schedule | at most 80 ps | 65.0 ps at SS, 61.3 ps at FF | `make clock_schedule` |
| Scheduled SRAM offsets | within 15 ps of plan at SS and FF | 18 of 18 within; worst `u_cbuf_bank3` 14.6 ps late at SS, `u_grid_bank0` 11.6 ps early at FF | `make clock_schedule` |
| Electrical (slew, capacitance, fanout) | Liberty limits | no pin over its limit in either mode at SS, TT or FF | sign-off electrical |
| Static IR drop | 3% per rail | 1.10% on VDD and 1.15% on VSS, static, from the block's own M9 pins | sign-off ir |
| Power | estimate | 82.4 mW at the sign-off command's power corner, with the locked SRAM powers | sign-off power |
| Hold buffers | under 10% of cell area | 1,398 buffers, 101.9 um2, 0.62% | `make own_checks` |
| SLVT cells | at most 28% | 2.79% (2,731 of 97,969) | `make own_checks` |
| Utilization | 53% at the start | 53.1% at the start on the fixed die; 55.8% after routing | floorplan stage, `make own_checks` |
| Outline | 3:2, long side east-west; goal at most 49,862 um2 | die 272.970 x 181.980 um, 49,675 um2 | floorplan stage, sign-off goals |
| Throughput | 1.0 data RE per core cycle at 256QAM | 1.0000 (`test=workload`) | sign-off goals |
| Carrier switch to first coded bit out of the reader | within 10 core cycles | 9 (`test=drift`, `test=workload`, `test=backpressure`), no lost turn in 43 ready switches | `make switch_check` |
| Scan shift through every chain | every chain | 8 chains, 22,831 flops, all shift a 64-bit pattern | `make own_checks` |
| No unknown control output after reset | none | 0 unknown samples, Icarus four-state | `make own_checks` |
| Synthesized cells | at most 100,000 (locked); plan about 50,000 | 87,481 (size check passes); by unit in `doc/spec.rst` | sign-off size, `make unit_size` |
| DRC, LVS | clean | pass (DRC on 107 of 532 windows drawn by the command; LVS traced to the cells' pins, SRAMs as black boxes) | sign-off |
| Sign-off at both corners in both modes | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; lock, frozen, antenna, rebuilt, levels and record not applicable | `runs/r5.rst` |

### Release 1.2

From run `r7` (`runs/r7.rst`, commit `13ba153`), on the ECO's layout.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sign-off in both modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, [frozen] and record among them | `signoff/rmm_eco.toml`, `runs/r7.rst` |
| Setup at SS, hold at SS, TT and FF | met | setup +15.3 ps at SS; hold +4.2 ps at FF, +13.2 ps at TT, +25.6 ps at SS, both modes | sign-off slack |
| No cell of release 1.1 moved or removed | none | none; ports, placement, clock tree, pins, pin order and outline kept, 42 new clock sinks excepted | sign-off frozen, layout stage |
| Cells added | a few tens of flops, a few hundred cells at most | 283: 42 scan flops, 195 cone cells, 38 load buffers, 8 hold buffers | layout stage |
| Tag bits [11:10] | out of the constant-output allowance, checked on every RE | 4 constant outputs listed (bits [15:12]); bench 17 of 17 with the tag check on every data and reference RE; 3 mutants of the new logic caught; the sign-off command's mutants 29 of 30 | sign-off structure and bench, `make eco_mutants` |
| Clock schedule at SS and FF | insertion 350 ps, skew 80 ps, SRAM offsets within 15 ps | `clk_core` 340.4 ps and 65.0 ps at SS, worst offset `u_cbuf_bank3` 14.5 ps at SS | `make eco_own_checks` |
| Hold buffers, SLVT | under 10%, at most 28% | 0.63% (1,406 buffers, the ECO's 8 among them), 2.78% | `make eco_own_checks` |
| Scan shift | every chain | 8 chains, 22,873 flops | `make eco_own_checks` |
| Four-state run, switch check | no unknown output, within 10 cycles | 0 unknown samples; 9 cycles | `make eco_own_checks` |
| Hand-off | models within 1 ps of the block | 996 values each, worst 0.000 ps; LEF unchanged | `make eco_handoff` |

## What is closed and what is open

Closed:

- Release 1.2 (run `r7`, one `make eco_release`): the modulation code in tag bits [11:10] as a functional ECO on
  release 1.1's routed database, signed off with SIGNOFF PASS in both modes at SS, TT and FF,
  [frozen] against release 1.1 passing, the own checks and the hand-off passing. The interface
  notes (East output) and the specification (Tag and output order) give the tag as release
  1.2 carries it, and the integration notes (section Release 1.2) what changes for the chip
  team. The review of the change (`eco/review.rst`) has its findings closed.
- Sign-off of release 1.1: release run `r5`, one `make signoff` from a clean clone of
  `f3b1cb1`, ended SIGNOFF PASS in both modes at SS, TT and FF (bench 17 of 17, coverage,
  mutants, size, structure, crossings, equivalence, the comparison with the RTL, gate-level
  simulation, placement, macros, grid, routing, DRC, LVS, corners, parasitics, slack,
  electrical, power, IR, clocks, SDC, constrained, exceptions, faults and goals; lock, frozen,
  antenna, rebuilt, levels and record are not applicable, lock because the clone lay outside
  the work area, whose CI run compares it). The pending list is empty.
- The project's own checks on run r5's layout: the clock schedule on the global routes and on
  the routed wires at SS and FF, the four-state run, the switch check, scan shift, and the
  layout figures (hold buffers, SLVT share, utilization), each in the table above.
- The specification, interface notes, review table (every finding names its run or test) and
  the reference model with its cases.
- RTL at full size with the nine SRAMs. Two changes since run `full_w16`, each with its report:
  the carrier-table lookup takes a registered copy of the pick for each group of eight entries,
  so no select net spans the table, and the reader reads the window's second word only when the
  window reaches it, which leaves the banks to the ingest's flush (throughput 0.9975 to 1.0000,
  `runs/throughput_attempts.rst`).
- The testbench with twelve runs, coverage and mutants in CI; the switch check (`make
  switch_check`) with its lost-turn assertion and counted cover; review case 6 (a partly filled
  last grid word) asserted and covered in `test=backpressure`. `test=switch` prints its rate of
  0.12 data RE per cycle with no goal, the stated rate for blocks (K = 40, E = 64 and 72) below
  the least E of 672 bits.
- Each of run r3's open classes, fixed where it started and confirmed by run r4: the port
  budgets read again after the parasitics (`runs/port_budgets.rst`; routed hold at FF -0.6 ps
  before the ECO against r3's -10.6 ps), the constant nets repaired again on the global routes
  and by the ECO, the tree stage's channel-leaf buffers and gate delay buffers
  (`runs/tree_gated.rst`; routed `clk_core` insertion 340.4 ps and skew 65.0 ps at SS against
  r3's 377.4 and 97.6), and the ECO stage on the routed wires (`runs/eco_r3.rst`; in r4 37 hold
  buffers and 2 slew buffers, 0 markers after its route).
- The hand-off of release 1.1, built by `make handoff` from run r5's final database: abstract
  LEF with the keep-out open on M1 to M4, timing models of the func mode at SS, TT and FF and
  of the shift mode at SS and FF, each with its hold model, the pin order with its check, and
  the planned and achieved skew schedule (`doc/integration.rst`). All five models and their
  hold models matched the routed block on 988 values each (worst difference 0.000 ps), the
  probe's moved value failed by 2.000 ps as it should, the pins matched the committed order,
  and the clock schedule passed at SS and FF. The `shift` models time `scan_in[2:0]` and
  `scan_out[1:0]` through the clock gates.

Open:

- Margins are thin in three places on release 1.1's layout (run r5): hold +4.8 ps at FF, the
  `clk_core` insertion 340.4 ps against 350, and `u_cbuf_bank1` and `u_cbuf_bank3` 14.5 and
  14.6 ps off plan at SS against 15. What would widen them: a larger hold margin in the ECO
  stage (5 ps today) for the FF hold, at the cost of more buffers on paths with setup to spare;
  a shallower `clk_core` tree or lower placement density around the SRAM channels for the
  insertion; and a tap for the two buffer banks that the tree stage plans from the routed delay
  rather than from r3's routing shift. The tree's correction for routing rests on run r3, and
  runs r4 and r5 matched its global-route estimate within 11.3 ps (insertion at SS) and 1.3 ps
  (the worst SRAM offset).
- Detailed routing took 4 h 30 min and 41.1 GB with 8 threads in run r5 (r4 3 h 31 min with
  the same markers after every pass, r3 2 h 46 min). In r4, 45 minutes of it went to passes 4
  to 7 on 14 to 18 markers at the carrier-table gates' clock trunks, which carry the tree's
  non-default rule. A third of the router's memory is the rails' V1 cuts, and
  without the non-default rule the first pass took 16 min against 36 (`runs/route_memory.rst`).
  Neither change is taken in: the sparser cuts need a full run for their drop, and the sign-off
  command measures no crosstalk, which the rule guards against.
- The block holds 97,969 placed standard cells in release 1.1 and 98,252 in release 1.2
  (16,311 and 16,348 um2, taps and fill aside) against the planned 50,000; the size table by
  unit is in the specification.
- The ECO stage's route gave the same markers in run r5 and in the second machine's clone but
  not in run r4 (`doc/flow.rst`, section Repeatability); the cause of r4's difference is not
  found, and the stage now writes its guides so that two runs can be compared.
- Release 1.2 (run `r7`): 40 new registers lengthen one `clk_core` chain to 3,792 flops,
  since each new register joined the nearest chain of its domain; the ECO's pre-route hold
  buffers go only to the new cells' inputs, and hold at FF is 0.6 ps below release 1.1's on an
  existing FIFO register beside them. `make signoff` for release 1.1 last ran at `f3b1cb1`
  (run r5); the commits since change none of its stages' inputs.
- The clock schedule's report on global routes adds run r3's routing shift to the insertion
  and skew but not to the mean.

Known weaknesses: the SRAM views are typical-only; the switch check binds to the reader's
ports and counts offsets with 3 to 12 hits each; the E_min table rests on ingest latencies
measured with the reader idle and is optimistic by up to about 60 cycles of turnaround; the
hold models keep the late path's slope against load. In release run r5 (release 1.1) the
sign-off command's mutant check passed its bars with four survivors (3, 22, 99 and 110).
Mutants 3, 99 and 110 cannot be seen at a port (`runs/mutants_baseline.rst`). Mutant 22 was
caught by an earlier bench only through the timing of one STATUS read. Commit `1249cab`, after
release 1.1's commit, adds a check to `test=qpsk_grid` that catches it at every seed; `make
bench` on that commit leaves survivors 3, 99 and 110, and so does run r7's sign-off on release
1.2's patched copy. Release 1.1's own bench lacks it.

## Hand-off

`make signoff` followed by `make handoff` builds the release from a clean checkout. The
hand-off collects in `build/rmm/handoff`: GDS, abstract LEF, gate-level netlist, SPEF (one
extraction corner, the kit has one RC set), the SDC of both modes, the timing models
`rmm_{SS,TT,FF}.lib` (func) and `rmm_shift_{SS,FF}.lib`, each with its hold model
`*_min.lib`, the pin order (`doc/pin_order.csv`) and the clock schedule reports. `make
abstract_check` compares each model and hold model with the routed block, `make abstract_probe`
shows that comparison failing on a value moved by 2 ps, and `make pin_order_check` compares the
pins with the committed order. Release 1.1's hand-off was built from run `r5`'s database, and
its `SHA256SUMS` are in `runs/r5.rst`. Release 1.2's hand-off, the same files for the ECO's
layout, is built by `make eco_handoff` in `build/eco/handoff` (run `r7`, `SHA256SUMS` in
`runs/r7.rst`); `doc/integration.rst` gives the chip team the outline, pins, supplies,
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
| `eco/` | the functional ECO of release 1.2: patches to a copy of the design, bench and model, mutants, the review, the cone plan and layout scripts |

## Tools and commands

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off and is required. Only `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the switch check; the clock-gate demonstration; the flow through scan stitching; early sign-off on the stitched database; the floorplan and scan target check |
| `make place` | synthesis to detailed placement and timing repair, `build/rmm/5_3_place.odb` |
| `make global_route`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later stages; `eco` repairs the last misses on the routed wires, and passes the database on unchanged with `ECO=off` |
| `make clock_schedule_global_route` | the clock schedule check on the global-route database, with the shift that routing brought in run `r3` added |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule checks on the global routes and on the routed wires, and `make own_checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; about 6 h with 8 threads in run `r4` (3 h 31 min of it detailed routing) and 7 h 40 min in run `r5` (4 h 30 min), up to 43 GB in detailed routing and the ECO, so nothing else heavy can run beside it |
| `make handoff` | the hand-off views from the final database, their comparison with the block, the pin order check and the clock schedule, collected in `build/rmm/handoff` |
| `make abstract_probe` | the abstract comparison on a hold model with one value moved by 2 ps; passes only if the comparison fails |
| `make shift_gate_demo` | OpenSTA on three cells: the register behind a clock gate whose SE is held at 1 has no clock, and is timed once the views' treatment frees the gate (in `make ci`) |
| `make eco_release` | after `make signoff`: release 1.2 from release 1.1's final database, that is the ECO layout (`eco/functional.tcl`), the ECO's mutants, the sign-off command on `signoff/rmm_eco.toml`, the own checks and the hand-off, in `build/eco`; 1 h 30 min with 8 threads in run r7, up to 42 GB in its route (`eco/README.rst` lists its parts) |
| `bash eco/make_src.sh build/eco/src` | the patched copy of release 1.2's design, bench and cases; `make eco_bench` runs its bench |
| `make picture ODB=... PNG=...` | a layout picture (`VIEW=cells`, `routes`, `clock` or `congestion`) for a run record |
| `make unit_size` | cells, flops and area by unit from a hierarchical synthesis |
| `make switch_check` | the switch check: the bench with the reader monitor on three runs, `FIGURE switch_latency_cycles` |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
