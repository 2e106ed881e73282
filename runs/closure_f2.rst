.. ------------------------------------------------------------------
.. closure_f2.rst  second full pass: grid, clock trim, routed repair
.. ------------------------------------------------------------------

=====================================
Run record: second full pass (F2)
=====================================

1 What was run
==============

Run F2 rebuilt the block from RTL ``621842e`` on 8 threads with the
committed scan-port budgets and the fixes below, each aimed at one open
class of run F1. Synthesis, floorplan, placement and the clock tree ran
from commit ``d094bc4``, global and detailed routing from ``f39308e``.
Timing is in ps, worst over SS and FF as the flow reports it.

=================  ==============================================  =========================
Class of F1        Change                                          Files
=================  ==============================================  =========================
``drc``, ``ir``    M6 and M7 straps between the M5 straps and the  ``flow/pdn.tcl``
                   M8/M9 mesh, so that no via stack lands a wide
                   pad; mesh pitch 25 to 6.4 um
``ir``             feed points on every M9 strap of the rail       ``scripts/bump_sites.tcl``
                   under a bump's 16 um pad
``electrical``     design repair 20% under the 320 ps slew limit   ``flow/place.mk``,
                                                                   ``flow/eco.tcl``
``slack`` (hold)   scan ports budgeted in ``func.sdc``, so the     ``constraints/func.sdc``
                   flow repairs their hold
``slack`` (setup)  ``clk_cfg`` delay stage trimmed after global    ``flow/cfg_stage.tcl``,
                   route and on the routed extraction              ``flow/post_grt.tcl``,
                                                                   ``flow/eco.tcl``
=================  ==============================================  =========================

2 Grid on the floorplan
=======================

Before placement, the floorplan database with the new grid was streamed
to GDS (tap cells and grid only) and the kit deck's rules for M4 to M9 and
V4 to V8 were run on it. The deck found no marker of ``M6.W.2``,
``V7.M7.EN.1`` or any spacing rule. It found 179 markers in four
via-array classes that stock blocks also break and that sign-off does not
judge (``V7.M8.AUX.2`` 147, ``V6.M7.AUX.2`` 28, ``V4.M5.AUX.2`` 2,
``V5.M6.AUX.2`` 2, each counted once in its via cell).

3 Flow stages
=============

The table gives F2's figures by stage beside F1's.

==================  =================  =================  ==================================================
Stage               F1 setup / hold    F2 setup / hold    F2 notes
==================  =================  =================  ==================================================
Synthesis           \-                 \-                 118,636 cells
Placement           -356.8 / -10.8     -358.2 / -10.8     ideal clocks, no repair; TNS -27,261
Clock tree          -25.3 / +14.4      -25.7 / +14.8      12 ``clk_cfg`` delay buffers (437.3 against
                                                          441.7 ps), 5,983 hold buffers
Global route        -23.5 / +15.0      +5.1 / +15.0       no overflow; M6 and M7 resources 11% lower for
                                                          the straps; 132 buffers, 216 hold buffers
==================  =================  =================  ==================================================

The global-route parasitics gave both clock means at SS within 0.1 ps
of each other (``clk_core`` 450.7 ps, ``clk_cfg`` 450.8 ps, FF gap
+5.5 ps), so the trim after global route changed no buffer. These means
are the placement estimate's (441.7 ps after the tree), not the routed
tree's, so the stage is trimmed again on the extraction.

Two tries of a trim before the flow's own global route stopped with
``[ERROR EST-0104] inconsistent parasitics state``: once on the second
``estimate_parasitics -global_routing`` after a buffer was removed under
incremental global routing, and once in the flow's ``repair_design`` after
the hook had routed and estimated on its own. The trim was moved after the
flow's global route and repair, and restricted to LVT and RVT cells of the
same footprint there, so that it needs neither a new estimate nor
legalization.

4 Detailed routing
==================

