==========================
Waveney-PCS release notes
==========================

Release 1.2 of ``waveney_pcs``, the receive half of the bifurcating Ethernet PCS retimer, is one
flat hard block on ASAP7 with the seven-layer stack (M1 to M7), at 1.1 GHz, handed to chip
integration with the views and notes listed below. It is ECO 1 on the routed database of release
1.1: the interface states the lane word pattern that the block needs, and a counter per port,
LATENCY_SLIPS, counts every block that still enters its rate-match queue late.

1 Status
========

Release 1.2 is not signed off yet. Run v14, ``signoff run signoff/waveney_pcs_eco1.toml`` on the
ECO's layout built by make at commit 3846019, passed every check but the clocks check, which failed
on clock slew at TT: 190 of the 32,367 clock pins exceed the 60 ps limit, worst 135.6 ps at
``u_reg_file.g_group[1].slips[39]``. The ECO hung its 396 new flip-flops on the existing clock
leaves without a buffer of their own, and its repair does not look at clock slew. Both items stand
in ``signoff/pending`` (section 4). Every project check passed on the layout (run k2). The frozen
check compares the ECO's layout with release 1.1's routed DEF and keeps its ports, pins, pin
order, outline, placement and clock tree, with the ECO's new flip-flops and its removed, resized
and moved cells listed as exceptions with their reasons. The first whole run on the same layout,
v13, was stopped after its frozen check failed on 19 release cells that the repair had shifted by
one or two sites and that the exceptions did not list yet. The commit of release 1.2 differs from
3846019 in documents, run records, pictures, the open items, and the ECO's patch, whose run slips
also makes two quad ports late in one cycle (runs b21 and b22).

The releases are commits, not tags. Release 1.0 is commit 10192dc, whose layout was built from
bce1237 and signed off in run v9 with 10 lock engines. Release 1.1 is commit 1be7728, signed off in
run v12 from a clean clone of 4d5347a and in a release run on the same build. Release 1.1 differs
from 1.0 in the number of lock engines and the quad grant (section 3), the project's scan-chain
trace, the formal harness and random bench of the quad arbitration wait, and the documents and
run records. Release 1.2 keeps 1.1's RTL, testbench and layout scripts as they are, so that make
still rebuilds 1.1's database, and holds its change as a patch (section 3).

2 Contents
==========

The release holds the items below. The hand-off views are built from it by ``make views`` and are
not committed.

=====================================  =========================================================
Item                                   Place
=====================================  =========================================================
RTL of release 1.1                     ``rtl/``
Testbench, reference model, vectors    ``tb/``, ``model/``, ``tests/cases/``
of release 1.1
ECO 1: patch of RTL, testbench, model  ``eco/waveney_pcs_eco1.patch``, applied by make to a copy
and vectors, and its layout stages     in ``build/eco1/src/``; ``eco/``
Constraints of each mode               ``constraints/``
Seven-layer set-up, made at build      ``platform/``
Layout stages, floorplan to ECO        ``flow/``
Project checks                         ``scripts/``
Formal harness of the quad wait        ``formal/``
Sign-off configurations of 1.1 and     ``signoff/``
ECO 1, open items
Specification, interface, review,      ``doc/``
integration notes and these notes
Run table and run records              ``runs/``
Hand-off views of release 1.2         ``build/eco1/flow/views/``: GDS, LEF, Liberty at SS, TT
                                       and FF, netlist, SPEF, SDC of each mode (integration
                                       notes, section 9); release 1.1's in ``build/flow/views/``
=====================================  =========================================================

3 RTL changes
=============

3.1 ECO 1
---------

Release 1.2 changes the RTL only through the patch ``eco/waveney_pcs_eco1.patch``, which also
carries the testbench, model and vector changes. The table below lists its RTL changes.

==================  ===============================================================================
Unit                Change and reason
==================  ===============================================================================
reorder             Marks each block that leaves late: at 100G and 40G every block of an output
                    round whose data were complete in the cycle before its start, in quad mode a
                    block handed out more than its carried wait after it became complete, timed
                    from four cycles of fill flags. Gives each port's count of late blocks in each
                    cycle. Reason: a lane outside the word pattern delays blocks with nothing to
                    show it (findings R39 and R44)
deskew_bank         Gives the reorder two flags per slot: head block complete before this cycle's
                    write, and three blocks complete. Reason: at 100G the slots of lanes 18 and 19
                    are consumed in the cycle before the next start, and the head counts alone
                    undercount outside the pattern (finding R44)
reg_file            LATENCY_SLIPS[p] at group offset 0x3C + p, 16 bits, saturating, cleared by a
                    write, read through its own register so that the read path of the other
                    registers stays that of release 1.1
pcs_group,          Wiring of the new flags and counts
waveney_pcs
==================  ===============================================================================

3.2 Changes after freeze up to release 1.1
------------------------------------------

The RTL was frozen at commit 7418d32. The changes below were made after it, each for the reason
given, which its commit also names.

=========  ===================================================================================
Commit     Change and reason
=========  ===================================================================================
561736f    Each side of the ring crossing is held in reset until the other side has
           acknowledged the reset through its synchronizer, in place of a fixed stretch of 64
           core cycles. Reason: the ring crossing's unit bench replayed an access above a
           ring_clk period of about 37 ns and missed a one-cycle core reset above 58 ns (review
           finding R28, runs x0 and x1).
