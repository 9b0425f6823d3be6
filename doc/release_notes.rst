==========================
Waveney-PCS release notes
==========================

Release 1.1 of ``waveney_pcs``, the receive half of the bifurcating Ethernet PCS retimer, is one
flat hard block on ASAP7 with the seven-layer stack (M1 to M7), at 1.1 GHz, handed to chip
integration with the views and notes listed below. These notes give its candidate and what
stands in the way of the release.

1 Status
========

Release 1.1 is commit 4d5347a with the record of its sign-off run. Run v12 rebuilt the block from
a clean clone of 4d5347a and ran ``make signoff``: the sign-off command gave SIGNOFF PASS with 28
checks passed, and every project check passed on the layout.
``signoff run signoff/waveney_pcs.toml --release`` on the same build then gave
``SIGNOFF PASS waveney_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. The commit that carries the tag v1.1 differs from 4d5347a only in documents, run
records, pictures and one added formal task (q36).

Release 1.0 (tag v1.0) was commit bce1237, signed off in run v9 with 10 lock engines. Release 1.1
differs from it in the number of lock engines and the quad grant (section 3), the project's
scan-chain trace, the formal harness and random bench of the quad arbitration wait, and the
documents and run records.

2 Contents
==========

The release holds the items below. The hand-off views are built from it by ``make views`` and are
not committed.

=====================================  =========================================================
Item                                   Place
=====================================  =========================================================
RTL, one module per file               ``rtl/``
Testbench, reference model, vectors    ``tb/``, ``model/``, ``tests/cases/``
Constraints of each mode               ``constraints/``
Seven-layer set-up, made at build      ``platform/``
Layout stages, floorplan to ECO        ``flow/``
Project checks                         ``scripts/``
Formal harness of the quad wait        ``formal/``
Sign-off configuration, open items     ``signoff/``
Specification, interface, review,      ``doc/``
integration notes and these notes
Run table and run records              ``runs/``
Hand-off views                         ``build/flow/views/``: GDS, LEF, Liberty at SS, TT and
                                       FF, netlist, SPEF, SDC of each mode (integration notes,
                                       section 9)
=====================================  =========================================================

3 RTL changes after freeze
==========================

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

The item below stands in ``signoff/pending`` with its figure and cause.

=====================  ===========================================================================
Item                   Figure and cause
=====================  ===========================================================================
ir_point_feeds         The drop passes (1.82% and 2.31% in run v12) with each bump's 16 um pad on
                       the M7 straps under it. Fed at one point a bump it is about 4%, so the
                       chip's bump construction must give the pad contact (finding R18).
=====================  ===========================================================================

The quad arbitration wait bound of 3 cycles is not proven. Bounded formal runs from reset to
step 39 and random runs of 20 million cycles found no wait above it for lanes at up to the
25.78125 Gb/s word rate, and the unbounded proofs were undecided at their time-out (record of
runs q16 to q37). A lane whose words arrive in more consecutive cycles than that rate allows can
exceed it, and its block then leaves late. The project's formal check ``make check-quad-wait``
fails, because its default tasks include that free lane pattern and need unbounded proofs.

Some weaknesses are also known. The mixed_idles run makes 38 groups of four in all, fewer than
several tens on each stream, to keep the bench short. Both surviving mutants of runs v11 and v12
hold a clock gate open, which no port shows; the project's clock-gate check fails on both (run
b8). The data path unit bench (``tb/unit/datapath_run.sh``, not run in CI) fails its run
quad_burst on the reorder's assertion with a wait of 5 cycles, on this RTL and the one before.
That run brings a lane's words in 16 consecutive cycles at a time, faster than any lane
rate, as the free pattern of the formal runs does (record of runs q16 to q37).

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
