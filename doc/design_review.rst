=========================
Waveney-PCS design review
=========================

The plan was reviewed before design work by working concrete cases through it, and the plan was
then changed as stated below. The changed plan was reviewed again in the same way, and so were the
later changes of the power grid (section 3), of the ring crossing's resets (section 4) and of ECO 1
(section 5), and the faults found in release 1.2 (section 6). No requirement was eased. Run names
refer to the testbench runs of the specification, section 12.

1 Plan review
=============

The findings of the first review are listed below with their fixes and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 100G, last-arriving lane is logical lane 19, queue at its set point. A pause of one round
       of the read side before each marker round delays every block read between the pause and
       the marker by 14 cycles, giving 40 cycles against the limit of 36, and latency steps once
       per marker period.
     - High
     - The marker round is read through the lane monitor at its place and leaves as a gap of one
       round of block slots. Each port's output is paced at its nominal rate on core_clk.
     - workload, forty_hundred
   * - R2
     - 100G with the straight lane map. Four slots of one macro complete a word on the same input
       word (four writes on one write port), and reads in lane order need two words per cycle
       from one read port. A round takes 15 to 20 cycles against 14.08 of arrival, and the banks
       overflow within microseconds.
     - High
     - Writes pass through one-word hold registers in a fixed four-cycle rotation (see R11).
       Reads fill per-slot staging windows in a fixed rotation, and the reorder selects only
       from the windows.
     - workload, permuted, with an assertion of one access per macro port per cycle
   * - R3
     - With the marker round skipped at the read side, no marker reaches the lane monitor. BIP3
       cannot be compared, and a monitor that follows Clause 82 drops marker lock after four
       marker periods.
     - High
     - The marker round is read through the lane monitor, checked and then removed.
     - bip_markers
   * - R4
     - Quad mode, port 0 at +100 ppm and port 3 at -100 ppm, served one block per port in turn.
       Every port runs at the slowest rate, port 0 gains a block every 12.8 us and overflows, and
       a port without signal stops the other three.
     - High
     - Each port is served on its own with at most one cycle of arbitration, and has its own
       rate-match queue, descrambler history and monitor state.
     - quad
   * - R5
     - After an odd number of accesses, a core reset clears the core's toggle while the ring's
       request toggle stays at 1, so the last access runs again. A ring reset alone runs a
       phantom access with reset-value address and data. A write arriving just before the node
       sees a core reset gets an error reply but is executed afterwards.
     - High
     - The core acknowledges every request that it sees in reset with an error and never
       executes it later. The request toggle keeps its value through a ring reset alone (see
       R15). The first word taken after a ring reset is specified.
     - resets
   * - R6
     - ready held low for 6 to 10 cycles at 100G overflows the 16-block queue in mid-frame, and
       the cut is not marked.
     - Medium
     - ready may stay low for at most 3 cycles at 100G, 4 at 40G and 2 in quad mode, the limits
       that the 16 entries hold with the round burst, and an overflow discards up to the next start block, puts an error block at the cut,
       counts the event and restarts the pacer.
     - ready
   * - R7
     - Moving group 0 from 100G to quad mode while group 1 runs needs the core reset, which also
       drops group 1. Units behind a clock gate that is closed during reset keep their power-up
       state.
     - Medium
     - A write to a group's CTRL or XBAR restarts that group alone, and every clock gate is
       forced open during reset.
     - reconfigure, and the four-state reset simulation
   * - R8
     - The flip-flops alone (about 12,300 at 0.36 um2) take 64% of the planned 7,000 um2 of
       cells, and 40 lock engines come to 30,000 to 37,000 cells, so the total at 40 engines is
       65,000 to 75,000 cells.
     - Medium
     - LOCK_ENGINES is set from the first synthesis to come nearest 50,000 cells, and the
       outline is derived from the measured area.
     - first synthesis (runs/)
   * - R9
     - Five macros of 8.36 um with 6 um channels need 72 to 75 um, against 64 um planned at a
       core width of 160 um. Widening the core then breaks either the 1.3 ratio or 46%
       utilization.
     - Medium
     - The row span is derived from macro, channel and halo sizes and the outline from the
       measured area. Neighbouring macros are paired across a shared channel if the width is
       short.
     - floorplan check
   * - R10
     - The macro's Liberty charges 1.345 pJ on every edge of both clock pins, so a free-running
       macro draws about 6 mW against the 1.5 mW of the specification, and sign-off adds the
       1.5 mW to the Liberty figure.
     - Medium
     - Each macro clock pin is gated to its own access cycles, and IR figures are marked as
       estimates resting on a typical-only macro model.
     - Sign-off power and IR with the workload's activity

