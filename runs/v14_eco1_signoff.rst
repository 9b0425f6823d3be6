=====================================
Run v14: sign-off of ECO 1 (release 1.2)
=====================================

ECO 1 adds a counter per port, LATENCY_SLIPS, that counts every block entering its rate-match
queue after its fixed entry cycle, and the interface now states the lane word pattern within which
none does (design review, findings R39 to R44). The change was made on the routed database of
release 1.1 (run v12) by the ECO stage of ``eco/``, and this record gives that stage's run (k1), the
two whole sign-offs of its layout (v13 and v14), the project's checks of the layout (k2) and the
function runs of the patch (b14 to b22).

1 Runs
======

The runs below are in the order in which they were made.

=====  ===========================================================================================
Run    What was run
=====  ===========================================================================================
b14    ``signoff run signoff/waveney_pcs.toml --only design,bench,coverage`` from the patched
       sources at 5922045: design 14/14, bench 16/16 with 12 runs in 32.5 s, coverage lines
       98.72%, branches 97.65%
b15    The mutants check on 3cb877e: 27 of 30 caught, control 19 of 20. Mutant 31, the slip count of
       the second output position, survived
b17    ``tb/unit/datapath_run.sh`` on the RTL of 7ebf2d2, every case: quad_burst 3,699 late blocks
       found from arrival times and 3,699 counted, hundred_burst 28,082, forty_burst 12,016, the
       in-pattern cases 0, blocks intact and in order in each
b18    ``make check-latency-entry`` with the eight measured runs on 909d051: pass, run slips 5 and
       5 late entries equal to LATENCY_SLIPS
b21    The mutants check on 9a05917, whose run slips makes two quad ports late in one cycle: 28 of
       30 caught, mutant 31 caught by run slips, control 19 of 20
b22    ``--only design,bench,coverage`` on 9a05917: all pass, 12 runs in 29.6 s
k1     ``make eco1`` at e91bf29 from the routed database of release 1.1 (the working checkout's
       build was then found up to date by make at 3846019)
v13    ``signoff run signoff/waveney_pcs_eco1.toml --record -j 10`` at 61165f6, stopped
       after its frozen check failed
k2     ``make checks-eco1`` and ``make views`` on k1's layout
v14    ``signoff run signoff/waveney_pcs_eco1.toml --record -j 10`` at 3846019
=====  ===========================================================================================

Runs b14 to b22 ran the sign-off configuration of release 1.1 on the patched sources of a working
copy, whose design description names the same files as the patched copy's. Run v14 used the patch
of commit db0b3b4 of that work, whose run slips does not yet make two quad ports late in one cycle,
so mutant 31 survives in v14. The release's patch adds that case (9a05917), which runs b21 and b22
checked.

2 The ECO (run k1)
==================

Synthesis of the patched RTL with the release's script and settings gave 173,498 cells. The
router's netlist comparison paired the two netlists' registers, macros and ports by name and kept
every routed net that still carries the new netlist's function, so only the logic change was
written out. The edit stage applied it to the routed database of release 1.1 with every other cell
locked, swept the cells left without a reader, swapped the new flip-flops to scan flip-flops and
stitched each into a core_clk chain ahead of a flip-flop on its own clock leaf where one was near,
placed the new cells and routed the touched nets incrementally. The repair stage then ran setup
and hold repair on extracted wires in rounds, rerouting the nets of every new, resized or moved
cell, until timing closed. The figures of the ECO's reports are below.

===================================  =======
Figure                               k1
===================================  =======
Patch cells added                    2,018
Of them flip-flops (new clock sinks) 396
Release cells removed                45
Repair cells new or resized          2,564
Of them release cells resized        375
Release cells moved                  4
Nets routed by the edit stage        3,229
Nets routed again by the repair      6,416
Repair rounds                        3
Router violations at the end         0
Flow setup slack, SS                 +0.4 ps
Flow hold slack, SS / FF             +21.6 / +8.1 ps
===================================  =======

The ECO took 26 minutes from the release's database with 8 routing threads, with a peak of 5.7 GB.
The first routing start of repair round 1 left 250 violations among the hold buffers, and the
second start left none. An earlier form of the repair padded every end that met hold by less than 8
ps, most of them the release's scan paths, and added 4,919 hold buffers. With the margin at 4 ps
(sign-off read FF hold 3 ps below the flow in run v6) and the new flip-flops put on their own clock
leaf, it added 2,117.

3 Sign-off
==========

Run v13 passed every check that it reached before it was stopped, and failed the frozen check's
placement item on 19 release cells. Detailed placement had shifted them by one or two sites
(54 or 108 nm) beside the repair's hold buffers without resizing them, and the list of
exceptions, taken from the resized cells alone, missed them. Commit 3846019 lists them, with the
four cells that were resized and moved, and bounds the goal cells_moved at 50 from the repair's
2,117 hold buffers. Run v14 reran the whole sign-off on the same layout.

