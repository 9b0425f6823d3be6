=================================================
Run v6: make signoff from a clean checkout, PASS
=================================================

Run v6 is ``make signoff SIGNOFF_FLAGS="--record -j 12" LAYOUT_THREADS=8 ROUTE_THREADS=12
THREADS=8`` in a fresh clone of commit 21b49f7. It rebuilt the seven-layer set-up, synthesis and
every layout stage to the GDS (about four minutes), ran the whole sign-off (102 minutes), wrote
the hand-off views and ran the project's own checks. The sign-off command gave::

   SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is committed with
this record. The lines below are as the run printed them.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  structure    6 of 6 items passed, 138 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  bench        14 of 14 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  macros       7 of 7 items passed, 1226 s
   PASS  lvs          7 of 7 items passed, 1372 s
   PASS  rtl          6 of 6 items passed, 1580 s
   PASS  electrical   13 of 13 items passed, 3032 s
   PASS  parasitics   3 of 3 items passed, 3047 s
   PASS  slack        36 of 36 items passed, 3051 s
   PASS  corners      11 of 11 items passed, 3051 s
   PASS  drc          3 of 3 items passed, 3617 s
   PASS  mutants      2 of 2 items passed, 3632 s
   PASS  power        4 of 4 items passed, 4000 s
   PASS  gatesim      20 of 20 items passed, 4514 s
   PASS  ir           2 of 2 items passed, 5243 s
   PASS  routing      6 of 6 items passed, 5334 s
   PASS  exceptions   3 of 3 items passed, 6126 s
   PASS  constrained  19 of 19 items passed, 6127 s
   PASS  clocks       16 of 16 items passed, 6128 s
   PASS  sdc          21 of 21 items passed, 6128 s
   PASS  goals        4 of 4 items passed, 0 s

Timing
======

The worst slacks are given below in ps, for every mode and corner, on the run's own extraction.

=======  ======  ======  ============  =====  ===========
Mode     Corner  Setup   Output setup  Hold   Output hold
=======  ======  ======  ============  =====  ===========
func     SS      +77.4   +252.8        +12.4  +85.0
func     TT      +189.3  +325.5        +10.8  +56.8
func     FF      +245.4  +365.3        +2.9   +37.2
shift    SS      +646.9  +4765.7       +12.4  +85.0
shift    TT      +728.1  +4830.6       +10.8  +56.8
shift    FF      +772.2  +4866.5       +2.9   +37.2
=======  ======  ======  ============  =====  ===========

The worst setup path at SS runs from blk0_ready to an output register. The worst hold path at FF
(+2.9 ps) ends at a deskew macro's write data. The core_clk tree has a mean insertion of 410 ps at
SS, the port registers lie within 16.4 ps of it (limit 45.5 ps), and the worst clock slew is
24.0 ps at TT.

Power, IR drop and grid
=======================

The workload gives 96.9 mW at TT: 56.6 mW internal, 23.8 mW switching and 1.5 mW leakage. The
clock network takes 16.9 mW and the ten deskew macros 27.1 mW (their Liberty power plus the
specification's 1.5 mW each). The static drop, fed at the 288 points of each rail under the 30
bump pads::

   drop/VDD: 1.6954 % (at most 3), 11.9 mV at g_group[1].u_group.g_bank[0].u_bank.ram.macro
   drop/VSS: 2.1947 % (at most 3), 15.4 mV at g_group[0].u_group.g_bank[3].u_bank.ram.macro

Power and IR figures rest on a typical-only macro model and are estimates. The drop is within
0.03 percentage points of the scratch solve of run i1 for the same grid. The project's share
check gave the straps 17.17% of the M6 tracks and 17.54% of the M7 tracks (limit 20%), the same
figure at every mode and corner, since the grid does not change with them.

Project checks
==============

============================  =====================================================
Check                         Result on the layout of v6
============================  =====================================================
Reset check, RTL              PASS
Reset check, final netlist    PASS (483 core cycles, 30 clock gates)
Scan flush, 16 chains         PASS (15 of 1,836 or 1,837 flops, one of 135)
SLVT share                    0.88% (1,466 of 166,768 cells), limit 25%
M6 / M7 strap share           17.17% / 17.54%, limit 20%
Utilization at the floorplan  45.98%, target 46%
Power sources                 PASS (288 VDD, 288 VSS feed points)
Floorplan check, placed       PASS (9 of 9)
GDS layers                    PASS, no shape on V7, M8, V8, M9 or V9
Hand-off views                PASS (LEF, SS and FF models, SDC per mode)
============================  =====================================================

The first pass of the checks in this run failed: the chain tracer stopped at the scan-out gates
of chains 9 to 14, which timing repair had driven from scan_en through pairs of inverters. The
tracers were mended (commit d1fa8bf) and ``make -k checks CHECK_LAYOUT=6_final`` was run again on
the same layout, with the results above.

Notes
=====

* DRC ran the kit's deck on 110 of the die's 546 windows. 115,493 markers lie in 13 rules that
  stock blocks break too, and are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck and no antenna
  rules.
* The bench took 31.8 s of simulation. Coverage is 98.6% of lines and 98.3% of branches. 28 of
  30 drawn mutants and 20 of 20 control mutants were caught.
* A CI trial from a clean clone of commit eede10e with an empty HOME (``.ci/run``) passed in
  18 minutes.
