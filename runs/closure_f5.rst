.. ------------------------------------------------------------------
.. closure_f5.rst  make signoff from a clean checkout; CI time
.. ------------------------------------------------------------------

===========================================================
Run record: ``make signoff`` from a clean checkout (F5)
===========================================================

1 What was run
==============

Run F5 is one call of

::

  make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 10"

in a fresh clone of commit ``3bef535`` whose ``build/`` was a link to an
empty folder. It rebuilt every result from the committed files: the flow
from synthesis to the final database (``make finish``), the hand-off
views (``make views``, three at a time), then the whole ``signoff run
signoff/whipbird_sync.toml --record -j 10`` in the background beside the
project's own checks (feed points, four-state reset run, scan shift,
final report, clock report, views check). Commit ``3bef535`` changed only
the ``signoff`` target of the ``Makefile`` against run F4's inputs; no
stage input differs. Later commits change how CI and the placement stage
call the flow (Section 5) and leave each stage's result unchanged, which
the checksums in Section 5 show.

The run started at 04:22 on 21 December 2026. Stage times, from the
stage logs (a placement experiment and a CI run shared the machine during
synthesis, placement and global routing, Section 5):

==========================  ==========  ==========================================
Stage                       Time        Notes
==========================  ==========  ==========================================
Synthesis                   289 s       one thread
Floorplan                   90 s
Placement                   886 s       global placement 595 s
Clock tree                  1,207 s     7,130 hold buffers
Global route                1,745 s
Detailed route              8,116 s     peak 41.6 GB; 22,825 violations after
                                        the first pass, 0 at the end
Routed repair               407 s
Leakage recovery            373 s
Final views and report      672 s
==========================  ==========  ==========================================


2 Against runs F3 and F4
========================

Every database up to the clock tree has the checksum of run F3's (whose
stages F4 kept up to detailed routing):

========================  ====================  ====================
Database                  F3 (sha1, first 8)    F5 (sha1, first 8)
========================  ====================  ====================
``2_floorplan``           ``ff70b201``          ``ff70b201``
``3_3_place_gp``          ``698f23e8``          ``698f23e8``
``3_4_place_resized``     ``ac4be20e``          ``ac4be20e``
``3_5_place_dp``          ``ea64d689``          ``ea64d689``
``4_cts``                 ``2c3db500``          ``2c3db500``
========================  ====================  ====================

From global routing on, the databases' checksums differ between the two
clones, while the stage logs are equal line for line apart from the
clones' folder names, which the stage commands carry. What differs inside
the databases was not traced; the folder names are the likely cause.

The final netlist (``6_final.v``) and DEF (``6_final.def``) have the
checksums of run F4's (``cbc09ef2``, ``2968e220``), and the final SPEF
equals F4's but for its ``*DATE`` line, so F5 is F4's layout rebuilt. Run
F3's clock tree stage had been stopped and its stamp set by hand (Section
1 of ``closure_f3.rst``); F5 ran every stage unattended, and its clock
tree log is whole. The stages' own lines equal F4's:

::

  eco: routed   setup     -7.1 ps (tns       -7.1), hold     -0.5 ps (tns       -0.9)
  eco: 2 threshold swaps for setup
  eco: repaired setup      4.6 ps (tns        0.0), hold     -0.5 ps (tns       -0.9)
  vt_recover: round 1: 17390 swapped, 7768 given back, setup WNS 4.7 ps
  vt_recover: after   cells 127378  SLVT   0.0%  LVT  19.7%  RVT  80.3%  by area SLVT   0.0%  LVT  41.0%  RVT  59.0%  TT leakage of LVT and RVT cells 69.3 uW

with the clock tree at -7.14 / +14.79 ps (setup / hold) and global
routing with no overflow, as in F3.

3 Sign-off
==========

The whole ``signoff run signoff/whipbird_sync.toml --record -j 10``
inside ``make signoff`` ran from 08:21 to 09:20 and signed the block off
(``runs/reports/F5_signoff.txt``); it wrote ``runs/signoff.csv``, whose
content equals the file that F4's recording run wrote:

::

  PASS  slack        36 of 36 items passed, 806 s
  PASS  ir           2 of 2 items passed, 1817 s
  PASS  drc          3 of 3 items passed, 2543 s
  PASS  routing      6 of 6 items passed, 2772 s
  figures: ... power_mw=51.163 ... setup_slack_ns=0.004747 hold_slack_ns=0.000424 ...
  SIGNOFF PASS whipbird_sync: 30 passed; not applicable: frozen, antenna, levels, record

Passed: lock, rebuilt, size, design, structure, bench, placement,
coverage, crossings, equiv, grid, macros, gatesim, electrical,
parasitics, slack, corners, lvs, power, mutants, ir, exceptions,
constrained, clocks, sdc, drc, rtl, routing, goals, faults. Not
applicable: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), levels (no hardened block inside), record (the
run recorded). Its figures equal F4's. The table gives the classes that
run F1 left open, first and now:

==============  ======================================  ======================================
Check           Run F1                                  Run F5
==============  ======================================  ======================================
slack           setup -10.3 ps (``clk_cfg`` to          setup +4.7 ps, hold +0.4 ps
                ``clk_core``), hold -47.3 ps (scan
                inputs)
electrical      slew 369.5 ps on 5 pins (320 ps)        passes
ir              VSS 5.29%, VDD 3.29% (2%)               VSS 1.07% (7.5 mV), VDD 1.00% (7.0 mV)
drc             M6.W.2 188, V7.M7.EN.1 30               passes
rtl             1,204 of 14,603 registers differ        passes
==============  ======================================  ======================================

