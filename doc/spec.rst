.. ------------------------------------------------------------------
.. spec.rst  Whipbird-SYNC block specification
.. ------------------------------------------------------------------

=============================
Whipbird-SYNC specification
=============================

1 Overview
==========

Whipbird-SYNC (``whipbird_sync``) is the synchronization and channel
estimation front end of a 2x2 Wi-Fi 7 client modem for 320 MHz channels.
It detects a packet on the 20 MS/s primary-channel streams of both
antennas, measures the carrier frequency offset and the symbol timing,
removes the offset from the 320 MS/s wideband streams, estimates the four
channels of the two-stream long training field, smooths them across tones,
serves them to the equalizer, and tracks pilot phase and sampling offset
during the data symbols.

The block is one flat ASAP7 partition with two clocks (``clk_core`` at
1.0625 GHz and ``clk_cfg`` at 531.25 MHz), six SRAM macros and about
50,000 placed cells. Its control port is AXI4-Lite with 32-bit data.

The ports and registers are specified in ``doc/interface.rst``. This
document gives the arithmetic, the unit structure, the floorplan and the
clocking. The bit-exact reference model is ``model/whipbird_model.py``.

2 Number formats
================

The formats below hold everywhere in the block and in the model.

======================  ================================================
Quantity                Format
======================  ================================================
Samples                 12-bit signed I and Q
FFT bins                16-bit signed I and Q
Channel estimates       18-bit signed I and Q
Phase                   20-bit unsigned, 2^20 steps per turn
Sin and cos table       14-bit signed, 256 entries for a quarter wave
======================  ================================================

Two operators are used throughout.

* ``rnd(x, s)`` is round half up: ``floor((x + 2^(s-1)) / 2^s)`` for
  ``s > 0``, and ``x`` for ``s = 0``.
* ``satN(x)`` clamps ``x`` to the range of an N-bit signed number.

``wrap20(x)`` is ``x`` modulo 2^20, read as a signed number in
[-2^19, 2^19). A phase read as signed (``sgn(p)``) is ``wrap20(p)``.
Right shifts of signed values are arithmetic.

2.1 Rotation
------------

``ROT(x, p)`` rotates the complex sample ``x = xi + j*xq`` by
``exp(-j*2*pi*p/2^20)``. It is shared by the rotator and the acquisition.

1. ``idx = ((p + 512) >> 10) mod 1024``, ``quad = idx[9:8]``,
   ``k = idx[7:0]``.
2. ``S[k] = round(8191 * sin(2*pi*k/1024))`` and
   ``C[k] = round(8191 * cos(2*pi*k/1024))``, with Python rounding of
   the real value (``floor(v + 0.5)``).
3. By quadrant, ``(c, s)`` is ``(C, S)``, ``(-S, C)``, ``(-C, -S)`` or
   ``(S, -C)`` for ``quad`` 0 to 3.
4. ``yi = sat12(rnd(xi*c + xq*s, 13))`` and
   ``yq = sat12(rnd(xq*c - xi*s, 13))``.

2.2 Vectoring CORDIC
--------------------

``ANGLE(x, y)`` returns the 20-bit phase of the vector ``x + j*y``, where
``x`` and ``y`` are 24-bit signed.

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 2^19``. Otherwise
   ``z = 0``.
2. For ``i = 0 .. 19``, with ``A[i] = floor(2^20 * atan(2^-i) / (2*pi) + 0.5)``:
   if ``y >= 0``: ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``;
   otherwise ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``.
3. The result is ``z mod 2^20``.

``x`` and ``y`` are held in 27 bits, which never overflow. The rounded
table limits the error to about 6 steps (0.002 degrees), far below the
rotator's phase resolution of 2^10 steps. A zero vector follows the same
steps and gives 290,929.

3 Units and data flow
=====================

The table below lists the units. Cell counts are from the first
synthesis (``runs/``).

