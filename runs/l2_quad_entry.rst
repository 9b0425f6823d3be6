=================================================
Run l2: queue entry of single-lane ports
=================================================

Run l1 left the quad and reconfigure runs failing the queue-entry check. A single-lane port's block
entered the rate-match queue 0 to 3 cycles after its fixed time, with its wait for one of the two
output positions of the reorder (review finding R24). One cycle of that wait is inherent, because
three or four ports can complete a block in the same cycle and only two blocks leave the reorder.
The rest comes from the serving rule: a port's window moves in the cycle after the port is served,
so a port's second block of two that complete in consecutive cycles waits again.

Run l2 is the queue-entry check and ``signoff run signoff/waveney_pcs.toml --only
lock,design,bench``, coverage and mutants at commit f643f23, with the RTL change of commit 4810b13.

Fix
===

The wait is made up in the queue rather than at the arbiter. The reorder times each port's head
block from the rise of ``avail`` and the block behind it from the rise of ``deep`` (two blocks
complete), so that a block's wait w counts from the cycle in which it became complete, including
the cycle in which its port's window moves. The wait travels with the block through the lane
monitor and the descrambler. Rate matching writes the block at once, but in quad mode counts it
and lets it be read only D - w cycles later, with D = 3. Every block of a port then becomes present
14 cycles after the lane word that carries its last bit. The reorder asserts that no block is
handed out after a wait of more than D. Other modes are unchanged.

The verification observation point moved to the cycle in which a block becomes present in the
queue, which is one cycle after the descrambler's output at 100G and 40G. The entry formula of the
check and of the testbench became 11 + floor(k/2) cycles, plus D for a single-lane port, and the
wait at the set point one cycle less (specification, sections 2.2 and 12.2).

Results
=======

The queue-entry check before the change (commit 77af2a8) and after it gave the lines below.

::

   latency entry: quad failed, ENTRY 31506 blocks compared, 0 early, 0 to 3 cycles late: 28160 3158 188 0, later 0
   latency entry: reconfigure failed, ENTRY 58234 blocks compared, 0 early, 0 to 3 cycles late: 57869 330 34 1, later 0
   LATENCY ENTRY CHECK FAIL

   latency entry: quad passed, ENTRY 31508 blocks compared, 0 early, 0 to 3 cycles late: 31508 0 0 0, later 0
   latency entry: reconfigure passed, ENTRY 58233 blocks compared, 0 early, 0 to 3 cycles late: 58233 0 0 0, later 0
   LATENCY ENTRY CHECK PASS

The other five runs passed before and after with every block in its cycle. Two bad inputs were
run in scratch copies of the RTL, quad and reconfigure only. With the wait carried over a hand-out
dropped, the check failed both runs (2,788 of 31,508 quad blocks and 304 of 58,233 reconfigure
blocks one or two cycles late), while the testbench passed both. With the asserted bound set to 2,
the assertion failed the reconfigure run (``reorder: port 0 handed out after 3 cycles of
arbitration``), and the quad run passed, so the largest wait was 3 in reconfigure and 2 in quad.

The sign-off bench passed all ten runs with a spread of 0. The quad figures grew by D, as the
budget of section 2.2 gives (20 cycles for a 25G port and 26 for a 10G port). The figures of the
two runs are compared below, in cycles.

============================  ================  ================
Figure                        l1                l2
============================  ================  ================
Quad, set point, max          23                26
Quad, as measured             13 to 25          16 to 28
Reconfigure, set point, max   25                26
Reconfigure, as measured      15 to 27          18 to 27
Largest over the runs         27                27
Spread, every run             0                 0
Coverage, lines / branches    98.6% / 98.3%     98.6% / 98.2%
Mutants, all / control        28 of 30 / 20     28 of 30 / 20
============================  ================  ================

The two survivors of the mutants check are those of run b4, both in clock-gate enables. The ten
runs took 47 s in the sign-off bench check, against 53 s under load in run l1. Run one after
another under a load average of 15, the ten runs took 192 s and 220 s before the change and 241 s
and 234 s after it, and the workload alone 112 s and 124 s before against 127 s and 105 s after.
The difference is within the machine's load.

Queue room in quad mode
=======================

A block now holds its queue entry for D - w cycles before it is present, and most blocks have not
waited, so each holds it 3 cycles longer than before. The unit bench of the back end connects no
wait, so every quad block is held 3 cycles. It failed three runs that passed before, which are
now listed misses in its script. The runs that changed are listed below.

=====================  ==========================================  ======  =================================
Unit run               Case                                        Before  After
=====================  ==========================================  ======  =================================
tquad                  25G and 10G ports at +200 and -200 ppm      pass    3 overflows, +200 ppm 25G port
tstallquad_two         Two-cycle stalls, four 25G ports            pass    557 overflows on three ports
tstallquad_two_worst   Two-cycle stalls at the worst spread        pass    483 overflows on port 0
=====================  ==========================================  ======  =================================

The top-level quad run is lossless at its +100 and -100 ppm, and so was a scratch copy of it at
+200 and -200 ppm, which measures 20,000 cycles against the unit run's 150,400. In scratch copies
the single-lane band was lowered by half a slot and by one slot. Both stopped the overflow in
tquad, but the ports at -200 ppm then ran dry (4 and 10 output pauses of 5 to 16 cycles), and
two-cycle stalls still overflowed. The queue's four entries per port are short by about one, and
the two-cycle stall limit of the interface in quad mode is not met in the unit runs. This is
listed as open.

Timing
======

Synthesis of the changed RTL estimated the clock missed by 95 ps, against 70 ps for the RTL before
it in the same flow, and its own path report gave -105.3 ps against -117.9 ps. Both worst paths
run from a rate-match port's pacer flags to the output register, which the change did not touch,
and no path through the new registers is among the reported ones. Run s1 was estimated 107 ps
short, and its layout closed. Synthesis gave 149,759 cells against 145,976, with 216 more registers,
and 23,410 um2 against 23,064 um2.

Not checked
===========

* The layout and the sign-off timing were not rerun, so the new logic is unchecked at SS after
  placement.
* D = 3 is the largest wait seen in the runs and is not proven. Lane words that come in long bursts
  can make a port's waits grow past it, and the assertion then fails.
* The count of the block behind the head assumes that no third block of the port is complete when
  the head is handed out. The check found no case in the runs, and no assertion covers it.
* The queue-entry check runs outside sign-off and CI.