2 Review of the changed plan
============================

The cases found in the changed plan are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R11
     - 100G. Two slots of one macro are fed from different physical lanes whose lane_valid phases
       are independent. Staggered word starts do not keep their words apart, both complete in
       the same cycle, and one word is lost.
     - High
     - Each slot writer has a one-word hold register, and the bank writes the holds in a fixed
       four-cycle rotation. The bypass also reads the hold register.
     - permuted, with valid phases offset between lanes
   * - R12
     - A read point fixed at lock leaves no margin for skew that changes later, and Clause 82
       allows 4 ns of skew variation. A lane that falls behind is read before its block has
       arrived.
     - High
     - The round sequencer starts a round only when every lane's block of that round is
       available. The read follows the slowest lane, and latency stays constant against it.
     - skew_drift
   * - R13
     - The transmit PCS cannot place its own markers in the received marker gap, because the
       gap spacing varies by the idles inserted or deleted.
     - Medium
     - None in this block. The interface specification states that the gap follows the received
       markers, and that the transmit PCS inserts its markers by its own count with its own
       buffer.
     - None in this block (interface rule)
   * - R14
     - Legal streams without whole idle blocks, such as 10GBASE-R with 12-byte gaps that start
       inside a block, or continuous Remote Fault, overflow the rate-match queue when the line
       is faster than the core reference.
     - High
     - Partly fixed. The second of two identical consecutive ordered-set blocks is deleted,
       which covers continuous Remote Fault. Deletion of idle characters inside mixed blocks
       follows in section 4 (R23).
     - workload (gaps of identical ordered sets only), and mixed_idles for the rest (R23)
   * - R15
     - A reset of one domain alone creates or loses an access. A ring reset that returns the
       request toggle to 0 creates an access, and a short core reset pulse that the ring never
       sees leaves the node waiting for a reply.
     - High
     - The request toggle keeps its value through a ring reset alone. The core reset is
       extended by 64 core cycles and its level is synchronized into the ring domain.
     - resets
   * - R16
     - At 100G the queue cannot recover between permitted ready stalls, because the pacer never
       sends faster than the nominal rate, so a run of permitted stalls overflows it.
     - Medium
     - Slots missed while ready is low are owed and repaid at up to two blocks per cycle. The
       interface states the minimum high time of 3n cycles after an n-cycle stall.
     - ready

3 Review of the power-grid change
=================================

