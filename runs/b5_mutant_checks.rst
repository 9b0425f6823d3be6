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

Survivor 109: ordered sets in the second input position
=======================================================

The mutants check at commit fbe0b87 caught 28 of the 30 drawn mutants and 19 of the 20 in control
logic. Beside the two clock-gate survivors (now numbered 12 and 14) it left one in the rate
matching:

::

   note: survivor 109 (control): rtl/rate_match.sv:638:
         g_group[0].u_group.u_rate_match.port_logic[3].raw_mine_second stuck at 0

The port's history of its last ordered set then ignores every block that arrives in the second of
the two input positions, so that the second of two identical 0x4B blocks can be missed as a repeat,
or an ordered set taken for a repeat of an older one. No run had a quad port that needed a
deletion in a gap of ordered sets alone. A 0x4B block whose last four characters are idles also
allows the deletion of four idles, and the half-block stage usually reaches it before the queue
stages do, so a whole repeated ordered set is seldom deleted in quad mode. In the quad run before
this change no deletion fell on port 3 at all.

The quad run now sends port 3 (10GBASE-R on lane 3, in both groups) 3000 ppm fast, with every gap
between frames filled with sequence ordered sets in threes: one set twice, then a second set once.
Characters 4 to 7 of each ordered-set block hold error codes, so that no four idles can be deleted
and section 8 leaves only the second of two identical 0x4B blocks. The offset is fifteen times the
specified 200 ppm, to give nine deletions in the 20,000-cycle window instead of one. The rules
checked do not depend on it. The checker takes a whole 0x4B block as deleted only where the
expected stream holds the same block just before it, and the run fails unless port 3 of each
group deleted at least one. The two groups are still compared cycle by cycle.

The check was seen to fail on the survivor in a private build, with a copy of the rate matching
in which port 3's ``raw_mine_second`` is held at 0 in group 0 alone. Port 3's block came in the
second position 1,053 times in the run. The group comparison caught it, and the stream checker
did not, because each changed deletion was still a legal one.

======================================  =========  ===========================================
Build                                   Result     First error
======================================  =========  ===========================================
Design                                  PASS       none, 9 sets deleted on port 3 of each group
Group 0 port 3 ``raw_mine_second`` 0    FAIL       cycle 5479, the groups differ in port 3's
                                                   ordered set (58 cycles in all)
======================================  =========  ===========================================

The sign-off's design and bench checks passed at commit d89cd29, with every run's BENCH PASS. The
quad run still simulates 28,067 cycles and took 1.6 to 1.9 s alone. The runs took 64 s in all,
while a mutants check ran beside them on a loaded machine (load average 13 to 15 on 15 cores), so
the 40 s budget of the bench is still to be measured on a quiet machine.

In the mutants check at commit 0162493 the quad run fails on mutant 109 itself, in the mutated
netlist, with the same first error at cycle 5479. The check's overall figures were not yet
available when this record was written, so the mutants figure after the change is still open.
