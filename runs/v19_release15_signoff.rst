=========================================
Run v19: sign-off of release 1.5 (layout)
=========================================

Release 1.5 mends review finding R51: in quad mode a control or ordered-set half held half a
block out of step was dropped before a block without a Clause 49 form. The block is laid out
afresh from the source tree. This record gives the layout run a6, the early sign-off v18 of its
layout, the release run v19 from a clean clone, the comparison w4 of v19's hand-off views with
those of release 1.4, and the bench run b53. All were built by make with THREADS=8,
LAYOUT_THREADS=8 and ROUTE_THREADS=12.

1 Runs
======

The runs below are in the order in which they were made.

=====  ===========================================================================================
Run    What was run
=====  ===========================================================================================
a6     ``make gds`` at 04a37a1, the RTL of the mend: flow setup +31.3 ps at SS, hold +27.0 ps at
       SS and +10.6 ps at FF, no overflow after global routing, 0 router markers, under 5 minutes
v18    ``signoff run signoff/waveney_pcs.toml -j 8`` on a6's layout, with the testbench of release
       1.4, in the working checkout
v19    ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of 717a1a6, the release's
       RTL, testbench and documents of the flow, with its build folder empty at the start
w4     ``scripts/compare_views.py`` with release 1.4's views (those of run v17) as before and
       v19's as after
b52    ``signoff run ... --only bench -j 4`` at 717a1a6 beside the end of v19
b53    the same, with the machine nearly idle
=====  ===========================================================================================

The mend widens one condition of the half-block stage (``complete_held``) and adds no register.
Synthesis grew by 300 cells and kept 32,727 flip-flops, and the flow's setup slack fell from
+33.4 ps (a5) to +31.3 ps. Commit 3905ab5 changed only a comment of ``rate_match.sv``, and v19's
synthesized netlist and final DEF are byte for byte those of a6.

2 Early sign-off (run v18)
==========================

v18 passed lock, size, placement, design, structure, grid, bench, crossings, coverage, equiv,
lvs, rtl, macros, electrical, parasitics, corners, slack, gatesim, drc, power, mutants and ir, 22
checks, and was then ended by the machine's out-of-memory killer while v19 ran beside it. Its
last checks (routing, clocks, sdc and the rest) and its verdict were lost, and it counts as no
sign-off. With the testbench of release 1.4 its mutants check left mutant 97 alive, which inverts
the new condition's ``!is_open_half(edit_prior[i])`` in group 1. The testbench of release 1.5
catches it (v19).

3 Release run (run v19)
=======================

v19 took 119 minutes. Its sign-off ended ``SIGNOFF PASS waveney_pcs: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and wrote its 22 figures to
``runs/signoff.csv``. The views passed their 42 read-back items and every project check passed.
Lines from its report::

   setup/func/SS:  0.040635 ns, ...u_rate_match.port_logic[2].debt_some to ...bank[2].slot[4].slot_data[16]/D
   hold/func/SS:   0.027095 ns, ...u_rate_match.bank[2].slot[1].slot_data[2] to ...bank[0].slot[4].slot_data[2]/SI
   hold/func/FF:   0.009462 ns, ...g_bank[4].u_bank.writers[0].writer.hold_full to ...writer.live[7]/SI
   setup/shift/SS: 0.62543 ns, u_ring_node.req_addr[2] to u_reg_file.capture_addr[2]
   slew/func/TT:   27.614 ps (at most 60); 0 of 32727 pins over
   port_skew/func/SS/core_clk: 0.016728 ns (at most 0.04545); 0 of 895 port registers over
   drop/VDD: 1.8729 % (at most 3);  drop/VSS: 2.3376 % (at most 3)
   mutants all: 28 of 30 caught;  control: 19 of 20 caught

The table below compares v19 with release 1.4's run v17.

