=========================
Waveney-PCS specification
=========================

1 Design
========

Waveney-PCS is the receive half of a bifurcating Ethernet gearbox retimer. It takes eight SerDes
lanes as 40-bit words with a valid on the 1.1 GHz core clock, forms two groups of four lanes
through an 8x8 lane crossbar, recovers the 64b/66b block stream of each port in each group, and
passes each group's blocks to the transmit PCS at up to two 66-bit blocks per cycle with a port
tag. Block lock and alignment-marker lock follow IEEE 802.3 Clause 82, and single-lane ports use
the block lock of Clause 49. Ten two-clock 1R1W 128x64 macros, five per group, hold the deskew
banks. Configuration, lock status and error counters sit on the chip's register ring.

The block is built flat on ASAP7 with the M1 to M7 stack as one level, ``waveney_pcs``. The two
groups are identical logic, placed as mirror images. What is seen at the ports and registers is
specified in the interface specification.

1.1 Modes
---------

Each group runs in one of the modes below, set by the group's CTRL register.

=========  =====  ====================================================  ===================
mode[1:0]  Name   Ports                                                 Active slots
=========  =====  ====================================================  ===================
0          100G   One port (0), 20 PCS lanes, five bit-interleaved on   All 20
                  each group lane
1          40G    One port (0), four PCS lanes, one per group lane      0, 5, 10, 15
2          Quad   Four single-lane ports, port p on group lane p,       0, 5, 10, 15
                  25GBASE-R or 10GBASE-R each by CTRL.port_10g[p]
3          Off    None                                                  None
=========  =====  ====================================================  ===================

The nominal rates on core_clk are given below. Rates are written as increments over a
denominator of 8800, which is how the rate generators hold them.

=======  ===================  ================  ================  ==========
Port     Lane rate            Lane word valids  Blocks per cycle  Over 8800
=======  ===================  ================  ================  ==========
100G     4 x 25.78125 Gb/s    75/128            1.4205            12500
40G      4 x 10.3125 Gb/s     15/64             0.5682            5000
25G      25.78125 Gb/s        75/128            0.3551            3125
10G      10.3125 Gb/s         15/64             0.1420            1250
=======  ===================  ================  ================  ==========

1.2 Numbering
-------------

Lanes, slots and banks are numbered as follows within group g (0 or 1).

============  ==============================================================================
Item          Rule
============  ==============================================================================
Group lane p  0 to 3, fed by crossbar output 4g + p
Slot s        0 to 19, s = 5p + k with k = 0 to 4. Global slot 20g + s
Bank b        b = s div 4, slot index s mod 4 inside the bank. Global bank 5g + b
Wide slot     Slot 5p, the only slot of group lane p used at 40G and in quad mode. It is bank
              p, index p. The four wide slots therefore sit in four banks. Bank 4 is idle
Bit order     Bit 0 of a lane word is the first bit received. A block has bit 0 first, the
              sync header in [1:0] and the payload in [65:2]
Sync header   Data block 2'b10 (bit 0 is 0), control block 2'b01. 2'b00 and 2'b11 are invalid
Payload byte  Byte j is block[2+8j+7 : 2+8j], j = 0 to 7. Byte 0 is the type of a control block
============  ==============================================================================

2 Data path
===========

2.1 Units
---------

The units below form the pipeline in order. Each is one module, and the deskew macro, clock
gate, synchronizer and reset synchronizer sit behind wrappers.

=================  ==============  ===========================================================
Unit               Copies          Function
=================  ==============  ===========================================================
``lane_xbar``      1               Input register and crossbar register for the eight lanes
``pcs_group``      2               One lane group, from the slots to the output, with its
                                   group clock gate
``slot_demux``     8               At 100G splits a word into five 8-bit streams (slot 5p + k
                                   takes bits k, k+5 up to k+35), otherwise passes 40 bits to
                                   slot 5p
``slot_writer``    40              Packs a slot's raw bit stream into 64-bit words, keeps the
                                   partial word readable and a completed word in a hold
                                   register
``lock_engine``    LOCK_ENGINES    Block lock and marker lock for the slots it serves
``deskew_bank``    10              One macro, four slot writers, read pointers and staging
                                   windows
``reorder``        2               Alignment, round sequencer, selection of two blocks per
                                   cycle and realignment to block boundaries
``lane_monitor``   2               Sync header, marker and BIP3 checks, marker removal
``descrambler``    2               Self-synchronizing descrambler, two blocks per cycle
``rate_match``     2               Queue, idle insertion and deletion, pacing per port
``out_stage``      2               Registered blocks, valids and port tags with valid/ready
``ring_node``      1               Ring node on ring_clk
``reg_file``       1               Registers, counters, resets and group restarts on core_clk
=================  ==============  ===========================================================

The deskew macros store the raw slot stream rather than aligned blocks, because a 66-bit block
does not fit a 64-bit word. Realignment therefore follows the read.

2.2 Pipeline and latency
------------------------

The latency of a block is counted from the cycle in which the lane word that carries its last bit
is presented with lane_valid to the cycle in which the block is presented with blk*_valid and
taken. It is measured on the blocks of the last-arriving PCS lane after lock. With the rate-match
queue at its set point it is at most 36 core cycles and constant within a lock.

The queue's own movement is taken out of the figure, and nothing else is. A block enters the queue
in the cycle in which rate matching first counts it in its port's level, and its wait is the number
of cycles from that entry to its output cycle. Its wait at the set point W_S is the wait that it
would have with the queue's level at the set point of section 8. Its queue deviation is its wait
less W_S, and its latency at the set point is its latency less its queue deviation. The count of
entries that become present in each port's queue (``present_items`` of ``rate_match``, with the
entries written in ``plan_count`` and ``plan_items``) is named as the verification observation
point of the queue entry.

The round sequencer starts a round in the fourth cycle after the lane word that completes the
round, which is the word that carries the last bit of the round's last block on any lane. The read
therefore follows the last-arriving lane, whatever the skew is at the time. Rounds arrive every
14.08 cycles at 100G and 7.04 at 40G. Within the lane word pattern the word that completes a round
comes at least 13 cycles after the one that completed the round before at 100G and at least 4 at
40G (section 2.3), so the least spacing of rounds in section 5 never delays a round. A round's
blocks leave the reorder two per cycle in lane order. The block of logical lane k therefore enters
the queue 12 + floor(k/2) cycles after the word that completes its round. Within the pattern a
single-lane port's block leaves the reorder 0 to 3 cycles after it is complete (section 5), and rate
matching holds it uncounted for the rest of the 3 cycles (section 8), so it enters the queue exactly
15 cycles after the word that carries its last bit. Section 2.4 covers the blocks that enter later.

The wait at the set point of the block in place k of its round (its logical lane at 100G and 40G,
0 for a single-lane port) is

* W_S(k) = 1 + ceil((S/4 + k + 1) / r) - floor(k/2) cycles,

where S is the set point in quarter slots and r the port's slots per cycle (12500/8800 at 100G).
The block is counted while it is in the rate-match input register, can be read from the following
cycle, and is presented at the output in the cycle after its read. With the level at S when its
round's first block is counted, S/4 slots and the k blocks ahead of it pass first, and its own
slot is the next one. The level counts the pacer's phase, so the slot times are fixed to within a
quarter slot, and the rounding takes the next whole cycle. W_S therefore includes the output
register.

The budget below counts one cycle for each register stage, for the last logical lane (k = 19 at
100G, 3 at 40G, 0 for a single-lane port). The 100G budget leaves 8 cycles below the limit.

=============================================  ======  ======  ======  ======
Stage                                          100G    40G     25G     10G
=============================================  ======  ======  ======  ======
Lane input register                            1       1       1       1
Lane crossbar register                         1       1       1       1
Slot demultiplexer                             1       1       1       1
Slot writer partial word, through the bypass   1       1       1       1
Selection                                      2       2       2       2
Realignment                                    1       1       1       1
Reorder output register                        1       1       1       1
Lane monitor                                   1       1       1       1
Descrambler                                    1       1       1       1
Half-block alignment register                  1       1       1       1
Rate-match input register, queue entry         1       1       1       1
Arbitration wait and hold, D                   0       0       3       3
Place in the round, floor(k/2)                 9       1       0       0
Queue wait at the set point, W_S(k)            7       9       6       12
Total                                          28      22      21      27
=============================================  ======  ======  ======  ======

The round starts, or a single-lane port's block can first be handed out, in the cycle after the
slot writer's partial word takes the last bit. The wait terms are 1 + ceil(21 / 1.4205) - 9,
1 + ceil(5 / 0.5682) - 1, 1 + ceil(1.5 / 0.3551) and 1 + ceil(1.5 / 0.1420) cycles.

