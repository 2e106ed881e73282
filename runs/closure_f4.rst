.. ------------------------------------------------------------------
.. closure_f4.rst  stages after routing run again, Liberty views
.. ------------------------------------------------------------------

=====================================================
Run record: stages after routing run again (F4)
=====================================================

1 What was run
==============

Run F4 is run F3's routed database (``5_3_fillcell.odb``, Section 3 of
``closure_f3.rst``) with the stages after detailed routing run again on 8
threads by ``make finish NUM_CORES=8``: routed repair (``make eco``),
leakage recovery (``make recover``) and the final views. Only these
stages' inputs had changed since F3, so the stamps reran only them; they
took 8, 8 and 12 minutes. Every other stage is F3's, from RTL
``621842e``.

=================  ==============================================  ==============================
Class of F3        Change                                          Files
=================  ==============================================  ==============================
``routing``,       extraction of a copy of the database in an      ``flow/extract.tcl``,
``drc``, ``lvs``   openroad session of its own; the stage reads    ``flow/extract_session.tcl``
                   only the SPEF, so the database that it writes
                   keeps the detailed router's patch wires
(routed repair     the routed extraction read again before the     ``flow/eco.tcl``
figure)            stage's last slack line when nothing was
                   rerouted
(hand-off views)   block derates and drive delays folded into      ``scripts/write_liberty.tcl``,
                   the Liberty arcs; a late and an early view      ``scripts/fold_derates.tcl``,
                   per corner                                      ``scripts/view_timing.tcl``,
                                                                   ``Makefile``
=================  ==============================================  ==============================

2 Routed repair and recovery
============================

The routed repair stage measured the same routed timing as in F3, made
the same two threshold swaps, and its line after the repair is now a
measurement (``runs/reports/F4_eco.txt``):

::

  eco: routed   setup     -7.1 ps (tns       -7.1), hold     -0.5 ps (tns       -0.9)
  eco: clk_cfg gap on the routed extraction SS +1.8 ps, FF +3.4 ps
  eco: 0 port buffers moved to their pins
  eco: 0 nets routed again
  eco: 2 threshold swaps for setup
  eco: 0 threshold swaps for hold
  eco: repaired setup      4.6 ps (tns        0.0), hold     -0.5 ps (tns       -0.9)

In F3 the same line read -489.7 ps, and the recovery stage's fresh
extraction then read +4.6 ps, as the repair stage now does itself once
it reads its extraction again. The likely cause is that the timer's nets
held estimated parasitics once incremental global routing had ended;
that the re-read alone mends the line supports it, and it was not traced
further. The recovery stage repeated F3's result swap for swap:

::

  vt_recover: before  cells 127378  SLVT   0.0%  LVT  27.2%  RVT  72.8%  by area SLVT   0.0%  LVT  47.7%  RVT  52.3%  TT leakage of LVT and RVT cells 80.5 uW
  vt_recover: round 1: 17390 swapped, 7768 given back, setup WNS 4.7 ps
  vt_recover: after   setup WNS 4.7 ps, hold WNS -0.5 ps (both corners)
  vt_recover: after   cells 127378  SLVT   0.0%  LVT  19.7%  RVT  80.3%  by area SLVT   0.0%  LVT  41.0%  RVT  59.0%  TT leakage of LVT and RVT cells 69.3 uW

The flow's hold figure (-0.5 ps) counts both corners in one session;
sign-off, one corner at a time, reads +0.4 ps (Section 4). Against
sign-off's figures on the same database, the recovery stage's timing was
within 0.05 ps in setup (+4.7 against +4.747 ps) and 0.9 ps pessimistic in
hold. The stage's 10 ps margin covers that difference more than ten
times over; a smaller margin would give more cells to RVT, which no run
has tried.

3 Hand-off views
================

``make views`` wrote the views of F4's final database, and ``make
views-check`` timed them against the block
(``runs/reports/F4_views_check.txt``). The netlist, SPEF and hand-off SDC
views agree with the block within 0.04 ps, as on F3. The Liberty views
now pass too:

==========================  ==================  ==================
Largest delta, view-block   F3 (ps)             F4 (ps)
==========================  ==================  ==================
input setup slack           +35.76 (SS, cfg)    +2.98 (SS, core)
input hold slack            +41.22 (SS, core)   +0.46 (SS, cfg)
output setup slack          +16.87 (SS, core)   +0.80 (FF, core)
output hold slack           +13.48 (TT, core)   +1.56 (SS, core)
figures over 10 ps          28 of 42            0 of 42
==========================  ==================  ==================

``write_timing_model`` sets the SDC's derates aside while it builds the
arcs, and counts the delays of the clock port's and each input's driving
cell into them. Setup and hold arcs are timing checks, which the chip's
derates do not scale, so F3's views read the block's 5% derates nowhere
in the checks. ``scripts/fold_derates.tcl`` measures, in the writing
session, the port timing with the derates and again with none, shifts
each arc by the difference at its pin and edge, and takes the derated
drive delays out (the chip adds its own at the model's pins). The clock's
driving cell now stays in the writing session: without it, the tree was
timed from a sharp edge and the arcs were off by up to 25 ps at SS. Each
corner gets a late view and an early view, whose clock-to-output arcs
carry the early arrival; the integrator's session reads them with
``read_liberty -max`` and ``-min`` and gives the model's cell a derate of
1.0 (``doc/integration.rst``, Section 9).

The writing sessions' own lines for SS (the shift of the derates alone,
before the drive delays are taken out):