=====================================  ============  ============
Figure                                 v17 (1.4)     v19 (1.5)
=====================================  ============  ============
Verdict                                PASS, 28      PASS, 28
Setup, func, SS                        +43.9 ps      +40.6 ps
Hold, func, SS / FF                    +24.3 / +10.0 +27.1 / +9.5
Setup, shift, SS                       +628.0 ps     +625.4 ps
Clock slew at TT                       23.8 ps       27.6 ps
Port-register skew, func / shift, SS   18.1 / 18.1   16.7 / 18.4 ps
Mean core_clk insertion, SS            401.5 ps      407.3 ps
IR drop VDD / VSS                      1.90 / 2.36%  1.87 / 2.34%
Power, workload at TT                  106.9 mW      106.0 mW
Synthesized cells                      179,249       179,549
Cells in the layout                    204,164       204,478
SLVT share                             0.52%         0.40%
Utilization at the floorplan           55.00%        54.99%
Coverage, lines / branches             99.2 / 98.3%  99.2 / 98.3%
Mutants, all / control                 28/30, 19/20  28/30, 19/20
Survivors                              4, 14, 98     4, 14, 99
Bench time, 12 runs                    29.4 s        42.7 s
DRC markers, stock classes only        117,258       118,257
=====================================  ============  ============

The surviving mutants are 4 (group 1's marker-miss count held at 1), 14 (a clock gate's test
enable held at 1) and 99 (control: the busy output of group 1's lock engine 6 held at 1, which
was 98 in v17). 14 and 99 hold clock enables open, which no port shows, and the project's
clock-gate check fails on both (run b8). v19's coverage leaves 14 lines and 12 branches in the
lane monitor, lock engines, output stage, rate matching, register file and reorder. Among them is
the branch of rate matching that counts a completed half and an inserted idle block in one cycle
(``insert_waiting``), which the bench never reaches.

The bench time of v19 (42.7 s, the sign-off's sum of the 12 runs' times) is above the limit of
40 s: v19 ran its bench while v18 ran its own checks on the machine, and the sign-off noted that
over 40 s slows its gate simulation and mutants. Run b52 gave 45 s beside the end of v19. Run b53,
with the machine nearly idle, gave 35.2 s, with workload 14.7 s and mixed_idles 4.9 s, and no
note. The new phase of mixed_idles adds about 1 s to the run (run b50).

4 Project checks and views (runs v19 and w4)
============================================

Each check below passed on v19's layout.

===========================  ===================================================================
Check                        Result
===========================  ===================================================================
Ring crossing unit bench     12 ring periods from 0.93 to 201.1 ns pass
Reset check, RTL             0 unknown control outputs, 60 clock gates known
Reset check, final netlist   0 unknown control outputs, 0 clock gates with an unknown enable
Clock gates                  pass
Scan flush                   16 chains, 32,727 of 32,727 scan flip-flops: chains 0 to 14 of
                             2,172 or 2,173, chain 15 (ring_clk) of 142
SLVT share                   0.40% (812 of 204,478 cells)
Straps                       M6 17.17%, M7 17.54%
Outline, utilization         core 250.668 x 200.610 um, 54.99% at the floorplan
Power sources                pass
Queue entry                  8 runs pass, run slips with 19,652 blocks compared
Views                        42 read-back items pass
Views against 1.4 (w4)       abstract identical (743 pins); model pins and directions unchanged
                             at SS, TT and FF; largest pin capacitance change 10.7 fF
===========================  ===================================================================

The minimum period of core_clk in the models is 877.7 ps at SS, 627.2 ps at TT and 493.6 ps at
FF (v17: 875.6, 630.8 and 497.0 ps). The largest change of a pin's table is +305.8 ps at FF in the
fall transition of blk1_data[46].

In the views' model sessions, with no driving cell on the inputs, scan_in[13] into the first
flip-flop of chain 13, now ``port_logic[3].ordered[3]`` of group 0's rate matching, misses hold
by 15.98 ps at SS and by 8.16 ps at TT, and holds by 1.98 ps at FF (v17: -7.81 and -3.83 ps).
Sign-off, with its BUFx2 driver on every input, finds the least hold slack of 27.1 ps at SS. A
buffer at the chip's scan inputs is needed, as the integration notes say.

5 Not run or not met
====================

* The bench time of the release run is above 40 s on the loaded machine (section 3).
* The backend unit bench on 717a1a6 gave the same output as on release 1.4 in every test but the
  simulator's time lines (tstall100 fails on both, a listed miss). The data-path unit bench does
  not hold rate matching and was not rerun, nor was the register file's unit bench.
* The quad wait check (``make check-quad-wait``) was not rerun, because the reorder and the units
  ahead of it did not change.
