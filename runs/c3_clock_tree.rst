===================================================
Runs c1 to c3: clock trees and the macro clock pins
===================================================

The three runs took the placement of run p2 (commit 5327f79) through ``flow/cts.tcl``: the
scan enable tree, the trees of core_clk and ring_clk from their north pins with trunks on M5
and M6 and a skew bound of 30 ps, and setup and hold repair with the SS and FF libraries loaded
together. The stage scripts were not yet committed. The macro clock pins were taken off the net
before the tree was built and joined to their own clock gates again afterwards, so that the
tree builder put no macro on a tree of its own.

Cause
=====

Run c1 repaired hold with a margin of 10 ps and needed 14,597 hold buffers. Run c2 lowered the
margin to 5 ps and still needed 13,860. Before repair, hold at SS failed by 105 ps and the total
negative hold slack was -55,951 ps, most of it on the macro write and address pins. Each macro
clock pin is driven by an ICGx1 that sat on a leaf of the register tree, and that gate, loaded
by the macro's 25 fF clock pin, clocked the macro about 160 ps after its registers at SS. The
worst path from the report of c2 shows it at FF:

::

   209.21   hold_data[34]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   242.73   clkbuf_leaf_76_..._bank__0684_/Y (BUFx4_ASAP7_75t_L)
   308.97   g_group[1].u_group.g_bank[2].u_bank.ram.write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
   326.24   g_group[1].u_group.g_bank[2].u_bank.ram.macro/wclk (fakeregfile_128x64)
    50.00   library hold time
   -70.37   slack (VIOLATED)

The other hold repairs were on scan shift paths (5,530 SI pins under 10 ps at FF), where chains
stitched by location cross branches of different clock gates.

Fix
===

Run c3 upsizes the twenty macro clock gates to ICGx3, which cuts their delay at SS from about
160 ps to 70 ps, and moves each gate's clock input up its own branch to the buffer output whose
arrival best takes back the gate's delay. The macro clock pins then arrive at 416 to 463 ps at
SS, against register latencies of 391 to 400 ps. The hold margin stays at 5 ps.

Figures
=======

The table gives the stage's figures on placement wire estimates, in func mode, with propagated
clocks after the tree.

=============================  ===========  ===========  ===========
Figure                         c1           c2           c3
=============================  ===========  ===========  ===========
Hold margin                    10 ps        5 ps         5 ps
Hold at SS before repair       -105.3 ps    -105.3 ps    -67.8 ps
Hold TNS before repair         -55,951 ps   -55,951 ps   -18,595 ps
Hold buffers                   14,955       14,218       8,441
Setup slack at SS              +5.1 ps      +4.8 ps      +58.6 ps
Hold slack at SS               +18.8 ps     +11.8 ps     +18.8 ps
Setup slack at FF              +255.1 ps    +255.1 ps    +263.1 ps
Hold slack at FF               +10.0 ps     +5.2 ps      +5.2 ps
Design area                    27,888 um2   27,827 um2   27,310 um2
Utilization                    55%          55%          54%
=============================  ===========  ===========  ===========

The hold buffer counts add those of the setup repair (358, 358 and 140) to those of the hold
repair. In every run the core_clk tree had 27,574 sinks, 1,728 buffers, 12 levels and a latency
of 390.7 to 400.1 ps at SS (9.4 ps of skew by the tree builder, 66 ps between registers by the
timer with derates); ring_clk had 135 sinks, 18 buffers and 145.3 to 147.4 ps. The scan enable
tree has 582 buffers and a largest fanout of 97. Each run took about 45 s on 4 threads.

What was not checked
====================

The figures are the flow's own, on estimated wires. Skew at the port registers against the
sign-off bound was not measured, and ``report_clock_skew`` reads 326 ps for core_clk because it
counts the clock gates, which the tree clocks early on purpose.
