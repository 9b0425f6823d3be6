=====================================================================
Run n1: the four-state reset check on the netlist, before and after
=====================================================================

Design review case R35. The four-state reset check (``make check-reset-netlist``) failed on the
final netlist of run v7, with every clock-gate enable unknown from the first core cycles after
the reset, while the check of the RTL passed. Run n1 repeats the check on the synthesized
netlist of the RTL before the fix (19a7a21) and after it, with the same bench, cell models and
simulator, in place of the final netlist, which only a full layout gives:

::

    SIMULATE="<four-state simulator> --seed 1 --top reset_check_tb -f" \
    CHECK_DIR=build/checks/reset_synth \
    DESIGN_FILES="build/checks/cell_models.v build/synth/waveney_pcs.v" scripts/reset_check.sh

==========================  ==========================  ==========================
Figure                      Before (19a7a21)            After (the fix)
==========================  ==========================  ==========================
Clock gates checked         50                          50
Gates with unknown enable   50                          0
Gate-cycle failures         19,680                      0
Output failures             0                           0
Verdict                     RESET CHECK FAIL            RESET CHECK PASS
==========================  ==========================  ==========================

The synthesized netlist has 50 clock-gate cells of the checked type; the final netlist of v7 had
30 of them, the others being resized by the layout flow to a cell that the check does not bind.

Cause
-----

A probe of the v7 simulation showed the register file's capture_valid unknown from the first
core cycle after reset, and execute_valid one cycle later, while the synchronized core reset and
core_in_reset were known. The request toggle of the ring node was still unknown: after a joint
reset it has no known level until the node's handshake clears it, and the core had left its hold
as soon as the node acknowledged the core reset, before the node had even started its own
handshake. The core therefore compared an unknown toggle with its acknowledge and could take a
request. In silicon that is an access invented after power-up, with an unknown address and data.
In the netlist every write strobe went unknown, and through the group restart term every group
reset and every clock-gate enable. The same probe on the RTL of 19a7a21 showed capture_valid and
execute_valid unknown too; the RTL check passed only because an if statement takes an unknown
condition as false, so no register behind the strobes changed.

Fix
---

The node sends a registered ready level to the core: low in the node's reset, while a reset waits
for its handshake and through the handshake, and high one ring_clk cycle after the node's hold
ends. The node takes a request only while the level is high, and the core holds its side of the
crossing while it sees the level low (specification, section 9.2). The level is listed with the
other handshake levels as a synchronizer crossing. The first request after a ring reset moves by
one ring_clk edge, to k + 9 at the nominal clocks (interface specification, section 5.3), and the
testbench's resets run now presents it there.

Other checks on the fix
-----------------------

* Four-state reset check of the RTL: PASS (50 clock gates, 0 failures).
* Ring crossing unit bench (``make check-ring``, run x3): all twelve periods from 0.93 to 201 ns
  pass. First request after a one-cycle ring reset k + 10 (k + 9 in x1) and after a four-cycle
  one k + 8 (k + 7 in x1) from 6.1 ns on; k + 19 and k + 16 at 0.93 ns. First request after a core
  reset release unchanged (4th edge at 10 ns). Ring reset pair: 0 of 117 trials ran a write
  answered with an error, at every period.

Gates of the larger cell (run n2)
---------------------------------

The check bound its watch to the clock-gate cell that synthesis places, so on a final netlist it
missed the 20 gates that the layout resizes to the larger cell. It now binds the same watch to
both cells. Run n2 ran the changed check on the final netlists of runs v9 and v7:

==========================  ==========================  ==========================
Figure                      v7 (c8a18cb)                v9 (bce1237)
==========================  ==========================  ==========================
Clock gates checked         50                          50
Gates with unknown enable   50                          0
Gate-cycle failures         19,680                      0
Verdict                     RESET CHECK FAIL            RESET CHECK PASS
==========================  ==========================  ==========================

The check of the RTL passes with its 50 gates, all of the smaller cell.
