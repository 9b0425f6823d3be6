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
figure, with the commit and run that made it; open items stand in `signoff/pending`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | RESULT_THROUGHPUT | RUN_BENCH |
| Latency, last-arriving lane to output | <= 36 cycles | RESULT_LATENCY | RUN_BENCH |
| Latency spread after lock | constant | RESULT_SPREAD | RUN_BENCH |
| Cells | planned 50,000, ceiling 100,000 (150,000 synthesized) | RESULT_CELLS | RUN_SYNTH |
| Setup slack, func, SS, placed | >= 0 at sign-off | RESULT_WNS | RUN_PLACE |
| Utilization at the floorplan | 46% | RESULT_UTIL | RUN_PLACE |
| Width to height | 1.0 to 1.3 | RESULT_ASPECT | RUN_PLACE |
| M6 / M7 strap track share | <= 20% each | RESULT_STRAPS | RUN_PLACE |
| SLVT share of cells | <= 25% | RESULT_SLVT | RUN_PLACE |
| Static IR drop per rail, TT | <= 3% | not yet measured at sign-off | |
| Routed, DRC and LVS clean on M1 to M7 | no layer above M7 | not yet routed | |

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