Sign-off run v5 failed the static drop (5.07%), and the power grid and its feed model were
changed (specification, section 11). The changed grid was reviewed in the same way, from the
requirements and the specification alone. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R17
     - Counting 11 or 12 tracks for each 0.544 um M7 strap and 9 or 10 for each 0.416 um M6
       strap, a pair takes 18.3 to 20% of the tracks, over the 18% target, and one extra pair at
       a core edge breaks the 20% limit.
     - High
     - None needed in the built grid. The two straps of a pair share the tracks of their 96 nm
       gap, so a pair takes 21 or 22 tracks, and the project's share check counts 17.2% on M6
       and 17.5% on M7 over the whole layer. The counting rule is now stated in the
       specification.
     - check-shares, run v6
   * - R18
     - The requirements give bump feed points, and the block's GDS holds no pad. Fed at one point
       a bump, the drop under the macro rows is estimated at about 30 mV, over the 21 mV limit.
     - High
     - Kept, and stated as a condition on the chip: each bump's pad must contact the M7 straps of
       its rail over 16 um. The integration notes give the drop under other feed models (about
       4.1% at one point a bump). No grid that meets 3% with one point a bump was found in this
       work.
     - IR of run v6; solves in the integration notes, section 5
   * - R19
     - The 7.68 um M7 pitch does not divide the 40 um bump pitch, and each column holds bumps of
       both rails, so a VSS bump can lie 2.24 um from the nearest VSS strap.
     - Medium
     - Tried and not taken. An M7 pitch of 8.00 um puts every bump within 0.6 um of a strap of
       its rail, but a scratch solve of that layout gave the same drop as the built grid, 1.73%
       and 2.20% with pads and 3.98% and 4.14% with one point a bump. Alignment alone does not
       remove the dependence on the pad (R18).
     - Run i1-e
   * - R20
     - No fixed via rule of the technology LEF fits a 0.416 um M6 strap crossing a 0.216 um M5
       strap, where all macro current passes.
     - Medium
     - None needed. The grid stage generates a via array at each crossing. The sign-off grid check
       finds each supply net in one piece, and its static solve passes current through every
       M5 to M6 crossing.
     - grid, ir and drc of run v6
   * - R21
     - The requirements set the static drop at 1.5 mW per deskew macro, and sign-off adds 1.5 mW
       to each macro's Liberty power (2.7 mW in the workload).
     - Low
     - Kept as margin. The locked limits add the 1.5 mW to the Liberty figure (finding R10 of
       the plan), so the drop is judged at the larger power.
     - IR of run v6
   * - R22
     - The specification called the M5 straps wider, though they are the narrowest of the three
       layers, and did not state their cost in M5 tracks.
     - Low
     - The specification now says that they were widened from 0.120 um and take about 21% of the
       M5 tracks.
     - Specification, section 11

4 Review of the closure changes
===============================

