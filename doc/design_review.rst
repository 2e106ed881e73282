.. ------------------------------------------------------------------
.. design_review.rst  review findings on the plan and their cover
.. ------------------------------------------------------------------

=============================
Whipbird-SYNC design review
=============================

1 Findings of the first review
==============================

The plan was reviewed against the requirements before design work. Each
finding below gives the failing case, its severity, the fix now in
``doc/spec.rst`` and the bench run (``+test=NAME``) or flow run that
covers it.

======  ========  =============================================  =============================================  ============================
ID      Severity  Failing case                                   Fix                                            Covered by
======  ========  =============================================  =============================================  ============================
DR-1    high      The intercept of symbol m was added at m+2,    Offset for m+2 is the intercept of m plus the  ``phase``, model self-test
                  so symbol m+1 corrected it again and a         offset in force for m (absolute phase).
                  constant error oscillated with period six.
DR-2    high      Bins stalled inside symbol m made the          Updates bind to counted marks, ``wb_kind``     ``stalls``
                  correction miss the mark of m+2, so output     gives the kind, and a mark waits with
                  depended on lane timing.                       ``wb_ready`` low and sets ``WB_WAIT``.
DR-3    high      The south strip was 81% full while the west    Acquisition and the 256x64 SRAMs move to the   placement run, floorplan
                  band was 11% full.                             south end of the west band.                    check (density per region)
DR-4    high      Gated NCO flops saw no edge during a reset     ``ws_clkgate`` is enabled while its domain is  ``rst_core``, four-state
                  with the lane idle and kept the old phase.     in reset.                                      reset check
DR-5    high      A wrong start of the pilot polarity sequence   ``bin_pol`` gives each data symbol's           ``polarity``
                  put the NCO half a turn off.                   polarity with ``bin_first``.
DR-6    medium    A handshake completed at the edge that         Ready outputs are cleared one edge before the  ``rst_core``, ``reset_axi``
                  cleared the intake, and the bin was lost.      logic enters reset (see R2-3).
DR-7    medium    Status reads and clears reached core flops     Core-side accesses wait while the core is in   ``reset_axi``
                  in reset.                                      reset, and set wins over clear.
DR-8    medium    A coefficient write changed the smoothing      Core-side shadows hold during a packet, the    ``collisions``, ``rst_cfg``
                  pass half way through.                         pilot table refuses writes with SLVERR.
DR-9    medium    H0 = (Y1+Y2)/2 put stream 0 into SRAM (a,1).   H0 = (Y1-Y2)/2 and H1 = (Y1+Y2)/2.             ``streams`` (hand values),
                                                                                                                model self-test
DR-10   medium    The kit's SRAM models OR each write into the   Own behavioural models in ``tb/models``,       ``sram``
                  old word and give X without ``ce_in``.         named as the macros' models in sign-off.
DR-11   medium    Feeding every M9 strap hides the drop.         Feed points at the modelled bump sites.        sign-off ``ir``: run F1
                                                                                                                missed, runs F2, F4 and F5
                                                                                                                pass (F4 and F5 signed off)
DR-12   low       Rounded periods drift 0.01 ps a cycle apart.   The SDC derives ``clk_cfg`` as twice           sign-off ``sdc`` and
                                                                 ``clk_core``.                                  ``slack`` in ``func``
DR-13   low       The estimate output path was understated.      Channel flops are the ``eq_est_`` port         placed and routed timing of
                                                                 registers, orientation shortens the wire.      ``eq_est_`` paths
DR-14   low       Sixteen balanced chains cannot all sit in one  Chains per domain from the flop counts,        scan shift simulation and
                  domain.                                        balanced within each domain.                   chain check, run F1
======  ========  =============================================  =============================================  ============================

2 Findings of the second review
===============================

A second reading of the plan found six more cases, all of which held for
the plan. The table below lists them in the same form.

======  ========  =============================================  =============================================  ============================
ID      Severity  Failing case                                   Fix                                            Covered by
======  ========  =============================================  =============================================  ============================
R2-1    high      Each pilot carries both streams, p(H0+H1).     Each pilot is derotated by the conjugate of    ``streams``, model self-test
                  With H0 = 1 and H1 = j, derotating by one      H(a,0)+H(a,1), read together from both SRAMs.
                  estimate reads +45 or -45 degrees instead of
                  0, and the NCO turns the data.
R2-2    high      No port ended a packet. A false detection      ``wb_end`` ends a packet, a weak timing peak   ``abort``
                  held the shadows and refused pilot-table       (``TIMING_MIN``) fails the acquisition, and
                  writes until a core reset.                     ``CTRL.ABORT`` ends it from software. Each
                                                                 returns every unit to idle.
R2-3    medium    Ready outputs were cleared from the            Three-stage reset synchronizers: stage 2       sign-off ``crossings``,
                  metastable first stage of the reset            clears the ready outputs and stage 3 resets    ``rst_core``
                  synchronizer.                                  the logic.
