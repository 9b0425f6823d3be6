==============================
Run s1: first full synthesis
==============================

The first synthesis of the full RTL (commit d2a026e, LOCK_ENGINES = 20) was run with
``make synth`` at SS with the LVT libraries against the 909 ps clock. It gave 189,434 cells, of
them 31,361 registers, and 28,685 um2 including the ten macros (3,241 um2 with their
wrappers). The synthesis estimate of the layout missed the clock by 107 ps.

Cells by unit
=============

The table below is taken from ``build/synth/cells_summary.txt`` of that run, with copies of one
module summed.

==================  =========  ==========  ===========
Unit                Instances  Cells       Area (um2)
==================  =========  ==========  ===========
reorder             2          34,246      4,458
deskew_bank         10         48,412      6,695
slot_writer         40         23,102      3,513
lock_engine         20         27,420      3,614
rate_match          2          17,188      2,472
lane_monitor        2          10,518      1,278
reg_file            1          8,264       1,067
out_stage           2          5,642       791
pcs_group glue      2          4,656       319
deskew_ram          10         3,148       3,241
descrambler         2          2,710       455
lane_xbar           1          2,089       392
slot_demux          8          1,200       232
other               12         1,039       116
Total                          189,434     28,685
==================  =========  ==========  ===========

Sizing decision
===============

A lock engine costs 1,300 to 1,450 cells, so the engines were 14% of the block. The sizing rule
of the specification (section 6) sets LOCK_ENGINES, an even number from 10 to 40, to come
nearest the planned 50,000 cells. Every other unit together already exceeds that figure, so
LOCK_ENGINES is set to its minimum of 10, which takes about 14,000 cells off.

The rest of the excess lies in the deskew banks, the slot writers and the reorder, which hold
the staging windows and the two 20-to-1 selections, and in the rate match. These are the next
area work; the run record of the next synthesis gives the result.

Worst paths
===========

The estimate's worst path ran from the register file's MARKER_INTERVAL (fanout 96) into the
reorder's marker-phase comparison (-275 ps), and from a rate-match port counter into its queue
(-107 ps). Both units now take local registered copies of the quasi-static settings.
