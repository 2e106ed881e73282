.. ------------------------------------------------------------------
.. placement.rst  placed timing of the first full-size runs
.. ------------------------------------------------------------------

==========================
Run record: placement
==========================

1 What was run
==============

``make place`` took the scan netlist through floorplan, global placement,
port buffering, repair of slew and capacitance, and detailed placement on
8 threads. ``flow/post_place.tcl`` and a separate OpenSTA session on the
placed database (placement parasitics, ``constraints/func.sdc``, SS
Liberty) gave the figures. No timing repair runs before the clock tree,
so these are the RTL's own paths after sizing for slew.

2 Results
=========

The worst paths of run P2 by unit are listed below, with the number of
failing endpoints.

==========  ==========  ==========  ==============================================
Unit        Worst (ps)  Endpoints   Worst path
==========  ==========  ==========  ==============================================
ws_acq      -283.3      461         shared 12x14 product stage of the detection
ws_pilot    -274.7      809         partial products of the pilot derotation
ws_chest    -255.2      105         smoothing sum, carry-save and final add
ws_rot      -246.5      217         combine, round and saturate to ``rot_``
ws_binin    -228.9      163         ``bin_first`` port through order checks
ws_cordic   -216.1      152         direction bit fan-out and a ripple carry
ws_regs     -32.4       63          request address to core-side read data
==========  ==========  ==========  ==============================================

Run P3 re-derived the outline from the TAPS 3 synthesis (228.15 by
273.78 um) and skipped the flow's ideal-clock sizing at floorplan, which
had cost 12 minutes for 6 ps. It placed with WNS -319.5 ps and TNS
-237,005 ps. The floorplan check passed: utilization 49.76%, and cell
density 40.6% in the west band, 29.7% and 26.2% in the two channels and
28.6% in the south strip.

Lines from the P2 report show the pattern. The rotator's output stage
runs about 25 cells deep after the products:

::

  Startpoint: u_rot.sum_neg_q$_DFF_P_
  Endpoint: u_rot.rot_q1[2]$_SDFFE_PN0P_
     11    7.68  119.79   77.76 1042.77 ^ _147041_/Y (AO21x1_ASAP7_75t_R)
                                -246.47   slack (VIOLATED)

The CORDIC stage spends 336 ps buffering one direction bit to 54 loads
before its adder:

::

  Startpoint: u_cordic.g_stage[4].y_in[23]$_DFF_P_
     26   21.29  167.92  112.56  336.63 ^ place31942/Y (BUFx2_ASAP7_75t_R)
                                -216.15   slack (VIOLATED)

3 Diagnosis
===========

The failures are spread over every datapath unit by about the same
amount, and each worst path is one pipeline stage with too much logic for
941 ps once the 5% derate, the scan flops and placed wires are counted.
The unit owners' standalone estimates had met, because they left out the
derate and had short wires. A trial ``repair_timing`` on P2's database
held the worst slack at -249.7 ps after 480 passes, so sizing cannot close
it.

4 Fix
=====

The long stages are split in the RTL: the estimator's sum and combine,
the bin intake's port logic and the register decode first (bench 12 of
12, smoothing 4,112 cycles), then the acquisition products, the CORDIC
direction bit, the rotator output and the pilot products. The next
placement shows the effect.

5 Delay-target mapping
======================

The unit runs of the split stages still failed by 16 to 152 ps, and
their failing paths were ripples of MAJ cells, one a bit, whatever
carry structure the RTL described. The flow's speed script
(``abc_speed.script``) rebuilds the logic with structural passes and
area-oriented mapping. ``ABC_AREA = 1`` selects ``abc_area.script``, which
maps against the clock period (``map -B 0.9``) and then buffers and sizes.
A trial with only that change (P4, on RTL before the rotator and pilot
splits) cut TNS from -237,005 to -23,122 ps, at 13% more cells
(115,596) and 7.7% more cell area.

Run P5 took the committed RTL with every split and the new mapping, on an
outline re-derived for the larger cell area (232.2 by 278.64 um). The
table compares it with P3.

=====================  ===========  ===========
Figure                 P3           P5
=====================  ===========  ===========
Setup WNS (ps)         -319.5       -93.7
Setup TNS (ps)         -237,005     -3,403
Failing endpoints      about 2,000  145
Hold WNS, FF (ps)      -10.9        -11.0
=====================  ===========  ===========

The failing endpoints of P5 by unit are listed below.

==========  ==========  ==========  ===============================================
Unit        Worst (ps)  Endpoints   Worst path
==========  ==========  ==========  ===============================================
ws_binin    -93.2       11          pilot count and state, from ``packet_end``
ws_regs     -93.7       2           ``ctrl_abort`` fanned out as ``packet_end``
ws_acq      -72.8       38          search and detection counters, ``packet_end``
ws_pilot    -62.3       85          read-request count, sums
ws_chest    -31.3       4           smoothing slot control
ws_rot      -15.1       1           slice sum
==========  ==========  ==========  ===============================================

The worst path now runs from the abort flop through the packet end to
every unit, with slews of 130 to 225 ps on weak cells:

::

  Startpoint: u_regs.u_core.ctrl_abort$_SDFF_PN0_
     2    14   225   155   677 ^ _168519_/Y (NOR2x1_ASAP7_75t_R)
                           -94   slack (VIOLATED)

These paths are short in logic and long in fanout. The next step gives
each unit a registered copy of the packet end and registers the bin
intake's pilot count, with the bench to confirm that every unit still
answers an end as the specification says. Hold misses are only at the SRAM inputs, which are
repaired after the clock tree.

P5 placed at 48.56% utilization, below the floorplan check's band of 49.5
to 52.5%, because the delay-target mapping leaves little for placement to
add. The outline is derived again from P5's placed cell area
(``doc/floorplan.rst``), to 226.8 by 272.16 um.

Run P6 placed the same netlist on that outline. The floorplan check
passed with utilization at 50.94% and cell density of 39.6% in the west
band, 38.3% and 26.8% in the two channels and 33.1% in the south strip.
Setup WNS was -81.4 ps and TNS -7,918 ps, with hold at -10.5 ps on the
SRAM inputs. The -47 ps mark is not met. The worst path moved to the
smoothing filter's multiply stage (``u_chest0.u_smooth1.product``,
-81.4 ps), with the packet-end and counter paths above close behind, so
the next RTL step also splits that multiply.
