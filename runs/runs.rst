====
Runs
====

Each run below is named in the documents by its id. Hold and routing figures appear once a run
reaches the clock tree and routing. Slack is the worst setup slack in func mode at SS with ideal
clocks where the run ended before the clock tree. From the clock tree on, clocks are propagated,
WNS and TNS are setup at SS and Hold is the worst hold slack of SS and FF, on placement
estimates after the tree and on the flow's extraction after routing. Overflow is that of global
route, and DRC counts the router's markers.

======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================
Run     Commit   Stage reached       WNS (ps)    TNS      Hold    Overflow  DRC  Area (um2)  Record
======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================
s1      d2a026e  synthesis           -107 (est)  -        -       -         -    28,685      s1_first_synthesis.rst
p1      d2a026e  detailed placement  +49.6       0        -       -         -    32,119      p2_placement.rst
p2      5327f79  detailed placement  +45.9       0        -       -         -    26,270      p2_placement.rst
c1      5327f79  clock tree          +5.1        0        +10.0   -         -    27,888      c3_clock_tree.rst
c2      5327f79  clock tree          +4.8        0        +5.2    -         -    27,827      c3_clock_tree.rst
c3      5327f79  clock tree          +58.6       0        +5.2    -         -    27,310      c3_clock_tree.rst
r1      5327f79  detailed route      -           -        -       0         175  -           r2_routing.rst
r2      5327f79  fill                +67.6       0        +5.9    0         0    27,473      r2_routing.rst
e1      5327f79  ECO (copy)          +67.7       0        +10.1   0         0    -           r2_routing.rst
f1      5327f79  GDS                 +67.6       0        +5.9    0         0    27,473      f1_final_gds.rst
v1      5327f79  sign-off timing     +80.7       0        +5.9    -         -    -           r4_port_buffers.rst
r3      5327f79  GDS                 +65.9       0        +3.3    0         0    27,517      r4_port_buffers.rst
v2      5327f79  sign-off timing     +73.8       0        +2.2    -         -    -           r4_port_buffers.rst
r4      5327f79  GDS                 +61.4       0        +6.0    0         0    27,504      r4_port_buffers.rst
v3      5327f79  sign-off timing     +71.8       0        +3.2    -         -    -           r4_port_buffers.rst
h1      7418d32  GDS                 +45.9       0        +6.7    0         0    27,438      h1_rebuild.rst
v4      7418d32  sign-off (partial)  +57.6       0        +4.6    -         -    -           v4_signoff.rst
v5      7418d32  sign-off (verdict)  +57.6       0        +4.6    -         0    -           v5_signoff.rst
g1      ad72df6  GDS                 +41.2       0        +6.0    0         0    27,511      g1_scan_out_gate.rst
i1-d    e833a34  GDS (copy)          +33.1       0        +5.9    0         0    27,623      i1_power_grid.rst
i1-a    e833a34  GDS (copy)          +31.3       0        +4.0    0         0    -           i1_power_grid.rst
i1-b    e833a34  GDS (copy)          +35.3       0        +6.6    0         0    -           i1_power_grid.rst
i1-c    e833a34  GDS (copy)          +70.5       0        +5.9    0         0    -           i1_power_grid.rst
i1-e    cc7768b  GDS (copy)          +57.4       0        +3.0    0         0    -           i1_power_grid.rst
v6      21b49f7  sign-off PASS       +77.4       0        +2.9    0         0    27,410      v6_signoff.rst
w1      92f9f7d  hand-off views      +70.5       0        +5.9    0         0    27,410      w1_views.rst
l1      ce8b8ad  bench               -           -        -       -         -    -           l1_latency.rst
x0      92f9f7d  ring unit bench     -           -        -       -         -    -           x1_ring_crossing.rst
x1      561736f  ring unit bench     -           -        -       -         -    -           x1_ring_crossing.rst
b5      df8a9c0  clock-gate check    -           -        -       -         -    -           b5_mutant_checks.rst
l2      f643f23  bench, side branch  -           -        -       -         -    -           l2_quad_entry.rst
x2      14ffd18  ring unit bench     -           -        -       -         -    -           x2_ring_reset_case.rst
m2      fbe0b87  GDS                 +36.5       0        +1.0    0         0    28,162      m3_closure_layout.rst
m3      5931696  GDS (ECO rerun)     +36.2       0        +10.1   0         0    28,331      m3_closure_layout.rst
v7      c8a18cb  sign-off PASS       +48.5       0        +9.9    0         0    28,375      v7_signoff.rst
l3      17adbd0  bench, synthesis    -55 (est)   -        -       -         -    24,819      l3_quad_queue.rst
b6      9fd2676  bench               -           -        -       -         -    -           b6_bench_time.rst
n1      acaaaef  reset check         -           -        -       -         -    -           n1_reset_netlist.rst
x3      acaaaef  ring unit bench     -           -        -       -         -    -           n1_reset_netlist.rst
v9      bce1237  sign-off PASS       +54.4       0        +9.6    0         0    29,419      v9_signoff.rst
n2      bce1237  reset check         -           -        -       -         -    -           n1_reset_netlist.rst
b7-a    10192dc  bench               -           -        -       -         -    -           b7_bench_time.rst
b7-b    1949159  bench               -           -        -       -         -    -           b7_bench_time.rst
b7-c    1949159  bench, one by one   -           -        -       -         -    -           b7_bench_time.rst
q1      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q2      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q3      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q4      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q5      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q6      0319674  formal, undecided   -           -        -       -         -    -           q1_quad_wait.rst
q7      0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q8      0319674  formal, bounded     -           -        -       -         -    -           q1_quad_wait.rst
q10     0319674  formal, bounded     -           -        -       -         -    -           q1_quad_wait.rst
q11     0319674  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q12     0319674  formal, undecided   -           -        -       -         -    -           q1_quad_wait.rst
q13     01206e8  formal, proved      -           -        -       -         -    -           q1_quad_wait.rst
q14     01206e8  formal, refuted     -           -        -       -         -    -           q1_quad_wait.rst
q15     01206e8  formal, undecided   -           -        -       -         -    -           q1_quad_wait.rst
q16     d46f1c2  formal, refuted     -           -        -       -         -    -           q16_quad_fix.rst
q17     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q18     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q19     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q20     d46f1c2  formal, proved      -           -        -       -         -    -           q16_quad_fix.rst
q21     01206e8  formal, refuted     -           -        -       -         -    -           q16_quad_fix.rst
q22     d46f1c2  formal, proved      -           -        -       -         -    -           q16_quad_fix.rst
q23     d46f1c2  formal, refuted     -           -        -       -         -    -           q16_quad_fix.rst
q24     d46f1c2  formal, refuted     -           -        -       -         -    -           q16_quad_fix.rst
q25     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q26     4d5347a  random unit bench   -           -        -       -         -    -           q16_quad_fix.rst
q27     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q28     d46f1c2  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q29     d46f1c2  formal, refuted     -           -        -       -         -    -           q16_quad_fix.rst
q30     01206e8  random unit bench   -           -        -       -         -    -           q16_quad_fix.rst
q31     d46f1c2  formal, undecided   -           -        -       -         -    -           q16_quad_fix.rst
q32     d46f1c2  formal, undecided   -           -        -       -         -    -           q16_quad_fix.rst
q33     f37ea1a  bench, checks       -           -        -       -         -    -           q16_quad_fix.rst
q34     f37ea1a  synthesis, reorder  -           -        -       -         -    -           q16_quad_fix.rst
q35     4d5347a  random unit bench   -           -        -       -         -    -           q16_quad_fix.rst
q36     2eee8db  formal, bounded     -           -        -       -         -    -           q16_quad_fix.rst
q37     f37ea1a  mutants check       -           -        -       -         -    -           q16_quad_fix.rst
v10     1949159  lost, no verdict    -           -        -       -         -    -           v11_signoff.rst
v11     2c58e02  sign-off PASS       +63.6       0        +9.1    0         0    31,348      v11_signoff.rst
v12     4d5347a  sign-off PASS       +58.4       0        +9.2    0         0    31,725      v12_signoff.rst
b8      1949159  clock-gate check    -           -        -       -         -    -           b8_mutant_gates.rst
q38     6f65d48  formal, bounded     -           -        -       -         -    -           q38_span_wait.rst
q39     b82c070  formal, undecided   -           -        -       -         -    -           q38_span_wait.rst
q40     b82c070  formal, undecided   -           -        -       -         -    -           q38_span_wait.rst
q41     6f65d48  formal, covered     -           -        -       -         -    -           q38_span_wait.rst
q42     6f65d48  formal, covered     -           -        -       -         -    -           q38_span_wait.rst
q43     b82c070  formal, refuted     -           -        -       -         -    -           q38_span_wait.rst
q44     b82c070  formal, bounded     -           -        -       -         -    -           q38_span_wait.rst
q45     b82c070  formal, bounded     -           -        -       -         -    -           q38_span_wait.rst
q46     6f65d48  formal, bounded     -           -        -       -         -    -           q38_span_wait.rst
q47     b82c070  formal, undecided   -           -        -       -         -    -           q38_span_wait.rst
q48     6f65d48  formal, bounded     -           -        -       -         -    -           q38_span_wait.rst
q49     b82c070  random unit bench   -           -        -       -         -    -           q38_span_wait.rst
q50     b82c070  random unit bench   -           -        -       -         -    -           q38_span_wait.rst
q51     b82c070  random unit bench   -           -        -       -         -    -           q38_span_wait.rst
q52     b82c070  check, bounded      -           -        -       -         -    -           q38_span_wait.rst
b14     5922045  bench, coverage     -           -        -       -         -    -           v14_eco1_signoff.rst
b15     3cb877e  mutants check       -           -        -       -         -    -           v14_eco1_signoff.rst
b17     7ebf2d2  data path unit      -           -        -       -         -    -           v14_eco1_signoff.rst
b18     909d051  queue-entry check   -           -        -       -         -    -           v14_eco1_signoff.rst
b21     9a05917  mutants check       -           -        -       -         -    -           v14_eco1_signoff.rst
b22     9a05917  bench, coverage     -           -        -       -         -    -           v14_eco1_signoff.rst
k1      e91bf29  ECO to GDS          +0.4        0        +8.1    -         0    -           v14_eco1_signoff.rst
v13     3846019  sign-off, stopped   -           -        -       -         -    -           v14_eco1_signoff.rst
k2      3846019  project checks      -           -        -       -         -    -           v14_eco1_signoff.rst
v14     3846019  sign-off FAIL       +6.3        0        +7.9    0         0    -           v14_eco1_signoff.rst
d1      3db40af  bench, probes       -           -        -       -         -    -           d1_document_probes.rst
b30     05462b5  bench               -           -        -       -         -    -           b30_lane_monitor.rst
b31     05462b5  bench               -           -        -       -         -    -           b31_slot_lane.rst
b32     05462b5  mutants check       -           -        -       -         -    -           b30_lane_monitor.rst
a1      3db40af  GDS                 +54.7       0        +10.2   0         0    -           v15_release13_signoff.rst
a2      3db40af  sign-off (partial)  +64.3       0        +9.6    -         0    -           v15_release13_signoff.rst
a3      fa98cca  GDS                 +53.9       0        +10.2   0         0    -           v15_release13_signoff.rst
a4      a966571  GDS                 +49.7       0        +10.1   0         0    32,076      v15_release13_signoff.rst
v15     a966571  sign-off PASS       +58.4       0        +9.7    0         0    32,076      v15_release13_signoff.rst
k3      a966571  project checks      -           -        -       -         -    -           v15_release13_signoff.rst
q53     a966571  check, bounded      -           -        -       -         -    -           v15_release13_signoff.rst
w2      a966571  views comparison    -           -        -       -         -    -           v15_release13_signoff.rst
b33     f03e2a4  bench, mutants      -           -        -       -         -    -           v15_release13_signoff.rst
d2      08e952f  RTL reading         -           -        -       -         -    -           d2_quad_output_wait.rst
b40     493546c  bench, FAIL         -           -        -       -         -    -           b40_ordered_after_terminate.rst
b41     493546c  bench, scratch      -           -        -       -         -    -           b40_ordered_after_terminate.rst
b42     493546c  bench, bad input    -           -        -       -         -    -           b40_ordered_after_terminate.rst
b44     2eeed8c  bench               -           -        -       -         -    -           b40_ordered_after_terminate.rst
b45     2eeed8c  bench, scratch      -           -        -       -         -    -           b40_ordered_after_terminate.rst
b46     2eeed8c  bench, scratch      -           -        -       -         -    -           b40_ordered_after_terminate.rst
a5      d61a339  GDS                 +33.4       0        +10.1   0         0    32,678      v16_release14_signoff.rst
v16     d61a339  sign-off PASS       +43.9       0        +10.0   0         0    32,678      v16_release14_signoff.rst
w3      d61a339  views comparison    -           -        -       -         -    -           v16_release14_signoff.rst
b43     45ed691  bench, mutants      -           -        -       -         -    -           v16_release14_signoff.rst
k4      2eeed8c  project checks      -           -        -       -         -    -           v16_release14_signoff.rst
v17     7295eec  sign-off PASS       +43.9       0        +10.0   0         0    32,678      v16_release14_signoff.rst
d3      3905ab5  derivation          -           -        -       -         -    -           d3_quad_output_wait.rst
b47     f83b9ae  bench, FAIL         -           -        -       -         -    -           b47_set_before_damage.rst
b48     f83b9ae  bench               -           -        -       -         -    -           b47_set_before_damage.rst
b49     f83b9ae  bench, bad input    -           -        -       -         -    -           b47_set_before_damage.rst
b50     f83b9ae  bench               -           -        -       -         -    -           b47_set_before_damage.rst
a6      04a37a1  GDS                 +31.3       0        +10.6   0         0    32,674      v19_release15_signoff.rst
v18     04a37a1  sign-off, ended     -           -        -       -         -    -           v19_release15_signoff.rst
v19     717a1a6  sign-off PASS       +40.6       0        +9.5    0         0    32,674      v19_release15_signoff.rst
w4      717a1a6  views comparison    -           -        -       -         -    -           v19_release15_signoff.rst
b52     717a1a6  bench               -           -        -       -         -    -           v19_release15_signoff.rst
b53     717a1a6  bench               -           -        -       -         -    -           v19_release15_signoff.rst
======  =======  ==================  ==========  =======  ======  ========  ===  ==========  =======================