The queue's deviation is what moves the latency as measured. Its level moves with the phase of
each round's arrival against the pacer, by one slot with each idle inserted or deleted, by the
slots owed after a ready stall, and with the new phase of a pacer that starts again (section 8).
The measured figures and their runs are kept in section 12.2.

The half-block alignment stage registers every block in every mode, and only edits in quad mode
(section 8). When a single-lane port is half a block out of step, an output block carries the
second half of one received block and the first half of the next. Its latency is counted from
the lane word that carries the last bit of the later one, so the held half adds nothing to the
budget. The held half itself leaves one block period (2.8 cycles at 25G, 7.0 at 10G) after its
own block arrived.

2.3 Lane word pattern
---------------------

Each lane's words come from a SerDes receive FIFO that the SerDes writes on its recovered clock and
the core reads in every cycle in which it holds a word. The write pointer passes to core_clk in
Gray code through a two-stage synchronizer. Let word k be written at time w_k, counted in core
cycles. The first stage takes the new pointer at the first core_clk edge after w_k, and the word is
presented a fixed number of cycles after that edge. A pointer change that falls in the sampling
aperture of an edge can resolve to the old value and is then taken one edge later. This is counted
as a change just after that edge, because the aperture is a few picoseconds and the rounding of T
and P below covers it. Word k is therefore presented in cycle e(k) = ceil(w_k) + L for a fixed L,
and

* e(k + m) - e(k) = ceil(w_(k+m)) - ceil(w_k) >= ceil(w_(k+m) - w_k) - 1.

This is the burst term of 1 cycle. The spans below all exceed one cycle, so no two words become
visible at one edge, and the reader, which takes one word per cycle, never holds a word back.

The rate term follows from the lane's clock and skew. The SerDes writes one word per period of its
recovered clock, which is at most 200 ppm fast against core_clk, the host reference of rate
matching. With the nominal periods of 128/75 cycles (25.78125 Gb/s) and 64/15 cycles (10.3125
Gb/s), the fastest period is T = 1.70633 and 4.26581 cycles. On top of that, a skew change moves
the lane's delay d by up to S = 4 ns (4.4 cycles) after lock, and d changes by at most 0.005 cycles
per cycle (0.5%, the 4 ns in 800 ns of the run skew_drift). Then

* w_(k+m) - w_k >= m T + d(w_(k+m)) - d(w_k) >= max(m T / 1.005, m T - S),

because the change of d over the span is at most S and at most 0.5% of the span. With P = T / 1.005
(1.69784 and 4.24459 cycles), word k + m is presented at least max(ceil(m P), ceil(m T - S)) - 1
cycles after word k. The interface specification, section 3.1, states this with T and P rounded
down to 1.706 and 1.697 at 25.78125 Gb/s and to 4.265 and 4.244 at 10.3125 Gb/s. For every m the
rounded spans lie at least 0.028 cycles (25 ps) below the exact ones, the least margin being at
m = 33 (25.78125 Gb/s) and m = 41 (10.3125 Gb/s), so a pointer change up to 25 ps after an edge
still meets the rule.

The runs of section 12.1 that are not made to leave the pattern keep to it. A lane whose valids follow an accumulator at up to
200 ppm fast from any starting phase has spans of at least floor(m T), which meets both terms. In
mixed_idles the lanes are 200 ppm fast or slow. In skew_drift two lanes slow down by 0.5% for 880
cycles, which only lengthens spans, and one lane speeds up by 0.5% for 880 cycles, an advance of
4.4 cycles at 0.5%, which both terms admit.

The pattern is checked against the round spacing of section 5 and the quad wait D below.

* 100G. A round is complete when the slowest of its 20 PCS lanes is. The lane that completed a
  round carries its next block 66 bits later at 8 bits per lane word, in the eighth or ninth word
  after. The next round is therefore complete at least ceil(8 x 1.697) - 1 = 13 cycles later and
  starts at least 13 cycles after the round before, against the spacing ROUND_GAP_100G of 11.
* 40G. A PCS lane's next block ends 66 bits later at 40 bits per word, one or two words on, so the
  next round starts at least ceil(4.244) - 1 = 4 cycles after the round before, against
  ROUND_GAP_40G of 4. The 40G spacing has no margin. A lane that is more than 6% fast for two
  words (P below 4) can hold a round.
* Quad. At 25.78125 Gb/s two blocks of a port complete at least one cycle apart, because a block
  is longer than a word, and a block and the second after it at least ceil(3 x 1.697) - 1 = 5
  cycles apart, because 132 bits span at least three words. At 10.3125 Gb/s two blocks complete at
  least ceil(4.244) - 1 = 4 cycles apart. Section 5 derives D = 3 from these spacings.

The burst term is 1 on every span and is not widened into a window bound. A burst term of 2 would
admit two 10.3125 Gb/s words in consecutive cycles. A 40G round could then be complete one cycle
after the round before, and would start with the spacing of 4 cycles, 3 cycles late.

2.4 Late blocks
---------------

A block enters its rate-match queue at the fixed cycle of section 2.2 unless the reorder hands it
out late. Every stage from the reorder's selection to the queue entry is a register stage of fixed
delay, and in quad mode rate matching holds each block D - w cycles, where w = min(head age, D) is
the wait that the block carries from the reorder (section 8). LATENCY_SLIPS[p] counts the blocks of
port p that the reorder hands out late, by the events below.

* 100G and 40G. A round is late when every active slot's head block was already complete in the
  cycle before the round's start. Every block of a late round that leaves the reorder with output
  counts, two in each cycle of the round's selection. The marker round counts nothing, because the
  lane monitor removes it and it never reaches the queue.
* Quad. A block is late when it was complete more than w cycles before its hand-out, so that it
  enters its queue a - w cycles late after a wait of a cycles. It counts once.

These are the only causes of a late entry. At 100G and 40G the blocks of a round leave in fixed
cycles after its start, so a block is late exactly when its round starts after the fourth cycle
after the word that completes it, that is, when its data were complete and something held the
start. A start also waits for alignment, for a parked slot near the round's phase and for a lane
that is lost, but a round in which any of these holds has no output. A round gives output only
when every active slot is joined, and then only the round spacing (the gap count, which covers the
running round) can hold it. In quad mode the hand-out is the only variable term, and rate matching
takes up a wait of up to w. A block handed out within w cycles of becoming complete enters on
time, and one handed out later enters late by the difference.

The rounds that run without output while a port catches up are excluded. After alignment, a
lane's rejoin, a group restart or a mode change, the banks still hold the blocks stored while the
lanes were parked, and rounds run without output until a round start has to wait for lane data
(section 5). In quad mode a port's blocks stored while it locked are consumed without output
before the port goes live. None of these blocks reaches a queue, and their early consumption is
how the port reaches its fixed latency, not a change of it.

Each deskew slot reports whether its head block was complete before the cycle's write, from its
fill less the cycle's step. In the cycle before a 100G round can start, the slots of lanes 18 and
19 are being consumed and their avail still shows the old block, while this flag shows the next.
The reorder takes the flags of all active slots into one register, and a start with the flag set
marks its round late.

The head counts of section 5 can fall short of a block's true wait outside the lane pattern. They
follow the window rather than the fill, and a third waiting block is timed only from the consume
that makes it second. The reorder therefore keeps, for each wide slot, the held, deep and third
flags (one, two and three blocks complete) and the consumes of the last four cycles. The block at
the head was complete w + 1 cycles before the hand-out when the fill then held it beyond the
blocks consumed since. Within the pattern the head counts are exact and the rule reduces to a wait
above D.

The late flag travels with its block through the two selection stages. Beside its output register
the reorder gives each port's count of late blocks in that cycle (0 to 2 for port 0 at 100G and
40G, 0 or 1 in quad mode). The register file registers the count once and adds it, saturating, so
LATENCY_SLIPS includes a block two cycles after the block is in the reorder's output register. That
is two cycles before its queue entry at 100G and 40G, and 2 + D - w cycles before it in quad mode.
A late 100G round is added over its 10 cycles of selection, 20 blocks in all, and a 40G round over
2 cycles. A lane lost in mid-round ends the round's output, and its count, at that point. A block
that rate matching deletes, or that an overflow of the queue discards (section 8), is counted as
it reaches the queue, because the count is taken where the reorder hands it out.

3 Deskew memory
===============

3.1 Capacity
------------

Each bank holds one ``fakeregfile_128x64`` macro (128 words of 64 bits). At 100G each of the four
slots of a bank owns a region of 32 words (address {index[1:0], word[4:0]}). At 40G and in quad
mode the wide slot owns all 128 words (address word[6:0]), and the other three slots are idle.

The capacity per active slot is derived below for the specification's 180 ns of skew between
any two PCS lanes of a port.

======  ============  =====================  ===================  ===================
Mode    Slot rate     180 ns of skew         Region               Usable, less one
                                                                  word
