==================================================
Run v12: make signoff from a clean checkout, PASS
==================================================

Run v12 is ``make signoff SIGNOFF_FLAGS="--record -j 10" LAYOUT_THREADS=8 ROUTE_THREADS=12
THREADS=8`` in a fresh clone of commit 4d5347a. Against run v11 its RTL grants the quad output
positions to the oldest head blocks and starts a quad port only when it holds no complete block
(review finding R38, commit f37ea1a, record of runs q16 to q37). The flow rebuilt the
seven-layer set-up, synthesis and every layout stage to the GDS in 4 minutes, and the sign-off
took 93 minutes. The hand-off views and the picture were made in the same build while the
sign-off's last checks ran, with the same settings, and the project's checks followed. The
sign-off command gave::

   SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is committed with
this record. Every project check passed (section Project checks below).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    6 of 6 items passed, 148 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  bench        15 of 15 items passed, 177 s
   PASS  macros       7 of 7 items passed, 216 s
   PASS  crossings    7 of 7 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  equiv        6 of 6 items passed, 523 s
   PASS  rtl          6 of 6 items passed, 844 s
   PASS  lvs          7 of 7 items passed, 848 s
   PASS  electrical   13 of 13 items passed, 2435 s
   PASS  gatesim      22 of 22 items passed, 2439 s
   PASS  parasitics   3 of 3 items passed, 2442 s
   PASS  slack        36 of 36 items passed, 2454 s
   PASS  corners      11 of 11 items passed, 2454 s
   PASS  drc          3 of 3 items passed, 2586 s
   PASS  mutants      2 of 2 items passed, 2593 s
   PASS  power        4 of 4 items passed, 3028 s
   PASS  ir           2 of 2 items passed, 3603 s
   PASS  exceptions   3 of 3 items passed, 5061 s
   PASS  clocks       16 of 16 items passed, 5062 s
   PASS  constrained  19 of 19 items passed, 5062 s
   PASS  sdc          21 of 21 items passed, 5062 s
   PASS  routing      6 of 6 items passed, 5586 s
   PASS  goals        6 of 6 items passed, 0 s

The goals read 1.4201 blocks per cycle, a largest latency at the set point of 28 cycles, a
spread of 0 in every run, a die of 51,266 um2 (at most 51,300) and a ratio of 1.2469. The size
check counted 172,232 cells, buffers and ties aside, against the ceiling of 300,000.

The bench check's eleven runs took 35.4 s together, against the 40 s of the testbench budget,
with no note. Nine other sign-off checks ran beside it, and the formal runs of the quad wait then
on the machine were paused while it ran. The same check took 29.0 s in run v11 under like conditions, so the
figure moves by about a fifth from run to run.

Timing
======

The worst slacks of every mode and corner are given below in ps, on sign-off's own extraction.

=======  ======  ======  ============  =====  ===========
Mode     Corner  Setup   Output setup  Hold   Output hold
=======  ======  ======  ============  =====  ===========
func     SS      +58.4   +176.1        +26.4  +83.4
func     TT      +186.2  +269.8        +16.4  +57.6
func     FF      +244.3  +327.0        +9.2   +42.1
shift    SS      +585.9  +4740.8       +26.4  +83.4
shift    TT      +688.0  +4816.4       +16.4  +57.6
shift    FF      +743.7  +4860.9       +9.2   +42.1
=======  ======  ======  ============  =====  ===========

The paths behind these figures are listed below as sign-off printed them.

::

   setup/func/SS   0.058392 ns  g_group[1].u_group.u_reorder.round_phase[15]$_SDFFE_PP0P_/QN
                                to g_group[1].u_group.u_reorder.bounds_following[17]$_DFF_P_/D
   setup/func/TT   0.1862 ns    blk1_ready to g_group[1].u_group.u_out.blk_data[64]$_DFFE_PP_/D
   setup/func/FF   0.24432 ns   blk1_ready to g_group[1].u_group.u_out.blk_data[64]$_DFFE_PP_/D
   hold/func/SS    0.02636 ns   g_group[1].u_group.u_rate_match.port_logic[3].ordered[4]
                                to g_group[1].u_group.u_rate_match.stage_block[38]$_DFF_P_/SI (scan path)
   hold/func/FF    0.009206 ns  g_group[1].u_group.g_bank[4].u_bank.slots[2].distance[4]
                                to g_group[1].u_group.g_engine[9].u_engine.lock_addr[9]$_DFF_P_/SI (scan path)
   setup/shift/SS  0.5859 ns    u_ring_node.req_addr[2] to u_reg_file.capture_addr[2]
   output_setup    0.17614 ns   g_group[0].u_group.u_out.blk_data[114] to blk0_data[114] (func, SS)
   min_period      0.752 ns     deskew macro read clock, every mode and corner

The worst setup path at SS runs in the reorder's round timing, not through the new grant. The
core_clk tree has a mean insertion of 430.7 ps at SS (390.2 ps in run v11). In func mode the port
registers lie within 20.7 ps of it at SS, 19.3 ps at TT and 18.5 ps at FF (limit 45.5 ps), and in
shift mode within 20.7 ps. The worst clock slew is 29.9 ps at TT, and the worst data slew 232 ps
at SS (limit 320 ps). The ECO stage placed 2,369 hold buffers (1,565 in run v11).

Power, IR drop and grid
=======================

