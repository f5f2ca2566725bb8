# Vryburg-RMM

Vryburg-RMM is the rate-matching and resource-grid slice of a broadcast exciter. Turbo-coded
blocks arrive on a 48-bit AXI4-Stream port and are sub-block interleaved into a circular buffer
of four SRAM banks. Two reader slots take them from the redundancy-version offset with the
filler positions skipped, the bits are scrambled per carrier and staged as 16-bit constellation
labels in a resource grid of four SRAM banks, and a readout sends them on a second 48-bit
AXI4-Stream port as scaled I/Q with the reference-signal comb and a tag. Up to 64 carriers
share the block, and a 64x256 SRAM holds their running state. The host reaches it over
AHB-Lite. The block is implemented flat on ASAP7 at 1.125 GHz.

![Placed block, COMPACT_WIDTH 16](runs/place_w16.png)

The design is not signed off. It is placed, its clock trees are built and it is globally
routed with setup and hold met at both corners on the routes' estimated parasitics. Detailed
routing, GDS and the full sign-off run on a layout are the next stage.

## Targets and results

The placement figures come from commit `8a433ae` built from a clean clone (run record
`place_w16`). The clock-tree and global-route figures come from the same RTL (records
`clock_tree` and `global_route`). The bench, coverage and mutant figures come from commit
`47b94b2`. No figure rests on a routed and extracted layout yet, and every timing figure uses
the typical-only SRAM views, so all are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, `clk_core` 888.9 ps | met | worst +1.7 ps, TNS 0 after global route | runs/global_route.rst |
| Hold at SS and FF | met | worst +4.2 ps after global route | runs/global_route.rst |
| Insertion delay, `clk_core` and `clk_mod` | at most 350 ps | latest register 342 ps (`clk_core`), 246 ps (`clk_mod`) at SS | runs/clock_tree.rst |
| Skew outside the schedule | at most 80 ps | 58 ps at SS, 56 ps at FF | runs/clock_tree.rst |
| Scheduled offsets | within 15 ps of plan at SS and FF | SS within 11 ps; FF: context SRAM 22 ps off its plan of -33 ps, open | runs/clock_tree.rst |
| Hold buffers | under 10% of cell area | 7,058 buffers, 515 um2, 3.0% | runs/global_route.rst |
| SLVT cells | at most 28% | 1.8% | runs/global_route.rst |
| Throughput | 1.0 data RE per core cycle at 256QAM | 0.9975 (`test=workload`), open | bench, commit `47b94b2` |
| Placed cells | about 50,000 | 93,314 standard cells at placement, 6,780 taps, 9 SRAMs | runs/place_w16.rst |
| Starting utilization | 53% | 53.8% after stitching | runs/place_w16.rst |
| Outline | 3:2, long side east-west | core 268.38 x 179.01 um | runs/place_w16.rst |
| Static IR drop | 3% per rail | not analysed | |
| Sign-off at both corners in both modes | SIGNOFF PASS | not run on a layout | |

Verification figures (commit `47b94b2`): all 11 bench runs pass against the reference model
with every assertion's antecedent covered, coverage is 99.7% of lines and 99.6% of branches,
and 29 of 30 mutants (all modules) and 18 of 20 (control logic) are caught.

## What is closed and what is open

Closed:

- The specification, interface notes and review table (`doc/`), the reference model and its
  cases.
- RTL of every unit at full size, with the nine SRAMs behind registered wrappers.
- The testbench with eleven runs, coverage and mutants in CI.
- Constraints for both modes, the flow through global routing with timing met at both corners,
  the clock trees with the SRAM tap schedule, scan replacement and stitching into 8 chains.
- The project's own checks: scan shift through every chain (passes on the placed and the tree
  databases), the four-state run (no unknown control output after any reset), layout figures
  and the clock schedule.

Open, each in `signoff/pending` with its figure:

- Detailed routing did not finish in the time, so there is no GDS, no DRC, LVS, antenna, IR or
  extracted timing, and no sign-off run on a layout.
- The context SRAM's tap lands 22 ps off its planned offset at FF.
- The throughput figure reads 0.9975 against 1.0: a slot idles when both slots end their blocks
  within one load latency of each other, and three regions leave no block ready.
- `test=switch` gives 0.12 data RE per cycle against the goal of 1.0. Its blocks (K = 40,
  E = 64 and 72) lie far below the least E of 672 bits that the ingest's load latency allows.
- The block holds about 93,000 placed cells against the planned 50,000. The per-carrier tables
  in flops and the ingest's column registers account for most of the difference.
- RTL freeze is not declared. The RTL changed after the routed run's netlist (the reader's
  row registers and the east `tlast` reset), so the next flow run starts from synthesis.

Known weaknesses: the bench catches mutant 22 only through its own timing; the west handshake
assertion checks only the bench's own encoder; and the scan shift run adds 10 ps of
clock-to-output to the kit's cell models, since with zero delay its gated-clock flops race.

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
| `make global_route`, `make route`, `make gds`, `make views` | the later stages and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule check and `make own_checks` |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
