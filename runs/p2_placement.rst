=====================================
Runs p1 and p2: placement at full size
=====================================

Run p1 took the netlist of run s1 (LOCK_ENGINES = 20, 189,434 cells) through floorplan, taps,
scan swap, power grid, global placement, scan stitching, repair and detailed placement with
``make layout``. Run p2 repeated the flow after LOCK_ENGINES was set to 10 and the slot path,
reorder and rate match were reduced (commit 5327f79).

Figures
=======

Both runs are at SS with ideal clocks and placement wire estimates, in func mode with the
specification's uncertainty and derates.

==============================  ==================  ==================
Figure                          p1                  p2
==============================  ==================  ==================
Synthesized cells               189,434             148,084
Synthesis estimate of slack     -107 ps             -76 ps
Die (um)                        281.66 x 225.72     253.69 x 203.31
Width to height                 1.248               1.248
Utilization at the floorplan    46.00%              46.01%
Utilization after placement     51.5%               52.0%
Placed cells                    198,388             155,309
Worst setup slack               +49.6 ps            +45.9 ps
Total negative slack            0                   0
M6 / M7 strap track share       11.9% / 11.9%       11.9% / 11.7%
SLVT share                      1.4%                0.4%
Scan chains                     15 x 2,081, 1 x 135 15 x 1,837, 1 x 135
Floorplan check                 9 of 9 pass         9 of 9 pass
==============================  ==================  ==================

The placement repair removed 2,653 buffers of synthesis and inserted 977 in p2. The worst paths
after repair end in the reorder's consume flags and the lane monitor's drop flags, which are the
round-start logic that the synthesis estimate also names.

The layout picture in the README is that of p2.

What was not run
================

Neither run reached the clock tree or routing, so hold, routing overflow, DRC and sign-off
slack are not known. The size of the design is still three times the planned 50,000 cells; it
passes the sign-off size ceiling of 150,000 synthesized cells with 2% to spare.
