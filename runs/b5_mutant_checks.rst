================================================
Run b5: clock-gate checks for the two survivors
================================================

The mutants check at commit 92f9f7d caught 28 of the 30 drawn mutants and 20 of the 20 in control
logic. Both survivors hold a clock gate open and change no port, as run b4 found.

==========  ================================================================================
Survivor    Change
==========  ================================================================================
11          pcs_group, line 151: busy stuck at 1 in ``busy | rst``, the enable of group 0's
            lock-engine 4 gate
14          clock_gate, line 13: test enable stuck at 1 at pin SE of group 1's rate-match
            port 3 gate
==========  ================================================================================

A first version bound a watch into every clock-gate cell from the testbench itself. The sign-off's
design check refused it, because the testbench may not reach inside the design:

::

   fail bench/inside: 1 places where the bench reaches inside the design:
        tb/waveney_pcs_tb_gates.svh:22 bind ICGx1_ASAP7_75t_L

The watch therefore belongs to a project check, ``make check-gates``, which CI also runs. It
compiles the RTL and the testbench with the watch, and repeats the resets and reconfigure runs.
The testbench keeps the expectations, which are listed below. Judging starts 128 cycles after a
core reset or a change of expectation, to cover the reset extension, the restart and the enable
registers.

===============================  ==============================================================
Rule                             Gates
===============================  ==============================================================
Test enable low while scan_en    Every gate, at each pulse of its gated clock
is 0
Gated clock stopped              Every gate of a group that the testbench set to mode off
Gated clock stopped              Every lock-engine gate of a group whose ports of the mode are
                                 all up and lossless, so that every slot is locked
===============================  ==============================================================

The watch names each gate from its instance path, which holds in the RTL and in the flattened
netlist of the mutants check. It counts the gates of each group and their lock-engine gates, and a
run fails if either count is zero. Every run found 50 gates, 25 in each group, with 5 lock engines
each.

The check was seen to fail on four bad inputs and passes on the design. The first two are copies
of one RTL file given in ``GATE_CHECK_SOURCES``, each changing both groups. The other two are the
exact survivors, selected with ``+signoff_mutant`` in the mutated netlist of the mutants check.

===================================================  =========  ===================================
Bad input                                            Result     First error
===================================================  =========  ===================================
pcs_group.sv, engine 4's enable ``1 | rst``          FAIL       resets, cycle 1177: group 0 engine
                                                                4 gate pulses while it must be
                                                                closed
rate_match.sv, port 3's test enable tied to 1        FAIL       resets, cycle 0: groups 0 and 1
                                                                port 3 gate, test enable not low
Mutant 11                                            FAIL       resets, cycle 1177; reconfigure,
                                                                cycle 29582
Mutant 14                                            FAIL       resets and reconfigure, cycle 0
No mutant                                            PASS       none
===================================================  =========  ===================================

The two runs take about 10 s side by side. The resets run judges 8,743 group cycles in mode off and
8,314 with idle lock engines, and the reconfigure run 52,761 with idle lock engines.

The sign-off figures are given below, from the design, bench, coverage and mutants checks at
commit e0891b2. The mutants check runs only the testbench, which cannot hold the watch, so it
still reports survivors 11 and 14 and its figure does not move. Both bench times were measured
one after the other under the same machine load, which was far higher than in run b4 (load
average 10 to 12 on 15 cores). Each is above the 40 s budget of the bench, and the sign-off's bench
check passed both with a note, so the budget must be measured again on a quiet machine.

=============================  ======================  ======================
Figure                         Before (92f9f7d)        After (b5)
=============================  ======================  ======================
Mutants, all                   28 of 30 (93.3%)        28 of 30 (93.3%)
Mutants, control               20 of 20 (100%)         20 of 20 (100%)
Lines / branches covered       98.6% / 98.3% (b4)      98.6% / 98.3%
Bench time (sign-off check)    54 s                    47 s
Workload cycles                583,304                 583,304
Clock-gate check               none                    PASS, 2 runs
=============================  ======================  ======================

Some gates are still judged only in mode off: the deskew bank slot gates, the macro read and write
gates and the rate-match port gates. Their enables follow the traffic cycle by cycle, which the
testbench does not model. A gate whose input clock never runs in the two runs is not judged on its
test enable either. The check binds the model of the x1 clock-gate cell only, and the gate count
catches a change of cell in the RTL.