==================  ==============  ==============================================
Unit                Module          Function
==================  ==============  ==============================================
Acquisition         ws_acq          detection, coarse and fine offset, timing
Sample buffers      ws_sbuf x2      last 512 primary samples per antenna
Shared CORDIC       ws_cordic       one ``ANGLE`` per cycle for two clients
Rotator             ws_rot          NCO and one complex multiplier per antenna
Channel estimator   ws_chest x2     training writes, combine, smoothing pass
Smoothing filter    ws_smooth x4    symmetric FIR across tones, one per stream
Read port           ws_eqrd         equalizer reads against pilot reads
Pilot tracking      ws_pilot        pilot phase fit, NCO offset, resampler loop
Control             ws_regs         AXI4-Lite registers, shadows, pilot table
Wrappers            ws_sram_*,      SRAMs, clock gates, synchronizers
                    ws_clkgate,
                    ws_sync,
                    ws_rstsync
==================  ==============  ==============================================

4 Packets
=========

A packet runs from its detection to its end. Detection is the first of
``acq_detect`` or an accepted training bin with ``bin_first`` and
``bin_kind = 0``. The packet ends at the first of:

* an accepted wideband transfer with ``wb_end`` high, after that sample,
* a failed acquisition (``acq_fail``),
* a write of 1 to ``CTRL.ABORT``.

At the end every unit returns to idle: the acquisition to search with its
history cleared, the NCO to zero phase, frequency and offset, the
estimator and pilot tracking to idle, and any pending NCO update is
discarded. The shadow registers then follow the configuration registers
again, and the pilot table takes writes.

An end by ``wb_end`` takes place at the edge E at which that transfer is
accepted. Every unit treats a transfer accepted at E+1 or later as one
of the next packet. A primary sample accepted at E+1 is the first sample
of the new search, a training first bin accepted at E+1 starts the next
packet's training, and no equalizer read is accepted from E+1 on
(``eq_rd_ready`` is low), so the last read of the packet is one accepted
at E. The wideband samples up to the ``wb_end`` sample are rotated as
Section 6 gives.

A detection can meet an end, because ``acq_detect`` is registered after
the detection test. If ``acq_detect`` pulses no later than the edge at
which the end takes effect, the packet begins and ends at that edge, and
``DETECT`` and ``END`` are both set. That edge is ``E+1`` for a
``wb_end`` transfer at edge ``E``, and the first ``clk_cfg`` edge after
``bvalid`` rises for a write of ``CTRL.ABORT``. A detection test still
running at that edge is discarded with the history, so no ``acq_detect``
follows the end. A training first bin that begins a packet in the cycle
of its end is treated alike and sets ``END``. After either, ``STATUS``
reads 0 and the rules above hold.

The front end keeps the rules that follow, which the integration notes
repeat. It offers the first training mark of a packet only after
``acq_timing`` or ``acq_fail``, since it places the FFT window from
``acq_index``. It gives ``wb_end`` on a wideband sample after the last
data symbol, which leaves rotated like the others, once every primary
sample, bin and equalizer read of the packet was accepted. It offers
samples of the next packet only after the end. The wideband samples of a
packet begin with its training mark, and the bins of each symbol are
offered only after that symbol's mark was accepted. The bins of data
symbol ``m`` must not wait for wideband samples of symbol ``m+2``. Pilot
tracking holds at most 16 offsets that no mark has taken, so a front end
that runs its bins further ahead of the marks finds ``bin_ready`` low, at
the latest once the last bin of the 17th data symbol was accepted, until
a mark takes an offset.

5 Acquisition
=============

The acquisition works on the accepted primary samples ``x_a(n)`` of
antenna ``a``. ``n`` counts accepted primary samples from the release of
the core reset, modulo 2^16. The first sample after a core reset is
``n = 0``. Its states are search, coarse, capture, fine and locked.

5.1 Detection
-------------

In search, with ``y = x_a(n-16)`` and ``w = x_a(n-32)``,

* ``c_a(n) = sum over k = 0..15 of x_a(n-k) * conj(x_a(n-k-16))``,
* ``p_a(n) = sum over k = 0..15 of |x_a(n-k)|^2``,
* ``C = c_0 + c_1`` and ``P = p_0 + p_1``, exactly (30 and 29 bits).

