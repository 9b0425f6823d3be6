=============================
Waveney-PCS integration notes
=============================

Waveney-PCS is one flat hard block, ``waveney_pcs``, the receive half of the gearbox retimer. The
chip carries four instances, two per direction. Each instance takes eight SerDes lanes on its west
edge, delivers two groups of blocks to the transmit PCS on its east edge, and is one node of the
chip's register ring on its north edge. The block is 252.828 um wide and 202.770 um tall, and uses
M1 to M7 of the seven-layer stack. Its ports, registers and protocols are specified in the
interface specification, which governs wherever these notes repeat it.

These notes describe release 1.5, a new layout of the whole block from the source tree. Its
function is that of release 1.4 with the mend of section 11, and its ports, pins and outline are
those of release 1.4. The figures below name the run that made them. Run v19 is ``make signoff``
in a clean clone of commit 717a1a6: the layout, its whole sign-off, the hand-off views and the
project's checks. Run w4 compares those views with release 1.4's.

1 Pins
======

1.1 Pin map
-----------

Every signal pin sits on the die edge, on M4 on the west and east edges and on M5 on the north
edge. The south edge has no pins. Lane n occupies the n-th eighth of the west edge from the north,
with its valid first. The blocks of group 0 leave in the north half of the east edge and those of
group 1 in the south half. The north pins lie west of the macro row, with the clocks and resets
at their east end.

.. include:: pin_map.rst

1.2 Port budgets
----------------

Each port is timed against the mean clock arrival at the block's own registers, with the budgets
below. A budget is the time that the outside takes of the port's clock period. The SerDes FIFOs
abut the west edge.

================================  =========  =================  =================
Ports                             Clock      Functional budget  Scan shift budget
================================  =========  =================  =================
lane_data, lane_valid             core_clk   360 ps             360 ps
blk*_data, blk*_valid, blk*_port  core_clk   410 ps             410 ps
blk*_ready                        core_clk   410 ps             410 ps
ring_in_*, ring_out_*             ring_clk   5 ns               5 ns
scan_in, scan_out                 own chain  300 ps             3 ns
================================  =========  =================  =================

Every minimum delay is 0 against the same reference. scan_in[15] and scan_out[15] belong to the
chain on ring_clk and the other scan ports to core_clk. The resets are asynchronous and carry no
budget.

2 Clocks
========

The block has two clocks, each taken from its own north pin, with no phase relation between them.
The chip's constraints must treat them as asynchronous, because the only crossings between the
two domains are inside the block, each through a two-stage synchronizer.

=========  ============  ===========  ===========  ==============================================
Clock      Pin at x      Functional   Scan shift   Domain
=========  ============  ===========  ===========  ==============================================
core_clk   134.844 um    909 ps       10 ns        Data path, lock engines, registers, counters
ring_clk   132.876 um    10 ns        10 ns        Register ring node
=========  ============  ===========  ===========  ==============================================

Each tree starts at its pin. The core_clk tree is routed on M5 and M6, and the deskew macros'
clock pins hang on it through their clock gates. The insertion delay that the block presents is
given below from the model sessions of run v19, as the earliest and latest register or macro clock
pin with the 5% derates (rising edges). The Liberty models carry the insertion as their clock
tree paths.

======  ==================  ==================
Corner  core_clk            ring_clk
======  ==================  ==================
SS      368 to 478 ps       187 to 217 ps
TT      273 to 351 ps       139 to 162 ps
FF      218 to 278 ps       111 to 131 ps
======  ==================  ==================

In run v19 the core_clk tree had a mean insertion of 407.3 ps at SS. Every register on a port
path lay within 16.7 ps of that mean in the functional mode and within 18.4 ps in shift, against
the sign-off limit of 45.5 ps. The latest pins of core_clk are the macros' read clocks, which carry
no port path.

3 Resets and the register ring
==============================

3.1 Reset sequence
------------------

core_rst_n and ring_rst_n are asynchronous and active low. Each pulse must last at least two
cycles of its own clock, with that clock running. Each reset passes a two-stage synchronizer in
its own domain and reaches the flip-flops as a synchronous reset. The steps below bring up one
instance.

#. At power-up, hold both resets low together until each clock has run at least eight cycles, so
   that both sides of the ring crossing start from a known state.
