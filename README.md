# Waveney-PCS

Waveney-PCS is the receive half of a bifurcating Ethernet PCS retimer. It takes eight SerDes lanes
as 40-bit words on a 1.1 GHz core clock, forms two groups of four lanes through an 8x8 crossbar,
and runs each group as one 100GBASE-R port, one 40GBASE-R port or four 25GBASE-R or 10GBASE-R
ports. Block lock, marker lock and deskew follow IEEE 802.3 Clause 82. Ten 128x64 two-clock
macros hold the deskew banks, and each group delivers up to two descrambled 66-bit blocks per
cycle, rate-matched to the core clock, to the transmit PCS. The block is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7).

![Placed block of release 1.5: cells by unit, the ten deskew macros outlined, pins on the west, north and east edges](runs/layout.png)

The current release is 1.5, a new layout of the whole block from the source tree. It keeps the
function of release 1.4 and mends one fault of that release (review finding R51). In quad mode a
single-lane port that is half a block out of step holds the second half of each block. When that
half held an ordered set, the second half of a type 0x2D or 0x55 block, or idles, and the next
block had an invalid sync header or an unknown type, the half was dropped, so the ordered set
never left and four idles went uncounted. Rate matching now completes such a half with four idles
and writes it to the queue ahead of the damaged block, counted in IDLES_INSERTED, as release 1.4
does for a held terminate. The interface specification now bounds the wait of a quad port left
out of the two output positions: its block leaves at most 8 cycles after its slot, as derived in
the specification, section 8.2 (run d3).

**Release 1.5 is signed off.** Run v19, `make signoff` with `SIGNOFF_FLAGS="--record -j 8"` in a
clean clone of commit 717a1a6, built the layout, ended the sign-off with SIGNOFF PASS and 28
checks passed, wrote the hand-off views and passed every project check. Its layout is identical to
that of run a6 in the working checkout. The hand-off abstract is identical to release 1.4's (run
w4). The release's testbench adds the case of the fault to run mixed_idles; it fails on release 1.4 (run
b47) and passes on the mended RTL (runs b48, v19).

The releases are commits, with no tags: release 1.0 is 10192dc (run v9), release 1.1 is 1be7728
(run v12), release 1.2 is fb8d75c (run v14, not signed off), release 1.3 is 08e952f (run v15) and
release 1.4 is c11c572 (run v17).
Release 1.2 was an ECO on release 1.1's routed database. Its patch and layout stages stay in
`eco/` and `tools/eco1*`, outside the build and CI, and run at commit fb8d75c. Releases 1.3 to
1.5 need none of them: the RTL holds the patch, and the whole flow to GDS takes under ten
minutes.

