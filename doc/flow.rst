.. ------------------------------------------------------------------
.. flow.rst  implementation flow of whipbird_sync
.. ------------------------------------------------------------------

==========================
Whipbird-SYNC flow
==========================

1 Stages
========

The block is built by OpenROAD-flow-scripts on the ASAP7 platform with
the project's settings and Tcl hooks. ``make synth``, ``make floorplan``,
``make place``, ``make cts``, ``make grt``, ``make route``, ``make eco``,
``make recover`` and ``make finish`` run the stages, and each reruns only
when the content of its inputs changes. ``make place-gp`` stops after
global placement with the chains stitched, which is where CI stops, and
``make place`` goes on from there with resizing and detailed placement.
The table below lists the stages and the files that set them.

==============  ===================================  ============================================
Stage           Files                                What the project sets
==============  ===================================  ============================================
Synthesis       ``flow/config.mk``                   mapping plan (Section 2), Vt list, corners
Scan swap       ``flow/post_synth.tcl``,             every flop to SDFH straight after synthesis
                ``flow/scan_swap.tcl``
Floorplan       ``flow/floorplan.mk``,               outline, pins by the pin order, SRAMs by
                ``scripts/pin_order.tcl``,           script, halos and blockages, taps, grid
                ``flow/macro_place.tcl``,
                ``flow/pdn.tcl``
Placement       ``flow/place.mk``,                   density, scan chains stitched after global
                ``flow/scan_stitch.tcl``,            placement, port buffers back at their pins
                ``flow/pre_detail_place.tcl``,       and clock gates at their registers before
                ``flow/port_buffers.tcl``,           legalization, supply pins of added cells,
                ``flow/gate_place.tcl``,             a timing summary
                ``flow/post_place.tcl``
Clock trees     ``flow/cts.mk``,                     one buffer at each clock pin, SRAM gates
                ``flow/pre_cts.tcl``,                off the tree and back on the register tree
                ``flow/post_cts.tcl``,               at x4 size, port registers' leaves lifted,
                ``flow/clock_pins.tcl``,             ``clk_cfg`` delay stage, SDC read again,
                ``flow/port_clock.tcl``              setup and hold repair
Routing         ``flow/route.mk``,                   ``clk_cfg`` chain trimmed on global-route
                ``flow/post_grt.tcl``,               parasitics, M2 to M7, fill
                ``flow/cfg_stage.tcl``
Routed repair   ``flow/eco.tcl``,                    extraction at both corners, ``clk_cfg``
                ``flow/eco_route.tcl``,              chain trimmed, port buffers, hold
                ``flow/eco_common.tcl``,             buffers, route of the whole block,
                ``flow/same_layout.tcl``             setup and hold by threshold swaps
Recovery        ``flow/vt_recover.tcl``              LVT logic to RVT where slack allows
Final           ``flow/pre_final.tcl``               M8 and M9 resistance for the IR analysis,
                                                     final database, DEF, netlist, SPEF, GDS
Checks          ``scripts/check_floorplan.tcl``      the placed design against the plan
==============  ===================================  ============================================

The flow reads ``constraints/flow.sdc``, which is ``func.sdc`` with
``scan_en`` left free. Repair then buffers the scan enable like any other
net and fixes hold on the shift paths, which the functional case analysis
would hide. Sign-off holds ``scan_en`` and ``scan_mode`` by case analysis
in each mode.

2 Synthesis plan
================

Synthesis is flat at the SS corner against the core period. The
generic ABC pass is off and no full-adder map is given, so adders and
multipliers reach the final mapping as Kogge-Stone carry trees. The final
mapping uses ``abc_area.script``, which maps with the clock period as its
delay target and then buffers and sizes. The speed script's structural
passes rebuilt every adder as a ripple of majority cells and left the
placed block 250 to 320 ps short (``runs/placement.rst``).

Cells come from LVT and RVT, LVT first, so flops, ties and clock buffers
are LVT. SLVT is left to repair and recovery. ``DFFHQx4`` is barred,
since it has no scan twin. Clock gates are the kit's ``ICGx1`` inside
``ws_clkgate``, instantiated in the RTL with ``scan_en`` on the test enable
and the enable forced while the domain is in reset.

3 Scan
======

