===========================================================
Run b40: an ordered set or a start right after a terminate
===========================================================

On the RTL of release 1.3 (commit a966571) a single-lane port that is half a block out of step
holds the second half of each received block. When that half holds a terminate (the tail of a
block of type 0xCC, 0xD2, 0xE1 or 0xFF) and the next block begins with an ordered set or a start
(type 0x4B, 0x55, 0x66 or 0x78), the alignment stage drops the held half and passes the block
unchanged. The frame then loses its last data bytes and its terminate, which interface section
4.2 does not allow. A link partner sends this sequence when it starts Remote Fault, or another
sequence ordered set, right after a frame. Run mixed_idles never sent it, because every gap of
its streams begins with idles. Run quad sends ordered sets right after terminates on port 3, but
that port deletes only whole blocks and never leaves step.

Case
====

Run mixed_idles gains a last phase after the fault streams, with the ports of both groups at
the rates of the run (ports 0 and 1 at 10G, ports 2 and 3 at 25G, even ports 200 ppm fast and
odd ports 200 ppm slow). Each port carries short frames of one or two data blocks. The terminate
of frame f falls in character f mod 8, and the block directly after it is, in turn, an ordered
set (type 0x4B), the same ordered set twice (type 0x55), an ordered set with the next start in
character 4 (type 0x66) or the next start (type 0x78). The turn is shifted by one every eight
frames, so every pair of terminate position and following block comes within 32 frames. Every
other group of four frames puts an idle block after a type 0x4B or 0x55 block. The sets carry
the frame number, so no set repeats the set of an earlier gap. The gaps hold few whole idle
blocks, so most edits are groups of four made by the alignment stage.

The character check of the run is unchanged and must catch the loss. The phase adds two checks:

