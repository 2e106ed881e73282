.. ------------------------------------------------------------------
.. interface.rst  Whipbird-SYNC ports and registers
.. ------------------------------------------------------------------

==================================
Whipbird-SYNC ports and registers
==================================

1 Ports
=======

Every port is sampled or driven on the rising edge of its clock. Lanes
use a valid and ready handshake: a transfer takes place on an edge where
both are high. Ready outputs are registered. Both antennas of a lane share
one valid. The table below lists every port by interface.

================  =====  =====  ========  ====================================================
Port              Dir    Bits   Clock     Function
================  =====  =====  ========  ====================================================
clk_core          in     1      \-        core clock, 1.0625 GHz
clk_cfg           in     1      \-        configuration clock, ``clk_core`` divided by two
rst_core_n        in     1      async     core reset, active low
rst_cfg_n         in     1      async     configuration reset, active low
scan_en           in     1      \-        scan shift enable
scan_mode         in     1      \-        scan mode, bypasses the reset synchronizers
scan_in           in     16     \-        scan chain inputs
scan_out          out    16     \-        scan chain outputs
wb_valid          in     1      core      wideband sample valid
wb_ready          out    1      core      wideband sample ready
wb_sym            in     1      core      first sample of a symbol (a mark)
wb_kind           in     1      core      kind of the symbol at a mark, 0 training, 1 data
wb_end            in     1      core      last sample of the packet
wb_i0 .. wb_q1    in     4x12   core      wideband samples, antenna 0 and 1
rot_valid         out    1      core      rotated sample valid
rot_sym           out    1      core      first sample of a symbol, as ``wb_sym``
rot_i0 .. rot_q1  out    4x12   core      rotated samples
pri_valid         in     1      core      primary sample valid
pri_ready         out    1      core      primary sample ready
pri_i0 .. pri_q1  in     4x12   core      primary-channel samples, antenna 0 and 1
acq_detect        out    1      core      one-cycle pulse at detection
acq_timing        out    1      core      one-cycle pulse, ``acq_index`` is new
acq_fail          out    1      core      one-cycle pulse, acquisition failed
acq_index         out    16     core      primary sample count of the first long training symbol
bin_valid         in     1      core      bin valid
bin_ready         out    1      core      bin ready
bin_first         in     1      core      first bin of a symbol
bin_kind          in     2      core      0 training 1, 1 training 2, 2 data pilots
bin_pol           in     1      core      pilot polarity of the symbol (1 means -1), with ``bin_first``
bin_i0 .. bin_q1  in     4x16   core      FFT bins, antenna 0 and 1
eq_rd_valid       in     1      core      read request valid
eq_rd_ready       out    1      core      read request ready
eq_rd_addr        in     11     core      estimate word (tone ``2k - 2048``)
eq_est_valid      out    1      core      estimates valid
eq_est_i00 ..     out    8x18   core      ``H(a,s)`` I and Q, antenna ``a``, stream ``s``
eq_est_q11
rsmp_valid        out    1      core      one-cycle pulse, ``rsmp_word`` is new
rsmp_word         out    24     core      resampler word
s_axil_*          both   \-     cfg       AXI4-Lite slave, 12-bit address, 32-bit data
irq               out    1      cfg       interrupt, level, high while an enabled event is set
================  =====  =====  ========  ====================================================

The AXI4-Lite port has the channels AW (``awvalid``, ``awready``,
``awaddr``), W (``wvalid``, ``wready``, ``wdata``, ``wstrb``), B
(``bvalid``, ``bready``, ``bresp``), AR (``arvalid``, ``arready``,
``araddr``) and R (``rvalid``, ``rready``, ``rdata``, ``rresp``), each
prefixed ``s_axil_``. One access is handled at a time. ``wstrb`` is
ignored and every write is a full word. ``bresp`` and ``rresp`` are OKAY
(0) or SLVERR (2). An address that is not a multiple of four lies outside
the map. An address outside the map reads 0 and returns OKAY.

