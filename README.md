# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Placed layout](runs/layout.png)

**Sign-off passes, and two targets of the specification stay open.** Run v6, `make signoff`
from a clean checkout of commit 21b49f7, gave SIGNOFF PASS with 28 checks passed
(`runs/v6_signoff.rst`), and every project check passed on its layout. Still open, and listed in
`signoff/pending`: the latency varies by a few cycles after lock instead of staying constant, and
idle characters inside mixed blocks are not deleted, so some legal 10G and 25G streams can
overflow the rate-match queue. The block is therefore not complete against the specification.

The table below gives each target against the latest measured figure, with the commit and run
that made it.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | 21b49f7, run v6 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | 21b49f7, run v6 (workload) |
| Latency, last-arriving lane to output | <= 36 cycles | 25 in the workload, 28 at most over the runs | 21b49f7, run v6 |
| Latency after lock | constant | varies by 3 cycles in the workload, 6 at most over the runs (not met) | 21b49f7, run v6 |
| Setup slack, func, SS | >= 0 | +77.4 ps | 21b49f7, run v6 |
| Hold slack, func, SS and FF | >= 0 | +12.4 ps at SS, +2.9 ps at FF | 21b49f7, run v6 |
| Setup and hold, shift | >= 0 | +646.9 ps setup at SS, +2.9 ps hold at FF | 21b49f7, run v6 |
| Static IR drop per rail, TT | <= 3% | VDD 1.70%, VSS 2.19% (estimate, typical-only macro model) | 21b49f7, run v6 |
| Power, workload at TT | (reported) | 96.9 mW, of which 27.1 mW in the ten macros (estimate) | 21b49f7, run v6 |
| Cells | planned about 150,000 (original estimate 50,000), ceiling 300,000 | 145,966 synthesized, 166,768 placed with taps and fill | 21b49f7, run v6 |
| Die area, outline frozen at RTL freeze | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um) | 21b49f7, run v6 |
| Utilization at the floorplan | 46% at RTL freeze, then as it results | 45.98% | 21b49f7, run v6 |
| Width to height | 1.0 to 1.3 | 1.247 (252.8 x 202.8 um die) | 21b49f7, run v6 |
| M6 / M7 strap track share | <= 20% each | 17.2% / 17.5% | 21b49f7, run v6 |
| SLVT share of cells | <= 25% | 0.88% | 21b49f7, run v6 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; 0 router violations; DRC and LVS pass | 21b49f7, run v6 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the final netlist | d1fa8bf checks on the layout of v6 |
| No unknown control output after reset | four-state check | passes on the RTL and the final netlist | d1fa8bf checks on the layout of v6 |
| Coverage | >= 90% lines and branches | 98.6% / 98.3% | 21b49f7, run v6 |
| Mutants | >= 26 of 30, >= 14 of 20 control | 28 of 30, 20 of 20 | 21b49f7, run v6 |
| Bench time | < 40 s together | 31.8 s | 21b49f7, run v6 |

The routed layout of run v6 is in `runs/v6_routed.png`. The hold slack at FF (+2.9 ps) is thin.
The IR figures take each bump's pad as 16 um square, landing on the M7 straps under it. The GDS
holds no pad, so the chip's bump construction must give that contact. Fed at one point a bump,
the drop would be about 4% (estimate, integration notes section 5, review finding R18). A grid
aligned to the bump pitch gave the same figures (finding R19, run i1-e).

The RTL is frozen at commit 7418d32. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the
ring crossing's unit bench over ring periods from 0.93 to 201 ns (`make check-ring`), the
project's clock-gate check of the bench (`make check-gates`), the layout flow through scan
stitching with the floorplan check, the equivalence check of the stitched
netlist against the RTL, and the sign-off command's early run on the stitched layout. A trial from
a clean clone with an empty HOME took 18 minutes (commit eede10e).

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make gds`, `make views` (the hand-off views in `build/flow/views/`, listed in
the integration notes) and `make signoff`, which rebuilds everything, runs the whole sign-off,
writes the views and runs the project's own checks (`make checks`). `SIGNOFF_FLAGS` passes options
to the sign-off command, such as `--record` after a change that moves its figures. A whole run
takes about two hours on 12 cores.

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
