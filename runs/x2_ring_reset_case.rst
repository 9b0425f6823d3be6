======================================================
Run x2: a core reset between two ring reset handshakes
======================================================

Design review case R30 was found by a bounded model check outside the repository (run x1). The
ring crossing's unit bench now holds a directed case for it, ring_reset_pair. Each trial raises a
one-cycle ring reset, pulses core_rst_n for one core_clk cycle at one of 13 times after the core
raises ring_reset_ack, and raises a second one-cycle ring reset 0 to 8 ring_clk edges after the
same point, with a write presented on every free edge. A write that the core answered with an
error must never run. The case runs 117 trials at each of the twelve ring periods of
``make check-ring``. Run x2 ran it on the RTL of 39f5027 (before) and of 14ffd18 (after).

Before the fix the case failed at the two shortest periods. The log lines below are from the
0.93 ns and 1.31 ns runs.

::

    BENCH FAIL 20562000 ns: ring reset pair, core reset 10.00 ns and ring reset 0 edges after the acknowledge: write 0x10000c00 answered with an error ran
    BENCH FAIL 28913000 ns: ring reset pair, core reset 10.91 ns and ring reset 1 edges after the acknowledge: write 0x10000c19 answered with an error ran

The core reset cleared ring_reset_ack while the core still saw the first ring_in_reset. The node
took the low level as the end of the handshake, took a write that the core, still held, answered
with an error, and started the second handshake. The core then came out of reset, raised
ring_reset_ack again for the first reset, and released its side once it saw that reset end. The
node took the renewed acknowledge as the answer to the second reset and cleared its request
toggle, and the core ran the held write.

The fix lets the node tell a cleared level from an answer. The core now clears ring_reset_ack in
exactly the cycles in which core_in_reset is high. The node starts a handshake only once it has
seen both low on the edge and the one before, which leaves one edge for the skew between the two
synchronizers. While it sees core_in_reset the node holds ring_in_reset low and keeps the reset
pending, and the handshake runs after the core reset. The levels already crossing carry all of
this, so no crossing was added. The change is in the specification, section 9.2, and the
interface's bound now counts from the edge at which ring_in_reset rises when a core reset or the
last handshake delays it.

The figures that the unit bench printed before and after are given below. Periods from 6.1 to
201.1 ns printed the same figures before and after, as in run x1.

==========  ==================  ===================  ===================  ==================
Ring        Failed trials of    First request after  Core reset around a  First request
period      117, before /       1-cycle / 4-cycle    write: error / OK,   after a core reset
(ns)        after               ring reset, after    before / after       release, after
==========  ==================  ===================  ===================  ==================
0.93        7 / 0               k + 18 / k + 15      22 / 74, 22 / 74     7th edge
1.31        2 / 0               k + 14 / k + 12      13 / 83, 14 / 82     6th edge
2.77        0 / 0               k + 11 / k + 8       10 / 80, 9 / 81      5th edge
6.1         0 / 0               k + 9 / k + 7        6 / 90, 6 / 90       4th edge
==========  ==================  ===================  ===================  ==================

The first request after a one-cycle ring reset at 1.31 ns came at k + 14 after the fix against
k + 15 before, and the split of error and OK replies moved at 1.31 and 2.77 ns. The power-up
handshake now waits for the core to leave reset, so the later tests are likely to meet the two
clocks at other phases. This was not traced further. Each figure stays within the interface's
bounds (k + 19 for a one-cycle ring reset at 1.31 ns).

The four-state reset check passed after the fix (483 core cycles, 50 clock gates, no output and no
clock-gate failure). The sign-off command's function checks on 14ffd18 are given below.

==============================  ==========================================================
Check                           Result on 14ffd18
==============================  ==========================================================
Lock                            Not applicable, no lock file to compare with
Design                          14 of 14 items
Bench                           15 of 15 items, 60 s of simulation at a load of 16 to 19
Lines / branches covered        98.7% / 97.7%, no line or branch of the handshake uncovered
Mutants, all / control          28 of 30 (93.3%) / 19 of 20 (95%), as on fbe0b87
==============================  ==========================================================

The three survivors (all: 12 and 14, control: 109) are those of the same check on fbe0b87, the
parent of the fix, and none lies in the ring node or the register file. Survivor 109 holds
raw_mine_second of port 3's rate-match logic (rate_match.sv, line 638) at 0. Run x1 had no
control survivor, and this one remains open.

The bench took 60 s against the 40 s that it may take. The workload run alone took 30.5 s of CPU
for 530 us of simulated time, the same simulated time as in run x1, while the machine ran other
jobs. No bench time at a lower load was measured for this commit.

Not run: synthesis, the layout, and the sign-off command's crossings, timing and equivalence
checks on the changed RTL. The argument that a high ring_reset_ack always answers the current
handshake rests on one extra edge at most in each synchronizer, and the unit bench models no
metastable delay, so it shows the case at whole edges only. The model check of run x1 was not
repeated on the fix.
