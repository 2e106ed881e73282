.. ------------------------------------------------------------------
.. flow.rst  implementation flow of whipbird_sync
.. ------------------------------------------------------------------

==========================
Whipbird-SYNC flow
==========================

1 Stages
========

The block is built by OpenROAD-flow-scripts on the ASAP7 platform with
the project's settings and Tcl hooks. ``make synth``, ``make floorplan``
and ``make place`` run the stages, and each reruns only when the content
of its inputs changes. The table below lists the stages and the files
that set them.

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
Placement       ``flow/place.mk``,                   density, supply pins of added cells, a
                ``flow/post_place.tcl``              timing summary
Checks          ``scripts/check_floorplan.tcl``      the placed design against the plan
==============  ===================================  ============================================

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
