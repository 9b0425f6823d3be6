# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Placed block of release 1.2: cells by unit, the ten deskew macros outlined, pins on the west, north and east edges](runs/layout.png)

The current release is 1.2. It is ECO 1, a functional change made on the routed database of
release 1.1, which integration already holds. The interface now states the word pattern that each
lane must keep (interface specification, section 3.1), within which every block enters its
rate-match queue at its fixed cycle. A new counter per port, LATENCY_SLIPS, counts every block
that enters late, so that a change of latency after lock is visible to software (review findings
R39 to R44). The ports, pins, outline, placement and clock tree of release 1.1 are kept, and the
hand-off abstract is unchanged.

**Release 1.2 is not signed off yet.** Run v14, `signoff run signoff/waveney_pcs_eco1.toml` on the
ECO's layout built by make at commit 3846019, passed every check but one, the frozen check
included: the clocks check failed on clock slew at TT, where 190 of the 32,367 clock pins exceed
the 60 ps limit (worst 135.6 ps, at the new LATENCY_SLIPS flip-flops). The ECO hung its 396 new
flip-flops on the existing clock leaves without a buffer of their own, and its repair does not
look at clock slew. Both items stand in `signoff/pending`, and the next ECO round must give the
new sinks leaf buffers of their own. Every one of the project's own checks passed on the layout
(run k2), and the ECO's final netlist is equivalent to the patched RTL. Release 1.1 was signed
off in run v12 from a clean clone, and make still rebuilds its database unchanged.

The releases are commits, with no tags: release 1.0 is 10192dc (run v9) and release 1.1 is 1be7728
(run v12). Release 1.2 is the commit that carries this text, handed over with its open clock
slew (release notes).

