.. ------------------------------------------------------------------
.. repairs_k1.rst  repairs of release 1.1 and their layout run
.. ------------------------------------------------------------------

====================================================================
Run record: repairs of release 1.1, clock pin buffers and run K1
====================================================================

1 What was run
==============

Five faults of the RTL of ``db25b71`` and one of the clock balance were
repaired together, so that one layout carries all of them. Each RTL fault
has a directed case of the testbench that fails on ``db25b71`` and passes
on the repaired RTL. The flow was tried on the RTL of ``db25b71`` with the
clock pin buffers first (run C1), and run K1 then built the repaired block
from synthesis in a fresh worktree, ``build/`` an empty link, with ``make
finish NUM_CORES=8`` and then ``make signoff``.

======  ==================================================  ==============================
Run     What                                                Reached
======  ==================================================  ==============================
C1      ``db25b71`` with the clock pin buffers, 4 threads,  global route
        first with the buffers placed before the tree,
        then after it
K1      ``496f590`` from synthesis, 8 threads. Stopped in   placement (stopped)
        placement for the bin intake's repair
K1      ``a29f345`` from synthesis. Stopped in the tree's   clock tree (stopped)
        repair, whose pin buffers stood before the tree
        as in C1's first try
K1      ``9da34a3`` from the clock tree, pin buffers after  detailed route (stopped)
        the tree. Stopped in detailed routing for the
        slew of Section 4
K1      ``ff2a282`` from the clock tree                     routed repair (stopped)
======  ==================================================  ==============================

Every start after the second has the RTL of ``a29f345``, so the stages up
to placement are those of the second start. The later stages and the
sign-off are those of the last start.

2 Repairs and their cases
=========================

The table below gives each repair with the case that shows it. The cases
run inside the twelve sign-off runs (``tests/cases/README.rst``, Section
8), and each fails on ``db25b71`` with the first error given.

====  ===============================  =================  =============================================
Item  Repair                           Case                 First error on ``db25b71``
====  ===============================  =================  =============================================
1     the end by ``wb_end`` is taken   ``end_edge``         ``eq_rd_ready is high at edge E+1 after the
      at the port transfer in every                         wb_end transfer at edge 8491``
      unit
2     an end wins over a begin and     ``detect_end``       ``packet 0 end: register 0x008 read
      sets ``END`` where they meet                          0x00000020, expected 0x00000000``
3     a new training in data restarts  ``retrain_data``     ``eq_rd_ready is high 1 cycles after a
      the count of data marks, the                          first training bin``, then the mark waits
      loop starts from the offset in                        (``WB_WAIT``) in its own run
      force
3     a data bin queued ahead of a     ``retrain_queue``    the wideband lane waits for good, as in
      new training leaves without a                         ``retrain_data``
      take
4     reads accepted in data are       ``read_train``       ``eq_rd_ready is high 1 cycles after a
      answered before a new training                        first training bin (cycle 8548)``
      writes
5     a core reset request is held     ``short_reset``      ``readies wb 1 pri 0 bin 1 do not rise
      until granted                                         together at 1309``
====  ===============================  =================  =============================================

``retrain_queue`` also passes on the RTL of ``496f590``, which lacks the
intake's repair. There the queued pilot bin is taken by the restarted
pilot tracking as tone 0 and issues a pilot read during the new training,
but the next data symbol's first bin restarts the sums, so no port shows
it. A probe on the intake queue in a scratch copy saw the bin queued in 7
of the case's 8 packets. The case therefore checks the rule at the ports
only.

The lockstep check against release 1.0 (``make lockstep``) failed on the
repaired RTL at the first ``wb_end`` of each seed, where ``eq_rd_ready``
now falls two edges earlier. Its stimulus now keeps out of the windows in
which the repairs change a port on purpose, and masks the ports there
(``doc/flow.rst``). It passes on the repaired RTL (4 seeds of 500,000
cycles, and seeds 5 to 40) and fails on two planted clock-gate faults.
A fault that shows only inside a masked window passes it, so those
windows rest on the directed cases alone.

3 Clock pin buffers
===================

Each clock pin now drives one ``BUFx4_ASAP7_75t_L`` (``flow/clock_pins.tcl``),
so the chip's driver sees the same load at both pins, and the ``clk_cfg``
delay stage behind its pin buffer is trimmed on insertion delays counted
from the buffers' inputs. Run C1 first put the buffers in before the
tree. The tree builder then cloned none of the estimators' pass gates,
added 169 delay buffers instead of 86, and the mean ``clk_core`` arrival
at SS rose from 469 to 600 ps on the same placement. With the buffers put
in right after the tree, in front of its root, the stage met timing.