``flow/scan_swap.tcl`` swaps every ``DFFHQN`` to ``SDFHx1`` with the same
drive right after synthesis, with SE on ``scan_en`` and SI tied to the
flop's own output until the chains are stitched, so placed timing counts
the scan mux. The kit's ``scan_replace`` does not serve ASAP7.

``flow/scan_stitch.tcl`` stitches sixteen chains on the global placement.
Each flop's domain is found by tracing its clock pin through clock gates
and buffers to ``clk_core`` or ``clk_cfg``. A domain gets chains in
proportion to its flops, at least one. Inside a domain the flops are cut
into strips of equal count by x, and each strip is walked up its west
half and down its east half, so that a chain starts and ends near its
ports on the south edge. The three stages of each reset synchronizer stay
together and in order, so that a first stage drives only its second stage
in shift as in function. Each ``scan_in`` and ``scan_out`` port has a
buffer. The script then ties the supply pins of every cell added since
the grid was built (port buffers, the placer's timing repair and its own
buffers), so that the global placement has no open supply pin. It writes ``scan_chains.txt`` (reports) and the listing
``scan_chains.lst`` (results) that the scan shift simulation reads, and it
fails when the lengths inside a domain differ by more than 10%.

4 Clock trees
=============

Before the tree, ``flow/pre_cts.tcl`` takes the six SRAM clock pins off
their net, since the tree builder would give the macros a tree of their
own that clocks them well ahead of their flops. From release 1.1 on, each
SRAM is clocked through a gate of its own (``ws_sram_*``), so the gate's
clock pin leaves the net instead and the SRAM stays on the gate. The clock
wire estimate is set to M5, on which the tree is routed. The tree uses
``BUFx12`` LVT.