======  ============  =====================  ===================  ===================
100G    5.15625 Gb/s  928 bits (14.1         32 words,            1,984 bits (385 ns)
                      blocks)                2,048 bits
40G     10.3125 Gb/s  1,856 bits (28.1       128 words,           8,128 bits (788 ns)
                      blocks)                8,192 bits
Quad    25.78125 or   No deskew              128 words            Window depth only
        10.3125 Gb/s
======  ============  =====================  ===================  ===================

The region less the word under the read pointer is usable, which is 2.1 times the skew at 100G
and 4.4 times at 40G. A slot whose writer would overwrite unread data reports an overflow, which
counts in DESKEW_OVERFLOWS and drops that lane as in section 5.

Each slot writer keeps a 13-bit stream bit address (bits written since reset, modulo 8192). Its
bits [12:6] are the word index and [5:0] the fill of the partial word. The read pointer P of a
slot is a stream bit address of the same form.

3.2 Macro access
----------------

Each macro has one write port and one read port, and serves four slots. Accesses are kept apart
from lane order as follows.

* Write. A completed word moves from the slot writer's partial word into a one-word hold
  register with its word index. The bank writes the holds in a fixed four-cycle rotation at 100G,
  and the hold of the wide slot in any cycle in other modes. At 100G a slot completes a word in 8
  valids, which is 13.7 cycles at the nominal rate and at least 8 cycles, while its hold is
  written within 4 cycles. Two slots of one bank may complete words in the same cycle
  with any phase of their lane valids, and no word is lost.
* Read. Each slot has a staging window of 129 bits, holding stream words w = P[12:6] and w + 1
  and bit 0 of word w + 2. A block starts at offset P[5:0], at most 63, and therefore ends at bit
  128 of the window at the latest. The bank fills the windows from the macro in a fixed four-slot
  rotation at 100G and for the wide slot in any cycle otherwise. Read data leaves the macro 218 ps
  after the read clock edge at TT (240 ps with the derate) and is captured by a register beside the
  macro on the next edge.
* Bypass. A window word that is still in the slot writer is taken from the hold register or from
  the live partial word. The last-arriving lane's block is therefore available in the cycle after
  its last bit enters the partial word, with a delay that does not depend on the block's phase
  against the 64-bit word.
* Collision. The bank never reads and writes one address in the same cycle. At 100G the write
  rotation runs two slots ahead of the read rotation, and a read and a write never meet in one
  slot region. In the other modes a word that is still in the hold register is taken from there
  and not read from the macro.

At 100G the writes average 0.29 per cycle per macro, and the reads the same. At 40G the wide slot
completes a word in 6.8 cycles. The macro inputs need 50 ps of hold at all corners.

Each slot reports ``avail`` when its window holds bits P to P + 65, and ``deep`` when its fill
(stream address less P) passes the park threshold of section 5. For the count of late blocks
(section 2.4) each slot also reports ``complete_before``, a block complete at P before the cycle's
write, and each wide slot ``third_complete``, a fill of three blocks.

4 Lock engines
==============

LOCK_ENGINES is the sizing parameter. It is even and lies between 10 and 40. Each group has
E = LOCK_ENGINES / 2 engines, and engine k serves the slots floor(20k / E) to
floor(20(k + 1) / E) - 1 that are active in the mode. An engine serves at most four slots, and the
four wide slots are five apart, which puts them on four different engines.

LOCK_ENGINES was first set from the first synthesis' cell count, as the value that comes nearest
the original estimate of 50,000 cells. That synthesis (run s1, 20 engines) came to 189,434 cells,
of which the engines took 27,420, so every other unit together already exceeded the estimate, and
the RTL was frozen at 10 engines with four slots each at 100G (about 150,000 cells, run h1).

