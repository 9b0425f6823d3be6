# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Routed layout of run v7](runs/layout.png)

**The sign-off command passes, but the block is not signed off.** Run v7, `make signoff` from a
clean clone of commit c8a18cb, gave SIGNOFF PASS with 28 checks passed (`runs/v7_signoff.rst`).
Two of the project's own checks failed on its layout: the four-state reset check of the final
netlist (every clock-gate enable unknown after reset, cause not yet found), and the queue-entry
check in quad mode (a single-lane port's latency at the set point varies by up to 3 cycles).
The bench also runs longer than its 40 s budget. These, and the IR pass's dependence on the
bump pad, are listed in `signoff/pending`. Release 1.0 is therefore not made: the release notes
(`doc/release_notes.rst`) give what a release holds and what stands in its way, and
`signoff run --release` was not run to its verdict.

The table below gives each target against the figure of run v7, `make signoff` from a clean
clone of commit c8a18cb (`runs/v7_signoff.rst`).

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | c8a18cb, run v7 |
| Project checks | all pass | 9 of 11 pass; reset check of the final netlist and queue entry in quad mode fail | c8a18cb, run v7 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | c8a18cb, run v7 (workload) |
| Latency at the set point, last-arriving lane to output | <= 36 cycles | 25 in the workload, 28 at most over the runs (as measured 20 to 35) | c8a18cb, run v7 |
| Latency after lock | constant (spread 0) | 0 in every run at 100G and 40G; up to 3 cycles for single-lane ports (queue-entry check), not met | c8a18cb, run v7 |
| Idle insertion and deletion, 200 ppm | no overflow on every legal stream | mixed_idles passes: groups of four inserted and deleted at +-200 ppm, frames intact | c8a18cb, run v7 |
| Ring crossing at any clock ratio | no replayed or invented access | unit bench passes at ring periods 0.93 to 201 ns | c8a18cb, run v7 |
| Setup slack, func, SS | >= 0 | +48.5 ps | c8a18cb, run v7 |
| Hold slack, func, SS and FF | >= 0 | +28.1 ps at SS, +9.9 ps at FF | c8a18cb, run v7 |
| Setup and hold, shift | >= 0 | +666.0 ps setup at SS, +9.9 ps hold at FF | c8a18cb, run v7 |
| Static IR drop per rail, TT | <= 3% | VDD 1.78%, VSS 2.33% (estimate, typical-only macro model, 16 um pads) | c8a18cb, run v7 |
| Power, workload at TT | (reported) | 98.4 mW, of which 27.0 mW in the ten macros (estimate) | c8a18cb, run v7 |
| Cells | planned about 150,000 (original estimate 50,000), ceiling 300,000 | 151,463 synthesized, 174,401 placed with taps, hold buffers and fill | c8a18cb, run v7 |
| Die area, outline frozen at RTL freeze | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um) | c8a18cb, run v7 |
| Utilization at the floorplan | 46% at RTL freeze, then as it results | 47.34% | c8a18cb, run v7 |
| Width to height | 1.0 to 1.3 | 1.247 | c8a18cb, run v7 |
| M6 / M7 strap track share | <= 20% each | 17.17% / 17.54% | c8a18cb, run v7 |
| SLVT share of cells | <= 25% | 0.70% | c8a18cb, run v7 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; 0 router violations; DRC and LVS pass | c8a18cb, run v7 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the final netlist | c8a18cb, run v7 |
| No unknown control output after reset | four-state check | passes on the RTL; fails on the final netlist (clock-gate enables) | c8a18cb, run v7 |
| Coverage | >= 90% lines and branches | 98.7% / 97.7% | c8a18cb, run v7 |
| Mutants | >= 85% of all, >= 70% of control | 28 of 30, 20 of 20; both survivors fail the clock-gate check | c8a18cb, run v7 |
| Bench time | < 40 s together | 59 s (not met) | c8a18cb, run v7 |

The routed layout of run v7 is in `runs/v7_routed.png`. The IR figures take each bump's pad as
16 um square, landing on the M7 straps under it. The GDS holds no pad, so the chip's bump
construction must give that contact. Fed at one point a bump, the drop would be about 4% (estimate,
integration notes section 5, review finding R18). A grid aligned to the bump pitch gave the same
figures (finding R19, run i1-e). Power, IR and timing through the deskew macros rest on the
macro's typical-only model and are estimates.

The RTL was frozen at commit 7418d32. The three changes made after it, each for a failing test or
review finding, are listed in the release notes.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the
ring crossing's unit bench over ring periods from 0.93 to 201 ns (`make check-ring`), the
project's clock-gate check of the bench (`make check-gates`), the layout flow through scan
stitching with the floorplan check, the equivalence check of the stitched netlist against the
RTL, and the sign-off command's early run on the stitched layout. A trial from a clean clone with an empty HOME took about 20 minutes
before the checks of this round were added (commit a07a7a3).

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make gds`, `make views` (the hand-off views in `build/flow/views/`, listed in
the integration notes, section 9) and `make signoff`, which rebuilds everything, runs the whole
sign-off, writes the views and runs the project's own checks (`make checks`). `SIGNOFF_FLAGS`
passes options to the sign-off command, such as `--record` after a change that moves its figures.
A whole run takes about two hours on 12 cores and up to 40 GB of memory.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, OpenROAD
(pictures), Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst` with their versions and the step that each runs. The ASAP7 kit and
its flow scripts are read from `$FLOW_HOME`; the seven-layer set-up is generated from them at build
time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The top-level testbench, the deskew macro model and unit benches |
| `model/` | The reference model and the generator of the bench's test vectors |
| `tests/cases/` | Test vectors written by the model |
| `constraints/` | Constraints of the functional and scan-shift modes |
| `platform/` | Generation and check of the seven-layer set-up |
| `flow/` | Layout stages, one script each |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script and tool notes |
