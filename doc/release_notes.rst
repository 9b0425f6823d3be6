==========================
Waveney-PCS release notes
==========================

Release 1.5 of ``waveney_pcs``, the receive half of the bifurcating Ethernet PCS retimer, is one
flat hard block on ASAP7 with the seven-layer stack (M1 to M7), at 1.1 GHz, handed to chip
integration with the views and notes listed below. It is a new layout of the whole block from the
source tree. Its RTL keeps the function of release 1.4 and mends one fault of that release in the
rate matching of quad mode (section 3.1).

1 Status
========

Release 1.5 is signed off. Run v19, ``make signoff`` with ``SIGNOFF_FLAGS="--record -j 8"`` in a
clean clone of commit 717a1a6, built the layout, ended the sign-off with SIGNOFF PASS and 28
checks passed, wrote the hand-off views and passed every project check. Its layout is identical to
that of run a6. The hand-off abstract is identical to release 1.4's, and the timing models keep
their pins (run w4). The release's testbench adds a last phase to run mixed_idles, which fails on
release 1.4 (run b47) and passes on the mended RTL (runs b48 and v19). The interface specification
now bounds the wait of a quad port left out of the output positions at 8 cycles after its slot,
derived in the specification, section 8.2 (run d3).

The releases are commits, not tags. Release 1.0 is commit 10192dc, whose layout was built from
bce1237 and signed off in run v9 with 10 lock engines. Release 1.1 is commit 1be7728, signed off in
run v12 from a clean clone of 4d5347a. Release 1.2 is commit fb8d75c. It was ECO 1 on the routed
database of release 1.1, held as a patch, and was not signed off: run v14 failed clock slew at TT
on the ECO's new flip-flops. Release 1.3 is commit 08e952f, signed off in run v15; it took the
patch into ``rtl/``, ``tb/``, ``model/`` and ``tests/`` and laid the block out afresh. Release 1.4 is
commit c11c572, signed off in run v17 from a clean clone of 7295eec. The ECO's
patch and layout stages stay in ``eco/`` and ``tools/``, outside the build and CI, and run at
fb8d75c.

2 Contents
==========

The release holds the items below. The hand-off views are built from it by ``make views`` and are
not committed.

=====================================  =========================================================
Item                                   Place
=====================================  =========================================================
RTL                                    ``rtl/``
Testbench, reference model, vectors    ``tb/``, ``model/``, ``tests/cases/``
Constraints of each mode               ``constraints/``
Seven-layer set-up, made at build      ``platform/``
Layout stages, floorplan to GDS        ``flow/``
Project checks                         ``scripts/``
Formal harness of the quad wait        ``formal/``
Sign-off configuration, open items     ``signoff/``
Specification, interface, review,      ``doc/``
integration notes and these notes
Run table and run records              ``runs/``
ECO 1 of release 1.2 (reference only)  ``eco/``, ``tools/eco1*``, run at fb8d75c
Hand-off views                         ``build/flow/views/``: GDS, LEF, Liberty at SS, TT and
                                       FF, netlist, SPEF, SDC of each mode (integration notes,
                                       section 9)
=====================================  =========================================================

3 RTL changes
=============

3.1 Release 1.5
---------------

The table below lists the RTL change of release 1.5 against release 1.4, with the review finding
that gives its failing case and tests.

==================  ===============================================================================
Unit                Change and reason
==================  ===============================================================================
rate_match          In quad mode a held control or ordered-set half that meets a block without a
                    Clause 49 form (an invalid sync header or an unknown type) is completed with
                    four idles into a block of type 0x1E or 0x4B, which the queue writes ahead of
                    that block, as a held terminate half is, and the port is back in step. The
                    insertion counts in IDLES_INSERTED. Reason: the held half was dropped, so an
                    ordered set in the gap before such a block never left and four idles went
                    uncounted (finding R51)
==================  ===============================================================================

3.2 Release 1.4
---------------

The table below lists the RTL change of release 1.4 against release 1.3, with the review finding
that gives its failing case and tests.

==================  ===============================================================================
Unit                Change and reason
==================  ===============================================================================
rate_match          In quad mode a held terminate half that meets a start, an ordered set or a
                    block without the two-half form is completed with four idles into a terminate
                    block of type 0x87 to 0xB4, which the queue writes ahead of the received block,
                    and the port is back in step. The insertion counts in IDLES_INSERTED, a second
                    count in the same cycle one cycle later. The queue's items widen to three bits.
                    Reason: the held half was dropped, so an intact frame lost its last bytes and
                    its terminate when an ordered set or a start followed it (finding R50)
