.. ------------------------------------------------------------------
.. power_f6.rst  release 1.0 rebuilt, its workload power by part
.. ------------------------------------------------------------------

=====================================================
Run record: release 1.0 rebuilt for its power (F6)
=====================================================

1 What was run
==============

Run F6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6"`` in a fresh
worktree of commit ``870276a`` (release 1.0) whose ``build/`` was a link
to an empty folder, started at 15:55 on 21 December 2026. The flow ran
unattended to the final database (``make finish``). The views and the
whole sign-off run that follow inside ``make signoff`` were stopped once
the final database was written, since run F5 had signed off the same
layout and the machine was needed for release 1.1's routing. Then
``signoff run signoff/whipbird_sync.toml --only power -j 2`` ran on F6's
final database, and ``scripts/power_by_unit.tcl`` grouped its
``power/instances.tsv`` by clock and unit (``runs/reports/F6_power_by_unit.txt``).

The final netlist and DEF have the checksums of runs F4 and F5
(``cbc09ef2``, ``2968e220``), and the routed repair and recovery lines
equal F5's line for line, so F6 is release 1.0's layout rebuilt. Stage
times, from the stage logs (release 1.1's first run and other checks
shared the machine from 17:45 on):

==========================  ==========  ==========================================
Stage                       Time        Notes
==========================  ==========  ==========================================
Synthesis                   236 s       one thread
Global placement            514 s
Clock tree                  1,214 s
Global route                1,705 s
Detailed route              8,557 s     peak 42.5 GB
Final views and report      691 s
==========================  ==========  ==========================================

2 Power by part
===============

Sign-off's ``power`` check on F6 gave the figures of run F5 to the last
digit (``runs/signoff.csv``). The table gives them with the cause of each
large part.

==========================  ==========  ==================================================
Figure                      F6          Cause
==========================  ==========  ==================================================
``power_mw``                51.163      \-
``clock_power_mw``          9.177       the free-running ``clk_core`` tree, 1,238 buffers
                                        (8.40 mW), which switches in every cycle to reach
                                        6,024 free-running flops and 9 gates
``sequential_power_mw``     8.898       the clock pins of 6,357 free-running flops, 7.98
                                        mW at 1.26 uW each; 8,739 flops behind the nine
                                        gates draw 0.92 mW
``combinational_power_mw``  1.160       lanes idle most of the workload (``wb_valid``
                                        2.5%, ``bin_valid`` 22% of cycles)
``macro_power_mw``          31.928      the locked 14.0 mW of the six SRAMs plus 17.93 mW
                                        that their abstract Liberty charges at 2.69 pJ on
                                        every clock edge, ``ce_in`` set or not
``workload_ns``             116,407.65  \-
``workload_energy_nj``      5,955.8     \-
``bench_cycles``            123,575     \-
==========================  ==========  ==================================================

The standard cells draw 19.235 mW of it: 51.163 mW less the SRAMs'
31.928 mW. Each SRAM's Liberty part is 2.98 to 2.99 mW (2.69 pJ at
1.0625 GHz is 2.86 mW, leakage and pin switching make up the rest). In
the workload ``ce_in`` is set on 3.0% of cycles at the sample buffers and
16.5% at the estimate SRAMs, so most of that energy is spent in idle
cycles. The README and the integration notes had given the SRAMs' part as
the 14.0 mW of the locked figures alone; both now give the sum.

3 Power by clock and unit
=========================

``scripts/power_by_unit.tcl`` counts a flop or clock buffer as
free-running when its clock comes from a clock port through buffers
alone, and as gated when a clock gate drives it. Logic cells lose their
unit's name in synthesis and are counted together. The SRAMs' rows hold
their Liberty part only.

==================  ==========  =======  ========
Part                Unit        Cells    mW
==================  ==========  =======  ========
free-running tree   clk_core    1,238    8.395
free-running tree   clk_cfg     68       0.217
free-running flops  u_acq       2,361    2.989
free-running flops  u_pilot     1,448    1.855
free-running flops  u_regs      1,346    1.575
free-running flops  u_eqrd      332      0.418
free-running flops  u_binin     241      0.321
free-running flops  u_rot       197      0.252
free-running flops  u_chest0    148      0.198
free-running flops  u_chest1    147      0.197
free-running flops  u_cordic    131      0.169
free-running flops  resets      6        0.006
gated flops         six units   8,739    0.917
gated trees         six units   1,538    0.506
clock gates         six units   9        0.004
logic               all         307,771  1.216
SRAMs (Liberty)     u_acq       2        5.969
SRAMs (Liberty)     u_chest0/1  4        11.958
==================  ==========  =======  ========

Of ``u_regs``'s 1,346 free-running flops, 1,014 are on ``clk_core``
(shadows, pilot table, core-side results) and 332 on ``clk_cfg``. The
free-running ``clk_core`` flops and the tree that feeds them draw 16.4 mW
of the standard cells' 19.2 mW, and the logic 1.2 mW, so the saving lies
in the clocks.

4 Clock tree
============

The release 1.0 tree at the clock tree stage, from
``scripts/report_gates.tcl`` on F6's ``4_cts.odb``: nine gates with
8,777 sinks behind them, each gate within 15 um of the centre of its
registers but ``u_acq.u_fine_gate`` (45.9 um). The largest spreads are
``u_pilot.u_gate`` (1,369 sinks over 90 by 194 um) and
``u_acq.u_fine_gate`` (546 sinks over 123 by 114 um). ``make clock-report``
and ``make final-report`` ran on F6's final database after the power
check, and their reports equal those of runs F4 and F5 line for line but
for the header (``runs/reports/F4_clocks_SS.txt``, its TT and FF twins
and ``runs/reports/F4_final_report.txt``). At SS, ``clk_core`` reaches
14,761 sinks with a mean insertion delay of 389.5 ps and 105.5 ps of
skew, and ``clk_cfg`` 335 sinks at 391.4 ps with 5.2 ps.

5 What was not run
==================

The views, the whole sign-off run and the project's checks of
``make signoff`` other than the clock and final reports were stopped on
purpose, as said in Section 1. Every figure above comes from F6's
``power`` check and from scripts on its databases.