Samples before the start of the search count as zero, so the running sums
are cleared when search is entered. With ``Cs = sat17(rnd(C, 12))`` (both
parts) and ``Ps = rnd(P, 12)``, the sample ``n`` meets the detection test
when ``256 * (Cs_r^2 + Cs_i^2) > THRESHOLD * Ps^2`` and
``Ps >= POWER_MIN``. Only the 32nd and later samples of a search are
tested. A detection is declared at sample ``n_d`` when ``LENGTH``
consecutive tested samples meet the test (a ``LENGTH`` of 0 acts as 1).
``acq_detect`` pulses for one cycle and the packet begins. With
``CTRL.DET_EN`` at 0 the count of consecutive samples stays at zero, and
the sums keep running. Outside a packet, samples accepted in the 9 core
cycles up to the W handshake of a write to ``CTRL.DET_EN``, ``DETECT`` or
``POWER_MIN`` may be tested with either value. Earlier samples are tested
with the old value and later ones with the new, provided that AW was taken
no later than W and no earlier response was pending. ``n`` counts every
accepted primary sample in every state and restarts only at a core reset.

5.2 Coarse offset
-----------------

The correlation ``C(n)`` is summed, exactly, over the 64 samples
``n_d+1 .. n_d+64`` into ``A``. The coarse angle is
``ANGLE(sat24(rnd(A_r, 12)), sat24(rnd(A_i, 12)))``, and the coarse
offset per primary sample is ``fc = rnd(sgn(angle), 4)``.

5.3 Capture and fine pass
-------------------------

Samples keep flowing into the sample buffers until ``n_d + 320`` is
stored. ``pri_ready`` is then low until the fine pass ends. The fine pass
reads ``x_a(n_d+1+k)`` for ``k = 0 .. 319`` from the buffers and removes
the coarse offset: ``z_a(k) = ROT(x_a(n_d+1+k), (fc * k) mod 2^20)``.

Timing uses the signs of ``z`` against the signs of the 64-sample legacy
long training symbol. ``sI(v)`` is +1 for ``v >= 0`` and -1 otherwise.
Reference bit ``k`` of ``LI = 0x862467d937cc48c2`` and
``LQ = 0x3084fc1e0f81bde6`` is 1 where the reference's I or Q is
negative. For ``p = 0 .. 192``,

* ``R_a(p) = sum over k = 0..63 of s(z_a(p+k)) * conj(s(L(k)))``, with
  ``s(v) = sI(v_i) + j*sI(v_q)``,
* ``T(p) = sum over a of |Re R_a(p)| + |Im R_a(p)|``.

``p1`` is the smallest ``p`` with the largest ``T``. The timing is
``p* = p1 - 64`` if ``p1 >= 64`` and ``4*T(p1-64) >= 3*T(p1)``, else
``p* = p1``. If ``T(p*) < TIMING_MIN`` the acquisition fails:
``acq_fail`` pulses, the packet ends and search restarts from zero
history with the next accepted sample. Otherwise
``acq_index = (n_d + 1 + p*) mod 2^16`` and ``acq_timing`` pulses.

The fine offset comes from the two long training symbols:
``F = sum over a, k = 0..63 of z_a(p*+64+k) * conj(z_a(p*+k))``, exactly,
``fine = ANGLE(sat24(rnd(F_r, 8)), sat24(rnd(F_i, 8)))``, and
``ff = rnd(sgn(fine), 6)``. The NCO frequency word is
``FW = rnd(fc + ff, 4) mod 2^20``, the offset per wideband sample. The
acquisition then stays locked until the packet ends. In locked, primary
samples are accepted and stored, and nothing is detected. ``ACQ_FREQ``
takes ``FW`` at lock and ``ACQ_TIMING`` takes ``acq_index`` at
``acq_timing``. Both hold across packets until a core reset.

6 Rotator
=========

Each accepted wideband sample ``x_a`` leaves as
``ROT(x_a, (theta + offset) mod 2^20)`` on ``rot_``, with ``rot_sym`` equal
to the sample's ``wb_sym``. After each sample ``theta`` advances by the
frequency word. The NCO registers ``theta``, ``freq`` and ``offset`` are
zero at reset and after each end.

Updates bind to counted marks, the samples with ``wb_sym`` high. For the
NCO a packet starts at its first training mark and ends after the sample
that carries ``wb_end``, or at an abort or a failed acquisition. Outside a
packet marks have no effect and ``theta``, ``freq`` and ``offset`` stay
zero. Data marks are counted from 0 after the training mark and again
after a new training in data, and later training marks of the packet
have no effect. The NCO's packet can begin before the block's packet,
for example when no primary samples were given.

