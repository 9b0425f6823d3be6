=================================================
Run v9: make signoff from a clean checkout, PASS
=================================================

Run v9 is ``make signoff SIGNOFF_FLAGS="--record -j 10" LAYOUT_THREADS=8 ROUTE_THREADS=12
THREADS=8`` in a fresh clone of commit bce1237. Against run v7 its RTL holds the ring node's
ready level (review finding R35, run n1), the fixed queue entry of single-lane ports in six-entry
queues (R24 and R25, run l3), and the shorter bench runs of run b6. The flow rebuilt the
seven-layer set-up, synthesis and every layout stage to the GDS in 9 minutes. The sign-off took
159 minutes, the first 40 of them beside another sign-off run and a CI trial on the same machine.
The hand-off views and the project's own checks followed. The sign-off command gave::

   SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is committed with
this record. Every project check passed (section Project checks below).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  placement    4 of 4 items passed, 214 s
   PASS  structure    6 of 6 items passed, 226 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  bench        15 of 15 items passed, 285 s
   PASS  macros       7 of 7 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  crossings    7 of 7 items passed, 614 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  rtl          6 of 6 items passed, 1083 s
   PASS  lvs          7 of 7 items passed, 1818 s
   PASS  gatesim      22 of 22 items passed, 4425 s
   PASS  electrical   13 of 13 items passed, 4549 s
   PASS  parasitics   3 of 3 items passed, 4581 s
   PASS  corners      11 of 11 items passed, 4599 s
   PASS  slack        36 of 36 items passed, 4599 s
   PASS  mutants      2 of 2 items passed, 5236 s
   PASS  drc          3 of 3 items passed, 5344 s
   PASS  power        4 of 4 items passed, 6680 s
   PASS  routing      6 of 6 items passed, 7455 s
   PASS  ir           2 of 2 items passed, 7830 s
   PASS  exceptions   3 of 3 items passed, 9517 s
   PASS  constrained  19 of 19 items passed, 9518 s
   PASS  clocks       16 of 16 items passed, 9519 s
   PASS  sdc          21 of 21 items passed, 9529 s
   PASS  goals        6 of 6 items passed, 0 s

The goals read 1.4201 blocks per cycle, a largest latency at the set point of 28 cycles, a
spread of 0 in every run, a die of 51,266 um2 (at most 51,300) and a ratio of 1.2469. The size
check counted 158,310 cells, buffers and ties aside, against the planned 300,000 ceiling.

Timing
======

The worst slacks of every mode and corner are given below in ps, on sign-off's own extraction.

=======  ======  ======  ============  =====  ===========
Mode     Corner  Setup   Output setup  Hold   Output hold
=======  ======  ======  ============  =====  ===========
func     SS      +54.4   +225.3        +28.0  +89.3
func     TT      +172.3  +298.8        +17.1  +60.3
func     FF      +229.8  +342.9        +9.6   +43.1
shift    SS      +630.9  +4735.9       +28.0  +89.3
shift    TT      +717.8  +4813.0       +17.1  +60.3
shift    FF      +765.4  +4856.8       +9.6   +43.1
=======  ======  ======  ============  =====  ===========

The paths behind these figures are listed below as sign-off printed them.

::

   setup/func/SS   0.054375 ns  g_group[0].u_group.u_descrambler.out_block[6]$_DFF_P_/QN
                                to g_group[0].u_group.u_rate_match.align_block[60]$_DFF_P_/D
   setup/func/TT   0.17231 ns   blk1_ready to g_group[1].u_group.u_out.blk_data[0]$_DFFE_PP_/D
   setup/func/FF   0.22977 ns   blk1_ready to g_group[1].u_group.u_out.blk_data[0]$_DFFE_PP_/D
   hold/func/SS    0.028 ns     g_group[0].u_group.g_bank[3].u_bank.writers[1].writer.hold_data[26]
                                to ...writers[1].writer.hold_data[29]$_DFFE_PP_/SI (scan path)
   hold/func/FF    0.009599 ns  g_group[1].u_group.g_bank[4].u_bank.slots[0].distance[3]
                                to ...slots[1].pointer[8]$_SDFF_PP0_/SI (scan path)
   setup/shift/SS  0.63086 ns   u_ring_node.req_addr[3] to u_reg_file.capture_addr[3]
   output_setup    0.22533 ns   g_group[1].u_group.u_out.blk_port[1] to blk1_port[1] (func, SS)
   min_period      0.752 ns     deskew macro read clock, every mode and corner

The core_clk tree has a mean insertion of 382.8 ps at SS. In func mode the port registers lie
within 10.3 ps of it at SS and 12.6 ps at FF, and in shift mode within 18.4 ps (limit 45.5 ps).
The worst clock slew is 27.3 ps at TT, and the worst data slew 302 ps at SS (limit 320 ps), on
the scan enable of a rate-match slot register. The worst setup path at SS now runs from the
descrambler into rate matching's half-block alignment (run v7: inside the pacer, +48.5 ps).

Power, IR drop and grid
=======================