At 10 engines the top-level testbench missed its budget of 40 s for all runs together (49.2 s in
the sign-off's bench check on an idle machine, run b7). Half of it was the workload run's lock,
because the workload keeps the marker interval of 4,096 that its throughput needs, and an engine
of four slots takes seven marker periods there. LOCK_ENGINES is therefore 20, with two slots per
engine at 100G. Lock then takes three marker periods, acquisition at the reset marker interval
halves (table below), and the bench check took 36.8 s (run b7). The 20 engines add about 12,800
cells (7% of the area).

The planned size is about 171,500 cells, and the sign-off ceiling stays at 300,000, twice the size
at freeze. No function was added or removed to reach either figure. The table below gives the
cells by unit of the synthesis at LOCK_ENGINES = 20 (commit 1949159, run v11), from the synthesis
report, with the copies of one module summed, and beside them the cells at freeze (commit
7418d32, run h1, 10 engines).

=================  =========  ========  ==========  =========
Unit               Copies     Cells     Area (um2)  At freeze
=================  =========  ========  ==========  =========
reorder            2          30,030    4,073       29,824
deskew_bank        10         34,326    4,688       34,092
lock_engine        20         27,028    3,640       14,256
rate_match         2          24,996    3,617       15,276
slot_writer        40         15,374    2,512       15,434
lane_monitor       2          10,636    1,288       10,794
reg_file           1          8,256     1,064       8,346
out_stage          2          6,880     926         4,610
deskew_ram         10         3,388     3,263       3,288
pcs_group          2          3,386     215         3,054
descrambler        2          2,818     465         2,718
lane_xbar          1          2,089     392         2,089
slot_demux         8          1,192     228         1,192
other              73         1,080     120         1,003
Total                         171,479   26,490      145,976
=================  =========  ========  ==========  =========

The staging windows and the two 20-to-1 selections (deskew banks, slot writers, reorder) and the
rate-match queues take most of it.

An engine takes the next active slot of its range that is not locked, runs block lock and then, at
100G and 40G, marker lock on it, reports the result and moves on. It gives up a slot after 4,096
blocks without block lock, at whatever candidate offsets, or 3 x MARKER_INTERVAL blocks after block
lock without marker lock, and moves to the next. Both counts are of blocks that the slot receives,
so an engine on a slot whose lane presents no words waits there, and the other slots of that
engine stay unlocked until the lane presents words again.

* Block lock tests the sync header at one candidate offset. 64 valid headers in a row give block
  lock, and an invalid header before that slips the candidate by one bit.
* Marker lock follows block lock. A block whose M0 to M2 and M4 to M6 match one lane's pattern is a
  candidate, and the block exactly MARKER_INTERVAL blocks later must match the same lane. The slot
  then has marker lock with that lane number, and the engine reports the stream bit address of the
  first bit of that marker block. In quad mode the engine reports after block lock with the address
  of a block start.

The 100G patterns are those of Clause 82 for lanes 0 to 19 and the 40G patterns those for lanes 0
to 3. The package ``waveney_pkg`` holds them.

Sharing engines lengthens acquisition at 100G only. Marker lock of one slot takes up to two marker
intervals after block lock, and an engine works through its slots in turn. The table below gives
the worst case at 100G with the reset value of MARKER_INTERVAL (16384 blocks of 12.8 ns) and all
slots in range. Block lock time is small beside it. At 40G each engine serves one active slot, and
acquisition takes up to 0.21 ms whatever the value. Quad ports need block lock only.

=================  ===================  ======================
LOCK_ENGINES       Slots per engine     Acquisition at 100G
=================  ===================  ======================
40                 1                    0.42 ms
20 to 38           2                    0.84 ms
14 to 18           3                    1.26 ms
10, 12             4                    1.68 ms
=================  ===================  ======================

5 Alignment and lane loss
=========================

A slot with marker lock takes its read pointer from the lock report. Before alignment it skips
complete blocks, counts its phase in the marker period, and parks at a marker block. If a parked
slot's fill passes the park threshold, it was parked at the wrong marker round and goes on to the
next marker. The threshold is 20 blocks at 100G and 40 at 40G, which is 256 ns in both modes, above
the 180 ns of skew.

The port is aligned when all active slots have marker lock and are parked, and each lane number is
present once. The round sequencer then starts with the marker round. At 100G a round is 20 lanes
read two per cycle (10 cycles), and at 40G four lanes (2 cycles). Rounds start at least 11 cycles
apart at 100G and 4 at 40G, so that every window holds its next block, which is still faster than
the 14.1 and 7.0 cycles in which a round arrives. A round starts only when the
blocks of that round are available in all lanes. Skew that changes after lock is therefore absorbed
while the total stays within the usable depth of section 3.1.

A slot parked one marker round away from the others is found only if its fill passes the
threshold before the others park. This holds when MARKER_INTERVAL exceeds the threshold plus the
skew in blocks, which is at least 35 blocks at 100G and 69 at 40G with the full 180 ns. Shorter
intervals are accepted by the register but are only safe with smaller skew.

A lane is lost when the lane monitor drops it (section 6) or its slot overflows. That slot is
unlocked and relocked by its engine, and the other lanes keep their lock. While any lane is out,
rounds are still consumed in step from the other lanes and checked by the lane monitor (section 6),
but their blocks are dropped and the port is down (no output). The relocked slot skips blocks until its phase equals the next round's, and
then rejoins at that round boundary. The output resumes at that boundary, and the cut is not
marked by an error block.

In quad mode each port's slot is handed out as soon as its next block is available and the port
wins one of the two output positions of the cycle. The positions go to the requesting ports whose
head blocks have waited longest, and ports whose head blocks have waited equally long are taken
in round-robin order. A port is served at most every second cycle, because its window moves in
the cycle after it is served, while two of its blocks can complete in consecutive cycles. A block
can therefore wait several cycles. The reorder times each of a port's two front blocks from the
cycle in which it became complete and hands the wait w out with the block. Rate matching makes
the wait up to D = 3 (section 8), so the wait never moves the latency, and an assertion in the
reorder fails on a wait above D. Lanes that present words in more consecutive cycles than the lane
word pattern allows can exceed D (runs q16 and q29), and their late blocks count in LATENCY_SLIPS
(section 2.4). Before this grant the round-robin order let a 25.78125 Gb/s port lose on every
block and exceed D (design review, finding R38).

Within the lane word pattern no block waits more than D = 3 cycles. The argument rests on the
spacings of section 2.3 and on three properties of the grant.

* A port whose head block is complete requests in every cycle except the one after its own
  hand-out, in which its window moves. This takes the bypass of section 3.2 to have the head's
  window words ready when the block completes and two cycles after a hand-out, which holds within
  the lane word pattern.
* A requesting port that is refused lost both positions to ports ranked ahead of it, whose head
  blocks are at least as old as its own.
* A port handed out in one cycle does not request in the next. A port that requests in two
  consecutive cycles is therefore served in one of them, because the other three ports can take
  at most three of the four positions.

Let cycle c + 4 be the first in which some block, complete in cycle c, has not been handed out in
cycles c to c + 3, and let it be block k of port p. The cases below follow from how many blocks of
p that were not yet handed out stand ahead of block k in cycle c.

* None. Block k requests in cycle c, or in c + 1 after a hand-out in c - 1, and is served within
  two requesting cycles, by c + 2.
* Two or more. Block k - 2 completed at least 5 cycles before c at 25.78125 Gb/s and was still
  waiting in c - 1, so it broke the bound before cycle c + 4. At 10.3125 Gb/s even block k - 1
  completed at least 4 cycles before c, so no block stands ahead of block k.
* One, and p cannot request in c because block k - 2 was handed out in c - 1. Block k - 2
  completed at least 5 cycles before c and waited until c - 1, above D, which is again earlier.
* One, and block k - 1 requests in c. Block k - 1 is served in c or c + 1. If in c, block k
  requests in c + 2 and c + 3 and is served by c + 3. So block k - 1 was refused in c and served in
  c + 1, and block k was refused in c + 3, its first request.

In that last case two ports q and r were served in c + 3 with heads at least 3 cycles old. Neither
head can be older, since that would break the bound first, so both completed in c. The same cases
for their blocks leave two ways to be served in c + 3: the block before was served in c + 1, or it
was served in c and the block was refused in c + 2. Refusing q in c + 2 needs two other ports
served in c + 2, but p is blocked by its hand-out in c + 1 and r is served in c + 3, which leaves
one. So the blocks before those of q and r were both served in c + 1, together with block k - 1 of
p, which makes three hand-outs in one cycle against two positions. No block therefore waits more
than 3 cycles.

Outside the pattern the first property does not hold. After a lane has presented words faster
than the pattern allows (interface specification, section 3.2), the port's words wait in the macro
and its window is refilled by reads, each of which counts in the window three cycles after it is
issued. In such a backlog the port requests again 2 and 3 cycles after alternate hand-outs, and 5
cycles after a hand-out that moves its window by two words, which happens once in 32 blocks. The
backlog therefore leaves the reorder at about 0.39 blocks per cycle (run d1), and its late blocks
count in LATENCY_SLIPS (section 2.4).

The first property is the one that the argument does not derive from the spacings. The bounded
formal runs and the random runs of the quad wait check the whole reorder and bank, and found no
wait above D for lanes at up to the 25.78125 Gb/s word rate in 40 cycles (runs q17 and q18) and
none above 2 in 20 million cycles (run q26). The unbounded proof of D is still undecided.

A port's output starts in the first cycle after its slot has joined and settled in which the
slot holds no complete block. The blocks stored while the port locked are consumed without
output before that, so that none of them leaves late.

6 Lane monitor
==============

From alignment on, the monitor checks each logical lane (100G, 40G) in every round that the
sequencer consumes, from the marker round with which it starts. Rounds without output, while the
port catches up or while another lane is out, are checked as well. A lane is checked while its
slot is joined, and its checks start over when it rejoins. In quad mode each port is checked while
it is up. Events go to the counters of the interface specification.

* Sync header. A block whose header is 2'b00 or 2'b11 counts in SH_ERRORS and passes with its
  header unchanged. In consecutive windows of 64 blocks of one lane, the 16th invalid header of a
  window drops that lane's block lock, and its slot is relocked.
* Marker (100G, 40G). At each marker round the marker of each lane is compared with the lane's
  pattern on M0 to M2 and M4 to M6. A mismatch counts in MARKER_ERRORS. Four mismatches of one lane
  in a row drop that lane's marker lock alone.
* BIP3 (100G, 40G). The BIP3 byte of each marker is compared with the parity computed over the
  lane's received (scrambled) blocks from the previous marker, included, to this one, excluded. A
  difference counts once in BIP_ERRORS of that lane. The first marker that the monitor sees of a
  lane has no computed parity and is not compared. That is the marker round with which the
  sequencer starts at alignment, so the next marker is compared, or the first marker after the
  lane rejoins. BIP7 is not checked.
* Marker removal. The marker round is removed and leaves as one gap token at its place in the
  stream.

Single-lane ports use only the sync header rule.

The bits of a marker block are placed as follows: M0 in [9:2], M1 in [17:10], M2 in [25:18], BIP3
in [33:26], M4 to M6 (the complements of M0 to M2) in [57:34] and BIP7 (the complement of BIP3) in
[65:58]. The BIP3 bit j is the even parity of the block bits listed below, over all blocks of the
interval.

========  ===========================================
BIP3 bit  Block bits
========  ===========================================
0         2, 10, 18, 26, 34, 42, 50, 58
1         3, 11, 19, 27, 35, 43, 51, 59
2         4, 12, 20, 28, 36, 44, 52, 60
3         5, 13, 21, 29, 37, 45, 53, 61 and 0
4         6, 14, 22, 30, 38, 46, 54, 62 and 1
5         7, 15, 23, 31, 39, 47, 55, 63
6         8, 16, 24, 32, 40, 48, 56, 64
7         9, 17, 25, 33, 41, 49, 57, 65
========  ===========================================

7 Descrambler
=============

The descrambler is the self-synchronizing x^58 + x^39 + 1 descrambler over the 64 payload bits in
transmission order (block bit 2 first). Descrambled bit n is s[n] ^ s[n-39] ^ s[n-58], where s is
the port's received payload bit sequence with markers excluded. Sync headers pass unchanged, and
the payload of a block with an invalid sync header is descrambled and enters the history like any
other. Each port has its own 58-bit history (four in quad mode), and the second block of a cycle
uses the first block's bits when both are of one port.

The history has no reset and is not fed while the port is down. The first block after reset or
after a port comes up is therefore descrambled against an unknown or stale history and can be
wrong, as in any self-synchronizing receiver.

8 Rate matching and pacing
==========================

The core clock is taken as the host reference. Each port's output is paced by a rate generator on
core_clk, a fractional accumulator that adds the increment of section 1.1 in each cycle over a
denominator of 8800 and grants a block slot each time it wraps. At 100G it grants one or two slots
per cycle.

Rate matching acts after descrambling, on a queue of 16 entries per group at 100G and 40G, and of
four queues of six entries in quad mode. Its level is the number of slots until the last counted
block of the port leaves, less the pacer's phase, in quarter slots. It is taken when a burst of
counted blocks starts, which is the low point of each round.

At 100G and 40G a block is counted in the cycle of its write. In quad mode a block is written in
the cycle in which it arrives, but is counted, and can be read, only D - w cycles later, where w
is its wait for an output position of the reorder and D = 3 (section 5). Every block of a
single-lane port is therefore counted a fixed time after the lane word that carries its last bit.
Blocks written and not yet counted still take entries.

The set point S is one level, the middle of the band in which rate matching holds the level, and
the latency of section 2.2 is referred to it. Rate matching averages the level over eight bursts
and acts only when the average leaves the band, so that one correction never crosses it. The set
point, the band and the pacer's start level of each port are given below.

======  =========================  ===================  ====================
Port    Set point S                Band                 Pacer start level
======  =========================  ===================  ====================
100G    4 quarter slots (1 slot)   0 to 2 slots         3 blocks
40G     4 quarter slots (1 slot)   0 to 2 slots         3 blocks
25G     2 quarter slots            -0.5 to 1.5 slots    1 block
10G     2 quarter slots            -0.5 to 1.5 slots    1 block
======  =========================  ===================  ====================

Rate matching follows the rules below.

* Above the band, an idle block (control, type 0x1E, the other 56 bits 0) is deleted, and so is
  the second of two identical consecutive ordered-set blocks (type 0x4B).
* Below the band, an idle block is inserted after an idle, terminate (types 0x87, 0x99, 0xAA,
  0xB4, 0xCC, 0xD2, 0xE1, 0xFF) or ordered-set block.
* In quad mode four idle characters (half a block) can also be deleted or inserted, and an
  ordered set of four characters that repeats the one before it can be deleted, as given below,
  so that a stream without whole idle blocks is matched too.
* Nothing is inserted or deleted inside a frame. Data characters, ordered sets, starts and
  terminates are never changed.

At 100G and 40G whole idle blocks are enough. Clause 82 puts every start in character 0 of a
block, so an edit must be a whole block of eight idles to keep the starts in place, and a group of
four is never needed. The gap after a terminate is filled to the end of its block, and a mean
inter-packet gap of 12 characters puts whole idle blocks into a large share of the gaps, far more
often than the one block in 5,000 that 200 ppm needs.

The pacer starts when the queue first holds its start level. The band's lower edge is an empty
queue, so a slot can fall due while the queue is empty in steady state too, for example with every
lane 200 ppm slower than core_clk. What follows depends on the cycle in which the slot falls due.

* A block enters the queue in that cycle. The slot is owed, the block leaves up to two cycles after
  its slot, and owed slots are repaid at up to two blocks per cycle. The pacer keeps its phase.
* No block enters the queue in that cycle and no marker gap is pending. The pacer stops, its owed
  slots are dropped, and it starts again from a new phase once the queue holds its start level.

Nothing is lost in either case, and the latency at the set point does not move.

The marker round leaves a gap of exactly one round of block slots (20 at 100G, 4 at 40G) where the
gap token reaches the head of the queue. When the gap's last slot is the first of two in a cycle,
the second slot is owed and its block leaves in the next cycle. Its spacing follows the received
markers, and therefore varies by the idles that were inserted or deleted. With a marker interval of
M blocks the paced data rate at 100G is 1.4205 (1 - 1/M) blocks per cycle.

Slots that pass while ready is low are owed, up to 8, and repaid at up to two blocks per cycle.
Owed slots are dropped when the queue runs empty. After an n-cycle stall at 100G, 1.42n slots are
owed and are repaid at 0.58 blocks per cycle above the paced rate, in 2.45n cycles, so the
interface asks for at least 3n cycles of ready high after a stall.

The longest stall follows from the queue's peak. At 100G a round of 20 blocks arrives at two per
cycle over 10 cycles while the pacer grants 1.4205 slots per cycle. With the level m just before a
round, the peak is m + 11, m + 12 and m + 13 blocks for stalls of 2, 3 and 4 cycles that fall at
the end of the round's arrival. The round start spreads over about two cycles (2.84 slots), so m
stays at or below 4 slots but cannot be held at or below 3. A 3-cycle stall therefore fits the 16
entries and a 4-cycle stall does not. At 40G the round is 4 blocks and the peak is about
8 + ceil(0.568n), within 16 entries for stalls of up to 14 cycles.

In quad mode a port's queue holds its counted level plus ceil(0.355n) owed slots, and the blocks
that are written but not yet counted. Before blocks were held, four entries took 200 ppm and
two-cycle stalls in every unit run, with all four in use at the worst. A block is held in the
cycles from its write to its count, which fall within D cycles, so the blocks held in one cycle
completed within D = 3 consecutive cycles. When a 66-bit block completes in lane word j, the
second block after it completes in word j + 3 or later, and lane words come at most one per
cycle, so at most two blocks of a port are held at once. Each single-lane queue therefore has
4 + 2 = 6 entries. In the unit runs every block is held the full D cycles, and at most 6 entries
were in use with two-cycle stalls and 5 at 200 ppm without stalls (run l3). The size rests on
these runs, and a bound for longer stalls of a 25G port is not derived. The limits stated in
the interface (section 4.4) follow: 3 cycles at 100G, 4 at 40G and 2 in quad mode.

If the queue overflows, blocks are discarded up to the next block that holds a start (type 0x78,
0x33 or 0x66) and finds room in the queue for itself and the error block. One error block
(control, type 0x1E, block[65:10] holding eight 7-bit /E/ codes 0x1E) takes the place of the cut,
the port's RM_OVERFLOWS counts once, and the pacer starts again from its start level.

8.1 Groups of four idles
------------------------

A single-lane port of 10GBASE-R or 25GBASE-R may start a frame in character 4 (Clause 49, types
0x33 and 0x66), and a stream of 68-byte frames with 12-character gaps, all started in character
4, holds no whole idle block. Each single-lane port therefore has a half-block alignment stage
ahead of its queue. The stage splits each block into two halves of four characters, and keeps a
state of one bit per port: in step, or half a block out of step with one half held. Out of step,
each output block is re-encoded from the held half and the first half of the received block, and
the second half is held. A start may then fall in character 0 (type 0x78) where it was received in
character 4, and the other way round. A terminate block re-encoded in this way carries 0 in the
unused field between its last data character and its first control code, whatever the received
block held there.

The edits of the stage are listed below. A half is idle when it holds four idle control codes. An
ordered-set half repeats when the half just before it (the held half, or the first half of the
same block) is the same ordered set, O code and data. A half is open when it is a data, start or
terminate half, none of which any block type puts before a start or an ordered set.

====================  ====================================================  ===========
Edit                  Allowed when                                          State after
====================  ====================================================  ===========
Delete first half     It is idle and is not the last idle half before a     Toggles
                      start or an ordered set that follows a terminate or
                      a held open half, or it is an ordered set that
                      repeats the held half
Delete second half    It is idle and the first half is control or an        Toggles
                      ordered set, or it is an ordered set that repeats
                      the first half
Insert four idles     In step, the first half is control, an ordered set    Out of step
                      or a terminate, and the second half is control, an
                      ordered set or a start
Complete a half       Out of step, and the held half is a terminate and     In step
                      the received block begins with a start or an
                      ordered set, or the held half is a terminate,
                      control or ordered-set half and the received block
                      has no two-half form
====================  ====================================================  ===========

A second half is deleted only when no terminate precedes it, because the half after it is not yet
known. Out of step, an insertion is made by the queue as a whole idle block, which is eight
characters. Every edit counts once in IDLES_INSERTED or IDLES_DELETED, a deleted ordered set
included. A request of the set point makes one edit. The stage waits while the next two blocks of
the port in the queue stages may take a whole-block edit, which they make first.

A held terminate half cannot be re-encoded with a start or an ordered set after it, because no
block type puts a terminate before either, while Clause 49 accepts a control or start block
directly after a terminate block. The stage therefore completes the held half with four idles into a terminate
block of type 0x87, 0x99, 0xAA or 0xB4, and the queue writes that block in the same cycle, ahead
of the received block, which passes unchanged. The four idles are an insertion made whatever the
set point asks, and count once in IDLES_INSERTED. If the queue also inserts an idle block for that
port in the same cycle, the second count is made one cycle later.

A continuous stream of type 0x55 blocks, such as Local or Remote Fault, is matched by the deletion
of repeated ordered sets, and an idle half is inserted between two ordered sets when the port is
slow.

The level of section 8 counts only the blocks in the queue. A deletion in step removes one output
block and leaves a half held, and the next deletion restores the step without changing the queue,
so two groups of four move the level by one slot. An insertion in step changes only the state. A
completed half adds one block to the queue, like an inserted idle block, and the set point takes
it out again with the next deletions.

A received block without a Clause 49 form (an invalid sync header or an unknown type) passes
unchanged. A held terminate, control or ordered-set half is completed first with four idles, in
the same way, into a block of type 0x87 to 0xB4, 0x1E or 0x4B, so that an ordered set in the gap
before such a block leaves, and the four idles count once in IDLES_INSERTED. A held data or start
half is dropped first and the port is back in step, because the frame around such a block is
already damaged. A pair of halves that no block type holds, which a legal stream never gives,
leaves as the error block.

A block of valid form that a line error made from an idle block (a data block in a gap) is held
half a block out of step like any other, and its halves leave in error blocks. A held data or
start half is dropped, and the port is back in step, when the received block begins with a start
or an ordered set, and that block passes unchanged. With the rule on the idle half before a start, the
start and ordered set after a damaged gap therefore always leave intact, in character 0 or 4, and
the error blocks take only the place of the gap. For example, half a block out of step, type
0xAA, a damaged idle block and type 0x33 leave as the terminate, the error block for the idle half
and the first data half, the error block for the second data half and the idle half, and the
start in character 0 (type 0x78). With type 0x78 after the damaged block, the second error block
is not sent and the type 0x78 block passes. The stage clears its state while its port is down and
outside quad mode.

One limit remains. A whole idle block is deleted wherever it stands, so a gap can shrink to a
terminate followed by a start in the next block.

8.2 Wait of a quad port left out
--------------------------------

In quad mode the four ports share the two output positions. A block is ready in a cycle when it
is counted and a slot of its port is due for it: the k-th block counted since the port's queue was
last empty is ready from the later of the cycle of the port's k-th slot since then and the cycle
after the block is counted. The arbitration takes both positions in every cycle with ready high in
which two or more blocks are ready, for two ports or, when one port alone has ready blocks, twice
for that port. Which ports are left out when more are ready is not part of the interface. With
ready high, a block that is ready and left out leaves at most 8 cycles after it became ready. A
block of a port left out in the cycle of its slot therefore leaves at most 8 cycles after its
slot, and a block counted in the cycle of its slot, when the queue was empty, at most 9.

The bound follows from the number of blocks that can become ready in a span of L cycles. The
figures are those of a 25G port, and a 10G port has fewer.

* Slots. The accumulator at 3125/8800 gives slots 2 or 3 cycles apart, never two gaps of 2 in a
  row, so at most ceil(0.3551 L) slots fall in the span.
* Spacing. Blocks are counted a fixed time after the lane word that completes them (section 8),
  so within the lane word pattern two blocks of a port are counted at least one cycle apart and a
  block and the second after it at least 5 cycles apart (section 2.3). Slots keep the same
  spacing, so a port has at most one block becoming ready a cycle and two in any five consecutive
  cycles.
* Added blocks. An inserted idle block or a completed half is counted together with a received
  block and breaks that spacing. Rate matching decides at the eighth burst after its last edit, and
  bursts start at least two cycles apart, so a port's edits are at least 16 cycles apart. Each
  edit adds at most one block, either itself or as the completed half that ends the step it began,
  so a span holds at most ceil(L / 16) + 1 added blocks of a port.
* Late slots. A port's blocks that become ready in the span number at most its slots in the span
  plus its late slots at the span's start, the slots due with no block counted for them.

Let a block of port X become ready in cycle t and leave in cycle t + W, and let cycle s - 1 be the
last cycle before t + W in which at most one block was ready. That block leaves in cycle s - 1,
so every block sent from cycle s to t + W - 1 became ready in that span of L = t + W - s cycles,
and both positions are taken in each of its cycles, 2L blocks in all, none of them X's blocks that
became ready from t on. A port with no ready block in cycle s - 1 had either no counted block, and
then no owed slot beyond the one of cycle s - 1, or no slot due, so it begins the span with at
most one late slot. Only the port whose one block was ready in cycle s - 1, which may be X, can
begin with more. So 2L is at most the blocks that become ready in the span at the three other
ports and at X from s to t - 1, each port bounded by the spacing and the added blocks and, all but
that one port, also by its slots and one late slot.

The largest W that meets this, over every span and split, is 8 cycles, and 5 cycles when rate
matching adds no block in the span (run d3). The bound rests on the lane word pattern and on
D = 3, like section 5, and holds only with ready high. A stall adds its owed slots (interface
specification, section 4.4). The queue size of section 8 was not derived for a block that keeps
its entry for such a wait.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The block has two clocks, held to the limits below in the modes ``func`` and ``shift``.

============  ======================  ==========  ==================================================
Clock         func                    shift       Domain
============  ======================  ==========  ==================================================
core_clk      909 ps (1.1 GHz)        10 ns       Data path, lock engines, register file, counters
ring_clk      10 ns, asynchronous     10 ns       Ring node only
============  ======================  ==========  ==================================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Cells and nets carry 5% OCV
derates, and the macros 10% because they ship only a typical view. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF, and power and IR drop at TT. In ``shift`` mode scan_en is 1.

The crossings between the domains are listed below. Each single bit passes the two-stage
synchronizer wrapper of the receiving domain, and held data is taken only after its qualifying
toggle has passed one.

=======================  ========  ========  ============  ==========================================
Signal                   From      To        Scheme        Use
=======================  ========  ========  ============  ==========================================
req_toggle               ring_clk  core_clk  synchronizer  A new request for the register file
ack_toggle               core_clk  ring_clk  synchronizer  The register file has answered the request
req_op, req_addr,        ring_clk  core_clk  qualified     Held by the node until the request is
req_data                                                   answered
rsp_data, rsp_error      core_clk  ring_clk  qualified     Held by the register file until the next
                                                           acknowledge
core_in_reset            core_clk  ring_clk  synchronizer  The core holds its side of the crossing
core_reset_ack           ring_clk  core_clk  synchronizer  The node has seen core_in_reset
ring_in_reset            ring_clk  core_clk  synchronizer  The node holds its side of the crossing
ring_reset_ack           core_clk  ring_clk  synchronizer  The core has seen ring_in_reset
ring_ready               ring_clk  core_clk  synchronizer  The node's request toggle holds a level
                                                           kept since its last handshake
core_rst_n, ring_rst_n   port      own       reset         Reset synchronizer of each domain
=======================  ========  ========  ============  ==========================================

9.2 Resets
----------

Each reset is asynchronous and active low at its port, passes a two-stage synchronizer in its own
domain and reaches the flip-flops as a synchronous reset through registered fan-out, because the
ASAP7 scan flip-flops have no asynchronous reset. A pulse must last at least two cycles of its own
clock, with the clock running.

Each domain holds its own side of the ring crossing in reset until the other domain has
acknowledged the reset through its synchronizer, so correct operation does not depend on the ratio
of the two clock periods for any ring_clk period of 0.93 ns or more. The lower limit comes from the
reply, whose data is constrained to one core_clk period (909 ps) and is taken two ring_clk edges
after the acknowledge's first synchronizer stage, so two ring_clk periods must exceed that bound.
The ring crossing's unit bench covers periods from 0.93 to 201 ns (section 12.3).

Two level handshakes hold the two sides.

* Core side. core_in_reset rises with the synchronized core reset and falls only once that reset
  has ended and core_reset_ack, which the node returns one ring_clk cycle after it sees
  core_in_reset, has passed the core's synchronizer. The node refuses every request for itself
  while it sees core_in_reset.
* Ring side. ring_in_reset rises with the node's reset once the node has seen ring_reset_ack and
  core_in_reset low on that edge and the one before. A reset that cannot start its handshake at
  once keeps it pending. The core returns ring_reset_ack once no access is in its pipeline, and
  drops it three core_clk cycles after it sees ring_in_reset fall. ring_in_reset falls once the
  node's reset has ended and ring_reset_ack has been seen. The node takes no request for itself
  from its reset until one cycle after it sees ring_reset_ack fall.

A core reset forces ring_reset_ack low in exactly the cycles in which core_in_reset is high. The
node therefore never takes a level cleared by a core reset as the end of the last handshake, and
a high ring_reset_ack that it sees after starting a handshake always answers that handshake. While
the node sees core_in_reset it holds ring_in_reset low, and a handshake that the core had not yet
answered runs again after the core reset. This also gives ring_in_reset a known level at
power-up. The argument allows each synchronizer one extra edge.

While its side is held, the core takes no request. It loads its acknowledge toggle from the
synchronized request toggle, and so answers every request that it sees in that time with an error
and never runs it. The node clears its request toggle while ring_in_reset and ring_reset_ack are
both high, and the core answers that change in the same way. A reset of either domain
therefore never replays or invents an access.

The node's register ring_ready tells the core that the request toggle holds a level that the
node has kept since its last handshake. It is low in the node's reset, while a reset waits for its
handshake, and through the handshake, and rises one ring_clk cycle after the node's hold ends. The
node takes a request for itself only while ring_ready is high, so the first toggle after a reset
changes at least one ring_clk cycle after ring_ready rises, and the core, which also holds its side
while it sees ring_ready low, never sees that toggle first. After a joint reset the request toggle
has no known level until the handshake clears it, and the core leaves its own hold as soon as the
node has acknowledged the core reset, before the node's handshake has started. Without
ring_ready the core could take that unknown level as a request (design review case R35).

* A core reset alone clears the data path, lock state, configuration and counters, and holds both
  blk*_valid low. The node answers each request for itself with an error while it sees
  core_in_reset. A request that the node took before it saw the reset is answered with an error
  if it reaches the core while the core holds its side, and is never run later.
* A ring reset alone returns the node to idle, and the core keeps running with its configuration.
  An access that the core had already taken runs, and its reply is dropped. A pending request that
  it had not taken is answered with an error that the node drops, and never runs.
* When both domains are reset, in either order, the ring handshake runs after the core's. At
  power-up both resets must be held low together until each clock has run at least eight cycles,
  so that every synchronizer holds a level set by a reset.

No port accepts a transfer while the logic behind it is in reset. The ring-side timing after each
reset is specified in the interface specification.

9.3 Group restart
-----------------

A write to a group's CTRL or XBAR register restarts that group. The group holds its blk*_valid low,
forces its clock gates open, applies a synchronous group reset for 16 core cycles and then starts
lock. The other group is not disturbed. A write to MARKER_INTERVAL restarts both groups. The
registers, counters included, keep their values.

In mode off the group takes the restart with its gates open, then its group clock gate closes, and
every flip-flop of the group keeps its reset value until the next write to CTRL.

9.4 Clock gates
---------------

Each clock gate is one instance of the ASAP7 integrated clock gate behind the ``clock_gate``
wrapper, with its test enable on scan_en. Each gate's enable is ORed with its domain's or group's
reset, so that the synchronous reset reaches every flip-flop. The gates are listed below.

===========================  =================  ==========================================
Gate                         Count              Enabled when
===========================  =================  ==========================================
Group                        2                  Mode is not off
Lock engine                  LOCK_ENGINES       Engine busy
Deskew bank slots            10                 Any slot of the bank active
Macro write clock            10                 Write in this cycle
Macro read clock             10                 Read in this cycle
Rate-match port              8                  Port active in the mode
===========================  =================  ==========================================

10 Floorplan and clocking
=========================

10.1 Outline
------------

The outline was sized at RTL freeze from the synthesis at 46% utilization, counting macros,
within a width to height ratio of 1 to 1.3, and is now fixed. With A_cells the measured cell area
and 2,809 um2 for the ten macros (8.36 by 33.6 um each), the core area is
A = (A_cells + 2,809 um2) / 0.46, its width W = sqrt(rA) and its height H = sqrt(A / r) for the
chosen ratio r, rounded to whole sites (0.054 um) and rows (0.27 um).

At freeze (commit 7418d32, run h1) the floorplan held 23,122 um2 of cells and macros. With r = 1.25
this gives the outline below, which the floorplan stage takes as settings. Later RTL changes raise
the utilization instead of moving the outline, and the floorplan check reports the utilization
that results.

=======================  ==========================  ==================
Item                     Size                        Area
=======================  ==========================  ==================
Core                     250.668 x 200.610 um        50,286 um2
                         (4,642 sites by 743 rows)
Die, 1.08 um margin      252.828 x 202.770 um        51,266 um2
Ratio                    1.247
=======================  ==========================  ==================

The macros are 8.36 um wide and 33.6 um tall, with every signal pin on the west edge on M4. A column
of five per group (168 um) would not fit the core height, and the five macros of a group stand in a
row. Each macro needs a 6 um channel on its pin edge for its write, capture and hold cells, and a
row spans 5 x (8.36 + 6) = 71.8 um, about 75 um with halos. The rows therefore need at least 75 um
of core width between the slot field and the read side. If the measured area leaves less width,
neighbouring macros are paired across one shared channel (one in MY, one in R0), which takes a pair
to 22.7 um and the row to about 62 um. The two rows take 2 x 33.6 = 67.2 um of height and leave the
centre band between them, 67 um at the planning size.

10.2 Regions
------------

Group 0 occupies the north half and group 1 the south half as mirror images. The regions below
follow the data flow from west to east.

============  ============================  ==================================================
Region        Place                         Contents
============  ============================  ==================================================
Lane band     West edge, about 20 um wide   Lane pins, input registers, lane crossbar
Slot field    West and centre               Slot demultiplexers, slot writers, lock engines,
                                            each slot range near its macro
Macro rows    Against the north and south   Five macros per group, R0 in the north and MX in
              edges, between slot field     the south, pin edge facing west into its channel
              and read side
Centre band   Between the macro rows        West-to-east traffic on M2, M4 and M6, no macros
Read side     East, centre band             Reorder, lane monitors, descramblers, rate match
Output band   East edge                     Output stages, blk0 pins north, blk1 pins south
North pins    North edge, west of the       Ring, clocks, resets and scan, core_clk nearest
              macro row                     the centre
============  ============================  ==================================================

Lane data crosses the macro row twice, into the macros from the slot field and from the reads
through realignment and the reorder. The centre band is kept free of macros for that traffic.

The pin counts per edge are given below.

======  =====  ==================================================================
Edge    Pins   Ports
======  =====  ==================================================================
West    328    lane_data (lane n in the n-th eighth from the north), lane_valid
East    278    blk0_* in the north half, blk1_* in the south half
North   135    Ring ports (98), clocks, resets, scan_en, scan_in, scan_out
======  =====  ==================================================================

10.3 Clock tree and scan
------------------------

The core_clk tree starts at the north pin and is routed on M5 and M6. The macros' clock pins are
driven by their clock gates, which hang on the register tree. ring_clk reaches the ring node
only.

Sixteen scan chains of single-clock flip-flops (15 on core_clk, one on ring_clk) are stitched by
location after global placement. No chain ends on a synchronizer's first stage. LVT is the main
threshold, and SLVT is used only where repair needs it, up to 25% of cells.

11 Power grid
=============

The grid uses the M1 and M2 follow-pin rails, M5 vertical straps that also cross the macros to join
their horizontal M4 supply pins, and M6 horizontal and M7 vertical straps. The straps take at most
18% of the M6 and M7 tracks, against the specification's limit of 20%. Both layers have a 64 nm
track pitch. A track counts as taken when a 32 nm signal wire on it would come closer than the
72 nm wide-wire spacing to a strap. The tracks in the 96 nm gap between the VDD and VSS straps of
a pair count once. A pair that removes t tracks therefore needs a pitch of at least t / 0.18
tracks (0.356t um).

==========  ===========  =========  ====================
Layer       Width (um)   Pitch      Share of tracks
==========  ===========  =========  ====================
M5          0.216        3.24 um    (not limited)
M6          0.416        6.40 um    17.2%
M7          0.544        7.68 um    17.5%
==========  ===========  =========  ====================

The table above gives the straps. Most of the static drop builds up where the current spreads out
from the bumps on M7 and M6, so those layers take most of their allowed share. 0.544 um is the
widest M7 wire, so M7 gets its metal from the pitch, which also puts two straps of each rail under
every bump pad. The M5 straps were widened from 0.120 to 0.216 um to carry the current down to the
rails and to the macros' M4 pins. They take about 21% of the M5 tracks, which have no limit, and
the block still routes with no overflow.

Supply is fed at M7 bump points on a 40 um grid, VDD and VSS alternating, and the same points are
the sign-off power sources. The bump grid is centred on the die, so at the final size it holds 6
by 5 bumps. A bump's pad is taken as 16 um square. It lands on every M7 strap of its rail that it
covers, along the pad's whole length, so each such strap gets a feed point every 2 um over 16 um.
The pad itself is not part of the block's GDS, which holds nothing above M7. The chip's bump
construction must give that contact. The static drop depends on it: with one point a bump on the
nearest strap of its rail, a solve on the same layout gave about 4% (integration notes,
section 5).

The static IR drop limit is 3% of 0.7 V, 21 mV per rail at TT. Sign-off adds the specification's
1.5 mW per macro to the macro's own Liberty power from the workload's activity. The Liberty charges
1.345 pJ on each edge of both clock pins (about 6 mW for a free-running macro). Each macro clock
pin is therefore gated to the access cycles of its port. IR figures rest on a typical-only macro
model and are estimates.

12 Verification plan
====================

12.1 Testbench runs
-------------------

The self-checking top-level testbench is written from the specification, independently of the
RTL, against a reference model. A run is selected with ``+test=NAME``. The runs are listed below.

=============  ==============================================================================
Run            Covers
=============  ==============================================================================
workload       Both groups at 100G with the straight lane map, 180 ns of lane skew, +100 and
               -100 ppm offsets and a marker interval of 4096. The faster group fills its gaps
               with identical ordered sets alone. Throughput, latency and the activity for power.
               The latency at the set point across every idle deleted and inserted
permuted       100G with a permuted crossbar and PCS lane map and lane valid phases offset
               between lanes, so that slots of one bank complete words in the same cycle. False
               markers that must not confirm a marker lock
forty_hundred  Group 0 first at 100G with one PCS lane number missing (every slot locks, the port
               stays down), then at 40G. Group 1 at 100G with a rotated PCS lane map. Latency
               over several marker rounds
quad           Four ports at +100 and -100 ppm, 25G and 10G, one port without signal. The others
               lossless with constant latency. Both groups take the same lanes and settings and
               must give the same outputs and counters in every cycle
bip_markers    BIP errors on chosen lanes with exact counts. Four corrupted markers on one lane,
               loss and regain of that lane alone
resets         Core reset alone and ring reset alone, in mid-traffic and mid-access, after odd
               and even access counts, and an access in the first cycle after each reset ends.
               A write during a core reset gets an error reply and is not executed
ready          Ready low within the interface's limits (lossless, latency measured through the
               stalls) and 16 stalls beyond them (error block, counter, pacer restart each)
