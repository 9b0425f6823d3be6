===============================================================
Runs q38 to q52: quad wait under the lane word spans
===============================================================

Release 1.2 replaces the free lane valid pattern of the interface specification (section 3.1)
by word spans. Word k + m of a lane comes at least ceil(m P) - 1 cycles after word k, and at
least ceil(m T - S) - 1 cycles after it, with P = 1.697 and T = 1.706 cycles at
25.78125 Gb/s, P = 4.244 and T = 4.265 at 10.3125 Gb/s, and S = 4.4 cycles. The same release
counts every block that enters its rate-match queue late in LATENCY_SLIPS. In quad mode that is
a hand-out that comes more than its wait w after the block was complete, where
w = min(head_age, D) and D = QUAD_WAIT_MAX = 3.

Runs q38 to q52 check the quad wait against that pattern. The RTL is the patched copy of the
ECO at its RTL commit 98cbd6c. The harness is that of commits 0549680, 6f65d48 and b82c070,
and ``make check-quad-wait`` runs its default tasks.

1 Harness
=========

The harness of runs q1 to q37 is kept: banks 0 to 3 and the reorder of one group in quad mode,
free lock reports and drops, open clock gates. It now reads the RTL from the folder given by
``QUAD_WAIT_RTL``, by default the patched copy, and connects the new bank outputs
(``complete_before``, ``third_complete``) and the reorder's late-block count ``slip``.

Each lane is held to the spans by ``formal/lane_spans.sv``. One register per span keeps the
earliest time at which the lane's next word may come, in thousandths of a cycle and relative to
the current cycle. Each word moves it one period later, it never falls further behind the
current cycle than the slack of its span, and a word is legal once that time has come. This
holds for every pair of words exactly when it holds for each word against the latest bound, so
the register gives the spans for every k and m. Task group ``formal/lane_spans.sby`` (run q48)
compares the register with the spans of every pair of words for 24 cycles, at both rates and for
both spans, and fails on a span one cycle narrower.

The properties of each task are given below.

=============  ========================================================================
Property       Checked in
=============  ========================================================================
Wait bound     At each grant, head_age and the reference wait (from the fill, as in
               runs q1 to q37) at most D, on every block from reset
Counted slips  The reorder's ``slip`` of every port is 0 in every cycle
Slip cover     A cycle with ``slip`` above 0 once a lane has left the stated spans
Strengthening  Every cycle of a live port: head_age and reference wait at most D, and
               at most two complete blocks (task q47 only)
=============  ========================================================================

Tasks outside the pattern widen the first span to ceil(m P) - B with a burst term B of 2 or 3,
or leave the pattern free. Their lanes are still checked against the stated spans, so that a
cover is only reached by a lane that has left them.

2 Results
=========

The results are given below. Four lanes are at 25.78125 Gb/s unless the table says otherwise,
which admits every mix of rates, because each 10.3125 Gb/s lane meets the spans of a
25.78125 Gb/s lane. A step is one core cycle from the start of reset. Times are the wall time of
each task on one thread.

=====  ======  ===========================  ======  =====================================  ========
Run    Task    Lanes                        Engine  Result                                 Time
=====  ======  ===========================  ======  =====================================  ========
q38    q38     Spans                        BMC     No trace to step 30                    469 s
q41    q41     Spans, burst term 3          Cover   Slip counted at step 23                91 s
q42    q42     Free                         Cover   Slip counted at step 23                106 s
q43    q43     Spans, burst term 3          BMC     Refuted at step 21 (bad input)         52 s
q44    q44     Spans, D = 2                 BMC     No trace to step 30                    367 s
q45    q45     Spans, burst term 2          BMC     No trace to step 30                    1,081 s
q46    q46     Spans                        BMC     No trace to step 38, stopped           2,586 s
q48    spans   One lane, each span alone    BMC     Register equals the spans to step 24   3 min
=====  ======  ===========================  ======  =====================================  ========

Run q46 is q38 to a depth of 40. It was stopped after step 38 when the shell that had started it
ended, and its time is the solver's. Every bounded result above holds to the step given and no
further. Runs q38, q41 and q42 are the default tasks of ``make check-quad-wait``.