Before legalization, ``flow/gate_place.tcl`` moves each clock gate to the
median point of its registers, where the tree builder starts the gated
branch. Global placement had pulled gates towards their enable logic as
well (run F6 of release 1.0: ``u_cordic.u_gate`` 126 um from the centre of its
flops, 8.5 um after the tree stage's own legalization and repair).

After the tree, ``flow/post_cts.tcl`` connects each SRAM clock pin, or the
clock pin of the SRAM's gate, to the leaf net of the register tree whose
driver is nearest the pin. A leaf is a net that drives registers or clock
gates, since most registers of release 1.1 sit behind gates. The SRAM's
gate then takes the x4 size of its flavour, because ``ICGx1`` drove the
macro's clock pin with 390 ps of slew against the 320 ps limit at global
route (run H1).

Each clock pin drives one ``BUFx4_ASAP7_75t_L``, which
``flow/post_cts.tcl`` places at the pin in front of the built tree, so
that the chip's clock driver sees the same load on ``clk_core`` and
``clk_cfg``. The buffer goes in after the tree. With it in place before
the tree, the tree builder cloned no clock gates, added 169 delay buffers
against 86, and the mean ``clk_core`` arrival at SS rose from 469 to
600 ps on the same placement (run C1, ``runs/repairs_k1.rst``). Each
pin buffer and its input net are then dont_touch, and
``flow/clock_pins.tcl`` stops the stage unless each clock port drives its
own pin buffer alone. That check runs in the tree stage, at every trim and
at the end of the routed repair stage.

Sign-off holds every register on a port path (data ports, ``scan_in`` and
``scan_out`` included) within 5% of the period of its clock's mean
arrival at every corner, 47.1 ps on ``clk_core``. The tree builder
balances few, far-apart sinks only coarsely: in run K2 three ungated port
registers hung on leaves behind ``clkbuf_2_1_0_clk_core_regs``, whose net
spans 40 um and gave the far leaf 157 ps of input slew, and arrived up to
66.1 ps after the mean at SS once routed. ``flow/port_clock.tcl`` finds
the port registers by tracing timed paths from and to the data ports and
works on each that arrives more than 35 ps after an aim of 7 ps before
the mean at SS on placement parasitics (the routed offsets of K2's port
registers were 2 to 12 ps later than these). For the leaf buffer and up
to two buffers above it, it lifts the buffer one stage (the buffer takes
the input net of the buffer that drives it) or else sizes it to
``BUFx24``. Each change is timed at once and kept only if the register
came at least 2 ps earlier and no port register got further from the aim;
only buffers are skipped or sized, so no register changes its clock gate.
The step runs before the ``clk_cfg`` chain is sized, and its log lines
start with ``port_clock:``. In run K3 it lifted four leaves and sized one
level-2 buffer (``runs/reports/K3_port_clock.txt``), which took the worst
late port register at SS from +59.8 to +31.2 ps and left the worst early
one at -39.6 ps on placement parasitics. On the extraction of K3's
detailed route the port registers lay between -28.8 and +35.9 ps of the
mean at SS.

``clk_cfg`` reaches about 320
registers and has a much shorter tree than ``clk_core``, so a chain of
``BUFx4`` behind its pin buffer brings its insertion delay at SS, counted
from the pin buffer's input, to that of ``clk_core``, less the shift that
routing is expected to bring. The chain is sized by measurement: the first
buffer gives the delay of one stage, and buffers are added while the gap
to the aim exceeds half a stage. Chain buffers go in with
``insert_buffer -load_pins``, since ``insert_buffer -net`` refuses the
output net of a dont_touch driver (RSZ-3003). The SDC is then read again
with ``::clock_tree_built`` set, so the port budgets count from the mean
arrival of the built tree, and setup and hold are repaired with margins of
10 and 15 ps. Before that repair, slew, capacitance and fanout are
repaired once more with the case analysis of ``scan_mode`` lifted. The
functional case analysis makes each net behind a reset bypass mux a
constant, which the resizer leaves alone, while in shift those nets carry
the reset pins to the logic (run K1: an ``INVx1`` with 30 loads and
1.5 ns of slew at global route).

The chain is sized on placement parasitics, which do not see what
routing does to the two trees (run F1: ``clk_core`` 442 ps at placement
and 352 ps after routing, which left ``clk_cfg`` 64 ps late). Run F2
sized the chain to a zero gap, and its extraction put ``clk_cfg`` 55.6 ps
late at SS and 34.0 ps at FF. The chain therefore aims 65 ps early at SS
(``WS_CFG_ROUTED_SHIFT`` in ``flow/cts.mk``): F2's shift plus 10 ps, so
that the last trim on the extraction is most likely a slowing one, which
threshold swaps can make without new routing. ``flow/cfg_stage.tcl``
trims the chain twice more. After the flow's global route and repair,
``flow/post_grt.tcl`` measures both means at SS on the global-route
parasitics, which give the placement estimate's means (run F2: both
450.7 ps), and swaps the chain's buffers between LVT and RVT of the same
cell while that narrows the gap to the same aim. The routed repair stage
(Section 5) trims to a zero gap on the extraction, first by LVT and RVT
swaps, which keep the footprint and the routing. Only when the gap is
still over 5 ps does it remove or add whole buffers while the gap exceeds
half a stage and resize the chain's buffers (``BUFx3`` to ``BUFx6f``),
which costs a detailed route. Each trim writes its steps, with the FF gap
beside the SS one, to ``cfg_stage_grt.txt``, ``cfg_stage_eco_vt.txt`` or
``cfg_stage_eco.txt`` in the reports.

5 Routing and final views
=========================

Signals are routed on M2 to M7 and clocks on M4 to M7, with the
platform's global-route adjustment of 0.25. ``make grt`` stops after
global routing, so that overflow and timing can be read before detailed
routing. Design repair aims 20% under the 320 ps slew limit
(``SLEW_MARGIN``), because run F1 left five pins at 333 to 370 ps after
routing on nets whose routed wire exceeded the estimate.

