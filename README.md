# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Routed layout of run v12](runs/layout.png)

**The block is signed off.** Run v12, `make signoff` from a clean clone of commit 4d5347a, gave
SIGNOFF PASS with 28 checks passed, and every one of the project's own checks passed on its
layout (`runs/v12_signoff.rst`). One item stays listed in `signoff/pending`: the IR figures rest
on the bump pad's contact with the straps. The bench runs within its 40 s budget (35.4 s in v12,
29.0 s in v11). `signoff run --release` on the same build also passed (run record of v12), and
release 1.1 is tagged v1.1 (`doc/release_notes.rst`).

In quad mode the reorder now serves the oldest head block first, so that a single-lane block's
wait for an output position stays within the 3 cycles that rate matching makes up. Bounded formal
runs and long random runs found no wait above that bound for lanes at up to the 25.78125 Gb/s
word rate. The bound is not proven, and a lane that delivers words in more consecutive cycles
than that rate allows can exceed it (review finding R38, `runs/q16_quad_fix.rst`).

The table below gives each target against the figure of run v12, `make signoff` from a clean
clone of commit 4d5347a (`runs/v12_signoff.rst`), unless another run is named.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | 4d5347a, run v12 |
| Project checks | all pass | 11 of 11 pass (ring bench, reset check of RTL and final netlist, clock gates, scan flush, SLVT, straps, outline, power sources, queue entry, views) | 4d5347a, run v12 |
| Quad arbitration wait | within D = 3 cycles | none above 3 in bounded formal runs to step 39 from reset, none above 2 in random runs of 20 million cycles, for lanes at up to 25.78125 Gb/s; unbounded proof undecided; exceeded by lanes faster than that rate | 4d5347a, runs q16 to q37 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | 4d5347a, run v12 (workload) |
| Latency at the set point, last-arriving lane to output | <= 36 cycles | 25 in the workload, 28 at most over the runs (as measured 15 to 38, the queue's deviation included) | 4d5347a, run v12 |
| Latency after lock | constant (spread 0) | 0 in every run; every block enters its rate-match queue in its cycle (queue-entry check, all seven runs) | 4d5347a, run v12 |
| Idle insertion and deletion, 200 ppm | no overflow on every legal stream | mixed_idles passes: groups of four inserted and deleted at +-200 ppm, frames intact | 4d5347a, run v12 |
| Ring crossing at any clock ratio | no replayed or invented access | unit bench passes at ring periods 0.93 to 201 ns; reset check of the final netlist passes | 4d5347a, run v12 |
| Setup slack, func, SS | >= 0 | +58.4 ps | 4d5347a, run v12 |
| Hold slack, func, SS and FF | >= 0 | +26.4 ps at SS, +9.2 ps at FF | 4d5347a, run v12 |
| Setup and hold, shift | >= 0 | +585.9 ps setup at SS, +9.2 ps hold at FF | 4d5347a, run v12 |
| Port-register skew | <= 45.5 ps | 20.7 ps func and shift (SS) | 4d5347a, run v12 |
| Static IR drop per rail, TT | <= 3% | VDD 1.82%, VSS 2.31% (estimate, typical-only macro model, 16 um pads) | 4d5347a, run v12 |
| Power, workload at TT | (reported) | 105.2 mW, of which 27.8 mW in the ten macros (estimate) | 4d5347a, run v12 |
| Cells | planned about 171,500 at 20 lock engines (original estimate 50,000), ceiling 300,000 | 173,017 synthesized, 199,365 placed with taps, hold buffers and fill | 4d5347a, run v12 |
| Die area, outline frozen at RTL freeze | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um) | 4d5347a, run v12 |
| Utilization at the floorplan | 46% at RTL freeze, then as it results | 53.02% | 4d5347a, run v12 |
| Width to height | 1.0 to 1.3 | 1.247 | 4d5347a, run v12 |
| M6 / M7 strap track share | <= 20% each | 17.17% / 17.54% | 4d5347a, run v12 |
| SLVT share of cells | <= 25% | 0.68% | 4d5347a, run v12 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; 0 router violations; DRC (stock classes only) and LVS pass | 4d5347a, run v12 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the final netlist | 4d5347a, run v12 |
| No unknown control output after reset | four-state check | passes on the RTL and on the final netlist | 4d5347a, run v12 |
| Coverage | >= 90% lines and branches | 98.8% / 97.7% | 4d5347a, run v12 |
| Mutants | >= 85% of all, >= 70% of control | 29 of 30, 19 of 20; both survivors fail the clock-gate check | 4d5347a, runs v12 and b8 |
| Bench time | < 40 s together | 35.4 s in sign-off (29.0 s in run v11) | 4d5347a, run v12 |

The routed layout of run v12 is in `runs/v12_routed.png`. The IR figures take each bump's pad as
16 um square, landing on the M7 straps under it. The GDS holds no pad, so the chip's bump
construction must give that contact. Fed at one point a bump, the drop would be about 4% (estimate,
integration notes section 5, review finding R18). A grid aligned to the bump pitch gave the same
figures (finding R19, run i1-e). Power, IR and timing through the deskew macros rest on the
macro's typical-only model and are estimates.

The RTL was frozen at commit 7418d32. The changes made after it, each for a failing test or
review finding, are listed in the release notes.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the
ring crossing's unit bench over ring periods from 0.93 to 201 ns (`make check-ring`), the
project's clock-gate check of the bench (`make check-gates`), and, in order, the layout flow
through scan stitching with the floorplan check, the equivalence check of the stitched netlist
against the RTL and the sign-off command's early run on the stitched layout. The four parts run
side by side (`CI_JOBS`, 4 by default). CI took 1,416 s when they ran one after another, and
1,073 s in this parallel form on the landing of commit 10192dc.

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make gds`, `make views` (the hand-off views in `build/flow/views/`, listed in
the integration notes, section 9) and `make signoff`, which rebuilds everything, runs the whole
sign-off, writes the views and runs the project's own checks (`make checks`). `SIGNOFF_FLAGS`
passes options to the sign-off command, such as `--record` after a change that moves its figures.
`make check-quad-wait` runs the formal check of the quad arbitration wait (SymbiYosys with ABC's
bounded and unbounded engines); it is not part of `make checks`, and it fails, because it passes
only on unbounded proofs and its task of the interface's free lane pattern is refuted.
A whole run takes about two hours on 12 cores and up to 40 GB of memory.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, OpenROAD
(pictures), SymbiYosys with Yosys and ABC (formal runs), Python 3 and GNU make, and the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst` with their versions and the step that each runs. The ASAP7 kit and
its flow scripts are read from `$FLOW_HOME`; the seven-layer set-up is generated from them at build
time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The top-level testbench, the deskew macro model and unit benches |
| `formal/` | Formal harness of the quad arbitration wait |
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
