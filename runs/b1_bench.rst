==========================================
Run b1: sign-off bench checks on the RTL
==========================================

Run b1 is ``signoff run signoff/waveney_pcs.toml --only lock,design,bench`` at commit dcf7636,
with the ten runs of the bench at their committed lengths. Lock and design passed. The bench
passed 10 of its 14 items, six of its ten runs among them, and failed the four runs below.

::

   FAIL  bench        10 of 14 items passed, 135 s
     fail run/test=forty_hundred: BENCH FAIL group 0: ports 0001 not up after 60000 cycles
          (STATUS 00000000, BLOCK_LOCK 08421, AM_LOCK 08421)
     fail run/test=bip_markers: BENCH FAIL marker lock not regained (AM_LOCK fffef)
     fail run/test=reconfigure: BENCH FAIL group 0: ports 0001 not up after 60000 cycles
     fail run/test=line_errors: BENCH FAIL group 0 SLOT_LANE[1] = 00000003, expected lane 3 valid
   figures: bench_latency_cycles=25 bench_latency_spread_cycles=3 bench_blocks_per_cycle=1.4201

The report's figures over all runs are given below.

==============================  ===========  =========  =========
Figure                          Workload     Smallest   Largest
==============================  ===========  =========  =========
Blocks per cycle                1.4201       1.4201     1.4201
Latency (cycles)                25           22         28
Latency spread (cycles)         3            2          5
Simulated cycles                635,988      11,610     635,988
==============================  ===========  =========  =========

The ten runs took 36.8 s of simulation together, against the 40 s that the bench may take. The
workload alone takes 19.6 s, because with ten lock engines each engine locks four slots in turn
and needs about eight marker periods of 4,096 blocks before both groups are up.

Diagnosis
=========

Three faults of the RTL cause the four failures: a 40G port never aligns although its slots are
locked (forty_hundred, and the 40G step of reconfigure), a slot that lost marker lock after four
bad markers is never taken again by a lock engine (bip_markers), and slots unlocked by a deskew
overflow are not relocked (line_errors). They stand in ``signoff/pending`` until fixed.

The latency spread is 3 cycles in the workload rather than zero. The output of each port is paced
on core_clk at the nominal block rate while the lanes run 100 ppm off it, so the phase of the
pacer against the round moves, and each inserted or deleted idle moves the queue level by one
block. The figure is listed as a miss of the constant-latency target.
