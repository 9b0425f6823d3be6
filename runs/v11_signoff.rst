==================================================
Run v11: make signoff from a clean checkout, PASS
==================================================

Run v11 is ``make signoff SIGNOFF_FLAGS="--record -j 10" LAYOUT_THREADS=8 ROUTE_THREADS=12
THREADS=8`` in a fresh clone of commit 2c58e02. Against run v9 its RTL has 20 lock engines in
place of 10, for the bench time (review finding R37, run b7), and the project's scan-chain trace
follows the clock inverters that repair puts on a chain. The flow rebuilt the seven-layer set-up,
synthesis and every layout stage to the GDS in 4 minutes, and the sign-off took 98 minutes. The
hand-off views and the picture were made in the same build while the sign-off's last checks ran,
with the same settings, and the project's checks followed. The sign-off command gave::

   SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is committed with
this record. Every project check passed (section Project checks below).

An earlier run of commit 1949159 (v10) was lost with its machine before its verdict and is not
used.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  macros       7 of 7 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  crossings    7 of 7 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  lvs          7 of 7 items passed, 1062 s
   PASS  gatesim      22 of 22 items passed, 2220 s
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  electrical   13 of 13 items passed, 2565 s
   PASS  parasitics   3 of 3 items passed, 2569 s
   PASS  slack        36 of 36 items passed, 2576 s
   PASS  corners      11 of 11 items passed, 2576 s
   PASS  power        4 of 4 items passed, 2900 s
   PASS  ir           2 of 2 items passed, 3404 s
   PASS  exceptions   3 of 3 items passed, 5203 s
   PASS  constrained  19 of 19 items passed, 5204 s
   PASS  clocks       16 of 16 items passed, 5204 s
   PASS  sdc          21 of 21 items passed, 5205 s
   PASS  routing      6 of 6 items passed, 5864 s
   PASS  goals        6 of 6 items passed, 0 s

The goals read 1.4201 blocks per cycle, a largest latency at the set point of 28 cycles, a
spread of 0 in every run, a die of 51,266 um2 (at most 51,300) and a ratio of 1.2469. The size
check counted 170,842 cells, buffers and ties aside, against the ceiling of 300,000.

The bench check's eleven runs took 29.0 s together (``rtl_simulation_s``), against the 40 s of
the testbench budget, with no note. Nine other sign-off checks ran beside it. Three formal runs
of the quad wait (record of runs q1 to q15) were paused from the start of the sign-off until the
bench check had ended, and nothing else ran on the machine.

Timing
======

The worst slacks of every mode and corner are given below in ps, on sign-off's own extraction.

=======  ======  ======  ============  =====  ===========
Mode     Corner  Setup   Output setup  Hold   Output hold
=======  ======  ======  ============  =====  ===========
func     SS      +63.6   +202.9        +25.7  +84.6
func     TT      +205.1  +287.3        +14.3  +58.8
func     FF      +259.5  +336.1        +9.1   +41.2
shift    SS      +640.0  +4747.2       +25.7  +84.6
shift    TT      +725.4  +4819.3       +14.3  +58.8
shift    FF      +771.1  +4861.6       +9.1   +41.2
=======  ======  ======  ============  =====  ===========

The paths behind these figures are listed below as sign-off printed them.

::

   setup/func/SS   0.063635 ns  g_group[1].u_group.u_rate_match.port_logic[1].phase[1]$_SDFF_PP0_/QN
                                to ...port_logic[1].delete_request$_SDFF_PP0_/D
   setup/func/TT   0.20506 ns   blk0_ready to g_group[0].u_group.u_out.blk_data[0]$_DFFE_PP_/D
   setup/func/FF   0.2595 ns    blk0_ready to g_group[0].u_group.u_out.blk_data[0]$_DFFE_PP_/D
   hold/func/SS    0.025729 ns  g_group[1].u_group.g_bank[4].u_bank.ram.read_data[57]
                                to g_group[1].u_group.u_descrambler.history[2][2]$_DFFE_PP_/SI (scan path)
   hold/func/TT    0.01433 ns   scan_in[15] to u_ring_node.ring_out_data[21]$_DFFE_PP_/SI
   hold/func/FF    0.009076 ns  ring_in_data[40] to u_ring_node.req_addr[8]$_DFFE_PP_/D
   setup/shift/SS  0.63995 ns   u_ring_node.req_addr[5] to u_reg_file.capture_addr[5]
   output_setup    0.20287 ns   g_group[0].u_group.u_out.blk_data[117] to blk0_data[117] (func, SS)
   min_period      0.752 ns     deskew macro read clock, every mode and corner

The core_clk tree has a mean insertion of 390.2 ps at SS. In func mode the port registers lie
within 12.0 ps of it at SS, 8.8 ps at TT and 6.9 ps at FF (limit 45.5 ps), and in shift mode
within 12.0 ps. The worst clock slew is 29.3 ps at TT, and the worst data slew 280 ps at SS
(limit 320 ps), on the scan enable of a reset register of the register file. The worst setup
path at SS now runs inside rate matching's idle deletion (run v9: from the descrambler into the
half-block alignment, +54.4 ps).

