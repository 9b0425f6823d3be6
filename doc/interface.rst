===================================
Waveney-PCS interface specification
===================================

Waveney-PCS takes eight SerDes lanes on its west edge and delivers the blocks of two lane groups
on its east edge, each group to its own transmit PCS over valid/ready. Its registers are reached
over the chip's register ring on the north edge. This document states what is seen at these ports
and registers. The units behind them are described in the specification.

1 Ports
=======

The ports of ``waveney_pcs`` are listed below. All vectors are packed, with bit 0 the least
significant.

==================  ===  =====  =========  =====  ===============================================
Port                Dir  Width  Clock      Edge   Function
==================  ===  =====  =========  =====  ===============================================
core_clk            in   1                 north  Core clock, 1.1 GHz
ring_clk            in   1                 north  Ring clock, 100 MHz, asynchronous to core_clk
core_rst_n          in   1      async      north  Core domain reset, active low
ring_rst_n          in   1      async      north  Ring domain reset, active low
scan_en             in   1                 north  Scan enable, also the clock gates' test enable
scan_in             in   16                north  Scan chain inputs
scan_out            out  16                north  Scan chain outputs, 0 while scan_en is 0
lane_data           in   320    core_clk   west   Eight 40-bit SerDes words, lane n in
                                                  [40n+39:40n]
lane_valid          in   8      core_clk   west   Word valid, bit n for lane n
blk0_data           out  132    core_clk   east   Group 0 blocks, block 0 in [65:0], block 1 in
                                                  [131:66]
blk0_valid          out  2      core_clk   east   [0] block 0 valid, [1] block 1 valid
blk0_port           out  4      core_clk   east   [1:0] port of block 0, [3:2] port of block 1
blk0_ready          in   1      core_clk   east   The transmit PCS takes the presented blocks
blk1_data           out  132    core_clk   east   Group 1, as blk0_data
blk1_valid          out  2      core_clk   east   Group 1, as blk0_valid
blk1_port           out  4      core_clk   east   Group 1, as blk0_port
blk1_ready          in   1      core_clk   east   Group 1, as blk0_ready
ring_in_valid       in   1      ring_clk   north  Ring word present
ring_in_data        in   48     ring_clk   north  Ring word from the previous node
ring_out_valid      out  1      ring_clk   north  Ring word present
ring_out_data       out  48     ring_clk   north  Ring word to the next node
==================  ===  =====  =========  =====  ===============================================

The input and output budgets are 360 ps for the lane inputs, 410 ps for the block outputs and the
ready inputs, and 5 ns for the ring ports, each within its own clock's period.

2 Clocks and resets
===================

core_clk runs at 1.1 GHz (909 ps) and ring_clk at 100 MHz, with no phase relation between them.
For scan shift both run at 100 MHz with scan_en at 1.

core_rst_n and ring_rst_n are asynchronous and active low. A pulse must last at least two cycles of
its own clock, with that clock running. The resets may be asserted and released in any order. The
ring crossing works for any ring_clk period of 0.93 ns or more against the 909 ps of core_clk, and
needs no other relation between the two clocks. At power-up both resets must be held low
together until each clock has run at least eight cycles. The effect of each reset alone is stated
with the port that it concerns (sections 4.5 and 5.3).

3 Lane input interface
======================

Each lane delivers 40-bit words. Bit 0 of a word is the first bit received, and the words of a
lane carry its bit stream in order. A word is taken in every cycle in which its lane_valid bit is
1. The phase of a lane's valids against the other lanes is free. The nominal valid rate is 75/128
for a 25.78125 Gb/s lane and 15/64 for a 10.3125 Gb/s lane.

Register XBAR maps any input lane to each group lane. At 100G a group lane carries five PCS lanes
bit-interleaved, and any PCS lane may arrive on any group lane and position, because marker lock
finds the lane numbers. All four lanes of a 100G or 40G group run at one rate.

The block tolerates 180 ns of skew between any two PCS lanes of a 100G or 40G port, and a change
of skew after lock of 4 ns in either direction at up to 0.5% of the lane rate (4 ns in 800 ns or
longer), without loss and with constant latency against the last-arriving lane.

3.1 Lane word pattern
---------------------

Each lane must present its words in the pattern that a SerDes receive FIFO gives when the core
reads it in every cycle in which it holds a word, with the FIFO's write pointer passed to core_clk
through a two-stage synchronizer. The pattern is stated as spans. For every lane and every pair
of its words k and k + m (m of 1 or more), word k + m is presented at least

* ceil(m P) - 1 cycles after word k, and
* ceil(m T - S) - 1 cycles after word k,

