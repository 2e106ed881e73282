.. ------------------------------------------------------------------
.. integration.rst  notes for placing whipbird_sync in the chip
.. ------------------------------------------------------------------

================================
Whipbird-SYNC integration notes
================================

Release 1.1 is run K3 (Run record: release 1.1 with port registers near
the mean (K3)), built from the clock tree on by ``make signoff`` on the
placement that run K2 made from the same files (Run record: release 1.1
from a clean build (K2)). K2's sign-off failed on three port registers
far from the mean clock arrival; K3 carries the flow step that mends
them (Section 4). Its figures below are K3's, with K2's beside them where
they were given before. Release 1.0 is run F4, rebuilt by run F5 from a
clean checkout and signed off; its figures stay beside them under the
names of runs F1 to F3, whose clock, drop, power, Vt and leakage figures
F4 and F5 repeat.

1 Outline and pins
==================

``whipbird_sync`` is one flat ASAP7 block with its six SRAM macros inside.
Its outline and layers are given below (Whipbird-SYNC floorplan, Sections
1 and 5).

==============  ==================================================
Item            Value
==============  ==================================================
Die             226.80 x 272.16 um (61,726 um2)
Core            223.56 x 268.92 um, inset 1.62 um on every side
Signal routing  M2 to M7
Power grid      M1, M2 and M5 to M9, supply pins on M9
Signal pins     west edge on M4 and M6, south edge on M5
==============  ==================================================

The pins are placed by ``scripts/pin_order.tcl`` when the floorplan is
made. The script finds the ports by prefix, places each pin on a track of
its layer and writes the pin order to ``pin_order.txt`` in the results
folder. The table below gives the ports of each edge in their order.

=====  ======  ==============================================  ===================================
Edge   Layer   Ports in order                                  Span
=====  ======  ==============================================  ===================================
West   M4, M6  ``wb_``, ``rot_``, ``pri_``, ``acq_``,          from 50 um above the core's south
               ``bin_``, ``eq_rd_``, ``eq_est_``, ``rsmp_``    edge to 2 um below its north edge
               inside each bit group, north to south
South  M5      ``scan_``, ``rst_core_n``, ``clk_core``,        from x = 62 um, east of the sample
               ``clk_cfg``, ``rst_cfg_n``, ``s_axil_``,        buffers, to 2 um short of the
               ``irq``, west to east                           south-east corner
=====  ======  ==============================================  ===================================

The west pins form one group per bit index. Group 0 is at the north end
and the groups follow north to south by rising bit index. Each group holds
that bit of every bus and antenna, and the handshakes and other single-bit
ports sit in group 0. Inside a group the interfaces follow the order of the
table. Inside an interface the ports without an I or Q part come first by
name, then the I and Q buses by antenna (and stream), I before Q. Group 0
is on M4 and the groups alternate between M4 and M6. The pins are spread
evenly over the span with one empty slot between groups. Run F1's final
database and run F2's placement both hold 425 west pins in 24 groups
(``runs/reports/F1_final_report.txt``,
``runs/reports/F2_check_floorplan.txt``). On the south edge the ports of
an interface run in order of name, which keeps each AXI4-Lite channel
together, and each bus starts with bit 0 at its west end.

Each line of the pin-order file gives one pin in the columns below.

=========  ===================================================================
Column     Content
=========  ===================================================================
edge       ``west`` or ``south``
layer      ``M4``, ``M6`` or ``M5``
group      bit index of the port, 0 for a single-bit port
port       port name
position   centre of the pin in um, y on the west edge and x on the south edge
=========  ===================================================================

The hand-off copy of the pin-order file is produced by ``make views`` from
the results of the final database, beside the other views of Section 9.
Its generator is ``scripts/pin_order.tcl``, and the copy written from run
F2's final database is committed as ``views/pin_order.txt``.
``scripts/report_final.tcl`` checks the pins of the final database against
the same rule (``scripts/pin_rules.tcl``) as the floorplan check applies to
the placement.

2 Supply and static drop
========================

The block's supply pins are the M9 straps of VDD and VSS. They run north
to south, 1.6 um wide and repeated every 6.4 um for each rail
(``flow/pdn.tcl``). The grid below them is described in Whipbird-SYNC
floorplan, Section 5.