The workload gives 105.2 mW at TT: 61.7 mW internal, 27.0 mW switching and 1.6 mW leakage. The
clock network takes 17.3 mW and the ten deskew macros 27.8 mW (their Liberty power plus the
specification's 1.5 mW each). The static drop, fed at the 288 points of each rail under the 30
bump pads, is given below with its worst place::

   drop/VDD: 1.8193 % (at most 3), 12.7 mV at g_group[1].u_group.g_bank[0].u_bank.ram.macro (147.528, 17.736)
   drop/VSS: 2.311 % (at most 3), 16.2 mV at g_group[0].u_group.g_bank[3].u_bank.ram.macro (193.608, 184.608)

Power and IR figures rest on a typical-only macro model and are estimates.

Project checks
==============

The project's checks (``make checks`` on the final layout) and the view check gave the results
below.

============================  =====================================================
Check                         Result on the layout of v12
============================  =====================================================
Ring crossing unit bench      PASS, twelve ring periods from 0.93 to 201 ns
Reset check, RTL              PASS (483 core cycles, 60 clock gates)
Reset check, final netlist    PASS (483 core cycles, 60 clock gates, 0 output and 0
                              gate failures)
Clock-gate check              PASS (resets and reconfigure runs, 60 gates watched)
Scan flush, 16 chains         PASS (2,121 or 2,122 flops on 15 chains, 142 on one,
                              31,971 of 31,971 scan flops on a chain)
SLVT share                    0.68% (1,358 of 199,365 cells), limit 25%
M6 / M7 strap share           17.17% / 17.54% (544 of 3,168 and 693 of 3,950
                              tracks), limit 20%
Outline                       PASS, core 250.668 x 200.610 um as frozen;
                              utilization 53.02% at the floorplan
Power sources                 PASS (288 VDD, 288 VSS feed points)
Queue entry                   PASS, every block of the seven runs in its cycle
                              (255,962 in the workload, 30,472 in quad)
Hand-off views                PASS (42 items: LEF, SS, TT and FF models, SDC per
                              mode, GDS, netlist and SPEF)
============================  =====================================================

The formal check of the quad arbitration wait (``make check-quad-wait``) is not part of
``make checks``. Its results on this RTL are those of the record of runs q16 to q37.

Against runs v9 and v11
=======================

The figures of the three runs are compared below.

===============================  ==============  ==============  ==============
Figure                           v9              v11             v12
===============================  ==============  ==============  ==============
Lock engines                     10              20              20
Quad grant                       round robin     round robin     oldest first
Synthesized cells                159,008         171,469         173,017
Placed cells                     181,815         193,945         199,365
Utilization at the floorplan     49.47%          52.79%          53.02%
Die                              51,266 um2      51,266 um2      51,266 um2
Setup, func, SS                  +54.4 ps        +63.6 ps        +58.4 ps
Hold, func, SS / FF              +28.0 / +9.6    +25.7 / +9.1    +26.4 / +9.2
Port-register skew, largest      18.4 ps         12.0 ps         20.7 ps
Power, workload, TT              96.3 mW         103.5 mW        105.2 mW
IR drop, VDD / VSS               1.74% / 2.22%   1.83% / 2.35%   1.82% / 2.31%
Workload cycles                  525,504         295,757         295,757
Latency, set point, max          28              28              28
Latency, as measured, max        38              38              38
Latency spread, set point        0               0               0
Coverage, lines / branches       98.8% / 97.7%   98.8% / 97.7%   98.8% / 97.7%
Mutants, all / control           28/30, 20/20    29/30, 19/20    29/30, 19/20
Bench time in sign-off           52 s            29.0 s          35.4 s
DRC markers in stock rules       114,882 (12)    115,079 (11)    117,323 (12)
===============================  ==============  ==============  ==============

Notes
=====

* DRC ran the kit's deck on 110 of the die's 546 windows. The 117,323 markers lie in 12 rules
  that stock blocks break too (integration notes, section 8), and are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck and no antenna
  rules.
* The largest latency as measured, 38 cycles in the quad run, includes the queue's deviation from
  its set point (up to 11 cycles). The specification's limit of 36 cycles holds at the set point,
  where the largest is 28.
* The mutants check left survivors 14 (a clock gate's test enable held on) and 99 (an idle lock
  engine's clock held on), as in run v11. Neither changes a port, and the project's clock-gate
  check fails on both (run b8).
* The flow's own figures were +43.1 ps of setup at SS and +26.0 ps and +10.1 ps of hold at SS
  and FF. Sign-off read setup 15.3 ps better and FF hold 0.9 ps worse.
* In the model sessions of the views, with no driving cell on any input, the least hold slack is
  +4.2 ps at FF, so no input misses hold there (scan_in[10] missed by 4.3 ps at SS in run v11).

Release run
===========

``signoff run signoff/waveney_pcs.toml --release -j 12 --out build/so_release`` ran on the same
build once the sign-off had ended, beside the project's checks, and took 87 minutes. It ended
with::

   SIGNOFF PASS waveney_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record check included (24 of 24 figures within its bounds of
runs/signoff.csv, which run v12 wrote), so the release bars were met. Its bench check took 26.5 s.
The random runs and a mutants check of the quad fix ran on the machine during its first
minutes. An earlier release run on the build of v11 was stopped at its lvs check to make room
for run v12.