R2-4    medium    A clear launched on ``clk_cfg`` is seen on     The core acts on a ``clk_cfg`` request on      ``collisions`` (event in
                  two core edges, so it erased an event that     exactly one core edge, chosen from the         each core cycle of a clear),
                  arrived in the first of them.                  ``clk_cfg`` phase.                             assertion ``clear_one_edge``
R2-5    high      The frequency word can be half a step off,     A drift term estimates the phase advance per   ``phase``, model self-test
                  which drifts 2,176 steps a symbol of 4,352     symbol and adds two symbols' advance to the
                  samples. With a two-symbol lag this leaves     offset for m+2.
                  4,352 steps (1.5 degrees) for ever.
R2-6    medium    AXI ready changes only on ``clk_cfg`` edges,   The core logic enters reset only when the AXI  ``reset_axi`` (both
                  so a core-side write could complete at the     side grants it, after any accepted core-side   ``clk_cfg`` phases)
                  edge at which the core entered reset.          access has finished.
======  ========  =============================================  =============================================  ============================

3 Findings on the grid and clock-stage changes
==============================================

The power grid of ``doc/floorplan.rst`` Section 5 and the trim of the
``clk_cfg`` delay stage with the routed repair stage of ``doc/flow.rst``
Sections 4 and 5 were read against the requirements alone. The table
below lists the eight findings and how each is met. In run F2 the routed
repair stage ran on a copy of the routed database and did not go through
sign-off, so rows that name it rest on the stage's own log.

======  ========  =============================================  =============================================  ============================
ID      Severity  Failing case                                   Fix                                            Covered by
======  ========  =============================================  =============================================  ============================
R3-1    high      Port budgets taken from the mean arrival       The SDC is read again after each trim, so the  routed repair stage log,
                  once, on placement parasitics, would be stale  reference register is chosen on the trimmed    sign-off ``clocks`` and
                  after the trims and after routing.             tree. Port delays count from that register's   ``slack``, run F2
                                                                 propagated arrival, which follows the
                                                                 parasitics in use.
R3-2    high      M8 and M9 straps of 1.6 um could break a       The deck's M8 and M9 maximum width is 2 um     kit deck on the grid of
                  maximum-width rule, and grid vias above M6     and wide spacing 1 um. The deck's M5 to M9     F2's floorplan (Section 5
                  are a class a stock block lacks.               rules were run on F2's floorplan grid.         of the F2 record), sign-off
                                                                                                                ``drc``, run F2
R3-3    medium    A chain of gates balanced at SS leads a        The FF gap is reported beside the SS one at    trim reports, sign-off
                  wire-heavy tree at FF, which eats hold         each trim, and hold is repaired at both        ``slack`` at FF, run F2
                  margin on crossing paths.                      corners.
R3-4    medium    Fill left in place gives repair buffers no     The routed repair stage removes fill before    routed repair stage log,
                  legal site.                                    any edit and places it again at the end.       sign-off ``placement``, F2
R3-5    medium    Nets routed again in the repair stage are      The stage extracts again after routing and     ``5_eco.txt``, sign-off
                  judged only on the earlier extraction.         reports slack. Sign-off judges the final       ``slack``, ``electrical``,
                                                                 extraction.                                    run F2
R3-6    medium    Small buffers in the delay stage could break   ``BUFx2`` is left out of the trim's sizes;     sign-off ``electrical`` and
                  the clock slew limit.                          the stage's nets are a few microns long.       ``clocks``, run F2
R3-7    medium    West M6 pins and south M5 pins that line up    The straps end at the core, 1.62 um inside     detailed route and sign-off
                  with a strap must change layer inside the      the pins, and the router's pin access decides  ``routing`` and ``drc``,
                  inset.                                         each pin.                                      run F2
R3-8    low       The 2% drop rests on an estimate, and the      Sign-off computes the drop per rail at the     sign-off ``ir``, run F2
                  north SRAMs draw more current.                 workload's power with the SRAM figures.
======  ========  =============================================  =============================================  ============================


4 Findings on the aimed clk_cfg stage
=====================================

The ``clk_cfg`` delay stage now aims early by the shift that routing
brought in run F2, and the routed repair stage trims it by threshold swaps
before it moves whole buffers (``doc/flow.rst`` Sections 4 and 5). Port
buffers go back to their pins before legalization. The changed plan was
read against the requirements alone. The table below lists the eight
findings and how each is met or why it stays open.

======  ========  =============================================  =============================================  ============================
ID      Severity  Failing case                                   Fix or status                                  Covered by
======  ========  =============================================  =============================================  ============================
R4-1    high      With ``clk_cfg`` early through every stage     The crossing paths are timed at every stage    stage logs and sign-off
                  before routing, hold repair pads ``clk_cfg``   with the early stage, and the routed repair    ``slack`` per mode and
                  to ``clk_core`` paths for skew that routing    and sign-off time them on the extraction.      corner, run F3
                  removes, and setup on them looks better than   Hold buffers on those paths cost setup of a
                  it is.                                         ``clk_core`` period only.
R4-2    high      The 65 ps aim rests on one run's shift, and    Open. F3 gives a second sample (record,        F3 record, Section 3
                  a different netlist can shift more.            Section 3). Two samples do not bound the
                                                                 spread.