with P, T and S as given in the table below. T is the word period with the lane 200 ppm fast
against core_clk. P is T / 1.005, the fastest period of a lane whose skew is changing, and
S = 4.4 cycles (4 ns) is the largest advance that a skew change gives. The first span therefore
bounds short runs of words and the second the lane's average rate. The term -1 is the
synchronizer's, which moves each word to a core_clk edge. The derivation is in the
specification, section 2.3.

The values of the pattern are given below in core_clk cycles. T and P are rounded down.

================  ===================  ===============  ========  ========  ========
Lane rate         Nominal valid rate   Nominal period   T         P         S
================  ===================  ===============  ========  ========  ========
25.78125 Gb/s     75/128               1.70667          1.706     1.697     4.4
10.3125 Gb/s      15/64                4.26667          4.265     4.244     4.4
================  ===================  ===============  ========  ========  ========

At 25.78125 Gb/s, two words may come in consecutive cycles, but three words span at least 3
cycles and four at least 5. At 10.3125 Gb/s, two words come at least 4 cycles apart. A lane whose
valids follow its nominal rate up to 200 ppm fast, from any starting phase, lies within the
pattern, and so does such a lane while its skew changes by 4 ns at 0.5% of its rate.

Within the pattern every block enters its port's rate-match queue at its fixed cycle, so latency
after lock is constant. A single-lane port's arbitration wait stays within D = 3 cycles, and no
round start at 100G or 40G waits on the round spacing (specification, sections 2.3 and 5).
LATENCY_SLIPS stays 0.

3.2 Words outside the pattern
-----------------------------

A lane that presents words earlier than the pattern allows, for example in bursts, still has its
blocks delivered intact and in order. The early words add to the lane's skew, which must stay
within the usable depth of its deskew bank (specification, section 3.1). Beyond that depth the slot
overflows, counts in DESKEW_OVERFLOWS and is relocked as a lost lane. Early blocks that overflow
the port's rate-match queue are discarded as in section 4.4.

A block whose round start (100G, 40G) or hand-out (quad) is held back by early words of its own or
other lanes enters its rate-match queue after its fixed cycle. Its latency at the set point is
larger by the cycles that it entered late, so the port's latency after lock is no longer constant.
Each such block counts once in the port's LATENCY_SLIPS counter (section 6.3), also when the
queue then discards it in an overflow. Blocks that enter at their fixed cycle again have the
latency of the lock.

4 Output interface
==================

4.1 Transfers
-------------

Each group presents up to two blocks per cycle. The presented blocks are taken in a cycle in which
blk*_ready is 1. While ready is 0 the same blocks stay presented, unchanged. valid never falls
without the blocks being taken, except when the group restarts or the core is reset
(section 4.5). valid[1] is 1 only when valid[0] is 1.

4.2 Blocks, order and port tags
-------------------------------

Block 0 precedes block 1 in stream order, and blocks of one port keep their order. In quad mode the
four ports are interleaved and each block carries its port number in its tag. At 100G and 40G the
tag is 0.

Blocks leave descrambled, with the markers removed and otherwise as received. A block with an
invalid sync header passes with its header unchanged and its payload descrambled, and is counted.
The first block after a port comes up can be wrongly descrambled, because the descrambler's history
is not yet filled. Idle and ordered-set blocks may have been inserted or deleted between frames by
rate matching.

In quad mode rate matching may also delete or insert four idle characters between frames, and
delete an ordered set of four characters that repeats the one before it. The port's blocks are
then re-encoded half a block later as valid Clause 49 blocks, with 0 in the unused field of a
terminate block, until another group of four restores the step. Every data character, start,
terminate and ordered set other than such a repeat leaves in its order and unchanged, a start may
fall in character 0 or 4, and the idles of a gap change by a multiple of four. Where a line error
has turned an idle block of a gap into a data block, error blocks can take the place of the gap,
and the start or ordered set after it leaves intact. A block with an invalid sync header or an
unknown type passes unchanged and puts the port back in step. A terminate, an ordered set or idles
held half a block before it leave first, completed with four idles that count as an insertion,
while data characters or a start held before it are dropped, because the line error has already
damaged their frame. The rules are given in the specification, section 8.1.

The output of each port is paced at its nominal block rate on core_clk: 1.4205 blocks per cycle at
100G, 0.5682 at 40G, 0.3551 at 25G and 0.1420 at 10G. valid is 0 in cycles in which no block is
due. A block can leave up to two cycles after its slot when its queue was empty as the slot fell
due, and a slot missed so is repaid at up to two blocks per cycle. If no block reaches the queue in
that cycle, the port's pacing starts again from a new phase (specification, section 8).