The table below gives each target against the figure of run v19, the whole `make signoff` from a
clean clone of commit 717a1a6, unless another run is named.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | 717a1a6, run v19 |
| Project checks on the final layout | all pass | all pass (ring bench, reset check of RTL and final netlist, clock gates, scan flush of 16 chains, SLVT, straps, outline, power sources, queue entry of 8 runs, views) | 717a1a6, run v19 |
| Abstract against release 1.4 | unchanged for integration | identical LEF (743 pins); model pins unchanged, pin capacitances within 10.7 fF | 717a1a6, run w4 |
| Fault of release 1.4 (R51) | the case fails on 1.4 and passes | fails on 1.4 with 9 errors, passes on the mended RTL; all four pairs of set block and damage in both groups | f83b9ae, runs b47, b48 |
| Wait of a quad port left out | a bound that holds | at most 8 cycles after its slot with ready high (derived, not reached in a run) | 3905ab5, run d3 |
| Latency after lock | constant (spread 0) within the lane pattern | 0 in every run; the queue-entry check finds no late entry in the in-pattern runs | 717a1a6, run v19 |
| Quad arbitration wait | within D = 3 cycles within the lane pattern | no trace to step 30 (bounded, not a proof); covers reach a counted slip outside the pattern; the reorder is unchanged since | a966571, run q53 |
| Throughput, both groups at 100G | >= 1.42 blocks/cycle | 1.4201 | 717a1a6, run v19 (workload) |
| Latency at the set point, last-arriving lane to output | <= 36 cycles | 25 (28 at most over the runs) | 717a1a6, run v19 |
| Setup slack, func, SS | >= 0 | +40.6 ps | 717a1a6, run v19 |
| Hold slack, func, SS and FF | >= 0 | +27.1 ps at SS, +9.5 ps at FF | 717a1a6, run v19 |
| Setup and hold, shift | >= 0 | +625.4 ps setup at SS, +9.5 ps hold at FF | 717a1a6, run v19 |
| Port-register skew | <= 45.5 ps | 16.7 ps func, 18.4 ps shift (SS) | 717a1a6, run v19 |
| Clock slew | <= 60 ps | 27.6 ps at TT, no pin over | 717a1a6, run v19 |
| Static IR drop per rail, TT | <= 3% | VDD 1.87%, VSS 2.34% (estimate, typical-only macro model, 16 um pads) | 717a1a6, run v19 |
| Power, workload at TT | (reported) | 106.0 mW, of which 27.7 mW in the ten macros (estimate) | 717a1a6, run v19 |
| Cells | ceiling 300,000 | 179,549 synthesized, 204,478 in the layout with taps, buffers and fill | 717a1a6, run v19 |
| Die area | <= 51,300 um2 | 51,266 um2 (252.828 x 202.770 um) | 717a1a6, run v19 |
| Utilization at the floorplan | as it results | 54.99% | 717a1a6, run v19 |
| Width to height | 1.0 to 1.3 | 1.247 | 717a1a6, run v19 |
| M6 / M7 strap track share | <= 20% each | 17.17% / 17.54% | 717a1a6, run v19 |
| SLVT share of cells | <= 25% | 0.40% | 717a1a6, run v19 |
| Routed on M1 to M7 | no shape on M8, M9, V7 or V8 | none; DRC (stock classes only) and LVS pass | 717a1a6, run v19 |
| Scan | 16 chains flushed at 100 MHz | all 16 pass on the final netlist, all 32,727 flip-flops on a chain | 717a1a6, run v19 |
| No unknown control output after reset | four-state check | passes on the RTL and the final netlist | 717a1a6, run v19 |
| Coverage | >= 90% lines and branches | 99.2% / 98.3% | 717a1a6, run v19 |
| Mutants | >= 85% of all, >= 70% of control | 28 of 30, 19 of 20 (survivors 4, 14 and 99; 99 was 98 in release 1.4) | 717a1a6, run v19 |
| Bench time | < 40 s together | missed in the release run: 42.7 s for the 12 runs beside another sign-off run; 35.2 s on a nearly idle machine | 717a1a6, runs v19 and b53 |

The IR figures take each bump's pad as 16 um square, landing on the M7 straps under it. The GDS
holds no pad, so the chip's bump construction must give that contact. Fed at one point a bump,
the drop would be about 4% (estimate, integration notes section 5, review finding R18). Power, IR
and timing through the deskew macros rest on the macro's typical-only model and are estimates.

### Open items

* Mutant 4 (group 1's marker-miss count held at 1) survives in run v19 and needs a better test.
  Mutants 14 and 99 (98 in release 1.4, numbered anew with this RTL) hold clock enables open,
  which no port shows, and the project's clock-gate check fails on both (run b8). Mutant 97, which
  inverts the new condition of the mend in group 1, survived run v18 on release 1.4's testbench
  and is caught by the release's testbench (run v19).
* D = 3 is not proven for every lane within the pattern. The evidence is bounded formal runs to
  steps 30 and 38 and random runs; three unbounded proof attempts ended undecided (runs q39, q40,
  q47). The bound on the wait of a quad port left out (specification, section 8.2) rests on it.
* The wait bound of 8 cycles is derived, not shown to be reached: the worst case found by reading
  is 3 cycles (run d2) and no run has shown more than one (run d1). The queue size of six entries
  was sized from runs and is not derived for a block that keeps its entry for such a wait.
* The release run's bench time, 42.7 s with another sign-off run on the machine, is above the 40 s
  limit; on a nearly idle machine it is 35.2 s (run b53).
* With no driving cell on the inputs, scan_in[13] into chain 13 misses hold by 15.98 ps at SS and
  8.16 ps at TT in the views' model sessions (release 1.4: 7.81 and 3.83 ps). A buffer at the
  chip's scan inputs is needed (integration notes, section 9).
* The new phase of mixed_idles completes held sets almost only on the fast ports; port 1 of each
  group completed none, and its guard is per group. The completion of an idle half before a
  damaged block is seen only in the bad-input run b49. The bench branch that counts a completed
  half and an inserted idle block in one cycle is never reached (run v19).
* ir_point_feeds stays listed in `signoff/pending`.
* The CI time of this landing is not yet known; the last measured landing took 586 s.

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