The table below gives each target against the figure of run v14 on the ECO's layout, unless
another run is named. Release 1.1's figures of run v12 are given where the ECO moved them.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command, ECO 1 | SIGNOFF PASS | FAIL: clocks (clock slew at TT, 190 pins over 60 ps, worst 135.6 ps), listed in `signoff/pending`; every other check passes | 3846019, run v14 |
| Sign-off command, release 1.1 | SIGNOFF PASS | PASS, 28 checks | 4d5347a, run v12 |
| Project checks on the ECO's layout | all pass | 11 of 11 pass (ring bench, reset check of RTL and final netlist, clock gates, scan flush of 16 chains, SLVT, straps, outline, power sources, queue entry of 8 runs, views) | 3846019, runs k2 and v14 |
| Frozen layout of 1.1 | ports, pins, pin order, outline, placement, clock tree kept | pass; exceptions: 396 new flip-flops, 45 removed cells, 23 moved cells, each group with its reason | 3846019, run v14 |
| ECO size (goals) | cells added <= 5,000, removed <= 100, moved <= 50, nets rerouted <= 12,000 | 4,157 added, 45 removed, 375 resized, 23 moved, 11,153 nets rerouted | 3846019, run v14 |
| Equivalence of the ECO's netlist | equal to the patched RTL | equivalent (sign-off equiv and rtl checks, and the equivalence tool) | 3846019, run v14 |
| Latency after lock | constant (spread 0) within the lane pattern | 0 in every run; every in-pattern run reads LATENCY_SLIPS 0 in all eight counters, and the queue-entry check finds no late entry | 3846019, runs v14 and k2 |
| LATENCY_SLIPS outside the pattern | equal to the late queue entries | run slips: 20 at 100G, 444 at 40G, 5 at quad 25G, 5 and 5 at quad 10G, each equal to the model and to the queue-entry check | 3846019, runs v14 and k2 |
| Quad arbitration wait | within D = 3 cycles within the lane pattern | none above 3 in bounded formal runs to step 38 from reset, none above 2 in 100 random runs of one million cycles at the pattern's edge; unbounded proofs undecided | 6f65d48, runs q38, q46, q49 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | 3846019, run v14 (workload) |
| Latency at the set point, last-arriving lane to output | <= 36 cycles | 25 (28 at most over the runs) in the workload | 3846019, run v14 |
| Setup slack, func, SS | >= 0 | +6.3 ps (v12: +58.4 ps) | 3846019, run v14 |
| Hold slack, func, SS and FF | >= 0 | +24.8 ps at SS, +7.9 ps at FF (v12: +26.4 and +9.2 ps) | 3846019, run v14 |
| Setup and hold, shift | >= 0 | +595.2 ps setup at SS, +7.9 ps hold at FF | 3846019, run v14 |
| Port-register skew | <= 45.5 ps | 20.9 ps func and shift (SS) | 3846019, run v14 |
| Clock slew | <= 60 ps | missed: 135.6 ps at TT, 190 of 32,367 clock pins over, all at or near the ECO's new flip-flops (pending) | 3846019, run v14 |
| Static IR drop per rail, TT | <= 3% | VDD 1.83%, VSS 2.32% (estimate, typical-only macro model, 16 um pads; v12: 1.82% and 2.31%) | 3846019, run v14 |
| Power, workload at TT | (reported) | 106.4 mW, of which 27.8 mW in the ten macros (estimate; v12: 105.2 mW) | 3846019, run v14 |
| Cells | ceiling 300,000 | 173,498 synthesized, 203,477 in the layout with taps, buffers and fill | 3846019, run v14 |
| Die area, outline frozen | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um), unchanged | 3846019, run v14 |
| Utilization at the floorplan | as it results | 53.02% | 3846019, run k2 |
| Width to height | 1.0 to 1.3 | 1.247 | 3846019, run v14 |
| M6 / M7 strap track share | <= 20% each | 17.17% / 17.54% | 3846019, run k2 |
| SLVT share of cells | <= 25% | 0.69% | 3846019, run k2 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; DRC (stock classes only) and LVS pass | 3846019, run v14 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the ECO's netlist, every one of its 32,367 flip-flops on a chain | 3846019, run k2 |
| No unknown control output after reset | four-state check | passes on the patched RTL and on the ECO's netlist | 3846019, run k2 |
| Coverage | >= 90% lines and branches | 98.7% / 97.6% | 3846019, run v14 |
| Mutants | >= 85% of all, >= 70% of control | 27 of 30, 19 of 20 (survivors 14, 21, 31 and 99; mutant 31 is caught by the release's run slips, run b21) | 3846019, run v14 |
| Bench time | < 40 s together | 25.4 s for the 12 runs | 3846019, run v14 |

The routed layout of release 1.1 is pictured in `runs/v12_routed.png`; no routed picture of the
ECO's layout was made. The IR figures take each bump's pad as 16 um square, landing on the M7 straps under
it. The GDS holds no pad, so the chip's bump construction must give that contact. Fed at one point
a bump, the drop would be about 4% (estimate, integration notes section 5, review finding R18).
Power, IR and timing through the deskew macros rest on the macro's typical-only model and are
estimates.

### Open items

* Clock slew at TT on the ECO's new flip-flops (run v14, above), listed in `signoff/pending`.
* D = 3 is not proven for every lane within the pattern. The evidence is bounded formal runs to
  steps 30 and 38 and random runs; three unbounded proof attempts ended undecided at their
  60-minute time-outs (runs q39, q40 and q47). `make check-quad-wait` passes on bounded results
  and says so.
* Outside the lane pattern the reference model's quad count is exact only for short bursts. For
  two ports bursting for 104 to 128 cycles, one unit trial found the queue-entry check and the
  counter apart (12 late entries against 15); no committed run uses that case and the difference
  is not explained.
* `make signoff` from a clean clone, with both sign-offs in one piece, was not run in this
  release's work. Release 1.1's half is run v12 (from a clean clone of 4d5347a); the ECO's half is
  run v14, on a layout built by make in the working checkout.
* ir_point_feeds stays listed in `signoff/pending`, as in release 1.1.
* The CI time of this landing is not yet known; the last measured landing took 595 s.

## Use

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL of
release 1.1, its lock, design and bench checks on ECO 1's patched copy (`make ci-eco1`), the ring
crossing's unit bench over ring periods from 0.93 to 201 ns (`make check-ring`), the project's
clock-gate check of the bench (`make check-gates`), and, in order, the layout flow through scan
stitching with the floorplan check, the equivalence check of the stitched netlist against the RTL
and the sign-off command's early run on the stitched layout. The parts run side by side
(`CI_JOBS`, 4 by default). CI took 595 s on the last measured landing, before the ECO's part was
added.

ECO 1 is built by `make eco1`: it applies `eco/waveney_pcs_eco1.patch` to a copy of the RTL,
testbench, model and vectors in `build/eco1/src` (`make eco1-src`), synthesizes the copy, makes the
ECO on release 1.1's routed database and writes its database, DEF, GDS, netlist and SPEF to
`build/eco1/flow`. `make eco1-equiv` proves the ECO's netlist equal to the patched RTL, and `make
checks-eco1` runs the project's checks on the ECO's layout with the copy's RTL and testbench.

Other targets: `make synth`, `make layout` (through detailed placement, with the picture and the
floorplan check), `make gds`, `make views` (the hand-off views of release 1.2 in
`build/eco1/flow/views/` and of release 1.1 in `build/flow/views/`, listed in the integration notes,
section 9, with a comparison of the two), `make placed-picture` (the picture above) and `make
signoff`. That target rebuilds release 1.1 and runs its sign-off, makes the ECO and runs its
sign-off (`signoff/waveney_pcs_eco1.toml`), writes and compares the views and runs the project's
checks on the ECO's layout. Each configuration keeps its own rows in `runs/signoff.csv`.
`SIGNOFF_FLAGS` passes options to both sign-offs, such as `--record` after a change that moves
their figures. `make check-quad-wait` runs the formal check of the quad arbitration wait under the
lane word pattern (SymbiYosys with ABC) in about 10 minutes on 4 cores. It passes on bounded
results, which it reports as bounded, and on covers that reach a counted slip outside the pattern;
it is not part of `make checks`. A whole `make signoff` takes about four hours on 12 cores and up
to 40 GB of memory, since the two sign-offs run one after the other.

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
| `eco/` | ECO 1: the patch of RTL, testbench, model and vectors, and its layout stages |
| `signoff/` | Sign-off configurations of release 1.1 and ECO 1, locked limits and open items |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script and tool notes |