reconfigure    Group 0 moved across 100G, 40G and quad while group 1 carries 100G without loss.
               Latency within each lock
line_errors    Invalid sync headers, loss and regain of block lock, deskew overflow and a
               crossbar change. BIP counts after re-alignment
skew_drift     Skew changed by 4 ns after lock, latency within the limit against the
               last-arriving lane
mixed_idles    Both groups in quad mode, ports 0 and 1 at 10G and ports 2 and 3 at 25G, the even
               ports 200 ppm faster than core_clk and the odd ports 200 ppm slower. Group 0
               carries 68-byte frames with 12-character gaps, every start in character 4, so
               that no block is wholly idle. Group 1 carries frames of 64 to 72 bytes in turn
               with the gaps of the deficit idle count, so that the terminate takes every
               position. Over 50,000 cycles every port is paced within 0.5% of its rate with
               no overflow and no loss, and makes the groups of four that 200 ppm needs, less
               at most six (a bound at 25G only, because 10G needs about three in the window).
               Then a stall of 60 cycles overflows the ports of group 0, and each must resume
               at a block that holds a start. Group 0 then carries Local and Remote Fault
               alone, and group 1 frames whose gaps hold damaged idle blocks. Then every port
               carries short frames with the terminate in each of the eight positions, those
               in characters 4 to 7 alternating with those in 0 to 3, directly followed by an
               ordered set (type 0x4B, 0x55 or 0x66) or by a start in character 0. No character
               may be lost, IDLES_INSERTED less IDLES_DELETED must grow by the net of the
               edits seen at the output, in which a whole idle block is one edit, and each
               group must hold a terminate of each of characters 4 to 7 half a block out of
               step before such a block. Last, every frame after the first starts with a block
               without a Clause 49 form (sync header 11 or 00, or type 0x00) directly after a
               type 0x2D or 0x55 block, whose sets differ from every earlier set. A set held
               half a block out of step must leave completed with four idles ahead of the
               damaged block, which is one insertion, the counters must match the edits seen
               as before, SH_ERRORS must grow by the invalid headers sent, and each group must
               complete a held set for both set blocks with both kinds of damage