The detailed router finished with no violation in 2 h 8 min on 8 threads
and 43.0 GB at its peak (F1: 1 h 52 min, 41 GB). The counts after each
pass were close to F1's, so the denser grid cost time, not routability:

======  ==========  ==========
Pass    F1          F2
======  ==========  ==========
0       23,224      23,205
1       2,062       2,214
2       1,014       1,098
3       28          41
end     0           0
======  ==========  ==========

Signal wire length is 577,493 um with 1,121,724 vias. The flow's own
IR analysis of the final report, with vectorless power of 290 mW at SS
and every M9 strap fed, read a worst drop of 3.44% on VDD. Sign-off
judges the drop at the workload's power from the bump feed points
(Section 6).

5 Register names against the RTL
================================

The ``rtl`` check of run F1 found 1,207 RTL registers and 1,172 netlist
registers without a partner. The same check on F2's synthesized netlist
(``signoff run ... --only rtl`` on ``1_2_yosys.v`` and the floorplan
database) gave the same counts, so the layout is not the cause:

::

  note: 1207 registers of the RTL have no partner: u_acq.u_detect.sample_history[15][46], ...
  note: 1172 registers of the final netlist have no partner: u_acq.u_detect.antenna_i[0][27], ...

The unpaired names belong to unpacked register arrays that every reader
reads whole, such as ``sample_history [0:15]`` of 48 bits. Synthesis
turns such an array into a memory, and its ``opt_mem_widen`` pass merges
elements that are always read together into wide words, so the netlist
names ``sample_history[0]`` and ``sample_history[1]`` of 384 bits each,
where the RTL reader of sign-off names sixteen elements of 48. The
registers that the check then found different read these arrays. The
hold-over copies of the packet-end signals kept their names and paired.

``flow/canonicalize.tcl`` maps register arrays to flops per element
(``proc``, ``memory_collect``, ``memory_map``) right after the RTL is
read (``SYNTH_CANONICALIZE_TCL``), before synthesis can widen them. A
synthesis with it (117,469 cells against 118,636, the same area within
0.2%) passed the ``rtl`` check on its synthesized netlist: every register
paired, 47 of 47,417 compare points rest on the random runs, and the only
failure was the pending row that no longer had a miss under it. F2 was
synthesized before this change and keeps the widened names, so its
``rtl`` check still fails; the next run carries the change.

6 Sign-off
==========

The whole ``signoff run signoff/whipbird_sync.toml --record`` ran on F2's
final database, which went from detailed routing to ``make finish``
without the routed repair stage (Section 7). It ended as below, with
``electrical`` failed because its miss was not yet in ``signoff/pending``
when the run started, and ``faults`` passing all four entries (each
check fails on its damaged copy). The verdict lines are in
``runs/reports/F2_signoff.txt``, and ``runs/signoff.csv`` was written by
this run.

::

  SIGNOFF FAIL whipbird_sync (not signed off): 26 passed; failed: electrical; open: rtl, slack;
  not applicable: frozen, antenna, rebuilt, levels, record

With the ``electrical`` row listed, a rerun of ``--only electrical,slack``
ended ``SIGNOFF PARTIAL`` with both open and nothing failed
(``runs/reports/F2_signoff_rerun.txt``). The table gives each class that was open
after F1 with its figures before and after.

============  ======================================  ======================================
Check         Run F1                                  Run F2
============  ======================================  ======================================
drc           M6.W.2 188, V7.M7.EN.1 30               none beyond a stock block's on the 129
                                                      of 644 windows that the check drew
ir            VSS 5.29%, VDD 3.29% (limit 2%)         VSS 1.07% (7.5 mV), VDD 0.63% (4.4 mV),
                                                      worst at the sample-buffer SRAM
                                                      ``u_acq.u_sbuf0`` (10.0, 22.4 um)
slack         setup -10.3 ps (func SS, clk_cfg to     setup +0.3 ps (func SS); hold -3.6 ps
              clk_core); hold -47.3 ps (scan_in)      (TT) and -8.9 ps (FF), 10 endpoints
                                                      from ``u_regs.u_core.response_rdata``
                                                      to ``u_regs.s_axil_rdata`` (clk_core to
                                                      clk_cfg); shift hold -16.5 to -19.9 ps
                                                      from ``rst_core_n`` and ``rst_cfg_n``