#. Release them in any order. The node forwards ring words from edge k + 3 and takes requests for
   this block once the core has acknowledged both resets (table below).
#. Write CTRL and XBAR of each group. Each write restarts its group, which then locks.
#. Poll STATUS until the ports are up. Lock at 100G takes up to the acquisition time of the
   specification, section 4 (0.84 ms at the reset marker interval).

Either reset can later be applied alone. The effect of each, and the first access that the block
accepts after it, are given below. Edge k is the first rising ring_clk edge at which ring_rst_n is
sampled high after its reset, and the counts are those of the interface specification, sections
4.5 and 5.3, which derives them from the two clock periods T_c and T_r for any ring_clk period of
0.93 ns or more.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it lasts
     - First access accepted after it
   * - ring_rst_n alone
     - Every ring word is discarded without reply, words for other nodes too, and ring_out_valid
       is 0. The core runs on with its configuration and counters.
     - Words for other nodes from edge k + 3. Requests for this block from edge k + 9 at the
       latest at the nominal clocks, once the core has acknowledged the reset. Earlier requests
       get an error reply and are not executed. No access is replayed or invented.
   * - core_rst_n alone
     - Data path, lock state, configuration and counters are cleared, both blk*_valid are 0 and
       lane words are ignored. Requests for this block get an error reply and are never executed.
       Words for other nodes pass.
     - The core holds its side of the crossing until the node has acknowledged the reset. The
       first request is taken by the fifth ring_clk edge after core_rst_n rises at the nominal
       clocks, and by the (ceil(5 T_c / T_r) + 4)th edge for any ring_clk period of 0.93 ns or
       more.
   * - Both together
     - As both of the above.
     - The later of the two rows above.

An error reply means that the access was not executed, and the master can repeat it. After a core
reset every register holds its reset value, so each group runs at 100G with the default crossbar
until CTRL and XBAR are written. A group delivers blocks again once its port is locked and aligned.

3.2 Ring word
-------------

The block is one node of the daisy-chained ring. ring_out of the previous node drives ring_in, and
ring_out drives the next node. A word is present on a ring_clk cycle in which its valid is 1, and
its 48 bits are laid out as below.

=======  =======  ==========================================================================
Bits     Field    Meaning
=======  =======  ==========================================================================
[47:46]  op       2'b00 read request, 2'b01 write request, 2'b10 reply OK, 2'b11 reply error
[45:42]  hop      Nodes still to pass before the target
[41:32]  address  Word address
[31:0]   data     Write data in a request, read or write data in a reply, 0 in an error reply
=======  =======  ==========================================================================

The master addresses this block with hop equal to the number of nodes between the master and this
block, 0 for the first node after the master. Each node adds one ring_clk cycle to a word that it
forwards. The master must keep at most one access outstanding on the ring and must not rely on a
fixed reply delay. The register map is in the interface specification, section 6.

4 Output interface limits
=========================

4.1 Ready
---------

blk*_ready is back-pressure only. The longest time that it may stay low depends on the group's
mode, as given below, and after a stall of n cycles it must stay high for at least 3n cycles before
the next stall. Every cycle with ready low counts, whether or not blocks are presented.

====  =================================
Mode  Longest ready-low time (core_clk)
====  =================================
100G  3 cycles
40G   4 cycles
Quad  2 cycles
====  =================================

Within these limits no block is lost. Beyond them the port's rate-match queue can overflow, and
the block then discards up to the next start block that finds room in the queue, puts one error
block at the cut and counts the event in RM_OVERFLOWS.

4.2 Quad output positions
-------------------------

In quad mode the four ports share the two output positions of a group. A port left out of them
has its slot owed, and with ready high its block leaves at most 8 cycles after its slot (9 cycles
when its queue was empty as the slot fell due). Which ports are left out is not specified. The
bound is derived in the specification and not measured, and a consumer that follows each port's
nominal block rate must allow for it.

4.3 Marker gap
--------------

At 100G and 40G each received marker round leaves the block as a gap in blk*_valid at its place in
the stream, once per marker period. The gap has the length below.

====  =================  ===============
Mode  Gap (block slots)  Gap (core_clk)
====  =================  ===============
100G  20                 about 14 cycles
40G   4                  about 7 cycles
====  =================  ===============

