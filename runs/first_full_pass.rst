.. ------------------------------------------------------------------
.. first_full_pass.rst  scan, clock trees, routing and sign-off
.. ------------------------------------------------------------------

=====================================
Run record: first full pass to GDS
=====================================

1 What was run
==============

Run T1 took the placed database of run P6 (RTL ``6953681``) through the
new clock-tree stage and global routing, with the chains stitched at the
start of the tree stage. It served to try the hooks and is not carried
further. Run F1 is the first full pass: RTL ``621842e`` through
``make finish`` on 8 threads, with the chains stitched after global
placement. F1 used ``constraints/func.sdc`` before the scan ports got
their functional budget (``a7549ea``), and the scan stitcher before its
clock-branch order and port assignment were final (``f65e714``, edited
while F1 synthesized, before its placement began). Neither change
touches F1's other paths. Timing below is at SS and FF together, as the
flow reports it, in ps.

2 Clock-tree trial (T1)
=======================

The first tree built on the P6 netlist reached a mean register arrival of
457.7 ps at SS on ``clk_core`` and 186.3 ps on ``clk_cfg``. The reset
path from ``u_rstsync_core.stage3_n`` to the ``clk_cfg`` registers, 78 ps
of slack with ideal clocks, lost the 270 ps between the two trees. The
``clk_cfg`` delay stage closes that gap by measurement:

::

  post_cts: mean arrival at SS clk_core 457.7 ps, clk_cfg 186.3 ps
  post_cts: 1 delay buffers, clk_cfg mean 172.3 ps
  post_cts: 2 delay buffers, clk_cfg mean 196.5 ps
  post_cts: 11 delay buffers, clk_cfg mean 413.7 ps
  post_cts: 13 delay buffers, clk_cfg mean 462.0 ps

The first buffer shortens the arrival, because it also drives the long
wire from the pin to the tree's root faster than the port's driver, so
the step is taken from the second. With the SDC read again on the built
tree, repair took setup from -306.4 ps (clock-gate enables and the sine
table registers) to +8.7 ps with its 10 ps margin. Hold repair put in
8,317 buffers for 5,791 endpoints, most of them scan inputs whose chain
crossed between gated branches, which the tree balances only coarsely.
The stitcher was changed so that the flops of one clock net follow each
other inside each strip. Global routing of T1 had no overflow and took
setup from -29.0 to +8.2 ps.

3 First full pass (F1)
======================

The table gives F1's figures by stage.

==================  ===========  ==========  ==========  ===========================================
Stage               Setup WNS    Setup TNS   Hold WNS    Notes
==================  ===========  ==========  ==========  ===========================================
Synthesis           \-           \-          \-          118,630 cells, 15,799.0 um2, 15,118 flops
Placement           -356.8       -28,286     -10.8       ideal clocks, no repair; utilization 51.55%
Clock tree          -25.3        -45.4       +14.4       12 ``clk_cfg`` delay buffers, 6,048 hold
                                                         buffers
Global route        -23.5        -44.5       +15.0       no overflow, 766,851 um, 159 hold buffers
==================  ===========  ==========  ==========  ===========================================

The 6,048 hold buffers of F1's tree are 27% fewer than T1's on a netlist
with 900 more flops, from the chain order by clock net. The worst
placed path (``u_binin.take_first`` to ``u_pilot.bin_queue``, -356.8 ps
with ideal clocks) is wire and fan-out, and repair after the tree closed
it. What remains after global routing is four endpoints of
``u_acq.det_count``, reached from the ``pri_valid`` port:

::

  Startpoint: pri_valid (input port clocked by clk_core)
  Endpoint: u_acq.det_count[15]$_SDFFE_PN0P_
       470.1  470.1   clock network delay (propagated)
       376.0  846.1 ^ input external delay
       151.8  997.9 ^ pri_valid (in)              29.7 fF on the pin's net
        46.9 1044.8 ^ input193/Y (BUFx12f_ASAP7_75t_L)
       ...
      1341.5   data arrival time
       -25.3   slack (VIOLATED)

The port's buffer was placed near its loads in the acquisition unit, so
the pin drives a long wire that repair cannot buffer. ``flow/eco.tcl``
(``make eco``) moves such buffers to their pins before repair on the
routed database. It was written after F1 and has not been run yet.

The detailed router finished with no violation (23,224 markers after its
first pass, 2,062 after the second, 1,014 after the third, 28 after the
fourth, 0 at the end) in 1 h 52 min on 8 threads and 41 GB at its peak,
then the final stage extracted parasitics and wrote the GDS. The final database holds 127,801 standard cells
(16,824.3 um2) at 53.20% utilization on the 226.8 by 272.16 um die.

4 Clocks after routing
======================

``scripts/report_clocks.tcl`` on the final database and its extracted
parasitics gives the insertion delay below (``runs/reports/F1_clocks_*``).

