# Vryburg-RMM

Vryburg-RMM is the rate-matching and resource-grid slice of a broadcast exciter. Turbo-coded
blocks arrive on a 48-bit AXI4-Stream port and are sub-block interleaved into a circular buffer
of four SRAM banks. Two reader slots take them from the redundancy-version offset with the
filler positions skipped, the bits are scrambled per carrier and staged as 16-bit constellation
labels in a resource grid of four SRAM banks, and a readout sends them on a second 48-bit
AXI4-Stream port as scaled I/Q with the reference-signal comb and a tag. Up to 64 carriers
share the block, and a 64x256 SRAM holds their running state. The host reaches it over
AHB-Lite. The block is implemented flat on ASAP7 at 1.125 GHz.

![Routed block, run full_w16](runs/full_w16.png)

The design is not signed off. A clean checkout was built from synthesis to GDS at full size
and the sign-off command run on that layout (run `full_w16`, record `runs/full_w16.rst`): it
printed SIGNOFF OPEN, with every failing check on the pending list. 23 checks pass, among them
DRC, LVS, routing with no marker, clocks, equivalence, the comparison with the RTL, gate-level
simulation and the five planted faults. Open are setup (-10.9 ps on 3 endpoints), hold at FF and
TT on scan inputs (-13.2 ps), slew on 61 to 83 pins behind two heavily loaded buffers, the
power and IR checks (which stop on the locked `[power]` table), and the throughput goal.
The project's clock check fails at FF (skew outside the schedule 80.5 ps against 80, two SRAM
offsets 17 ps early). The build was not one uninterrupted `make signoff`: the ECO stage ran the
machine out of memory in its incremental route and was stopped, and the make was resumed with
the ECO stage off, which is now the default (`runs/full_w16.rst`, section How it ran).
RTL freeze is declared at commit `29367c5`.

## Targets and results