2 Registers
===========

The registers are listed below. Offsets are bytes. Core-side registers
live in ``clk_core`` flops and are reached through the core access path.

=======  =============  ======  ======  ====================================  ============
Offset   Name           Access  Side    Fields                                Reset
=======  =============  ======  ======  ====================================  ============
0x000    ID             RO      cfg     [31:0] block identifier               0x5753_0001
0x004    CTRL           RW      cfg     [0] DET_EN, [1] ABORT (write 1)       0x0000_0001
0x008    STATUS         RO      core    [2:0] ACQ, [4:3] EST, [5] PACKET,     0
                                        [6] LOCKED
0x00C    EVENTS         W1C     core    [0] DETECT, [1] TIMING, [2] FAIL,     0
                                        [3] SMOOTH_DONE, [4] WB_WAIT,
                                        [5] NO_LOCK, [6] BIN_ORDER, [7] END
0x010    IRQ_ENABLE     RW      cfg     [7:0] one bit per event               0
0x014    DETECT         RW      shadow  [7:0] THRESHOLD, [15:8] LENGTH        0x0000_2064
0x018    POWER_MIN      RW      shadow  [15:0]                                16
0x01C    TIMING_MIN     RW      shadow  [9:0]                                 192
0x020    SMOOTH_C01     RW      shadow  [9:0] C0, [25:16] C1                  0x0101_01FE
0x024    SMOOTH_C23     RW      shadow  [9:0] C2, [25:16] C3                  0
0x028    BAND           RW      shadow  [10:0] LO, [26:16] HI                 0x07FA_0006
0x02C    DC_GAP         RW      shadow  [10:0] LO, [26:16] HI                 0x0402_03FE
0x030    PILOT_RECIP    RW      shadow  [23:0]                                196,656
0x034    LOOP_GAIN      RW      shadow  [15:0] K0, [31:16] K1 (signed)        0x0040_0400
0x038    DRIFT          RW      shadow  [2:0] SHIFT                           2
0x040    ACQ_FREQ       RO      core    [19:0] frequency word ``FW``          0
0x044    ACQ_TIMING     RO      core    [15:0] ``acq_index``                  0
0x048    PHASE          RO      core    [19:0] last intercept ``i``           0
0x04C    SLOPE          RO      core    [31:0] last slope ``b``               0
0x400    PILOT[j]       RW      core    [10:0] word ``t_j``, [16] sign        see below
=======  =============  ======  ======  ====================================  ============

``PILOT[j]`` stands at 0x400 + 4j for j = 0 to 63. Its reset value is word
``16 + 32j`` with sign 0, a table symmetric about DC for which the reset
value of ``PILOT_RECIP`` is correct. ``CTRL.DET_EN`` at 0 stops
detection. ``STATUS.ACQ`` is 0 search, 1 coarse, 2 capture, 3 fine,
4 locked; ``STATUS.EST`` is 0 idle, 1 training, 2 smoothing, 3 data.
``STATUS.LOCKED`` is 1 while ``ACQ`` is 4. ``EVENTS.DETECT`` is set by
``acq_detect`` only, so a packet begun by a training bin does not set it.
``K0`` and ``K1`` are signed, and ``PILOT_RECIP`` is unsigned.

The table below gives the most core cycles from a cause to what software
or a port sees of it, counted from the edge of the cause to the edge that
changes the result. An end takes effect on the edge that the
specification, Section 4, gives. A mark held behind another counts from
the edge on which it reaches the NCO. ``TIMING``, ``FAIL`` and
``SMOOTH_DONE`` follow steps inside the block and are not bounded here. A
read on an idle port returns ``STATUS`` and ``EVENTS`` as they stand after
the second core edge that follows its AR handshake.

