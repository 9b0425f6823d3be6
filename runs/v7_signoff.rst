=================================================
Run v7: make signoff from a clean checkout, PASS
=================================================

Run v7 is ``make signoff SIGNOFF_FLAGS="--record -j 12" LAYOUT_THREADS=8 ROUTE_THREADS=12
THREADS=8`` in a fresh clone of commit c8a18cb, the RTL after freeze with the ring crossing's
reset handshake, idle groups of four on single-lane ports and the closed review case R30, in the
frozen outline. It rebuilt the seven-layer set-up, synthesis and every layout stage to the GDS
(about ten minutes), ran the whole sign-off (131 minutes, with the machine also running other
jobs in its first half hour), wrote the hand-off views and ran the project's own checks. The
sign-off command gave::

   SIGNOFF PASS waveney_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is committed with
this record. Two of the project's own checks failed, so the block is not signed off (section
Project checks below).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  size         2 of 2 items passed, 123 s
   PASS  placement    4 of 4 items passed, 204 s
   PASS  structure    6 of 6 items passed, 223 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  macros       7 of 7 items passed, 314 s
   PASS  bench        15 of 15 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  crossings    7 of 7 items passed, 653 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  rtl          6 of 6 items passed, 1851 s
   PASS  lvs          7 of 7 items passed, 1909 s
   PASS  electrical   13 of 13 items passed, 3025 s
   PASS  parasitics   3 of 3 items passed, 3047 s
   PASS  slack        36 of 36 items passed, 3059 s
   PASS  corners      11 of 11 items passed, 3059 s
   PASS  gatesim      22 of 22 items passed, 3994 s
   PASS  mutants      2 of 2 items passed, 4225 s
   PASS  drc          3 of 3 items passed, 4262 s
   PASS  routing      6 of 6 items passed, 5227 s
   PASS  power        4 of 4 items passed, 6721 s
   PASS  ir           2 of 2 items passed, 7647 s
   PASS  exceptions   3 of 3 items passed, 7863 s
   PASS  constrained  19 of 19 items passed, 7866 s
   PASS  clocks       16 of 16 items passed, 7866 s
   PASS  sdc          21 of 21 items passed, 7868 s
   PASS  goals        6 of 6 items passed, 0 s

The goals read 1.4201 blocks per cycle, a largest latency at the set point of 28 cycles, a
spread of 0, a die of 51,266 um2 (at most 51,300) and a ratio of 1.2469. The sign-off command
counted 151,463 synthesized cells against the planned 300,000 ceiling.

Timing
======

The worst slacks of every mode and corner are given below in ps, on sign-off's own extraction,
with the endpoint of each.

=======  ======  ======  ============  =====  ===========
Mode     Corner  Setup   Output setup  Hold   Output hold
=======  ======  ======  ============  =====  ===========
func     SS      +48.5   +238.9        +28.1  +84.9
func     TT      +195.0  +309.7        +16.4  +59.0
func     FF      +256.1  +352.2        +9.9   +42.9
shift    SS      +666.0  +4747.0       +28.1  +84.9
shift    TT      +740.9  +4819.2       +16.4  +59.0
shift    FF      +782.3  +4860.5       +9.9   +42.9
=======  ======  ======  ============  =====  ===========

The paths behind these figures are listed below as sign-off printed them.

::

   setup/func/SS   0.048455 ns  g_group[0].u_group.u_rate_match.quad$_DFF_P_/QN
                                to g_group[0].u_group.u_rate_match.port_logic[2].debt_some$_SDFF_PP0_/D
   setup/func/TT   0.19496 ns   blk0_ready to g_group[0].u_group.u_out.spare_data[77]$_DFFE_PP_/D
   setup/func/FF   0.25613 ns   blk0_ready to g_group[0].u_group.u_out.spare_data[77]$_DFFE_PP_/D
   hold/func/SS    0.028088 ns  g_group[0].u_group.g_bank[2].u_bank.writers[1].writer.hold_data[36]
                                to ...writers[0].writer.hold_data[35]$_DFFE_PP_/SI (scan path)
   hold/func/FF    0.009916 ns  g_group[0].u_group.g_demux[3].u_demux.lead_data[24]$_DFF_P_/QN
                                to g_group[0].u_group.g_demux[3].u_demux.side_data[28]$_DFF_P_/SI (scan path)
   setup/shift/SS  0.66597 ns   u_ring_node.req_addr[4] to u_reg_file.capture_addr[4]
   output_setup    0.23893 ns   g_group[1].u_group.u_out.blk_port[1] to blk1_port[1] (func, SS)
   min_period      0.752 ns     deskew macro read clock, every mode and corner

The core_clk tree has a mean insertion of 419.8 ps at SS, the port registers lie within 15.1 ps of
it (limit 45.5 ps), and the worst clock slew is 24.1 ps at TT. The worst setup path at SS now runs
inside rate matching's pacer (run v6: from blk0_ready to an output register, +77.4 ps).