The spacing of the gaps follows the received markers, and it varies by the idle and ordered-set
blocks that rate matching inserted or deleted. The gap is therefore no place for the transmit
PCS's own markers. The transmit PCS must insert its markers by its own count, with its own buffer
of at least one round, and take up the gap by its own idle insertion and deletion.

5 Power connection
==================

5.1 Bumps
---------

Supply is fed from bumps on a 40 um grid centred on the die, VDD and VSS alternating, which gives
6 by 5 bumps over the block. The same points are the sources of the block's IR-drop sign-off. The
bump centres are given below in um from the block's south-west corner.

=========  =======  =======  =======  =======  =======  =======
y \\ x     26.414   66.414   106.414  146.414  186.414  226.414
=========  =======  =======  =======  =======  =======  =======
181.385    VDD      VSS      VDD      VSS      VDD      VSS
141.385    VSS      VDD      VSS      VDD      VSS      VDD
101.385    VDD      VSS      VDD      VSS      VDD      VSS
61.385     VSS      VDD      VSS      VDD      VSS      VDD
21.385     VDD      VSS      VDD      VSS      VDD      VSS
=========  =======  =======  =======  =======  =======  =======

5.2 Pad condition and static drop
---------------------------------

The block's static IR drop is held to 3% of 0.7 V (21 mV per rail at TT) from the bumps, with the
deskew macros' Liberty power plus the specification's 1.5 mW for each of the ten. The sign-off
takes each bump's pad as 16 um square, landing on every M7 strap of its rail under it along the
pad's whole length, which gives 288 feed points a rail. The block's GDS holds no pad, so the
chip's bump construction must give at least that contact. The drop from the supply to the bumps
belongs to the chip, and the two add.

The drop under other feed models is given below beside the sign-off figure. The other rows come
from scratch solves on the layout of run v6 (1.70% and 2.19% in sign-off) with the workload's
instance power of run v5 (94.4 mW), recorded with run i1, so they read about 3% low. All rest on a
typical-only macro model and are estimates.

=============================================  ======  ======
Feed model                                     VDD     VSS
=============================================  ======  ======
16 um pad along the straps (sign-off, run v19) 1.87%   2.34%
Every strap under the pad, at the pad centre   2.54%   2.99%
One point a bump, on the nearest strap         4.08%   3.89%
=============================================  ======  ======

A chip that feeds each bump through a single via stack misses the 3% limit on both rails.

5.3 Straps and keep-outs
------------------------

The grid uses the M1 and M2 follow-pin rails, M5 vertical straps, and the M6 horizontal and M7
vertical straps listed below, VSS and VDD side by side once per pitch. The LEF abstract gives the
M6 and M7 straps as the VDD and VSS pins (USE POWER and USE GROUND), so that the chip's grid and
bump tools find them. Positions are strap centres from the block's south-west corner.

=====  ==========  ===========  =========  =========  =========  ========  ============
Layer  Direction   Width (um)   Pitch      First VSS  First VDD  Per rail  Track share
=====  ==========  ===========  =========  =========  =========  ========  ============
M6     horizontal  0.416        6.40 um    y 2.580    y 3.092    32        17.17%
M7     vertical    0.544        7.68 um    x 3.080    x 3.720    33        17.54%
=====  ==========  ===========  =========  =========  =========  ========  ============

The M6 straps run from x 1.27 um to 251.26 um and the M7 straps from y 1.07 um to 201.70 um. The
track shares are those of run v19, against the specification's limit of 20%. The abstract blocks
M1 to M7 over the whole outline, so nothing of the chip may be routed over the block on any layer
of the stack. The block holds no shape on M8, M9, V7 or V8.

6 Power
=======

