# Vryburg-RMM

Vryburg-RMM is the rate-matching and resource-grid slice of a broadcast exciter. Turbo-coded
blocks arrive on a 48-bit AXI4-Stream port and are sub-block interleaved into a circular buffer
of four SRAM banks. Two reader slots take them from the redundancy-version offset with the
filler positions skipped, the bits are scrambled per carrier and staged as 16-bit constellation
labels in a resource grid of four SRAM banks, and a readout sends them on a second 48-bit
AXI4-Stream port as scaled I/Q with the reference-signal comb and a tag. Up to 64 carriers
share the block, and a 64x256 SRAM holds their running state. The host reaches it over
AHB-Lite. The block is implemented flat on ASAP7 at 1.125 GHz.

![Routed block, run route_w16](runs/route_w16.png)

The design is not signed off. It is routed, filled and streamed to GDS at full size (run
`route_w16`), and the sign-off command has run on that layout: it printed SIGNOFF FAIL, and every
check that failed outright failed only on a pending row left from before routing, under a check
that otherwise passed. With `signoff/pending` brought up to date after the run, a second run of
just those eight checks (`--only`, so its verdict is SIGNOFF PARTIAL) passed all of them, antenna
being not applicable; every check that remains open stands in the pending list. SIGNOFF OPEN
from one whole run has not been shown. The misses are
setup on one endpoint (-14.6 ps), hold on 44 scan inputs at FF (-7.1 ps), slew on two constant
nets that no repair buffered, the reset synchronizers' clock-pin slew, and five of eighteen SRAM
clock offsets; the power and IR checks stop on the locked `[power]` table. DRC, LVS, routing
aside from two markers, equivalence, the comparison with the RTL and gate-level simulation
pass. RTL freeze is declared at commit `29367c5`.

## Targets and results