Power, IR drop and grid
=======================

The workload gives 103.5 mW at TT: 61.1 mW internal, 25.8 mW switching and 1.6 mW leakage. The
clock network takes 16.8 mW and the ten deskew macros 27.7 mW (their Liberty power plus the
specification's 1.5 mW each). The static drop, fed at the 288 points of each rail under the 30
bump pads, is given below with its worst place::

   drop/VDD: 1.8311 % (at most 3), 12.8 mV at g_group[1].u_group.g_bank[0].u_bank.ram.macro (147.528, 17.736)
   drop/VSS: 2.3539 % (at most 3), 16.5 mV at g_group[0].u_group.g_bank[3].u_bank.ram.macro (193.608, 184.608)

Power and IR figures rest on a typical-only macro model and are estimates. Against run v9, with
ten more lock engines, the power rose by 7.2 mW and each rail's drop by about 0.1 point.

Project checks
==============

The project's checks (``make checks`` on the final layout) and the view check gave the results
below.

============================  =====================================================
Check                         Result on the layout of v11
============================  =====================================================
Ring crossing unit bench      PASS, twelve ring periods from 0.93 to 201 ns
Reset check, RTL              PASS (483 core cycles, 60 clock gates)
Reset check, final netlist    PASS (483 core cycles, 60 clock gates, 0 output and 0
                              gate failures)
Clock-gate check              PASS (resets and reconfigure runs, 60 gates watched)
Scan flush, 16 chains         PASS (2,121 or 2,122 flops on 15 chains, 142 on one,
                              31,971 of 31,971 scan flops on a chain)
SLVT share                    0.76% (1,473 of 193,945 cells), limit 25%
M6 / M7 strap share           17.17% / 17.54% (544 of 3,168 and 693 of 3,950
                              tracks), limit 20%
Outline                       PASS, core 250.668 x 200.610 um as frozen;
                              utilization 52.79% at the floorplan
Power sources                 PASS (288 VDD, 288 VSS feed points)
Queue entry                   PASS, every block of the seven runs in its cycle
                              (255,962 in the workload, 30,472 in quad)
Hand-off views                PASS (42 items: LEF, SS, TT and FF models, SDC per
                              mode, GDS, netlist and SPEF)
============================  =====================================================

The formal check of the quad arbitration wait (``make check-quad-wait``) is not part of
``make checks`` and fails on this RTL, as the record of runs q1 to q15 gives (review finding
R38).

Against run v9
==============

The figures of the two runs are compared below.

===============================  ==============  ==============
Figure                           v9              v11
===============================  ==============  ==============
Lock engines                     10              20
Synthesized cells                159,008         171,469
Placed cells                     181,815         193,945
Utilization at the floorplan     49.47%          52.79%
Die                              51,266 um2      51,266 um2
Setup, func, SS                  +54.4 ps        +63.6 ps
Hold, func, SS / FF              +28.0 / +9.6    +25.7 / +9.1
Port-register skew, largest      18.4 ps         12.0 ps
Power, workload, TT              96.3 mW         103.5 mW
IR drop, VDD / VSS               1.74% / 2.22%   1.83% / 2.35%
Workload cycles                  525,504         295,757
Latency, set point, max          28              28
Latency, as measured, max        38              38
Latency spread, set point        0               0
Coverage, lines / branches       98.8% / 97.7%   98.8% / 97.7%
Mutants, all / control           28/30, 20/20    29/30, 19/20
Bench time in sign-off           52 s            29.0 s
DRC markers in stock rules       114,882 (12)    115,079 (11)
===============================  ==============  ==============

Notes
=====

* DRC ran the kit's deck on 110 of the die's 546 windows. The 115,079 markers lie in 11 rules
  that stock blocks break too (integration notes, section 8), and are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck and no antenna
  rules.
* The largest latency as measured, 38 cycles in the quad run, includes the queue's deviation from
  its set point (up to 11 cycles). The specification's limit of 36 cycles holds at the set point,
  where the largest is 28.
* The mutants check left survivors 14 (a clock gate's test enable held on) and 99 (an idle lock
  engine's clock held on). Neither changes a port, and the project's clock-gate check fails on
  both (run b8).
* The hold figures of sign-off at FF (+9.1 ps) lie 1 ps below the flow's own (+10.1 ps), and its
  setup at SS (+63.6 ps) 11.6 ps above the flow's (+52.0 ps).
* Driven with no cell and no delay, scan_in[10] misses hold by 4.3 ps at SS and 4.9 ps at TT
  in the model sessions of the views (integration notes, section 9). Sign-off, which drives it
  with a BUFx2, holds it.
