# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Placed block of release 1.3: cells by unit, the ten deskew macros outlined, pins on the west, north and east edges](runs/layout.png)

The current release is 1.3, a new layout of the whole block from the source tree. It keeps the
function of release 1.2 (the lane word pattern of the interface specification, section 3.1, and
the LATENCY_SLIPS counters) and mends five faults of that release (review findings R45 to R49).
In quad mode, rate matching now deletes a repeated ordered set, so a continuous Local or Remote
Fault from a link partner 200 ppm fast passes without overflow. It keeps the start of a frame that
follows a damaged block in the gap, and it writes 0 in the unused field of the terminate blocks
that it re-encodes. At 100G and 40G the lane monitor checks every round from alignment on, so
block lock, marker lock and BIP3 are checked while the port is down and in the first marker
interval. SLOT_LANE reads 0 without marker lock. The interface and the specification also state
the pacer's behaviour at an empty queue, the quad output order, the lock engines' give-up, the
quad hand-out from a backlog, the ring clock range and the output valid after a core reset.

**Release 1.3 is signed off.** Run v15, `signoff run signoff/waveney_pcs.toml --record` on the
layout of commit a966571 (run a4) built by make in the working checkout, ended SIGNOFF PASS with
28 checks passed. Every project check passed on that layout (run k3), and the hand-off abstract is
identical to release 1.2's (run w2). The release's testbench adds one case to a966571's, and its
function checks pass (run b33).

The releases are commits, with no tags: release 1.0 is 10192dc (run v9), release 1.1 is 1be7728
(run v12) and release 1.2 is fb8d75c (run v14, not signed off). Release 1.2 was an ECO on release
1.1's routed database. Its patch and layout stages stay in `eco/` and `tools/eco1*`, outside the
build and CI, and run at commit fb8d75c. Release 1.3 needs none of them: its RTL holds the patch,
and the whole flow to GDS takes about ten minutes.

The table below gives each target against the figure of run v15, the whole sign-off of the layout
of commit a966571, unless another run is named.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | a966571, run v15 |
| Project checks on the final layout | all pass | all pass (ring bench, reset check of RTL and final netlist, clock gates, scan flush of 16 chains, SLVT, straps, outline, power sources, queue entry of 8 runs, views) | a966571, run k3 |
| Abstract against release 1.2 | unchanged for integration | identical LEF (743 pins); model pins unchanged, pin capacitances within 16.1 fF | a966571, run w2 |
| Faults of release 1.2 (R45 to R49) | each case fails on 1.2 and passes | pass in runs mixed_idles, line_errors, bip_markers, resets, forty_hundred and reconfigure | a966571 and f03e2a4, runs b30, b31, v15, b33 |
| Latency after lock | constant (spread 0) within the lane pattern | 0 in every run; the queue-entry check finds no late entry in the in-pattern runs | a966571, runs v15 and k3 |
| Quad arbitration wait | within D = 3 cycles within the lane pattern | no trace to step 30 (bounded, not a proof); covers reach a counted slip outside the pattern | a966571, run q53 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | a966571, run v15 (workload) |
| Latency at the set point, last-arriving lane to output | <= 36 cycles | 25 (28 at most over the runs) | a966571, run v15 |
| Setup slack, func, SS | >= 0 | +58.4 ps | a966571, run v15 |
| Hold slack, func, SS and FF | >= 0 | +27.3 ps at SS, +9.7 ps at FF | a966571, run v15 |
| Setup and hold, shift | >= 0 | +598.4 ps setup at SS, +9.7 ps hold at FF | a966571, run v15 |
| Port-register skew | <= 45.5 ps | 8.9 ps func, 16.7 ps shift (SS) | a966571, run v15 |
| Clock slew | <= 60 ps | 28.8 ps at TT, no pin over | a966571, run v15 |
| Static IR drop per rail, TT | <= 3% | VDD 1.86%, VSS 2.36% (estimate, typical-only macro model, 16 um pads) | a966571, run v15 |
| Power, workload at TT | (reported) | 105.0 mW, of which 27.7 mW in the ten macros (estimate) | a966571, run v15 |
| Cells | ceiling 300,000 | 175,250 synthesized, 200,642 in the layout with taps, buffers and fill | a966571, run v15 |
| Die area | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um) | a966571, run v15 |
| Utilization at the floorplan | as it results | 53.78% | a966571, run k3 |
| Width to height | 1.0 to 1.3 | 1.247 | a966571, run v15 |
| M6 / M7 strap track share | <= 20% each | 17.17% / 17.54% | a966571, run k3 |
| SLVT share of cells | <= 25% | 0.90% | a966571, run k3 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; DRC (stock classes only) and LVS pass | a966571, run v15 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the final netlist, all 32,423 flip-flops on a chain | a966571, run k3 |
| No unknown control output after reset | four-state check | passes on the RTL and the final netlist | a966571, run k3 |
| Coverage | >= 90% lines and branches | 99.2% / 98.4% | a966571 and f03e2a4, runs v15 and b33 |
| Mutants | >= 85% of all, >= 70% of control | 27 of 30, 19 of 20 (survivors 4, 14, 21 and 99) | a966571 and f03e2a4, runs v15 and b33 |
| Bench time | < 40 s together | 23.6 s for the 12 runs (22.6 s in b33) | a966571, run v15 |