=================================  =============  =============  =============
Figure                             H2 (1.1)       C1, before     C1, after
                                                  the tree       the tree
=================================  =============  =============  =============
Delay buffers of the tree builder  82             169            86
Setup after the tree's repair      +9.78 ps       -296.59 ps     +10.59 ps
Hold after the tree's repair       +14.55 ps      +14.77 ps      +14.55 ps
Hold buffers                       9,039          11,506         9,271
Setup at global route              -4.67 ps       not run        +2.00 ps
Hold at global route               +15.01 ps      not run        +15.00 ps
=================================  =============  =============  =============

The first start of K1 had taken the flow of C1's first try, and its tree
repair stood at -282 ps on ``u_chest0.u_pass_gate.u_icg/ENA`` when it
was stopped and started again from the tree with the corrected flow.
Two more faults of the flow were found in C1 and mended before K1's
tree: the pin buffers' supply pins were left open because
``global_connect`` skips dont_touch cells, and the arrival read for the
trim had no timing update behind it.

4 Clock tree and global route
=============================

K1's tree stage on ``9da34a3`` ended at setup -12.88 ps on one endpoint
(``u_pilot.u_intake_gate.u_icg/ENA``), hold +13.88 ps, with 8,002 hold
buffers. Global route had no overflow (757,817 um), and after the
``clk_cfg`` trim ``scripts/report_stage_paths.tcl`` gave setup +1.59 ps
and hold +15.01 ps. The same report listed 30 pins over the 320 ps slew
limit, the worst at 1,782 ps:

::

  _192623_/A1                           320.00 1782.22 -1462.22 (VIOLATED)
  _160728_/Y                            320.00 1510.03 -1190.03 (VIOLATED)

``_160728_`` is an ``INVx1`` that drives the core in-reset term
(``~(scan_mode & rst_core_n)``, merged by synthesis into clock-gate
enables and pilot-table resets) to 30 loads across the die. The
functional case analysis holds ``scan_mode`` at 0, so that net is a
constant to the resizer, which left it as synthesis drew it, while in
shift it carries ``rst_core_n`` to the logic. The repaired synchronizer
gives synthesis a different cone, which is why H2 had no such net. The
tree stage now repairs slew, capacitance and fanout once more with the
case analysis of ``scan_mode`` lifted (``flow/post_cts.tcl``), and K1 was
stopped in detailed routing and started again from the tree. That repair
added 7 buffers and resized 2 cells on 3 nets, and a check of the tree
database found no slew, capacitance or fanout violator with ``scan_mode``
at 0 or at 1.

The table below gives the last start beside run H2 (``db25b71``'s RTL
less the repairs, without pin buffers).

===============================  =============  =============
Figure                           H2             K1
===============================  =============  =============
Cells after synthesis            108,715        109,185
Setup after the tree's repair    +9.78 ps       +8.06 ps
Hold after the tree's repair     +14.55 ps      +13.88 ps
Hold buffers                     9,039          8,002
``clk_cfg`` delay stage          \-             8 buffers
Global route overflow            0              0
Global route wire length         757,102 um     757,877 um
Setup at global route            -4.67 ps       -3.37 ps
Hold at global route             +15.01 ps      +15.01 ps
===============================  =============  =============

The worst path at global route ends at ``u_acq.u_phase.phase[19]``, and
no pin is over a slew, capacitance or fanout limit
(``runs/reports/K1_grt_paths.txt``).

5 Routing and sign-off
======================

Detailed routing of the last start took 2 h 59 min on 8 threads, peaked at
43.7 GB and ended with 0 violations (22,328 after the first pass). The
routed repair stage (``flow/eco.tcl``) then stopped on its own check:

::

  Error: eco.tcl, 225 eco: 120442 nets with wires, 120451 before the repair

Nine nets lost their wires in that stage. Its log shows the
``clk_cfg`` delay stage (SS gap -15.9 ps on the routed extraction)
trimmed by threshold swaps of all 8 of its buffers, and no other edit: 0
port buffers moved, 0 nets routed again, 0 threshold swaps for setup or
hold. The trim ran under incremental global routing, which routes a
swapped cell's nets again globally and takes their wires, as run F3 had
seen for the later swaps; the 8 buffers of the stage have 9 nets. That
cause was read from the log and the script, not reproduced.

The same log read hold -9.2 ps on the routed extraction. A probe on the
routed database (``5_3_fillcell.odb`` with the stage's SPEF, one
``report_checks`` a corner) put the four misses at SS, all from
``scan_in`` ports through their RVT port buffer straight to a chain
head's ``SI`` pin:

::

  u_acq.acq_state[0]$_SDFFE_PP0P_/SI      -9.20 ps   (FF -2.23 ps)
  u_acq.tag_valid[3]$_SDFF_PP0_/SI        -4.16 ps   (FF -0.07 ps)
  u_pilot.req_read[0]$_SDFFE_PP0P_/SI     -3.95 ps
  u_acq.u_detect.busy[1]$_SDFF_PN0_/SI    -2.85 ps

The worst has 21.6 ps of wire after its port buffer and its register's
clock 62 ps after the port budget's reference. With no LVT cell on these
paths, threshold swaps cannot mend them, which the stage's "0 threshold
swaps for hold" agrees with. Read with the shift mode's SDC on the same
database, the four paths met hold by 15.9 ps and more at SS; the probe
read that SDC on top of the flow's, so its figures only point the way.

The routed repair stage was mended in ``f01e90d``: the threshold trim of
the delay stage runs before incremental global routing starts, endpoints
under the 5 ps hold margin get a ``BUFx2_ASAP7_75t_R`` in front, and the
stage is two sessions, the second (``flow/eco_route.tcl``) routing the
changed nets without an extraction loaded, then extracting and swapping
thresholds on the extraction. Its first try on K1 chose buffers in three
rounds and was stopped before its route: after one buffer, the net it
splits is timed without its extracted wire, so the second round read
-30.7 ps at ``u_acq.in_sample[37]`` where the first had read +0.6 ps,
and 26 buffers went in for 13 endpoints. The stage now chooses in one
round (``951e371``), and K1 was continued from its routed database with
it (``make signoff NUM_CORES=8``). Its first session read the same routed
timing and gap, trimmed the delay stage by threshold swaps to -3.5 ps
before incremental global routing, and put buffers in front of 13
endpoints under the 5 ps margin (30 nets to route again):

::

  eco: routed   setup     11.4 ps (tns        0.0), hold     -9.2 ps (tns      -20.2)
  eco: hold u_regs.w_data[14]$_DFF_P_/D            +1.9 ps   (and w_data[23], [13], [20]: +2.6 to +3.6 ps)
  eco: hold u_acq.acq_state[0]$_SDFFE_PP0P_/SI     -9.2 ps
  eco: hold u_acq.tag_valid[3]$_SDFF_PP0_/SI       -4.2 ps
  eco: hold u_pilot.req_read[0]$_SDFFE_PP0P_/SI    -4.0 ps
  eco: hold u_acq.u_detect.busy[1]$_SDFF_PN0_/SI   -2.9 ps
  eco: hold u_acq.in_sample[37]$_DFF_P_/D          +0.6 ps
  eco: hold u_chest1.we_q$_SDFF_PN0_/D             +1.9 ps   (and 3 more, +3.3 to +4.5 ps)
  eco: 13 hold buffers added
  eco: 30 nets routed again

The second session's detailed route of those nets walked the whole die
(10% of its first pass after 7 minutes, 23.2 GB on 8 threads) and
stopped 14 minutes in, at 20% with 0 violations and 35.6 GB:

::

  [ERROR DRT-1231] Pin u_regs.u_core.g_pilot\[17\].entry\[3\]$_SDFF_PN0_/SE does not have access point
  Error: eco_route.tcl, 100 DRT-1231

That flop is over 70 um from the nearest new buffer, and its ``SE`` net
(41 pins) was not edited. A standalone ``pin_access`` on the edited
database (10 min 28 s on 8 threads) found an access point on every
standard-cell pin and none on the 646 SRAM pins, whose access points it
keeps elsewhere, so it cannot name such pins ahead. Since ``807621d`` the
route session reads the pins named by DRT-1231 in its log, takes their
nets' wires off and routes again, up to four times, and K1 was continued
once more with it. Its route stopped at the same pin after 14 minutes
again, and the session went on as intended:

::

  eco: route try 1 stopped on DRT-1231, wires of 1 more nets taken off: net10500

The second route of that session had not run to its end when K1's
databases were lost with the machine. Run K2 built the block again from
an empty build and took the stage further (``signoff_k2.rst``).

6 What failed and what was not run
==================================

The starts stopped by hand and their reasons are in Section 1. Not run on
the repaired design to its end: the routed repair (Section 5). Not run:
leakage recovery and final views,
``make signoff`` and every check in it, gate simulation of the folded bench runs and a mutant draw with ``--seed 1``.
