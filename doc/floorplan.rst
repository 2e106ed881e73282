.. ------------------------------------------------------------------
.. floorplan.rst  outline, regions and pins of whipbird_sync
.. ------------------------------------------------------------------

==========================
Whipbird-SYNC floorplan
==========================

1 Outline
=========

The block is a rectangle whose west edge is 1.2 times its north edge.
Its size follows from the utilization of 53% (cells, taps and macros over
the core) on the final database. The macro area is fixed, so the core is
set by the cell area of the placed database and the growth expected from
there to the final database.

The inputs of the derivation are listed below.

=========================================  ============  ===============================
Quantity                                   Value         Source
=========================================  ============  ===============================
Estimate SRAMs, 4 x 20.33 x 166.6 um       13,547.9 um2  platform LEF
Sample buffer SRAMs, 2 x 16.72 x 42.0 um    1,404.5 um2  platform LEF
Standard cells after placement             15,450.2 um2  run P5, 115,596 cells synthesized
Growth to the final database               1.08          clock tree, hold buffers, repair
Tap and end cells                             214 um2    tap insertion, about 7,400 cells
=========================================  ============  ===============================

With the delay-target mapping the cells come out of synthesis already
sized, and placement added only 1.4% (P5). The clock tree, the hold
buffers at the SRAM inputs and setup repair are taken to add 8% more,
two points of utilization. The placed database is therefore held to 51%,
and the core area is (15,450.2 + 214 + 14,952.4) / 0.51 = 60,033 um2.

The die width is a multiple of 1.35 um, so that a height of exactly 1.2
times the width gives whole sites (0.054 um) and whole rows (0.27 um) once
the core is inset by 1.62 um on every side. The nearest such outline is
given below. It puts the placed utilization at 50.9% and the final one,
with the 8% growth, at 53.0%.

=========  ==========  ===========  ===========
Item       Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ===========
Die        226.80      272.16       61,726
Core       223.56      268.92       60,120
=========  ==========  ===========  ===========

The outline lives in ``flow/floorplan.mk`` and is derived again, by the
same rule, from the placement at RTL freeze. Run P5, on the 232.2 um
outline derived from a 20% growth after synthesis, placed at 48.6% and
failed the floorplan check's band.

2 Macros
========

Every SRAM has its pins on the west face of its unmirrored view (M4), so
an SRAM mirrored about its vertical axis (MY) has them on its east face.
The estimate SRAMs stand along the north edge and the sample buffers
along the south edge, each placed by ``flow/macro_place.tcl`` from the
core box. The table gives each SRAM from west to east.

=========================  =====================  ======  ==================================
SRAM                       Instance               Orient  Place
=========================  =====================  ======  ==================================
Sample buffer 0            u_acq.u_sbuf0          MY      flush with the south and west edges
Sample buffer 1            u_acq.u_sbuf1          R0      22 um east of buffer 0
Estimate (0,0)             u_chest0.u_sram0       MY      flush with the north edge
Estimate (0,1)             u_chest0.u_sram1       R0      22 um east of (0,0)
Estimate (1,0)             u_chest1.u_sram0       MY      4 um east of (0,1), back to back
Estimate (1,1)             u_chest1.u_sram1       R0      22 um east of (1,0), flush with east
=========================  =====================  ======  ==================================

Each pair faces its own 22 um channel, which holds 18 um of rows between
the 2 um halos. The back-to-back gap of 4 um is exactly the two halos and
carries a hard placement blockage. The south 10 um of each estimate
channel carries a soft blockage, so that the wires leaving the channel
find room at its mouth. place_macro moves an SRAM up to the next position
that puts its pins on the M4 tracks (0.048 um), so the estimate SRAMs are
asked one track below the north edge and end within 0.048 um of it.

3 Regions
=========

The regions follow the data flow from the west pins inward. Their bounds
come from the placed SRAMs, and ``scripts/check_floorplan.tcl`` reports
the cell density of the free rows in each.

===========  ==========================================  ====================================
Region       Bounds                                      Contents
===========  ==========================================  ====================================
West band    core west edge to SRAM (0,0), full height   port registers of the west buses,
                                                         rotator, bin intake, read port;
                                                         acquisition at its south end
Channel 0    between SRAM (0,0) and (0,1)                estimator of antenna 0, SRAM flops,
                                                         ``eq_est_`` output flops
Channel 1    between SRAM (1,0) and (1,1)                estimator of antenna 1, as channel 0
South strip  SRAM (0,0) to the east edge, below the      CORDIC at its west end, pilot
             estimate SRAMs                              tracking, ``ws_regs`` by the AXI pins
===========  ==========================================  ====================================

4 Pins
======

The west edge carries every sample, bin, read and estimate port, about
420 pins, and the south edge the AXI4-Lite port, ``irq``, clocks, resets
and scan. ``scripts/pin_order.tcl`` finds the ports by prefix in the
database, writes the pin order to ``pin_order.txt`` in the results folder
and places every pin on a track.

