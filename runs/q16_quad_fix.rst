=====================================================
Runs q16 to q37: quad arbitration wait after the fix
=====================================================

The formal record of the quad arbitration wait (runs q1 to q15) refuted the bound D = 3 on the
RTL of commit 1949159 for two causes. The round-robin grant let a port lose on every block, so
that a 25.78125 Gb/s lane, at 0.355 blocks per cycle, was served every third cycle and its
backlog grew (q5). A port also went live after any cycle without an available block, and the
available flag of a quad slot is low while the window words are read, so blocks stored during
lock could be handed out with a wait above D or counted short (q1, q3).

Runs q16 to q37 check the fix of commit f37ea1a with the harness of commit d46f1c2, to which
commit 2eee8db adds task q36. Unless a table names another commit, every run is on that RTL.

1 Change
========

The two output positions of a cycle go to the requesting ports whose head blocks are oldest by the
reorder's own count (``head_age``). Ports with equal counts are taken in round-robin order from
the turn, which moves as before. A 4 by 4 table of which port ranks ahead of which is formed from
the counts and the turn, which are registers, so that the late requests meet only the final
selection. Section 5 compares its timing with that of the round-robin chain that it replaces.

Each deskew bank now gives the reorder its complete-block flag (``held``), which is the bank's
``complete`` register and does not wait for the window words. A quad port goes live only in a
cycle in which its slot holds no complete block, is not consumed and has settled. Blocks that
were stored while it locked are then drained without output whatever the state of the window.

The harness and the data path unit bench pass the new flag from the banks (commit dee1280).
Nothing else of the reorder, the banks or the testbench changed.

2 Formal runs
=============

Each run below is a task of ``formal/quad_wait.sby``, whose lane patterns and scopes are those of
the earlier record. Tasks q20, q27, q28 and q36 are new. Task q20 cuts all four banks and proves
that no requesting port loses a position to a port with a younger head block. Task q27 is q5
checked on every block from reset, q28 is q5 with the reorder's count compared with the reference
wait at every grant, and q36 is q5 with the bound lowered to 2. The time is the solver's process
time, because some runs were paused while the sign-off bench ran, and for a proof that ran out of
time it is the time-out of 3,600 s. Every run took one thread, and at most two ran at a time.

The results are given below. A step is one core cycle from the start of reset, and a bounded run
that finds nothing has checked every step up to the one given.

=====  ======  ==========================  ===========  ======  ================================  =======
Run    Task    Lane pattern                Scope        Engine  Result                            Time
=====  ======  ==========================  ===========  ======  ================================  =======
q16    q1      Free, no drops              Every block  BMC     Refuted at step 21                55 s
q29    q2      Free, no drops              After start  BMC     Refuted at step 22                99 s
q17    q3      1 in 2, no drops            Every block  BMC     No trace to step 39               30 min
q19    q4      FIFO 0 to 76, late 0-1      After start  BMC     No trace to step 29, ended        98 min
q18    q5      FIFO 74 to 75               After start  BMC     No trace to step 39               61 min
q25    q7      2 in 3                      After start  BMC     No trace to step 31, stopped      31 min
q24    q11     1 in 2, one port, D = 1     After start  BMC     Refuted at step 18 (bad input)    7 s
q31    q12p1   1 in 2, one port, no drops  After start  PDR     Undecided, time-out               60 min
q32    q12p0   1 in 2, one port, no drops  After start  PDR     Undecided, time-out               60 min
q22    q13     Any, banks cut              Every grant  PDR     Proved: a lost port wins next     4 s
q23    q14     Any, banks cut              Every grant  BMC     Refuted at step 10 (bad input)    4 s
q20    q20     Any, banks cut              Every grant  PDR     Proved: no loss to a younger      4 s
                                                                head block
q21    q20     Any, banks cut, RTL of      Every grant  PDR     Refuted at step 27 (bad input)    6 s
               01206e8
q27    q27     FIFO 74 to 75               Every block  BMC     No trace to step 39               31 min
q28    q28     FIFO 74 to 75, counts       After start  BMC     No trace to step 39               35 min
               compared
q36    q36     FIFO 74 to 75, D = 2        After start  BMC     No trace to step 33, ended        70 min
=====  ======  ==========================  ===========  ======  ================================  =======

Runs q19 and q36 were stopped after the steps given, to close this record before the end of the
working session, and run q25 was stopped to free its thread.

