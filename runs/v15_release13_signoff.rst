=========================================
Run v15: sign-off of release 1.3 (layout)
=========================================

Release 1.3 is laid out afresh from the source tree, which now holds the change of ECO 1 and the
mends of review findings R45 to R49. This record gives the layout runs a1 to a4, the partial
sign-off a2 of the first of them, the whole sign-off v15 of the last, the function checks b33 on
the release's testbench, the project's checks k3, the formal check q53 and the comparison w2 of
the hand-off views with those of release 1.2. Every run used the build of the working checkout,
built by make with THREADS=8, LAYOUT_THREADS=8 and ROUTE_THREADS=12.

1 Runs
======

The runs below are in the order in which they were made.

=====  ===========================================================================================
Run    What was run
=====  ===========================================================================================
a1     ``make gds`` at 3db40af, release 1.2's RTL in the source tree: synthesis 173,508 cells,
       flow setup +54.7 ps at SS, hold +23.4 ps at SS and +10.2 ps at FF, about 10 minutes
a2     ``signoff run signoff/waveney_pcs.toml --only`` with the logic, layout and timing checks,
       ``-j 6``, on a1's layout: 21 passed, setup +64.3 ps, hold +9.6 ps, clock slew within its
       limit
a3     ``make gds`` with the lane monitor and SLOT_LANE mends (fa98cca): 175,562 cells, setup
       +53.9 ps, hold +24.2 / +10.2 ps
a4     ``make gds`` with the rate-matching mends as well, whose RTL is that of a966571: 175,260
       cells, setup +49.7 ps, hold +27.9 / +10.1 ps
v15    ``signoff run signoff/waveney_pcs.toml --record -j 8`` on a4's layout, with the RTL,
       testbench, model and vectors of a966571
k3     ``make views`` and ``make -k checks CHECK_LAYOUT=6_final`` on a4's layout
q53    ``make check-quad-wait`` on the RTL of a966571, 3 tasks at a time
w2     ``scripts/compare_views.py`` with release 1.2's views (built at fb8d75c) as before and a4's
       as after
b33    ``signoff run ... --only lock,design,bench,coverage,mutants -j 6`` at f03e2a4, whose
       testbench adds one case in run line_errors (group 1 slot 5 losing marker lock) to a966571
=====  ===========================================================================================

Release 1.2 was an ECO on release 1.1's routed database, and its sign-off failed clock slew on
the ECO's new flip-flops (run v14). A new layout removes that cause, needs none of the ECO's
frozen exceptions, and takes about ten minutes to GDS, so release 1.3 is laid out afresh. Run w2
shows that integration keeps the same abstract.

2 Sign-off (run v15)
====================