The workload gives 96.3 mW at TT: 56.6 mW internal, 23.1 mW switching and 1.5 mW leakage. The
clock network takes 16.2 mW and the ten deskew macros 26.5 mW (their Liberty power plus the
specification's 1.5 mW each). The static drop, fed at the 288 points of each rail under the 30
bump pads, is given below with its worst place::

   drop/VDD: 1.7421 % (at most 3), 12.2 mV at g_group[0].u_group.g_bank[0].u_bank.ram.macro (147.528, 184.992)
   drop/VSS: 2.2171 % (at most 3), 15.5 mV at hold17096 (188.109, 184.68)

Power and IR figures rest on a typical-only macro model and are estimates. The strap shares of
the project's check are in the table below; the grid does not change with mode or corner.

Project checks
==============

The project's checks (``make checks`` on the final layout) gave the results below.

============================  =====================================================
Check                         Result on the layout of v9
============================  =====================================================
Ring crossing unit bench      PASS, twelve ring periods from 0.93 to 201 ns
Reset check, RTL              PASS (483 core cycles, 50 clock gates)
Reset check, final netlist    PASS (483 core cycles, 30 clock gates of the checked
                              cell, 0 output and 0 gate failures)
Clock-gate check              PASS (resets and reconfigure runs, 50 gates watched)
Scan flush, 16 chains         PASS (1,966 or 1,967 flops on 15 chains, 142 on one)
SLVT share                    0.72% (1,307 of 181,815 cells), limit 25%
M6 / M7 strap share           17.17% / 17.54% (544 of 3,168 and 693 of 3,950
                              tracks), limit 20%
Outline                       PASS, core 250.668 x 200.610 um as frozen;
                              utilization 49.47% at the floorplan
Power sources                 PASS (288 VDD, 288 VSS feed points)
Queue entry                   PASS, every block of the seven runs in its cycle
                              (253,595 in the workload, 30,472 in quad)
Hand-off views                PASS (42 items: LEF, SS, TT and FF models, SDC per
                              mode, GDS, netlist and SPEF)
============================  =====================================================

Against run v7
==============

The figures of the two runs are compared below.

===============================  ==============  ==============
Figure                           v7              v9
===============================  ==============  ==============
Synthesized cells                151,463         159,008
Placed cells                     174,401         181,815
Utilization at the floorplan     47.34%          49.47%
Die                              51,266 um2      51,266 um2
Setup, func, SS                  +48.5 ps        +54.4 ps
Hold, func, SS / FF              +28.1 / +9.9    +28.0 / +9.6
Port-register skew, largest      15.1 ps         18.4 ps (shift)
Power, workload, TT              98.4 mW         96.3 mW
IR drop, VDD / VSS               1.78% / 2.33%   1.74% / 2.22%
Latency, set point, max          28              28
Latency, as measured, max        35              38
Latency spread, set point        0               0
Queue-entry check                fails 2 runs    passes 7 runs
Reset check, final netlist       fails           passes
Coverage, lines / branches       98.7% / 97.7%   98.8% / 97.7%
Mutants, all / control           28/30, 20/20    28/30, 20/20
Bench time in sign-off           59 s            52 s
DRC markers in stock rules       111,951 (11)    114,882 (12)
===============================  ==============  ==============

Notes
=====

* DRC ran the kit's deck on 110 of the die's 546 windows. The 114,882 markers lie in 12 rules
  that stock blocks break too (integration notes, section 8), and are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck and no antenna
  rules.
* The largest latency as measured, 38 cycles in the quad run, includes the queue's deviation from
  its set point (up to 11 cycles). The specification's limit of 36 cycles holds at the set point,
  where the largest is 28.
* The two surviving mutants (12 and 14) hold a clock gate open. The project's clock-gate check
  fails on both (run b5).
* The bench's runs took 52 s in sign-off, against the 40 s of the testbench budget, with the
  machine shared in the first 40 minutes. They stay listed (``bench_seconds``).
* The reset check of the final netlist bound its watch to the clock-gate cell that synthesis
  places, so it watched 30 of the 50 gates; the layout had resized the other 20 to a larger
  cell. The check now watches both cells, and passed on this run's final netlist with all 50
  (run n2).
* The routed picture was made by hand in the same build during the release run, with the
  default thread count, which changed synthesis's input stamp. Synthesis therefore ran again,
  then once more in the project's checks at 8 threads. Its netlist came out the same each time
  (the same checksum, and the floorplan stage's content stamp did not change), and no layout
  stage reran.

Release run
===========

``signoff run signoff/waveney_pcs.toml --release -j 12 --out build/so_release`` ran on the same
build once the sign-off had ended, beside the views and the project's checks, and took
155 minutes. Two earlier starts beside the sign-off itself were stopped within ten minutes to
keep memory for it. The release run ended with::

   SIGNOFF PASS waveney_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record check included (24 figures within 2% of runs/signoff.csv, which
this run wrote), so the release bars were met. The two rows that stay in signoff/pending
(bench_seconds and ir_point_feeds) are the project's own items and not checks of the command.