==========================================  ==================================  ======
From                                        To                                  Cycles
==========================================  ==================================  ======
Transfer that sets an event: the primary    Bit set in ``EVENTS``               13
sample that completes a detection, a mark,
a bin, a ``wb_end`` sample
W handshake of a write of ``CTRL.ABORT``    ``END`` set, the end takes effect   4
Change of an ``EVENTS`` bit or of           ``irq``                             2
``IRQ_ENABLE``
Transfer that changes ``ACQ``, ``EST`` or   New value in ``STATUS``             13
``PACKET``
Edge at which an end takes effect           Every ready follows its rules       1
                                            again
==========================================  ==================================  ======

3 Resources that requests share
===============================

The table below gives the outcome wherever requests meet on one resource.

========================================  =====================================================
Requests that meet                        Outcome
========================================  =====================================================
Training write, smoothing pass, pilot     Phases exclude each other: training in training,
read and equalizer read on an estimate    the pass in smoothing, pilot and equalizer reads in
SRAM                                      data. In data a pilot read wins, and the equalizer
                                          request waits with ``eq_rd_ready`` low.
Acquisition and pilot tracking on the     Acquisition wins. A request is held until taken, and
CORDIC in one cycle                       results return in request order.
NCO update not ready at its mark          The mark waits with ``wb_ready`` low, and
                                          ``WB_WAIT`` is set. Samples are never dropped.
Bins during the smoothing pass            ``bin_ready`` is low until the pass ends.
Pilot bins in data against the pilot      ``bin_ready`` may be low between pilot bins, which
derotation and fit                        are taken at 440 MS/s or more sustained.
Last training bin against the start of    ``bin_ready`` may be low for one cycle before the
the smoothing pass                        last bin of the second training symbol.
Read requests in training or smoothing    ``eq_rd_ready`` is low until data.
Training first bin accepted in data at    No request is accepted from B+1 until the estimator
edge B, and equalizer read requests       is in data again (``eq_rd_ready`` is low). Every
                                          request accepted up to B is answered with the
                                          estimates of the data phase. The training's first
                                          SRAM write waits for their reads, and ``bin_ready``
                                          can be low for up to 3 cycles because of it.
Configuration write during a packet       Written to the register, taken by the shadow after the
                                          end.
Pilot table write during a packet         SLVERR, the table is unchanged.
Pilot table read during a packet          OKAY, the current entry.
Configuration or pilot table write near   A write whose W handshake comes within 3 core cycles
a packet's start or end                   of an edge at which ``STATUS.PACKET`` changes may or
                                          may not be taken by that packet. For the shadows and
                                          the table a packet starts on the edge after
                                          ``acq_detect`` rises, or on the second edge after
                                          its first training bin is accepted, and ends on the
                                          edge at which its end takes effect.
Event and clear of its bit in one cycle   The bit stays set.
AXI access to a core-side address while   Waits with ready low until the core has left reset.
the core is in reset or entering it
Core reset while a core-side access runs  The core enters reset after the access has finished,
                                          however short the pulse on ``rst_core_n``.
========================================  =====================================================

4 Resets
========

While a domain is in reset every port that it serves refuses transfers.
``wb_ready``, ``pri_ready``, ``bin_ready`` and ``eq_rd_ready`` fall at
least one edge before the core logic enters reset and rise with the first
cycle in which it has left reset. A transfer offered in that first cycle
is taken.

A reset of the core alone stops every lane, ends any packet, clears the
sticky events, the core-side registers and the pilot table, and leaves
the configuration registers as they were. After it the shadows take the
configuration registers at once. A reset of ``clk_cfg`` alone returns the
configuration registers to their reset values, drops any access in
progress without a response, and leaves the core, its shadows, its
events and any packet as they were. A write whose AW and W handshakes
were both taken when the ``clk_cfg`` reset arrives may still take effect,
for example on a pilot table entry, an ``EVENTS`` clear or
``CTRL.ABORT``. After it the AXI ready outputs rise with the first
``clk_cfg`` cycle out of reset.
