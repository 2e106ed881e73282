.. ------------------------------------------------------------------
.. integration.rst  notes for placing whipbird_sync in the chip
.. ------------------------------------------------------------------

================================
Whipbird-SYNC integration notes
================================

1 Clocks
========

``clk_cfg`` must be the chip's divide-by-two of ``clk_core``, with rising
edges aligned at the block's pins. Paths between the two domains are
timed at one core period inside the block and have no synchronizer, so
the two clocks must come from one divider with no other relation
allowed. In scan shift both clocks run at 100 MHz in phase.

Port budgets count from the mean clock arrival at the block's registers,
so the chip's clock must reach ``clk_core`` and ``clk_cfg`` that much
earlier than its own registers. The table gives the insertion delay of
run F1 (``scripts/report_clocks.tcl`` on the routed database) as a
starting figure.

======  ==================  ==================
Corner  ``clk_core`` mean   ``clk_cfg`` mean
======  ==================  ==================
SS      352.0 ps            416.0 ps
TT      258.2 ps            307.9 ps
FF      206.6 ps            243.8 ps
======  ==================  ==================

``clk_cfg`` has a delay stage at its root meant to match the mean of
``clk_core``. In run F1 it is 64 ps late at SS, which the next pass will
correct.

2 Front end
===========

The front end drains its crossing FIFO into the four lanes in bursts of
up to one item per cycle. It keeps the rules below, which the block
relies on for its counted marks.

* The first training mark of a packet is offered only after
  ``acq_timing`` or ``acq_fail``, since the FFT window is placed from
  ``acq_index``.
* The bins of data symbol m are released without waiting for wideband
  samples of symbol m+2. The mark of symbol m+2 waits for the pilot
  update computed from symbol m, so coupling the two lanes would deadlock.
* ``wb_end`` goes with the last wideband sample of a packet, after every
  primary sample and bin of the packet was accepted. Samples of the next
  packet follow the end.
* Equalizer reads are issued during data symbols only. Outside them
  ``eq_rd_ready`` stays low.

Software ends a packet that the front end cannot end, such as one that
waits at a mark for bins that never come, by writing ``CTRL.ABORT``.

3 Power
=======

The block's supply pins are its M9 straps. The chip feeds them from
flip-chip bumps, modelled as pad-sized feed points on the M9 straps at each
rail's bump sites on a 50 um grid. Sign-off computes the static drop from
those points. The SRAMs are counted at 3.0 mW per 2048x39 and 1.0 mW per
256x64.