Power, IR drop and grid
=======================

The workload gives 98.4 mW at TT: 58.1 mW internal, 23.8 mW switching and 1.5 mW leakage. The
clock network takes 17.6 mW and the ten deskew macros 27.0 mW (their Liberty power plus the
specification's 1.5 mW each). The static drop, fed at the 288 points of each rail under the 30
bump pads, is given below with its worst place::

   drop/VDD: 1.7793 % (at most 3), 12.5 mV at g_group[1].u_group.g_bank[0].u_bank.ram.macro (147.528, 17.736)
   drop/VSS: 2.3256 % (at most 3), 16.3 mV at g_group[0].u_group.g_bank[3].u_bank.ram.macro (193.608, 184.608)

Power and IR figures rest on a typical-only macro model and are estimates. The project's share
check gave the straps 17.17% of the M6 tracks (544 of 3,168) and 17.54% of the M7 tracks (693 of
3,950), limit 20%, the same at every mode and corner, since the grid does not change with them.

Project checks
==============

The project's checks (``make checks`` on the final layout) gave the results below.

============================  =====================================================
Check                         Result on the layout of v7
============================  =====================================================
Ring crossing unit bench      PASS, twelve ring periods from 0.93 to 201 ns
Reset check, RTL              PASS (483 core cycles, 50 clock gates)
Reset check, final netlist    FAIL: every one of the 30 clock gates has an unknown
                              enable from 83 ns, the first cycle after reset ends
                              (11,800 gate failures, 0 output failures)
Clock-gate check              PASS (resets and reconfigure runs)
Scan flush, 16 chains         PASS (1,877 or 1,878 flops on 15 chains, 141 on one)
SLVT share                    0.70% (1,220 of 174,401 cells), limit 25%
M6 / M7 strap share           17.17% / 17.54%, limit 20%
Outline                       PASS, core 250.668 x 200.610 um as frozen;
                              utilization 47.34% at the floorplan
Power sources                 PASS (288 VDD, 288 VSS feed points)
Queue entry                   FAIL in quad (176 blocks 2 cycles late) and
                              reconfigure (35 blocks 2 or 3 late); exact at 100G
                              and 40G in the other five runs
Hand-off views                PASS (42 items: LEF, SS, TT and FF models, SDC per
                              mode, GDS, netlist and SPEF)
============================  =====================================================

The four-state check of the final netlist passed on the layout of run v6. The RTL after freeze
changed the core reset path (the fixed 64-cycle extension was removed, and the group resets now
follow the synchronized reset), and the RTL check, which passes, resolves unknowns more
optimistically than the netlist. A probe added to a scratch copy of the check's testbench on the
same netlist showed the group reset of group 0 unknown from 83 ns and its restart counter from
84 ns, while the core reset and core_in_reset were known and low::

   t=80000 rst=0 group_rst[0]=0 core_in_reset=0 restart_count[0]=0
   t=83000 rst=0 group_rst[0]=x core_in_reset=0 restart_count[0]=0
   t=84000 rst=0 group_rst[0]=x core_in_reset=0 restart_count[0]=x

The restart term, a register write strobe behind the ring crossing, is therefore unknown as soon
as the reset ends, which the removed 64-cycle extension had covered. It is not yet fixed, and the
check is listed as open (``reset_check_netlist``). The queue-entry failure is the arbitration wait of review
finding R24 (``latency_entry_quad``).

Against run v6
==============

The figures of the two runs are compared below.

===============================  ==============  ==============
Figure                           v6              v7
===============================  ==============  ==============
Synthesized cells                145,966         151,463
Utilization at the floorplan     45.98%          47.34%
Die                              51,266 um2      51,266 um2
Setup, func, SS                  +77.4 ps        +48.5 ps
Hold, func, SS / FF              +12.4 / +2.9    +28.1 / +9.9
Power, workload, TT              96.9 mW         98.4 mW
IR drop, VDD / VSS               1.70% / 2.19%   1.78% / 2.33%
SLVT share                       0.88%           0.70%
Latency, set point, max          28 (raw)        28
Latency spread, set point        3 to 6 (raw)    0
Coverage, lines / branches       98.6% / 98.3%   98.7% / 97.7%
Mutants, all / control           28/30, 20/20    28/30, 20/20
Bench time                       31.8 s          59 s
===============================  ==============  ==============

Notes
=====

* DRC ran the kit's deck on 110 of the die's 546 windows. 111,951 markers lie in 11 rules that
  stock blocks break too, and are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS deck and no antenna
  rules.
* The two surviving mutants (12 and 14) hold a clock gate open. The project's clock-gate check
  fails on both (run b5).
* The bench's runs took 59 s in sign-off, against the 40 s of the testbench budget, under the
  run's own load. They are listed as open (``bench_seconds``).
* ``signoff run signoff/waveney_pcs.toml --release`` was started on the same build, and was
  stopped after a few minutes to keep memory for this run. It was not run to its verdict.