West pins form one group per bit index, from bit 0 at the north end to the
highest bit at the south end. Each group holds that bit of every bus and
antenna, in the interface order ``wb_``, ``rot_``, ``pri_``, ``acq_``,
``bin_``, ``eq_rd_``, ``eq_est_`` and ``rsmp_``, and inside an interface
the single-bit ports first, then I before Q by antenna. The handshakes and
other single-bit ports sit in group 0. Group 0 is on M4, and the groups
alternate between M4 and M6. The pins are spread evenly from 50 um above
the core's south edge, clear of the sample buffers, to 2 um below its
north edge, with one empty slot between groups.

South pins are on M5, from x = 62 um, east of the sample buffers, to 2 um
short of the south-east corner. From west to east they run: scan ports,
core reset and clock, configuration clock and reset, AXI4-Lite by channel,
``irq``.

5 Power grid
============

The grid runs from the M1 and M2 rails of the rows to a mesh of M8 and M9
straps, whose M9 straps are the block's supply pins. Every layer between
carries straps of its own, so each via connects two adjacent layers and
no cut lands on a pad wider than its metal allows. The table below gives
the straps of each rail (``flow/pdn.tcl``).

=====  ==========  ===========  ==========  ====================================
Layer  Direction   Width (um)   Pitch (um)  Purpose
=====  ==========  ===========  ==========  ====================================
M1     horizontal  0.018        0.54        row rails
M2     horizontal  0.018        0.54        row rails, vias down to M1
M5     vertical    0.12         5.4         over the rows and across the SRAMs'
                                            M4 supply bars
M6     horizontal  0.288        5.4         M5 to M7
M7     vertical    0.544        10.8        M6 to M8
M8     horizontal  1.6          6.4         mesh
M9     vertical    1.6          6.4         mesh, supply pins
=====  ==========  ===========  ==========  ====================================

The M6 and M7 widths stay under the deck's 640 nm maximum. The mesh
pitch is set by the static drop. The chip feeds each rail from bumps on
a 50 um grid, and the sample-buffer SRAMs in the south-west corner lie
25 to 55 um from the nearest VSS bump. With straps every 25 um the drop
there reached 5.3% on VSS (run F1, Section 5 of the record of the first
full pass). The mesh's sheet resistance falls with the pitch, so at 6.4 um
it is about a quarter of that at 25 um. M6 and M7 carry less than 4% of
the signal wiring, so their straps cost little routing.

6 Checks
========

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
detailed placement in the flow's environment and fails on any miss. CI
runs the same script on the global placement, on which the chains are
already stitched (``CHECK_STAGE=place_gp``). Its limits are listed below
with the database on which each is judged.

=================================  ==========================================================  ==========
Item                               Limit                                                       Judged on
=================================  ==========================================================  ==========
Utilization after placement        49.5 to 52.5%                                               both
Outline                            height / width = 1.2 within 0.002                           both
SRAMs                              orientation and place as in Section 2, fixed, inside the    both
                                   core, on the grid, no overlap; channels 22 um within 0.5
Blockages                          one hard and two soft, no row within 2 um of an SRAM        both
Keep-outs                          no cell within 2 um of an SRAM or on a hard blockage,       detailed
                                   check_placement clean
Pins                               sides, layers and group order as in Section 4               both
Supply                             every supply pin on its net, an M1 rail along both edges    both
                                   of every row, the shapes of each net connected
                                   (check_power_grid -floorplanning), grid wires only on
                                   M1, M2 and M5 to M9, supply pins on M9
Routing layers                     MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M7, no signal pin   both
                                   outside M2 to M7
Cell density                       at most 60% of the free rows in every region                both
Scan chains                        as in Whipbird-SYNC flow, Section 3                         both
=================================  ==========================================================  ==========

Global placement leaves cells off the sites, overlapping each other and
partly inside the SRAM halos, and detailed placement moves them out. The
keep-out test of the cells and ``check_placement`` are therefore judged
only on the detailed placement, and on the global placement the script
prints their figures as ``skip``. The rows are judged on both, and no row
may reach within 2 um of an SRAM, so legalization finds no site in a halo.
Global placement already keeps the buffers of its timing-driven repair,
so one band of utilization serves both databases. The global placement
of the second clean-checkout CI run of 20 December 2026 had 51.54%, and
``make place`` continued from it to 51.55%.

The first placement carries 7.0% more cell area than the synthesis. The
clock tree, hold buffers for the SRAM inputs and the scan chains, and the
setup repair after the tree add a further 2 to 14% of the synthesized
area, which is 0.5 to 3.5 points of utilization on this core. A placed
utilization inside the band therefore ends near 53% on the final
database. The limit of 60% on the placed density of a region leaves room
for the cells still to come, because a region near 70% at the end no
longer routes reliably.