On the earlier RTL, q3 was refuted at step 20, q4 at step 22, q5 at step 30 and q7 at step 23. Each
of these now passes the step at which it failed. The one-port tasks leave the flags of the other
three ports free, so that the port in focus can still lose once on every block to ports with any
count, and their condition stays one word in two cycles. Run q21 is the bad input of task q20: on
the round-robin RTL, port 2 requests in step 27 with a count of 7 and loses to ports 3 and 0, whose
counts are 0. Task q13 still holds, since the two winners of a cycle cannot request in the next one
whatever the order of the grant.

2.1 Free pattern
----------------

Runs q16 and q29 fail for a lane that presents a word in more cycles than any lane can carry.
The free pattern allows a word in every cycle, which is 0.61 blocks per cycle, and a port can be
served at most every second cycle. In both traces the failing port went live in a cycle without a
complete block and lost one arbitration, at its first request, to two ports with counts as large.
After its second grant its window was not ready for three cycles, with the available flag low and
the complete-block flag high, while the burst backed up in the bank, and its count had reached 5
when it was granted again. The traces below give the lane valid patterns, the lock reports (L)
and the failing port's grants, one character per step from step 0.

Run q16 fails at port 0, whose lane brings seven words in a row (steps 11 to 17). The port goes
live in step 13, loses in step 13, is granted in steps 14 and 16, and has no available block in
steps 18 to 20.

::

   lane 0   0011100000011111110100
   lane 1   0011000000101100111100
   lane 2   0011000000010101011000
   lane 3   0011000000011101101000
   lock     .....LL...............
   grant 0  0000000000000010100001

Run q29 fails at port 0 in the same way, with six words in a row (steps 12 to 17). The port
loses in step 14, is granted in steps 15 and 17, and has no available block in steps 19 to 21.

::

   lane 0   00111000000011111101100
   lane 1   00110000001111110000000
   lane 2   00110000001110011010000
   lane 3   00110000001010000110000
   lock     L....LL................
   grant 0  00000000000000010100001

The first blocks after lock are no longer a cause. Task q3, every block from reset under one
word in two cycles, has no trace to step 39 (q17), and task q27 checks the same for the
25.78125 Gb/s pattern.

3 Random runs
=============

The bounded runs cover 40 cycles, while lanes at different rates drift through every phase over
thousands. Run q26 drives the harness with ``tb/unit/quad_wait_random_run.sh`` for 20 seeds of
one million cycles in each of three builds. Each lane follows the two-clock FIFO pattern at a
mean rate drawn for the seed, from a random word phase, with lock reports at random and a drop
about every 50,000 cycles. Every block is checked from reset against D and the reference wait,
and the second and third builds also compare the reorder's count with the reference at every
grant. Run q30 is the bad input, the same bench on the RTL of commit 01206e8.

The results are given below, with the grants counted by the reorder's wait.

=====  =====================  ================  ======  ============  ===========  ==========  ===
Run    Build                  Rate (words per   Locks   Wait 0        Wait 1       Wait 2      3
                              cycle)
=====  =====================  ================  ======  ============  ===========  ==========  ===
q26    Wait bound             74/128 to 75/128  1,710   21,708,786    6,176,526    277,906     0
q26    Counts compared        74/128 to 75/128  1,710   21,708,786    6,176,526    277,906     0
q26    Counts compared        0 to 76/128       1,712   14,370,198    852,642      8,115       0
=====  =====================  ================  ======  ============  ===========  ==========  ===

No grant waited more than 2 cycles, and the count equalled the reference wait at every grant. On
the RTL of commit 01206e8 the first build failed in seeds 1 and 2 of three runs of 200,000 cycles,
at cycles 32 and 61 (q30). Run q26 took 393 s on one thread. The bounded run q36 likewise found no
wait above 2 for the 25.78125 Gb/s pattern up to step 33.

Run q35 is the bad input of the count comparison, a scratch copy of reorder.sv whose head count
restarts at 0 after every hand-out instead of carrying the count of the block behind. With two
seeds of 200,000 cycles, both builds that compare the counts failed on the comparison within 77
cycles, while the build with the wait bound alone passed, since the waits were counted short
rather than long.

4 Bench and project checks
==========================

Run q33 is the sign-off's design and bench checks (``signoff run ... --only design,bench``),
which passed 14 and 15 items in 111 s, and the project's queue-entry and clock-gate checks, run
one simulation at a time. The bench output was compared line by line with that of the bench check
in the full sign-off of commit 2c58e02, whose RTL and testbench are those of commit 1949159. Every
line that the eleven runs print is the same, with blocks_per_cycle 1.4201, but for one block
count. In mixed_idles, group 1 port 2 (25G) counted 19,221 blocks against 19,228, because the port
now goes live a few blocks later, once the blocks stored during its lock have been drained. The
latency figures of both, in cycles, are given below.

