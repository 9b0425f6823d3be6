=================================================
Run w1: hand-off views of the signed-off layout
=================================================

The hand-off views of run v6 had three gaps. There was no TT model, the LEF abstract offered the
chip only the M7 straps as supply pins, and the read-back check covered the abstract and the
models but not the GDS, the netlist, the SPEF or the SDC files. The views step now writes models
at SS, TT and FF, each in a session of its own, adds the 32 M6 straps of each rail to the supply
pins, and reads every view back and checks the views against each other.

Run w1 is ``make gds LAYOUT_THREADS=8 ROUTE_THREADS=8 THREADS=8`` at commit 92f9f7d, followed by
``make views`` at commit 7836256 and the sign-off command's DRC alone (``--only drc``) on the GDS.
The RTL, constraints, platform and layout scripts of 92f9f7d equal those of run v6 (commit
21b49f7), and the rebuilt layout gave the same area, chain lengths and DRC markers. The layout
figures below are the flow's own, on its extraction.

==================================  ====================
Figure                              w1
==================================  ====================
Setup / hold at SS                  +70.5 / +12.7 ps
Setup / hold at FF                  +242.8 / +5.9 ps
Global route overflow, violations   0, 0
Area                                27,410 um2
Scan chains                         14 of 1,837 flops, one of 1,836, one of 135
DRC markers, all in stock rules     115,493 in 13 rules (110 of 546 windows)
==================================  ====================

The sign-off command's DRC on the GDS of w1 printed::

   PASS  drc          3 of 3 items passed, 1062 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 115493 markers lie in 13 rules that stock blocks break too, and are not judged

The markers by rule are listed in the integration notes, section 8.

Views check
===========

Every item of the check passed. Its lines, shortened::

   PASS gds view: 743 pin labels, each on a shape of its pin in the abstract
   PASS netlist spef: every loaded net of the netlist annotated (405 drivers without a load)
   PASS netlist sdc func: clocks core_clk 909 ps, ring_clk 10000 ps, scan_en = 0
   PASS netlist sdc shift: clocks core_clk 10000 ps, ring_clk 10000 ps, scan_en = 1
   PASS ss lef supply pins: VDD 32 on M6 and 33 on M7, VSS 32 on M6 and 33 on M7
   PASS tt liberty tt faster than ss: 325 arcs, least gain 65.0 ps, late tt/ss 0.72 on average
   PASS ff liberty ff faster than tt: 325 arcs, least gain 37.9 ps, late ff/tt 0.78 on average

The check was run on copies of the views with one fault each, and failed every time: the SS model
cut off halfway (a syntax error at its line 26,308), the TT model left out (``missing
waveney_pcs_tt.lib``), the shift SDC given as the functional one (core_clk at 10 ns and scan_en
at 1), and an abstract with a VDD shape on M8 and lane_data[7] moved onto M5.

Model sessions
==============

Each model session reports the clock insertion and the worst slack of the routed block with the
views' constraints, which have no driving cell on the inputs. The core_clk figures are the
earliest and latest register or macro clock pin, with the 5% derates.

======  ==================  ==================  =============  =============
Corner  core_clk insertion  ring_clk insertion  Setup          Hold
======  ==================  ==================  =============  =============
SS      368 to 514 ps       161 to 201 ps       +70.5 ps       -5.7 ps
TT      271 to 378 ps       119 to 144 ps       +184.8 ps      +7.7 ps
FF      215 to 301 ps       94 to 113 ps        +246.1 ps      +1.1 ps
======  ==================  ==================  =============  =============

The SS hold figure is scan_in[14] into the first flop of chain 14, driven with no cell and no
delay. With the BUFx2 driver that sign-off assumes it is met (run v6, hold +12.4 ps at SS). The
writer also warns that exceptions with -through or -to are left out of a model, which can only
make it tighter. The functional SDC has them only on the crossings between the two clocks inside
the block.

Not checked
===========

The views were not timed at the chip level, and no tool other than the one that wrote them read
the models. The deskew macro has a typical view only, so timing through it, power and IR drop are
estimates. The 405 drivers without a load have no wire and no parasitics. Most are unused carry outputs
of full adders, and 17 repair buffers and 14 clock-tree leaf buffers drive nothing, which costs
a little area and clock power.