slips          One lane of each group outside the lane word pattern (interface, section 3.2):
               group 0 at 100G and group 1 at 40G, then both in quad mode with a 25G and a 10G
               port in bursts, port 3 of group 1 among them. Blocks intact and in order,
               latency back to its value once the bursts end, early blocks lost only in a
               counted queue overflow, and each LATENCY_SLIPS equal to the model's count
=============  ==============================================================================

Every run reads all eight LATENCY_SLIPS counters at its end and compares each with the expected
count, which is 0 in every run other than slips. The lanes of the runs inside the pattern are
driven at its edge: each word comes in the first cycle that both spans of interface section 3.1
allow, with words held back a cycle at times, and a monitor checks every word of every run
against the pattern. Two runs hold a lane outside it by design, port 3 of run quad at +3,000 ppm
and the lane of line_errors that runs 10% slow and then 10% fast, and both read 0. The reorder's assertion of D stays on in every run, and is turned off only
for the bursts of run slips.

Assertions in the deskew RAM wrapper and the bank check that no macro port gets two accesses in
one cycle and that no address is read and written in one cycle.

At 100G and 40G the checker compares whole blocks with the expected stream. Single-lane ports are
compared character by character, because their blocks are re-encoded when the port is half a
block out of step (section 8.1). Every character other than an idle must arrive in order, starts
and terminates included, and the idles of each gap may change only by a multiple of four. An idle
block and the second of two equal ordered sets may be deleted. The reference model holds the
same character streams, encoder, alignment stage and check, and its self-check shows that the
check refuses a gap changed by two idles and a changed data byte.