The changes made after run v6 to reach constant latency, idle deletion inside mixed blocks, a ring
crossing that holds at any clock ratio and a fixed outline were reviewed in the same way.
Finding R14 was left partly open, and the change that closes it, the half-block alignment stage of
the specification, section 8.1, was worked through findings R31 to R34. The
latency of the last-arriving lane moved by up to 6 cycles in run v6. Its cause was measured in run
l1, and the set point and the latency at it were defined in the specification (sections 2.2, 8
and 12.2). The ring crossing's unit bench, run at ring_clk periods from just above the core_clk
period to 201 ns, failed on the crossing of finding R15, and the crossing was changed to a reset
handshake in each direction (specification, section 9.2). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R23
     - Latency of the last-arriving lane moved by 3 cycles in the workload and by up to 6 in
       forty_hundred and quad (run v6). The stages before the queue were constant in every run
       at 100G and 40G (run l1). The whole movement came from the rate-match queue: each round's
       arrival phase against the pacer, one slot for each idle inserted or deleted, and the slots
       owed after a stall. The specification gave the set point as a band, so no latency at the
       set point was defined.
     - High
     - The set point is one level in quarter slots. A block's queue entry, its wait at the set
       point and its queue deviation are defined, and the latency at the set point is its latency
       less that deviation. The bench reports it with its spread within each lock, fails any
       spread, and reports the deviation and the latency as measured.
     - All runs that measure latency, spread 0 (run l1). The workload compares the latency at
       the set point across 20 deletions and 21 insertions
   * - R24
     - Quad mode, three or four ports with traffic. A port's window moves in the cycle after it
       is served, so a port is served at most every second cycle, while two of its blocks can
       complete in consecutive cycles. A block that waited once for an output position delays
       the port's next block further. Blocks entered the queue up to 2 cycles late in quad and
       up to 3 in reconfigure (run l1), against at most one cycle of arbitration in section 5.
     - Medium
     - The wait is made up in the queue. The reorder hands each block's wait w out with it, and
       rate matching counts a single-lane block only 3 - w cycles after its write, so every
       block enters 15 cycles after its last lane word. The held blocks take at most two entries,
       so each single-lane queue grows from four entries to six (specification, section 8). An
       assertion in the reorder fails on a wait above 3. Making up the wait in four entries
       (run l2) overflowed at 200 ppm and with two-cycle stalls and was not taken.
     - Queue-entry check, every block in its cycle in the quad and reconfigure runs, and the
       back end's unit runs tquad, tstallquad_two and tstallquad_two_worst with every block held
       (run l3)
   * - R25
     - The paced queue takes up any variation before it, so the ports cannot show it, and the
       sign-off bench may not reach inside the design. A bench that took the queue entry from the
       specification would report a spread of 0 whatever the stages before the queue did.
     - Medium
     - A check of the project's own binds a comparison into the testbench outside sign-off,
       at the verification observation point (the entries that become present in each rate-match
       queue), and compares every block's entry with section 2.2 in the seven runs that measure
       latency.
     - Queue-entry check (runs l1 and l3). Every block matched in every mode in run l3
   * - R26
     - Section 5 spaced rounds at least 5 cycles apart at 40G, and a round can complete one lane
       word (4 cycles) after the one before, which would have started a round a cycle late. The
       RTL spaces them 4 cycles apart.
     - Low
     - The specification now gives 4 cycles, as built, and derives that the spacing never delays
       a round at 100G (13 cycles at least between completions) or at 40G.
     - forty_hundred, spread 0 at 40G (run l1)
   * - R27
     - The floorplan stage derived the outline from the netlist's area at 46%. Any RTL change
       after freeze therefore moved the outline, the macro rows and every pin. Adding 2,000 um2
       of cells, for example, would give a die of about 55,600 um2, over the 51,300 um2 of the
       outline frozen at RTL freeze.
     - Medium
     - The core size (4,642 sites by 743 rows) is a setting of the floorplan stage, with its
       derivation at freeze beside it. The floorplan checks hold the core to it and report the
       utilization that results.
     - check-shares (outline), floorplan check, sign-off goal die_area_um2
   * - R28
     - A phantom access for ring_clk periods above about 19 ns. The core reset was stretched by a
       fixed 64 core cycles (58 ns). A two-cycle core pulse inside a ring reset ended before the
       node saw it, and the node then cleared its request toggle while the core was running, which
       ran the last request again. A one-cycle core reset was never seen by the node above a 58 ns
       ring period.
     - High
     - The stretch is removed. Each domain holds its side of the crossing until the other has
       acknowledged through its synchronizer. The core answers every request that it sees while
       held with an error, and the node clears its toggle only after the core has acknowledged.
     - Ring unit bench at twelve periods from 0.93 to 201 ns (make check-ring): runs x0 (ten
       fail on the old crossing) and x1 (all pass); resets
   * - R29
     - The first request for the node after a ring reset was stated at edge k + 3. The handshake
       needs the core's acknowledgement and its release, so at the nominal clocks a request on
       edges k + 3 to k + 6 gets an error reply.
     - Medium
     - The interface bounds the first request taken after each reset for any ratio of the clock
       periods (k + 8 at the nominal clocks for a reset of four cycles or more), and the resets run
       presents its first access there.
     - Ring unit bench, run x1; resets
   * - R30
     - A core reset pulse while the core still acknowledges a ring reset that has just ended
       clears that acknowledgement early. If a second ring reset follows within the handshake's
       round trip, the node can take the core's renewed acknowledgement for the new reset and
       clear its toggle after the core has released its side, which runs the last request again
       after it was answered with an error. The clear of the acknowledgement at a core reset is
       what makes the handshake start from a known level at power-up.
     - Medium
     - The core clears ring_reset_ack in exactly the cycles in which core_in_reset is high, and
       the node starts a handshake only after it has seen both low on two consecutive edges. While
       it sees core_in_reset the node holds ring_in_reset low and keeps the reset pending, and the
       handshake runs after the core reset. No new crossing.
     - Ring unit bench, ring_reset_pair, 117 trials at each of twelve periods: 7 and 2 trials
       fail at 0.93 and 1.31 ns before, none after (run x2); resets
   * - R31
     - A 10GBASE-R port 200 ppm faster than core_clk carries 68-byte frames with 12-character
       gaps, every start in character 4. Its blocks are data, type 0x87 (terminate in character 0)
       and type 0x33 (start in character 4), with no whole idle block and no repeated ordered set,
       so nothing is deleted. The queue of 4 entries gains a block every 5,000 blocks and
       overflows after about 12,500 blocks (80 us).
     - High
     - Each single-lane port deletes or inserts four idle characters at a time and re-encodes
       its blocks half a block later until another group of four restores the step. The level
       counts the queued blocks only.
     - mixed_idles (group 0)
   * - R32
     - Out of step, deleting the one idle half between a terminate half and a start half puts
       them into one block (terminate in character 0, start in character 4), which no block type
       holds. A second half deleted after a terminate can meet a start that is not yet known.
     - Medium
     - The last idle half between a terminate and a start or ordered set is never deleted, and a
       second half is deleted only when the first is control or an ordered set. A pair that no
       type holds would leave as the error block, which the check refuses.
     - mixed_idles (group 1, terminate in every position), the reference model's self-check
   * - R33
     - After an overflow the queue discarded blocks up to the next type 0x78. A port whose starts
       all fall in character 4 never has one, so it would not resume.
     - Medium
     - The queue resumes at a block of type 0x78, 0x33 or 0x66.
     - mixed_idles (stall of 60 cycles on group 0)
   * - R34
     - A whole idle block is deleted wherever it stands, so a gap can shrink to a terminate
       followed by a start in the next block. A stream of type 0x55 blocks (continuous Local
       Fault) holds nothing that can be deleted.
     - Low
     - None for the gap, a limit stated in the specification, section 8.1. The fault stream is
       superseded by finding R45.
     - None
   * - R35
     - The four-state reset check of the final netlist of run v7 finds every one of the 30 clock
       gates with an unknown enable from the first core cycle after reset, while every output is
       known and the check of the RTL passes. It passed on the netlist of run v6, before the
       core reset path changed (the fixed 64-cycle extension removed, group resets following
       the synchronized reset).
     - High
     - A probe of the same simulation traced it to the ring crossing. After a joint reset the
       node's request toggle has no known level until the node's handshake clears it, but the
       core leaves its hold as soon as the node has acknowledged the core reset, which happens
       before the node's handshake has started. For some ring_clk cycles the core then takes any
       difference between the toggle and its acknowledge as a request, with the held request of
       an unknown address and data. In silicon that is an invented access after power-up; in the
       netlist it made capture_valid and every write strobe unknown, and through the group
       restart term every group reset and clock-gate enable. The RTL check missed it because a
       simulator's if statement takes an unknown condition as false. Fix: the node sends a
       registered ready level, low in its reset, while a reset waits for its handshake and
       through the handshake, and high one ring_clk cycle after its hold ends; it takes a
       request only while the level is high, and the core holds its side while it sees the level
       low (specification, section 9.2). The first request after a ring reset moves by one
       ring_clk edge (interface, section 5.3: k + 9 at the nominal clocks).
     - check-reset-netlist, run v7 (fails), run n1 (passes on the synthesized netlist of the
       fix) and run v9 (passes on the final netlist); ring unit bench, runs x3 and v9; resets
   * - R36
     - With the RTL after freeze, the routed layout kept only +1.0 ps of hold at FF on the flow's
       extraction (run m2), and sign-off reads FF hold about 3 ps below the flow.
     - Medium
     - The ECO stage repairs hold below 8 ps at both corners on the routed database as well as
       any miss (2,213 hold buffers in run m3).
     - Runs m3 and v7 (hold +9.9 ps at FF in sign-off)
   * - R37
     - At 10 lock engines the bench's eleven runs took 49.2 s together in the sign-off's bench
       check on an idle machine (run b7), against the 40 s budget of the verification plan.
       The workload keeps the marker interval of 4,096, and its ports came up at cycle 408,122
       of 525,504, because an engine of four slots needs seven marker periods there.
     - Low
     - LOCK_ENGINES is 20, two slots per engine at 100G (specification, section 4). Ports come
       up three marker periods after the first marker (cycle 177,374), acquisition at the reset
       marker interval halves, and the engines add about 12,800 cells.
     - Run b7 (36.8 s, every run passing with unchanged latency and throughput figures), run
       v11
   * - R38
     - Quad mode, formal runs of the banks and the reorder (runs q1 to q15). D = 3 is not a bound
       of the arbitration wait. The round-robin pointer moves past the last port granted, so a
       port that comes last on every block is served every third cycle, 1/3 block per cycle,
       while a 25.78125 Gb/s lane brings 0.355. With lanes at their nominal word rate and phases
       that hold one port behind two others, its count reaches 4 (run q5). A port also goes live
       while blocks stored during lock are complete but their window is not yet ready, and hands
       them out with a wait above D or counted short (runs q1 and q3). Either way a block can
       leave late and the latency after lock moves, which no testbench run has shown.
     - High
     - The two output positions go to the requesting ports with the oldest head blocks, ties in
       round-robin order, and each bank gives the reorder its complete-block flag, so that a
       port goes live only in a cycle in which it holds no complete block (specification,
       section 5). D stays 3 and is still not proven for every lane pattern: a lane that
       presents words in more consecutive cycles than the 25.78125 Gb/s rate allows can exceed
       it (runs q16 and q29).
     - Runs q1, q3 and q5 refute the bound on the earlier RTL. On the fix, runs q17 and q18 find
       no trace to step 39, q20 proves the oldest-first grant, random run q26 finds no wait
       above 2 in 20 seeds of one million cycles, and run v12 signs it off