::

  fold_derates: late  setup_rising/rise_constraint       largest offset   +40.73 ps
  fold_derates: late  hold_rising/rise_constraint        largest offset   +31.93 ps
  fold_derates: late  rising_edge/cell_rise              largest offset   +42.14 ps
  fold_derates: early rising_edge/cell_rise              largest offset   -77.33 ps
  fold_derates: clk_core clock port delay early 46.88 ps, late 53.72 ps
  fold_derates: clk_cfg  clock port delay early 1.91 ps, late 2.65 ps
  fold_derates: 1646 tables shifted in the late view, 1646 in the early view

While it was written, the script stopped three times on F3's database: a
Tcl error where an output's figure was looked up for an input (a fault of
the script, fixed); its own check on a drive delay of 0 ps, read at the
port's own pin, which holds the external delay alone (it now reads the
port's nearest load); and its own check on an input that drives no pin,
an unread bit of ``s_axil_wstrb``, which has no arc and is now passed
over. ``make views-check`` itself failed on F3's views (28 figures over
the margin). Of the largest remaining difference, 2.98 ps of input setup
at SS, 1.9 ps is the drive of the wrapper's clock port: its driving cell
sees the model's pin capacitance as one lumped load where the block's
sees the routed port net, and took 48.80 ps against the block's 46.88 ps
(path reports of a session on F3's views).

4 Sign-off
==========

The first whole ``signoff run signoff/whipbird_sync.toml --record`` on
F4's final database, after ``make views`` had written the LEF abstract
and pin-order file, ended as below. ``routing``, ``drc`` and ``lvs``
failed only on their pending rows, under which nothing failed any more,
and the rows were removed with the ``views-check`` row.

::

  FAIL  lvs          7 of 8 items passed, 751 s
          fail pending/*: nothing fails under the pending row whipbird_sync:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 2260 s
          fail pending/*: nothing fails under the pending row whipbird_sync:drc: remove the row
  FAIL  routing      6 of 7 items passed, 2464 s
          fail pending/*: nothing fails under the pending row whipbird_sync:routing: remove the row
  SIGNOFF FAIL whipbird_sync (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, record

The second whole run with ``--record``, on the same database and with
the pending list empty, signed the block off
(``runs/reports/F4_signoff.txt``), and ``runs/signoff.csv`` was written by
it. Its figures equal the first run's and F3's:

::

  figures: ... setup_slack_ns=0.004747 hold_slack_ns=0.000424 ... power_mw=51.163 ...
  SIGNOFF PASS whipbird_sync: 30 passed; not applicable: frozen, antenna, levels, record

The table gives the classes that F3 left open with their figures before
and after.

==============  ======================================  ======================================
Check           Run F3                                  Run F4
==============  ======================================  ======================================
routing         Min_Area M2 30,211, M3 1,343, M4 451,   passes
                M5 138; corner spacing on M2 to M6
drc             V1.M2.EN.2 34,908, M3.S.6 1,803,        passes
                M2.S.6 249, V1.S.3 9; gds/wires 13
lvs             13 database shapes on M2 missing from   passes
                the GDS
slack           setup +4.7 ps, hold +0.4 ps             setup +4.7 ps, hold +0.4 ps
ir              VSS 1.07%, VDD 1.00%                    VSS 1.07%, VDD 1.00%
power           51.2 mW                                 51.2 mW
views-check     Liberty 28 of 42 figures over 10 ps     passes (largest 2.98 ps)
==============  ======================================  ======================================

The ``lvs`` miss of F3 followed ``routing`` and ``drc``: with the patch
wires kept, all three pass, which confirms the cause named in F3's record.

5 Project checks and pictures
=============================

The project's own checks ran on F4's final database beside the second
sign-off run, and all passed: the feed points against the final grid
(``make power-sources``), the scan shift simulation of all 16 chains
(``runs/reports/F4_scan_shift.txt``), the final report
(``runs/reports/F4_final_report.txt``), the clock report per corner
(``runs/reports/F4_clocks_SS.txt`` and twins) and the four-state reset
run. The final and clock reports equal F3's line for line, since F4's
stages after routing made the same swaps as F3's on the same routed
database.

The drop map below (``runs/figures/F4_ir_map.png``, VDD left and VSS
right, blue to red up to the worst 7.5 mV, drawn by ``scripts/ir_map.py``
from the second sign-off run's ``ir`` folder) has its worst point on VSS in
the south-west corner, beside the sample-buffer SRAMs. The routed picture of the README
(``runs/figures/routed.png``) was drawn again from F4's final database.

.. image:: figures/F4_ir_map.png

6 Release run
=============

After the recording run, ``signoff run signoff/whipbird_sync.toml
--release`` ran on the same database with its own output folder and
applied the release bars, the comparison with ``runs/signoff.csv``
included (``runs/reports/F4_release.txt``):

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS whipbird_sync: 31 passed; not applicable: frozen, antenna, levels

7 What was not run
==================

``make signoff`` was not called as one target: its parts ran one by one
on F4's database (``make finish``, ``make views``, the whole sign-off and
each project check). The stages up to detailed routing are F3's, whose
inputs equal the committed ones, so a clean checkout hashes them the same
and ``make finish NUM_CORES=8`` would rebuild them; that rebuild, about
three and a half hours, was not repeated here. The routed repair stage
with buffers, now that its extraction no longer loads into the routing
session, was not tried.
