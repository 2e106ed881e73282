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
Synthesis           \-                 \-                 118,636 cells, same netlist as before the grid change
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

4 Register names against the RTL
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
