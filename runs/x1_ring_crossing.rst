=====================================================
Runs x0 and x1: the ring crossing at any clock ratio
=====================================================

The ring crossing's unit bench runs the ring node and the register file at twelve ring_clk periods
from 0.93 to 201 ns against the 909 ps core_clk (``make check-ring``). It keeps a scoreboard of
every request that the node takes and every access that the core runs, and presents requests on
every free edge after each reset until the node takes one. Run x0 ran it on the RTL of 92f9f7d,
with the handshake ports tied off in a scratch copy, and run x1 on the RTL of 561736f with the
bench of 494481f.

Run x0 failed at 10 of the 12 periods. The core reset was stretched by a fixed 64 core cycles
(58 ns), so its correctness depended on the ratio of the clocks. The log lines below are from the
37.1 ns and 97.7 ns runs.

::

    BENCH FAIL 449801000 ns: joint reset 0: 1 accesses run, want the first after reset and its read
    BENCH FAIL 450157000 ns: access with data 0x100001f3 executed again
    BENCH FAIL 446782000 ns: core reset 1 cycles at -97.70 ns never seen by the node

A two-cycle core pulse inside a ring reset ended before the node saw it, and the node then cleared
its request toggle while the core was running, which ran the last write again (from 37.1 ns). A
one-cycle core reset was never seen by the node (from 97.7 ns). From 10 ns the first access after
a joint reset was taken by the node and answered with an error by the core, still in its stretch.

The fix holds each domain's side of the crossing in reset until the other has acknowledged through
its synchronizer (specification, section 9.2). Run x1 passed at all twelve periods. The table below
gives the figures that the bench printed at each period.

==========  ===============  ===============  ===================  ================
Ring        First request    First request    Core reset around a  First request
period      after 1-cycle    after 4-cycle    write: error / OK    after a core
(ns)        ring reset       ring reset       replies              reset release
==========  ===============  ===============  ===================  ================
0.93        k + 18           k + 15           22 / 74              7th edge
1.31        k + 15           k + 12           13 / 83              6th edge
2.77        k + 11           k + 8            10 / 80              5th edge
6.1         k + 9            k + 7            6 / 90               4th edge
10.0        k + 9            k + 7            6 / 90               4th edge
14.3        k + 9            k + 7            6 / 90               4th edge
19.7        k + 9            k + 7            6 / 90               4th edge
23.9        k + 9            k + 7            6 / 84               4th edge
37.1        k + 9            k + 7            6 / 84               4th edge
58.3        k + 9            k + 7            6 / 84               3rd edge
97.7        k + 9            k + 7            6 / 90               3rd edge
201.1       k + 9            k + 7            6 / 90               3rd edge
==========  ===============  ===============  ===================  ================

Each figure lies within the interface's bounds for its ratio. The twelve runs and the build take
about 30 s, most of it the build.

The sign-off command's function checks on the new crossing are compared below with run b4.

==============================  ======================  ======================
Figure                          Before (b4)             After (x1)
==============================  ======================  ======================
Bench runs passed               10 of 10                10 of 10
Mutants, all                    28 of 30 (93.3%)        28 of 30 (93.3%)
Mutants, control                20 of 20 (100%)         20 of 20 (100%)
Lines / branches covered        98.6% / 98.3%           98.8% / 98.5%
Bench time (sign-off check)     32.3 s                  54 and 55 s, under load
==============================  ======================  ======================

The two survivors are those of run b4. The ten bench runs took 54 s and 55 s of simulation in two
sign-off checks, over the 40 s that the bench may take, while the machine ran other jobs at a load
of 8 to 18. The bench of 92f9f7d, run beside them at the same load, took 50 s, and every run
simulated the same time as before (the resets run 11 us, the workload 530 us), so the excess is
the load's. The four-state reset check passes, with both toggles, ring_in_reset and core_in_reset
known and low after reset.

Not run: synthesis, the layout and the sign-off command's crossings, timing and equivalence
checks of the new netlist. The new crossing names are listed in the sign-off configuration but
have not yet been matched by the crossings check. One case is open (design review, R30). A
bounded model check of the two modules with free clocks, run in a scratch folder and not kept in
the repository, found that a core reset pulse shortly after a ring reset, followed by a second
ring reset within the handshake's round trip, can run the last request again. With resets of one
domain at a time it found no failure in 72 steps.

Run x2 reproduced that case in the unit bench and closed it.