In quad mode the four ports share the two output positions, and which ports are left out when
more than two are due in one cycle is not specified. A port left out has its slot owed, and with
ready high its block leaves at most 8 cycles after its slot. A block whose queue was empty as its
slot fell due can be left out as well, and then leaves at most 9 cycles after its slot. The bound
is derived in the specification, section 8.2.

4.3 Marker gap
--------------

At 100G and 40G each received marker round leaves a gap of exactly one round of block slots (20 at
100G, about 14 cycles, and 4 at 40G, about 7 cycles) at the place where it was received. When the
gap ends in the first slot of a cycle, the block of the cycle's second slot leaves in the next
cycle. Blocks received before that marker round precede the gap, and blocks received after it
follow. The spacing of the gaps follows the received markers and therefore varies by the idle and
ordered-set blocks that rate matching inserted or deleted.

The gap is not a place for the transmit PCS's own markers. The transmit PCS must insert its markers
by its own count, with its own buffer of at least one round and its own idle insertion and
deletion to take up the one-round gap.

4.4 Ready limits and overflow
-----------------------------

The longest time that blk*_ready may stay low depends on the group's mode, as the table below
gives. After a stall of n cycles it must stay high for at least 3n cycles before the next stall.

====  =================================
Mode  Longest ready-low time (core_clk)
====  =================================
100G  3 cycles
40G   4 cycles
Quad  2 cycles
====  =================================

Every cycle with ready low counts, whether or not blocks are presented. Within these limits no
block is lost, and the slots missed during a stall are repaid at up to two blocks per cycle.

