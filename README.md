# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Placed layout](runs/layout.png)

**The block is not signed off.** The table below gives each target against the latest measured
figure, with the commit and run that made it; open items stand in `signoff/pending`. The last
whole sign-off run (v4, `runs/v4_signoff.rst`) passed lock, design, size, placement, structure,
grid, bench, coverage, macros, equiv, rtl, lvs, electrical, parasitics, slack and corners; its
crossings failure is mended (run x1), and drc, routing, power, ir, gatesim, clocks, the
constraint checks, mutants and goals had not finished when it was recorded.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | dcf7636, bench run b1 (workload) |
| Latency, last-arriving lane to output | <= 36 cycles | 25 in the workload, 28 at most over the runs | dcf7636, bench run b1 |
| Latency spread after lock | constant | 3 cycles in the workload, 5 at most (not met) | dcf7636, bench run b1 |
| Cells | planned 50,000, ceiling 100,000 (150,000 synthesized) | 145,976 synthesized, 154,499 placed | 7418d32, run h1 |
| Setup slack, func, SS | >= 0 at sign-off | +57.6 ps (sign-off timing, extracted) | 7418d32, runs h1 and v4 |
| Hold slack, func, SS and FF | >= 0 at sign-off | +23.4 ps at SS, +4.6 ps at FF | 7418d32, runs h1 and v4 |
| Setup and hold, shift | >= 0 at sign-off | +653.5 ps setup at SS, +4.6 ps hold at FF | 7418d32, runs h1 and v4 |
| Utilization at the floorplan | 46% | 45.98% | 7418d32, run h1 |
| Width to height | 1.0 to 1.3 | 1.247 (252.8 x 202.8 um die) | 7418d32, run h1 |
| M6 / M7 strap track share | <= 20% each | 11.9% / 11.7% | 7418d32, run h1 |
| SLVT share of cells | <= 25% | 0.5% placed | 7418d32, run h1 |
| Static IR drop per rail, TT | <= 3% | not yet measured at sign-off | |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | routed with no router violation; GDS layer check passes | 7418d32, run h1 |

The RTL is frozen at commit 7418d32. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on the RTL, the layout flow through
scan stitching with the floorplan check, the equivalence check of the stitched netlist against the
RTL, and the sign-off command's early run on the stitched layout.

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make signoff` (the full sign-off run).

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