The chip feeds the straps from flip-chip bumps. Sign-off models each bump
as a pad-sized set of feed points on the M9 straps of its rail and
computes the static drop from those points. The assumption is given
below (``scripts/bump_sites.tcl``).

===================  ===================================================
Item                 Assumption
===================  ===================================================
Bump sites           50 um grid for each rail, first VDD site at
                     (25, 25) um
VSS offset           half a pitch from VDD in x and y
Pad                  16 um square, centred on its site
Feed points          5 along the pad's height on every M9 strap of the
                     rail under the pad
Empty site           no strap of the rail under the pad, no bump
===================  ===================================================

``scripts/bump_sites.tcl`` writes the feed points from the final database
into ``signoff/power_sources.toml``, which sign-off reads as its power
sources. ``make power-sources`` compares the committed file with one
written from the final database. The committed file was written from run
F2's final database (25 VDD and 20 VSS bumps, 275 feed points each). Run
F1 fed each bump on the one strap nearest its site (125 and 100 feed
points). Feeding every M9 strap as an ideal
source would hide the drop (Whipbird-SYNC design review, DR-11), so the
chip's bump map must match this assumption, or the drop must be computed
again from the real map.

The static drop of each rail is given below at the typical corner and the
workload's power of Section 8, against the limit of the locked limits.
The limit covers the path from the bumps to the cells only, and the
chip's drop ahead of the bumps adds to it. Run F1 had a 25 um mesh pitch and the committed feed points
(``runs/reports/F1_signoff.txt``). Run F2 had the 6.4 um mesh, and its
column is the ``ir`` check of the whole sign-off run on F2's final
database (``runs/reports/F2_signoff.txt``), and the F3 column that of F3's
(``runs/reports/F3_signoff.txt``), read from the worst-case drop of each
rail in the check's logs. K3's column is its sign-off run's ``ir``
check at release 1.1's lower power (K2 read 0.59% and 0.36%). F4's run read the same drops, and its drop
map (``runs/figures/F4_ir_map.png``) puts the worst point on VSS in the
south-west corner, beside the sample-buffer SRAMs.

===========  =====  ===============================  ================  ================  ================
Figure       Limit  Run F1                           Run F2            Run F3            Run K3 (1.1)
===========  =====  ===============================  ================  ================  ================
VDD drop     2%     3.29% (23 mV)                    0.63% (4.4 mV)    1.00% (7.0 mV)    0.57% (4.0 mV)
VSS drop     2%     5.29% (37 mV)                    1.07% (7.5 mV)    1.07% (7.5 mV)    0.36% (2.5 mV)
Worst place  \-     sample buffer SRAM               same SRAM         \-                \-
                    ``u_acq.u_sbuf0``, south-west
                    corner, both rails
===========  =====  ===============================  ================  ================  ================

3 Clocks
========

``clk_cfg`` must be the chip's divide-by-two of ``clk_core``, with rising
edges aligned at the block's pins. Paths between the two domains are
timed at one core period inside the block and have no synchronizer, so
the two clocks must come from one divider with no other relation
allowed. ``constraints/func.sdc`` derives the ``clk_cfg`` period as twice
the ``clk_core`` period, since rounded periods would let the edges drift
apart (Whipbird-SYNC design review, DR-12). Both clocks are defined at
their pins with no offset between them, so a misalignment of the rising
edges at the pins is taken from the margin of the paths between the
domains. The block follows the ``clk_cfg`` phase itself and needs no phase
signal from the chip (Whipbird-SYNC specification, Section 10.1).

Each clock pin drives one ``BUFx4_ASAP7_75t_L`` and nothing else
(``clk_core_pin_buffer`` and ``clk_cfg_pin_buffer``), placed at the pin.
Both trees start at these buffers, and the block balances them from the
buffers' inputs. The chip's clock driver therefore sees the same load at
both pins and has the same delay into both, whatever driver the chip
uses. The load of each pin is the input capacitance of the buffer, given
below from the ASAP7 LVT Liberty files, and a wire of under 3 um from the
pin.

======  ===================================
Corner  Input capacitance of each clock pin
======  ===================================
SS      0.53 fF
TT      0.55 fF
FF      0.60 fF
======  ===================================

In scan shift both clocks run at 100 MHz in phase, so the chip's divider
must be bypassed in that mode. The clocks of each mode are given below
(``constraints/func.sdc``, ``constraints/shift.sdc``).