Run q43 is the check seen to fail on a bad input: the first span widened by two words (burst
term 3), so that a lane may bring five words in five cycles. Port 0 receives five words in steps
0 to 4 and five in steps 11 to 15. It goes live in step 13 and loses there to ports 2 and 3, is
granted in steps 14 and 16, and then holds a complete block but makes no request in steps 17 to
20 while its window refills. Its head count reaches 5 at its grant in step 21, with the
reference wait also above D. This is the cause of runs q16 and q29 on the free pattern. The
widening by one word (q45) and D lowered to 2 (q44) were tried first as bad inputs and found no
trace to step 30. To that depth the wait therefore keeps a margin of one word of burst and one
cycle of D. The trace is given below, one character per step, with steps 0 and 1 in reset.

::

   step      0         1         2
             0123456789012345678901
   lane 0    1111100000011111001000
   lane 1    0111000000111000110000
   lane 2    0011100000010100111010
   lane 3    1111000000110111001110
   grant 0   0000000000000010100001

3 Proof of D
============

An unbounded proof of D under the spans was tried three times, each with ABC's property
directed reachability (pdr) and a time-out of 60 minutes on one thread.

=====  ====================================================================  ===================
Run    Task                                                                  Result
=====  ====================================================================  ===================
q39    q39p0: port 0 at 10.3125 Gb/s, the other three banks cut, so that     Undecided, time-out
       their flags are free in every cycle
q40    q40: four lanes at 25.78125 Gb/s, every block                         Undecided, time-out
q47    q47: as q40, with the strengthening assertions of section 1           Undecided, time-out
=====  ====================================================================  ===================

Each attempt reached frame 14 of the engine and ran out of time with tens of thousands of
clauses in its frames and no inductive invariant. D = 3 is therefore not proven for the spans,
and none of the three tasks is a default task of the check. The evidence for D is the bounded
run q46, which found no trace on any block from reset to step 38, and the random runs of
section 4, which are samples and cover no phase exhaustively.

Attempt q39 asks the least: a 10.3125 Gb/s lane, whose words are at least four cycles apart, on
a port whose rivals have free flags. The one-port tasks q6 and q12 of the earlier records, under
one word in two cycles, did not close either, so the state of the bank (13-bit write count and
read pointer, window flags and the macro read pipeline) rather than the lane pattern seems to
keep the engine from an invariant. The strengthening assertions of q47 held in every random run
(variant helpers of section 4), but they bound only the reorder's side and leave the bank's
internal relations for the engine to find. A proof will likely need invariants of the bank's
window state against its fill, or a bank abstraction proven against the RTL, neither of which
was tried.

The first 30 minutes of a first start of q39, q40 and q47 were lost when the shell that ran them
ended, and these are not counted. Tasks q39p1 to q39p3 were not run.

4 Random runs
=============

``formal/run_quad_wait_spans.sh`` drives the harness for long runs at the edge of the spans. A
lane presents a word in every cycle in which both spans allow one, and pauses for 1 to 16
cycles with odds of 1 in 2 to 1 in 4,096 drawn per lane and seed. Each pause therefore ends in
the longest burst that the spans allow, and lanes that pause rarely run at the long-term rate
T. Lock reports come at random and a drop about every 50,000 cycles. Every block from reset is
checked against D, the reference wait and the counted slips.

=====  ===========================  =====  ==========  ======  =============================  ======
Run    Variant                      Seeds  Cycles      Result  Grants by wait 0, 1, 2, above  Slips
=====  ===========================  =====  ==========  ======  =============================  ======
q49    25.78125 Gb/s                20     1,000,000   Pass    17,948,719, 4,130,438,         0
                                                               134,189, 0
       10.3125 Gb/s                 20     1,000,000   Pass    9,090,370, 117,989, 0, 0       0
       Two of each                  20     1,000,000   Pass    14,026,768, 1,733,498,         0
                                                               20,184, 0
       Counts compared              20     1,000,000   Pass    as 25.78125 Gb/s               0
       Strengthening (q47)          20     1,000,000   Pass    as 25.78125 Gb/s               0
