Canceller
=========

The canceller subtracts an estimate of the IM2 product from the RX stream.
``im2c_rx_path`` registers ``rx_in``, forms the residual ``e`` and registers
``rx_out``. ``im2c_nlms`` holds the regressor of aligned reference samples and
``NLMS_TAPS`` (K, 8, valid 8 to 16) complex taps (``im2c_nlms_tap``), forms
the estimate ``y`` and adapts the taps with the step of ``im2c_nlms_step``.
``im2c_timing_loop`` correlates the residual against the slope of the
reference through the main tap and steers the Farrow's fractional delay.

Every unit runs on ``clk_core`` with a fixed schedule and no back-pressure.
The reference model ``model/canceller.py`` is bit-exact to this section, and
``model/im2c_model.py`` composes it with the front end, cycle by cycle.

Cycle numbering
---------------

Cycle numbers count rising edges of ``clk_core``. A strobe at cycle t is the
one that the receiving register takes at edge t, and an output at cycle t is
the one registered at edge t. The frame's edge E0 is the edge at which
``im2c_rx_path`` takes an accepted ``rx_in`` strobe, and Ek is edge E0 + k. A
signal that is "high in cycle k" of the frame is high between Ek and Ek+1.
An RX strobe at cycle t gives ``rx_out`` at cycle t + 2 (E2).

Formats
-------

Signed values are two's complement, and m.f is as in the specification.
Right shifts of signed values truncate toward minus infinity. Where a value
is rounded, half an LSB of the result is added before the shift.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Unit
     - Format
     - Formation
   * - regressor sample x
     - nlms
     - 1.15
     - from the Farrow, held until the E7 shift
   * - weight w, weight copy
     - tap
     - 2.18, 20 bits
     - 20-bit saturating accumulate
   * - estimate products
     - tap
     - 4.33, 37 bits
     - wI xI - wQ xQ and wI xQ + wQ xI, exact
   * - adder tree
     - nlms
     - 8.33, 41 bits
     - exact sum over the taps
   * - estimate y
     - nlms
     - 1.15
     - tree sum rounded at 2^-15 (shift 18), saturated
   * - residual e
     - rx path
     - 1.15
     - sat(rx - y); rx itself when ``CANCEL_EN`` is 0
   * - regressor power P
     - step
     - unsigned 36 bits, LSB 2^-30
     - exact sum of xI^2 + xQ^2 over regressor positions 1 to K
   * - step STEP
     - step
     - unsigned 20.12, 32 bits
     - MU * 2^29 / (EPS + P), saturated at 2^32 - 1
   * - scaled error e_s
     - step
     - 20 bits, LSB 2^-30 of the weight per unit of x
     - e * STEP / 2^12, rounded, saturated to 20 bits
   * - update products
     - tap
     - 37 bits
     - e_sI xI + e_sQ xQ (real), e_sQ xI - e_sI xQ (imaginary)
   * - weight increment
     - tap
     - 22 bits, 2.18 units
     - update sum rounded at bit 15 (shift 15)
   * - slope d
     - nlms
     - 2.15, 17 bits
     - x[c] - x[c+2]
   * - slope through the main tap s
     - timing loop
     - 4.16, 20 bits
     - w_c d rounded at bit 17, saturated
   * - detector value
     - timing loop
     - 6.31, 38 bits
     - eI sI + eQ sQ, exact
   * - integrator
     - timing loop
     - unsigned 2.32, 34 bits
     - clamped to 0 .. 0x2_FFFF_FFFF
   * - fractional delay ``tll_delay``
     - timing loop
     - unsigned 2.16, 18 bits
     - clamped to 0 .. 0x2_FFFF

With x in 1.15, the update w += e_s conj(x) / 2^15 equals
MU e conj(x) / (EPS/2^30 + |x|^2) in real units, the normalized LMS update.

RX frame
--------

Each tap owns one multiplier of three registers: the operands (the load), the
sum and carry of the radix-4 Booth partial products, and the product. The
partial products are negated when the product is to be subtracted, and the
product is one carry-propagate addition of the sum and carry to zero, to the
update rounding or to the previous product. A load at edge Ex therefore gives
its product at Ex+2. The load at E0 is the idle default, so a tap needs no
warning of a frame. The regressor holds K+1 positions, 0 to K. Tap k
multiplies position k for the estimate and position k+1 for the update.

