===================================
Runs r1 and r2: routing on M2 to M7
===================================

Both runs took the tree of run c3 through ``flow/route.tcl``: global route on M2 to M7 with
clock trunks on M5 and M6, repair at global route, the antenna check, detailed route on 8
threads, fill and extraction. The design is that of run p2 (commit 5327f79); the stage scripts
were not committed.

Global route
============

Global route was the same in both runs. The first routes overflowed by 2,062 tracks, and three
extra rounds left no overflow. The tightest place is at (149.3, 171.0) um, in the pin channel
west of the first north macro, at 120% of what detailed routing can fill; 1.6% of the die is
above 100%. Layer usage was 18% on M2, 25% on M3, 35% on M4, 18% on M5, 33% on M6 and 18% on
M7. Setup at SS read +49.2 ps and hold at FF -0.6 ps, and the repair at global route added
2,020 hold buffers to reach +5.9 ps. ASAP7 has no antenna rules, and the check found none.

Run r1: pin access at the macros
================================

Detailed route stopped after four rounds with 175 violations, the router reporting that the
count no longer fell:

::

   Violations left: 80 Metal Spacing on M4, 51 Lef58SpacingEndOfLine on M4, 22 Short on M4,
   4 Cut Spacing on V6, 4 Lef58EolKeepOut on M4, 3 Cut Spacing on V4, 3 Short on M5, ...
   12 at ( 159.44 168.63 ) - ( 159.54 169.89 ): pins or wires hemmed in by obstructions or supply wires

All but five lay on the pin edge of the second macro of each row (x = 159.44 um) or at the top
pins of the last north macro. The macro's M4 pins are 24 nm long and its M4 obstruction starts
0.1 um inside the edge. Where an M5 track was free next to the pins, the router dropped a V4
onto the pin, and the via's M4 enclosure reached to 0.016 um of the obstruction, which breaks
end-of-line spacing. At the other macros a supply strap on M5 covers that track, so the pins
were entered on M4 from the channel. The stage then stopped at fill (DPL-0050), because only
LVT fill cells were listed and the rows also hold SLVT cells.

Run r2: V4 keepouts
===================

Run r2 puts a V4 obstruction over each macro signal pin, 0.06 um wider on each side, for
detailed routing, so that every pin is entered on M4, and removes them before the database is
written. A second pass of the router's checker without them counts the violations as sign-off
will. The fill list holds both LVT and SLVT cells.

The table below compares the two runs; timing is on extracted wires, in func mode.

==============================  ==============  ==============
Figure                          r1              r2
==============================  ==============  ==============
Global route overflow           0               0
Router violations               175             0
Detailed route wall time        47.5 s          28.4 s
Antenna violations              0               0
Setup slack at SS               -               +67.6 ps
Hold slack at SS                -               +17.1 ps
Setup slack at FF               -               +266.2 ps
Hold slack at FF                -               +5.9 ps
Setup and hold TNS              -               0
Design area                     -               27,473 um2
Signal wire length              -               1,356,826 um
Vias                            -               1,977,602
Fill and decap cells            -               206,095
==============================  ==============  ==============

Run r2 took 2 min 18 s for the clock tree, routing and the picture together. The design has
167,522 standard cells besides taps and fill, 0.7% of them SLVT, with 10,461 hold buffers and
1,746 clock buffers. Clock trunk wire lies 95% on M5 and M6 and 4% on M7; leaf wire lies mostly
on M2 to M4.

ECO stage
=========

``flow/eco.tcl`` found setup and hold met at both corners on the extracted wires of r2 and
passed the database through unchanged. Its repair branch was run once on a copy (run e1, in a
scratch folder, with the threshold and hold margin raised to 8 ps so that there was work):
2,123 hold buffers went in with the standing cells locked, incremental global and detailed
routing left no violation, fill was placed again, and hold at FF rose from +5.9 to +10.1 ps in
29 s.

What was not checked
====================

Sign-off's own extraction and checks were not run on this layout, so slack, port skew, slew and
the router's markers are the flow's own figures.
