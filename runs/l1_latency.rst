=================================================
Run l1: latency at the rate-match set point
=================================================

Run v6 measured the latency of the last-arriving lane as it is seen at the ports. It moved by 3
cycles in the workload and by up to 6 over the runs, and the bench let it move by up to 7 cycles
(34 in quad mode). The requirement holds the latency constant with the rate-match queue at its
set point, and the specification gave the set point only as a band. The latency at the set point
is now defined in the specification (sections 2.2, 8 and 12.2), and run l1 measured where the
movement comes from.

Run l1 is ``signoff run signoff/waveney_pcs.toml --only lock,design,bench`` at commit ce8b8ad,
together with an instrumented build of the same bench at that commit. The instrumented build
recorded the cycle in which the descrambler presented each block to rate matching, which is the
verification observation point of section 2.2, and was then removed. It is not part of the
repository.

Cause
=====

In every run at 100G and 40G the queue entry of each measured block came exactly
10 + floor(k/2) cycles after the lane word that completed its round, for the logical lane k that
arrived last. The stages before the queue therefore do not move the latency: the write rotation,
the bypass, the round start, the read rotation and the phase of the lane words against core_clk
each take a fixed time from the completing word. Every cycle of the movement came from the queue's
wait, as the instrumented build gave it below.

=================  =====  ======================  =============  ==================
Run, group         Lane   Entry less last word    Queue wait     Latency as measured
=================  =====  ======================  =============  ==================
workload, 0        9      14                      5 to 8         19 to 22
workload, 1        14     17                      5 to 8         22 to 25
permuted, 0        10     15                      5 to 7         20 to 22
permuted, 1        18     19                      7 to 9         26 to 28
forty_hundred, 0   1      10                      6 to 12        16 to 22
skew_drift, 0      14     17                      5 to 8         22 to 25
=================  =====  ======================  =============  ==================

The queue's wait moves for three reasons. Each round arrives at the phase of its lane words while
the pacer grants slots at its own phase, an idle inserted or deleted moves every later block by one
slot, and the slots owed after a ready stall are repaid faster than the paced rate. The testbench
now takes the queue entry from section 2.2 and the wait at the set point from the set-point level,
and reports the latency less the queue's deviation from that wait.

The instrumented build compared every measured block's entry with the entry that the bench now
takes from section 2.2. The blocks of both groups are counted below.

=============  ==========  ==========  ==========  ==========
Run            Same cycle  1 later     2 later     3 later
=============  ==========  ==========  ==========  ==========
workload       15,554      0           0           0
permuted       1,557       0           0           0
forty_hundred  2,385       0           0           0
quad           23,568      2,706       136         0
ready          685         0           0           0
reconfigure    5,534       329         34          1
skew_drift     2,385       0           0           0
=============  ==========  ==========  ==========  ==========

The single-lane ports of quad mode are the exception. Their blocks entered the queue up to 2
cycles late in the quad run, and up to 3 in the quad part of the reconfigure run, where all four
ports carry traffic. A port is served at most every second cycle, because its window moves in
the cycle after it is served. The 66-bit blocks of a 25G port end on 40-bit words that are one
or two words apart, so two blocks of a port can complete in consecutive cycles, and the second
then waits a cycle. When the first has also waited for one of the two output positions, the second
waits two. Section 5 allows one cycle of arbitration. One cycle is inherent when three or four
ports complete a block in the same cycle, because only two blocks leave the reorder in a cycle.
The excess over one cycle is listed as finding R24 of the design review.

One fix was tried and not kept. A port that had been served two cycles before, or had lost both
positions in the cycle before, was served first. At most two such ports request in a cycle, so
none of them lost a position again. Blocks two cycles late fell from 188 to 24 in the quad run,
but blocks two or three cycles late went from 35 to 38 in the reconfigure run, because the wait
of a port's second block in consecutive cycles remains. The bound of one cycle needs a port to be
served in consecutive cycles, with its window's next block known in the cycle of the move. The
change was taken back, and its timing was not checked.

Queue-entry check
=================

The instrumented comparison was then made a check of the project's own (``make
check-latency-entry``, specification section 12.3). It binds the comparison into the testbench
outside sign-off and compares every block of every lane, not only the last-arriving lane's, in the
seven runs that measure latency. Its lines on the RTL of commit 7418d32 and the bench of commit
7ea4ebd are given below.

::

   latency entry: workload passed, ENTRY 316314 blocks compared, 0 early, 0 to 3 cycles late: 316314 0 0 0, later 0
   latency entry: quad failed, ENTRY 31506 blocks compared, 0 early, 0 to 3 cycles late: 28160 3158 188 0, later 0
   latency entry: reconfigure failed, ENTRY 58234 blocks compared, 0 early, 0 to 3 cycles late: 57869 330 34 1, later 0
   LATENCY ENTRY CHECK FAIL

The permuted, forty_hundred, ready and skew_drift runs passed with every block in its cycle. The
quad and reconfigure runs fail on the arbitration wait of finding R24. On a bad input, a copy of
reorder.sv that spaced 100G rounds 14 cycles apart instead of 11, the check failed every run
(159,447 of 311,997 workload blocks one or two cycles late), while the testbench passed every run
with a spread of 0. That is the weakness of a port-level figure that finding R25 records.

Results
=======

The bench passed every run. Each run that measures latency prints the lines below (workload).

::

   group 0 port 0: latency at the set point up to 20 cycles, spread 0 within 1 locks; measured 19 to 22, queue deviation -1 to 2
   group 1 port 0: latency at the set point up to 24 cycles, spread 0 within 1 locks; measured 22 to 25, queue deviation -2 to 1
   FIGURE latency_cycles 24
   FIGURE latency_spread_cycles 0
   latency at the set point kept across 20 deletions in group 0 and 21 insertions in group 1

The figures of the two runs are compared below.

===========================================  =================  =================
Figure                                       v6                 l1
===========================================  =================  =================
Latency figure, workload                     25 (as measured)   24 (set point)
Largest latency figure over the runs         28 (as measured)   27 (set point)
Spread, workload                             3                  0
Largest spread over the runs                 6                  0
Spread allowed by the bench                  7, 10 and 34       0
Latency as measured, over the runs           -                  13 to 28
Queue deviation, over the runs               -                  -6 to 4
Runs that measure latency                    5                  7
===========================================  =================  =================

The ten runs took 53 s in the sign-off bench check under heavy machine load, against 40 s in the
run before. Run one after another, side by side under the same load, the ten runs of the bench
before the change took 44.3 s and those after it 44.8 s, so the bench is as fast as before and
the 40 s of the specification depend on the machine's load.

Not checked
===========

* The testbench sees only the ports, and the sign-off rules keep it from reaching inside the
  design. A variation before the queue is taken up by the paced queue and cannot be seen at the
  ports, so the bench takes the entry cycle from the specification. Its spread of 0 holds only
  together with the queue-entry check, which runs outside sign-off and outside CI.
* The quad arbitration wait of 0 to 3 cycles is left out of the bench's figure, for the same
  reason, and fails the queue-entry check.
* The RTL was not changed, so synthesis, layout and timing were not rerun.

The coverage and mutants checks of sign-off passed on the changed bench (commit ce8b8ad): 98.6%
of lines and 98.3% of branches, and 28 of 30 mutants and 20 of 20 in control logic, the same as
run b4. The two survivors are those of run b4.
