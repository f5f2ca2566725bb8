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

![Routed block of release 1.5 with its spare clusters in green, release run r11](runs/r11.png)

**Release 1.5: not signed off, SIGNOFF OPEN on one goal.** Release 1.5 is a new base build with
three RTL changes: release 1.4's live framing flag (STATUS[4]) in ordinary logic, ID 0x524D4D30
(base revision 3, metal revision 0); a carrier counts as loading from the edge at which the west
port accepts a beat of it, so STATUS and CONFIGURE's idle test see the beats waiting in the
ingest's input buffer; and COMMAND and DATA0 to DATA3 are cleared by the core reset, not
`hresetn`, so after any `hresetn` assertion a command runs exactly as written or not at all.
Release run `r11` (record `runs/r11.rst`) laid it out at commit `153f2e8` and ran the checks at
`92a9da9`, which adds the framing flag's crossing to the sign-off list, in the same clean clone
with `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`, then `make handoff NUM_THREADS=8`. It
printed `SIGNOFF OPEN rmm (not signed off): 28 passed; open: goals; not applicable: frozen,
antenna, rebuilt, levels, record`: every other check passed in both modes at SS, TT and FF (setup
+5.0 ps at SS, hold +6.5 ps at FF, the lock compared), and the one open item is the goal
`bench_data_re_per_cycle`, 0.9970 against 1.0 at K = 6144 and E = 6,424, which stands in
`signoff/pending` with its cause: the block misses one data RE per core cycle at 256QAM
(section Release 1.5 below). The clock schedule, own checks and hand-off passed.
`runs/signoff.csv` comes from `r11`. The layout stages ran once, at `153f2e8`; the first
sign-off invocation there failed its crossings category on the unlisted flag and was stopped
before its verdict, so the target has not run uninterrupted from one commit.

**Release 1.3: signed off.** Release 1.3 is a new base build made ready for metal-only fixes:
tag bits [11:10] in the RTL, a revision byte from tie cells (ID 0x524D4D20), 53 spare clusters
placed after global placement (specification, section Spare cells), pins at their committed
places and sparser M1-M2 rail cuts. Release 1.3 is commit `5937356`, built by release run `r9`
(record `runs/r9.rst`): one `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` and `make
handoff NUM_THREADS=8` in a clean clone. It printed `SIGNOFF PASS rmm: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, record`: setup +1.3 ps at SS and hold +6.6 ps
at FF, in both modes at SS, TT and FF. Its own targets were met: hold at FF +6.6 ps (release
1.1: +4.8), `clk_core` insertion 326.6 ps at SS (340.4), worst SRAM offset 11.6 ps (14.6),
detailed routing 2 h 9 min at 30.9 GB (4 h 30 min, 41.1 GB) and `make signoff` 4 h 8 min (7 h
40 min). Setup at SS, +1.3 ps against release 1.1's +15.3 ps, is the thinnest margin of any
release. The first release run, `r8` at `185839a`, failed on clock slew at TT and on a fault's
build (`runs/r8.rst`). `runs/signoff.csv` comes from `r9`.

**Release 1.4: signed off, with one open item.** Release 1.4 is release 1.3 with a metal-only
ECO (`eco/README.rst`): STATUS[4] shows the core's framing flag live, and ID reads 0x524D4D21.
Four spares of the host cluster `spare_00` and one revision tie make it, with 10 nets changed
on V1, M2, V2, M3, V3 and M4 and no cell added, moved, resized or removed. Release run `r10`
(record `runs/r10.rst`) ran `make metal_release` on release 1.3's final database, whose DEF
and spare record match `eco/base.sha256`, and printed `SIGNOFF PASS rmm_metal: 29 passed; not
applicable: lock, antenna, rebuilt, levels, record`, its [frozen] table included, in both modes
at SS, TT and FF, with setup +1.3 ps at SS and hold +6.6 ps at FF; the own checks and the hand-off (models within 0.000 ps of the block) passed, and the abstract LEF is release 1.3's. Open: the
layout steps ran at commit `0dc6627` and the checks again at `6552a9d`, after a fault of the
ECO's own sign-off configuration was corrected, so the target has not yet run uninterrupted
from a clean checkout; and `r10` ran in run r8's folder, rebuilt to release 1.3 from its ECO
stage, not in `r9`'s clean clone.

