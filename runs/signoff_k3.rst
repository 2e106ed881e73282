.. ------------------------------------------------------------------
.. signoff_k3.rst  release 1.1 with the port register tree step
.. ------------------------------------------------------------------

==============================================================
Run record: release 1.1 with port registers near the mean (K3)
==============================================================

1 What was run
==============

Run K2 (``signoff_k2.rst``) failed sign-off's port skew item on
``clk_core``: three ungated port registers, the worst
``u_chest1.bypass`` at the head of scan chain 13, arrived up to 66.1 ps
after the mean at SS against the bar of 47.1 ps. Commit ``1779bf7`` adds
a tree step after the clock tree (``flow/port_clock.tcl``, Whipbird-SYNC
flow, Section 4). Run K3 is

::

  make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 12"

in the run worktree at ``1779bf7``, started at 04:18 on 23 December
2026 on K2's build. The stamps, which compare each stage's input files by
content, held synthesis, floorplan and placement as K2 built them from
the same files, and make began at the clock tree stage. Every stage from
there on ran again: the clock tree, global route, detailed route, the
routed repair stage, leakage recovery, the final views, and the whole
sign-off run with the project's checks beside it.

Stage times and peaks, from the stage logs:

==========================  ==========  ==========  ==============================
Stage                       Time        Peak        Notes
==========================  ==========  ==========  ==============================
Clock tree                  1,281 s     2.8 GB      K2: 446 s; the rest is the
                                                    port register step's 18
                                                    timed trials; 7,973 hold
                                                    buffers
Global route                679 s       3.6 GB      no overflow, 757,975 um
Detailed route              4,679 s     43.9 GB     21,994 violations after the
                                                    first pass, 0 at the end
Routed repair, edits        about 8     \-          from 06:10
                            min
Routed repair, route        77 min      42.4 GB     every signal net routed
                                                    again, 22,262 violations
                                                    after the first pass, 0
                                                    after the fifth
Leakage recovery            about 2     \-
                            min
==========================  ==========  ==========  ==============================

2 Port registers after the tree
===============================

The tree stage built the same tree as K2's, and the new step read K2's
port registers on it: ``u_chest1.bypass`` 59.8 ps after the mean at SS on
placement parasitics, ``u_regs.u_core.cfg_toggle_seen`` 52.2 ps and
``u_rstsync_core.u_sync.stage1`` 46.7 ps, all three on leaves behind
``clkbuf_2_1_0_clk_core_regs``. The step kept five changes and undid
thirteen (``runs/reports/K3_port_clock.txt``):

::

  port_clock: u_chest1.bypass$_DFF_P_/CLK at +59.8 ps from the clk_core mean, now -25.1 ps: clkbuf_leaf_33_clk_core_regs takes the input of clkbuf_2_1_0_clk_core_regs, 3 registers under it
  port_clock: u_regs.u_core.cfg_toggle_seen$_DFF_P_/CLK at +52.2 ps from the clk_core mean, now -15.3 ps: clkbuf_leaf_35_clk_core_regs takes the input of clkbuf_2_1_0_clk_core_regs, 4 registers under it
  port_clock: u_rstsync_core.u_sync.stage1$_DFF_P_/CLK at +46.7 ps from the clk_core mean, now -7.3 ps: clkbuf_leaf_36_clk_core_regs takes the input of clkbuf_2_1_0_clk_core_regs, 5 registers under it
  port_clock: u_chest0.ce_q\[1\]$_SDFF_PN0_/CLK at +38.8 ps from the clk_core mean, now +29.0 ps: clkbuf_2_3_0_clk_core_regs sized from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L, 87 registers under it
  port_clock: u_acq.u_detect.valid3$_SDFF_PN0_/CLK at +38.8 ps from the clk_core mean, now -15.6 ps: clkbuf_leaf_42_clk_core_regs takes the input of clkbuf_2_1_0_clk_core_regs, 9 registers under it
  port_clock: 5 tree buffers lifted or sized

Lifting the leaf of ``u_chest0.ce_q[1]`` moved it 38.1 ps earlier but
put ``u_eqrd.eq_est_valid`` 48.0 ps late, since the leaf's wire then
loaded the level-1 net of another branch, so it was undone and the
level-2 buffer above it was sized instead. The gated registers of
``u_eqrd`` (+31.2 ps) lie behind an ``ICGx1`` whose output drives the
branch's first buffer, and each lift or size there came out later, so
they stayed. The worst port registers at each corner, before and after
the step, on placement parasitics:

======  ==============================  ==============================
Corner  Before                          After
======  ==============================  ==============================
SS      +59.8 ps (``u_chest1.bypass``)  -39.6 ps (``u_acq.det_count``)
FF      +45.8 ps (``u_chest1.bypass``)  +24.0 ps (``u_chest0.ce_q``)
======  ==============================  ==============================

The early end, ``u_acq.det_count`` behind the search gate, read -39.4 ps
in K2 at the same step and -28.3 ps once routed, and the step leaves
early registers as they are. The tree stage then sized the ``clk_cfg``
delay stage to 8 buffers, as in K2, and ended at setup -1.9 ps and hold
+13.9 ps on placement parasitics, against K2's +8.1 and +13.9 ps.

3 Routing
=========

Global route had no overflow on any layer, with 757,975 um against K2's
757,877 um, and ended at setup +10.2 ps and hold +15.0 ps on its own
parasitics. Detailed route went from 21,994 violations after the first
pass (K2: 22,328) to none, with 576,870 um of wire. On the extraction of
the routed database the routed repair stage read:

::

  eco: routed   setup     27.7 ps (tns        0.0), hold     -1.5 ps (tns       -1.6)
  eco: clk_cfg gap on the routed extraction SS -16.3 ps, FF -21.8 ps

against K2's setup +11.4 ps and hold -9.2 ps. The port registers on
that extraction, timed in an OpenROAD session with the SS and then the
FF libraries, the functional constraints and propagated clocks, lay
within -28.8 and +35.9 ps of the mean at SS (``u_acq.det_count[8]`` and
``u_chest0.ce_q[1]``) and within -14.5 and +29.4 ps at FF.

4 Routed repair
===============

The first session of the routed repair stage trimmed the ``clk_cfg``
delay stage on the extraction by threshold swaps, put 10 hold buffers in
front of endpoints under the 5 ps margin, and took the wires off 24 nets.
The route session took the wires off 120,417 signal nets and routed the
whole block again from the incremental global route's guides in one
session (no DRT-1231), in five passes: 22,262, 2,058, 1,130, 14 and 0
violations, with 576,929 um of wire. On the new extraction it needed no
threshold swap:

::

  eco: 0 threshold swaps for setup
  eco: 0 threshold swaps for hold
  eco: repaired setup     22.7 ps (tns        0.0), hold      4.4 ps (tns        0.0)
  eco: clk_cfg gap on the final extraction SS +3.3 ps, FF -16.0 ps

Leakage recovery swapped 15,857 LVT cells to RVT and gave 7,922 back,
which left setup at +10.2 ps and hold at +4.4 ps at both corners:

::

  vt_recover: round 1: 15857 swapped, 7922 given back, setup WNS 10.2 ps
  vt_recover: round 2: 1 swapped, 0 given back, setup WNS 10.2 ps
  vt_recover: after   cells 121058  SLVT   0.0%  LVT  21.4%  RVT  78.6%  by area SLVT   0.0%  LVT  43.2%  RVT  56.8%  TT leakage of LVT and RVT cells 71.2 uW

5 Final database
================

The final report (``runs/reports/K3_final_report.txt``) passed. Its
figures are given below beside K2's.

==========================  ==================  ==================
Figure                      K2                  K3
==========================  ==================  ==================
Final cells                 121,130             121,107
Utilization                 52.31%              52.31%
RVT share of cells          78.6%               78.6%
RVT share of cell area      56.9%               56.8%
TT leakage, before and      0.843, 0.837 mW     0.843, 0.837 mW
after recovery
Standard cells' leakage     69.9 to 63.6 uW     70.0 to 63.7 uW
==========================  ==================  ==================

``make clock-report`` gave the insertion delays and the misalignment
that the paths between the domains tolerate at the pins
(``runs/reports/K3_clocks_SS.txt`` and its twins):

======  ============  ============  ============  ===========  ===========  ===========
Corner  clk_core      clk_core      clk_cfg       clk_cfg      clk_core     clk_core
        mean          skew          mean          skew         early        late
======  ============  ============  ============  ===========  ===========  ===========
SS      435.1 ps      130.4 ps      438.9 ps      16.4 ps      15.8 ps      117.7 ps
TT      325.2 ps      95.3 ps       317.4 ps      12.8 ps      16.4 ps      81.5 ps
FF      262.8 ps      80.1 ps       247.1 ps      10.6 ps      14.5 ps      41.0 ps
======  ============  ============  ============  ===========  ===========  ===========

