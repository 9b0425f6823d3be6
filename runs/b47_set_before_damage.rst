=====================================================================
Run b47: an ordered set held half a block before a damaged block
=====================================================================

On the RTL of release 1.4 (commit c11c572) a single-lane port that is half a block out of step
holds the second half of each received block. When the next block has no Clause 49 form (an
invalid sync header or an unknown type), the alignment stage passes that block unchanged and
drops the held half unless it is a terminate. A held half of a type 0x2D or 0x55 block is an
ordered set in a gap, which no line error damaged, so interface section 4.2 requires it to leave.
Run mixed_idles never sent a block without a form to a single-lane port, so it could not see the
loss. The mend (commit 04a37a1) completes a held control or ordered-set half with four idles as
it does a held terminate (review finding R51).

Case
====

Run mixed_idles gains a phase after the frames ended by ordered sets (commits 9504c54, c69df28
and f83b9ae), with the ports of both groups at the rates of the run. Each port carries short
frames: a start (type 0x78), one or two data blocks, a terminate in the place of the run's
terminate order, an idle block, then a type 0x2D block or a type 0x55 block whose two sets
differ, then the next frame's start without its form. The start is damaged by sync header 11 or
00, or by type 0x00 under header 01, and the pairing of set block and damage turns every four
frames. The sets carry the frame number and a tag, so no set repeats an earlier one. The line
sends at most one invalid header a frame, about four or five in 64 blocks of a lane, well below
the 16 that drop block lock.

The checker gains three rules:

* An output block whose characters 0 to 3 match and whose characters 4 to 7 are idles, where the
  next block due has no character form, is a held half completed ahead of that block. It counts
  one insertion of four idles on its own, not through the gap's net, because the registers count
  it once even when the gap also had a group of four inserted. The pair of set block and damage
  is noted for each group.
* A block without the character form that passes in step closes the gap before it, and an idle
  block inserted just before it counts as eight idles of that gap.
* The phase checks the counter net against the net seen, streams, error blocks and RM_OVERFLOWS
  as the phase before it does, that SH_ERRORS grew by the invalid headers sent, and that each
  group completed a held set for all four pairs.

The phase runs 8,000 cycles of these frames and 400 of the run's frames, and with the counter
readings it takes the run from 101,654 to 119,685 cycles.

Results
=======

Each run below is the run mixed_idles at seed 1, built in Verilator with the bench of commit
f83b9ae. Run b47 took ``rtl/rate_match.sv`` of release 1.4 (c11c572) into a scratch copy. Run b49
is a bad input for the new guard: a scratch copy of the bench in which the set block is a type
0x4B block, so that no set is held before the damage.

================================  ===========================  ==================  =====================
Check                             b47 (release 1.4 RTL)        b48 (04a37a1)       b49 (bad input)
================================  ===========================  ==================  =====================
Characters in the phase           6 errors (group 0 ports 0,   none                none
                                  2, 2, 3; group 1 ports 0, 2)
Counter net against net seen      1 error (group 0 port 2:     equal on all ports  equal on all ports
                                  -1 counted, 0 seen)
Pairs completed, group 0 and 1    0000 and 0000                1111 and 1111       0000 and 0000
SH_ERRORS against headers sent    722 of 722, 723 of 723       722 of 722, 723     722 of 722, 723 of
                                                               of 723              723
Verdict                           FAIL, 9 errors               PASS                FAIL, 2 errors
================================  ===========================  ==================  =====================

The first error of b47 reads:

.. code-block:: text

   ERROR cycle 105908 group 0 port 3: block 08eec8c00024a19e3, expected sequence 37509 character 4 of 280000000000000b5

The damaged start (header 00) arrives where character 4 of the type 0x2D block before it, the
set, is still due. In b49 the held halves are idles, which the mend completes as idle blocks
(22, 11 and 3 in group 0, 100 and 24 in group 1), and the checker takes them, so only the guard
fails, as it should.

Counter lines of b48 for the phase:

.. code-block:: text

   group 0 port 0: IDLES_INSERTED +23 IDLES_DELETED +24 (net -1), net seen -1, 23 held sets completed
   group 0 port 2: IDLES_INSERTED +12 IDLES_DELETED +13 (net -1), net seen -1, 12 held sets completed
   group 0 port 3: IDLES_INSERTED +5 IDLES_DELETED +3 (net 2), net seen 2, 3 held sets completed
   group 1 port 0: IDLES_INSERTED +100 IDLES_DELETED +100 (net 0), net seen 0, 100 held sets completed
   group 1 port 2: IDLES_INSERTED +25 IDLES_DELETED +26 (net -1), net seen -1, 25 held sets completed
   group 0: held sets completed before damage 1111 (type 0x00 after 0x55, 0x00 after 0x2D, header after 0x55, header after 0x2D)
   group 1: held sets completed before damage 1111 (type 0x00 after 0x55, 0x00 after 0x2D, header after 0x55, header after 0x2D)

Run b50 ran the 12 runs of the bench one after another on f83b9ae: every run passed, with 31.8 s
of simulator time in all (workload 12.6 s, mixed_idles 5.0 s).

What is not covered
===================

* Almost all completions come from the fast ports 0 and 2, which delete half a block and go out
  of step. Port 1 (10G, 200 ppm slow) completed no held set in either group, nor did group 1's
  port 3. The guard is per group, not per port.
* The rule for an idle block inserted just before a block without form is never reached, since
  the block before a damaged start is always the set block.
* The idle half completed before a damaged block is seen only in the bad input b49, not in a
  committed run.
* Only seed 1 was run.