**Release 1.2: signed off.** Release 1.2 is release 1.1 with one functional ECO: tag bits
[11:10] of the east output carry each data RE's modulation code (0 on a reference RE), made on
release 1.1's routed database by script (`eco/README.rst` at commit `13ba153`). Release 1.2 is
commit `13ba153`, built by release run `r7` (record `runs/r7.rst`): one uninterrupted `make
eco_release NUM_THREADS=8` in the clone of run `r5`, after `make signoff` there, in 1 h 30 min.
It printed `SIGNOFF PASS rmm_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels`:
setup +15.3 ps at SS and hold +4.2 ps at FF, in both modes at SS, TT and FF, with its [frozen]
check against release 1.1's final database passing. The ECO's own files (`eco/`,
`signoff/rmm_eco.toml`) left the head once its patches were in the RTL, and stay in the history.

**Release 1.1: signed off.** Release 1.1 is commit `f3b1cb1`, built by release run `r5` (record
`runs/r5.rst`): `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` and `make handoff` in one
build folder of a clean clone, over two sessions with make finding every stage up to the views
current in the second. It printed `SIGNOFF PASS rmm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record`: setup +15.3 ps at SS and hold +4.8 ps at FF, in both modes
at SS, TT and FF. The clock schedule checks, the own checks and the hand-off's checks passed
(five models and their hold models, 988 values each, worst difference 0.000 ps).

**Release 1.0** (commit `022fb22`, run `r3`) ended SIGNOFF FAIL and is superseded by release
1.1.

The RTL froze at commit `29367c5` and has changed five times since, each with its reason
(`doc/spec.rst`, section RTL freeze): `221c5a2` and `fce0e47` for reports, `2baf80e` for
release 1.3, and `7f14531` and `153f2e8` for release 1.5.

## Releases

| Release | Commit | Run | Verdict | Rebuild from a clean checkout of the commit |
|---|---|---|---|---|
| 1.0 | `022fb22` | `r3` | SIGNOFF FAIL, superseded | `make signoff NUM_THREADS=8` |
| 1.1 | `f3b1cb1` | `r5` | SIGNOFF PASS `rmm`, 28 passed | `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record && make handoff NUM_THREADS=8` |
| 1.2 | `13ba153` | `r7` | SIGNOFF PASS `rmm_eco`, 30 passed | `make signoff NUM_THREADS=8 && make eco_release NUM_THREADS=8` |
| 1.3 | `5937356` | `r9` | SIGNOFF PASS `rmm`, 28 passed (first run `r8` at `185839a` failed) | `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record && make handoff NUM_THREADS=8` |
| 1.4 | `6552a9d` (layout at `0dc6627`) | `r10` | SIGNOFF PASS `rmm_metal`, 29 passed; not yet one uninterrupted run | `make signoff NUM_THREADS=8 && make metal_release NUM_THREADS=8 SIGNOFF_ARGS=--record` |
| 1.5 | `92a9da9` (layout at `153f2e8`) | `r11` | SIGNOFF OPEN `rmm`, 28 passed, goals open on the pending throughput goal; not signed off | `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record && make handoff NUM_THREADS=8` |

At commit `13ba153`, `make signoff` builds release 1.1 and `make eco_release` then builds
release 1.2 beside it in `build/eco`. At commit `60dbcfe`, `make signoff` builds release 1.3 and
`make metal_release` then builds release 1.4 beside it in `build/metal`, after checking the base
layers against `eco/base.sha256`; those scripts stay in `eco/` and `signoff/rmm_metal.toml`,
outside the build and CI of the head. At the head, `make signoff` builds release 1.5: the
commits after `92a9da9` change no input of its layout stages: they touch the throughput sweep,
the documents, the records, the pending item's text and the bench's printed text for the
mixed phase, which names no bound. The thread count is pinned at 8, at which every stage up to
detailed routing has repeated to the last digit (`doc/flow.rst`, section Repeatability);
release 1.3's final DEF came out byte for byte the same in run `r9` and in r8's folder.

