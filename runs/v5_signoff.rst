=========================================
Run v5: the whole sign-off to its verdict
=========================================

Run v5 is ``signoff run signoff/waveney_pcs.toml -j 10`` on the layout of run h1 (the RTL of
commit 7418d32, built by ``make gds``) with the configuration of commit f53936c. It ran for 112
minutes and reached its verdict::

   SIGNOFF FAIL waveney_pcs (not signed off): 26 passed; failed: ir, record; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the block ran. The lines below are as the run printed them.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  bench        14 of 14 items passed, 128 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  macros       7 of 7 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  crossings    6 of 6 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 908 s
   PASS  electrical   13 of 13 items passed, 2726 s
   PASS  parasitics   3 of 3 items passed, 2741 s
   PASS  corners      11 of 11 items passed, 2746 s
   PASS  slack        36 of 36 items passed, 2746 s
   PASS  rtl          6 of 6 items passed, 2767 s
   PASS  gatesim      20 of 20 items passed, 3849 s
   PASS  drc          3 of 3 items passed, 4246 s
   PASS  routing      6 of 6 items passed, 4603 s
   OPEN  mutants      1 of 2 items passed, 4762 s
   PASS  power        4 of 4 items passed, 6369 s
   PASS  exceptions   3 of 3 items passed, 6460 s
   PASS  constrained  19 of 19 items passed, 6462 s
   PASS  clocks       16 of 16 items passed, 6462 s
   PASS  sdc          21 of 21 items passed, 6463 s
   FAIL  ir           0 of 2 items passed, 6712 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Timing
======

The worst slacks of the timing reports are given below in ps, for every mode and corner, on the
run's own extraction.

=======  ======  =====  ===========  ============  ==========  ===========
Mode     Corner  Setup  Output setup  Hold         Output hold  Pulse width
=======  ======  =====  ===========  ============  ==========  ===========
func     SS      +57.6  +235.3       +23.4         +88.9        +369.7
func     TT      +198.7 +313.6       +12.1         +60.9        +405.6
func     FF      +253.9 +358.7       +4.6          +43.8        +421.8
shift    SS      +653.5 +4770.6      +23.4         +88.9        +4915.2
shift    TT      +730.4 +4835.4      +12.1         +60.9        +4951.1
shift    FF      +774.1 +4871.2      +4.6          +43.8        +4967.5
=======  ======  =====  ===========  ============  ==========  ===========

The clock tree reaches 27,699 clock pins. The port registers of core_clk lie within 11.9 ps of
their mean arrival at SS (limit 45.5 ps), and the worst clock slew is 24.3 ps at TT (limit 60 ps).
No pin breaks a slew or capacitance limit. The gate-level runs of all ten bench runs passed on
the synthesized and the final netlist, from three random starts and from all ones.

Power and IR drop
=================

The workload gives 96.6 mW at TT: 56.8 mW internal, 23.3 mW switching and 1.5 mW leakage, of
which 17.2 mW is in the clock network and 26.9 mW in the ten deskew macros (their Liberty power
plus the specification's 1.5 mW each). These figures rest on a typical-only macro model and are
estimates.

The static drop failed on both rails::

   fail drop/VDD: 5.0739 % (at most 3), 35.5 mV at g_group[1].u_group.g_bank[1].u_bank.ram.macro
   fail drop/VSS: 4.6344 % (at most 3), 32.4 mV at g_group[1].u_group.g_bank[2].u_bank.ram.macro

The average drop on VDD was already 19.7 mV. Summing the loss of each supply wire from the
run's current file (I squared R with the kit's sheet resistance and the strap widths) gave
1.75 mW on the M7 straps, 0.72 mW on M6, 0.37 mW on M5 and 0.17 mW on the M1 and M2 rails, so
most of the drop builds up where the current spreads out from each feed point along a single M7
strap. Each bump was given as one point at its centre on the one or two straps under it. The fix
is in run i1.

Other items
===========

* mutants: 20 of 30 caught with the bench of that commit, which the next bench raises to 28
  (run b4).
* record: runs/signoff.csv did not exist yet. The next whole run records it.
* DRC ran on 110 of the die's 546 windows, and 78,228 markers lie in 12 rules that stock blocks
  break too and are not judged. LVS traced the GDS's metal and vias to the cells' pins. The kit
  has no antenna rules.