The early figure is the hold slack of the paths from ``clk_core`` to
``clk_cfg``, 15.8 ps at SS against K2's 20.8 ps: the final trim of the
``clk_cfg`` stage left that clock 3.3 ps late at SS (K2: 3.5 ps early).

The project's other checks inside ``make signoff`` passed on the same
database: ``make power-sources``, ``make xcheck`` (``XCHECK PASS``),
``make lockstep`` (4 seeds of 500,000 cycles, every output port equal
outside the repaired windows), ``make scan-shift`` (``SCAN SHIFT PASS``,
15 chains of 984 or 985 on ``clk_core`` and one of 337 on ``clk_cfg``),
``make final-report``, ``make clock-report``, ``make gate-report`` and
``make views-check`` (``VIEWS CHECK PASS``, the Liberty views within 0.71 ps of the block and the netlist within 0.01 ps). The routed layout is
``runs/figures/routed.png``.

6 Sign-off
==========

The whole ``signoff run signoff/whipbird_sync.toml --record -j 12``
inside ``make signoff`` ran from 07:49 to 08:14 on 23 December 2026. It
passed 28 checks and failed one: ``clocks`` passed every port skew and
slew item, and failed only on the pending row of K2's miss:

::

  FAIL  clocks       16 of 17 items passed, 680 s
        fail pending/port_skew/func/*/clk_core: nothing fails under the pending row whipbird_sync:clocks:port_skew/func/*/clk_core: remove the row
  SIGNOFF FAIL whipbird_sync (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, record

The farthest port registers from the mean on ``clk_core`` in ``func``
were:

======  ==========  ==============================  ==================
Corner  K3          Register                        K2
======  ==========  ==============================  ==================
SS      36.1 ps     ``u_acq.acq_detect``            66.1 ps
TT      31.5 ps     ``u_chest0.ce_q[1]``            56.5 ps
FF      29.2 ps     ``u_chest0.ce_q[1]``            51.3 ps
======  ==========  ==============================  ==================

with 0 of 566 over the bar of 47.1 ps at each corner. Both rows of
``signoff/pending`` (the port skew and the project's row for the
release) were taken out in ``66586e1``. The worktree moved to that
commit, which changes no stage input, and two whole sign-off runs ran
side by side on K3's database from 08:16 to 08:57, each on 7 cores:
``signoff run signoff/whipbird_sync.toml --record -j 7`` and ``signoff
run signoff/whipbird_sync.toml --release -j 7 --out
build/signoff/release`` (``runs/reports/K3_signoff.txt``):

::

  SIGNOFF PASS whipbird_sync: 29 passed; not applicable: lock, frozen, antenna, levels, record
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS whipbird_sync: 30 passed; not applicable: lock, frozen, antenna, levels

The first wrote ``runs/signoff.csv``; the release run compared its
figures with the recorded ones. ``lock`` had nothing to compare in this
worktree, which has no lock folder beside it, and CI runs it on every
landing. The sign-off figures against K2 and release 1.0 (run F5, and
run F6 for the power by part) are given below.

==========================  ==================  ==================  ==================
Figure                      1.0                 1.1, K2             1.1, K3
==========================  ==================  ==================  ==================
``power_mw`` at TT          51.163              22.237              22.242
Standard cells              19.235              5.388               5.392
SRAMs (``macro_power_mw``)  31.928              16.850              16.850
Clock                       9.177               2.807               2.812
``workload_energy_nj``      5,955.8             2,588.6             2,589.1
Setup slack                 +4.7 ps             +10.0 ps            +10.2 ps
Hold slack                  +0.4 ps             +1.6 ps             +4.0 ps
VDD drop                    1.00% (7.0 mV)      0.59% (4.1 mV)      0.57% (4.0 mV)
VSS drop                    1.07% (7.5 mV)      0.36% (2.5 mV)      0.36% (2.5 mV)
Wire length                 \-                  576,870 um          576,930 um
Mutants, all and control    27 of 30, 17 of 20  26 of 30, 19 of 20  26 of 30, 19 of 20
Lines and branches          passes              98.9%, 98.1%        98.9%, 98.1%
==========================  ==================  ==================  ==================

7 What failed and what was not run
==================================

Failed: the first sign-off run, on the stale pending row only (Section
6). Not run: a single ``make signoff`` from an empty build on ``1779bf7``
or later; K3 reused K2's synthesis, floorplan and placement through the
stamps. The port register step judges on placement parasitics with an
aim taken from K2's routed shift, and leaves early registers as they
are. The misalignment figures of Section 5 are the worst crossing slacks
at each corner, which assume the same shift of every register of a
domain.