The figures come from run `full_w16` (record `runs/full_w16.rst`): the RTL frozen at commit
`29367c5`, built from a clean clone of commit `33b28b3` with the ECO stage off (`ECO=off`,
commit `f049df7`), signed off with the pending list of commit `a481f64`. The verification
figures come from the same sign-off run: bench 16 of 16, coverage 99.7% of lines and 99.6% of
branches, mutants 29 of 30 and 18 of 20. Every timing figure uses the typical-only SRAM views.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, `clk_core` 888.9 ps | met | -10.9 ps on 3 endpoints (TNS -19.0 ps), sign-off | runs/full_w16.rst |
| Hold at SS, TT and FF | met | -13.2 ps at FF on 183 endpoints, -5.1 ps at TT on 10, met at SS (+0.7 ps), sign-off | runs/full_w16.rst |
| Insertion delay, `clk_core` and `clk_mod` | at most 350 ps | 335 ps (`clk_core`), 179 ps (`clk_mod`) at SS, final layout | `make clock_schedule` |
| Skew outside the schedule | at most 80 ps | 79.8 ps at SS, 80.5 ps at FF, open | `make clock_schedule` |
| Scheduled SRAM offsets | within 15 ps of plan at SS and FF | 16 of 18 within; `u_grid_bank2` and `3` 17.1 and 17.3 ps early at FF, open | `make clock_schedule` |
| Clock-pin slew and port skew | sign-off limits | pass in both modes at every corner | sign-off clocks |
| Hold buffers | under 10% of cell area | 7,062 buffers, 514.8 um2, 3.03% | `make own_checks` (layout figures) |
| SLVT cells | at most 28% | 2.10% (2,183 of 104,118) | `make own_checks` (layout figures) |
| Utilization | 53% at the start | 57.1% after routing (cells and SRAMs over the core less the keep-out) | `make own_checks` (layout figures) |
| Scan shift through every chain | every chain | 8 chains, 22,783 flops, all shift a 64-bit pattern | `make own_checks` (scan shift) |
| No unknown control output after reset | none | 0 unknown samples, Icarus four-state | `make own_checks` (xcheck) |
| Throughput | 1.0 data RE per core cycle at 256QAM | 0.9975 (`test=workload`), open | sign-off goals |
| Carrier switch to first coded bit out of the reader | within 10 core cycles | 9 (`test=drift`, `test=workload`, `test=backpressure`) | `python3 tb/switch_check.py` |
| Synthesized cells | at most 100,000 (locked); plan about 50,000 | 88,213 at sign-off's count (size check passes); 104,118 placed standard cells after routing | sign-off size |
| Outline | 3:2, long side east-west | die 272.376 x 183.060 um (49,861 um2) | floorplan stage |
| DRC, LVS | clean | pass (DRC on 107 of 532 windows; LVS traced to the cells' pins, SRAMs as black boxes) | sign-off |
| Electrical (slew, capacitance, fanout) | Liberty limits | slew over 320 ps on 61 pins at SS and TT, 83 at FF (worst 372.9 ps), open | sign-off electrical |
| Static IR drop | 3% per rail | not computed: the check stops on the locked `[power]` table, open | sign-off ir |
| Sign-off at both corners in both modes | SIGNOFF PASS | SIGNOFF OPEN; open: slack, electrical, power and IR (`tool:`), goals | runs/full_w16.rst |

## What is closed and what is open

Closed:

- The specification, interface notes and review table (`doc/`), the reference model and its
  cases.
- RTL of every unit at full size, with the nine SRAMs behind registered wrappers. RTL freeze is
  declared at commit `29367c5` (`doc/spec.rst`, section RTL freeze); no run has yet led to an
  RTL change (the carrier-table lookup's select is the first candidate, see below).
- The testbench with twelve runs; coverage and mutants run in CI.
- The switch check, which runs the bench with a monitor bound into the reader: no lost turn at
  a switch, and at most 9 core cycles from a slot's last turn, or from the offer to an idle
  slot, to the new block's first coded bit. `test=switch` prints its rate of 0.12 data RE per
  cycle with no goal, the stated rate for blocks (K = 40, E = 64 and 72) far below the least E
  of 672 bits that the ingest's load latency allows.
- Constraints for both modes, scan replacement and stitching into 8 chains, the clock trees
  with the SRAM tap schedule, and the flow from synthesis to GDS and the hand-off views.
- The full pass: a clean checkout built to GDS at full size and the sign-off command run on
  it, SIGNOFF OPEN (run `full_w16`). Passing there: design, bench, coverage, mutants, size,
  structure, crossings, equivalence, the comparison with the RTL, gate-level simulation,
  placement, macros, grid, routing, DRC, LVS, corners, parasitics, clocks, SDC, constrained,
  exceptions and faults; antenna is not applicable (the kit has no antenna rules).
- The fixes that run `route_w16` pointed to, each seen in run `full_w16`: a gap between the
  stacked SRAMs (no router marker left), a buffer for clock sinks far from their leaf (the
  reset synchronizers' clock-pin slew from 114 to 45 ps), a tie cell for each constant pin and
  `test_mode` buffered (neither net is over its limits now).
- The project's own checks on the final layout: scan shift through all 8 chains, the
  four-state run, hold-buffer area, SLVT share and utilization pass; the clock check passes at
  SS.

Open, each in `signoff/pending` with its figure:

- Setup misses by 10.9 ps on 3 endpoints, where the carrier-table lookup's select runs
  through a chain of four buffers, with four hold buffers on the same path and the launching
  register clocked 50 ps after the capturing one. Hold misses by up to 13.2 ps at FF on 183
  scan inputs that link a free-running register to a gated one.
- The ECO stage, which repairs both on the routed wires, is off: its setup repair took the
  three endpoints to +6.0 ps, but its incremental detailed route reached 1.49 million markers
  on one net and 46 GB of memory a third of the way through its first pass (`ECO=on` runs it).
- Slew over the Liberty's 320 ps on 61 to 83 pins, loads of `BUFx10` buffers with 66 to 75
  loads that placement's repair built; no repair on routed wires looks at slew.
- The clock check at FF: skew outside the schedule 80.5 ps against 80, and the second grid
  pair 17 ps early against its plan.
- Power and IR: the locked `[power]` table gives `fakeram_256x64` 0.0 mW, and the command
  stops on it, so no power or drop figure exists (a `tool:` row; tried again with signoff
  1.6d, same stop).
- Detailed routing takes about 2 h 10 min with 8 threads and 42 GB, most of it on M2.
- The throughput figure reads 0.9975 against 1.0: a slot idles when both slots end their blocks
  within one load latency of each other, and three regions leave no block ready.
- The block holds about 104,000 placed cells against the planned 50,000. The per-carrier tables
  in flops and the ingest's column registers account for most of the difference. The locked
  limit of 100,000 cells applies to the synthesized netlist (88,213 cells), which meets it.

Known weaknesses: the bench catches mutant 22 only through its own timing; the west handshake
assertion checks only the bench's own encoder; the scan shift run adds 10 ps of clock-to-output
to the kit's cell models, since with zero delay its gated-clock flops race; the SRAM taps and
the tree are judged on placement parasitics, which read clock-pin slews about 10 ps lower and
the grid SRAMs' FF offsets about 4 ps later than the routed wires do; the ECO's looping route
was stopped without its cause found.

The block is flat, so no separate flat-timing script is needed: sign-off times the whole block
at each corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmm` is the top |
| `tb/` | self-checking testbench (`rmm_tb`), the switch monitor and its check, and the simulation models |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/` |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings in `flow/settings.tcl` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state run, layout figures, clock schedule) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records with report excerpts and layout pictures |

## Tools and commands

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off and is required. Only `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the flow through scan stitching; early sign-off on the stitched database; the floorplan and scan target check |
| `make place` | synthesis to detailed placement and timing repair, `build/rmm/5_3_place.odb` |
| `make global_route`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later stages and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC); `eco` passes the routed database on unchanged unless `ECO=on`, which repairs setup and buffers hold misses and routes the changed nets again |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule check and `make own_checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; about 3 h 40 min with 8 threads, and up to 42 GB in detailed routing |
| `make picture ODB=... PNG=...` | a layout picture (`VIEW=cells`, `routes`, `clock` or `congestion`) for a run record |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 tb/switch_check.py` | the switch check: the bench with the reader monitor on three runs, `FIGURE switch_latency_cycles` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