The workload of run v19 (both groups at 100G, the activity of the testbench's sustained run) gives
the power at TT below. It rests on a typical-only macro model and is an estimate.

===============================================  ========
Part                                             Power
===============================================  ========
Internal                                         62.9 mW
Switching                                        26.5 mW
Leakage                                          1.6 mW
Deskew macros, 1.5 mW each by the specification  15.0 mW
Total                                            106.0 mW
===============================================  ========

Of the total, the clock network takes 17.6 mW and the ten deskew macros 27.7 mW, their Liberty
power included.

7 Scan
======

The block has 16 scan chains, from scan_in[i] to scan_out[i], stitched by location after placement.
scan_en is active high. At 1 it shifts every chain and opens every clock gate, and it must be 0 in
functional operation. Each chain ends in an AND with scan_en, so scan_out is 0 whenever scan_en is
0, and is never unknown after a functional reset. Both clocks shift at 100 MHz. The chains of
release 1.5 are listed below from the chain trace and the scan flush of run v19, which found all
32,727 scan flip-flops on a chain. A chain that inverts delivers at scan_out the complement of the
bit that entered at scan_in.

===================================  =========  ===============  ========
Chains                               Clock      Flops            Inverts
===================================  =========  ===============  ========
0, 1, 3, 4, 6, 7, 9, 10, 12, 13      core_clk   2,172            No
2, 5, 8, 11, 14                      core_clk   2,173            Yes
15                                   ring_clk   142              No
===================================  =========  ===============  ========

No chain ends on a synchronizer's first stage. Scan shift at the chip level is timed on the
netlist, the SPEF and the shift SDC of section 9, since the models cover the functional mode only.

8 Layout checks
===============

Sign-off runs the platform's DRC deck on a fifth of the die's 10 um windows (110 of 546) and
judges no rule that stock blocks break too. Run v19 left the 118,257 markers below in 12 such
rules, and none in any other rule.

=================  =======  ============================================
Rule               Markers  Stock class
=================  =======  ============================================
V2.M3.AUX.2        46,688   Via arrays of the supply grid
V5.M6.AUX.2        36,431   Via arrays of the supply grid
V6.M7.AUX.2        14,803   Via arrays of the supply grid
M1.S.2             7,101    The kit's cells and their abutment
LIG.S.4-5          7,057    The kit's cells and their abutment
M4.S.5             4,748    Wire spacing that the router is not given
M5.S.5             1,211    Wire spacing that the router is not given
M4.S.3             89       Wire spacing that the router is not given
M4.S.4             69       Wire spacing that the router is not given
LIG.LISD.S.7       40       The kit's cells and their abutment
V0.S.1             19       The kit's cells and their abutment
GATE.ACTIVE.S.4    1        The kit's cells and their abutment
=================  =======  ============================================

The stock classes are the cell rules (GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4, M1.S.2, M1.S.4-5 and M1.S.6), the spacing
rules S.3, S.4 and S.5 of M4 to M7, the grid's via-array rules V1.M2.AUX.2 to V7.M8.AUX.2 and
M5.W.2, and the rules of M8 and M9. The deskew macro has no layout in the kit and is checked as
its LEF pins. The kit has no antenna rules, and LVS traces metal and vias to the cells' pins only.

9 Hand-off views
================

``make views`` writes the views below to ``build/flow/views/`` from the routed database, in a clean
checkout. Each is then read back and checked against the others, and the check fails on a missing
or unreadable view. None of them is committed. Release 1.2's views came from its ECO, which is no
longer built, and can be rebuilt at commit fb8d75c.

=========================  ============  ======================================================
File                       Corner, mode  How it is made
=========================  ============  ======================================================
``waveney_pcs.gds``        All           The routed block merged with the kit's cell layouts,
                                         handed off after its layer check. The deskew macro is
                                         an empty cell
``waveney_pcs.lef``        All           Abstract of the routed block. Signal pins on their
                                         edges and layers, the M6 and M7 straps as VDD and VSS,
                                         M1 to M7 blocked over the outline
``waveney_pcs_ss.lib``     SS, func      Timing model written in a session holding the SS
                                         libraries alone (0.63 V, 100 C)
``waveney_pcs_tt.lib``     TT, func      The same at TT (0.70 V, 25 C)
``waveney_pcs_ff.lib``     FF, func      The same at FF (0.77 V, 0 C)
``waveney_pcs.v``          All           Netlist of the routed block with the scan chains,
                                         without taps, decap and fill
``waveney_pcs.spef``       SS, TT, FF    Parasitics of the routed block. The kit's extraction
                                         rules hold one process corner, which the flow and
                                         sign-off use at every corner
``waveney_pcs_func.sdc``   func          Functional constraints, resolved from the routed block
``waveney_pcs_shift.sdc``  shift         Scan shift constraints, resolved from the routed block
=========================  ============  ======================================================

The models are written from the functional constraints without a driving cell on the inputs, so
that the chip's timing counts its own drivers. Each port with a budget has its setup and hold
constraints or its clock-to-output arcs from its own clock. scan_en has no arc, and scan_out is 0
in the functional mode. The writer leaves out exceptions with -through or -to, which can only
make a model tighter. The functional constraints have them only on the crossings inside the block.
The SDC files give the budgets of section 1.2 as plain delays against a register clock pin of the
block, so they need the routed netlist and nothing else.

Driven with no cell and no delay, scan_in[13] into the first flip-flop of chain 13 misses hold by
16.0 ps at SS and 8.2 ps at TT, and the inputs hold at FF with at least 2.0 ps (run v19, model
sessions). With the BUFx2 driver that sign-off assumes, every path holds with at least 27.1 ps at
SS (run v19), so a buffer at the chip's scan inputs is needed.

The deskew macro has only a typical Liberty view, derated by 10% at every corner. Figures that
rest on it are estimates. They are the timing of paths through the macros (the macro's read
clock has a minimum period of 0.157 ns at every corner in run v19, which leaves 0.752 ns at the
909 ps period), the macros' share of the power of section 6, and the IR drop of section 5. The
views of run v19 passed their read-back check (42 items).

10 Open items
=============

Run v19, ``make signoff`` in a clean clone of commit 717a1a6, gave SIGNOFF PASS with every check
of the sign-off command passed (frozen, antenna, rebuilt, levels, faults and record do not apply),
wrote the views and passed every project check. The figures of these notes were taken on it. The
static drop passes only with the pad contact of section 5.2, which stays listed.

Within the lane word pattern of the interface, section 3.1, a single-lane block's wait for the
reorder stays within the 3 cycles that rate matching makes up in bounded formal runs (to step 38)
and in random runs at the pattern's edge, which is not a proof (design review, findings R38 and
R39). A lane outside the pattern can make blocks enter their queue late. LATENCY_SLIPS then counts
them, and software that time-stamps frames upstream should read it.

