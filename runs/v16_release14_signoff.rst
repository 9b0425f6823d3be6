=========================================
Run v16: sign-off of release 1.4 (layout)
=========================================

Release 1.4 mends review finding R50: in quad mode a terminate half held half a block out of step
was dropped before an ordered set or a start. The block is laid out afresh from the source tree.
This record gives the layout run a5, the whole sign-off v16 of its layout, the function checks
b43 on the testbench of the first bench case, the views and project checks k4, the comparison w3
of the hand-off views with those of release 1.3, and the release run v17 from a clean clone
(section 5). Every run but v17 used the build of the working checkout. All were built by make
with THREADS=8, LAYOUT_THREADS=8 and ROUTE_THREADS=12.

1 Runs
======

The runs below are in the order in which they were made.

=====  ===========================================================================================
Run    What was run
=====  ===========================================================================================
a5     ``make gds`` at d61a339, the RTL of the mend: synthesis 179,259 cells, flow setup +33.4 ps
       at SS, hold +24.6 ps at SS and +10.1 ps at FF, under 5 minutes
v16    ``signoff run signoff/waveney_pcs.toml --record -j 8`` on a5's layout, with the RTL, model
       and vectors of d61a339 and the testbench of release 1.3
k4     ``make views`` and ``make -k checks CHECK_LAYOUT=6_final`` on a5's layout; the checks with
       the testbench of 2eeed8c
w3     ``scripts/compare_views.py`` with release 1.3's views (rebuilt at 08e952f) as before and
       a5's as after
b43    ``signoff run ... --only lock,design,bench,coverage,mutants,gatesim -j 4`` at 45ed691,
       whose testbench adds the last phase of mixed_idles (run b40)
v17    ``make signoff`` in a clean clone of 7295eec (section 5)
=====  ===========================================================================================

The mend adds a path from the held half to the queue: the completed terminate is registered
beside the block for two stages, and the queue's items widen from two to three bits. Synthesis
grew by about 4,000 cells and 304 flip-flops, and the flow's setup slack fell from +49.7 ps (a4)
to +33.4 ps. Synthesis reports its latest path from the descrambler output to ``near_insertable``
of the half-block stage.

2 Sign-off (run v16)
====================