Run v6 gives sign-off's own timing (WNS and hold from its extraction) and the flow's area and
routing figures of the same build. Runs i1-a to i1-d rebuilt the layout from the grid stage in scratch copies of commit e833a34
with the grid edits that their record gives. Variant c was then committed as 4e12cdd. Run v5 is
the whole sign-off on the layout of h1.

Runs c1 to r4 used the placement of p2, and their stage scripts were not yet committed. Runs v1
to v3 are sign-off's own timing of the final DEFs of f1, r3 and r4, with only the slack, clocks
(v1) and electrical checks run; the record names what each failed.

Run w1 rebuilt the layout of v6 from the same scripts for the hand-off views. Its WNS and hold
are the flow's own, and its DRC is the count of sign-off's deck outside the stock rules.

Runs l1, l2, x0 to x3, b5, b6, n1, n2 and b7 are bench, unit-bench and project-check runs of the changes
after run v6, with no layout. Run l2's RTL change stays on a side branch and was not taken. Run
l3 took that change with six-entry quad queues, and its WNS and area are the estimate and cell
area of synthesis, with no layout. Runs m2 and m3 are the first layout of the RTL after freeze, in
the frozen outline; m3 reran the ECO and final stages of m2's build with the hold margin of the
ECO stage. Their area is the flow's design
area after routing (m2) and after the ECO (m3).

