=========================================================
Run b8: clock-gate check for the survivors of v11 and v12
=========================================================

The mutants checks of runs v11 (commit 2c58e02) and v12 (commit 4d5347a) each caught 29 of the
30 drawn mutants and 19 of the 20 in control logic, and left the same two survivors. The draw
follows the RTL, so it differs from that of run v9, and one of the survivors is new.

==========  ================================================================================
Survivor    Change
==========  ================================================================================
14          clock_gate, line 13: test enable stuck at 1 at pin SE of group 1's rate-match
            port 3 gate
99          lock_engine, line 398: the terms of the busy output other than the unlocked
            active slots stuck at 1, in group 1's engine 6. busy is the enable of the
            engine's clock gate.
==========  ================================================================================

Neither survivor changes a port, so the testbench cannot see them, as run b5 found for the clock
gates. Mutant 99 keeps engine 6's clock running while every slot of the engine is locked.

The project's clock-gate check (``make check-gates``, run b5) was run on the mutated netlist of
each mutants check, with every RTL file of the run's commit but the top, the netlist's own files
and each survivor selected by ``+signoff_mutant``. The check of v11 ran from commit 1949159,
whose RTL is that of v11, and the check of v12 from the clone of v12. The netlist starts from a
random two-state value, as in the mutants check, because a four-state start left the netlist's
data path unknown and failed the check with no mutant at all (400 blocks without a recognisable
data block in group 1, on the netlist of v11).

=================  =========  =========  ========================================================
Input              v11        v12        First error
=================  =========  =========  ========================================================
No mutant (150)    PASS       PASS       none
Mutant 14          FAIL       FAIL       resets and reconfigure, cycle 1 (v11) or 0 (v12): group
                                         1 rate-match port 3 gate, test enable not low in func
                                         mode
Mutant 99          FAIL       FAIL       reconfigure, cycle 11738: group 1 engine 6 gate pulses
                                         while it must be closed
=================  =========  =========  ========================================================

Both survivors therefore fail a project check, which CI runs on the RTL. The mutants check's own
figure does not move, because it runs only the testbench.