==================  ===============================================================================

3.3 Release 1.3
---------------

The table below lists the RTL changes of release 1.3 against release 1.2, each with the review
finding that gives its failing case and tests.

==================  ===============================================================================
Unit                Change and reason
==================  ===============================================================================
rate_match          In quad mode the half-block stage deletes an ordered-set half that repeats the
                    one before it, as it deletes idle halves. Reason: a continuous Local or Remote
                    Fault stream from a link partner 200 ppm fast had nothing to delete, overflowed
                    the queue after about 40,000 cycles and was then cut to nothing (finding R45)
rate_match          An idle first half is kept after a held data half, and a held half that cannot
                    precede a start or ordered set is dropped, with the stage back in step before
                    the start. Reason: a damaged block in the gap before a frame cost that frame its
                    start (finding R46)
rate_match          The unused field of a re-encoded terminate block is 0. Reason: the upper four
                    bits of the last data byte landed in it (finding R47)
reorder,            The lane monitor is given every round from alignment on, with output still held
lane_monitor,       back, and checks each logical lane while its slot is joined. Reason: no lane was
pcs_group           checked while the port was down, and the BIP3 of the first marker interval was
                    never compared (finding R48)
reg_file            SLOT_LANE[s] reads lane number 0 without the slot's marker lock. Reason: it read
                    values left from power-up and stale lane numbers (finding R49)
==================  ===============================================================================

3.4 ECO 1 (release 1.2)
-----------------------

Release 1.2 changed the RTL through the patch ``eco/waveney_pcs_eco1.patch``, which release 1.3
holds in its sources. The table below lists its RTL changes.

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

3.5 Changes after freeze up to release 1.1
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

ir_point_feeds stands in ``signoff/pending``. The drop passes (VDD 1.87%, VSS 2.34% in run v19)
with each bump's 16 um pad on the M7 straps under it. Fed at one point a bump it is about 4%, so
the chip's bump construction must give the pad contact (finding R18).

Mutant 4 survives in run v19. It holds group 1's marker-miss count of the lane monitor at 1, and
the case added for it in release 1.3 (group 1 slot 5 losing marker lock) does not catch it, so it
needs a better test. Mutants 14 and 99 hold clock enables open, which no port shows, and the
project's clock-gate check fails on both (run b8). Mutant 99 is release 1.4's mutant 98,
numbered anew with this RTL. Mutant 97, which inverts the mend's new condition in group 1, survived run v18
on the testbench of release 1.4 and is caught in v19. The branch that counts a completed half and
an inserted idle block in one cycle is never reached by the bench (run v19).

The bench time of the release run is 42.7 s, above the limit of 40 s, because run v18 ran on the
machine at the same time. The same bench took 35.2 s on a nearly idle machine (run b53).

The quad arbitration wait bound of 3 cycles is not proven for every lane within the word
pattern. Bounded formal runs from reset found no trace to steps 30 (q38, q53) and 38 (q46),
random runs at the pattern's edge found no wait above 2 (q49), and three unbounded proof attempts
ended undecided (q39, q40, q47). The bound of 8 cycles on the wait of a quad port left out of the
two output positions (interface, section 4.2) is derived in the specification, section 8.2, and
rests on that bound of 3 cycles and on the lane word pattern. It is not shown to be reached: the
worst case found by reading is 3 cycles (run d2), and every such wait in the runs of d1 was one
cycle. The six entries of a single-lane queue were sized from runs and are not derived for a
block that keeps its entry for such a wait.

Outside the pattern the reference model's count of late quad blocks is exact only for short
bursts. For two ports bursting for 104 to 128 cycles, one unit trial found the counter and the
queue-entry check apart (15 against 12 late entries). That case is in no committed run and is not
explained.

In the views' model sessions, with no driving cell on the inputs, scan_in[13] into the first
flip-flop of chain 13 misses hold by 15.98 ps at SS and 8.16 ps at TT (release 1.4: 7.81 and 3.83
ps), so a buffer at the chip's scan inputs is needed (integration notes, section 9). Every bench
run uses seed 1. The mixed_idles run makes few groups of four on each stream, to keep the bench
short. The counter checks of its last two phases take at most one group of four in a gap beyond
whole idle blocks, so two groups deleted in one gap would fail them without a fault in the
design. In the last phase nearly every held set is completed on the fast ports, port 1 of each
group completes none, and the guard holds per group. The completion of an idle half before a
damaged block is seen only in the bad-input run b49. The register file's unit bench was not rerun
on the release's RTL.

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
