=======================================================
Run b4: bench checks for the surviving mutants
=======================================================

Run b3 and the whole run v5 caught 20 of the 30 drawn mutants (66.7%, at least 85%) and 15 of the
20 in control logic. The draw follows each expression's own text, so the same survivors stand
until a test reaches them. Each survivor was read against the specification to find the behaviour
that it breaks at the ports or registers, and the bench got a check of that behaviour. Every new
check was seen to fail on its mutant in a private build, and passes on the design.

==========================================  ==========================================  ===========
Survivor                                    Check added                                 Run
==========================================  ==========================================  ===========
Lane monitor armed before the port is up    BIP counts after re-alignment are exact     line_errors
Restart length                              Both groups on the same lanes and settings  quad
                                            give the same outputs and counters
Ring never sees the core in reset           A write during a core reset gets an error   resets
                                            reply and is not executed
Quad port 3 repayment, idle insertion       Both groups compared cycle by cycle         quad
Lane-presence check                         One PCS lane number missing: every slot     forty_hundred
                                            locks and the port stays down
Ordered-set detection                       Gaps of identical ordered sets only, no     workload
                                            overflow allowed
Lane number of slot 17 in group 1           Rotated PCS lane map, SLOT_LANE read back   forty_hundred
Marker confirmation (control)               False markers between real ones             permuted
Slot write in the overflow path (control)   16 stalls beyond the limit, one error       ready
                                            block and one count each
Lock state after a restart (control)        BLOCK_LOCK and AM_LOCK read 0               all runs
Unused port counters (control)              Ports 1 to 3 count nothing at 100G and 40G  all runs
==========================================  ==========================================  ===========

The bench had drawn random stalls of up to 4 cycles at 100G, above the interface's limit of 3,
and passed by the phase of its markers. The stall length now follows the mode's limit.

The first marker round now falls earlier in the interval, and the line model is elaborated once
for all lanes. The ten runs took 37.2 s in the sign-off bench check before and 32.3 s after, under
different machine load; side by side under the same load they took 44.1 s and 35.8 s.

=============================  ======================  ======================
Figure                         Before (b3, v5)         After (b4)
=============================  ======================  ======================
Mutants, all                   20 of 30 (66.7%)        28 of 30 (93.3%)
Mutants, control               15 of 20 (75%)          20 of 20 (100%)
Lines / branches covered       98.6% / 98.3%           98.6% / 98.3%
Bench time (sign-off check)    37.2 s                  32.3 s
Workload cycles                636,791                 583,304
=============================  ======================  ======================

The two survivors left change only clock-gate enables: engine 4's gate held open, and the test
pin of a rate-match port's gate held at 1. Every register behind either gate then reloads its own
value or is written before use, so no port sees a difference, and the equivalence proof of the
mutants check did not finish on them.

A weakness was found on the way. The assertion in the reorder that the second output block never
comes without the first can fire in the first cycles of a run from a random start state, before
the reset synchronizer has asserted. It is a check of the RTL only and does not affect the
netlist. The RTL is frozen, so it stays as it is and is listed here.