* IDLES_INSERTED less IDLES_DELETED must grow by the net of the edits seen at the output. The
  nets are compared because an insertion and a deletion can fall in one gap. The counters count
  a whole idle block once (port 3 of group 0 showed 9 groups of four inserted for a count of 5 in
  the run's first window), so the checker takes a gap's change as whole blocks first and then as
  groups of four, and counts each deleted ordered set once.
* Each group must see at least one terminate from characters 4 to 7 leave half a block out of
  step with an ordered set or a start in the next block, which shows that the phase reached the
  case at all.

The counters are read before and after the phase while the ports carry the run's own frames,
which edit seldom. The checker's net is taken 200 cycles after the counters are read, then the
counters are read again, and the reading is repeated while they moved. The fast ports of the
phase edit every few hundred cycles on a mended RTL, too often for a reading inside it.

The frames of the phase run for 9,000 cycles, and with the readings the phase adds 19,230 cycles
to the run (82,424 to 101,654).

Results
=======

Each run below is the run mixed_idles at seed 1, built in Verilator with the bench of commit
493546c. Run b41 took ``rtl/`` and ``model/`` from commit 21490cc (the RTL of d61a339, in which
the held terminate half is completed with four idles and counted as an insertion) in a scratch
copy. Run b42 is a bad input for the counter check, the RTL of b41 with the completion left out
of IDLES_INSERTED.

===================================  =======================  ==================  ==================
Check                                b40 (a966571)            b41 (d61a339)       b42 (bad input)
===================================  =======================  ==================  ==================
Characters in the phase              9 errors, on all eight   none                none
                                     ports
Counters against the edits seen      equal on all ports       equal on all ports  differ on all ports
Held terminates, group 0 and 1       0 and 0, FAIL            48 and 30           48 and 30
Run verdict                          FAIL, 11 errors          PASS                FAIL, 8 errors
===================================  =======================  ==================  ==================

The counts of each port over the phase are given below: the growth of IDLES_INSERTED and
IDLES_DELETED and the net of the edits seen at the output, then the terminates held half a block
out of step before an ordered set or a start.

=====  ====  ==================  ==================  ===============
Group  Port  b40 counters, net   b41 counters, net   b41 held
             seen                seen                terminates
=====  ====  ==================  ==================  ===============
0      0     +0 -0, 0            +19 -19, 0          19
0      1     +0 -0, 0            +1 -0, 1            1
0      2     +0 -1, -1           +27 -28, -1         27
0      3     +1 -0, 1            +1 -0, 1            1
1      0     +0 -1, -1           +8 -9, -1           8
1      1     +3 -0, 3            +10 -6, 4           8
1      2     +0 -1, -1           +13 -14, -1         13
1      3     +2 -0, 2            +2 -0, 2            1
=====  ====  ==================  ==================  ===============

On the RTL of b41 the fast ports complete a held terminate at almost every frame that ends in
characters 4 to 7 and delete the four idles again soon after, so their counters move by tens
where 200 ppm needs one or two. First lines of b40::

   ERROR cycle 87005 group 1 port 2: block 37836c80001e16de1, expected sequence 30810 character 4 of 00002480001505749
   ERROR cycle 87042 group 1 port 1: block 0d7a3040000c091e1, expected sequence 12323 character 4 of 00000000000868b31
   ERROR cycle 87063 group 0 port 3: block 0000000000000112d, expected sequence 30819 character 4 of 00000000001e18f31
   ERROR cycle 95250 group 1 port 3: block 0000ab000000ab155, expected sequence 33726 character 4 of 000000000020efb31
   ERROR group 0: no terminate held half a block out of step before a start or ordered set
   BENCH FAIL cycle 87005 group 1 port 2: block 37836c80001e16de1, expected sequence 30810 character 4 of 00002480001505749 (11 errors)

In the first line a type 0x78 block leaves where the second half of a type 0xD2 block (data byte,
terminate, two idles) was due. The next lines show the same loss before type 0x78, 0x4B and 0x55
blocks. A line of b42::

   ERROR group 0 port 0: edit counters grew by a net -19 (+0, -19), 0 seen at the output

The bench was also run in the four-state simulator. On the RTL of b40 all twelve runs ran, eleven
passed, and mixed_idles printed the same lines as in Verilator. On the RTL of b41 mixed_idles
passed with the same counts.

Sign-off runs
=============

``signoff run signoff/waveney_pcs.toml --only bench -j 4`` on commit 493546c failed on
mixed_idles alone, with the line above, and the other eleven runs passed. The same command in
the scratch copy of b41 passed all twelve runs. ``--only bench,coverage`` on commit 493546c
failed both checks, because coverage needs every run to pass. In the scratch copy of b41 it
passed, with lines at 99.2% (1,668 of 1,682) and branches at 98.3% (678 of 690). One branch of
the new RTL stays uncovered there: the deferred count when a completed terminate and an inserted
idle block are counted in the same cycle (``rtl/rate_match.sv``, line 1143 of d61a339).

Bench time
==========

The phase adds 19,230 cycles to mixed_idles, against about 20,000 allowed. The twelve runs were
timed in two ways, as sign-off's bench check adds them up (four runs at a time) and one after
the other with nothing else running, each with the binary that sign-off built. The machine was
shared, and the same binary gave 31.6 s and 38.6 s in two sign-off runs, so only the sequential
figures compare the two commits.

====================================  ===================  ===================
Figure                                08e952f (before)     493546c (after)
====================================  ===================  ===================
mixed_idles cycles                    82,424               101,654
mixed_idles, runs one after another   3.4 s                4.0 s
Twelve runs, one after another        26.0 s               25.5 s
Twelve runs, sign-off's bench check   36.8 s               31.6 s and 38.6 s
====================================  ===================  ===================

The sequential sum moved by less than its scatter between runs. The sign-off figures under load
were near the budget of 40 s before this change as well.

Not checked
===========

* Only seed 1 was run. The phase's coverage rests on the held-terminate counts above, and the
  slow ports met the case only once or twice each in b41. The guard asks for one per group, not
  per port.
* Mutants and the netlist runs of sign-off were not run.
* The counter check assumes at most one group of four per gap beyond whole idle blocks. Two
  groups of four deleted in one gap would count as one whole block and fail the check.
* The character check keeps the last ordered set seen across frames, so a set deleted after a
  frame would pass if it equalled that set. The phase numbers its sets to avoid this, and the
  other phases do not.
* The reference model does not hold the phase's stream.

Run b44: every terminate place out of step
==========================================

Runs of the bench of commit 493546c's mutants check left mutant 21 alive: bit 3 of the type
constant 0xE1 inverted in the second-half split of group 0, which shows only when a type 0xE1
block arrives half a block out of step. The terminate positions went 0 to 7 in order, and a port
out of step returns to step at the first terminate in characters 4 to 7, so the terminates that
were held out of step were nearly all in character 4. The positions now go 0, 4, 1, 5, 2, 6, 3, 7,
and each group must see a terminate of every one of characters 4 to 7 held out of step before an
ordered set or a start.

Run b44 is mixed_idles at seed 1 with the bench of commit 2eeed8c on the RTL of d61a339. Runs b45 and b46 are the
same bench on scratch copies in which group 0 alone decodes the second half of a type 0xE1 block
as data, on the first (b45) or the second (b46) position of the stage, standing in for mutant 21.

======  ===================================================  ==========
Run     Result                                               Verdict
======  ===================================================  ==========
b44     both groups hold terminates of characters 4 to 7     PASS
b45     character error in group 0 port 0 at cycle 87233     FAIL
b46     character error in group 0 port 0 at cycle 89366     FAIL
======  ===================================================  ==========

The sign-off command's mutants check on this bench is in the release's sign-off run.