============  ==========  ==========  =============  ============  ==============
Clock         func (ps)   shift (ps)  Setup uncert.  Hold uncert.  Registers (F1)
============  ==========  ==========  =============  ============  ==============
``clk_core``  941.176     10,000      28 ps          8 ps          14,783
``clk_cfg``   1,882.352   10,000      55 ps          8 ps          335
============  ==========  ==========  =============  ============  ==============

The insertion delay and skew of each clock are given below per corner. The
mean is the average arrival at the domain's register clock pins, midway
between early and late, which is the reference of the port budgets in
Section 4. The skew is the spread from the earliest to the latest of those
pins. SRAM clock pins are listed apart in the same reports and are not
counted. The figures come from ``scripts/report_clocks.tcl``
(``make clock-report``) on the final database and its extracted
parasitics with the functional constraints. Run F1's are in
``runs/reports/F1_clocks_SS.txt`` and its TT and FF twins, and run F2's,
taken before the routed repair stage, in ``runs/reports/F2_clocks_SS.txt``
and its twins. Run F3's (``runs/reports/F3_clocks_SS.txt`` and its twins)
are those of the recovered final database. The ``clk_core`` skew of F3 is
larger than F2's (105.5 against 76.4 ps at SS), and was not looked into
further in this run. Run K2's (``runs/reports/K2_clocks_SS.txt`` and
its twins) and run K3's (``runs/reports/K3_clocks_SS.txt`` and its
twins) are release 1.1's final databases, whose gated branches widen the
``clk_core`` skew to about 131 ps at SS.

===  ======  ===================  ===================  ==================  ==================
Run  Corner  ``clk_core`` mean    ``clk_core`` skew    ``clk_cfg`` mean    ``clk_cfg`` skew
===  ======  ===================  ===================  ==================  ==================
F1   SS      352.0 ps             69.5 ps              416.0 ps            6.2 ps
F1   TT      258.2 ps             53.2 ps              307.9 ps            5.0 ps
F1   FF      206.6 ps             46.0 ps              243.8 ps            4.5 ps
F2   SS      363.5 ps             76.4 ps              419.1 ps            5.4 ps
F2   TT      265.4 ps             64.5 ps              310.3 ps            4.6 ps
F2   FF      211.7 ps             59.8 ps              245.7 ps            4.2 ps
F3   SS      389.5 ps             105.5 ps             391.4 ps            5.2 ps
F3   TT      284.0 ps             83.7 ps              289.3 ps            4.4 ps
F3   FF      225.4 ps             71.4 ps              228.9 ps            4.0 ps
K2   SS      434.2 ps             131.4 ps             431.3 ps            16.5 ps
K2   TT      324.6 ps             95.8 ps              313.2 ps            12.8 ps
K2   FF      262.2 ps             80.9 ps              244.7 ps            10.5 ps
K3   SS      435.1 ps             130.4 ps             438.9 ps            16.4 ps
K3   TT      325.2 ps             95.3 ps              317.4 ps            12.8 ps
K3   FF      262.8 ps             80.1 ps              247.1 ps            10.6 ps
===  ======  ===================  ===================  ==================  ==================

``clk_cfg`` reaches far fewer registers than ``clk_core`` and has a much
shorter tree. A chain of buffers (``clk_cfg_delay_*``) behind its pin
buffer brings its insertion delay at SS, counted from the pin buffer's
input, to that of ``clk_core`` (Whipbird-SYNC flow, Section 4). The chain
is built after the tree on placement parasitics, trimmed on global-route
parasitics after the flow's global route, and trimmed again on the
extraction in the routed repair stage. Each trim reports the gap at SS
with the FF gap beside it (``cfg_stage_grt.txt`` and ``cfg_stage_eco.txt``
in the reports). The chip aligns the two clocks at the pins and leaves the
balance of the two trees to the block. The gap of each run is given below
as the ``clk_cfg`` mean less the ``clk_core`` mean. Runs F1 to F3 had no
pin buffers, and their means include the delay of the constraints' driving
cell at each pin.