electrical    5 pins, worst 369.5 ps (limit 320)      1 pin, ``wire3258/A`` 355.3 ps at SS
rtl           1,204 registers differ, 1,207 unpaired  the same (Section 5): 1,204 of 14,603
                                                      registers differ, 1,207 RTL registers
                                                      unpaired
============  ======================================  ======================================

The drop fell about five-fold on VSS and VDD. The mesh's sheet
resistance fell four-fold, and each bump now feeds two or three straps
of its rail. The scan inputs, budgeted in the flow's SDC, meet hold.

The two remaining hold groups have one cause each. The routed trees
left ``clk_cfg`` 55.6 ps late at SS and 34.0 ps late at FF, so paths
from ``clk_core`` to ``clk_cfg`` lost hold at TT and FF. The routed repair
stage trims exactly this (Section 7). In scan shift, the reset pins are
timed as inputs with no hold time before the mean arrival, while the
functional constraints that the flow reads carry a hold false path from
them, so no stage repaired them. ``constraints/flow.sdc`` now puts that
check back for repair (commit ``41f6b7c``). The one slew miss is the net
from the pin ``pri_i0[0]`` to a wire buffer that placement pulled
away from it; the routed repair stage moves such buffers to their pins.

7 Routed repair
===============

``make eco`` (``flow/eco.tcl``) ran on a copy of F2's routed database
(variant ``eco``, 4 threads) beside the sign-off run. On the flow's own
extraction, before any edit, it read setup +0.3 ps and hold -8.9 ps, and
the same ``clk_cfg`` gap that the clock report gives:

::

  eco: routed   setup      0.3 ps (tns        0.0), hold     -8.9 ps (tns      -28.9)
  cfg_stage: start                        12 buffers  SS clk_core  363.5  clk_cfg  419.1  gap  +55.6 ps
  cfg_stage: start at FF: gap  +34.0 ps
  cfg_stage: removed clk_cfg_delay_1113358 11 buffers  SS clk_core  363.5  clk_cfg  393.7  gap  +30.1 ps
  cfg_stage: removed clk_cfg_delay_1013357 10 buffers  SS clk_core  363.5  clk_cfg  368.9  gap   +5.3 ps
  cfg_stage: clk_cfg_delay_013347 as BUFx5_ASAP7_75t_L gap   -1.9 ps
  cfg_stage: end at FF: gap   +1.5 ps
  eco: 215 port buffers moved to their pins
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  eco: 513 nets routed again

One buffer of the stage moves the SS gap by 25 ps, and the resizing
closed the rest to 1.9 ps. Repair then fixed three slew violations and two
hold endpoints with its 5 ps margin and found no setup violation. The
stage's detailed route of the 513 nets did not stay local: its first pass
walked the whole die (10% after 9.5 minutes, 27.6 GB on 4 threads), and
the process was killed for memory after 62 minutes, with the sign-off run
sharing the machine:

::

  Completing 10% with 0 violations.
  elapsed time = 00:09:26, memory = 27610.87 (MB).
  bash: line 1: 20733 Killed   .../openroad -exit -no_init -threads 4 -no_splash /work/main/flow/eco.tcl

So the repaired database went through neither ``make finish`` nor
sign-off. The stage must run alone, and its route costs about as much as a
first routing pass. ``make finish`` now runs it and the leakage recovery
before the final views.

8 Next
======

The next run rebuilds from the committed files, which carry the
per-element register mapping (``rtl``), the reset hold in the flow's SDC
and the routed repair and recovery stages in ``make finish``. The
committed flow with the first two was run through global placement on a
clean build (``make place-gp``), where the floorplan and chain check
passed at 51.37% utilization, against 51.54% without them (the second
clean-checkout CI run of this day).