=============  ===============  ======  ===============  ===============
Run            Set point, max   Spread  Queue deviation  As measured
=============  ===============  ======  ===============  ===============
workload       25               0       -2 to 2          20 to 26
permuted       28               0       -1 to 1          21 to 29
forty_hundred  19               0       -2 to 3          17 to 22
quad           27               0       -4 to 11         17 to 38
ready          23               0       -2 to 4          15 to 27
reconfigure    27               0       -7 to 4          19 to 28
skew_drift     25               0       -2 to 1          17 to 26
mixed_idles    27               0       -8 to 10         17 to 37
=============  ===============  ======  ===============  ===============

The queue-entry check found every block of its seven runs in its cycle, with the same block
counts as on commit 2c58e02 (for example quad, 30,472 blocks, and reconfigure, 37,690, none
late). The clock-gate check passed its resets and reconfigure runs. The data path
unit bench passed its five bank checks and 26 of its 27 traffic runs. In its quad runs the
latency from the last lane word narrowed from 8 to 12 cycles to 8 to 10. Its run quad_burst fails
on the reorder's assertion with a wait of 5 on port 2, and fails in the same cycle on the RTL of
commit 1949159. That run spends 16 cycles of a lane's word credit in consecutive cycles, which,
like the free pattern of section 2.1, brings words faster than a port can be served. It stays a
listed miss.

Run q37 is the sign-off's mutants check (``--only mutants -j 2``), which passed in 1,320 s. It
caught 29 of the 30 mutants drawn over all modules and 19 of the 20 in control logic. The two
survivors are those of the full sign-off of commit 2c58e02: a clock gate's test enable stuck at 1
(survivor 14) and a term of a lock engine's busy flag stuck at 1 (survivor 99). No mutant was
drawn in the new grant or start logic. The mutant of the head count's update (reorder.sv, line
650) was caught by the quad run.

5 Timing estimate
=================

Run q34 synthesized the reorder alone at the slow corner, LVT, with the cell restrictions and
register settings of the project's synthesis script but without the layout views, a clock of
909 ps and 350 ps of input delay on avail, held, deep, overflow and lane_drop, once with the RTL
of commit 1949159 and once with the fix. It is a comparison under the same assumed inputs, not a timing of the
block. The worst slacks at the registers fed by the grant are given below, in ps, with consume
and the selects taken at the quad slots (0, 5, 10 and 15).

==================  =======  =====
Endpoints           Before   After
==================  =======  =====
consume             -60.0    -5.6
select_high         -29.5    +23.1
select_low          -4.3     +29.2
turn                -32.8    +6.1
==================  =======  =====

Every one of these paths starts at lane_drop. The worst slack of the whole reorder was -60.0 ps
before, at consume of slot 5, and -22.8 ps after, at select_valid, whose path runs through the
round sequencer. With the fix the reorder came to 14,771 cells and 1,972.1 um2, against 14,793
cells and 1,965.1 um2 before.

6 Open items
============

The items below are open.

* D = 3 is not proven. The unbounded one-port proofs of ports 1 and 0 (q31, q32) ran out of
  time, as they did on the earlier RTL, and those of ports 2 and 3 were not run. Every four-port
  result above is bounded, at 40 steps at most, and the random runs sample the phases without
  covering them.
* Lanes that present words in more cycles than the 25.78125 Gb/s rate allows can exceed D, as
  q16, q29 and the unit run quad_burst show. In q16 and q29 the cause is the window refill after
  a burst, which this change does not touch. The interface leaves the lane valid pattern free.
* No mutant fell in the new grant logic. Because rate matching makes up every wait, a change of
  the order between two ports with equal waits may not reach the outputs, so a mutant of the tie
  break may survive the bench when one is drawn there. Task q20 checks the order itself.
* Section 5 is an estimate of the reorder alone. The whole design on this RTL was synthesized,
  laid out and signed off afterwards in run v12 (commit 4d5347a), whose worst setup path at SS
  (+58.4 ps) lies in the reorder's round timing, not in the grant.
* The harness limits of the earlier record still apply: the lock engines and the lane monitor
  are free reports within stated bounds, the clock gates are open, and the RTL's own immediate
  assertions are dropped by the reader.
* Task q9 and the one-port proofs q6p0 to q6p3, q12p2 and q12p3 were not run.
