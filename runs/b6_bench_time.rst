==============================================
Run b6: bench time against the 40 s budget
==============================================

1 Where the time goes
=====================

The bench's eleven runs took 67 s in all in the sign-off's bench check at commit acaaaef (run
b6-a, ``--only lock,design,bench -j 3``), against the 40 s budget. Under the load of that day,
every run of the compiled bench costs about 55 us of processor time per core cycle, whatever it
tests, so the time follows the simulated cycles, and the workload holds half of them.

A sampling profile of the first 12 s of the workload (the lock phase, both groups at 100G)
splits the time as given below.

==============================================  ========
Part                                            Share
==============================================  ========
Design, both groups                             68%
Design, top level, ring node and register file  3%
Scheduler, triggers and run-time library        15%
Testbench, output checker process               7%
Testbench, line model                           6%
==============================================  ========

The checker's share was almost all spent clearing locals. The simulator inlines every function
that the falling-edge process calls, once for each call site, and clears the locals of every copy
on each falling edge (a 12 KB frame), whether a block is checked or not. The line model's share
is real work. The design's evaluation is fixed by the RTL, so the bench can save time mainly by
simulating fewer cycles.

The workload's port comes up at cycle 408,122 of 583,337. Each group has five lock engines of four
slots. An engine confirms a marker one interval after it first sees it, and then needs about 100
blocks of slip search and block lock on its next slot, by which time that slot's marker of the
same round has passed. The first slot of each engine therefore locks after one marker period and
each further slot after two, which is seven periods of 57,672 cycles at the interval of 4,096,
after the first marker at round 256. The measurement then took three periods, half a period of
wait and the time to the first marker gap included.

2 Changes
=========

The changes below leave every check of the runs in place (commit 9fd2676).

* The runs other than the workload use a marker interval of 128, the register's minimum, instead
  of 256. Section 5 of the specification allows intervals down to 35 blocks at 100G and 69 at 40G
  with the full 180 ns of skew. Lock then takes 20,300 to 22,400 cycles instead of 29,400 to
  29,800, and every window that is counted in marker periods halves.
* The workload starts its latency and throughput window right after lock and measures over one
  whole marker period instead of two. The first gap opens the window, so the period is still a
  whole one, and the window still holds 16 idle deletions in group 0 and 16 insertions in group
  1 across which the latency is compared.
* The line_errors run sends 31 invalid sync headers in a row on lane 3 instead of 24. The monitor
  drops block lock at the 16th invalid header of a window of 64 blocks, and a burst of 24 that
  falls across two windows with fewer than 16 in each keeps lock. That happened at the interval
  of 128. Of 31, one window always holds at least 16. The SH_ERRORS bound grows to match.
* The output checker is called from one loop over the groups and the positions, with bounds held
  in variables, so that the simulator keeps one copy of it. Its frame fell from 12 KB to less
  than 256 bytes. The time that this saves is within the spread of the loaded measurements.

The mixed_idles window (50,000 cycles) is set by the specification and was not changed. The
workload keeps the interval of 4,096 that the throughput of 1.42 needs.

3 Results
=========

The sign-off's bench check passed at commit 9fd2676 (run b6-b), with every run's BENCH PASS::

   PASS  bench        15 of 15 items passed, 231 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_latency_cycles=25 bench_latency_spread_cycles=0 bench_queue_deviation_min_cycles=-2
   bench_queue_deviation_max_cycles=2 bench_raw_latency_min_cycles=20 bench_raw_latency_max_cycles=26
   bench_blocks_per_cycle=1.4201 bench_cycles=5.255e+05

Both checks ran the runs three at a time. Each run was also timed alone, one after the other,
with the bench binary of each sign-off build and the plusargs of its command files. No quiet
machine was available. A full layout and sign-off run used 12 jobs throughout, with a load average
of 13 to 14 on 15 cores, so the figures below are loaded times, and a run alone varies by about
10% from one try to the next. The table gives the processor time of each run in the check, then
the wall time of each run alone.

=============  =========  =========  =========  =========  =========  =========
Run            Cycles,    Cycles,    Check, s   Check, s   Alone, s   Alone, s
               before     after      before     after      before     after
=============  =========  =========  =========  =========  =========  =========
workload       583,337    525,504    34.2       27.9       30.6       30.5
permuted       52,886     36,725     3.1        1.9        2.6        2.2
forty_hundred  60,697     40,136     3.7        2.1        2.6        2.3
quad           28,100     28,100     1.7        1.5        2.0        1.6
bip_markers    85,273     54,635     3.0        1.7        2.3        1.7
resets         12,369     12,369     0.5        0.5        0.5        0.5
ready          40,763     33,634     2.6        1.9        1.6        2.0
reconfigure    73,667     58,540     4.1        3.2        3.3        3.9
line_errors    124,976    90,807     7.0        4.8        6.4        5.5
skew_drift     56,989     36,945     3.6        2.0        2.9        2.3
mixed_idles    58,970     58,970     3.9        3.6        3.3        3.6
Total          1,178,027  976,365    67.3       51.1       58.1       55.9
=============  =========  =========  =========  =========  =========  =========

The other function checks ran on the same commit, each with its own output folder. The figures
are given below against run v7.

=================================  ======================  ======================
Figure                             v7                      b6
=================================  ======================  ======================
Lines / branches covered           98.7% / 97.7%           98.7% / 97.7%
                                                           (1,487 of 1,506 and
                                                           598 of 612)
Mutants, all                       28 of 30                28 of 30
Mutants, control                   20 of 20                20 of 20
Clock-gate check                   PASS                    PASS, resets and
                                                           reconfigure
=================================  ======================  ======================

The two survivors are still 12 and 14, which hold a clock gate open and which the clock-gate
check catches (run b5). In the clock-gate check the reconfigure run now judges 44,785 group cycles
with idle lock engines (52,761 in run b5), and the resets run 9,150 in mode off and 8,721 with idle
engines.

The simulated cycles fall by 17% and the check's total by 24%. The runs alone fall by less,
because the load moved between the two series. The workload's figures are unchanged: 1.4201
blocks per cycle in both groups, latency at the set point 25 cycles, spread 0 and queue deviation
-2 to 2.

4 Open
======

The bench still misses the 40 s budget. The workload alone simulates 525,504 cycles, about nine
marker periods of 57,672 cycles at the interval of 4,096, and took 27.9 s in the check. That leaves
about 12 s for the other ten runs, which took 23.2 s. Seven of those periods are lock, which the
RTL's shared engines set. The remaining levers change what the specification states and were not
taken: a workload interval nearer the bound of section 12.2 (3,584 still gives 1.4201 and would
save about 12% of the workload), or shorter fixed windows in the quad and mixed_idles runs.

The times were taken under load, not on a quiet machine as planned, and must be measured again
there. The project's queue-entry check, which binds into this bench, and the sign-off's gatesim
check were not run on the shortened runs.
