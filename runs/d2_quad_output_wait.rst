=====================================
Run d2: wait of a quad port left out
=====================================

Run d2 is a reading of the output arbitration of ``rate_match.sv`` and the quad hand-out of
``reorder.sv`` at commit 08e952f, with no simulation, to decide which bound on the wait of a quad
port left out of the two output positions the interface specification (section 4.2) can state.
Release 1.3 said that the port's block leaves in the next cycle, from run d1, in which all 20,319
refused slots of the bench runs and 106 of the stress runs were repaid in the next cycle.

Rules read from the RTL
=======================

* Each cycle the arbitration takes first the ports with a block arriving at their queue, then the
  others, each pass in round-robin order from ``rotate``. A port that is left out keeps its slot
  as owed (``debt``), up to 8.
* ``rotate`` moves to the port after the last one granted.
* The reorder raises no request for a port in the cycle after that port's hand-out (``request``
  is gated by ``consume``), and the path from the hand-out to the queue has a fixed length, so the
  blocks of one port arrive at its queue at least two cycles apart.
* A 25G port's pacer grants a slot every 2.8 cycles on average and never two in adjacent cycles.

Longer waits
============

Because of the two-cycle spacing, the case that run d1 gave by reasoning, two ports with a block
arriving in two consecutive cycles, cannot occur. Waits longer than one cycle are still possible.
With ports numbered 0 to 3, port 2 due and owed from cycle t, and ``rotate`` at 0:

======  =====================  ===========================  ===========  ========
Cycle   Blocks arriving        Granted                      Port 2       rotate
======  =====================  ===========================  ===========  ========
t       ports 1 and 3          1 and 3 (first pass)         left out     0 to 0
t + 1   port 0                 0 (first pass), 1 (second    left out     0 to 2
                               pass, owed slot)
t + 2   ports 1 and 3          1 and 3 (first pass)         left out     2 to 2
t + 3   port 0                 0, then 2 (second pass)      granted      2 to 3
======  =====================  ===========================  ===========  ========

Port 1 is granted in three consecutive cycles, so it needs one owed slot from before cycle t, and
its queue must hold three counted blocks. Owed slots arise when a slot falls due while the queue is
empty and a block enters it, and from earlier waits. Port 2 then waits three cycles. Whether the lane word pattern lets all of this happen together was not checked, and
no bound was derived. The debt limit of 8 and the round-robin order bound the wait, but no figure
follows from them without a bound on the owed slots of the other ports.

What was not done
=================

No formal check or simulation was run for this record. The example was not reproduced in a
bench, and the question whether it is reachable within the lane word pattern is open.