3f9632d    Single-lane ports insert and delete idle characters in groups of four, and re-encode
           the blocks into valid Clause 49 control blocks. Reason: a legal 10GBASE-R stream
           with no whole idle block overflowed the rate-match queue (findings R14 and R31,
           run mixed_idles).
14ffd18    A ring reset handshake starts only on an acknowledge that answers it. Reason: a core
           reset between two close ring resets could replay an access answered with an error
           (finding R30, unit bench case ring_reset_pair, run x2).
acaaaef    The ring node sends a ready level, and the core holds its side of the crossing until
           it sees it. Reason: after a joint reset the core could take the node's request
           toggle, which had no known level yet, as a request; the four-state reset check of
           the final netlist of run v7 failed on it (finding R35, runs n1 and x3).
e029707,   Each single-lane block is counted in its rate-match queue a fixed time after its
aefa43d,   last lane word, with its arbitration wait made up in the queue, and each single-lane
17adbd0    port's queue has six entries. Reason: the queue-entry check failed the quad and
           reconfigure runs, where a single-lane port's latency at the set point varied by up
           to 3 cycles (findings R24 and R25, run l3).
1949159    LOCK_ENGINES is 20 in place of 10, two slots per engine at 100G. Reason: the
           testbench's runs took 49.2 s against the 40 s budget of the verification plan, half
           of it in the workload's lock (finding R37, run b7). Acquisition at the reset marker
           interval halves, and the block grows by about 12,500 cells.
f37ea1a    In quad mode the two output positions go to the ports with the oldest head blocks,
           and a port starts only in a cycle in which its slot holds no complete block.
           Reason: formal runs refuted the wait bound of 3 cycles that rate matching makes up,
           for 25.78125 Gb/s lanes under the round-robin grant and for a port's first blocks
           after lock (finding R38, runs q1, q3 and q5).
=========  ===================================================================================

The ring node's comment that names the open review case changed with them (commits aa089fe and
9fdd440). One earlier form of the queue-entry change, with four entries a port, was not taken
(run l2), because the queue then lost its room for 200 ppm and two-cycle stalls.

4 Listed misses and open faults
===============================

The items below stand in ``signoff/pending`` with their figures and causes.

=====================  ===========================================================================
Item                   Figure and cause
=====================  ===========================================================================
ir_point_feeds         The drop passes (VDD 1.83%, VSS 2.32% in run v14) with each bump's 16 um pad on the M7
                       straps under it. Fed at one point a bump it is about 4%, so the chip's bump
                       construction must give the pad contact (finding R18).
ECO 1 clock slew at    190 of 32,367 clock pins over the 60 ps limit in func and shift mode, worst
TT (waveney_pcs_eco1:  135.6 ps at the new LATENCY_SLIPS flip-flops (run v14). The ECO gave its 396
clocks)                new clock sinks no leaf buffer of their own. The next ECO round must add
                       them, ahead of its timing repair
=====================  ===========================================================================

The quad arbitration wait bound of 3 cycles is not proven for every lane within the word
pattern. Bounded formal runs from reset found no trace to steps 30 (q38) and 38 (q46), random
runs at the pattern's edge found no wait above 2 in 100 runs of one million cycles (q49), and three
unbounded proof attempts ended undecided at their 60-minute time-outs (q39, q40, q47). ``make
check-quad-wait`` passes on its default tasks as bounded results, and reports them as bounded.
The long-term span of the pattern binds only after about 490 words, beyond any bounded run, so no
formal cover reaches a lane that breaks that span alone.

Outside the pattern the reference model's count of late quad blocks is exact only for short
bursts, because the specification does not fix the window's refill after a hand-out there. Run
slips therefore uses short bursts. For two ports bursting for 104 to 128 cycles, one unit trial
found the counter and the queue-entry check apart (15 against 12 late entries at a period of
120). That case is in no committed run and is not explained.

``make signoff`` from a clean clone, which rebuilds release 1.1, makes the ECO and runs both
sign-offs and the project's checks, was not run in one piece for this release. Its parts are run
v12 (release 1.1, clean clone of 4d5347a) and runs k1, v14 and k2 (ECO 1, in the working
checkout).

Some weaknesses are also known. The mixed_idles run makes 38 groups of four in all, fewer than
several tens on each stream, to keep the bench short. Of the mutants of run v14, four survive: 14, 21, 31 and 99. Mutant 31 is caught by the release's run slips (run b21), which v14 did not yet have
survive. Mutants 14 and 99 hold a clock gate open, which no port shows, and the project's
clock-gate check fails on both (run b8). The unit script ``tb/unit/quad_wait_random_run.sh`` of
release 1.1 no longer builds against the formal harness of release 1.2, whose ports are those of
the patched RTL; the patched copy's script takes the harness folder from ``QUAD_WAIT_FORMAL``.

5 Tools
=======

The versions of the synthesis, layout, simulation and equivalence tools, and the step that each
runs, are listed in ``tools/README.rst``. The other programs of the release run and of the formal
runs are given below.

==============  ==========
Program         Version
==============  ==========
signoff         1.6d
Verilator       5.046
SymbiYosys      0.68
Yosys           0.69
OpenROAD        26Q2
KLayout         0.30.8
==============  ==========
