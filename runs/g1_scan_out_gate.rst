===========================================
Run g1: scan outputs held low outside shift
===========================================

On the layout of run h1 the four-state reset check of the netlist failed: scan_out of 14 of the 16
chains stayed unknown after reset in the functional mode. The chains end on data flip-flops that
have no reset, and scan_out was the last flop's QN. The RTL check passed, because scan_out is tied
low there until the layout stitches the chains.

The stitching stage now ends each chain in an AND2 with scan_en, placed at the chain's last flop
and legalized with the rest. scan_out is then 0 whenever scan_en is 0. The floorplan check and the
chain tracer follow a chain through that gate only where its other input comes from scan_en.

Run g1 is ``make gds`` from the stitching stage on, at commit ad72df6, followed by
``make -k checks CHECK_LAYOUT=6_final`` on its layout.

=================================  ======================  ======================
Figure                             h1                      g1
=================================  ======================  ======================
Netlist reset check                FAIL (14 chains X)      PASS
Scan flush, 16 chains              PASS                    PASS
Floorplan check                    PASS                    PASS
Setup / hold at SS after routing   +45.9 / +23.0 ps        +41.2 / +13.8 ps
Setup / hold at FF after routing   +254.6 / +6.7 ps        +238.4 / +6.0 ps
Global route overflow, violations  0, 0                    0, 0
=================================  ======================  ======================

The floorplan check was seen to fail on a copy of the stitched DEF in which scan_en was taken off
the gate of chain 0. The power-sources check of that run failed only on the source file named in
the table's header line (the run's own build folder), not on any point.