12.2 Latency and throughput
---------------------------

Latency is measured as section 2.2 defines it, on the blocks of the last-arriving lane of each
port after lock. Every run that measures latency prints the figures below, and fails if the
latency at the set point exceeds 36 cycles or varies within a lock. A run that reconfigures a port
or relocks compares only blocks of one lock.

===================================  ==============================================================
Figure                               Value
===================================  ==============================================================
``latency_cycles``                   Largest latency at the set point
``latency_spread_cycles``            Largest spread of the latency at the set point within one
                                     lock, over the locks of the run
``queue_deviation_min_cycles``       Smallest queue deviation
``queue_deviation_max_cycles``       Largest queue deviation
``raw_latency_min_cycles``           Smallest latency as measured
``raw_latency_max_cycles``           Largest latency as measured
===================================  ==============================================================

The testbench sees only the ports, so it takes each block's queue entry from section 2.2: the
lane word that completes the block's round, plus 12 + floor(k/2) cycles, and 3 more for a
single-lane port. A variation before the queue cannot be seen at the ports, because the paced
queue takes it up. The queue-entry check of section 12.3 therefore compares every block's entry
at the verification observation point with section 2.2 in the same runs. In run l3 every block
entered in its cycle in every mode.

The workload checks that the latency at the set point is the same for the first block after each
idle deleted in group 0 and each idle inserted in group 1 as for the block before it. The figures
of run l3 are given below, in cycles.