q50    Burst term 2                 8      200,000     Pass    no wait above 2                0
       Burst term 3 (bad input)     8      200,000     Fail    8 of 8 runs stopped            
=====  ===========================  =====  ==========  ======  =============================  ======

No grant of q49 waited more than 2 cycles (1 at 10.3125 Gb/s), the reorder's count equalled the
reference wait at every grant, and no slip was counted. Run q49 took 676 s on one thread,
builds included.

Run q50 is the bad input of the random runs. With the first span widened by two words every
seed failed, between cycles 382 and 124,440: seven on the counted-slip assertion, whose count
is exact, and one on the head count at its grant. The reorder's head count is below the true
wait in the first seven, as the late-block logic of the RTL expects outside the pattern. With
the span widened by one word every seed passed, as q45 did to step 30. Run q50 took 69 s.

Run q51 repeats run q26 on the patched RTL: ``tb/unit/quad_wait_random_run.sh`` with 20 seeds of
one million cycles in each of its three builds, from a scratch copy of the script whose source
list takes the patched RTL and adds ``formal/lane_spans.sv``. Its lanes follow the two-clock FIFO
pattern at a mean rate drawn per seed, with the counted slips now also held at 0. The script has
no option for the spans, so its burst extremes are those of the FIFO model. The figures are
given below.

=========  ================  ======  ============  ===========  ==========  ===  ======
Build      Rate (words per   Locks   Wait 0        Wait 1       Wait 2      3    Slips
           cycle)
=========  ================  ======  ============  ===========  ==========  ===  ======
Bound      74/128 to 75/128  1,710   21,708,786    6,176,526    277,906     0    0
Counts     74/128 to 75/128  1,710   21,708,786    6,176,526    277,906     0    0
Wide       0 to 76/128       1,712   14,370,198    852,642      8,115       0    0
=========  ================  ======  ============  ===========  ==========  ===  ======

Every figure equals that of run q26, as the quad grant and the banks are unchanged by the patch.
Lanes of the wide build faster than 1/T (above 75.03/128) lie outside the second span, which
bounds the average rate, and still count no slip. Run q51 took 432 s on one thread.

5 Time of the check
===================

Run q52 is ``make check-quad-wait QUAD_WAIT_RTL=...`` on the RTL of commit 98cbd6c with four
jobs, which runs its three default tasks side by side, one thread each. It passed, printing the
lines below, in 602 s of wall time. The same three tasks took 470 s when first run, so the check
takes 8 to 10 minutes on four cores, nearly all of it in the bounded task q38. It is not part of
CI.

::

   quad wait: ok   q38 no trace to step 30, bounded, not a proof (601 s)
   quad wait: ok   q41 slip reached at step 23 (121 s)
   quad wait: ok   q42 slip reached at step 23 (126 s)
   QUAD WAIT CHECK PASS

6 Open items
============

The items below are open.

* D = 3 is not proven under the spans. The three proofs (q39, q40, q47) ended undecided at
  their time-out, and q39p1 to q39p3 were not run. The evidence is bounded: every block from
  reset to step 38 (q46) and step 30 in the check itself (q38), and the random runs q49 and q51.
* The second span, which bounds a lane's average rate, first binds after about 490 words at
  25.78125 Gb/s and 210 at 10.3125 Gb/s. No bounded run reaches that far, so a lane outside
  only that span (too fast on average but without bursts) has no cover task. The wide build of
  q51 runs such lanes and counts no slip.
* The bounded results hold for the harness of section 1 and the limits of the earlier records:
  free lock reports within their bounds, open clock gates, the RTL's own immediate assertions
  dropped by the reader, and one group in quad mode. The span values are those of the
  interface's table, which are rounded down and so admit slightly more than the derived pattern.
* ``tb/unit/quad_wait_random_run.sh`` builds the harness with the RTL of 1.1 and without
  ``formal/lane_spans.sv``, so it no longer builds as committed. Run q51 used a scratch copy with
  both changed.
* The runs took the RTL of commit 98cbd6c. A later RTL commit of the ECO needs q38, q41 and q42
  again, which ``make check-quad-wait`` does on the patched copy.
