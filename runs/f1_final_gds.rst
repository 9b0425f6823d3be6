===============================
Run f1: final views and the GDS
===============================

The run took the database of the ECO stage (unchanged from run r2) through ``flow/final.tcl``
and the GDS targets of ``make gds``: the final database, DEF, netlist without taps and fill,
SPEF from the flow's extraction, the GDS merged by the flow's KLayout script with the
generated seven-layer tech, and the layer check ``scripts/check_gds_layers.py`` against the
kit's layer map. The design is that of run p2 (commit 5327f79); the stage scripts were not
committed.

Cause
=====

The first stream failed the layer check:

::

   FAIL: 10 shapes on 26/0, a layer the kit does not name

The ten shapes were the soft placement blockages over the macro pin channels. The tech's DEF
reader writes placement blockages to a layer of their own, and KLayout gave it the first free
number.

Fix
===

``flow/final.tcl`` removes the placement blockages before it writes the final database and
DEF, since they guide only the placer. The stream then passed:

::

   PASS: 38 layers with shapes, none of V7, M8, V8, M9, V9 or unnamed

The check was also run on a small GDS drawn for the purpose, with one box each on M7, M8 and
V8. It failed as it should, naming M8 (80/0) and V8 (85/0), and exited with 1.

Figures
=======

The table gives the final figures on the flow's extraction, in func mode.

==============================  ==============
Figure                          f1
==============================  ==============
Setup slack at SS               +67.6 ps
Hold slack at SS                +17.1 ps
Setup slack at FF               +266.2 ps
Hold slack at FF                +5.9 ps
Setup and hold TNS              0
Slew, load and fanout misses    0
Design area                     27,473 um2
GDS size                        299 MB
GDS layer check                 pass
==============================  ==============

The deskew macro has no layout in the kit, so it streams as an empty cell, which the decks take
as a black box. The merge allowed it by name and reported no other empty or orphan cell.

What was not checked
====================

Sign-off was not run on this GDS, so the kit's DRC and LVS and sign-off timing remain to be
seen. The SPEF is the flow's extraction, not sign-off's.
