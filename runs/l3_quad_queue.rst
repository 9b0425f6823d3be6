==================================================
Run l3: fixed queue entry in six-entry quad queues
==================================================

Runs l1 and l2 left the quad and reconfigure runs failing the queue-entry check. A single-lane
port's block entered the rate-match queue 0 to 3 cycles after its fixed time, with its wait for
one of the reorder's two output positions (review finding R24). Run l2 made every entry exact by
holding each block uncounted for the rest of the largest wait, but the held blocks took room in
a queue of four entries per port, and the back end's unit runs overflowed at 200 ppm and with
two-cycle stalls.

Run l3 is the queue-entry check, the sign-off bench, coverage, mutants and synthesis at commit
17adbd0, whose RTL changes are those of commits e029707, aefa43d and 17adbd0, and the back end's
unit runs at commit c4e6e71 on the same RTL. The runs before the change are those of the same
checks on commit acaaaef, except where the tables name run v7.

Fix
===

Two ways were open: more entries per single-lane port, or a reorder that serves a port in
consecutive cycles, so that the wait stays within its one inherent cycle. The second needs the
deskew bank's window to hold the next block in the cycle after a move. The bank moves its window
only from words marked full and feeds the live partial word only without a move, so that change
reaches the staging muxes of every owner slot, which also serve 40G, and it would still leave a
hold of one cycle that costs room. More entries touch rate matching alone, so they were built.

The wait and the hold are those of run l2. The reorder times each port's head block from the
cycle in which it became complete and the block behind it from the cycle in which it did, and
hands the wait w out with the block through the lane monitor, the descrambler and the half-block
alignment stage. In quad mode rate matching writes the block at once but counts it, and lets it
be read, only 3 - w cycles later, so every block of a port is counted 15 cycles after the lane
word that carries its last bit. The reorder asserts that no wait exceeds 3 cycles.

Each single-lane queue has six entries (specification, section 8). Four entries took 200 ppm and
two-cycle stalls before blocks were held. A block is held within the 3 cycles after it could
first have left the reorder, and the second block after any block of a port completes three lane
words later or more, so at most two blocks of a port are held at once. At 100G and 40G the single
queue still takes the first four entries of every bank.

Two RTL changes followed from synthesis. Separate six-entry selections per port beside the single
queue's selections gave 161,208 cells, so each bank now picks its head and next entry from
pointers alone, shared by both uses, and the late grant only chooses the bank. The worst path of
that synthesis (-130.3 ps) ran through a slot's lane drop, which also cleared the new wait counts.
They now clear a cycle later, when the dropped slot has left the joined state.

The verification observation point moved from the descrambler's output to the cycle in which a
block is counted in its port's queue, two cycles later at 100G and 40G. The entry is now
12 + floor(k/2) cycles after the completing lane word, and 3 more for a single-lane port, with
the wait at the set point two cycles shorter, so the 100G and 40G figures are as before. The
check knows each entry by the block received two cycles before its write, so that a block that
half-block alignment re-encodes is compared by the later of its two received blocks.

Back end's unit bench
=====================

The unit runs tquad, tquad_down, tstallquad_two and tstallquad_two_worst failed before the change.
The bench compared whole blocks, while half-block alignment re-encodes single-lane blocks. The
bench now compares single-lane ports character by character, as the testbench does. Its quad
source also handed a port two blocks in one cycle when its blocks had backed up, which the
reorder never does. With one block per port per cycle the four runs pass on the RTL before the
change, and the bench fails a scratch copy of rate_match.sv that joins the wrong half of a
re-encoded block (tquad, 114,009 errors). The bench ties every wait to 0, so each quad block is
held the full 3 cycles.

Results
=======

The queue-entry check before and after the change gave the lines below.

::

   latency entry: quad failed, ENTRY 30468 blocks compared, 0 early, 0 to 3 cycles late: 27128 3164 176 0, later 0
   latency entry: reconfigure failed, ENTRY 58234 blocks compared, 0 early, 0 to 3 cycles late: 57869 330 34 1, later 0
   LATENCY ENTRY CHECK FAIL

   latency entry: quad passed, ENTRY 30472 blocks compared, 0 early, 0 to 3 cycles late: 30472 0 0 0, later 0
   latency entry: reconfigure passed, ENTRY 58232 blocks compared, 0 early, 0 to 3 cycles late: 58232 0 0 0, later 0
   LATENCY ENTRY CHECK PASS

The other five runs passed before and after with every block in its cycle. On a bad input, a
copy of reorder.sv that hands every single-lane block out with no wait, so that each is held the
full 3 cycles, the check failed the quad and reconfigure runs with 3,340 of 30,472 and 364 of
58,231 blocks one to three cycles late. Those counts repeat the waits of the RTL before the
change, so the waits carried with the blocks are the waits that the check measured then.

The unit runs of the single-lane queues are compared below: the old bench on the RTL before the
change, the corrected bench on the same RTL with four entries, and the corrected bench after the
change with six. Entries in use are the counted level plus the held blocks, at the worst port.