The figures come from run `route_w16` (record `runs/route_w16.rst`): the RTL frozen at
commit `29367c5`, built by the flow of commit `42b4e3d` with the final stage of commit `f35c233`. The verification figures come from
the same sign-off run: bench 16 of 16, coverage 99.7% of lines and 99.6% of branches, mutants
29 of 30 and 18 of 20. Every timing figure uses the typical-only SRAM views.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, `clk_core` 888.9 ps | met | -14.6 ps on 1 endpoint (TNS -14.6 ps), sign-off | runs/route_w16.rst |
| Hold at SS, TT and FF | met | -7.1 ps at FF on 44 endpoints, -1.4 ps at TT on 1, met at SS, sign-off | runs/route_w16.rst |
| Insertion delay, `clk_core` and `clk_mod` | at most 350 ps | 306 ps (`clk_core`), 173 ps (`clk_mod`) at SS, final layout | `make clock_schedule` |
| Skew outside the schedule | at most 80 ps | 61 ps at SS, 68 ps at FF | `make clock_schedule` |
| Scheduled SRAM offsets | within 15 ps of plan at SS and FF | 13 of 18 within; context SRAM +16.2 ps at SS, four others -15.2 to -17.4 ps at FF, open | `make clock_schedule` |
| Hold buffers | under 10% of cell area | 6,632 buffers, 483.5 um2, 2.85% | `make own_checks` (layout figures) |
| SLVT cells | at most 28% | 1.96% (2,026 of 103,447) | `make own_checks` (layout figures) |
| Utilization | 53% at the start | 57.0% after routing (cells and SRAMs over the core less the keep-out) | `make own_checks` (layout figures) |
| Scan shift through every chain | every chain | 8 chains, 22,783 flops, all shift a 64-bit pattern | `make own_checks` (scan shift) |
| No unknown control output after reset | none | 0 unknown samples, Icarus four-state | `make own_checks` (xcheck) |
| Throughput | 1.0 data RE per core cycle at 256QAM | 0.9975 (`test=workload`), open | sign-off goals |
| Synthesized cells | at most 100,000 (locked); plan about 50,000 | 88,213 at sign-off's count (size check passes); 103,447 placed standard cells after routing | sign-off size |
| Outline | 3:2, long side east-west | die 272.376 x 183.060 um (49,861 um2) | floorplan stage |
| DRC, LVS | clean | pass (DRC on 107 of 532 windows; LVS traced to the cells' pins, SRAMs as black boxes) | sign-off |
| Static IR drop | 3% per rail | not computed: the check stops on the locked `[power]` table, open | sign-off ir |
| Sign-off at both corners in both modes | SIGNOFF PASS | SIGNOFF FAIL on stale pending rows; open: slack, electrical, clocks, routing (2 markers), power and IR (`tool:`), goals, one fault | runs/route_w16.rst |

## What is closed and what is open

Closed:

- The specification, interface notes and review table (`doc/`), the reference model and its
  cases.
- RTL of every unit at full size, with the nine SRAMs behind registered wrappers. RTL freeze is
  declared at commit `29367c5` (`doc/spec.rst`, section RTL freeze); no later run called for an
  RTL change.
- The testbench with eleven runs; coverage and mutants run in CI.
- Constraints for both modes, scan replacement and stitching into 8 chains, the clock trees
  with the SRAM tap schedule, and the flow from synthesis to GDS and the hand-off views, with a
  scripted hold ECO on the routed database.
- Register names that the comparison with the RTL can pair: memory flops carry their declared
  element and bit, and the three arrays whose flops synthesis drops or merges are listed under
  `[[retimed]]`.
- The first full pass: synthesis to GDS at full size, with the sign-off command run on the
  layout (run `route_w16`). Passing there: lock, design, bench, coverage, mutants, size,
  structure, crossings, equivalence, the comparison with the RTL, gate-level simulation,
  placement, macros, grid, antenna (the kit has no antenna rules), DRC, LVS, corners,
  parasitics, SDC, constrained and exceptions.
- The project's own checks on the final layout: scan shift through all 8 chains, the
  four-state run, hold-buffer area, SLVT share and utilization pass; the clock check passes
  insertion delay and skew.

Open, each in `signoff/pending` with its figure:

- Setup misses by 14.6 ps on one endpoint, where the carrier-table lookup's select runs
  through a chain of four buffers, and hold by up to 7.1 ps at FF on 44 scan inputs that link
  a free-branch register to a gated one. The scripted hold ECO was stopped during its route
  for the time; its first pass reroutes the whole die and needs to be confined to the changed
  nets.
- Slew: the tie-low net that the scan outputs once used (one `TIELOx1` for ten loads) and
  `test_mode` (one buffer for 136 clock-gate test enables, constant in both modes) were never
  repaired, and reach 14 ns and 2.2 ns. The reset synchronizers' clock pins read 110 ps
  against 60 at TT.
- Five SRAM clock offsets lie 15.2 to 17.4 ps from their plan.
- Power and IR: the locked `[power]` table gives `fakeram_256x64` 0.0 mW, and the command
  stops on it, so no power or drop figure exists (a `tool:` row).
- Detailed routing leaves 2 M4 spacing markers where the stacked circular-buffer SRAMs meet.
- Routing took 2 h 26 min, most of it on M2, and the full pass does not fit one session; the
  layout of this run was built in stages, not from a clean checkout in one `make signoff`.
- The throughput figure reads 0.9975 against 1.0: a slot idles when both slots end their blocks
  within one load latency of each other, and three regions leave no block ready.
- `test=switch` gives 0.12 data RE per cycle against the goal of 1.0. Its blocks (K = 40,
  E = 64 and 72) lie far below the least E of 672 bits that the ingest's load latency allows.
- The block holds about 102,000 placed cells against the planned 50,000. The per-carrier tables
  in flops and the ingest's column registers account for most of the difference. The locked
  limit of 100,000 cells applies to the synthesized netlist (88,213 cells), which meets it.

Known weaknesses: the bench catches mutant 22 only through its own timing; the west handshake
assertion checks only the bench's own encoder; the scan shift run adds 10 ps of clock-to-output
to the kit's cell models, since with zero delay its gated-clock flops race; the SRAM tap stage
cannot move a tap closer to its tree net, so an SRAM whose nearest fitting net is far away
(the context SRAM under the keep-out) lands late.

The block is flat, so no separate flat-timing script is needed: sign-off times the whole block
at each corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmm` is the top |
| `tb/` | self-checking testbench (`rmm_tb`) and the SRAM simulation models |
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
| `make global_route`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later stages (`eco` buffers the routed database's hold misses and routes the changed nets again) and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule check and `make own_checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
