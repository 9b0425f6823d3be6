================================================
Run h1: rebuild of the frozen stages from the RTL
================================================

Run h1 is ``make gds`` from the RTL of commit 7418d32 (the lock engine's clock fix and the
rate-match read rewrite are in), with all stage scripts committed. Every stage ran again, from
synthesis to the GDS and its layer check, in about seven minutes on four to eight threads.

The figures below are the flow's own, in func mode, on placement estimates up to the tree and on
the flow's extraction after routing.

=================================  ==================
Figure                             h1
=================================  ==================
Synthesized cells                  145,976
Synthesis estimate of slack        -70 ps
Die (um)                           252.83 x 202.77
Width to height                    1.247
Utilization at the floorplan       45.98%
Placed cells                       154,499 (0.5% SLVT)
Setup slack after placement        +46.9 ps (ideal clocks)
Hold buffers at the clock tree     8,067
Setup / hold at SS after the tree  +34.1 / +19.4 ps
Setup / hold at FF after the tree  +238.4 / +6.6 ps
Global route overflow              0
Router violations                  0
Setup / hold at SS after routing   +45.9 / +23.0 ps
Setup / hold at FF after routing   +254.6 / +6.7 ps
Setup and hold TNS                 0
Design area after routing          27,438 um2 (55%)
M6 / M7 strap track share          11.9% / 11.7%
GDS layer check                    pass, no shape on V7, M8, V8 or M9
=================================  ==================

The ECO stage found nothing to repair. The detailed router left 76 markers among cells and
supplies that it does not count as violations (the first a cut short on V4); sign-off's routing
check reads them afresh. The full sign-off run on this layout is recorded with its own id.