R4-3    medium    Swaps can only slow an LVT chain, the reach    The routed repair measures the gap on the      ``cfg_stage_eco_vt.txt``,
                  of a swap per buffer may be coarse, and the    final extraction and writes it at SS and FF    ``5_eco.txt``, run F3
                  trim by whole buffers is not checked again.    into ``5_eco.txt``.
R4-4    medium    The trim zeroes the SS gap only, so the FF     Each trim writes the FF gap beside the SS      clock reports per corner,
                  gap, on which hold is judged, is whatever it   one, the clock report gives the means at SS,   sign-off ``slack`` at FF,
                  comes out.                                     TT and FF, and hold is judged at each corner.  run F3
                                                                 No bound on the FF gap is set.
R4-5    high      When routing leaves ``clk_cfg`` late, swaps    A late gap over 5 ps falls to the trim by      ``cfg_stage_eco.txt``,
                  cannot speed an LVT chain (SLVT is not in      whole buffers and a new detailed route, and    ``5_eco.txt``, run F3
                  the flow's libraries), and a small late gap    the final extraction's gap is reported. No
                  eats hold margin at FF.                        directed run with a late gap was made.
R4-6    low       Port budgets count from a register chosen at   The SDC is read again after the trim, and      sign-off ``clocks`` and
                  SS before the routed repair's own route.       sign-off chooses its reference on the final    ``slack``, run F3
                                                                 extraction.
R4-7    medium    A moved port buffer could land on a macro or   The buffer's target is clamped to the core,    ``3_5_place_dp.log``, run F3
                  a keep-out and be legalized far away, and      and legalization reports the displacement
                  its new long load net is repaired only after   (216 buffers moved, largest displacement of
                  the tree.                                      any cell 25.0 um, HPWL 4% over the global
                                                                 placement).
R4-8    low       The routed repair's own repair almost always   Threshold swaps count as unchanged only when   ``5_eco.txt`` (nets routed
                  touches cells, so its route runs anyway, and   the two masters' footprint and pin shapes      again), sign-off
                  a swap counted as unchanged by name alone      match (``flow/same_layout.tcl``). Whether the  ``routing`` and ``lvs``,
                  may not keep its routing.                      route ran is in the stage's report.            run F3
======  ========  =============================================  =============================================  ============================

5 Findings on the power recovery of release 1.1
===============================================

Release 1.1 lowers the workload power of release 1.0 by finer clock
gating and by clocking each SRAM only in the cycles that access it
(``doc/spec.rst`` Section 10.5). The plan was read against the
requirements, the plan and the released design. The table below lists the
four findings and the test or run that covers each.

======  ========  =============================================  =============================================  ============================
ID      Severity  Failing case                                   Fix or status                                  Covered by
======  ========  =============================================  =============================================  ============================
PR-1    high      Every new gate adds mutant sites such as its   The testbench and the workload case are        sign-off ``mutants``, default
                  reset-forcing input. At 1.0 the score was 27   locked. Other cases gain stimulus only:        draw and ``--seed 1``
                  of 30 against a bar of 26, and three of the    resets of each domain while the gates are      (``tests/cases/README.rst``
                  six survivors were of that kind, so 1.1        closed, after configuration away from reset    Section 5), and CI on every
                  could miss the bar and stay open.              values (``rst_core``, ``rst_cfg``,             landing
                                                                 ``reset_axi``). No gating change lands with
                                                                 either score under its bar.
PR-2    high      Holding the detector while ``DET_EN`` is 0     Operands are held only where the               ``axi`` packets 4 and 5, which
                  freezes the delay-correlation sums, so the     specification discards and restarts the        fail on three planted ways of
                  detection sample, its index and the            result (capture, fine and locked). The sums    holding the detector
                  frequency word would differ from the model.    run through search whatever ``DET_EN`` is.
PR-3    high      A longer smoothing pass or a ready dropped     The target is on the workload's energy as      sign-off ``power`` and the
                  for a cycle per burst stays within every       well as its power, and ``bench_cycles`` and    bench figures of 1.0 and 1.1
                  limit but lengthens the workload, so its       ``workload_ns`` must equal 1.0's. Every port   side by side, and
                  average power falls at the same energy.        is compared with 1.0's in every cycle.         ``make lockstep``
PR-4    low       Every CI time of 1.0 is over 20 minutes, and   CI must be no slower than 1.0's clean-clone    a clean clone's ``.ci/run``,
                  the gates add cells to synthesis and           time of 1,225 s on the same setup.             timed
                  placement.
======  ========  =============================================  =============================================  ============================