* The first mark of a packet with ``wb_kind = 0`` (training) sets
  ``theta = 0`` and ``freq = FW`` before the sample is rotated. If the
  acquisition is between detection and lock, the mark waits. If it is in
  search, ``freq`` becomes 0 and event ``NO_LOCK`` is set.
* The mark of data symbol ``m`` (``wb_kind = 1``, counted as above) with
  ``m >= 2`` sets ``offset = OFS(m)`` of Section 9, computed from data
  symbol ``m-2`` of the same count. If ``OFS(m)`` is not computed yet,
  the mark waits.

A mark that waits is accepted, holds ``wb_ready`` low until its update
is ready, and sets event ``WB_WAIT``. Since ``wb_ready`` is registered,
one more sample may be accepted behind a mark that waits, also behind a
mark that was held behind another and then waits in turn. If the packet
is aborted meanwhile, the mark leaves rotated as outside a packet.
Samples are never dropped. Rotated samples leave in order, at most 6
cycles after their acceptance without waits.

A mark that is still in the NCO after the edge E of the ``wb_end``
transfer (Section 4) takes no update. This is a waiting mark with the
``wb_end`` sample accepted behind it (``wb_ready`` is registered), or a
mark on the ``wb_end`` sample itself. Its update is discarded, and it
leaves rotated with the ``theta``, ``freq`` and ``offset`` in force, as
does every other sample up to the ``wb_end`` sample. The NCO is cleared
after the ``wb_end`` sample, and a training mark accepted at E+1 already
finds the acquisition in search.

A new training in data (Section 7.3) restarts the count on the second
edge after its first bin is accepted. The data mark that the NCO holds at
that edge, waiting or not, leaves with no update and is not counted. Data
marks accepted from that edge on are counted from 0. Marks 0 and 1 after
the new training therefore keep the offset in force, and mark ``m >= 2``
takes ``OFS(m)`` of the restarted pilot tracking, so no mark waits for the
fit of its own or a later symbol. ``theta`` and ``freq`` run on.

7 Channel estimator
===================

Each antenna ``a`` has two 2048x39 SRAMs, ``(a,0)`` and ``(a,1)``. Word
``k`` holds tone ``2k - 2048`` of the 4096-tone grid as I in bits
[17:0], Q in [35:18] and zero in [38:36].

7.1 Training
------------

A training symbol is 2048 bins per antenna in word order, the first with
``bin_first``. ``bin_kind`` 0 and 1 mark the first and second training
symbol. The sequence sign of word ``k`` comes from the 802.11 scrambler
``x^7 + x^4 + 1`` started at all ones for each symbol: for each word,
``b = S[6] ^ S[3]``, ``S = {S[5:0], b}``, and the sign is -1 where
``b = 1``. ``Y1(k)`` (first symbol) is written to SRAM ``(a,0)`` and
``Y2(k)`` to ``(a,1)``, as ``sign * bin``.

7.2 Combine and smoothing
-------------------------

The smoothing pass starts after the last bin of the second symbol. With
``h = (TAPS - 1) / 2``, it reads ``Y1`` and ``Y2`` of word ``k + h`` and
forms ``H0 = rnd(Y1 - Y2, 1)`` and ``H1 = rnd(Y1 + Y2, 1)``, the
inverse of the mapping ``P = [[1, -1], [1, 1]]`` with streams by row.
It then writes word ``k`` of SRAM ``(a,s)`` with

* ``Hs(k)`` unfiltered, if any word ``k-h .. k+h`` lies outside
  ``[BAND.LO, BAND.HI]``, inside ``[DC_GAP.LO, DC_GAP.HI]`` or outside
  0..2047,
* else ``sat18(rnd(c0*Hs(k) + sum over i = 1..h of ci*(Hs(k-i) + Hs(k+i)), 10))``.

I and Q are filtered alike. The coefficients ``c0 .. c3`` are 10-bit
signed. Reads and writes alternate, so the pass takes two cycles a tone
and ends at most 4,500 cycles after the last training bin (event
``SMOOTH_DONE``). ``bin_ready`` is low during the pass.

7.3 Data symbols
----------------