Beyond these limits the port's rate-match queue can overflow. Blocks are then discarded up to the
next block that holds a start (type 0x78, 0x33 or 0x66) and finds room in the queue for itself and
the error block, and one error block takes the place of the cut. The error block is a control
block (sync header 2'b01) of type 0x1E whose bits [65:10] hold eight /E/ codes of 7'h1E. The port's
RM_OVERFLOWS counter counts once, and the port's pacer starts again once its queue holds the start
level of the specification, section 8.

4.5 Resets and restarts
-----------------------

core_rst_n passes a two-stage synchronizer and registered fan-out before it reaches the output
registers. Both blk*_valid are 0 from the sixth rising core_clk edge after core_rst_n falls at the
latest (the fifth when the synchronizer's first stage takes the fall at the first edge, run d1),
and stay 0 while the core is in reset. A group restart (section 6.2) holds that group's blk*_valid
at 0 from the second core_clk cycle after the write is executed, even if the presented blocks were
not taken, and the group's blocks in flight are lost. The other group is not disturbed. After a
reset or restart the group delivers blocks again once its port is locked and aligned. A ring reset
has no effect on the outputs.

5 Register ring
===============

5.1 Ring word
-------------

A ring word is present on a cycle of ring_clk in which its valid is 1. Its fields are given below.

=======  =======  ==========================================================================
Bits     Field    Meaning
=======  =======  ==========================================================================
[47:46]  op       2'b00 read request, 2'b01 write request, 2'b10 reply OK, 2'b11 reply error
[45:42]  hop      Nodes still to pass before the target
[41:32]  address  Word address
[31:0]   data     Write data in a request. In a reply the read data (reads) or the write data
                  (writes), and 0 in an error reply
=======  =======  ==========================================================================

5.2 Protocol
------------

The node handles each word as follows.

* A request with hop 0 is taken. Any other request is forwarded with hop less one.
* A reply is forwarded unchanged.
* Every word that is not taken is forwarded one ring_clk cycle later, registered.
* A taken request produces exactly one reply, sent on ring_out in place of the request in a later
  cycle. The reply keeps hop 0 and the address.
* The node holds one access at a time. A request with hop 0 that arrives while the node still waits
  for the core is answered at once with an error reply and is not executed.
* If a forwarded word and a reply are due in the same cycle, the forwarded word goes first and the
  reply waits in a one-word register.

The ring master keeps at most one access outstanding on the ring, and then a reply is never held
back. With more than one outstanding, a reply waits in its register for
the first cycle without an incoming word, and a request for this node that arrives while the node
waits for the core or holds a reply gets an error reply in its own place. No word is lost, but a
reply can be delayed for as long as words keep arriving.

The master addresses this block with hop equal to the number of nodes between the master and this
block, 0 for the first node after the master. The reply reaches the master through the remaining
nodes.

A register access is executed in the core domain in one core_clk cycle, after the request crosses
from the ring domain. Its reply follows when the acknowledge has crossed back, a few ring_clk cycles
later. The master must not rely on a fixed reply delay.

5.3 Resets
----------

ring_rst_n passes a two-stage synchronizer and one more register. Let edge k be the first rising
ring_clk edge at which ring_rst_n is sampled high after a reset in which it was sampled low on n
edges. The node is in reset on edges k + 3 - n to k + 2. Every word on those edges is discarded
without reply, which for n of 3 or more means every word on edges k, k + 1 and k + 2, and
ring_out_valid is 0 throughout. Words for other nodes are forwarded from edge k + 3.

The node then takes no request for itself until the core has acknowledged the reset and seen it
end. Until then each request with hop 0 gets an error reply in its own place and is not executed.
Let T_r be the ring_clk period, T_c the core_clk period and r = k + 3 - n the first edge of the
node's reset. ring_in_reset falls on edge t = max(k + 3, r + 3 + ceil(7 T_c / T_r)) at the
latest, and the first request is taken no later than edge t + 5 + ceil(6 T_c / T_r). Both bounds
allow one extra edge in each synchronizer. They hold as given when the core is out of reset and
the last handshake has ended. Otherwise the node keeps the reset pending, ring_in_reset rises on
the first edge s at which the node has seen core_in_reset and ring_reset_ack low on that edge and
the one before, and both bounds hold with r replaced by s. At the nominal clocks the bound is k + 9 for n of 4 or
more. The extra edge against the handshake's end is the node's ready level (specification, section
9.2), which rises one edge after the node's hold ends and before the node takes a request. The
ring crossing's unit bench, which has no metastable delay, measured k + 8 for n of 4 and k + 10 for
n of 1 (run x3). A request taken from then on is executed.

After a ring reset alone the core keeps its configuration and counters. An access that the core
had already taken when it saw the reset is executed once and its reply is dropped. Any other
request taken before the reset is never executed, and no access is replayed or invented.

While the node sees the core in reset, it answers every request with hop 0 with an error reply and
passes nothing to the core. Words for other nodes are forwarded as usual. A request that the node
took before it saw the reset is answered with an error if it reaches the core while the core holds
its side of the crossing, and is never executed later.

The core holds its side until the synchronized core_rst_n is high and the node's acknowledgement,
sent one ring_clk cycle after the node first sees core_in_reset, has passed the core's
synchronizer. core_in_reset then falls, and the node takes requests again from the fourth
ring_clk edge after the fall at the latest. For a core reset that outlasts the acknowledgement's
round trip, the first request is taken no later than the (ceil(5 T_c / T_r) + 4)th ring_clk edge
after core_rst_n rises, the fifth at the nominal clocks (the fourth in runs x1 and x3). A request on the
second ring_clk edge after core_rst_n rises is always refused. A request taken after the node has
seen the end of the reset is executed.

6 Registers
===========

6.1 Register map
----------------

Registers are 32-bit words at 10-bit word addresses. Group registers are at G plus an offset, with
G = 0x040 for group 0 and G = 0x080 for group 1. The map is given below. Bits not listed read 0 and
ignore writes. Access RW is read and write, RO read only, and CNT a counter (section 6.3).

============  =================  ======  =====================  ====================================
Address       Name               Access  Reset                  Contents
============  =================  ======  =====================  ====================================
0x000         ID                 RO      0x57504353
0x001         MARKER_INTERVAL    RW      16384 (0x4000)         [15:0] blocks per PCS lane from one
                                                                marker to the next, marker included.
                                                                Write restarts both groups
0x002         SCRATCH            RW      0                      [31:0] no effect
G + 0x00      CTRL               RW      0                      [1:0] mode, [7:4] port_10g (port p
                                                                is 10GBASE-R when bit 4+p is 1).
                                                                Write restarts group g
G + 0x01      XBAR               RW      g0 0x3210, g1 0x7654   [4p+2:4p] input lane for group lane
                                                                p. Write restarts group g
G + 0x02      STATUS             RO      0                      [3:0] port up, [4] restart in
                                                                progress
G + 0x03      BLOCK_LOCK         RO      0                      [19:0] slot s has block lock
G + 0x04      AM_LOCK            RO      0                      [19:0] slot s has marker lock
G + 0x05      SH_ERRORS          CNT     0                      Invalid sync headers
G + 0x06      MARKER_ERRORS      CNT     0                      Markers that do not match their
                                                                lane's pattern
G + 0x07      DESKEW_OVERFLOWS   CNT     0                      Cycles with a deskew slot overflow
G + 0x08 + p  RM_OVERFLOWS[p]    CNT     0                      Rate-match overflows of port p
G + 0x0C + p  IDLES_INSERTED[p]  CNT     0                      Insertions for port p, of an idle
                                                                block or of four idle characters
G + 0x10 + p  IDLES_DELETED[p]   CNT     0                      Deletions for port p, of an idle or
                                                                ordered-set block, of four idle
                                                                characters or of a repeated ordered
                                                                set of four characters
G + 0x14 + L  BIP_ERRORS[L]      CNT     0                      Markers of logical lane L (0 to 19)
                                                                whose BIP3 differs
G + 0x28 + s  SLOT_LANE[s]       RO      0                      Slot s (0 to 19): [4:0] logical
                                                                lane, 0 without marker lock, [8]
                                                                valid (marker lock)
G + 0x3C + p  LATENCY_SLIPS[p]   CNT     0                      Blocks of port p that reached the
                                                                rate-match queue after their fixed
                                                                entry cycle (section 3.2)
============  =================  ======  =====================  ====================================

STATUS port up means, at 100G and 40G, bit 0 set with every lane aligned, and in quad mode bit p set
with port p block locked and delivering. Addresses 0x003 to 0x03F and 0x0C0 to 0x3FF are unmapped.
Every offset of a group is mapped.

MARKER_INTERVAL takes values of 128 and more, and a write of a smaller value stores 128. Alignment
with the full 180 ns of skew needs at least 35 at 100G and 69 at 40G, as derived in the
specification, section 5, and the minimum keeps a margin over both. The reset value is the interval
of Clause 82.

6.2 Access rules
----------------

* Reads have no side effects.
* A read of an unmapped address, or a write to an unmapped address or a read-only register, gets an
  error reply, and nothing changes.
* A write to CTRL or XBAR restarts that group, even when it writes the value already held. The group
  holds its valid at 0, forces its clock gates open, applies a synchronous reset for 16 core_clk
  cycles and then starts lock. STATUS[4] is 1 during those cycles. The registers, counters
  included, keep their values.
* A write to MARKER_INTERVAL restarts both groups in the same way.
* Mode 3 (off) stops the group after its restart, with its clock gate closed.

6.3 Counters
------------

Counters are 16 bits wide in [15:0] and saturate at 0xFFFF. A write of any value clears a counter.
Each event counts once. When two events of one counter fall in the same cycle (the two blocks of a
cycle), the second is counted in a later cycle, except in LATENCY_SLIPS, which adds both in that
cycle. BIP_ERRORS[L] counts at most once per marker round. The alignment marker and the first marker
after a lane rejoins are not compared, and every later marker is. DESKEW_OVERFLOWS counts once in a cycle in which one or
more slots of the group overflow. A core reset clears every
counter, and a group restart or a ring reset does not.

LATENCY_SLIPS[p] counts each block of port p that reaches its rate-match queue after its fixed entry
cycle, in every mode (port 0 at 100G and 40G). The specification, section 2.4, defines it by the
events that hold a block back. At 100G and 40G a late round counts each of its blocks, 20 or 4, two
in each cycle in which they leave the reorder, so the whole round is added within 10 cycles at 100G
and 2 at 40G. A lane lost in mid-round ends the count with the round's output. A block that rate
matching then deletes, or that a queue overflow discards, still counts. The marker round, which never enters the queue, and the rounds
that run without output while a port catches up after alignment, a lane's rejoin, a restart or a
mode change, count nothing. In quad mode each late block counts once, and a port has at most one
in a cycle. A late block is counted by the time it enters its queue.

7 Requests that meet
====================

The outcome is fixed wherever two requests can meet on one address or resource, as listed below.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Counter clear and an event in one core cycle   The event is counted after the clear. The counter
                                               reads 1, or 2 for two events in that cycle
LATENCY_SLIPS clear while a late round leaves  The blocks counted in the clearing cycle and later
                                               remain, the earlier ones are cleared
Counter read and an event in one core cycle    The read returns the value before the event
Two requests to this node at once              The first is executed, the second gets an error
                                               reply at once and is not executed
A reply and a passing word due in one cycle    The passing word goes first, the reply waits
Request while the core is in reset             Error reply, not executed
Request on the ring before edge k + 3 after    Discarded without reply
a ring reset
Request from edge k + 3 until the core has     Error reply in its own place, not executed
acknowledged a ring reset and seen it end
Group restart while traffic runs               That group's valid falls within two cycles, its
                                               blocks in flight are lost, the other group goes on
                                               without loss
Write to CTRL or XBAR while the other group    The other group is not disturbed
runs
Write to MARKER_INTERVAL while traffic runs    Both groups restart
Two crossbar outputs selecting one input lane  Allowed. Both group lanes receive the same words
Access to a group during its restart           Executed as usual
Core reset during a group restart              The core reset applies
=============================================  ==================================================
