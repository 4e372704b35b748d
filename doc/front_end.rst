Front end
=========

The front end turns the TX reference into the aligned reference ``x`` that the
NLMS engine uses. ``im2c_coarse_delay`` delays the TX samples by whole samples,
``im2c_envelope`` squares them, ``im2c_nco_mixer`` shifts the squared envelope
to the receive carrier's offset, ``im2c_polyphase_decim`` filters and
decimates it 2:1, and ``im2c_farrow`` delays it by a fraction of a sample.
``im2c_capture`` records aligned reference and residual pairs for firmware.

Every unit runs on ``clk_core`` with a fixed schedule and no back-pressure. An
input strobe is a one-cycle pulse, at most one every 4 cycles into the coarse
delay, envelope, NCO mixer and decimator, and at most one every 8 cycles into
the Farrow and the capture buffer. Every unit's data path follows the formats
and the rounding rule of the specification, section "Formats at unit
boundaries". The reference model ``model/front_end.py`` is bit-exact to this
section, one class or function per unit.

Latency and configuration
-------------------------

A latency is counted in ``clk_core`` cycles from the cycle in which the
unit's input strobe is high to the cycle in which its output strobe is high.
Each configuration input is read in the cycle given relative to the input
strobe in cycle t, so a shadow load that falls between that cycle and the
output can reach a sample that is already in the unit. Here cycle t lies
between edges t and t+1: a strobe in cycle t is taken at edge t+1 (cycle t+1
in the canceller's numbering), and a configuration input read in cycle c is
the value held during that cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Input strobe
     - Output strobe
     - Latency
     - Configuration read in cycle
   * - ``im2c_coarse_delay``
     - ``tx_valid`` (port)
     - ``ref_valid``
     - 5
     - ``cfg_coarse_delay``: t+1
   * - ``im2c_envelope``
     - ``ref_valid``
     - ``env_valid``
     - 4
     - ``cfg_env_shift``: t+2
   * - ``im2c_nco_mixer``
     - ``env_valid``
     - ``mix_valid``
     - 6
     - ``cfg_nco_freq``: t
   * - ``im2c_polyphase_decim``
     - ``mix_valid`` of an odd input
     - ``dec_valid``
     - 14
     - ``cfg_coef``: t+1 to t+8
   * - ``im2c_farrow``
     - ``dec_valid``
     - ``x_valid``
     - 13
     - ``tll_delay``: t
   * - ``im2c_capture``, read
     - ``cap_req``
     - ``cap_ack``
     - 3, or 4 when a capture write meets the read
     -

From ``tx_valid`` to ``x_valid`` the unit latencies add up to 42 cycles,
besides the coarse delay itself and the filters' delays.

Coarse delay
------------

The unit registers ``tx_i``, ``tx_q`` and ``tx_valid`` in its west-edge input
register, with no logic in front of it. A registered strobe is accepted
when no strobe was accepted in the 3 cycles before it. A strobe less than 4
cycles after the previous accepted one is an overrun: its sample is dropped,
the write pointer stays, and ``tx_overrun`` pulses once, 2 cycles after
``tx_valid``. The first strobe after reset is always accepted.

Accepted sample n (counted from 0 after reset, modulo 2,048) is written to
bank n mod 8 at row (n mod 2,048) div 8, as ``{tx_i, tx_q}``. Its output is the
sample written ``COARSE_DELAY`` accepted samples earlier, read from the bank
of index (n - ``COARSE_DELAY``) mod 2,048. A setting of 0 returns the sample
itself. A fill count, the number of samples accepted since reset held at
2,047, decides whether the source sample exists: when the fill count is below
``COARSE_DELAY`` the output is 0, so that no result depends on the power-up
contents of the banks.

Each accepted sample owns a 4-cycle slot. With ``tx_valid`` in cycle t:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t+1
     - input register holds the sample; accept decision, write pointer and
       fill count step
   * - t+2
     - write: the sample's bank is enabled with ``we`` = 1
   * - t+3
     - read: the source bank is enabled with ``we`` = 0
   * - t+4
     - read data selected by an 8:1 multiplexer, forced to 0 by the fill
       count, and registered
   * - t+5
     - ``ref_valid``

The write and the read of one sample are in different cycles, and the next
accepted sample writes no earlier than t+6, so no single-port bank is asked
for two accesses in one cycle. A bank is enabled only in the cycle in which
it is written or read. The read path is the SRAM clock-to-output, the 8:1
multiplexer and the output register's setup, in one cycle.

Setting the coarse delay
~~~~~~~~~~~~~~~~~~~~~~~~

Firmware derives ``COARSE_DELAY`` from the TX-to-RX latency L, in
``clk_core`` cycles from ``tx_valid`` of a TX sample at the port to
``rx_in_valid`` of the RX sample that carries that sample's IM2 product.
The aligned reference must reach the regressor's main tap c (``MAIN_TAP``)
with the Farrow at the middle of its range:

   COARSE_DELAY = floor((L - 8 c - 136) / 4)

The constant 136 is the sum of the following terms, at one TX sample every 4
cycles and one RX sample every 8.

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - unit latencies, ``tx_valid`` to ``x_valid``
     - 42
   * - decimator group delay, 15.5 input samples
     - 62
   * - Farrow at 1.5 samples (``DELAY_INIT`` reset value), 1 + 1.5 RX samples
     - 20
   * - lead of the main tap's sample over the RX sample beyond 8c: 10 to
       17 cycles, mean 13.5
     - 13.5
   * - mean of the floor
     - -1.5

The result must lie between 0 and 2,047. L is measured in cycles and
changes with the rate mode, so firmware writes ``COARSE_DELAY`` again with
``CLK_SEL``. The timing loop takes up what remains, within the Farrow's range
of 0 to 3 samples.

Envelope
--------

The power p = ``ref_i``\ :sup:`2` + ``ref_q``\ :sup:`2` is exact, unsigned and
32 bits wide (at most 2\ :sup:`31`). With s = min(``ENV_SHIFT``, 17):

   env = min(floor((p + 2\ :sup:`s-1`) / 2\ :sup:`s`), 2\ :sup:`18` - 1)

where the rounding term is 0 for s = 0. Each square is formed as two 16 x 8
products (the operand's signed high byte and unsigned low byte) in the first
stage and summed in the second. The third stage shifts and keeps the round bit
and an overflow flag, and the fourth adds the round bit and saturates.

NCO mixer
---------

The phase accumulator is 24 bits wide and starts at 0 after reset. Each input
sample uses the accumulator's present value a, after which ``NCO_FREQ``
(two's complement, units of 2\ :sup:`-24` cycle) is added modulo
2\ :sup:`24`. The top 10 bits of a are the phase index k: k[9:8] is the
quadrant and k[7:0] the index into a quarter-wave table of 256 entries,

   T[i] = round(32767 sin(2 pi (i + 0.5) / 1024)),  i = 0 to 255,

rounded to nearest, 15 bits unsigned (101 to 32767). The table holds the sine
at the centre of each of the 1,024 phase bins, so truncating a to 10 bits
gives a phase error of at most half a bin, as rounding the phase would, and
the table folds without an end point. In quadrant q the sine is T[i] for
q = 0, T[255 - i] for q = 1, -T[i] for q = 2 and -T[255 - i] for q = 3. The
cosine is the sine at index k + 256. Both are signed 1.15 and never -1.

   mix_i = floor((env cos + 2\ :sup:`15`) / 2\ :sup:`16`),
   mix_q = floor((env sin + 2\ :sup:`15`) / 2\ :sup:`16`)

The results lie within plus or minus 131,067, so the 18-bit outputs need no
saturation. The table (``im2c_sine_rom``, generated from the reference model
by ``scripts/gen_sine_rom.py``) and one 19 x 16 multiplier are shared by the
sine and the cosine: the sine is looked up in cycle t+1 and the cosine in t+2,
the multiplier's first stage (two 19 x 8 products) takes the sine in t+3 and
the cosine in t+4, and its second stage sums and rounds in t+4 and t+5.
``mix_q`` is loaded at the end of t+4 and ``mix_i`` at the end of t+5.

Polyphase decimator
-------------------

The filter has 32 real taps, h[j] = h[31 - j] = ``POLY_COEF[j]`` for j = 0 to
15 (``cfg_coef[16j+15:16j]``, signed 1.15), applied to I and Q alike. Inputs
are counted from 0 after reset. After each odd-numbered input n:

   dec = sat18(floor((sum over k = 0 to 31 of h[k] mix[n - k] + 2\ :sup:`14`) / 2\ :sup:`15`))

where inputs before reset count as 0. The sum is exact (39 bits). Even inputs
produce no output, so outputs come every second input.

An even input waits in a holding register. An odd input shifts itself into the
odd branch and the waiting sample into the even branch (16 complex registers
each), so the history changes only once per output, and at least 8 cycles
apart. With O[j] = mix[n - 2j] and E[j] = mix[n - 1 - 2j], the symmetric pair
of coefficient k is O[k/2] + E[15 - k/2] for even k and E[(k-1)/2] +
O[15 - (k-1)/2] for odd k, pre-added to 19 bits.

Four multipliers (19 x 16, two stages) are shared over the 8-cycle output
slot. In slot cycle c = 0 to 7 (cycles t+1 to t+8) multiplier m takes
coefficient 4m + floor(c/2) for I when c is even and for Q when c is odd. The
four products are summed, and each sum is added to the component's
accumulator, whose first sum is added to the rounding constant
2\ :sup:`14`. The output stage saturates the accumulator, shifted right by
15, to 18 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle for slot cycle c
   * - pair select and pre-add, coefficient select
     - t+1+c
   * - multiplier first stage (19 x 8 products)
     - t+2+c
   * - product
     - t+3+c
   * - sum of four products
     - t+4+c
   * - accumulate
     - t+5+c
   * - saturate, ``dec_valid`` in t+14
     - t+13

Farrow interpolator
-------------------

The unit keeps the last 6 decimated samples, d[n] being the newest. The
delay input ``tll_delay`` is unsigned 2.16: the pointer offset p =
``tll_delay[17:16]`` and mu = ``tll_delay[15:0]`` / 2\ :sup:`16`. An offset of
3 lies outside the range and acts as 2. Each input n gives one output, the
cubic Lagrange interpolation through y0 = d[n - p], y1 = d[n - p - 1],
y2 = d[n - p - 2] and y3 = d[n - p - 3] at the position mu between y1 (mu = 0)
and y2 (mu towards 1), which is d at time n - 1 - p - mu. A delay of 0 gives
d[n - 1], so the unit delays by 1 + p + mu samples, 1 to 4 samples.

The coefficients are scaled by 6 so that they are integers:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Value
     - Width
   * - C3
     - -y0 + 3 y1 - 3 y2 + y3
     - 22 bits
   * - C2
     - 3 y0 - 6 y1 + 3 y2
     - 22 bits
   * - C1
     - -2 y0 - 3 y1 + 6 y2 - y3
     - 22 bits
   * - C0
     - 6 y1
     - 22 bits

With u = ``tll_delay[15:0]`` as an integer, the Horner steps are

   h3 = C3,
   h2 = floor((h3 u + 2\ :sup:`15`) / 2\ :sup:`16`) + C2,
   h1 = floor((h2 u + 2\ :sup:`15`) / 2\ :sup:`16`) + C1,
   h0 = floor((h1 u + 2\ :sup:`15`) / 2\ :sup:`16`) + C0,
   x = sat16(floor((h0 43691 + 2\ :sup:`19`) / 2\ :sup:`20`))

where each h lies within plus or minus 2\ :sup:`21` and fits 22 bits. The
last step divides by 24: by 6 for the scaled coefficients and by 4 to take
the 18-bit integer input to the 1.15 output, so one LSB of ``x`` is 4 LSBs of
``dec``. 43691 / 2\ :sup:`20` is 1/24 within 8 parts per million.

One 22 x 16 multiplier, in two stages, does all eight multiplications of an
output. Its first stage forms two 22 x 8 products and its second adds them,
the addend (C2, C1, C0 or 0) shifted up by 16 and the rounding constant, so a
Horner step takes 2 cycles and the I and Q steps interleave. With
``dec_valid`` in cycle t the history shifts and the delay is registered at the
end of t, the four points are selected in t+1, the coefficients are formed in
t+2, the multiplier takes I and Q alternately in t+3 to t+10, and the outputs
are saturated in t+12.

Capture buffer
--------------

The buffer holds 2,048 pairs in eight 256 x 64 banks. Pair p is in bank
p mod 8 at row p div 8, as ``{pair_ref_i, pair_ref_q, pair_res_i,
pair_res_q}`` (bits 63:48, 47:32, 31:16 and 15:0).

``capture_start`` while ``capture_busy`` is low sets ``capture_busy``,
clears ``capture_done`` and the pair pointer. Every ``pair_valid`` in a later
cycle while ``capture_busy`` is high is written at the pointer, in the cycle
after the strobe, and steps the pointer. At the end of the cycle in which the
2,048th pair is written ``capture_busy`` falls and ``capture_done`` rises, and
``capture_done`` stays high until the next start. A start while
``capture_busy`` is high is ignored, and the running capture goes on.

A read request (``cap_req`` with ``cap_index`` and ``cap_word``) is held and
issued in the first cycle after the request in which no capture write uses
its bank. A capture write always takes its cycle, and because pairs are at
least 8 cycles apart a read waits at most one cycle. The word is registered
in the cycle after the access and ``cap_ack`` pulses with it: ``cap_word`` = 0
returns the reference (``cap_rdata[31:16]`` I, ``[15:0]`` Q) and 1 the
residual. The access handshake sends one request at a time, and a new
``cap_req`` before ``cap_ack`` replaces the held one. A read of a pair that the
running capture has not yet written returns the bank's present contents.

Ports
-----

Every unit also has ``clk`` (``clk_core``) and ``rst`` (synchronous, active
high). Signed values are marked s.

.. list-table:: ``im2c_coarse_delay``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tx_i``, ``tx_q``
     - in
     - 16 s
     - TX reference from the port, 1.15
   * - ``tx_valid``
     - in
     - 1
     - TX strobe from the port
   * - ``cfg_coarse_delay``
     - in
     - 11
     - ``COARSE_DELAY``
   * - ``ref_i``, ``ref_q``
     - out
     - 16 s
     - delayed reference, 1.15
   * - ``ref_valid``
     - out
     - 1
     - delayed reference strobe
   * - ``tx_overrun``
     - out
     - 1
     - one pulse per dropped strobe

.. list-table:: ``im2c_envelope``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ref_i``, ``ref_q``, ``ref_valid``
     - in
     - 16 s, 16 s, 1
     - delayed reference
   * - ``cfg_env_shift``
     - in
     - 5
     - ``ENV_SHIFT``
   * - ``env``, ``env_valid``
     - out
     - 18, 1
     - squared envelope, unsigned integer

.. list-table:: ``im2c_nco_mixer``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``env``, ``env_valid``
     - in
     - 18, 1
     - squared envelope
   * - ``cfg_nco_freq``
     - in
     - 24
     - ``NCO_FREQ``
   * - ``mix_i``, ``mix_q``, ``mix_valid``
     - out
     - 18 s, 18 s, 1
     - shifted envelope, integer

.. list-table:: ``im2c_polyphase_decim``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mix_i``, ``mix_q``, ``mix_valid``
     - in
     - 18 s, 18 s, 1
     - shifted envelope
   * - ``cfg_coef``
     - in
     - 256
     - ``POLY_COEF[j]`` at bits 16j+15 to 16j
   * - ``dec_i``, ``dec_q``, ``dec_valid``
     - out
     - 18 s, 18 s, 1
     - decimated reference, integer

.. list-table:: ``im2c_farrow``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_i``, ``dec_q``, ``dec_valid``
     - in
     - 18 s, 18 s, 1
     - decimated reference
   * - ``tll_delay``
     - in
     - 18
     - fractional delay, unsigned 2.16 samples
   * - ``x_i``, ``x_q``, ``x_valid``
     - out
     - 16 s, 16 s, 1
     - aligned reference, 1.15

.. list-table:: ``im2c_capture``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pair_ref_i``, ``pair_ref_q``, ``pair_res_i``, ``pair_res_q``
     - in
     - 16 each
     - aligned reference and residual
   * - ``pair_valid``
     - in
     - 1
     - pair strobe, at most one every 8 cycles
   * - ``capture_start``
     - in
     - 1
     - start pulse
   * - ``capture_done``, ``capture_busy``
     - out
     - 1 each
     - capture state, levels
   * - ``cap_req``, ``cap_index``, ``cap_word``
     - in
     - 1, 11, 1
     - read request, pair index, word
   * - ``cap_ack``, ``cap_rdata``
     - out
     - 1, 32
     - read acknowledge and data