The IR figures take each bump's pad as 16 um square, landing on the M7 straps under it. The GDS
holds no pad, so the chip's bump construction must give that contact. Fed at one point a bump,
the drop would be about 4% (estimate, integration notes section 5, review finding R18). Power, IR
and timing through the deskew macros rest on the macro's typical-only model and are estimates.

### Open items

* Mutants 4 (group 1's marker-miss count held at 1) and 21 (the E1 type constant of the
  half-block split) survive in runs v15 and b33. The case added for mutant 4 does not catch it.
  Both need a better test. Mutants 14 and 99 hold clock enables open, which no port shows; the
  project's clock-gate check fails on both (run b8).
* D = 3 is not proven for every lane within the pattern. The evidence is bounded formal runs to
  steps 30 and 38 and random runs; three unbounded proof attempts ended undecided (runs q39, q40,
  q47).
* No bound is derived for the wait of a quad port left out of the two output positions
  (interface, section 4.2). Every such wait in the runs of d1 was one cycle, and by reasoning
  longer waits are possible (run d2).
* With no driving cell on the inputs, the views' SS model misses input hold by 2.61 ps. A buffer
  at the chip's scan inputs is needed (integration notes, section 9).
* `make signoff` from a clean clone was not run for this release; v15 and k3 ran on the working
  checkout's build. The gatesim check ran on a966571's testbench, not on the release's.
* ir_point_feeds stays listed in `signoff/pending`.
* The CI time of this landing is not yet known; the last measured landing took 561 s.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the
ring crossing's unit bench over ring periods from 0.93 to 201 ns (`make check-ring`), the
project's clock-gate check of the bench (`make check-gates`), and, in order, the layout flow
through scan stitching with the floorplan check, the equivalence check of the stitched netlist
against the RTL and the sign-off command's early run on the stitched layout. The parts run side
by side (`CI_JOBS`, 4 by default).

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make gds`, `make views` (the hand-off views in `build/flow/views/`, listed in
the integration notes, section 9), `make placed-picture` (the picture above), `make checks` (the
project's own checks of the layout) and `make signoff`. That target builds the layout, runs its
sign-off (`signoff/waveney_pcs.toml`), writes the views and runs the project's checks.
`SIGNOFF_FLAGS` passes options to the sign-off, such as `--record` after a change that moves its
figures. `make check-quad-wait` runs the formal check of the quad arbitration wait under the lane
word pattern (SymbiYosys with ABC) in about 10 minutes on 4 cores. It passes on bounded results,
which it reports as bounded, and on covers that reach a counted slip outside the pattern; it is
not part of `make checks`. A whole `make signoff` takes about two hours on 12 cores and up to 40
GB of memory.

## Tools

The project needs the installed `signoff` command, which is its sign-off, Verilator, OpenROAD
(pictures), SymbiYosys with Yosys and ABC (formal runs), Python 3 and GNU make, and the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst` with their
versions and the step that each runs. The ASAP7 kit and its flow scripts are read from
`$FLOW_HOME`; the seven-layer set-up is generated from them at build time.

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
| `eco/` | ECO 1 of release 1.2, kept for reference and run at commit fb8d75c |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, review table, integration notes and release notes |
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script and tool notes |