The run ended with ``SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` after 6,563 s, with other runs on the machine. It wrote its 22
figures to ``runs/signoff.csv``. Lines from its report::

   setup/func/SS:  0.043943 ns, ...u_rate_match.port_logic[0].slots[0] to ...bank[2].gate.u_cell/ENA
   hold/func/SS:   0.024253 ns, scan_in[8] to ...g_bank[4].u_bank.writers[2].writer.hold_data[44]/SI
   hold/func/FF:   0.009982 ns, ...g_engine[8].u_engine.shift[9] to ...g_engine[8].u_engine.shift[12]/SI
   setup/shift/SS: 0.62803 ns, u_ring_node.req_op to u_reg_file.capture_write
   slew/func/TT:   23.778 ps (at most 60); 0 of 32727 pins over
   port_skew/func/SS/core_clk: 0.018143 ns (at most 0.04545); 0 of 895 port registers over
   drop/VDD: 1.8957 % (at most 3);  drop/VSS: 2.3607 % (at most 3)
   mutants all: 27 of 30 caught;  control: 19 of 20 caught

The table below compares v16 with release 1.3's run v15.

=====================================  ============  ============
Figure                                 v15 (1.3)     v16 (1.4)
=====================================  ============  ============
Verdict                                PASS          PASS
Setup, func, SS                        +58.4 ps      +43.9 ps
Hold, func, SS / FF                    +27.3 / +9.7  +24.3 / +10.0
Setup, shift, SS                       +598.4 ps     +628.0 ps
Clock slew at TT                       28.8 ps       23.8 ps
Port-register skew, func / shift, SS   8.9 / 16.7    18.1 / 18.1 ps
IR drop VDD / VSS                      1.86 / 2.36%  1.90 / 2.36%
Power, workload at TT                  105.0 mW      106.9 mW
Synthesized cells                      175,250       179,249
Cells in the layout                    200,642       204,164
Coverage, lines / branches             99.2 / 98.4%  98.9 / 97.8%
Mutants, all / control                 27/30, 19/20  27/30, 19/20
Bench time, 12 runs                    23.6 s        34.9 s
DRC markers, stock classes only        119,293       117,258
=====================================  ============  ============

The bench time rose because v16 shared the machine with other runs: the same runs took 26.0 s one
after another on the release 1.3 testbench and 25.5 s on the release's (record of run b40). The
figure stays below the limit of 40 s in both runs.

The surviving mutants of v16 are 4 (group 1's marker-miss count held at 1), 14 (a clock gate's
test enable held at 1), 21 (the E1 type constant of group 0's second-half split) and 98 (control:
the busy output of group 1's engine 6 held at 1). Mutant 98 is the same change as mutant 99 of
v15, numbered anew with this RTL. busy enables the engine's clock gate, so 14 and 98 show at no
port, and the project's clock-gate check fails on both (run b8). Mutant 21 survives v16 and b43 because
the last phase of mixed_idles held nearly every terminate out of step in character 4; the
testbench of 2eeed8c corrects that (runs b44 to b46), and v17 catches it.

3 Function checks on the testbench with the new phase (run b43)
================================================================

b43 passed lock, design, bench (12 runs, 30.4 s with other runs on the machine), coverage (99.2%
lines, 98.3% branches), mutants (27 of 30, 19 of 20, the same four survivors) and gatesim (24
items). The branch of rate_match that counts a completed terminate and an inserted idle block in
one cycle is never reached.

4 Project checks and views (runs k4 and w3)
===========================================

Each check below passed on a5's layout.

===========================  ===================================================================
Check                        Result
===========================  ===================================================================
Ring crossing unit bench     12 ring periods from 0.93 to 201.1 ns pass
Reset check, RTL             0 unknown control outputs, 60 clock gates known
Reset check, final netlist   0 unknown control outputs, 0 clock gates with an unknown enable
Clock gates                  pass
Scan flush                   16 chains, 32,727 of 32,727 scan flip-flops: chains 0 to 14 of
                             2,172 or 2,173, chain 15 (ring_clk) of 142
SLVT share                   0.52% (1,067 of 204,164 cells)
Straps                       M6 17.17%, M7 17.54%
Outline, utilization         core 250.668 x 200.610 um, 55.00% at the floorplan
Power sources                pass
Queue entry                  8 runs pass, run slips with 19,652 blocks compared
Views                        42 read-back items pass
Views against 1.3 (w3)       abstract identical (743 pins); model pins and directions unchanged
                             at SS, TT and FF; largest pin capacitance change 14.9 fF
===========================  ===================================================================

In the views' model sessions, with no driving cell on the inputs, scan_in[13] into the first
flip-flop of chain 13 misses hold by 7.81 ps at SS and by 3.83 ps at TT, and holds by 2.10 ps at
FF (release 1.3: -2.61 ps at SS). Sign-off, with its BUFx2 driver on every input, finds the
least hold slack of 24.3 ps at SS. A buffer at the chip's scan inputs is needed, as the
integration notes say. The quad wait check (``make check-quad-wait``) was not rerun, because the
reorder and the units ahead of it did not change.

5 Release run from a clean clone (run v17)
==========================================

Run v17 is ``make signoff THREADS=8 LAYOUT_THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS="--record -j
8"`` in a clean clone of commit 7295eec, the release's RTL and testbench, with its build folder
empty at the start. It took 104 minutes. Synthesis and the flow gave a netlist and final DEF
byte for byte equal to those of a5, so every layout figure of v16 holds for it. The sign-off ended
``SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and its ``runs/signoff.csv`` equals v16's. The views passed their 42 read-back items and
every project check passed, with the same figures as k4.

=====================================  ============  ============
Figure                                 v16           v17
=====================================  ============  ============
Testbench                              release 1.3   7295eec
Bench time, 12 runs                    34.9 s        29.4 s
Coverage, lines / branches             98.9 / 97.8%  99.2 / 98.3%
Mutants, all / control                 27/30, 19/20  28/30, 19/20
Survivors                              4, 14, 21,    4, 14, 98
                                       98
=====================================  ============  ============

Mutant 21 is caught in v17 by the last phase of mixed_idles.

6 Not run or not met
====================

The backend unit bench gave the same results before and after
the mend (tstall100 fails on both, a listed miss), and the data-path unit bench passed; the
register file's unit bench was not rerun.