Run v7 gives sign-off's own timing (WNS and hold from its extraction) and the flow's area and
routing figures of the same build. Two of the project's checks failed on its layout, as its
record gives.

Run v9 gives sign-off's own timing and the flow's area and routing figures of the same build, in
the same way. Every project check passed on its layout.

Run v11 gives sign-off's own timing and the flow's area and routing figures of the same build, in
the same way, and every project check passed on its layout. Run v10, the same sign-off on commit
1949159, was lost with its machine before its verdict. Run b8 is the clock-gate check on the
survivors of the mutants checks of v11 and v12, from commit 1949159 and from the clone of v12.
Run v12 gives sign-off's own figures of the quad grant fix in the same way as v11.

Runs q1 to q15 are formal runs of the quad arbitration wait on the RTL of commit 1949159, with
the harness of the commit given. Their results are refuted, bounded to a depth, proved or
undecided, as their record gives.

Runs q16 to q37 check the fix of the quad arbitration wait, with no layout: formal runs of the
quad wait harness, random, bench, check and mutant runs, and a synthesis of the reorder alone.
Runs q21 and q30 are bad inputs on the earlier RTL, and run q35 on a scratch copy of the reorder.

Runs q38 to q52 check the quad wait of the patched RTL of the ECO (its RTL commit 98cbd6c)
under the lane word spans of release 1.2, with no layout. The commit is that of the harness.
Run q43 is the bad input of the formal check and q50 of the random runs.

