================================================
Run i1: power grid rebuilt for the static drop
================================================

Run v5 failed IR drop at 5.07% on VDD and 4.63% on VSS, against 3%. Its current file showed most
of the loss on M7 next to the feed points (run v5). Each bump had been given as one point on the
one or two M7 straps under its centre, so all of a bump's current entered the grid through a
single 0.544 um square.

Two changes followed. A bump's pad, taken as 16 um square, lands on every strap of its rail that it
covers along its whole length, so each such strap now gets a feed point every 2 um over 16 um.
The straps got the metal that the 20% track limit leaves. The widest M7 wire is 0.544 um, so M7
went from an 11.52 um to a 7.68 um pitch, which also puts two straps of each rail under every
pad. The grid's own share target went from 15% to 18%.

The variants were compared with OpenROAD's static solver (analyze_power_grid) in scratch
sessions that are not part of the project, as a diagnosis only: the routed layout, the kit's
resistances, the workload's instance power from run v5 (each new instance at the mean of its
cell), and the flow's feed points. On the layout of h1 with its one-point feeds it gave v5's
5.07% on VDD. Each variant was routed from the grid stage in a scratch copy.

=======  ====================================  =========  =========  ======  =====  =======
Variant  Straps (width / pitch, um)            M6 share   M7 share   VDD     VSS    Setup
=======  ====================================  =========  =========  ======  =====  =======
h1       M5 0.12/3.24, M6 0.288/7.2,           11.9%      11.7%      5.07%   -      +45.9
         M7 0.544/11.52, one point a strap
pad      h1's grid, points along the pad       11.9%      11.7%      3.31%   -      -
d        M6 0.416/7.2, M7 0.544/7.68           15.5%      17.5%      2.02%   2.94%  +33.1
a        as d, M6 pitch 6.4                    17.2%      17.5%      1.90%   2.49%  +31.3
b        as d, M5 0.216                        15.5%      17.5%      1.77%   2.55%  +35.3
c        as d, M6 pitch 6.4 and M5 0.216       17.2%      17.5%      1.67%   2.17%  +70.5
=======  ====================================  =========  =========  ======  =====  =======

Setup is the flow's final figure at SS, in ps. All variants routed with no overflow and no router
violation, and held FF hold between +4.0 and +6.6 ps. The worst VSS spot of variant d lay at the
north edge among the clock buffers of the macros' gates, about 40 um from the nearest VSS bumps.
The solves left out up to 5% of the power (new instance names without a figure), so they
understate the drop by about that share.

Variant c went into the flow (commit 4e12cdd). Its figures are those of the whole sign-off run
v6, which alone signs IR off.

Feed model
==========

After run v6, the same scratch solve was repeated on v6's layout with the workload's instance
power of v5 (94.4 mW) and two stricter feed models: every strap under the pad fed only at the
pad's centre gave 2.54% on VDD and 2.99% on VSS, and one point a bump on the nearest strap of its
rail gave 4.08% and 3.89%. The pass of run v6 (1.70% and 2.19%) therefore rests on the 16 um pad
model, which the specification and the integration notes now state as a condition on the chip.

Run i1-e rebuilt the layout of v6's grid from the grid stage in a scratch copy with the M7 pair
pitch at 8.00 um, which divides the bump pitch, so that every bump lies within 0.6 um of a strap
of its rail (review finding R19). Setup came out at +57.4 ps and FF hold at +3.0 ps. The same
solve gave 1.73% and 2.20% with the pad model and 3.98% and 4.14% with one point a bump, against
1.67% and 2.17%, and 4.08% and 3.89%, on v6's grid. The aligned grid was not taken.