5 Review of ECO 1
=================

Release 1.1 left the arbitration wait bound D = 3 unproven, and a lane whose words came faster
than its rate could exceed it. ECO 1 states the lane word pattern that the block needs, counts
every block that still enters its rate-match queue late, and is made on the routed database of
release 1.1. Finding R39 is the fault in the interface. Findings R40 to R44 came from a review of
the change's plan, before any of it was built. Each is listed below with its fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R39
     - The interface left each lane's valid pattern free. Run q16 found a quad port whose lane
       brought seven words in seven cycles (steps 11 to 17) waiting 5 cycles for its hand-out:
       it went live in step 13, lost that cycle to two ports with counts as large, was granted
       in steps 14 and 16, and its window was not ready in steps 18 to 20 while the burst backed
       up in the bank. The block then enters its rate-match queue late and the port's latency
       after lock moves, with nothing at the ports or registers to show it. The switch upstream
       time-stamps PTP frames, so a change of latency must be visible to software.
     - High
     - The interface, section 3.1, states the pattern of a SerDes receive FIFO read in every
       cycle in which it holds a word, as spans (finding R40). Outside it (section 3.2) blocks
       stay intact and in order, latency moves by the cycles that a block enters late, and
       LATENCY_SLIPS[p] (group offset 0x3C + p) counts every late block.
     - Formal runs q38 and q46 (no trace to steps 30 and 38 within the pattern), covers q41 and
       q42 (a counted slip outside it), random runs q49 and q51; run slips; data path unit run
       quad_burst (3,699 late blocks, each counted)
   * - R40
     - A pattern with one burst term for every span admits two 10G words in consecutive cycles.
       A 40G round then waits on the round spacing of 4 cycles and enters up to 3 cycles late
       inside the pattern, and at 100G a burst term of 2 slips a round by 1.
     - High
     - The pattern is stated as spans: word k + m comes at least ceil(m P) - 1 cycles after
       word k, with P the fastest word period. The specification, section 2.3, checks it
       against the round spacings of 11 and 4 cycles and against D.
     - The bench's lane generator drives every in-pattern lane at the first cycle that the
       spans allow, and a monitor checks every word; all in-pattern runs read 0 slips. The data
       path unit runs forty_burst and hundred_burst count 12,016 and 28,082 late blocks, each
       found late from its arrival time (run b17)
   * - R41
     - A rate term at 100 ppm puts the runs mixed_idles (+200 ppm) and skew_drift (+5,000 ppm
       for 880 cycles) outside the pattern.
     - Medium
     - The long-term span takes T at 200 ppm with S = 4.4 cycles of skew advance, and the short
       span takes P = T / 1.005, so that a skew change of 4 ns at 0.5% of the lane rate is a
       rate inside the pattern rather than a burst.
     - Runs mixed_idles and skew_drift stay inside the pattern (the bench's monitor) and read
       0 slips
   * - R42
     - The ECO replaces the ring read-data cones and resizes cells, so the frozen placement
       check fails on removed and moved cells, and the patch's flip-flops are plain flip-flops on
       no scan chain.
     - High
     - The ECO stage swaps every new flip-flop to a scan flip-flop and stitches it into a chain
       of its clock. The sign-off configuration lists the new flip-flops (added clock sinks),
       the removed cells and the resized and moved cells under the frozen table's exceptions,
       by name and with their reasons.
     - Frozen check of run v13; scan flush of the ECO's 16 chains
   * - R43
     - A test that expects 0 passes a counter tied to 0, and the reference model has no grant
       to count slips from.
     - High
     - The queue-entry check counts late entries at the specification's observation point and
       compares each LATENCY_SLIPS[p] with that count exactly at the end of every run. Run
       slips drives one lane of each group outside the pattern at 100G, 40G and in quad mode at
       25G and 10G. The register-file unit bench covers a clear with events in its cycle and
       saturation.
     - Queue-entry check (fails with the counter's event tied to 0, passes run slips with 5
       and 5 late entries), run slips, register-file unit bench; mutant 31, a late block on the
       second output position, survived until run slips made two quad ports late in one cycle
   * - R44
     - "Whatever the cause" needs a word time per block, which the RTL does not keep.
     - Medium
     - The specification, section 2.4, defines the counter by events that the hardware sees and
       argues that they are the only causes: a round start at 100G or 40G with all its data
       complete in the cycle before it, and a quad hand-out of a block complete more than w
       cycles before it, w being the wait that the block carries. A count by the head age
       alone was found to undercount outside the pattern, because the head counts follow the
       window rather than the fill, so the reorder keeps four cycles of fill flags. Catch-up
       rounds after alignment, rejoin, restart and mode change, and blocks drained before a
       quad port goes live, count nothing.
     - Exact comparison of the queue-entry check in every run; data path unit runs compare the
       count with late blocks found from arrival times in every cycle

6 Review of release 1.2
=======================

Release 1.2 lost a continuous fault stream from a fast link partner, the start of a frame after a
damaged gap block, and left data bits in the unused field of re-encoded terminate blocks, all in
the half-block stage of quad mode. Its lane monitor checked no lane while a port was down, and
SLOT_LANE had no reset value. The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R45
     - Quad mode, port 200 ppm fast, a continuous stream of type 0x55 blocks (Local Fault, O code
       0, data 00 00 01). Nothing in it is deletable, the queue gains a block in about 5,000
       cycles and overflows after about 40,000. The discard then waits for a start that a fault
       stream never holds, so the port delivers nothing and the fault is lost for as long as it
       lasts. The same holds at 10G and for Remote Fault.
     - High
     - The stage deletes an ordered-set half that repeats the one just before it, with the same
       step tracking as an idle half, and counts it in IDLES_DELETED (specification, section
       8.1).
     - mixed_idles (group 0 in Local and Remote Fault for 20,000 cycles, the fast 25G port must
       delete and count repeated sets), the reference model's self-check
   * - R46
     - Quad mode, half a block out of step. A gap holds an idle block whose two sync header bits
       were flipped on the line, so a data block. Its second half is held. (A) With a start in
       character 4 and a deletion due, the idle half before the start was deleted because only
       a held terminate protected it. (B) With a start in character 0 the held data half was
       paired with the start. Either way the start half left inside an error block and the frame
       lost its start.
     - High
     - The idle half before a start or ordered set is also kept after a held data, start or
       terminate half, and such a held half is dropped, with the port back in step, when the
       next block begins with a start or an ordered set (specification, section 8.1).
     - mixed_idles (group 1 on frames whose gaps hold damaged idle blocks before starts in
       characters 4 and 0 and before an ordered set, every start checked), the reference
       model's self-check with both cases
   * - R47
     - Quad mode, out of step, type 0xE1 with data 9b 23 ec f8 fc 49 followed by an idle block.
       The re-encoded type 0xAA carried 0x04, the upper bits of its last data byte, in its
       unused field. Types 0xD2 and 0xFF did the same.
     - Low
     - A terminate half keeps only its data bytes and control codes, so the unused field is 0
       in both directions of re-encoding.
     - Every quad run refuses a re-encoded terminate block with bits in its unused field;
       mixed_idles fails on the old stage
   * - R48
     - 100G or 40G, port up. Lane A takes 32 invalid headers and is dropped, and lane B takes 32
       invalid headers 40 rounds later while the port is down. B keeps block lock and SH_ERRORS
       reads 16. A BIP3 error in the first interval after alignment is not counted, because the
       reorder handed the monitor no block while the port was down or catching up, and the
       alignment marker never reached it.
     - Medium
     - The reorder gives the monitor every round consumed from alignment on, with a check valid
       beside the output valid, and the logical lanes whose slots are joined. The monitor keeps
       each lane's state while it is joined, so the alignment marker arms the BIP3 compare and
       only a rejoined lane's first marker is not compared.
     - Runs line_errors (lane 16 dropped while the port is down, SH_ERRORS 37 to 67) and
       bip_markers (BIP3 error in the first interval, and on lane 14 while lane 11 relocks);
       run b30
   * - R49
     - After power-up or a core reset, and in the unused slots of 40G, quad and off modes,
       SLOT_LANE[s] bits [4:0] read values from power-up or from an earlier lock, against the
       reset value 0.
     - Low
     - The register file reads the lane number as 0 without the slot's marker lock.
     - Runs resets (after power-up), forty_hundred and reconfigure (unused slots, mode off,
       after a core reset); run b31

7 Review of release 1.3
=======================

Release 1.3 dropped the end of an intact frame in the half-block stage of quad mode, where an
ordered set or a start followed the frame's terminate half a block out of step. The finding and
its fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R50
     - Quad mode, port 200 ppm fast or slow, half a block out of step. The port receives a data
       block, type 0xD2 with data a3 8e 0e ca 58, then type 0x4B (sequence ordered set 9c 00 00
       02). The held terminate half 58 /T/ /I/ /I/ was dropped before the ordered set, so the
       frame lost its last byte and its terminate. The same held for terminates in characters 4
       to 7 before types 0x4B, 0x55 and 0x66 and before a start in character 0 (type 0x78).
     - High
     - A held terminate half that meets a start, an ordered set or a block without the two-half
       form is completed with four idles and written to the queue ahead of that block, and the
       port is back in step. The insertion counts in IDLES_INSERTED. Only a held data or start
       half is still dropped there (specification, section 8.1).
     - mixed_idles (last phase: terminates in every position, each followed directly by type
       0x4B, 0x55, 0x66 or 0x78, counters against the edits seen), fails on release 1.3 (run
       b40); the reference model's self-check (64 cases and the line case)

8 Review of release 1.4
=======================

Release 1.4 still dropped a held half of intact stream content in the half-block stage of quad
mode, where a block without a Clause 49 form followed an ordered set half a block out of step. The
finding and its fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R51
     - Quad mode, port 200 ppm fast or slow, half a block out of step. After a frame the port
       receives idle blocks, then type 0x2D (four idles and /Q/ with data 1f bd 81), then a block
       with sync header 11 made from a type 0x33 start. The held half /Q/ 1f bd 81 was dropped
       before the damaged block, so the ordered set never left and four idles went uncounted. The
       same held for the second half of a type 0x55 block, for an idle half, and before a block of
       unknown type.
     - Medium
     - A held control or ordered-set half that meets a block without the two-half form is
       completed with four idles into a block of type 0x1E or 0x4B and written to the queue ahead
       of that block, as a held terminate half is, and the port is back in step. The insertion
       counts in IDLES_INSERTED. Only a held data or start half is still dropped there
       (specification, section 8.1).
     - mixed_idles (last phase: types 0x2D and 0x55 each followed by a block with an invalid
       sync header and by one with an unknown type, counters against the edits seen), fails on
       release 1.4 (run b47); the reference model's self-check (nine cases)