## Targets and results

The first table's figures come from release run `r5` (release 1.1, commit `f3b1cb1`); the
sections below give each later release's. The newest layout is release 1.5's (run `r11`,
section Release 1.5). Timing is read one corner a session on the routed wires, as sign-off reads
it, and rests on the typical-only SRAM views.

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
| Throughput | 1.0 data RE per core cycle at 256QAM with two or more carriers active | 1.0000 from release 1.1's `test=workload`, four carriers at K = 1024 with E of 6,800 to 7,400, far from the claim's condition; at the condition the block misses the goal (section Release 1.5) | sign-off goals |
| Carrier switch to first coded bit out of the reader | within 10 core cycles | 9 (`test=drift`, `test=workload`, `test=backpressure`), with release 1.1's bench | `make switch_check` |
| Scan shift through every chain | every chain | 8 chains, 22,831 flops, all shift a 64-bit pattern | `make own_checks` |
| No unknown control output after reset | none | 0 unknown samples, Icarus four-state | `make own_checks` |
| Synthesized cells | at most 100,000 (locked); plan about 50,000 | 87,481 (size check passes); by unit in `doc/spec.rst` | sign-off size, `make unit_size` |
| DRC, LVS | clean | pass (DRC on 107 of 532 windows drawn by the command; LVS traced to the cells' pins, SRAMs as black boxes) | sign-off |
| Sign-off at both corners in both modes | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; lock, frozen, antenna, rebuilt, levels and record not applicable | `runs/r5.rst` |

### Release 1.2

From run `r7` (`runs/r7.rst`, commit `13ba153`), on the ECO's layout. The `eco_*` targets named
are those of that commit.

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

### Release 1.3

From run `r9` (`runs/r9.rst`, commit `5937356`), with release 1.1's figures (run `r5`) beside
them. Every figure of the first table of this section (release 1.1's) was measured again in
`r9` and met its requirement; the ones that moved are here.

| Target | Goal | Release 1.1 (`r5`) | Release 1.3 (`r9`) | Status |
|---|---|---|---|---|
| Sign-off in both modes at SS, TT and FF | SIGNOFF PASS | 28 passed | SIGNOFF PASS, 28 passed | met |
| Setup at SS | met | +15.3 ps | +1.3 ps, on a carrier's clock-gate enable | met, thin |
| Hold at FF | at least +5 ps | +4.8 ps | +6.6 ps (+13.8 at TT, +26.6 at SS) | met |
| `clk_core` insertion at SS | at most 330 ps | 340.4 ps | 326.6 ps, skew 60.3 ps | met |
| SRAM offsets from plan | within 12 ps at SS and FF | 14.6 ps (`u_cbuf_bank3`, SS) | 11.6 ps (`u_cbuf_bank1`, FF), 5.2 ps at SS | met |
| Clock slew at TT | at most 60 ps | under 60 ps (check passed) | 53.7 ps | met |
| Detailed routing, 8 threads | within 3 h, under 36 GB | 4 h 30 min, 41.1 GB | 2 h 9 min with a 6 min pause, 30.9 GB | met |
| `make signoff` | about 6 h | 7 h 40 min | 4 h 8 min | met |
| Spares | about 1% of the standard-cell area, every register within about 30 um of a cluster on its clock | none | 53 clusters of 21 cells, 143.0 um2 (0.93%), farthest register 26.7 um | met |
| Revision ties | kept through the flow, each beside its partner | none | byte 0x20, partners within 0.31 um on the global-route and final databases | met |
| Static IR drop | 3% per rail | 1.10% VDD, 1.15% VSS | 1.46% VDD, 1.21% VSS | met |
| Power | estimate | 82.4 mW | 83.0 mW | |
| Hold buffers, SLVT | under 10%, at most 28% | 0.62%, 2.79% | 0.68% (1,512), 2.65% | met |
| Synthesized cells | at most 100,000 | 87,481 | 87,696 | met |
| Hand-off | models within 1 ps of the block | 988 values, 0.000 ps | 996 values each, worst 0.000 ps; probe fails by 2.000 ps; pins match | met |

### Release 1.4

From run `r10` (`runs/r10.rst`), on the metal-only ECO's layout of release 1.3.

| Target | Goal | Release 1.4 (`r10`) | Status |
|---|---|---|---|
| Sign-off in both modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS `rmm_metal`, 29 passed | met |
| [frozen] against release 1.3's final database | ports, base layers, clock tree, pins, pin order, outline and V4 to M9 kept | 16 of 16 items, 0 changes each; `nets_rerouted` 10 | met |
| Cells | none added, moved, resized or removed, fill included | none (the ECO's own check on 740,432 cells); the command's figure counts 1 added and 1 removed, not explained | met, figure listed |
| Layers | M1 to M4 and their vias | V1, M2, V2, M3, V3, M4: six layers; M4 is drawn by self-aligned double patterning (ASAP7 design rule manual, Table 2.3.1), so it may cost more than one mask | met |
| Crossing into the synchronizer | within the 888 ps bound | +772.5 ps at SS, +830.9 ps at FF (flow) | met |
| Hold between the synchronizer's flops | met without a new cell | +7.7 ps at FF (flow) | met |
| Setup at SS, hold at FF (block) | met | +1.3 ps, +6.6 ps (release 1.3's) | met |
| Own checks | clock schedule, hold buffers, SLVT, scan shift, four-state run, switch check, spare check | all pass; STATUS reads 0 after each reset in the four-state run | met |
| ECO mutants | each caught | 5 of 5 | met |
| One run of the target from a clean checkout | uninterrupted | layout at `0dc6627`, checks again at `6552a9d`, in r8's folder | open |
| Hand-off | models within 1 ps of the block | 996 values each, worst 0.000 ps; probe fails by 2.000 ps; pins match; LEF unchanged | met |

### Release 1.5

From run `r11` (`runs/r11.rst`; layout at `153f2e8`, checks at `92a9da9`), with release 1.3's
figures (run `r9`) beside them. The throughput figures come from the sign-off bench of that run
and from the sweep of run record `throughput_claim` at width 16, on the same RTL.

| Target | Goal | Release 1.3 (`r9`) | Release 1.5 (`r11`) | Status |
|---|---|---|---|---|
| Sign-off in both modes at SS, TT and FF | SIGNOFF PASS | 28 passed | SIGNOFF OPEN: 28 passed, goals open on the pending throughput goal | open |
| Throughput, two carriers at 256QAM with equal E in both slots, E at least E_min, encoder at full rate | 1.0 data RE per core cycle | 1.0000 with the old workload (far from the condition) | `test=workload`: 1.0000 (K 40, E 776), 0.9970 (K 6144, E 6,424), 0.9978 (K 6144, E 6,144); over the sweep from E_min up, least 0.9943 (K 6144), bound 0.992 to 0.997 by K; no K of the table reads 1.0000 on every seed at any E run with 32 seeds or more | missed at every K from 40 to 6144, for every E and seed count run; pending |
| Throughput with E not all equal | 1.0 data RE per core cycle | none | `test=workload`'s mixed phase (K 40 and 512, E 1,152 and 1,400, comb every 12 REs) 0.9832; the sweep's mixes of two to four carriers, 32 to 98 cases each, read 0.8033 to 0.9869 at width 16 (least of the cases run 0.8033, K 1024 and 6144 mixed). These are the least and greatest of the cases run, not bounds: with E not all equal no figure is a bound (specification, section Throughput) | missed; pending |
| Setup at SS | met | +1.3 ps | +5.0 ps, on a carrier's clock-gate enable | met |
| Hold at FF | at least +5 ps | +6.6 ps | +6.5 ps (+14.2 at TT, +17.1 at SS) | met |
| `clk_core` insertion at SS | at most 350 ps (release 1.3's own target 330) | 326.6 ps | 342.7 ps, skew 61.8 ps | met; own target missed |
| SRAM offsets from plan | within 15 ps at SS and FF (release 1.3's own target 12) | 11.6 ps | 14.4 ps (`u_context_ram`, FF), 13.5 ps at SS | met; own target missed |
| Clock slew at TT | at most 60 ps | 53.7 ps | 51.6 ps | met |
| Detailed routing, 8 threads | within 3 h, under 36 GB | 2 h 9 min, 30.9 GB | 2 h 56 min, 31.2 GB, beside other jobs | met |
| Crossings | every crossing listed | passed | 12 of 12, with the framing flag's synchronizer listed | met |
| RTL repairs | a test that fails before each repair and passes after it | none | `test=host`'s loading steps and `make loading_check` (every accepted beat keeps its carrier busy, 596,564 carrier cycles judged), `make split_check` (480 trials, 224 ran, 256 not run, 0 split); both fail on the RTL before the repair, and faults `loading_block_rise_late` and `command_hresetn_reset` make them fail in sign-off | met |
| Spares, revision byte | about 1%, kept through the flow | 0.93%, 0x20 | 0.93% (53 clusters), 0x30, partners within 0.31 um | met |
| Static IR drop | 3% per rail | 1.46% VDD, 1.21% VSS | 1.54% VDD, 1.21% VSS | met |
| Power | estimate | 83.0 mW | 85.9 mW (the two-carrier workload's activity) | |
| Hold buffers, SLVT | under 10%, at most 28% | 0.68%, 2.65% | 0.60% (1,341), 2.65% | met |
| Synthesized cells | at most 100,000 | 87,696 | 87,536 | met |
| Mutants | bars of the sign-off command | 29 of 30 | 29 of 30 (survivors 3, 99 and 110), control 18 of 20 | met |
| Hand-off | models within 1 ps of the block | 996 values each, worst 0.000 ps | 996 values each, worst 0.000 ps; probe fails by 2.000 ps; pins match; LEF release 1.3's byte for byte | met |

## What is closed and what is open

Closed:

- Release 1.5's RTL repairs, each with a test that fails on the RTL before it and passes after
  it: the west port's buffered beats count as loading for their carrier (`test=host`'s loading
  steps, `make loading_check`, mutant `loading_buffer_dropped`, fault
  `loading_block_rise_late`), and `hresetn` no longer reaches COMMAND or DATA0 to DATA3
  (`make split_check`, fault `command_hresetn_reset`). The live framing flag moved from release
  1.4's spares into the RTL with its mutants and the STATUS[4] check, and its crossing is listed.
  The interface notes, the specification and the integration notes (section Release 1.5) state
  what the block does now. Release run `r11` laid it out and passed every check but the open
  goal; the clock schedule, the own checks and the hand-off passed.
- The interface notes give what an idle report leaves behind: up to 22 REs of a carrier can
  still leave after STATUS reads it idle, 5 in the readout's output stages, 16 in the FIFO and
  1 in the output register. The bench's STATUS check in `test=short` allows the same 22 (run
  record `runs/idle_tail.rst`). The RTL and layout are unchanged.
- The throughput goal is measured at the claim's condition: `test=workload` runs two carriers
  at 256QAM with equal E at E_min for K = 40 and 6144, at E = K for K = 6144, and a mixed phase
  printed with no bound, since with E not all equal the specification gives none. The
  specification's E_min table gives for each row the least figure seen with both slots reading
  and a bound, and the sweep behind it rebuilds from committed files (`scripts/throughput_sweep.py`,
  `scripts/throughput_bound.py`, run record `throughput_claim`).
- Release 1.4's change on release 1.3's layout (run `r10`): the patches, the copy's bench with
  the live check and its five mutants caught (`make metal_mutants`), the layout steps from
  spares and metal alone, SIGNOFF PASS of `signoff/rmm_metal.toml` with its [frozen] table,
  its crossing and its three faults, and the own checks on the new layout. The interface notes,
  the specification, the integration notes (section Release 1.4) and review rows 17, 18 and 30
  to 35 describe it.
- Release 1.3 (run `r9`, commit `5937356`): one `make signoff` and `make handoff` from a clean
  clone, SIGNOFF PASS in both modes at SS, TT and FF, the clock schedule and own checks passing,
  and every own target of the release met (section Release 1.3 above). It carries the tag and
  revision byte in the RTL with the bench's tag check on every RE, its ID check after every
  reset and the mutant check (`make mutant_check`, in CI); the spare stage, the revision ties and
  their partners, `make spare_check` with its fault; pins at their committed places; the
  sparser rail cuts and the tree rule kept at double spacing on M4 to M7 only
  (`runs/route_trunks.rst`); the ECO stage's split of clock leaves over 57 ps; and the review
  of the plan and of the built stage (review table, rows 15, 16 and 19 to 29). The hashes of
  its final DEF and spare record are in `eco/base.sha256`.
- Release 1.2 (run `r7`, one `make eco_release`): the modulation code in tag bits [11:10] as a functional ECO on
  release 1.1's routed database, signed off with SIGNOFF PASS in both modes at SS, TT and FF,
  [frozen] against release 1.1 passing, the own checks and the hand-off passing. The interface
  notes (East output) and the specification (Tag and output order) give the tag as release
  1.2 carries it, and the integration notes (section Release 1.2) what changes for the chip
  team. The review of the change (`eco/review.rst` at `13ba153`) has its findings closed.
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
  window reaches it, which leaves the banks to the ingest's flush (throughput 0.9975 to 1.0000
  with release 1.1's workload of four carriers at K = 1024, `runs/throughput_attempts.rst`).
- The testbench with twelve runs, coverage and mutants in CI; the switch check (`make
  switch_check`) with its lost-turn assertion and counted cover; review case 6 (a partly filled
  last grid word) asserted and covered in `test=backpressure`. `test=switch` prints its rate of
  0.12 data RE per cycle with no goal, the stated rate for blocks (K = 40, E = 64 and 72) below
  the least E, then 672 bits (776 bits in the specification's current table).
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

- Release 1.5 is not signed off: the block misses one data RE per core cycle at 256QAM, the goal
  `bench_data_re_per_cycle` (0.9970 in `r11`), listed in `signoff/pending` with its cause. With
  equal E it reads less than 1.0000 on some seed at every K of the E_min table (least 0.9943 at
  K = 6144). With E not all equal no figure is a bound: the least of the cases run is 0.8033
  (K = 1024 and 6144 mixed), and a case that was not run can read less. The cause is the
  reader's bank priority, which stalls the ingest's in-order write stage while both slots read
  one bank (specification, section Ingest load latency and the least E); three mends tried in copies
  did not reach 1.0 and none was adopted (run record `throughput_claim`).
- Release 1.5's layout ran at `153f2e8` and its checks at `92a9da9`, after the first sign-off
  invocation failed on the framing flag's unlisted crossing and was stopped before its verdict;
  the target has not run uninterrupted from one commit. Release 1.5 misses two of release 1.3's
  own, tighter targets while meeting the requirements' limits: `clk_core` insertion 342.7 ps at
  SS (330) and the worst SRAM offset 14.4 ps (12). Run record `clock_r11` traces both to wires
  whose routed delay departs from the tree stage's estimate: carrier 5's segment-gate subtree
  root routed three times its pin box (+28.4 ps), and the context RAM's tap net 14 ps faster
  than estimated, twice the routing shift that the taps allow for from run r3. Both misses were
  already shown by the global-route clock check (339.0 ps, four offsets beyond 12 ps at FF);
  the flow stops only at the limits. No fix was tried.
- Release 1.4 has not yet run as one uninterrupted `make metal_release` from a clean checkout
  after `make signoff`: in run `r10` the layout steps ran at `0dc6627` and the checks again at
  `6552a9d`, after the fault `metal_revision_unchanged` was corrected, in run r8's folder
  rebuilt to release 1.3 rather than in `r9`'s clone. A clean clone of the head with `make
  signoff` and `make metal_release` makes it.
- Sign-off's frozen check counts one cell added and one removed on release 1.4's layout while
  its `base_layers` item finds no change and the two DEFs and netlists hold the same cells by
  name and master; which cells the figure counts was not found.
- The rule nets' spans on M4 in the carrier table's gate band hold most of what the tree rule
  still costs the router. Moving them to M6 was prepared and not routed
  (`runs/route_trunks.rst`).
- The `clk_mod` reset synchronizer on the north edge is 150.0 um from the nearest `clk_mod`
  spare cluster in release 1.5 (133.5 um in runs `t2` and `r9`), since the reset synchronizers
  seed no cluster.
- Setup at SS is +5.0 ps in release 1.5 (run `r11`) and +1.3 ps in release 1.3 (run `r9`), on
  a carrier's clock-gate enable, against release 1.1's +15.3 ps; global routing reads it at
  -84.7 ps before repair in `r11`.
- Release 1.3's detailed routing in `r9` ran beside other jobs and was stopped for 6 min while
  memory was short, so its 2 h 9 min is not a clean measure of the router alone.
- The block holds 97,969 placed standard cells in release 1.1, 98,252 in release 1.2 and
  97,801 in release 1.3 (16,311, 16,348 and 16,306 um2, taps, fill and spares aside) against
  the planned 50,000; the size table by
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
ports and counts offsets with 3 to 12 hits each; the E_min table rests on the longest loads seen
with both slots reading, and the sweep has seen longer ones (823 cycles at K = 6144 against the
table's 797), so its E_min are low estimates; the throughput bounds with equal E are the least
seen less a margin, not proven, and a condition that was not run can read less; with E not all
equal the figures are the least and greatest of the cases run and bound nothing; the hold
models keep the late path's slope against load. The ingest's third loading entry, the second beat in its input
buffer, cannot be reached with legal inputs (a block's second-to-last beat never completes a
row, so two carriers never share the buffer), so a mutant that ties it to 0 is equivalent and
no test can catch it. `split_check` gives each flop its loaded or reset value, and so does not
model a flop that goes metastable; its trials include transfers taken at the reset's first
edge, where DATA0 to DATA3 or COMMAND may still store the written value while the core is held
in reset. The readout's term of the STATUS data bit is seen by no bench run: a mutant that
drops it (`runs/idle_tail/data_readout_dropped.patch`) passes all twelve runs, and no test
reaches that state yet. A DATA write is ignored during a core reset. A refused transfer taken at the reset's
first edge holds `ahb_readyout` low and loses its ERROR's second cycle (interface notes). In release run r5 (release 1.1) the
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
pins with the committed order. Release 1.5's hand-off was built from run `r11`'s database, and
its `SHA256SUMS` are in `runs/r11.rst`; release 1.3's, from run `r9`, in `runs/r9.rst` (release 1.1's, from run `r5`, in `runs/r5.rst`). Release 1.2's hand-off, the same files for the ECO's
layout, was built by `make eco_handoff` at commit `13ba153` in `build/eco/handoff` (run `r7`,
`SHA256SUMS` in `runs/r7.rst`). `doc/integration.rst` gives the chip team the outline, pins,
supplies, clocks, scan, constraints and what the hand-off leaves unchecked.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rmm` is the top |
| `tb/` | self-checking testbench (`rmm_tb`), the switch monitor and its check, the loading monitor and its check, and the simulation models |
| `model/` | Python reference model; `gen_cases.py` writes `tests/cases/` |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `tests/mutants/`, `tests/faults/` | mutants that the bench must catch (`make mutant_check`), and deliberate faults that the sign-off command's fault check runs against the project's own checks |
| `tests/rmm_split_tb.sv` | the split check's own bench |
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
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; the mutant check of `tests/mutants`; the switch check; the loading check; the split check; the clock-gate demonstration; the flow through scan stitching; early sign-off on the stitched database; the floorplan and scan target check |
| `make place` | synthesis to detailed placement and timing repair, `build/rmm/5_3_place.odb`, with the spare stage (`make spares`) after global placement |
| `make global_route`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the later stages; `eco` repairs the last misses on the routed wires, and passes the database on unchanged with `ECO=off` |
| `make clock_schedule_global_route` | the clock schedule check on the global-route database, with the shift that routing brought in run `r3` added |
| `make signoff` | everything to GDS, then the sign-off command, the clock schedule checks on the global routes and on the routed wires, and `make own_checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; 4 h 8 min with 8 threads in run `r9` (release 1.3; 2 h 9 min of it detailed routing, up to 31.8 GB), with nothing else above 32 GB beside it; in run `r11` (release 1.5) the layout steps to the views took 4 h 32 min (2 h 56 min of it detailed routing, up to 32.2 GB in the ECO stage) and the checks 1 h 2 min |
| `make handoff` | the hand-off views from the final database, their comparison with the block, the pin order check and the clock schedule, collected in `build/rmm/handoff` |
| `make metal_release` (at commit `60dbcfe`) | release 1.4 from release 1.3's final database in `build/rmm`: checks it against `eco/base.sha256`, applies `eco/patches` to a copy in `build/metal/src`, draws the metal-only change (`make metal_layout`), then `make metal_mutants`, `metal_signoff` (`signoff/rmm_metal.toml`), `metal_own_checks` and `metal_handoff`; `eco/README.rst`. The head's Makefile no longer includes these rules |
| `make abstract_probe` | the abstract comparison on a hold model with one value moved by 2 ps; passes only if the comparison fails |
| `make shift_gate_demo` | OpenSTA on three cells: the register behind a clock gate whose SE is held at 1 has no clock, and is timed once the views' treatment frees the gate (in `make ci`) |
| `make spare_check ODB=...` | every spare cell and revision tie as the spare stage left it, at its recorded place, and the revision byte that the ties give (in `make own_checks`, on the global-route and final databases) |
| `make mutant_check` | each mutant of `tests/mutants` (three tag mutants, a wrong revision bit, three of the live framing flag and one of the loading report) must fail the bench with the line of its own check; `MUTANT_DIR=runs/idle_tail bash scripts/mutant_check.sh build/idle_tail` runs the two data-bit mutants of run record `idle_tail` and fails on its survivor (not in CI) |
| `make picture ODB=... PNG=...` | a layout picture (`VIEW=cells`, `routes`, `clock` or `congestion`) for a run record |
| `make unit_size` | cells, flops and area by unit from a hierarchical synthesis |
| `make switch_check` | the switch check: the bench with the reader monitor on three runs, `FIGURE switch_latency_cycles` |
| `make loading_check` | a monitor bound into `rmm` requires every carrier with an accepted beat to read busy in the carrier table until its block is covered, on the bench's twelve runs (in `make ci` and `make own_checks`) |
| `make split_check` | COMMAND writes with `hresetn` falling just before the edge that ends the data phase, each capturing flop given its loaded or reset value at random; the core must run the written command or none (in `make ci` and `make own_checks`) |
| `python3 scripts/throughput_sweep.py K:E ...` | data REs per core cycle of carriers at 256QAM at each (K, E) point or mix, in the sign-off bench, with `--widths`, `--seeds`, `--carriers`, `--comb` and `--rtl`; writes a CSV table (not in CI) |
| `python3 scripts/throughput_bound.py --width W --emin K:E,... FILES` | the least figure and bound of each E_min row, and each mix's range, from the sweep's tables |
| `CORNER=slow ODB=... [SPEF=...] OUT=... openroad -no_init -exit scripts/clock_tree_probe.tcl` | every `clk_core` register's clock arrival, the path to the latest one and to `SRAM_PATHS`, and each SRAM's offset, one corner a session (not in CI) |
| `python3 scripts/clock_compare.py A.csv B.csv` | two probe tables matched register by register: mean and latest by branch, and the gates that moved most |
| `python3 scripts/def_wires.py DEF INST/PIN ...` | routed length by layer of the nets that the named pins drive |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