11 Changes in release 1.5
=========================

The table below lists what integration sees change from release 1.4 to release 1.5. Release 1.5
is a new layout from the source tree, so its placement, clock tree and routing are new
throughout. The change of function answers the design review's finding R51.

=======================  ===========================================================================
Item                     Change
=======================  ===========================================================================
Rate matching, quad      An ordered set or idles held half a block out of step are no longer dropped
                         when the next block has an invalid sync header or an unknown type. They
                         leave completed with four idle characters as a block of type 0x4B or 0x1E,
                         ahead of the damaged block, and count in IDLES_INSERTED
Quad output positions    The wait of a port left out is bounded at 8 cycles after its slot (section
                         4.2); release 1.4 stated no bound
Abstract and pins        Unchanged: the LEF equals release 1.4's line for line, 743 pins (run w4)
Timing models            Pin names and directions unchanged at SS, TT and FF (run w4). Pin
                         capacitances change by up to 10.7 fF. The largest change in an arc's tables
                         is a rise of 305.8 ps in the fall transition of blk1_data[46] at FF. The
                         minimum period of core_clk is 877.7 ps at SS, 627.2 ps at TT and 493.6 ps at
                         FF (1.4: 875.6, 630.8 and 497.0 ps), against the 909 ps period
Clock insertion          Mean core_clk insertion 407.3 ps at SS (1.4: 401.5 ps), range in section 2
Timing inside the block  Setup at SS +40.6 ps (1.4: +43.9 ps), hold +27.1 ps at SS and +9.5 ps at FF
                         (1.4: +24.3 and +10.0 ps)
Clock slew               Worst 27.6 ps at TT, no pin over the 60 ps limit (1.4: 23.8 ps)
Power and IR             106.0 mW, of which 27.7 mW in the ten macros at TT in the workload (1.4:
                         106.9 mW), static drop VDD 1.87%, VSS 2.34% (1.4: 1.90% and 2.36%)
Cells                    179,549 from synthesis and 204,478 in the layout (1.4: 179,249 and
                         204,164). SLVT 0.40% (812 of 204,478 cells) and utilization 54.99% at the
                         floorplan (1.4: 0.52% and 55.00%)
Scan                     32,727 flip-flops as in release 1.4, and chains 2, 5, 8, 11 and 14 invert
                         (section 7)
Input hold, no driver    scan_in[13] misses hold by 16.0 ps at SS in the model sessions (1.4: 7.8
                         ps), section 9
=======================  ===========================================================================