Runs b14 to b22 are bench, unit-bench and project-check runs of ECO 1 on commits of its patch
before it was taken into ``eco/waveney_pcs_eco1.patch``, each from the patched sources. Run k1 is
``make eco1``: the ECO on the routed database of v12's layout, with the flow's own timing after
its repair. Run v13 was the first whole sign-off of k1's layout; it was stopped after its frozen
check failed, as the record gives. Run k2 is the project's checks on k1's layout with the patched
copy's RTL and testbench, and run v14 the whole sign-off of release 1.2.

Run d1 is the probes behind the corrected figures of the interface specification and the
specification, bound into a copy of the testbench and into a random bench of the rate matching,
on the RTL of 3db40af with no layout.

Run d2 is a reading of the quad output arbitration and hand-out at 08e952f, with no simulation,
behind the wait statement of release 1.4. Run d3 is the derivation of the bound on that wait in
the specification, section 8.2, with the search of ``runs/d3_wait_bound.py`` and no simulation.

Runs b40 to b42 are the bench of commit 493546c with the case of an ordered set or a start right
after a terminate. Run b40 is on the RTL of release 1.3, run b41 in a scratch copy with the RTL of
commit d61a339, and run b42, the bad input of the counter check, on that RTL with the completed
terminate left out of IDLES_INSERTED.

Runs b44 to b46 are the bench with every terminate place held out of step, on the RTL of d61a339
(b44) and on scratch copies with a stand-in for mutant 21 in group 0 (b45 and b46).

Run a5 is the layout of release 1.4's RTL, and v16 its whole sign-off with the testbench of
release 1.3. Run b43 is the function checks with the testbench of the mend's first bench case,
and k4 the views and project checks on a5's layout.

Run v17 is ``make signoff`` from a clean clone of 7295eec, the release run of release 1.4, whose
layout equals a5's.

Runs b47 to b50 are the bench of commit f83b9ae with the case of an ordered set held half a block
before a block without a Clause 49 form. Run b47 is on the RTL of release 1.4 in a scratch copy,
b48 on the RTL of the mend, b49 the bad input of the case's guard, and b50 the 12 runs one after
another.

Run a6 is the layout of release 1.5's RTL at 04a37a1, and v18 its sign-off with the testbench of
release 1.4, which the machine's out-of-memory killer ended after 22 checks had passed. Run v19 is
``make signoff`` from a clean clone of 717a1a6, the release run of release 1.5, w4 the comparison
of its views with release 1.4's, and b52 and b53 the bench alone on the same commit, beside the end
of v19 and on a nearly idle machine.
