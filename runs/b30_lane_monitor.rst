===========================================================
Run b30: lane monitor while the port is down or catching up
===========================================================

On the RTL of release 1.2 (commit 3db40af) the reorder handed the lane monitor no block while the
port was down or ran its catch-up rounds after alignment, and the monitor gated every lane with
the port's up status. A lane that went bad while another lane was out kept its block lock and its
invalid headers went uncounted, and the alignment marker never reached the monitor, so the BIP3
of the first interval was not compared.

The reorder now hands the monitor every round consumed from alignment on, with a check valid
beside the output valid, and gives it the logical lanes whose slots are joined. The monitor checks
every checked block and keeps a lane's state while the lane is joined. Output, gap tokens and the
descrambler see only blocks with output, as before. SLOT_LANE was mended in the same round (run
b31).

Cases
=====

The cases were added to existing runs, so the bench keeps twelve runs.

* bip_markers. The round of the first output block gives the alignment marker (round 640 at seed
  1), and lane 5's next marker (round 768) carries a wrong BIP3. After lane 11 loses marker lock,
  lane 14's next marker carries one as well.
* line_errors. After lane 3 is dropped by 31 invalid headers, lane 16 takes 31 invalid headers
  while the port is down and must lose block lock before the port is up again. SH_ERRORS must
  then read 37 to 67.

Each case was run with the bench of commit 05462b5 against the RTL of 3db40af and against the
RTL of 7507255, built as the sign-off bench builds it (seed 1).

=========================================  ======================  ======================
Check                                      RTL of 3db40af          RTL of 7507255
=========================================  ======================  ======================
BIP_ERRORS[5], first interval              0, FAIL                 1
BIP_ERRORS[14], marker in lane 11's outage 0, FAIL                 1
Lane 16 block lock while the port is down  kept, FAIL              lost at cycle 17979
SH_ERRORS after both bursts                25, FAIL                49
Run verdict                                bip_markers 4 errors,   PASS, PASS
                                           line_errors 2 errors
=========================================  ======================  ======================

Lines of the runs on the RTL of 3db40af::

   ERROR cycle 15207: BIP_ERRORS[5] after the first interval reads 00000000, expected 00000001
   ERROR cycle 43249: BIP_ERRORS[14] after the port came back up reads 00000000, expected 00000001
   ERROR SH_ERRORS 25 after two bursts of 31 invalid headers
   BENCH FAIL block lock of slot 19 kept while the port was down, after 31 invalid headers

Sign-off runs
=============

Run b32 is the sign-off bench, coverage and mutants check on commit 05462b5 (``--only
lock,design,bench,coverage,mutants -j 4``). Bench, coverage and mutants passed: lines 98.7% (1,631
of 1,652), branches 97.6% (664 of 680), 27 of 30 mutants caught (2 others proved equivalent) and
19 of 20 in control logic (1 proved equivalent). Four survived:

=========  ===================================================================================
Survivor   Change
=========  ===================================================================================
4          lane_monitor, line 202: marker miss count of group 1 stuck at 1, so no group 1 lane
           is dropped by corrupted markers
14         clock_gate: test enable of a group 1 rate-match gate stuck at 1 (as in run b8)
21         rate_match, line 187: a constant bit of the type 0xE1 decode inverted
99         lock_engine, line 398: busy term stuck at 1 (as in run b8)
=========  ===================================================================================

Survivor 4 lies in the monitor. Commit 8d575f0 added four corrupted markers on lane 6 of group 1
at the end of line_errors, which drops that slot's marker lock (cycle 67,110, 2.8 s for the run).
The mutants check was not repeated with it, so its catch is expected, not seen. Survivor 21 lies
in rate matching, outside this change. At commit eb164e2 the bench passed again with 21.9 s of
simulation (22.6 s at 05462b5, 23.9 s at 3db40af on the same machine under other load).

Not checked
===========

In quad mode the blocks that a port stores while it locks are still drained without reaching the
monitor, which sees a port only from the cycle in which it goes live. The bursts are at 100G
only, and no 40G run loses a lane while the port is up.