=====================  =======  ==========  ==========  =======================================
Run and step           Buffers  Gap at SS   Gap at FF   Source
=====================  =======  ==========  ==========  =======================================
F1, final database     12       +64.0 ps    +37.2 ps    ``runs/reports/F1_clocks_*.txt``
F2, global-route trim  12       +0.1 ps     +5.5 ps     ``runs/reports/F2_cfg_stage_grt.txt``
F2, routed, extracted  12       +55.6 ps    +34.0 ps    ``runs/reports/F2_clocks_*.txt``
F2, routed repair      10       -1.9 ps     +1.5 ps     ``runs/reports/F2_cfg_stage_eco.txt``
F3, tree, aim -65 ps   11       -56.8 ps    \-          clock tree stage log
F3, global route       11       -54.1 ps    -23.9 ps    ``runs/reports/F3_cfg_stage_grt.txt``
F3, routed, extracted  11       +1.8 ps     +3.4 ps     ``runs/reports/F3_eco.txt``
K2, routed, extracted  8        -15.9 ps    -21.5 ps    routed repair stage log
K2, routed repair      8        -3.5 ps     -17.8 ps    ``runs/reports/K2_eco.txt``
K3, routed, extracted  8        -16.3 ps    -21.8 ps    routed repair stage log
K3, routed repair      8        +3.3 ps     -16.0 ps    ``runs/reports/K3_eco.txt``
=====================  =======  ==========  ==========  =======================================

In run F1 the chain was sized on placement parasitics only, on which the
``clk_core`` tree was slower than routed, so ``clk_cfg`` ended 64 ps late
at SS. In run F2 the trim on global-route parasitics found the chain of
12 ``BUFx4`` cells within 0.1 ps and left it as built, since those
parasitics give the placement estimate's means. On the extraction of the
routed database ``clk_cfg`` was 55.6 ps late, and the routed repair stage
removed two buffers and resized one, which left it 1.9 ps early at SS and
1.5 ps late at FF. From run F3 on, the chain aims 65 ps early at SS on the
estimated parasitics, F2's routed shift plus 10 ps. F3's extraction then
put ``clk_cfg`` 1.8 ps late at SS and 3.4 ps late at FF, inside the 5 ps
band in which the routed repair stage leaves the chain as it is.

A ``clk_core`` edge that reaches its pin earlier than the ``clk_cfg`` edge
takes the difference from the setup slack of the paths from ``clk_cfg`` to
``clk_core`` and from the hold slack of the paths from ``clk_core`` to
``clk_cfg``. A late one takes it from the other two. The misalignment that
the block tolerates in each direction is therefore the lesser of those two
slacks at each corner, which ``scripts/report_clocks.tcl`` gives
(``make clock-report``). The figures below are run K3's final database
with its extraction, release 1.1 (``runs/reports/K3_clocks_SS.txt`` and
its twins). Each is the worst slack of the crossing paths, so it assumes
that a shift at the pins moves every register of a domain alike. At SS
a ``clk_core`` edge up to 15.8 ps ahead of the ``clk_cfg`` edge, or up
to 117.7 ps behind it, keeps every crossing path met (K2: 20.8 and
77.7 ps). The clock pins
assume the drive of ``BUFx2_ASAP7_75t_R`` that the port rule of the
locked limits gives every input, and each pin's load is the one
``BUFx4_ASAP7_75t_L`` above.

======  ==================  ==================
Corner  ``clk_core`` early  ``clk_core`` late
======  ==================  ==================
SS      15.8 ps             117.7 ps
TT      16.4 ps             81.5 ps
FF      14.5 ps             41.0 ps
======  ==================  ==================

4 Port budgets
==============

A port budget is the time that the chip may spend outside the block,
counted from the clock edge at the mean arrival of the port's clock at the
block's registers. ``constraints/func.sdc`` sets each delay against
``at_mean_arrival`` from sign-off's SDC library (``/opt/signoff/sdc.tcl``).
Before the clock tree is built this is the clock at its pin. Once the
tree is built it adds the mean register arrival at each corner. The flow
reads the SDC again after the tree and after each trim of the ``clk_cfg``
chain, so the reference follows the tree in use (Whipbird-SYNC design
review, R3-1). Chip-level timing that reads these SDC files needs the
same library. The hand-off SDC files of Section 9 carry the arrivals as
numbers instead.