Placement pulls a port's buffer towards its loads, which leaves the pin
driving a long wire that repair cannot buffer, since the port is the
driver (run F2: ``pri_i0[0]`` at 355 ps). ``flow/pre_detail_place.tcl``
moves every port buffer over 20 um from its pin back next to it before
legalization (247 on F2's placement), and repair then buffers the net
behind it.

``make eco`` repairs the routed database in two OpenROAD sessions. The
first, ``flow/eco.tcl``, extracts parasitics and reads them into both
corners, trims the ``clk_cfg`` chain when its SS gap is over 5 ps
(Section 4), threshold swaps first and before incremental global routing
starts (under it, a swapped cell's nets lose their wires: run K1, 9
nets), moves port buffers that repair pulled away from their pins back
next to them, and puts one ``BUFx2_ASAP7_75t_R`` in front of each hold
endpoint under the 5 ps margin whose setup slack is 50 ps or more. That
choice is made in one round, since the timer loses the extracted wire of
a net that a buffer splits (run K1). It then takes the wires off every
net whose pins changed and writes ``5_4_eco_edit.odb`` with its guides.
The second, ``flow/eco_route.tcl``, holds no extraction while it routes,
since a detailed route with the extraction loaded needed more than the
machine's 47 GB (run F3). When an edit took any wire off, it takes every
signal net's wires off and routes the whole block again from the guides
of the first session's incremental global route (run K2: 63 minutes, 0
violations). Routing only the changed nets on top of the kept wires
walked the whole die as well and, on run K2, stood at 1,227 violations
in its second pass. When the router stops on DRT-1231 (a
pin without an access point) on a net that no edit touched, as on run
K1, the nets named in the session's log are written to
``5_4_eco_route_nets.txt`` and the session ends. ``make`` then starts it
again, up to four sessions in all and only while each names more nets,
and the new session takes those nets' wires off before its first route.
Without a route it checks that
every net keeps its wires. It then extracts again, or reads the first
session's extraction when nothing was routed, and repairs setup and hold
by threshold swaps of the same layout, which keep the routing: a path
under the 5 ps margin gets the faster (setup) or slower (hold) twin of
each logic cell on it, kept only while the other check at the cell's
outputs stays over the margin. The swaps are timed on the extraction,
not on the estimated parasitics that an ended incremental global route
leaves on the timer's nets (run F3: -489.7 ps there, +4.6 ps on the
extraction). It writes ``5_4_eco.odb``, and the route
stage's own result stays as ``5_3_fillcell.odb``. This stage and the
recovery stage extract a copy of the database in an OpenROAD session of
their own (``flow/extract.tcl``) and only read the SPEF, since
``extract_parasitics`` drops the detailed router's patch wires from the
database that it runs on, and run F3's final database, written after an
extraction, lost every patch (run F4, with the extraction in its own
session, passes ``routing``, ``drc`` and ``lvs``). The
platform gives M8 and M9 no resistance, which stops the IR analysis of the
final report, so ``flow/pre_final.tcl`` sets the extraction rules' values.
``make recover`` then swaps LVT logic off the clock network to the RVT
cell of the same footprint and pin shapes (checked per master), wherever
the slack at both corners on the extraction covers twice the swap's
measured cost above a 10 ps margin, best TT leakage saved per ps first.
Paths that then miss the margin give their round's swaps back, and the
stage reports the Vt shares by count and area and the cells' TT leakage
before and after (``5_vt_recover.txt``), and writes the ``5_route.odb``
that ``make finish`` reads. ``make finish`` writes the final database,
DEF, netlist, SPEF and GDS from it. ``make final-report`` reports the
routed database before recovery and then the final one, with the Vt
shares and TT leakage of both in one table.
``make views`` writes the hand-off views from the final database, each
timing view in a session with its corner alone (Whipbird-SYNC integration
notes, Section 9). ``scripts/write_liberty.tcl`` writes the timing model
of its corner with ``write_timing_model``, whose arcs are nominal and hold
the delays of the clock and input driving cells, and
``scripts/fold_derates.tcl`` shifts each arc by the change that the
SDC's derates make at its pin in the same session and takes the derated
drive delays out, into a late view and an early view.

The chip feeds the block from flip-chip bumps on a 50 um grid for each
rail, VSS offset by half a pitch from VDD. ``scripts/bump_sites.tcl``
writes the feed points of each bump, five along each M9 strap of its net
under a 16 um pad, into ``signoff/power_sources.toml``, which sign-off reads as
``power.sources``. ``make power-sources`` compares the committed file with
one written from the final database.

6 Checks of the project
=======================

The sign-off command does not measure the items below, so the project
checks them with its own scripts. Each exits non-zero on a miss and when
it cannot run. ``make signoff`` rebuilds every result from the committed
files, writes the views three at a time, and runs the whole ``signoff
run`` in the background (``SIGNOFF_ARGS``, for example ``--record -j 10``)
while these scripts run one after another. It is not part of CI.

