=============================
Waveney-PCS integration notes
=============================

Waveney-PCS is one flat hard block, ``waveney_pcs``, the receive half of the gearbox retimer. The
chip carries four instances, two per direction. Each instance takes eight SerDes lanes on its west
edge, delivers two groups of blocks to the transmit PCS on its east edge, and is one node of the
chip's register ring on its north edge. Its ports, registers and protocols are specified in the
interface specification.

1 Views
=======

The Makefile builds the hand-off views below from a clean checkout and the installed tools
(``make views``, also run by ``make signoff``). They are written to ``build/flow/views/``.

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
``waveney_pcs.gds``                The routed block on M1 to M7, with no shape on M8, M9, V7 or V8.
                                   The kit has no layout for the deskew macro, so the GDS holds it
                                   as an empty cell
``waveney_pcs.lef``                Abstract with the signal pins, the M7 supply straps as VDD and
                                   VSS pins, and obstructions over the whole outline on M1 to M7
``waveney_pcs_ss.lib``             Timing model at SS (setup and hold), functional mode
``waveney_pcs_ff.lib``             Timing model at FF (hold), functional mode
``waveney_pcs.v``                  Verilog of the routed block, with the scan chains stitched
``waveney_pcs.spef``               Parasitics extracted from the routed layout
``waveney_pcs_func.sdc``           Functional constraints, written from the routed block
``waveney_pcs_shift.sdc``          Scan shift constraints, written from the routed block
=================================  ==================================================================

Each timing model is written in a session that holds its own corner alone, so the FF model carries
no slow delays. The models are written without a driving cell on the inputs, so that the chip's
timing counts its own drivers. Both read the parasitics of the one extraction corner that the
flow's rules hold. The models cover the functional mode only: scan_en has no arc, and scan_out is
held low outside shift. Scan shift at the chip level is timed on the netlist, the SPEF and the
shift SDC. The SDC files give the port budgets as plain delays against a register clock pin of the
block, so they need the routed netlist and nothing else.

The SS model holds a small hold requirement at some scan_in ports when they are driven with no
delay (5.7 ps at SS on the layout of run v6, read from the model session). With the BUFx2 driver
that the sign-off run assumes, the same paths have positive hold slack.

The deskew macro has only a typical Liberty view, derated by 10%. Timing through it and IR figures
that include it are estimates.

2 Pins
======

The pins sit on three edges, as listed below. The south edge has no pins.

=====  ======================================================================================
Edge   Pins
=====  ======================================================================================
West   lane_data and lane_valid, lane n in the n-th eighth of the edge from the north (328)
East   blk0_* in the north half, blk1_* in the south half (278)
North  ring_in_*, ring_out_*, core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, scan_in,
       scan_out, west of the macro row, with core_clk nearest the centre (135)
=====  ======================================================================================

The SerDes FIFOs abut the west edge. The port budgets are 360 ps for the lane inputs, 410 ps for
the block outputs and the ready inputs, and 5 ns for the ring ports.

3 Clocking
==========

core_clk runs at 1.1 GHz and ring_clk at 100 MHz. The two are asynchronous, and the chip's
constraints must treat them as such. Inside the block each clock tree starts at its north pin, and
its insertion delay is part of the Liberty view. For scan shift both clocks run at 100 MHz.

The only crossings between the two domains are inside the block, and each passes a two-stage
synchronizer. No port of one domain is timed against the other clock.

4 Register ring
===============

The block is one node of the daisy-chained register ring. ring_out of the previous node drives
ring_in, and ring_out drives the next node. Each node adds one ring_clk cycle for a word that it
forwards.

The master addresses this block with a hop count equal to the number of nodes between the master
and this block, 0 for the first node after the master. The master must keep at most one access
outstanding on the ring. An error reply means that the access was not executed, which happens for
an unmapped or read-only address, a request to a busy node or a request while the core is in
reset. The master can repeat the access.

A ring reset of this block discards every word that reaches it until the node takes words again,
including words for other nodes.

5 Power
=======

Power is fed from M7 bump points on a 40 um grid over the block, VDD and VSS alternating, with the
grid centred on the die (6 by 5 bumps). The same points are the sources of the block's IR-drop
sign-off. The block's static IR drop is held to 3% of 0.7 V (21 mV per rail at TT) from those
points, with the deskew macros' Liberty power plus 1.5 mW for each of the ten. The drop from the
supply to the bump points belongs to the chip, and the two add.

The sign-off takes each bump's pad as 16 um square, landing on every M7 strap of its rail under
it along the pad's whole length. The block's GDS holds no pad, so the chip's bump construction
must give at least that contact. The figures below show how much the drop depends on it. They
come from scratch solves on the layout of run v6 with the workload's instance power of run v5
(94.4 mW, so they read about 3% low) and are estimates.

=============================================  ======  ======
Feed model                                     VDD     VSS
=============================================  ======  ======
16 um pad, along the straps (sign-off, v6)     1.70%   2.19%
Every strap under the pad, at the pad centre   2.54%   2.99%
One point a bump, on the nearest strap         4.08%   3.89%
=============================================  ======  ======

The first row is sign-off's own figure. A chip that feeds each bump through a single via stack
misses the 3% limit on both rails.

6 Metal stack
=============

The product uses a seven-layer stack, M1 to M7, without M8 and M9. The set-up (technology LEF,
routing and via layers, extraction tables) is generated by script from the installed kit at build
time. The script only removes layers and vias, so the kit's DRC and LVS decks apply unchanged.

Signals and the power grid share M1 to M7, and the block's M6 and M7 carry straps as well as
signals. Nothing of the chip may be routed over the block.

7 Reset sequencing
==================

core_rst_n and ring_rst_n are asynchronous and active low, and each pulse must last at least two
cycles of its own clock with that clock running. The steps below bring up one instance.

* At power-up, hold both resets low together until each clock has run at least eight cycles, so
  that both sides of the ring crossing start from a known state.
* Release them in any order. The ring node forwards words from the fourth rising ring_clk edge at
  which ring_rst_n is sampled high, and takes requests for itself once the core has acknowledged
  both resets, by the ninth such edge at the nominal clocks. Requests before then get an error
  reply (interface specification, section 5.3).
* Write CTRL and XBAR of each group, then poll STATUS until the ports are up. Lock at 100G takes up
  to the acquisition time given in the specification, section 4.

Either reset can later be applied alone. A core reset stops both groups and clears their
configuration and counters, and a ring reset leaves the core running. A single group is restarted
by a write to its CTRL or XBAR, without disturbing the other.

8 Scan
======

The block has 16 scan chains, scan_in[i] to scan_out[i]. Fifteen run on core_clk and one on
ring_clk. The chains are stitched by location after placement, so their lengths are reported with
the results. scan_en shifts the chains and also opens every clock gate. It must be 0 in functional
operation. Each chain ends in an AND with scan_en, so scan_out is 0 outside shift and is never
unknown after a functional reset. The ``shift`` constraints cover scan shift at 100 MHz.

9 Status
========

The routed block passes the sign-off command (run v6) and the project's own checks. Two items of
the specification stay open: the latency after lock varies by a few cycles, and idle characters
inside mixed blocks are not deleted, so a 10G or 25G stream without whole idle blocks that runs
faster than core_clk can overflow its rate-match queue. The README gives the figures with the runs
that made them.
