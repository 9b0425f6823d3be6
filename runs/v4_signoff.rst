=====================================================
Runs v4 and x1: the whole sign-off on the rebuilt block
=====================================================

Run v4 is ``signoff run signoff/waveney_pcs.toml -j 8`` on the layout of run h1 (the RTL of
commit 7418d32, built by ``make gds``), with the configuration of that commit. It was started at
20:10 and had not reached its verdict when this record was written about 80 minutes later:
DRC on the GDS windows, the gate-level simulations, the power workload on the final netlist and
the clocks check were still running, so drc, gatesim, power, ir, routing, clocks, sdc,
constrained, exceptions, mutants, goals and record have no result from it.

The checks that finished are listed below as the run printed them.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 58 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  structure    6 of 6 items passed, 131 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  bench        14 of 14 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  macros       7 of 7 items passed, 288 s
   FAIL  crossings    2 of 3 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 1228 s
   PASS  electrical   13 of 13 items passed, 1926 s
   PASS  parasitics   3 of 3 items passed, 1930 s
   PASS  slack        36 of 36 items passed, 1934 s
   PASS  corners      11 of 11 items passed, 1934 s
   PASS  rtl          6 of 6 items passed, 2987 s

The worst slacks of the timing reports are given below, in ps, on the run's own extraction.

=======  ===========  ==========  ==========
Mode     Setup at SS  Hold at SS  Hold at FF
=======  ===========  ==========  ==========
func     +57.6        +23.4       +4.6
shift    +653.5       +23.4       +4.6
=======  ===========  ==========  ==========

Crossings
=========

v4 failed crossings on 79 crossings of the ring access that no ``[[crossing]]`` entry named:
the request and acknowledge toggles and the core-in-reset level into their synchronizers, and
the held request and reply words. The configuration now names the three toggles and the level as
synchronizers and the two held words as qualified by them. Run x1, ``--only crossings`` on the
same layout, then passed 6 of 6 items.

What is left
============

The whole run has to be repeated to its verdict. The hold slack at FF (+4.6 ps) is thin, and
about half of the 8,067 hold buffers of the tree stage sit on scan shift paths where chains
stitched by location cross clock-gate branches.