======================  ======================  ==========================  ==========================
Unit run                Old bench, before       Corrected bench, before     After
======================  ======================  ==========================  ==========================
tquad                   fail, 113,048 errors    pass, 4 in use              pass, 5 in use
tquad_down              fail, 2,124 errors      pass, 3 in use              pass, 4 in use
tstallquad_two          fail, 245,956 errors    pass, 4 in use              pass, 6 in use
tstallquad_two_worst    fail, 140,857 errors    pass, 4 in use              pass, 5 in use
tstallquad (listed)     fail, 62 overflows      fail, 62 overflows          pass, 6 in use
toverflowquad           pass                    pass                        pass, one overflow a port
======================  ======================  ==========================  ==========================

Run l2's RTL overflowed tquad, tstallquad_two and tstallquad_two_worst, which it listed as misses.
They pass now and are not listed. The runs at 100G and 40G passed in every column, and tstall100
stays a listed miss beyond the guaranteed stall. tstallquad, with stalls of up to four cycles,
passed after the change but stays listed, because the interface guarantees two cycles in quad
mode.

The sign-off bench passed all eleven runs (15 of 15 items) with a spread of 0, before and after
the change. The figures of the two runs are compared below, in cycles.

===============================  ===================  ================
Figure                           Before               After
===============================  ===================  ================
Workload, set point, max         25                   25
Quad, set point, max             24                   27
Quad, as measured                14 to 35             17 to 38
Reconfigure, set point, max      26                   27
mixed_idles, set point, max      24                   27
mixed_idles, as measured         15 to 34             17 to 37
Spread, every run                0                    0
Queue-entry check, quad          fail                 pass
Queue-entry check, reconfigure   fail                 pass
Coverage, lines / branches       98.7% / 97.7%        98.8% / 97.7%
Mutants, all / control           28/30, 20/20 (v7)    28/30, 20/20
Bench time (sign-off check)      68 s                 61 s
===============================  ===================  ================

The two survivors of the mutants check are those of run v7, mutants 12 and 14, which hold a clock
gate open. The bench times were measured under the machine's load, with the release's full
layout running beside them.

The project's other checks passed before and after the change with the same lines: the ring
crossing's unit bench at all twelve ring periods, the four-state reset check (483 core cycles,
0 output and 0 clock-gate failures) and the clock-gate check of the resets and reconfigure runs.

The quad figures grew by the 3 cycles of the hold, as the budget of section 2.2 gives (21 cycles
for a 25G port and 27 for a 10G port). As measured the quad run reaches 38 cycles and mixed_idles
37, over the 36 of the limit, because the queue's deviation from its set point reaches 11 and 10
cycles there. The requirement holds at the set point, where the largest figure is 27.

Synthesis
=========

Synthesis of the RTL before (commit acaaaef) and after the change gave the figures below, from its
estimate of the layout and its own path report.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Cells                               151,448          159,018
Registers                           28,305           29,641
Area (um2)                          23,749.9         24,818.8
Clock missed by (estimate)          77 ps            55 ps
Worst path reported                 -120.1 ps        -105.7 ps
Rate match, both groups (cells)     20,548           25,276
Output stage, both groups (cells)   4,386            6,828
==================================  ===============  ===============

The 1,336 new registers are the 16 entries of 68 bits and the wait and hold counts. The output
stage's RTL is unchanged, and its growth of 2,442 cells, which comes with the new read selection
that feeds it, was not analysed further. Before the change the worst reported paths ran from a
rate-match pacer flag through the grant and the 16-entry read selection to the output register.
After it they run from a pacer flag through the write plan's space check to the data enable of a
queue entry. A static timing run of both
synthesized netlists with ideal wires, at SS with the functional constraints, compares the two
ends below.

==================================  ===============  ===============
Worst slack, ideal wires            Before           After
==================================  ===============  ===============
Whole block, core_clk               45.4 ps          73.8 ps
Into a queue entry                  97.3 ps          73.8 ps
Into the output register            45.4 ps          88.2 ps
From the held-block count           -                87.1 ps
Through other new registers         -                more than 320 ps
==================================  ===============  ===============

The writes into the queue lost 23.5 ps, and the worst of them ends at one of the new entries. The
reads gained 42.8 ps with the selection of each bank's head by its pointer. The worst path after the
change is the line below.

::

   g_group[0].u_group.u_rate_match.bank[1].slot[4].slot_data[6]$_DFFE_PP_/D  866.85  793.01  73.84 (MET)

Not checked
===========

* The layout and the sign-off timing were not rerun. The new logic is unchecked at SS after
  placement, and the synthesized area grew by 1,069 um2 in the frozen outline.
* D = 3 is the largest wait seen in the runs and is not proven. Lane words that come in long bursts
  can make a port's waits grow past it, and the reorder's assertion then fails.
* The count of the block behind the head assumes that no third block of the port is complete when
  the head is handed out. The queue-entry check found no case in the runs, and no assertion covers
  it.
* The six entries rest on the unit runs, which filled all six with two-cycle stalls. A bound for
  longer stalls of a 25G port is not derived.
* The queue-entry check and the unit bench run outside sign-off and CI.