``make signoff`` then printed the sign-off's output and ended
``make signoff: passed`` after 4 h 58 min of wall time.

4 Project checks
================

The project's own checks ran inside ``make signoff`` on F5's final
database, beside the sign-off run, and all passed:

- ``make power-sources``: the feed points written from the final grid
  (VDD 25 bumps, VSS 20, 275 feed points each) equal
  ``signoff/power_sources.toml``.
- ``make xcheck``: ``XCHECK PASS: control outputs known for 32 core
  cycles from 10 cycles after release``.
- ``make scan-shift``: ``SCAN SHIFT PASS``, 15 chains of 984 or 985 on
  ``clk_core`` and one of 335 on ``clk_cfg``, each shifted end to end in
  the final netlist.
- ``make final-report``: ``report_final: PASS`` before and after
  recovery; the report equals F4's line for line
  (``runs/reports/F4_final_report.txt``).
- ``make clock-report``: the reports of SS, TT and FF equal F4's
  (``runs/reports/F4_clocks_SS.txt`` and twins).
- ``make views-check``: ``VIEWS CHECK PASS``; the report equals F4's
  (``runs/reports/F4_views_check.txt``), the Liberty views within 2.98 ps
  of the block and the netlist, SPEF and SDC views within 0.04 ps.

The drop map below (``runs/figures/F5_ir_map.png``, VDD left and VSS
right, drawn by ``scripts/ir_map.py`` from F5's ``ir`` folder) has the
pixels of F4's map; its worst points are 7.0 mV on VDD and 7.5 mV on VSS.

.. image:: figures/F5_ir_map.png

5 CI time
=========

CI runs ``make test``: the flow to global placement with the chains
stitched, the floorplan and chain check and ``signoff run --early`` on
that database, and beside them ``signoff run --only
lock,design,bench,mutants,coverage``. A clean clone's ``.ci/run`` took
1,365 s alone on 21 December 2026 at 4 flow and 8 sign-off threads
(``README.md``, section "Test command"), over the 20-minute aim. Its
critical path was synthesis, the floorplan and global placement
(1,160 s) followed by the early run (198 s).

Global placement (``3_3_place_gp``) took 554 s in the placer itself in F5
(595 s for the step), and two timing-driven passes took most of it. Three
placements of F3's floorplan database on 4 threads, each a variant of that
step alone, with resizing and detailed placement after two of them,
measured their worth (timing from ``flow/post_place.tcl``: placement
parasitics, ideal clocks, worst over SS and FF, before any repair; F5's
row is on 8 threads):

=====  ======================================  ==========  =================  ===================
Run    Placer settings                         Placer (s)  Setup WNS / TNS    Hold WNS
=====  ======================================  ==========  =================  ===================
F5     stock: two timing-driven passes that    554         -292.8 / -22,229   -10.9
       keep their repairs
G0     not timing-driven                       82          not run            not run
G1     one timing-driven pass (reweight at     339         -431.5 / -44,477   -10.9
       64% overflow only)
G2     two passes, repairs not kept            662         -846.1 / -890,934  -10.7
       (``GPL_KEEP_OVERFLOW = 0``)
=====  ======================================  ==========  =================  ===================

The second pass takes the placement's setup WNS from -431.5 to -292.8 ps
and halves its TNS, and virtual passes save no time, so the placer settings stay as they are. G0 shows what
the passes cost (about 470 s); its placement was not timed.

Two changes to the CI steps keep the flow's results:

- The flow's first two placement steps (placement without pins, and pin
  placement) leave the floorplan database as it is, since
  ``scripts/pin_order.tcl`` places and fixes every pin: their results
  had the floorplan's checksum in F3 and in F5 (``ff70b201``). The
  ``Makefile`` copies the floorplan database in their place, about 40 s.
- The flow runs on 8 threads, the count of the full run, so that CI's
  stamps and global placement equal the full run's. A clean clone's
  ``.ci/run`` with the copy and 8 flow threads wrote a global placement
  with F5's checksum (``698f23e8``).

That clone's ``.ci/run`` (8 flow and 6 sign-off threads, empty HOME) ran
while F5's global routing shared the machine (load average near 15 on
15 threads) and passed in 1,330 s: ``signoff`` 414 s, ``place-gp``
1,137 s (synthesis 314 s in Yosys against 252 s in F5, global placement
677 s against 595 s), ``check-floorplan`` 27 s, ``early`` 189 s. The
mutants took 411 s on 6 threads against 389 s on 8, so the sign-off
checks beside the flow now get 4 threads, which loads the machine less
while synthesis and placement, on one or two threads, set the time. F5's
own step times (synthesis 289 s, floorplan 90 s, global placement 595 s,
with one of the placements above beside them) and the early run's 189 s
add up to about 1,165 s. A clean clone of commit ``065090a`` (8 flow and
4 sign-off threads, empty HOME), with the end of F5's sign-off run beside
it for its first 8 minutes, passed in 1,225 s, 25 s over the aim:
``signoff`` 557 s, ``place-gp`` 1,034 s (Yosys 285 s, global placement
613 s, checksum ``698f23e8``), ``check-floorplan`` 30 s, ``early``
185 s.

6 What was not run
==================

``signoff run --release`` was not run on F5; F4's release run stands for
the same layout (the same netlist, DEF and SPEF). The routed picture was
not drawn again, since the layout is F4's. CI at 8 flow and 4 sign-off
threads was not timed on an otherwise idle machine. A routed repair with buffers, which needs a detailed
route after the repair, was not tried.