The chip's clock must therefore reach ``clk_core`` and ``clk_cfg`` earlier
than its own registers by the insertion delay of Section 3. An input may
then arrive at its pin up to its input budget after that edge, and an
output leaves its output budget before the next edge for the wire and the
chip's setup. The minimum delay is 0 ps on every port. The block is thus
timed for hold with an input that changes at the reference edge, and its
outputs do not change before that edge plus the hold uncertainty of
Section 3. Sign-off's ``clocks`` check holds the registers on port paths
within 5% of the period of the mean at every corner, 47.1 ps on
``clk_core``. In run K3 (release 1.1) the farthest is 36.1 ps after the
mean at SS (``u_acq.acq_detect``), 31.5 ps at TT and 29.2 ps at FF, so
a port path's register may see up to that much less hold margin or
setup margin than its budget assumes. Run K2 had missed the bar by up
to 19 ps on three registers behind one level-2 clock buffer, which the
flow's step after the tree now lifts up the tree (Whipbird-SYNC flow,
Section 4). Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output with a 10 fF load.

The budgets of each port group are given below as the SDC files set them.
The functional budgets of the first five rows are also the locked limits
(``signoff/whipbird_sync.limits.toml``, in ns), which require the SDC's
maximum to be at least and its minimum at most these figures. The scan
budgets in func and the shift budgets are set in the sign-off
configuration (``signoff/whipbird_sync.toml``) and are not locked.

=========================================  ====================  =========  ==========  =====
Ports                                      Clock                 Input      Output      Mode
                                                                 max (ps)   max (ps)
=========================================  ====================  =========  ==========  =====
``wb_*``, ``pri_*``, ``rot_*``, ``acq_*``  ``clk_core``          376        376         func
``bin_*``, ``eq_rd_*``                     ``clk_core``          423        423         func
``eq_est_*``                               ``clk_core``          \-         376         func
``rsmp_*``                                 ``clk_core``          \-         470         func
``s_axil_*``, ``irq``                      ``clk_cfg``           1,035      1,035       func
``scan_in[14:0]``, ``scan_out[14:0]``      ``clk_core``          376        376         func
``scan_in[15]``, ``scan_out[15]``          ``clk_cfg``           376        376         func
every port but the clocks                  ``clk_core`` or       3,000      3,000       shift
                                           ``clk_cfg``
=========================================  ====================  =========  ==========  =====

In func the ready outputs of a lane take the budget of its inputs, and
``scan_en`` and ``scan_mode`` are held at 0 by case analysis, so they must
be static. In shift the AXI4-Lite ports, ``irq``, ``rst_cfg_n`` and chain
15 count from ``clk_cfg`` and every other port from ``clk_core``
(``constraints/shift.sdc``). The reset pins are asynchronous in func. Each
has an input delay of 0 only as a start point, its path to the first
synchronizer stage is bounded to one core period from the pin without
clock latency, and it has no hold check.

5 Front end
===========

The front end drains its crossing FIFO into the four lanes in bursts of
up to one item per cycle. It keeps the rules below, which the block
relies on for its counted marks (Whipbird-SYNC specification, Section 4).

* The first training mark of a packet is offered only after
  ``acq_timing`` or ``acq_fail``, since the FFT window is placed from
  ``acq_index``.
* The wideband samples of a packet begin with its training mark, and the
  bins of each symbol are offered only after that symbol's mark was
  accepted. A front end that feeds its FFT from ``rot_`` does this by
  itself.
* The bins of data symbol m are released without waiting for wideband
  samples of symbol m+2. The mark of symbol m+2 waits for the pilot
  update computed from symbol m, so coupling the two lanes would deadlock.
* ``wb_end`` goes with one more wideband sample after the last data
  symbol, which leaves rotated like the others, once every primary sample,
  bin and equalizer read of the packet was accepted. It cannot go with the
  last sample of that symbol, whose bins are made from the symbol's own
  rotated samples. Samples of the next packet follow the end.
* Equalizer reads are issued during data symbols only. Outside them
  ``eq_rd_ready`` stays low.

Software ends a packet that the front end cannot end, such as one that
waits at a mark for bins that never come, by writing ``CTRL.ABORT``.

6 Resets
========

Each domain has its own active-low reset, ``rst_core_n`` and
``rst_cfg_n``, which the chip may assert and release at any time and
independently of the other. Each enters through a three-stage
``ws_rstsync`` of plain flops on its clock, so both assertion and release
are synchronized. The second stage clears the domain's ready outputs and
the third resets its logic, so the ready outputs fall at least one edge
before the logic enters reset (Whipbird-SYNC design review, DR-6 and R2-3). All flops
reset synchronously, and each clock gate is enabled while its domain is
in reset, so that gated flops see the reset (DR-4). The core logic enters reset
only once the AXI side grants it, after any accepted core-side access has
finished (R2-6), and a request is held until then, however short the pulse
on ``rst_core_n``. In shift ``scan_mode`` bypasses the synchronizers and
the grant, and each reset pin drives its domain's logic directly.