After the pass the estimator is in data until the packet ends. A data
symbol is 64 pilot bins per antenna in pilot-table order, the first with
``bin_first``, ``bin_kind = 2`` and the symbol's polarity on ``bin_pol``.
``bin_first`` is high exactly on word 0 of each symbol and ``bin_pol``
is read only with it. A data symbol is exactly 64 transfers. A bin that
does not fit the state and the count (wrong kind, a missing or early
``bin_first``) is accepted, dropped, and sets event ``BIN_ORDER``. A
training bin with ``bin_first`` and kind 0 starts a new training in any
state but the pass, and restarts pilot tracking (``m = 0``, ``D`` and
``I`` cleared, queued offsets discarded). A new training started in data
also restarts the NCO's count of data marks (Section 6).

8 Read port
===========

In data, an ``eq_rd_`` request for word ``k`` returns ``H(0,0)``,
``H(0,1)``, ``H(1,0)`` and ``H(1,1)`` of word ``k`` on ``eq_est_i{a}{s}``
and ``eq_est_q{a}{s}``, in order, at most 5 cycles after acceptance when
no pilot read holds the SRAMs. Outside data ``eq_rd_ready`` is low.
Pilot reads have priority, and a request that meets one waits.

9 Pilot tracking
================

The pilot table has 64 entries of an 11-bit word ``t_j`` and a sign bit
``q_j``. Tone positions are ``x_j = t_j - 1024``. For data symbol ``m``
with polarity ``pol`` (1 means -1) and pilot bins ``b_a(j)``:

1. ``E_a(j) = H(a,0)[t_j] + H(a,1)[t_j]``, read together from both SRAMs
   of the antenna. Each pilot carries both streams, so it is derotated by
   their sum.
2. ``g_a = b_a * conj(E_a)``, negated where ``q_j ^ pol`` is 1, and
   ``g = g_0 + g_1``, exactly.
3. ``phi_j = ANGLE(sat24(rnd(g_r, 12)), sat24(rnd(g_i, 12)))``.
4. ``u_0 = sgn(phi_0)`` and ``u_j = u_(j-1) + wrap20(phi_j - phi_(j-1))``.
5. ``Su = sum u_j``, ``Sx = sum x_j``, ``Sxu = sum x_j * u_j``, and
   ``N = 64*Sxu - Sx*Su``.
6. The slope ``b = sat32(rnd(N * PILOT_RECIP, 40))``, in 2^-8 phase
   steps per word, where software sets
   ``PILOT_RECIP = round(2^48 / (64*sum x_j^2 - Sx^2))``.
7. The intercept ``i = rnd(256*Su - b*Sx, 14) mod 2^20``.

The phase loop acts on absolute phase. ``OFS(0)`` and ``OFS(1)`` equal the
NCO offset in force when pilot tracking starts or restarts, which is 0 at
the start of a packet and the offset kept by marks 0 and 1 after a new
training. The phase of symbol ``m`` is ``ph(m) = (OFS(m) + i(m)) mod 2^20``.
The drift is ``D(0) = 0`` and, for ``m >= 1``,
``D(m) = wrap20(D(m-1) + rnd(wrap20(ph(m) - ph(m-1) - D(m-1)), DRIFT.SHIFT))``.
The offset for symbol ``m+2`` is ``OFS(m+2) = (ph(m) + 2*D(m)) mod 2^20``.
A constant phase error is then removed from data symbol 2 on, counted
from the packet's training or from a new training, and a frequency
error, such as the half step that the frequency word can carry, leaves
no lasting phase error.

``PHASE`` and ``SLOPE`` take ``i`` and ``b`` at each fit and hold them
until a core reset.

The resampler word follows the proportional-plus-integral form
``K0 + K1/(z-1)``: ``I(0) = 0``,
``rsmp_word(m) = sat24(rnd(K0*b(m), 16) + I(m))`` and
``I(m+1) = sat24(I(m) + rnd(K1*b(m), 16))``. ``rsmp_valid`` pulses once
for each data symbol whose fit ends before the packet ends or pilot
tracking restarts. A fit still running at an end or a restart gives no
offset and no ``rsmp_valid``, although ``PHASE`` and ``SLOPE`` may
already hold its values.

10 Control, clocks and resets
=============================

10.1 Clocks
-----------

``clk_cfg`` is the chip's divide-by-two of ``clk_core``, with rising edges
aligned at the pins. Paths between the domains are timed at one core
period, and no synchronizer is used between them. The SDC derives the
``clk_cfg`` period as exactly twice the ``clk_core`` period.

