.. ------------------------------------------------------------------
.. gating_h1.rst  release 1.1 clock gating, first runs to global route
.. ------------------------------------------------------------------

=====================================================
Run record: release 1.1 clock gating, first runs (H1)
=====================================================

1 What was run
==============

Release 1.1 puts every register bank that loads under a condition behind
a clock gate whose enable is the load condition, and clocks each SRAM
through a gate of its own (``doc/spec.rst`` Section 10.5). The RTL is
that of commits ``edffb7c`` to ``376250f``, each naming the line of the
power table of release 1.0 that it answers (``runs/power_f6.rst``).

==========  =====================================================  ===========================
Run         What                                                   Reached
==========  =====================================================  ===========================
T2          trial of the flow on 4 threads in a scratch copy,      clock tree, 17:45
            before the flow's SRAM gate handling was right
H1          ``make grt NUM_CORES=8`` in a fresh worktree of        global route, 19:15
            ``c157646``, ``build/`` an empty link
H2          ``make finish NUM_CORES=8`` in the same worktree at    detailed route (running
            ``85af546``, which reruns from the clock tree          when this was written)
==========  =====================================================  ===========================

Release 1.0's figures beside them come from run F6, release 1.0 rebuilt
to the same layout as F5 (``runs/power_f6.rst``).

2 Synthesis and gates
=====================

``scripts/report_flop_clocks.tcl`` on each synthesized database counts
the flops by unit and clock (``runs/reports/H1_flop_clocks.txt``). The
table below gives the totals.

==========================  ===========  ===========
Figure                      F6 (1.0)     H1 (1.1)
==========================  ===========  ===========
Free-running ``clk_core``   6,022        314
Free-running ``clk_cfg``    335          22
Behind a gate               8,739        14,773
Clock gates                 9            186
Cells after synthesis       117,469      108,715
Area after synthesis, um2   14,473.3     13,703.6
==========================  ===========  ===========

The area excludes the six SRAMs. The gates replace the banks' hold
multiplexers, so the block lost 8,754 cells. Each gate's bank, enable
and duty in the workload are listed in the commit that added it.

3 Clock tree and global route
=============================

Run T2 hung all six SRAM gates on one leaf net, up to 83 um away,
because the flow's search for a leaf took only nets that drive flops,
and most leaves now drive gates. A leaf is now a net that drives
registers or gates (``flow/post_cts.tcl``). Run H1's tree stage then
hung each SRAM gate on a leaf 12 to 83 um from its driver.

==============================  ===========  ===========
Figure                          F6 (1.0)     H1 (1.1)
==============================  ===========  ===========
Setup after the tree's repair   -7.14 ps     +9.87 ps
Hold after the tree's repair    +14.79 ps    +14.48 ps
Hold buffers                    7,130        9,894
Clock tree buffers              1,655        1,950
Utilization after the tree      53.10%       52.42%
Global route overflow           0            0
Global route wire length        762,312 um   759,471 um
Setup at global route           -12.51 ps    -4.66 ps
Hold at global route            +15.00 ps    +15.00 ps
==============================  ===========  ===========

Setup and hold at global route come from
``scripts/report_stage_paths.tcl`` on each ``5_1_grt.odb``, with both
corners loaded and global-route parasitics
(``runs/reports/H1_grt_paths.txt``). H1's worst path runs from
``u_binin.take_first`` to ``u_pilot.bin_queue[87]``, whose gated branch
is clocked 135 ps earlier than the free-running launch flop. The tree
builder balances gated branches against free ones coarsely, which is
also why 2,764 more hold buffers were needed. The gates sit at the
median of their registers (``runs/reports/H1_gates_cts.txt``), the
farthest 22.3 um from the centre (``u_acq.u_fine_gate``).

The report also showed each SRAM gate's output at 386 to 396 ps of slew
against the 320 ps limit, since ``ICGx1`` drives the macro's clock pin
alone, outside the tree builder's repair. ``flow/post_cts.tcl`` now gives
each SRAM gate the x4 size of its flavour; on H1's tree database the
same swap brought the six pins to about 105 ps. Run H2 reran the flow
from the tree stage with that change: setup +9.78 ps and hold +14.55 ps
after the tree's repair with 9,039 hold buffers, and at global route no
overflow, 757,102 um of wire, setup -4.67 ps, hold +15.01 ps and no
slew, capacitance or fanout violator (``runs/reports/H2_grt_paths.txt``).
H2 then went on into detailed routing.

The placed layout of H1 is ``runs/figures/H1_placed.png``. It keeps
release 1.0's outline, macro places, pins and regions.

No gate was cloned. The widest banks are the same as in 1.0
(``u_pilot.u_gate``, 1,380 sinks over 86 by 189 um), and each is open a
few percent of the workload, so a clone would move tree wire from a
branch that rarely switches to the free-running trunk that switches in
every cycle.

4 Power estimate before routing
===============================

Sign-off measures power only on the routed database.
``scripts/power_estimate.sh`` runs the workload on the netlist of an
earlier stage and times it at TT with estimated parasitics. On F6's
final database with its SPEF it gave 51.15 mW against sign-off's 51.16
mW, and on F6's global route 51.78 mW (standard cells 19.85 against
19.24 mW), so an estimate at global route reads about 1% high. On run T2's tree
database, whose RTL equals H1's, and on run H2's tree database it gave
the figures below (``runs/reports/H2_power_estimate_cts.txt``). They are
estimates, and the SRAMs' part rests on their abstract views.

==========================  ===============  ===============  ===============  ============
Part (mW)                   F6 global route  T2 clock tree    H2 clock tree    Target 1.1
==========================  ===============  ===============  ===============  ============
Clock                       9.72             3.04             3.04             \-
Sequential                  8.91             1.54             1.54             \-
Combinational               1.23             1.14             1.11             \-
Standard cells              19.85            5.72             5.69             at most 12.0
SRAMs, Liberty part         17.93            2.83             2.83             \-
SRAMs, locked figures       14.00            14.00            14.00            \-
Total                       51.78            22.56            22.52            at most 36.0
==========================  ===============  ===============  ===============  ============

At the same workload length the estimate is 2,626 nJ against the 4,191
nJ target. The free-running ``clk_core`` tree fell from 726 buffers and
8.70 mW to 188 buffers and 2.20 mW, and the flops from 7.98 mW on free
clocks to 0.44 mW. Of the tree's 2.20 mW, 0.79 mW is 82 delay buffers
that the tree builder put at the root to balance the free-running
branches against the gated ones, which is the next part to look at. On
F6's tree database the estimate read 1.5% high against sign-off, mostly
in the clock group, and T2's tree differs from H2's in the SRAM gates.

5 What failed and what was not run
==================================

* T2's SRAM gates on one far leaf, and H1's SRAM gate slew, both fixed
  as described in Section 3.
* Detailed routing, the routed repair, leakage recovery, the final
  views and every sign-off check on the layout have not been run on
  release 1.1 yet. Run H2 was in detailed routing when this was
  written. The Vt shares, TT leakage, insertion delay and skew per
  corner, and the worst setup and hold per mode and corner on the
  routed database are therefore not known yet.
* Sign-off's ``bench``, ``coverage`` and ``mutants`` passed on the RTL
  (``tests/cases/README.rst`` Section 5), and ``make lockstep`` found
  every output port of release 1.0 and 1.1 equal in every cycle of four
  seeds of 500,000 cycles. Gate-level simulation, ``equiv`` and ``rtl``
  wait for the routed netlist.