What a reset of each domain alone does is given below (Whipbird-SYNC
specification, Section 10.4, Whipbird-SYNC ports and registers, Section
4, and Whipbird-SYNC design review, DR-7).

================  ==========================================  ==========================================
Item              ``rst_core_n`` alone                        ``rst_cfg_n`` alone
================  ==========================================  ==========================================
Synchronizer      ``u_rstsync_core`` on ``clk_core``          ``u_rstsync_cfg`` on ``clk_cfg``
Ready outputs     ``wb_ready``, ``pri_ready``, ``bin_ready``  ``s_axil_arready``, ``s_axil_awready``,
                  and ``eq_rd_ready`` low from stage 2        ``s_axil_wready`` low from stage 2
Lanes             every lane stops and any packet ends        the core and any packet run on
Registers         core-side registers, sticky events and      configuration registers to their reset
                  pilot table to their reset values,          values, core-side registers, shadows
                  configuration registers kept                and events kept
Shadows           take the configuration registers at once    hold, so a running packet keeps its
                  after the reset                             configuration
AXI4-Lite         a core-side access waits with its ready     an access in progress is dropped
                  low until the core has left reset, and      without a response
                  configuration accesses go on
``irq``           falls, since the events are cleared         falls, since ``IRQ_ENABLE`` returns to 0
Release           lane readies rise with the first cycle out  AXI readies rise with the first
                  of reset, and a transfer offered then is    ``clk_cfg`` cycle out of reset
                  taken
================  ==========================================  ==========================================

7 Scan
======

The block has full scan with 16 chains, each inside one clock domain.
Flops are swapped to SDFH scan flops after synthesis and stitched on the
global placement (Whipbird-SYNC flow, Section 3). The scan ports lie at
the west end of the south edge, and each ``scan_in`` and ``scan_out`` port
has a buffer. The ports are listed below.

=============  ===  ====  ==================================================
Port           Dir  Bits  Function
=============  ===  ====  ==================================================
``scan_en``    in   1     shift enable, holds every clock gate open
``scan_mode``  in   1     scan mode, bypasses the reset synchronizers
``scan_in``    in   16    chain inputs, bit i for chain i
``scan_out``   out  16    chain outputs, bit i for chain i
=============  ===  ====  ==================================================

The block is timed and signed off in the two modes below, with the clocks
of Section 3. A capture cycle (``scan_en`` low with ``scan_mode`` high)
is not constrained in either, and sign-off does not cover it.

======  ===========  =============  ========================  =========================
Mode    ``scan_en``  ``scan_mode``  Clock gates               Resets
======  ===========  =============  ========================  =========================
func    0            0              follow their enables      through the synchronizers
shift   1            1              held open                 straight to the logic
======  ===========  =============  ========================  =========================

The chains of run F2's placement are listed below
(``runs/reports/F2_check_floorplan.txt``), with the polarity that the
scan shift simulation found at ``scan_out`` on run F1's final netlist
(``runs/reports/F1_scan_shift.txt``). An inverted chain gives at
``scan_out`` the complement of the bits shifted in. The chain lengths of
the two runs are the same, and all 15,118 scan flops are on the chains.

==========================  ============  =====  =================
Chains                      Domain        Flops  Polarity (F1)
==========================  ============  =====  =================
0, 2, 4, 6, 8, 10, 12, 14   ``clk_core``  986    true
1, 3, 5, 7, 9, 11, 13       ``clk_core``  985    inverted
15                          ``clk_cfg``   335    inverted
==========================  ============  =====  =================

``flow/scan_stitch.tcl`` writes the order of the flops of each chain to
``scan_chains.lst`` in the results folder, and ``scripts/scan_shift.sh``
shifts a distinct stream through every chain of the final netlist from
that listing. The polarity of run F2's chains is taken from the scan
shift run on F2's final netlist. The budgets of the scan ports are given
in Section 4.

8 Power and Vt
==============

