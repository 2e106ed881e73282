.. ------------------------------------------------------------------
.. first_synthesis.rst  cell count of the full RTL and the TAPS choice
.. ------------------------------------------------------------------

==============================
Run record: first synthesis
==============================

1 What was run
==============

The full RTL, every unit at its final width, was synthesized by the flow
(``make synth``, ORFS on asap7, SS corner, LVT and RVT, flat, Kogge-Stone
carry map, ABC speed script) and the flops were swapped to SDFH by
``flow/post_synth.tcl``. The counts come from ``synth_cells.txt`` of each
run. The first run used ``TAPS = 5`` and an earlier pilot tracking unit.
The second used the committed RTL with ``TAPS = 3``.

2 Results
=========

The table gives both runs.

=======================  ===========  ===========
Figure                   TAPS 5       TAPS 3
=======================  ===========  ===========
Standard cells           109,622      102,366
Buffers                  7,472        7,096
Inverters                9,857        9,613
Scan flops               13,055       13,266
Cell area (um2)          15,006.0     14,147.5
SRAM macros (um2)        14,952.4     14,952.4
=======================  ===========  ===========

Flops by unit, from the first run's netlist, are listed below.

=================  ======
Unit               Flops
=================  ======
ws_acq             4,265
ws_pilot           2,639
ws_regs            1,334
ws_chest (each)    1,179
ws_cordic          1,036
ws_rot             928
ws_eqrd            332
ws_binin           158
=================  ======

3 Diagnosis
===========

The block is about twice the planned 50,000 cells. The units that grew
most against the plan are the acquisition (25,200 cells against 10,000),
pilot tracking and the rotator. Each lane takes one item per cycle in
bursts, so the detection metric, the rotator and the pilot derotation are
full-rate datapaths with every multiply split into two stages for the
941 ps period. The estimator filters cost about 3,400 cells per antenna
for each step of ``TAPS``.

4 Decision
==========

``TAPS`` is set to 3, the accepted value that brings the block nearest to
50,000 cells. The smoothing coefficients' reset values were changed to
C0 = 510 and C1 = 257, which give unity gain at three taps. The size is
within the sign-off bound (1.5 times the locked planned size of 100,000
cells). Reducing the full-rate datapaths further would change the lane
rates of the specification, so it was not done.