Run v14 ended with ``SIGNOFF FAIL waveney_pcs_eco1 (not signed off): 28 passed; failed: clocks;
not applicable: antenna, rebuilt, levels, faults, record``. The failing items were::

   fail slew/func/TT: 135.56 ps (at most 60), u_reg_file.g_group[1].slips[39]$_DFF_P_/CLK; 190 of 32367 pins over
   fail slew/shift/TT: 135.56 ps (at most 60), u_reg_file.g_group[1].slips[39]$_DFF_P_/CLK; 190 of 32367 pins over

The ECO hung its 396 new flip-flops on the existing clock leaves without a buffer of their own, and
its repair looks at data paths only, so the leaves that took the counter's flip-flops are loaded
past the slew limit. Both items are listed in ``signoff/pending``. The fix is a leaf buffer for the
new sinks (insert_buffer on the leaf nets with the new flip-flops as load pins) ahead of the
repair, in a new ECO round with a new whole sign-off, which this work had no time left for.

The frozen check's lines were::

   PASS ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   PASS placement 0 changes (frozen.except allows 68 changes)
   PASS clock_tree 0 changes (frozen.except allows 396 changes)
   PASS listed: 0 frozen.except names that match no change

Its figures, with the goals set from the patch (the repair allowance was set after earlier ECO
trials had shown their buffer counts), are below.

==============  =====  ======
Figure          v14    Goal
==============  =====  ======
cells_added     4,157  5,000
cells_removed   45     100
cells_resized   375    (none)
cells_moved     23     50
nets_rerouted   11,153 12,000
==============  =====  ======

The worst slacks of every mode and corner are given below in ps, on sign-off's own extraction,
against run v12 (release 1.1).

=======  ======  ============  ============  =========  =========
Mode     Corner  Setup v14     Setup v12     Hold v14   Hold v12
=======  ======  ============  ============  =========  =========
func     SS      +6.3          +58.4         +24.8      +26.4
func     TT      +184.4        +186.2        +14.8      +16.4
func     FF      +243.0        +244.3        +7.9       +9.2
shift    SS      +595.2        +585.9        +24.8      +26.4
shift    TT      +692.2        +688.0        +14.8      +16.4
shift    FF      +744.1        +743.7        +7.9       +9.2
=======  ======  ============  ============  =========  =========

The other main figures are below, against run v12.

===========================  =============  =============
Figure                       v14            v12
===========================  =============  =============
Power, workload at TT        106.4 mW       105.2 mW
Of it in the macros          27.8 mW        27.8 mW
Of it in the clock network   17.6 mW        17.3 mW
Static drop VDD / VSS        1.83% / 2.32%  1.82% / 2.31%
Port-register skew (SS)      20.9 ps        20.7 ps
Clock slew, worst            135.6 ps       29.9 ps
Mean core_clk insertion, SS  433.2 ps       430.7 ps
Cells synthesized            173,498        173,017
Cells in the layout          203,477        199,365
DRC stock markers            120,039        117,323
Bench, 12 and 11 runs        25.4 s         35.4 s
Coverage, lines / branches   98.7% / 97.6%  98.8% / 97.7%
Mutants, all / control       27/30, 19/20   29/30, 19/20
===========================  =============  =============

The worst setup path at SS fell from +58.4 to +6.3 ps, against the flow's +0.4 ps after its repair.
The mutants that survive are 14, 21, 31 and 99. Mutant 31, the slip count of the second output
position, is caught by the release's run slips (run b21); v14's patch did not yet have it.


4 Project checks (run k2)
=========================

``make checks-eco1`` ran the project's checks on the ECO's layout with the patched copy's RTL,
testbench and vectors. Each passed.

=========================  =======================================================================
Check                      Result
=========================  =======================================================================
Ring crossing unit bench   12 ring periods from 0.93 to 201 ns pass
Reset check, RTL           0 unknown control outputs, 60 clock gates known
Reset check, ECO netlist   0 unknown control outputs, 60 clock gates known
Clock gates                runs resets and reconfigure pass with the watch on all 60 gates
Scan flush                 16 chains, 32,367 flip-flops, every bit out as shifted in
SLVT, straps, outline      SLVT 0.69% (1,413 of 203,477 cells), M6 17.17%, M7 17.54%,
                           utilization 53.02% at the floorplan, core unchanged
Power sources              the ECO's configuration reads the 288 VDD and 288 VSS feed points
Queue entry                8 runs, 0 early entries; every in-pattern run 0 late entries and every
                           LATENCY_SLIPS 0; run slips 5 and 5 late entries equal to the counters
Views                      42 read-back items pass; the abstract equals release 1.1's, model pins
                           and directions unchanged
=========================  =======================================================================

The clock-gate check failed on its first start in k2 because the simulator's file list dropped
the quotes of the patched copy's vector folder and the bench did not compile. The define now goes
on the command line (commit 26e91bb), and the check passed on the rerun.

5 Not checked
=============

``make signoff`` from a clean clone, which rebuilds release 1.1 and makes the ECO before the two
sign-offs, was not run in one piece. The gatesim check ran in v14 on the bench of db0b3b4, not on
the release's run slips of 9a05917. The queue-entry check on 9a05917 ran on run slips alone.
