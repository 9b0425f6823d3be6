==========================
Waveney-PCS release notes
==========================

Release 1.0 of ``waveney_pcs``, the receive half of the bifurcating Ethernet PCS retimer, is one
flat hard block on ASAP7 with the seven-layer stack (M1 to M7), at 1.1 GHz, handed to chip
integration with the views and notes listed below. These notes give its candidate and what
stands in the way of the release.

1 Status
========

Release 1.0 is not made, and no commit is tagged. The candidate is commit c8a18cb, from which
run v7 rebuilt the block in a clean clone and ran ``make signoff``. The sign-off command gave
SIGNOFF PASS with 28 checks passed, but two of the project's own checks failed on the layout (the
four-state reset check of the final netlist and the queue-entry check in quad mode), so the block
is not signed off. ``signoff run signoff/waveney_pcs.toml --release`` was started on the same
build and stopped early to keep memory for run v7, so it has no verdict. With the items of
section 4 open, it cannot pass, since a release allows nothing open.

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
=========  ===================================================================================

The ring node's comment that names the open review case changed with them (commits aa089fe and
9fdd440).
One further RTL change was tried and not taken: making up a single-lane port's arbitration wait
in the rate-match queue (run l2), which cost the queue its room for 200 ppm and two-cycle stalls.

4 Listed misses
===============

The items below stand in ``signoff/pending`` with their figures and causes.

=====================  ===========================================================================
Item                   Figure and cause
=====================  ===========================================================================
reset_check_netlist    Every one of the 30 clock gates has an unknown enable from the first cycle
                       after reset in the four-state check of the final netlist (run v7). Outputs
                       are known and the RTL check passes. The check passed in run v6, before the
                       core reset path changed. Cause not yet found.
latency_entry_quad     A single-lane port's block waits 0 to 3 cycles for one of the reorder's
latency_spread         two output positions, so its latency at the set point varies by up to 3
                       cycles in quad mode (176 and 35 blocks beyond one cycle in the quad and
                       reconfigure runs of v7). Constant at 100G and 40G. Two fixes were tried
                       (runs l1 and l2).
bench_seconds          The bench takes 59 s in sign-off (run v7), against 40 s.
ir_point_feeds         The drop passes (1.78% and 2.33% in run v7) with each bump's 16 um pad on
                       the M7 straps under it. Fed at one point a bump it is about 4%, so the
                       chip's bump construction must give the pad contact (finding R18).
=====================  ===========================================================================

Two weaknesses are also known. The mixed_idles run makes 38 groups of four in all, fewer than
several tens on each stream, because a longer run would lengthen the bench further. Both
surviving mutants hold a clock gate open, which no port shows; the project's clock-gate check
fails on both (run b5).

5 Tools
=======

The versions of the synthesis, layout, simulation and equivalence tools, and the step that each
runs, are listed in ``tools/README.rst``. The other programs of the release run are given below.

==============  ==========
Program         Version
==============  ==========
signoff         1.6d
Verilator       5.046
OpenROAD        26Q2
KLayout         0.30.8
==============  ==========
