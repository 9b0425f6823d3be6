==========================================================
Runs v1 to v3, r3 and r4: sign-off timing and port buffers
==========================================================

Run v1 was ``signoff run --only slack,clocks,electrical`` on the final DEF of run f1. Runs r3
and r4 then rebuilt the clock tree, routing, ECO stage, final views and GDS, each with one
change to ``flow/cts.tcl``, and runs v2 and v3 were ``signoff run --only slack,electrical`` on
their final DEFs. The design is that of run p2 (commit 5327f79); the stage scripts were not
committed.

Cause
=====

Run v1 passed every slack item and failed one electrical item:

::

   FAIL  electrical   12 of 13 items passed, 1595 s
           fail port_buffers: 50 ports meet logic with no buffer or pad between: blk0_ready,
           blk1_ready, core_rst_n, lane_valid[0], lane_valid[1] and 45 more
   PASS  slack        36 of 36 items passed, 1597 s

The 50 inputs were those whose nets reached a gate or flip-flop directly: both ready inputs,
both resets, six lane valid bits, 39 bits of the ring input and scan_en, which after the scan
enable tree still fed one flip-flop beside its root buffer. The other inputs reached only
buffers, most of them hold buffers that the repair had put in.

Sign-off timing of run v1 was close to the flow's own:

=============================  ===========  ===========
Figure (func mode)             Flow (f1)    Sign-off
=============================  ===========  ===========
Setup slack at SS              +67.6 ps     +80.7 ps
Hold slack at SS               +17.1 ps     +18.4 ps
Setup slack at FF              +266.2 ps    +276.7 ps
Hold slack at FF               +5.9 ps      +5.9 ps
=============================  ===========  ===========

Shift mode read +669.1 ps of setup at SS and the same hold as func mode. The worst slew was on
a scan enable pin, 0.314 ns against the limit of 0.32 ns at SS. The clocks check passed all 16
items: core_clk latency 368 ps at SS, 34.3 ps of skew, 15.6 ps of skew at the port registers
and 24.9 ps of clock slew at TT. That check alone took 77 minutes.

Fix
===

In run r3, ``flow/cts.tcl`` puts a BUFx4 before the clock tree on every input whose net
reaches anything but a buffer or inverter, and marks these buffers dont_touch so that repair
neither removes nor resizes them. At that point 393 inputs qualified, since the lane data
inputs had no hold buffers yet. Run v2 then passed slack (+73.8 ps of setup at SS, +2.2 ps of
hold at FF) and failed port_buffers on two outputs:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

Both were driven straight from a scan flip-flop's QN, where in run f1 the repair had happened
to leave an inverter. Run r4 applies the same rule to outputs whose driver is neither a buffer
nor an inverter, which buffers 396 ports in all. Run v3 on its final DEF passed both groups:

::

   PASS  electrical   13 of 13 items passed, 1553 s
   PASS  slack        36 of 36 items passed, 1556 s
   figures: period_ns=0.909 setup_slack_ns=0.071787 hold_slack_ns=0.003245

Sign-off read +71.8 ps of setup and +15.2 ps of hold at SS, and +269.4 ps of setup and +3.2 ps
of hold at FF, in func mode; the flow's own figures for r4 are 10 ps lower on setup and 2.8 ps
higher on hold at FF. The worst slew at SS was 0.228 ns against 0.32 ns.

Figures
=======

The table compares runs r3 and r4 with runs c3 and r2, on the flow's own figures; the rows
after the clock tree are routed and extracted.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         c3 tree     r3 tree     r4 tree     r2 routed   r3 routed   r4 routed
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack at SS              +58.6 ps    +29.9 ps    +29.1 ps    +67.6 ps    +65.9 ps    +61.4 ps
Hold slack at SS               +18.8 ps    +19.2 ps    +18.7 ps    +17.1 ps    +18.1 ps    +17.5 ps
Setup slack at FF              +263.1 ps   +251.2 ps   +250.6 ps   +266.2 ps   +263.6 ps   +261.2 ps
Hold slack at FF               +5.2 ps     +6.6 ps     +6.6 ps     +5.9 ps     +3.3 ps     +6.0 ps
Hold buffers                   8,441       8,201       8,230       10,461      10,247      10,310
Global route overflow          -           -           -           0           0           0
Router violations              -           -           -           0           0           0
Design area (um2)              27,310      27,324      27,308      27,473      27,517      27,504
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The hold buffer counts are those added from the tree on up to the stage named. Global route's
tightest place moved to (145.9, 26.2) um, at 119 to 120%, in the south pin channel of the first
macro. The ECO stage found nothing to repair in either run. The whole chain from the clock tree
to the layer check of the GDS took 4 min 1 s (r3) and 3 min 45 s (r4) on 4 threads, with
routing on 8.