======  ==========================  ==========================
Corner  ``clk_core`` mean and skew  ``clk_cfg`` mean and skew
======  ==========================  ==========================
SS      352.0 ps, 69.5 ps           416.0 ps, 6.2 ps
TT      258.2 ps, 53.2 ps           307.9 ps, 5.0 ps
FF      206.6 ps, 46.0 ps           243.8 ps, 4.5 ps
======  ==========================  ==========================

The placement estimate with the M5 wire setting put the ``clk_core`` mean
at 442 ps, against 352 ps on the routed tree, while the short ``clk_cfg``
tree and its delay stage changed little. The stage of 12 buffers, sized on
the estimate, leaves ``clk_cfg`` 64 ps late at SS. It should be sized
again after routing, or from the global-route parasitics.

5 Sign-off
==========

``signoff run signoff/whipbird_sync.toml --record`` ran every check on
F1 in 40 minutes and ended in ``SIGNOFF FAIL``. It wrote the first
``runs/signoff.csv``. Sixteen checks failed only because the pending list
still held rows from before routing for checks that now pass (gatesim,
equiv, placement, macros, grid, routing, antenna, power, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions, record). The real misses
are listed below.

===========  ==============================================================
Check        Miss in run F1
===========  ==============================================================
slack        setup -10.3 ps in ``func`` at SS on 4 endpoints, from
             ``u_regs.ar_addr`` (``clk_cfg``) to ``u_rot.rot_q1``; hold
             -47.3 ps (SS) to -38.1 ps (FF) on up to 38 endpoints, from the
             ``scan_in`` ports to the first flop of each chain, which F1's
             flow did not constrain
electrical   slew 369.5 ps against 320 ps at SS on 5 pins
ir           5.29% on VSS and 3.29% on VDD against 2%, worst at the sample
             buffer SRAM ``u_acq.u_sbuf0`` in the south-west corner
drc          M6.W.2 (188 markers) and V7.M7.EN.1 (30) in the M5-to-M8 via
             stacks of the grid; 129 of 644 windows checked
rtl          1,204 of 14,603 registers differ or have no partner; the
             unpaired names are bits of unpacked arrays (``operand_i``
             against ``antenna_i``), and ``equiv`` and ``gatesim`` pass
structure    ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` constant,
             ``s_axil_wstrb`` unread, as ``doc/interface.rst`` specifies;
             now listed under ``[[allow]]`` with that reason
crossings    the shift-mode ``[[crossing]]`` entry matched nothing, since
             shift is not searched; removed
===========  ==============================================================

The drop map below (``runs/figures/F1_ir_map.png``, VDD left and VSS
right, blue to red up to the worst 36.7 mV, drawn by ``scripts/ir_map.py``
from the sign-off run's ``ir`` folder) shows the drop gathered at the
supply pins of the sample buffer SRAMs, where each SRAM's current enters
the grid at a few points.

.. image:: figures/F1_ir_map.png

With the pending list brought up to date, ``[[allow]]`` entries for the
constant response bits and the unread write strobes, and the shift-mode
crossing entry removed, a second whole run on the same files ended in
``SIGNOFF OPEN``: 24 checks passed, and ``slack``, ``electrical``, ``ir``,
``drc`` and ``rtl`` are open with the figures above
(``runs/reports/F1_signoff.txt``).

Power on the bench workload was 51.1 mW, setup and hold pass at TT and FF
in ``func`` apart from the scan-input hold, and the ``shift`` mode has 6.2
ns of setup slack. Gate-level simulation of all 12 bench runs passed on
the synthesized and the final netlist. ``runs/reports/F1_worst_paths.txt``
lists the worst setup and hold path of each mode and corner.

The project's own checks on F1 all pass: the scan shift simulation of the
final netlist (16 chains, 15 of 985 or 986 flops on ``clk_core`` and one of
335 on ``clk_cfg``), the final report (utilization 53.20%, densities 31.0
to 44.6%, SLVT 0%, RVT 74.6% of cells, TT leakage 0.841 mW of which the
SRAM estimate is 0.773 mW), the floorplan and chain check of the placed
database, and the four-state reset run.

6 Next
======

The scan-input hold is repaired by the flow once the committed
``func.sdc`` budgets reach it. The ``clk_cfg`` delay stage needs sizing
on routed parasitics. ``flow/eco.tcl`` (``make eco``) is to repair the
remaining setup, hold and slew on the routed database. A first try on F1
timed the extraction on one corner only (setup +106.7 ps, hold -92.1 ps,
far from sign-off's) and was stopped; the script now reads the
extraction into both corners. The grid needs more metal or vias at the
south-west SRAM and via stacks from M5 to M8 that keep M6 and M7 within
their width and enclosure rules. The ``rtl`` pairing is to be traced to
the array names. No Vt recovery has been run.
