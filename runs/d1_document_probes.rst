=========================================================
Run d1: probes behind the interface and specification
=========================================================

Nine statements of the interface specification and the specification were false of the design or
left a rule open: the pacer with an empty queue, the end of a marker gap, the lock engine's
give-up, the quad hand-out from a backlog, the ring_clk range, the order of more than two due
quad ports, the overflow cut, the valid delay after a core reset and the descrambling of blocks
with an invalid sync header. Each corrected figure was read from the RTL of 3db40af and, where a
run could show it, measured by the probes in ``runs/d1_probes``. No RTL, test or layout changed.

``d1_probes.sh`` binds ``document_probes.sv`` into a copy of the testbench with four extra runs
(``probe_runs.svh``) and runs them with eleven bench runs, and drives ``rate_match`` alone with
random quad traffic (``rate_match_stress_tb.sv``, four seeds of a million cycles). It takes the
two-state build command of the queue-entry check in the environment. The ring_clk range came from
``make check-ring`` on the same commit.

Probes
======

The pacer probe queues every granted slot with its cycle and pairs each block sent with the
oldest slot, so that a block's lateness is its send cycle less its slot's cycle. An owed slot is
marked with its cause. The other probes count the cycles from a quad hand-out to the port's next
request, follow the lock engine of slots 4 and 5, and count the rising core_clk edges from the
fall of core_rst_n to the edge at which both output stages see their reset.

The new runs are listed below.

=============  ====================================================================================
Run            Case
=============  ====================================================================================
probe_slow     Group 0 at 100G and group 1 at 40G, every lane 200 ppm slower than core_clk,
               25 marker periods of 128 after lock
probe_skew     Group 0 at 40G and group 1 at 100G at 0 ppm, the last-arriving lane slowed by 0.5%
               for 870 cycles and sped up again, three times
probe_backlog  Quad, 25G, one port with traffic in group 0 and two in group 1, the lane of port 0
               held for 221 cycles and then presenting its backlog one word a cycle, four times
probe_lock     100G, group lane 1 carrying random bits in group 0 and presenting no words in
               group 1, 90,000 cycles
=============  ====================================================================================

Results
=======

Some lines of the probes are given below.

::

    probe_slow: PROBE pacer g0 p0: empty-due repaid 7, restarts while up 0, down 1, overflow 0, gap ends 25 split 9
    probe_slow: PROBE pacer g1 p0: empty-due repaid 9, restarts while up 1, down 1, overflow 0, gap ends 58 split 0
    probe_skew: PROBE pacer g0 p0: empty-due repaid 6, restarts while up 2, down 1, overflow 0, gap ends 39 split 0
    probe_skew: PROBE pacer g1 p0: empty-due repaid 15, restarts while up 0, down 1, overflow 0, gap ends 15 split 6
    slips: PROBE pacer g0 p0 lateness by origin empty (ready high 30+ cycles): 2:1
    probe_backlog: PROBE handout g0 p0 hand-out to next request, next block complete, distance>=4 at hand-out+2: 2:1632 3:1532 5:102
    probe_lock: PROBE engine g0 slots 4-5: left slot 5 at cycle 58618 after 58113 cycles, 4096 blocks before block lock, 0 after, gave up or left
    probe_lock: PROBE engine g1 slots 4-5: state 1 on slot 5 at the end, cycle 91610, 90797 cycles on it, 0 blocks before block lock
    resets: PROBE reset: both groups' output stage in reset at rising edge 5 after core_rst_n fell, 2 times

The table below sets each statement as the documents gave it before against what the RTL and the
runs show, which the documents now state.

==================  ===============================  ============================================
Item                Before                           Design and runs
==================  ===============================  ============================================
Empty queue         Only at start-up or after an     Repaid (a block enters the queue in the
                    overflow                         slot's cycle) 37 times in probe_slow and
                                                     probe_skew, restarts at 40G 3 times, never
                                                     at 100G. Late blocks 1 cycle late, once 2
                                                     in slips and twice in the stress runs
Marker gap end      Exactly one round of slots       20 (4) slots. 15 of 40 gap ends at 100G in
                                                     the two probe runs ended in the first of two
                                                     slots, and that block left one cycle late
Lock give-up        3 x MARKER_INTERVAL blocks       4,096 blocks before block lock (58,113
                                                     cycles at 100G), then the good slot locked.
                                                     On a lane with no words the engine stayed on
                                                     its slot for all 90,797 cycles
Quad backlog        A request every cycle but the    Next request 2 and 3 cycles after alternate
                    one after a hand-out             hand-outs, 5 once in 32 blocks: mean 2.563
                                                     cycles, 0.390 blocks per cycle, both groups
Ring period         Any ratio                        0.93 to 201.1 ns pass in make check-ring
Quad order          Not stated                       Ports with a block arriving first, then
                                                     round-robin. 20,319 refused slots in the
                                                     bench runs and 106 in the stress runs, every
                                                     one repaid in the next cycle
Overflow cut        Up to the next start             A start leaves the cut only with room for
                                                     itself and the error block (RTL)
Valid after reset   0 while in reset                 0 from rising edge 5, 6 with the first
                                                     stage's late sampling
Invalid header      Passes unchanged                 Payload descrambled (RTL, and the expected
                                                     stream of bench run line_errors)
==================  ===============================  ============================================

Figures from the RTL
====================

The lock engine's search limit is SEARCH_BLOCKS (4,096) in ``lock_engine.sv``, counted on fresh
blocks only, and the marker wait is three wraps of the phase counter after block lock. The reset
path is the synchronizer's two stages, the fan-out register, the register file's reset register
and the group reset register, so the output stage sees reset at the fifth edge. The quad hand-out
schedule follows from ``deskew_bank.sv``: a word read in cycle t is delivered in t + 2 and marked
full in t + 3, a hand-out moves the window by one word, or by two when the block starts at bit 62
or 63 of a word, which happens in one block of 32 because each block moves the start by two bits.
The reply capture sits two ring_clk edges after the acknowledge's first synchronizer stage in
``ring_node.sv``, against the 909 ps bound of the crossing in the functional constraints.

What was not checked
====================

* The order of more than two due quad ports rests on the runs and on the arbitration's own rule
  that a port waits at most one cycle behind the other three. No proof covers it. By reasoning,
  two ports whose queues both ran empty in the cycle before, each with a block arriving, could
  take both positions two cycles running and hold a third port's owed slot for a second cycle.
  The runs never reached that case.
* The marker wait of 3 x MARKER_INTERVAL after block lock was read from the RTL and not run.
* A two-state run cannot show the synchronizer's late sampling, so the sixth edge is derived.
* No ring_clk period below 0.93 ns was run. The limit of two ring_clk periods above 909 ps is
  derived from the constraints.
* One gap in eight was the expected share of gap ends in the first of two slots. The probe runs
  gave 9 of 25 and 6 of 15 at 100G. The share is not in the documents.
* Run probe_backlog fails the bench's LATENCY_SLIPS check (3,321 late blocks against 0 expected),
  because its lane leaves the pattern by design. Only its probe lines are used.
* The probes measure and do not judge, so no bad input was run against them. ``d1_probes.sh``
  fails only when a run prints no probe line.