=================================  ==========================================  ==================================
Script                             Checks                                      Seen to fail on
=================================  ==========================================  ==================================
``scripts/check_floorplan.tcl``    placed design against the floorplan,        a moved pin; one SI moved
                                   chains (``check_chains.tcl``), layers       (chain check); a row inside
                                   and pins (CI, on the global placement)      an SRAM halo
``scripts/xcheck_reset.sh``        four-state Icarus run: no control output    ``tests/cases/xcheck/ws_acq.sv``,
                                   unknown after both resets                   ``pri_ready`` without reset
``scripts/scan_shift.sh``          shift of a distinct stream through every    a netlist copy with one SI
                                   chain of the final netlist in Icarus,       moved to another chain
                                   length and polarity of each chain
``scripts/report_final.tcl``       utilization, density per region, Vt         a copy with SLVT cells and a
                                   shares, TT leakage, pin order               moved pin
``scripts/report_clocks.tcl``      insertion delay and skew per clock and      (report only)
                                   corner, SRAM clock arrivals
``scripts/report_gates.tcl``,      each clock gate with its registers and      (report only)
``report_flop_clocks.tcl``         their spread, flops by unit free-running
                                   or gated (``make gate-report``)
``tests/lockstep/``                release 1.0's RTL beside this RTL, every    a copy with bit 4 of ``rot_q1``
``run_lockstep.sh``                output port in every cycle outside the      inverted (cycle 74), with
                                   repaired windows, on release 1.0's case     ``bin_ready`` inverted, and
                                   stimulus, random traffic and resets         with every gate's enable
                                   (``make lockstep``)                         stuck or its reset input lost,
                                                                               and the repaired RTL with the
                                                                               wideband head gate also
                                                                               enabled on skid loads
``scripts/bump_sites.tcl``         feed points of the bump sites               (generator)
``scripts/view_timing.tcl``,       port slack, setup and clock-to-output       the FF hand-off SDC in place of
``scripts/compare_views.tcl``      times and clock latency of the netlist      the SS one; run F3's Liberty
                                   and Liberty views against the block's       views (28 figures over the
                                   own, within 10 ps (``make views-check``)    margin)
``scripts/fold_derates.tcl``       every arc of the model has a measured       a drive delay read at the
                                   figure; drive delays between 0.1 and        port's own pin (0 ps), on run
                                   300 ps; every SDC input delay line read     F3's database (Section 3 of
                                                                               ``runs/closure_f4.rst``)
=================================  ==========================================  ==================================

The first four also have a ``[[fault]]`` entry in
``signoff/whipbird_sync.toml``, so the ``faults`` check of every whole
sign-off run plants a damaged input in a copy and sees each check fail.
The inputs, and where each fault has been seen to fail so far, are in
``tests/cases/faults/README.rst``. The entries call the make targets with
``-o`` on the stage stamp, so a copy never runs a flow stage again.

The repaired packet end, detection order, new training in data, reads
against a training and core reset change ports on purpose in narrow
windows. The lockstep bench keeps its stimulus out of them and leaves a
few ports out of the comparison on the edges after a wb_end, as the
following table lists. Edge E is the wb_end transfer. Only the twelve
case folders of release 1.0 are replayed, because the later ones drive
these windows on purpose and are checked by the testbench. The
``windows:`` line of each seed counts how often every window was met.

=================================  =========================================================================
Window                             Lockstep bench
=================================  =========================================================================
wb_end at edge E                   Apart from the wb_end, no lane transfers from the wb_end offer up to
                                   E+2 and no read up to E+3. No AXI access is open up to E+6.
                                   ``wb_ready``, ``pri_ready`` and ``bin_ready`` are not compared at E+1
                                   and E+2, ``eq_rd_ready`` up to E+3 and ``irq`` up to E+4.
wb_end on or behind a mark         Such ends are left out of the random wideband items.
detection against an end           No primary sample is taken for 32 cycles before a wb_end or a
                                   ``CTRL.ABORT`` write, no bin for 4, and neither until 8 cycles after
                                   the write.
new training in data               A training first bin is dropped in smoothing, in data and over the
                                   last four training words.
reads against a training           A training first bin waits 12 cycles after the last read.
core reset against an access       ``rst_core_n`` falls only with no AXI access open, and no access
                                   starts until the core logic of release 1.0 is in reset.
=================================  =========================================================================