.. list-table::
   :header-rows: 1

   * - Edge
     - Tap multiplier load (operands)
     - Products and sums
     - Other actions
   * - E0
     - c_I x_I (estimate, from the weight copy c)
     -
     - ``rx_in`` registered, ``rx_start`` high in cycle 0
   * - E1
     - c_Q x_Q
     -
     - e = sat(rx - y) registered; update enables latched
   * - E2
     - c_I x_Q
     - c_I x_I
     - capture pair and detector inputs registered; step load, real
   * - E3
     - c_Q x_I
     - real estimate c_I x_I - c_Q x_Q
     - e_sI registered; step load, imaginary
   * - E4
     - e_sI x'_I (update, x' = position k+1)
     - c_I x_Q
     - tree stage 1, real; e_sQ registered
   * - E5
     - e_sQ x'_Q
     - imaginary estimate c_I x_Q + c_Q x_I
     - tree stage 2: real sum
   * - E6
     - e_sQ x'_I
     - e_sI x'_I + 2^14
     - tree stage 1, imaginary
   * - E7
     - e_sI x'_Q
     - real update sum
     - weight copy c = w; regressor shift; power P moved on; tree stage 2:
       imaginary sum
   * - E8
     - (next frame's E0)
     - e_sQ x'_I + 2^14
     - real weights written; ``y`` registered; imaginary enables latched
   * - E9
     -
     - imaginary update sum
     - next step latched
   * - E10
     -
     -
     - imaginary weights written

The copy taken at E7 of frame n-1 holds every update up to e[n-2], so the
canceller is a delayed LMS with two samples of delay, and the copy is never
taken between the real and the imaginary write of one update (an assertion in
``im2c_nlms_tap`` checks this). The residual e[n] reaches the last weight 9
cycles after E1. Tails E8 to E10 overlap the first edges of the next frame,
whose strobes are at least 8 cycles apart.

Regressor and reference samples
-------------------------------

An aligned sample whose ``x_valid`` is taken at edge u is held from u on. The
shift at E7 moves every position up by one and puts the held sample into
position 0 if one arrived since the previous shift, and zero if none did. A
sample taken at E7 itself stays held for the next frame. A second sample in
one frame replaces the first.

Frame n pairs its residual e[n] with position 1 (the sample that made the
estimate's newest term for y[n]). When that position was filled with zero,
the frame neither adapts, nor updates the timing loop, nor sends a capture
pair. Otherwise ``pair_valid`` is high in cycle 2 with reference x[1] and
residual e[n], once per frame.

Step
----

The step is formed during frame n-1 for the update of frame n. The running
power P of positions 1 to K moves on at every E7 shift by adding
|x[0]|^2 and subtracting |x[K]|^2 of the regressor before the shift; it is
exact and starts at zero after a core reset, as does the regressor. From the
power of the next frame's update window, D = EPS + P + |x[0]|^2 - |x[K]|^2
(36 bits), the step unit finds L, the position of the leading one of D (0 when
D is 0 or 1), takes the eight bits below it as the index i (with zeros below
bit 0 when L is under 8), and reads the reciprocal table

   T[i] = floor(2^25 / (513 + 2 i) + 1/2)   (32,800 to 65,408),

so that 1/D is close to T[i] 2^-(16+L). Then

   STEP = min(floor(MU T[i] 2^13 / 2^L), 2^32 - 1).

The table is the case ROM ``im2c_reciprocal_rom``, generated from the model
by ``scripts/gen_reciprocal_rom.py``. The pipeline runs freely from the
regressor, ``EPS`` (read in cycle 1) and ``MU`` (read in cycle 5), and the
result is latched at E9. The update of frame n therefore uses the ``MU`` and
``EPS`` in force during frame n-1. After a core reset STEP is 0 until the
first frame's E9, so the first frame does not adapt.

The scaled error e_s = sat20(floor((e STEP + 2^11) / 2^12)) is formed by one
multiplier from e (registered at E1), real then imaginary, and registered at
E3 and E4.

Update and estimate
-------------------

For each tap k with its update enabled, the real weight becomes
sat20(w_I + floor((e_sI x'_I + e_sQ x'_Q + 2^14) / 2^15)) at E8 and the
imaginary weight sat20(w_Q + floor((e_sQ x'_I - e_sI x'_Q + 2^14) / 2^15))
at E10, where x' is position k+1 as it stood before the E7 shift. A tap's
update is enabled when ``ADAPT_EN`` is set, position 1 holds a real sample,
and ``SIDE_HOLD`` is clear or k is the main tap. These enables are latched at
E1, and again at E8 for the imaginary write.

The estimate for the next frame is y = sat16(floor((S + 2^17) / 2^18)), where
S is the exact sum over k of c_k x[k] (complex, positions 0 to K-1) from the
copy taken at E7 of the previous frame. The adder tree adds the taps in
groups of three and then the groups.

Timing loop
-----------

The main tap is c = ``MAIN_TAP``, clamped to 1 .. K-2. For each frame with a
real sample in position 1 the detector value is

   D_n = Re{e[n] conj(s)},  s = w_c (x[c] - x[c+2]),

from the copy w_c and the regressor positions c and c+2 of frame n (the
samples one newer and one older than the one that tap c weighs for e[n]). The
timing loop's single multiplier forms s and D_n in six loads. It has the same
three registers as a tap's multiplier, the third being the accumulator, so a
load at edge Ex reaches the accumulator at Ex+2. The products of s load at E3
to E6. Each part of s is saturated to 4.16 as it is loaded back as an operand
against e (the real part at E7, the imaginary part at E9), and D_n is in the
accumulator from E11. With G = D_n 2^16 (2^-32 sample units), the loop filter
does

   integrator = clamp(integrator - floor(G / 2^KI_SHIFT), 0, 0x2_FFFF_FFFF)

   tll_delay = clamp(floor((integrator - floor(G / 2^KP_SHIFT)) / 2^16), 0, 0x2_FFFF)

so that the integral gain is 2^(15 - KI_SHIFT) and the proportional gain
2^(15 - KP_SHIFT) samples per unit of detector value. A larger ``tll_delay``
delays the reference more, and a residual that lags the estimate gives a
negative detector value, so the loop subtracts. The shifted terms are
registered at E12 and the integrator at E13. The new ``tll_delay`` is
registered at E14 of the frame and is used for decimated samples that the
Farrow takes at E15 or later. The upper clamp keeps the Farrow's pointer
offset at 2 or less.

``TLL_HOLD``, ``KP_SHIFT`` and ``KI_SHIFT`` are latched for each frame when
its detector inputs arrive (cycle 2); with ``TLL_HOLD`` set the frame changes
neither the integrator nor the delay. A configuration load with ``TLL_HOLD``
set loads ``DELAY_INIT`` (clamped to 0x2_FFFF) into the delay and
``DELAY_INIT`` times 2^16, clamped to 0x2_FFFF_FFFF, into the integrator, and
drops the detector sequences still in flight. After a core reset the delay is
0x1_8000 (1.5 samples), the reset value of ``DELAY_INIT``, and the integrator
0x1_8000_0000.

RX path and overrun
-------------------

``rx_in`` is registered at the west edge in every cycle. A strobe is accepted
when it is at least 8 cycles after the previous accepted one; otherwise it is
dropped, and ``rx_overrun`` is high for one cycle from the edge that drops it. With ``CANCEL_EN`` clear
the residual is ``rx_in`` itself, with the same latency. ``rx_out_valid`` is
cleared by the synchronous core reset and also at once by the asynchronous
core reset, because ``clk_core`` can stop while the core is in reset.

Configuration and tap port
--------------------------

``frame_idle_or_e7`` is high in cycle 6 of a frame and in every cycle in
which no frame is between its cycles 0 and 6. The shadows therefore load at
E7 or before an E0, and every value that a frame reads from them in cycles 0
to 6 is that frame's. ``cfg_load`` is high in the first cycle in which the new
shadows are seen.

A tap write is held until no update of an adapting frame can still write a
weight (from cycle 0 to cycle 9 of a frame whose update enables are set), and
is then served in one cycle; a read, or a write that is refused, is served at
once. ``tap_ack`` follows in the next cycle with ``tap_rdata``, the working
weight before any write of that cycle. A write
lands in the working weight and reaches the estimate at the next E7 copy.
``tap_error`` is set, and nothing is written, for an index at or above K or
for a write while ``ADAPT_EN`` is set.

Ports
-----

``im2c_nlms`` (parameter ``NLMS_TAPS``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core``, synchronous core reset
   * - ``x_i``, ``x_q``, ``x_valid``
     - in
     - 16, 1
     - aligned reference from the Farrow
   * - ``rx_start``
     - in
     - 1
     - high in cycle 0 of a frame
   * - ``e_i``, ``e_q``
     - in
     - 16
     - residual, registered at E1
   * - ``cfg_mu``, ``cfg_eps``
     - in
     - 16, 24
     - ``MU``, ``EPS``
   * - ``cfg_adapt_en``, ``cfg_side_hold``, ``cfg_main_tap``
     - in
     - 1, 1, 4
     - ``ADAPT_EN``, ``SIDE_HOLD``, ``MAIN_TAP``
   * - ``y_i``, ``y_q``
     - out
     - 16
     - estimate, registered at E8
   * - ``frame_idle_or_e7``
     - out
     - 1
     - shadows may load at the next edge
   * - ``pair_ref_i``, ``pair_ref_q``, ``pair_res_i``, ``pair_res_q``,
       ``pair_valid``
     - out
     - 16, 1
     - capture pair, cycle 2
   * - ``detector_error_i``, ``detector_error_q``
     - out
     - 16
     - e[n], cycle 2
   * - ``detector_weight_i``, ``detector_weight_q``
     - out
     - 20
     - weight copy of the main tap, cycle 2
   * - ``detector_slope_i``, ``detector_slope_q``
     - out
     - 17
     - x[c] - x[c+2], cycle 2
   * - ``detector_valid``
     - out
     - 1
     - detector inputs valid, cycle 2
   * - ``tap_req``, ``tap_write``, ``tap_index``, ``tap_imag``, ``tap_wdata``
     - in
     - 1, 1, 4, 1, 20
     - tap request (pulse)
   * - ``tap_ack``, ``tap_rdata``, ``tap_error``
     - out
     - 1, 20, 1
     - answer (pulse)

``im2c_timing_loop``: ``clk``, ``rst``, the seven ``detector_*`` inputs
above, ``cfg_kp_shift`` (5), ``cfg_ki_shift`` (5), ``cfg_tll_hold``,
``cfg_delay_init`` (18), ``cfg_load`` in, and ``tll_delay`` (18) out.

``im2c_rx_path``: ``clk``, ``rst``, ``rst_async_n``, ``rx_in_i``, ``rx_in_q``
(16), ``rx_in_valid``, ``y_i``, ``y_q`` (16), ``cfg_cancel_en`` in, and
``rx_out_i``, ``rx_out_q`` (16), ``rx_out_valid``, ``e_i``, ``e_q`` (16),
``rx_start``, ``rx_overrun`` out.

``im2c_nlms_tap`` and ``im2c_nlms_step`` are internal to ``im2c_nlms``.

Reference model and convergence
-------------------------------

``model/im2c_model.py`` takes the TX and RX strobes with their cycle numbers
and the configuration committed before traffic, runs the front end with its
units' stated latencies (a TX strobe at cycle t reaches the Farrow at
t + 29 and the canceller at t + 29 plus the Farrow's latency), and returns
``rx_out`` with cycle numbers, the capture pairs and the delays. Work that
falls on one edge reads the state left by earlier edges, as registers do.

``python3 -m model.im2c_model --selftest`` drives 3,000 frames of Gaussian
TX (standard deviation 5,800 per component) through the front end, and an RX
stream made of the paired references through a three-tap complex channel
starting at tap 4, plus Gaussian noise of 30 LSB per component, with
``MU`` = 0x8000 (0.5, the largest allowed), ``EPS`` = 0x100 and K = 8. It
fails unless the residual power over the last 500 frames is at least 20 dB
below the RX power and no weight accumulate saturates. Its run at K = 8 gave
an RX power of 66.9 dB, a residual of 36.7 dB (a drop of 30.2 dB, with the
noise at 32.6 dB), a largest weight of 118,766 of 524,287, and no
saturation. At K = 12 the drop was 28.6 dB.
