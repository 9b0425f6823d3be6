==============================================================
Runs q1 to q15: formal check of the quad arbitration wait bound
==============================================================

In quad mode the reorder hands each port's complete blocks to the two output positions of a cycle
in round-robin order, and a port can be served at most every second cycle. Rate matching makes
the latency constant by holding each block D - w cycles, where w is the block's arbitration wait
and D = QUAD_WAIT_MAX = 3. The specification (section 5) gives D = 3 as the largest wait seen in
the runs, not as a bound, and run l3 listed the weakness that bursts of lane words may make waits
grow past it. The interface specification (section 3) leaves each lane's valid pattern and its
phase against the other lanes free.

Runs q1 to q12 check the bound formally on the RTL of commit 1949159. Each run id is a task of
``formal/quad_wait.sby`` (q6 and q12 have one task per port), which ``make check-quad-wait``
runs. The runs refute D = 3 for the free pattern, for the ideal pattern of a 25.78125 Gb/s lane
at its nominal rate, and for the first block that a port hands out after lock whatever its
pattern. After the start of a port the bound holds, to the depths given below, for a lane that
never presents words in two consecutive cycles, which every 10.3125 Gb/s lane meets and no
25.78125 Gb/s lane can. The unbounded proof of that condition did not close in the time
given.

1 Harness
=========

The harness is the RTL of one group in quad mode: the four slot demultiplexers, deskew banks 0 to
3 with their slot writers and the macro model, and the reorder, with the mode tied to quad. The
other units enter as free inputs, constrained as the table below gives.

=====================  ===================================================================
Unit                   Stands in as
=====================  ===================================================================
Lane input registers   Free lane_valid per lane at the demultiplexer, under the run's
and lane crossbar      pattern. Lane data is tied low, because no control signal of the
                       banks or the reorder depends on it.
Lock engines           A free report per port, only for an unlocked slot, with the start
                       of a block 58 to 263 bits behind the slot writer and written
                       since reset
Lane monitor           Free drops per port, none in q1 to q3 and q12
Bank 4                 Tied off. Its slots are idle in quad mode and its clock is gated.
Clock gates            Open. Every gate on the path is enabled in quad mode, and the
                       macro model acts only on its own enables.
Reset                  Two cycles, after which the mode copies hold quad
=====================  ===================================================================

The reader cannot build the ``$onehot0`` of the banks' own assertions, so the RTL is read in a
pass of its own that drops every immediate assertion of the RTL, and the harness states its
properties itself. For each port and each cycle in which the reorder grants it an output
position, it asserts the two conditions below.

* The reorder's own count of the block's wait (``head_age``) is at most D, which is the
  condition of the reorder's assertion.
* A reference wait is at most D. The harness keeps the age of each complete block of the port
  from the bits written past its read pointer, so that it times a block from the cycle in which
  its last bit is in the bank, whether or not the window is ready.

A port goes live after a cycle in which it has no available block. Runs marked "after start"
check a port only once it has been live in a cycle with no complete block, so that every block it
then hands out completed while it was live. Runs marked "every block" check from reset. Runs
q6, q11 and q12 check one port at a time and cut the other three banks, so that the available,
deep and overflow flags of the other ports are free in every cycle. Their result for the port in
focus therefore holds whatever the other three lanes do.

The lane patterns of the runs are given below.

=======  ====================================================================================
Name     Pattern of each lane
=======  ====================================================================================
Free     Any, as the interface allows
FIFO     Read side of a two-clock FIFO. A word clock writes a word on each wrap of a phase
         that advances by 74/128 to 75/128 per cycle, which is the 25.78125 Gb/s word rate of
         75/128 or up to 1.3 % slower, with the phase free. The read side sees each write in
         its own cycle and takes one word in every cycle that has one.
k in n   At most k valid words in any n consecutive cycles
=======  ====================================================================================