The block's power on the testbench's sustained workload is computed by
sign-off's ``power`` check at the typical corner on the final netlist
with extracted parasitics, and the static drop of Section 2 is computed at
that power. The SRAMs are counted at 3.0 mW per 2048x39 and 1.0 mW per
256x64, the figures of the locked limits. The Vt shares and the TT
leakage come from ``scripts/report_final.tcl`` (``make final-report``) on
the final database, with fill, decap and tap cells left out of the
shares. The leakage recovery stage (``make recover``,
``flow/vt_recover.tcl``) swaps LVT logic to RVT where slack allows (Run
record: third full pass (F3), Section 5). Runs F1 and F2 were built
without it.

The figures are given below against the limits of the specification. The
power comes from each run's sign-off run and the rest from the final
report (``runs/reports/F1_final_report.txt`` and its F2 and F3 twins).
F3's final report gives the routed database before recovery
(``5_4_eco.odb``) beside the final one, both from run F3.

=========================  ============  ========  ========  ============  ============
Figure                     Limit         Run F1    Run F2    F3, before    F3, after
                                                             recovery      recovery
=========================  ============  ========  ========  ============  ============
Power on the workload, TT  \-            51.1 mW   51.1 mW   \-            51.2 mW
TT leakage                 \-            0.841 mW  0.842 mW  0.843 mW      0.835 mW
  standard cells           \-            \-        0.068 mW  0.069 mW      0.062 mW
  SRAMs (estimate)         \-            0.773 mW  0.773 mW  0.773 mW      0.773 mW
SLVT share of cells        at most 32%   0.0%      0.0%      0.0%          0.0%
LVT share of cells         \-            25.4%     26.1%     27.3%         19.7%
RVT share of cells         at least 35%  74.6%     73.9%     72.7%         80.3%
LVT share of cell area     \-            \-        46.6%     47.7%         41.0%
RVT share of cell area     \-            \-        53.4%     52.3%         59.0%
=========================  ============  ========  ========  ============  ============

Run K3 (release 1.1) gives 22.24 mW on the workload at TT, 0.843 mW of
TT leakage before recovery and 0.837 mW after (standard cells 70.0 to
63.7 uW), and shares of 0.0% SLVT, 21.4% LVT and 78.6% RVT of the cells
(43.2% and 56.8% of the cell area) after recovery
(``runs/reports/K3_final_report.txt``); K2's figures were the same to
within 0.1 uW and 0.1 points.

Recovery cut the standard cells' TT leakage by 11% and the block's by
0.9%, since the SRAMs' estimate is 93% of it. The paths that kept LVT
logic are the ones with under about 12 ps of setup slack (Run record:
third full pass (F3), Section 5).

The SRAMs have an abstract, typical-only model (the fakeram views), so the
figures below that rest on it are estimates:

* the power on the workload, whose SRAM part is the locked 14.0 mW for
  the six plus what their abstract Liberty charges (Section 8.1),
* the static drop of each rail in Section 2, which is computed at that
  power,
