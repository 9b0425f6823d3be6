=====================================
Run d3: bound on the quad output wait
=====================================

Run d3 derives a bound on the wait of a quad port left out of the two output positions, from the
arbitration and pacer of ``rate_match.sv`` at commit 04a37a1 and the block spacing of the
specification, section 2.3. The derivation is in the specification, section 8.2, and the
interface specification, section 4.2, states its result. Run d2 had found by reasoning that a
wait of 3 cycles is possible and derived no bound. Run d1 had found every such wait in the bench
and stress runs to be one cycle.

Facts read from the RTL
=======================

* ``want`` of a port is min(2, credit, count), where credit is the owed slots (``debt``) plus the
  slot of the cycle, and count holds only counted blocks. The arbitration grants two different
  ports before it grants one port twice, so both positions are taken whenever two or more blocks
  are ready.
* ``debt`` is cleared when the queue runs empty (``count_next`` 0), and the pacer stops when a slot
  falls due with nothing counted and nothing arriving. A port that wants nothing in a cycle
  therefore owes at most the slot of that cycle afterwards.
* Burst starts (``present_arrival`` after a cycle without one) are at least two cycles apart,
  ``samples`` restarts from 0 after a request is served, and ``decide`` needs ``samples`` at 7, so
  the edits of one port are at least 16 cycles apart.
* Blocks written beyond the received ones are the inserted idle block (``insert_now``) and the
  completed half (``tail_now``), both written with a received block, and the error block after an
  overflow, which ready within its limits does not cause.

The sequence of slots of the 3125/8800 accumulator has gaps of 2 or 3 cycles and never two gaps of
2 in a row, because the phase left after a gap of 2 is below 575.

Largest wait
============

``runs/d3_wait_bound.py`` searches every span length up to 2,000 cycles and every split of it for
the largest wait W that the counts of section 8.2 allow, with four 25G ports. Its output:

.. code-block:: text

   without added blocks   largest wait 5 cycles (span 7, 2 cycles before the block is ready)
   with added blocks      largest wait 8 cycles (span 9, 1 cycles before the block is ready)

A block that is ready therefore leaves at most 8 cycles later. The count of 5 without added blocks
comes from the spacing alone: three ports with two ready blocks in every five cycles take 6 of the
10 positions, and the rest of the span must come from blocks ready before it.

What the bound does not cover
=============================

* The bound is not shown to be reached. The worst case of run d2 is 3 cycles, and no run has shown
  more than one (d1). No simulation or formal run was made for this record.
* It rests on the lane word pattern and on D = 3, which is not proven for every lane (runs q39,
  q40, q47), and it assumes ready high from the span's start. A stall adds its owed slots.
* A port left out keeps its block, and its later blocks, in its queue for the wait. The queue
  size of six entries was sized from runs (l3) and is not derived for a wait of 8 cycles.