Bounded runs use ABC's bmc3 and give the shortest trace that fails, or the depth reached. Proofs
use property directed reachability (ABC's pdr), which is unbounded. Every run took one thread.
Runs q12 and q15 ran three at a time beside a sign-off run, with their time-out of 60 minutes on
the wall clock, and were paused for about 2.5 minutes of it while the sign-off's bench check ran.
The other runs ran at most two at a time. The refuted runs were repeated on the harness of commit
0319674, and q1, q2, q3 and q5 once more on commit 7d70612, which gave the traces of section 3.
Runs q6, q8 and q10 ran on the harness before it, which differs in comments, layout and the task
list only.

2 Results
=========

The results of the runs are given below. A step is one core cycle from the start of reset, and
the time is the solver's wall time.

=====  =======================  ===========  ======  ===================================  ========
Run    Lane pattern             Scope        Engine  Result                               Time
=====  =======================  ===========  ======  ===================================  ========
q1     Free, no drops           Every block  BMC     Refuted at step 15                   14 s
q2     Free, no drops           After start  BMC     Refuted at step 20                   45 s
q3     1 in 2, no drops         Every block  BMC     Refuted at step 20                   23 s
q4     FIFO 0 to 76, late 0-1   After start  BMC     Refuted at step 22                   77 s
q5     FIFO 74 to 75            After start  BMC     Refuted at step 30                   9 min
q6     1 in 2, one port         After start  PDR     Undecided, stopped (ports 0, 1)      31 min
q7     2 in 3                   After start  BMC     Refuted at step 23                   83 s
q8     1 in 2, D = 2            After start  BMC     No trace to depth 31, stopped        12 min
q10    2 in 4                   After start  BMC     No trace to depth 25, stopped        6 min
q11    1 in 2, one port, D = 1  After start  BMC     Refuted at step 18                   12 s
q12    1 in 2, one port, no     After start  PDR     Undecided at time-out (ports 0, 1)   60 min
       drops
q13    Any, banks cut           Every grant  PDR     Proved: a lost port wins next        7 s
q14    Any, banks cut           Every grant  BMC     Refuted at step 10 (bad input)       8 s
q15    1 in 2, one port, no     After start  PDR     Undecided at time-out                60 min
       drops, count only
=====  =======================  ===========  ======  ===================================  ========

Run q4 used a wider FIFO pattern than the table of section 1: a word clock of 0 to 76/128, which
also covers a 10.3125 Gb/s lane and the offsets, and a write seen in its own cycle or one cycle
later, as a synchronizer can give. The solver reports one failing assertion a run. Runs q1 and q3
failed on the reference wait, with a count of 3, and every other refutation with the count above
D. The repeat of q5 on commit 7d70612 reported the reference wait, with the count also at 4 in
the failing cycle. Task q9, the equality of the two counts at every
grant, was not run.

Runs q13 and q14 cut all four banks, so that every available and deep flag is free, and check
the arbitration alone. Run q13 asserts that a port that requests and loses is granted in the next
cycle if it still requests, and q14 asserts that such a port never requests again, which must
fail and shows that the losses of q13 are reached. Run q15 is q12 on port 1 with the reference
wait left out, so that it checks the reorder's own count only.

3 Traces
========

Each trace below gives the valid pattern of every lane and the grants of the failing port, one
character per cycle from cycle 0, with lock reports marked L. The last cycle is the failing
grant.

Run q1 (free pattern, every block) fails at port 0. Its lane brought seven words in cycles 2 to
9, around its lock report in cycle 5. The port went live in cycle 15 with blocks stored during
lock complete, and was granted at once with a reference wait of 5 and a count of 3.

::

   lane 0   0011101111000000    grant 0   0000000000000001
   lane 1   0011000001001100
   lane 2   0011110011110000
   lane 3   0000111110001100
   lock     .....L.L........

Run q2 (free pattern, after start) fails at port 0, whose count reaches 4 in cycle 20. Its lane
gives six words in a row (cycles 11 to 16). Two other ports take both output positions in cycles
16 and 19, so port 0 is served only in the cycle after each, every third cycle.

::

   lane 0   001100000001111110000    grant 0   000000000000001001001
   lane 1   001100000010001110000
   lane 2   001100000001000111000
   lane 3   001100001001001101100
   lock     .....LL..............

Run q5 (FIFO at the 25.78125 Gb/s rate, after start) needs no burst at all. Every lane follows a
word clock of 74/128 or 75/128, no lane has three words in a row after cycle 8, and port 3 is
again served every third cycle from cycle 21, behind ports 0 and 2 or 1 and 2, until its count
reaches 4 in cycle 30.

::

   lane 0   1111111010110101101011010101101
   lane 1   1111101011010101101010110101101
   lane 2   1111011010110101011010101101011    grant 3   0000000000000000000001001001001
   lane 3   1111110101011010101101011010101
   lock     .....LL........................

The words in cycles 0 to 7 are the FIFO's start-up backlog and fall before the ports start.

Run q3 (one word in two cycles, every block) fails at port 0, whose lane carries a word in every
second cycle from cycle 2. The port's lock report comes in cycle 9, and it goes live in cycle 20
with a block that has been complete since cycle 16. That block is granted at once with a
reference wait of 4 and a count of 3.

::

   lane 0   001010101010101000000    grant 0   000000000000000000001
   lane 1   001010001000000101000
   lane 2   001010101010100001000
   lane 3   001010100000100010000
   lock     L.....L..LL..........

4 Cause
=======

4.1 Arbitration
---------------

The round-robin pointer moves past the last port granted. A port served in cycle t cannot request
in cycle t + 1, because its window moves, and comes last in the order when it requests again in
cycle t + 2. If two other ports request then, it loses and is served in cycle t + 3. The two
winners cannot request in the next cycle, so a port loses at most one cycle per block (proven by
q13 for any pattern of the banks), but it can lose on every block. It is then served every third cycle, at 1/3 block per cycle. A 25.78125 Gb/s
lane brings 75/128 words of 40 bits per cycle, which is 0.355 blocks per cycle, so while the other
lanes' phases hold the port behind them its backlog and its waits grow. The lane phases are free
and drift by the lanes' offsets, so such a stretch can last for many cycles. Runs q2, q4, q5 and q7
all fail in this way.

4.2 Start of a port
-------------------

A port goes live after one cycle in which no block is available. The available flag of a quad
slot also needs the window's words to be ready, so it is low in the cycle after a drain, while the
window moves, and for several cycles after the lock load, while the window's words are read from
the macro. In both cases blocks stored during lock can already be complete. The port then goes
live with them and hands them out as its first output. Their count is taken either from the
cycle of the drain, so that it includes the time before the port went live, or from the cycle in
which the window became ready, so that it leaves out the time before. In the first case the
reorder's assertion can fire, and in the second the block enters the queue late with a wait
within D. Runs q1 and q3 fail in this way, q3 with the sparsest pattern of the runs, so the
first blocks of a port are not bounded by any lane condition.

5 Condition
===========

Once a port has started, its waits depend on its own lane and on how often it loses the
arbitration, and section 4.1 bounds the losses to one cycle per block whatever the other lanes
do. The condition is therefore taken on each lane alone, and the one-port runs leave the other
lanes free. The candidates and their outcome are given below.

=================================  ===========  =====================================================
Condition on the lane              Words per    Outcome
                                   cycle, most
=================================  ===========  =====================================================
Free                               1            Refuted (q2)
FIFO to 76/128, late 0 to 1        0.59         Refuted (q4)
FIFO, 74/128 to 75/128             0.59         Refuted (q5)
2 in 3                             0.67         Refuted (q7)
2 in 4                             0.5          No trace to depth 25 (q10)
1 in 2                             0.5          No trace to depth 31 (q8), proof undecided (q6, q12)
=================================  ===========  =====================================================

The least restrictive condition found is one word in any two consecutive cycles: lane_valid is
never high in two cycles running. Every 10.3125 Gb/s lane meets it. Its word clock writes every
4.27 core cycles, so two writes are seen at least four cycles apart, and still three apart when
the synchronizer sees one of them a cycle late. No 25.78125 Gb/s lane can meet it, since its rate
is 75/128 words per cycle. Under this condition waits of 2 occur (q11) and none above 2 was found
to depth 31 (q8), so D = 3 appears to keep one cycle of margin for such a port.

The reasoning behind the condition is as follows. Under it, two blocks of a lane complete at
least two cycles apart, and a gap of two cycles, which takes one word, is always followed by a
gap of four cycles or more, which takes two. A port is served at most every second cycle and
loses at most one cycle per block, so a cycle of wait gained over a short gap is lost again over
the long gap after it, and the wait stays at 2. This argument leaves out the cycles in which the
window is not ready and has not been proven.

The reason a 25.78125 Gb/s port cannot be held within D by its own lane is the rate of section
4.1. A port that loses on every block is served every third cycle, 0.55 words per cycle, and its
lane brings 0.586. A condition that admits the 25.78125 Gb/s rate therefore leaves the bound to the
phases of the other lanes, which the interface leaves free. This step is reasoning from the
traces and has not been proven.

6 Bad input
===========

The check was seen to fail on two bad inputs. The one-port check of port 1 with D = 1 and the
same condition (q11) is refuted at step 18, where the port is granted with a wait of 2. The same
check with the condition dropped, the free pattern of q2, is refuted at step 20.

7 Not proven
============

The items below were open on the RTL of these runs. Commit f37ea1a changed the grant and the start
of a port for the second and third of them, and the record of runs q16 to q37 checks that RTL.

* The condition of one word in two cycles is not proven. Property directed reachability on the
  one-port harness had not closed: q6 was stopped after 8 minutes on port 0 and 23 on port 1,
  q12 reached its time-out of 60 minutes on ports 0 and 1, and so did q15 on port 1 with the
  reference left out. Ports 2 and 3 were not run. The evidence for the condition is the bounded
  run q8, on all four ports to depth 31, and the reasoning of section 5.
* The first blocks that a port hands out after lock are not bounded (q1, q3). The reorder
  decides that a port is live from its available flag, which is low while blocks are complete
  but their window is not ready. This is a fault of the RTL and is listed, not fixed here.
* Waits of 25.78125 Gb/s ports are not bounded by D = 3 (q5), and no bound was derived for them.
  Whether the waits stay bounded at all while the lane phases drift was not checked.
* The reorder's count and the reference wait were not compared in steady state (task q9 not
  run). Run l3 listed that the count of a third complete block restarts at a hand-out, and trace
  q2 has a hand-out with three complete blocks (port 0, cycle 18), so the count can fall short of
  the wait there.
* The harness replaces the lock engines and the lane monitor by free reports within the bounds of
  section 1, and opens the clock gates. It does not hold the lock engines' own timing, and reports
  in the first 264 bits after each wrap of the 13-bit stream address are left out.
* The RTL's own immediate assertions were not checked, because the reader drops them.
* The bounded runs reach the depths given and no further. Runs q8 and q10 were stopped for time.