* the SRAMs' part of the TT leakage, which comes from the abstract model's
  Liberty (0.773 mW of run F1's 0.841 mW),
* the timing of paths into and out of the SRAMs, whose views are
  typical-only and are derated by 10% at every corner
  (``constraints/func.sdc``).

The Vt shares count cells and rest on no SRAM figure.

8.1 Power by part
-----------------

Sign-off's ``power`` check adds the locked figures of the SRAMs to what
their abstract Liberty states, and that view charges 2.69 pJ on every
rising edge at ``clk``, whether ``ce_in`` is set or not. In release 1.0
every SRAM was clocked in every cycle, so its Liberty part was 2.98 mW
and the six drew 31.93 mW, not 14.0 mW. The breakdown of release 1.0 on
the workload at TT is given below (run F6, ``runs/power_f6.rst``, equal
to run F5's sign-off).

==========================  =========  ==================================================
Part                        1.0 (mW)   Main contributors
==========================  =========  ==================================================
Clock                       9.18       free-running ``clk_core`` tree, 8.40 mW
Sequential                  8.90       6,357 free-running flops, 7.98 mW
Combinational               1.16       \-
Standard cells together     19.24      \-
SRAMs                       31.93      14.00 locked, 17.93 from the abstract Liberty
Total                       51.16      5,955.8 nJ over the 116,408 ns workload
==========================  =========  ==================================================

Release 1.1 clocks each register bank only in the cycles that load it,
and each SRAM only in the cycles that access it (``doc/spec.rst``
Section 10.5). Its sign-off power on run K3's final database is given
below beside release 1.0's, with the targets of release 1.1.

==========================  =========  =========  ============
Part                        1.0 (mW)   1.1 (mW)   1.1 target
==========================  =========  =========  ============
Clock                       9.18       2.81       \-
Sequential                  8.90       1.54       \-
Combinational               1.16       1.04       \-
Standard cells together     19.24      5.39       at most 12.0
SRAMs                       31.93      16.85      \-
Total                       51.16      22.24      at most 36.0
Workload energy (nJ)        5,955.8    2,589.1    at most 4,191
==========================  =========  =========  ============

The SRAMs' saving rests on the abstract view, which has no internal
clock gating. A compiled SRAM gates its own clock internally, so the
real saving from the SRAM gates is smaller than the abstract view shows.

9 Hand-off views
================

``make views`` writes the hand-off views of the final database to
``build/views``. Each view that holds timing is written in an openroad
session with its corner alone, because with several corners loaded every
view takes the slow clock-to-output. The views are listed below.

=====================  ==========================================  ==========================================
View                   File                                        Source
=====================  ==========================================  ==========================================
Layout                 ``whipbird_sync.gds``                       finish stage
Placement and routing  ``whipbird_sync.def``                       finish stage
Netlist                ``whipbird_sync.v``                         finish stage
Abstract               ``whipbird_sync.lef``                       ``scripts/write_lef.tcl``, committed as
                                                                   ``views/whipbird_sync.lef``
Pin order              ``pin_order.txt``                           ``scripts/pin_order.tcl``, committed as
                                                                   ``views/pin_order.txt``
Parasitics             ``whipbird_sync_SS.spef``, ``_TT``,         finish stage's extraction
                       ``_FF``
Constraints            ``whipbird_sync_func_SS.sdc`` and the       ``scripts/handoff_sdc.tcl``
                       other five of ``func`` and ``shift`` at
                       SS, TT and FF
Timing, late           ``whipbird_sync_SS.lib``, ``_TT``,          ``scripts/write_liberty.tcl`` and
                       ``_FF``                                     ``scripts/fold_derates.tcl``, ``func``
Timing, early          ``whipbird_sync_SS_early.lib``, ``_TT``,    the same session as the late view
                       ``_FF``
=====================  ==========================================  ==========================================

The kit has one set of extraction rules, so the three SPEF files hold
the same parasitics and the corner lies in the Liberty files alone, as
in sign-off. Sign-off holds the committed LEF and pin order equal to the
built ones (``[[rebuilt]]``).

Each hand-off SDC is the block's SDC of one mode as the timer holds it
at one corner, with the port delays resolved to numbers. Where the
block's SDC sets a delay against ``at_mean_arrival`` (Section 4), the
hand-off file adds the clock arrival at the reference register to an
input delay and subtracts it from an output delay, the late arrival for
``-max`` and the early one for ``-min``. Each file's header gives these
arrivals, so it reads in a plain OpenSTA session and serves its own
corner only. Timed with the netlist and SPEF, it gives the block's own
port slack and clock latency to within 0.03 ps on run F2.

The Liberty views are written in ``func``, one corner per session, from
the hand-off SDC of that corner. ``write_timing_model`` builds its arcs
without the derates, counts the clock port's and each input's driving
cell into them, and keeps one late clock-to-output time for each output.
``scripts/fold_derates.tcl`` then shifts every arc by the change that the
block's derates make at its pin, measured in the same session (the port
timing with the SDC's derates less the same timing with none), and takes
the driving cells' delays out again, since the chip's timing adds its
own drive at the model's pins. Each corner has a late view, for setup,
and an early view, whose clock-to-output arcs carry the early arrival,
for hold. The chip reads them as a pair and gives the model's cell no
derate of its own, since the arcs hold the block's derates already::

  read_liberty -max whipbird_sync_SS.lib
  read_liberty -min whipbird_sync_SS_early.lib
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */whipbird_sync]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */whipbird_sync]

The arcs are scalar for the checks and indexed by load for the
clock-to-output times, so the views hold at the clock and input drive
of the hand-off SDC; a chip clock tree with another slew at the pins
shifts the block's insertion delay with it. ``make views-check`` times
every view in a fresh session against the block's own port timing with a
10 ps margin; the figures of the current views are in the README's
targets table.