================  ==========  ============  ==========  =================
Clock             func (ps)   shift (ps)    Setup unc.  Domain
================  ==========  ============  ==========  =================
``clk_core``      941.176     10,000        28 ps       every datapath
``clk_cfg``       1,882.352   10,000        55 ps       ws_regs, AXI, irq
================  ==========  ============  ==========  =================

A single-cycle request from ``clk_cfg`` is seen on two core edges. The
core side therefore keeps the ``clk_cfg`` phase (a flop that follows a
``clk_cfg`` toggle) and acts on such a request on exactly one core edge,
the first after the ``clk_cfg`` edge that launched it.

10.2 Sticky events
------------------

Core events are held in sticky bits of ``EVENTS`` until a write of 1
clears them. An event and a clear in the same core cycle leave the bit
set. ``END`` is set at every end of a running packet, whether by
``wb_end``, a failed acquisition or an abort. ``CTRL.ABORT`` with no
packet running still returns every unit to idle but sets no event, and
reads as 0.

Writes are masked to the defined fields, and unused bits read 0. Writes
to read-only registers and outside the map are ignored with OKAY.

10.3 Shadows and pilot table
----------------------------

The registers ``DETECT`` to ``DRIFT`` have core-side shadows. The shadows
follow the registers while no packet runs and hold during a packet, so a
write takes effect after the end, and a reset of ``clk_cfg`` alone never
changes a packet. The pilot table exists only on the core side. A write
to it during a packet returns SLVERR and changes nothing.

10.4 Resets
-----------

Each domain has its own active-low reset, ``rst_core_n`` and
``rst_cfg_n``, which enters and leaves through a three-stage
``ws_rstsync`` of plain flops. The second stage clears every ready output
of the domain, and the third resets its logic, so the first stage drives
only the second and every ready falls at least one edge before the logic
enters reset. All flops reset synchronously. Each ``ws_clkgate`` is
enabled while its domain is in reset, so gated flops see their reset.

The logic of the core enters reset only when the AXI port grants it.
Once the core's second stage asserts, the request is held until granted,
however short the pulse on ``rst_core_n``. The AXI ready outputs are
registered on ``clk_cfg``, so a core-side access can still be taken on the
first ``clk_cfg`` edge after the second stage asserts. That access waits
until the core has left reset, and no other core-side access is taken
from then until the core has left reset. The port grants the reset after any access accepted earlier has
finished, and an access has finished once its response is presented,
whether or not the master has taken it. The core logic is then in reset
for at least one full cycle, and until the second stage has released. The
ready outputs stay low from the request until the first cycle out of
reset. A core-side access that arrives while the core is in reset waits,
with its ready output low, until the core has left reset. A reset of the
core alone stops every lane and clears the packet. A reset of
``clk_cfg`` alone returns the registers to their defaults and aborts any
AXI access, and leaves the core running.

In ``shift`` the synchronizers are bypassed, ``scan_en`` holds every clock
gate open, and both clocks run at 100 MHz in phase.

10.5 Clock gating
-----------------

Every register bank that loads under a condition is clocked through a
``ws_clkgate`` whose enable is that condition, so the bank has no hold
multiplexer and its flops see an edge only in the cycles that load it.
The gates follow the rules below.

* A gate is enabled while its domain is in reset, so its flops see their
  synchronous reset.
* ``scan_en`` holds every gate open in ``shift``.
* An enable comes from flops or from a few gates of local logic, because
  the gate checks its enable at the clock edge ahead of its flops.
* Each SRAM is clocked through a gate of its own whose enable is the
  SRAM's ``ce_in``, so the macro sees an edge only in a cycle that
  accesses it. Read data are held until the next read, as before.
* A bank is gated only where its flops outweigh the gate's own clock
  pin. An ICG clock pin loads the tree about as much as four flops.

A gated bank holds its value between loads exactly as a hold multiplexer
would, so no port sees a difference in any cycle. Operands of a datapath
are held only where its result is discarded and restarted. The detector's
sums run through the whole search whatever ``DET_EN`` is (Section 5.1),
and the sample count runs in every state.

11 Floorplan
============

The outline is a rectangle whose west edge is 1.2 times its north edge,
sized for 53% utilization (cells, taps and macros over the core). The
core size is derived in ``doc/floorplan.rst`` from the first synthesis.
Pins, macro placement and regions follow the data flow from the west edge
inward, as given there.