=============  ===============  ======  ===============  ===============
Run            Set point, max   Spread  Queue deviation  As measured
=============  ===============  ======  ===============  ===============
workload       25               0       -2 to 2          20 to 26
permuted       28               0       -1 to 1          21 to 29
forty_hundred  19               0       -2 to 4          17 to 23
quad           27               0       -4 to 11         17 to 38
ready          23               0       -1 to 4          16 to 27
reconfigure    27               0       -7 to 3          19 to 28
skew_drift     25               0       -2 to 1          17 to 26
mixed_idles    27               0       -8 to 10         17 to 37
=============  ===============  ======  ===============  ===============

The spread of 0 rests on the queue entry that the testbench takes from section 2.2, and the
queue-entry check finds every block at that entry in every mode (run l3). The quad figures include
the 3 cycles of the arbitration wait and hold. As measured they reach 38 cycles, because the
queue's deviation from its set point reaches 11 cycles in quad mode, while the latency at the set
point stays within 36.

A block that half-block alignment re-encodes from two received blocks (section 8.1) counts from the
later of the two.

The workload also prints ``FIGURE blocks_per_cycle X`` for the smaller of the two groups, counted
over one whole marker period from the first marker gap after lock. The paced rate 1.4205 (1 - 1/M)
reaches 1.42 only for M of 3,125 or more (12500 (M - 1) / M >= 12496). The workload uses 4,096
and gives 1.4201. The other runs use 128, the register's minimum, which section 5 allows with the
full 180 ns of skew.

12.3 Project scripts
--------------------

The sign-off command checks the testbench on RTL and netlists, equivalence, crossings, timing,
electrical rules, the layout and IR drop. The project's own scripts cover the rest:

* a scan shift simulation through all chains,
* a short four-state simulation in which no control output is unknown after reset,
* the ring crossing's unit bench, which runs the node and the register file at twelve ring_clk
  periods from 0.93 to 201 ns against the 909 ps core_clk,
* a clock-gate check, also run in CI, which repeats the resets and reconfigure runs of the
  testbench with a watch bound into every clock-gate cell. It requires each test enable to be low
  while scan_en is 0, every gate of a group in mode off to stay closed, and every lock-engine gate
  to stay closed while all ports of the mode are up and lossless,
* the floorplan check of utilization, outline ratio, keep-outs, channel widths, pin sides, macro
  orientation, chains and routing layers, which also runs in CI on the placed design,
* the SLVT share, the M6 and M7 strap share, and the GDS layers (no shape on M8, M9, V7 or V8),
* the queue-entry check, which binds a comparison into the testbench at the entries that become
  present in each rate-match queue and compares the queue entry of every block of the runs that
  measure latency with section 2.2, exactly in every mode. It also counts the late entries of each
  port by the rules of section 2.4 and compares each LATENCY_SLIPS[p] with that count at the end
  of every run.

The block is flat and needs no timing across a hierarchy.