The run ended with ``SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` after 4,683 s. It wrote its 22 figures to ``runs/signoff.csv``.
Lines from its report::

   setup/func/SS:  0.058356 ns, ...u_rate_match.port_logic[0].slots[0] to ...port_logic[0].ins...
   hold/func/SS:   0.027253 ns, ...g_engine[3].u_engine.block_inverse[12] to ...g_engine[9]...
   hold/func/FF:   0.00965 ns, ...g_bank[0].u_bank.writers[3].writer.hold_data[46] ...
   setup/shift/SS: 0.59837 ns, u_ring_node.req_addr[4] to u_reg_file.capture_addr[4]
   slew/func/TT:   28.791 ps (at most 60); 0 of 32423 pins over
   port_skew/func/SS/core_clk: 0.0089383 ns (at most 0.04545); 0 of 895 port registers over
   drop/VDD: 1.8554 % (at most 3);  drop/VSS: 2.3581 % (at most 3)
   mutants all: 27 of 30 caught;  control: 19 of 20 caught

The table below compares v15 with release 1.2's run v14 and release 1.1's run v12.

=====================================  ============  ============  ============
Figure                                 v12 (1.1)     v14 (1.2)     v15 (1.3)
=====================================  ============  ============  ============
Verdict                                PASS          FAIL, clocks  PASS
Setup, func, SS                        +58.4 ps      +6.3 ps       +58.4 ps
Hold, func, SS / FF                    +26.4 / +9.2  +24.8 / +7.9  +27.3 / +9.7
Setup, shift, SS                       -             +595.2 ps     +598.4 ps
Clock slew at TT                       -             135.6 ps      28.8 ps
Port-register skew, func / shift, SS   -             20.9 ps       8.9 / 16.7 ps
IR drop VDD / VSS                      1.82 / 2.31%  1.83 / 2.32%  1.86 / 2.36%
Power, workload at TT                  105.2 mW      106.4 mW      105.0 mW
Synthesized cells                      -             173,498       175,250
Cells in the layout                    -             203,477       200,642
Coverage, lines / branches             -             98.7 / 97.6%  99.2 / 98.4%
Mutants, all / control                 -             27/30, 19/20  27/30, 19/20
Bench time, 12 runs                    -             25.4 s        23.6 s
DRC markers, stock classes only        117,323       -             119,293
=====================================  ============  ============  ============

The surviving mutants are 4 (group 1's marker-miss count held at 1, lane_monitor.sv), 14 (a clock
gate held open), 21 (the E1 type constant of the half-block split, rate_match.sv) and 99 (a lock
engine's clock enable held at 1). 14 and 99 show at no port and fail the project's clock-gate
check (run b8). Mutant 4 is new with the monitor mend. The case added for it in b33 (group 1
slot 5 loses marker lock) does not catch it, so it stays a survivor, as does 21.

3 Function checks on the release's testbench (run b33)
======================================================

b33 passed lock, design, bench (12 runs in 22.6 s), coverage (99.2% lines, 98.4% branches) and
mutants (27 of 30, 19 of 20, the same four survivors). Its testbench is the release's. v15 ran on
the testbench without the group 1 marker-lock case. The gatesim check was not repeated on that
testbench.

4 Project checks (runs k3, q53, w2)
===================================

Each check below passed on a4's layout and the RTL of a966571.

===========================  ===================================================================
Check                        Result
===========================  ===================================================================
Ring crossing unit bench     12 ring periods from 0.93 to 201.1 ns pass
Reset check, RTL             0 unknown control outputs, 60 clock gates known
Reset check, final netlist   0 unknown control outputs, 0 clock gates with an unknown enable
Clock gates                  runs resets and reconfigure pass with the watch on all 60 gates
Scan flush                   16 chains, 32,423 of 32,423 scan flip-flops: chains 0 to 13 of
                             2,152, chain 14 of 2,153, chain 15 (ring_clk) of 142
SLVT share                   0.90% (1,801 of 200,642 cells)
Straps                       M6 17.17%, M7 17.54%
Outline, utilization         core 250.668 x 200.610 um, 53.78% at the floorplan
Power sources                pass
Queue entry                  8 runs pass, run slips with 19,652 blocks compared
Views                        42 read-back items pass
Quad wait (q53)              q38 no trace to step 30 (bounded, not a proof), q41 and q42 reach
                             a counted slip at step 23
Views against 1.2 (w2)       abstract identical (743 pins); model pins and directions unchanged
                             at SS, TT and FF; largest pin capacitance change 16.1 fF
                             (scan_in[12] 18.6 to 2.5 fF at SS, ring_out_data up to 13.9 fF)
===========================  ===================================================================

5 Not run or not met
====================

``make signoff`` from a clean clone was not run for this release. v15 and k3 ran on the build of
the working checkout, which make built from the committed files. The gatesim check ran on the
testbench of a966571, not on b33's. In the views' model sessions, with no driving cell on the
inputs, the worst input misses hold by 2.61 ps at SS (it holds at TT and FF, and by 27.3 ps with
sign-off's BUFx2 driver), so a buffer at the chip's scan inputs is needed (integration notes,
section 9). The unit benches of the data path and the register file were not rerun on the
release's RTL.
