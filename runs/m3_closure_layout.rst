==============================================
Runs m2 and m3: the closure RTL laid out
==============================================

Run m2 is ``make gds`` at commit fbe0b87, the first layout of the RTL after freeze (the ring
crossing's reset handshake and idle groups of four on single-lane ports), in the frozen outline.
Run m3 reran the ECO and final stages of the same build at commit 5931696, which changed only the
ECO stage.

Run m2
======

Synthesis gave 151,332 cells (145,976 at freeze) and 23,803 um2 of cells and macros, so the frozen
core of 50,287 um2 held them at 47.34% utilization. The synthesis estimate missed the clock by
128 ps (70 ps at freeze, run h1), on a path from a rate-match port's pacer flags through the output
selection to an output data register. Placement, the clock tree and routing then closed setup,
and detailed routing ended with no violation and no global-route overflow.

The layout came out thin on hold at FF. Global-route repair left +8.0 ps there, and detailed
routing took 7 ps of it::

   5_1_grt_repair: fast hold worst slack 8.0 ps
   5_2_route: slow setup worst slack 36.5 ps
   5_2_route: fast hold worst slack 1.0 ps

The ECO stage repaired only negative slack, so it passed the layout through. Sign-off read FF hold
3 ps below the flow on the layout of run v6 (+2.9 ps, against +5.9 ps from the flow on the same
layout in run w1), so the layout of m2 would probably have failed hold at FF.

Run m3
======

The ECO stage now repairs hold below 8 ps at either corner as well as any miss, on the routed
database with extracted wires, and routes the new cells incrementally. It inserted 2,213 hold
buffers, all routed without a violation, in about five minutes::

   [INFO RSZ-0032] Inserted 2213 hold buffers.
   5_3_eco: slow setup worst slack 36.2 ps
   5_3_eco: slow hold worst slack 29.4 ps
   5_3_eco: fast hold worst slack 10.1 ps

The figures of the two runs are compared below, from the flow's own extraction.

============================  ============  ============
Figure                        m2            m3
============================  ============  ============
Setup at SS                   +36.5 ps      +36.2 ps
Hold at SS                    +7.4 ps       +29.4 ps
Hold at FF                    +1.0 ps       +10.1 ps
Setup at FF                   +236.8 ps     +236.8 ps
Router violations             0             0
Design area                   28,162 um2    28,331 um2
============================  ============  ============

Sign-off was not run on either layout. The whole sign-off of the same scripts is run v7.
