IM2 canceller specification
===========================

The block removes the second-order intermodulation (IM2) product that the
transmitter leaks into one receive chain of an 8T8R FDD transceiver. The TX
baseband reference is delayed to match the TX-to-RX latency, squared to its
envelope, shifted by an NCO to the receive carrier's offset from the LO,
filtered to the receive band and decimated 2:1, aligned to a fraction of a
sample, and fed to a complex NLMS filter. The filter's estimate is subtracted
from the RX decimator's stream on its way to the channel filter. A capture
buffer records aligned reference and residual pairs, from which firmware can
compute a first set of taps.

The chip carries eight copies, one per receive chain. The block is one flat
hardened level, ``im2c``, so that one clock tree behind the clock switch
reaches all 16 SRAMs and every flop within the insertion and skew budgets.

Ports, registers and the outcome of requests that meet are in the interface
document. The data path units are specified in the front end and canceller
documents.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate (cycles per sample)
     - Function
   * - ``im2c_coarse_delay``
     - 4
     - delays the TX reference by ``COARSE_DELAY`` samples in eight
       256x32 banks
   * - ``im2c_envelope``
     - 4
     - I squared plus Q squared, shifted and rounded to 18 bits
   * - ``im2c_nco_mixer``
     - 4
     - 24-bit phase accumulator, quarter-wave sine table, real-by-complex mix
   * - ``im2c_polyphase_decim``
     - in 4, out 8
     - 32-tap symmetric complex FIR, decimation by 2
   * - ``im2c_farrow``
     - 8
     - cubic Lagrange fractional delay
   * - ``im2c_timing_loop``
     - 8
     - steers the fractional delay from the residual
   * - ``im2c_nlms``
     - 8
     - K complex taps (``NLMS_TAPS``, 8), delayed NLMS update
   * - ``im2c_rx_path``
     - 8
     - subtracts the estimate from ``rx_in`` with saturation
   * - ``im2c_capture``
     - 8
     - records 2,048 reference and residual pairs in eight 256x64 banks

Formats at unit boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signed values are two's complement. A format m.f has m integer bits, the sign
included, and f fraction bits. Every narrowing rounds half up (adds half an
LSB of the result, then truncates) and saturates, unless a unit's section says
otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Format
   * - TX reference
     - port, coarse delay
     - complex, 1.15
   * - delayed reference
     - coarse delay, envelope
     - complex, 1.15
   * - envelope
     - envelope, NCO mixer
     - unsigned 18 bits, integer
   * - shifted envelope
     - NCO mixer, decimator
     - complex, 18 bits integer
   * - decimated reference
     - decimator, Farrow
     - complex, 18 bits integer
   * - aligned reference x
     - Farrow, NLMS and capture
     - complex, 1.15
   * - RX sample
     - port, RX path
     - complex, 1.15
   * - estimate y
     - NLMS, RX path
     - complex, 1.15
   * - residual e
     - RX path, NLMS, timing loop and capture
     - complex, 1.15
   * - tap weight w
     - NLMS
     - complex, 2.18 (20 bits)
   * - fractional delay
     - timing loop, Farrow
     - unsigned 2.16 samples: pointer offset 0 to 2 and mu

The reference model (``model/``) is bit-exact to these formats and to the
cycle-level schedule below. It is the reference for every data check in the
testbench.

RX frame
~~~~~~~~

The tap engine runs on an 8-cycle frame. Its edge E0 is the edge that registers
``rx_in`` sample n. A multiplier load at edge Ex registers the multiplier's
first stage and its product one or two edges later. The aligned reference is
held in a one-sample register and shifts into the regressor at E7, so the
frame does not depend on the phase of ``tx_valid``. The regressor holds K+1
samples: positions 0 to K-1 form the estimate for sample n+1 and positions 1
to K the update for sample n, in the same frame. Each tap keeps a copy of its
two weights, loaded at E7, that the estimate reads. The update writes the
working weights.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E7 of frame n-1
     - regressor shifts in x[n+1] (zero if no new reference arrived in the
       frame); each tap copies its weights
   * - E0
     - ``rx_in[n]`` registered at the west edge
   * - E0 to E3
     - estimate loads for y[n+1]: wI xI, wQ xQ, wI xQ, wQ xI, from the copy
   * - E1
     - e[n] = sat(rx[n] - y[n]) registered beside the tap engine
   * - E2
     - ``rx_out[n]`` registered at the east edge
   * - E2 to E3
     - step multiply; scaled error e_s[n] ready after E3
   * - E4 to E7
     - update loads for e_s[n] times conj(x)
   * - E8
     - estimate y[n+1] registered for the next frame
   * - E7 to E10
     - real, then imaginary working weights written, each by a 20-bit
       saturating accumulate in one cycle

The weight copy taken at E7 of frame n-1 holds every update up to e[n-2], so
the canceller is a delayed LMS with two samples of delay. RX in to RX out is
2 cycles (budget 4), and error to the last tap update is at most 9 cycles
(budget 16).

A ``rx_in_valid`` strobe less than 8 cycles after the previous accepted one,
or a ``tx_valid`` strobe less than 4 cycles after the previous accepted one,
is an overrun: the sample is dropped and counted in ``OVERRUN``. A frame in
which no new aligned reference sample arrived shifts zero into the regressor,
and adaptation, the timing loop and capture pause for that frame.

Throughput is one reference sample per 4 cycles and one RX sample per 8
cycles, in either mode and for any K, with no back-pressure.

K is 8. The plan allowed 8 to 16 taps, to be set after the first synthesis so
that the block comes nearest 50,000 instances plus the 16 SRAMs. The first
synthesis at K = 12 gave 61,856 cells with the SRAMs, and each tap costs about
2,080 cells, so K = 8 (about 53,500) is the nearest that the range allows.
The model and the RTL take K as a parameter from 8 to 16.

Timing loop sequence
~~~~~~~~~~~~~~~~~~~~

Once all K taps have converged, the residual is uncorrelated with every
regressor position, so the slope detector has zero mean at any fractional
delay and the loop cannot find the true delay. The loop is therefore run in
two phases that firmware alternates:

#. Acquire: ``SIDE_HOLD`` = 1, ``TLL_HOLD`` = 0. Only the main tap adapts.
   The side taps are held, so the residual keeps the slope of a misaligned
   reference and the detector steers mu to the true delay.
#. Track: ``SIDE_HOLD`` = 0, ``TLL_HOLD`` = 1. All taps adapt with mu frozen.

Firmware repeats acquire for a short time at an interval set by the expected
drift. The first acquire starts from taps seeded from the capture buffer or
from zero.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk_a``
     - 813.8 ps (1228.8 MHz); 678.1 ps (1474.56 MHz) in release 3.0
     - port
     - clock switch, branch A
   * - ``clk_b``
     - 1017.25 ps (983.04 MHz)
     - port
     - clock switch, branch B
   * - ``clk_core``
     - that of the selected branch
     - output of ``im2c_clk_mux``
     - every data path register and SRAM
   * - ``pclk``
     - 10 ns
     - port
     - APB registers, the pclk ends of the crossings
   * - ``scan_clk``
     - 10 ns
     - port
     - every scan flop in shift

The three modes are ``func_A`` (``clk_core`` from ``clk_a``), ``func_B``
(``clk_core`` from ``clk_b``) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1, both trees on ``scan_clk``). ``clk_a`` and ``clk_b`` are
asynchronous to each other and to ``pclk``.

Clock switch
~~~~~~~~~~~~

``im2c_clk_mux`` has one branch per source. Each branch is a clock gate
enabled by a two-flop synchronizer in its own clock domain, whose input is the
request for that branch and the other branch's enable, synchronized back
(the interlock). The gated clocks are ORed, and a test multiplexer selects
``scan_clk`` when ``test_mode`` is high. ``pclk`` has its own test
multiplexer. A branch turns off on a falling edge of its own clock and the
other turns on only after that has been seen, so every ``clk_core`` phase is a
whole phase of one source. No phase is shorter than the shorter source phase
(407 ps for ``clk_a`` at the 1 ps resolution of the netlist simulation, since
half of 813.8 ps is 406.9 ps).

Each branch synchronizes the request (``CLK_SEL``) and the other branch's
enable with separate two-flop synchronizers, and an enable flop with
asynchronous reset drives its clock gate, whose test enable is tied low. The
request is ``CLK_SEL`` (pclk). ``CLK_STATUS`` reports the enables,
synchronized to ``pclk``. A switch takes 3 edges of the old clock to turn off
and then 3 edges of the new one to turn on. Writes of ``CLK_SEL`` must
therefore be further apart than one switch. A branch whose clock stops while
it is active cannot turn off, because its gate needs its own clock, so
``clk_core`` stays stopped until that clock runs again. Asserting both resets
does not recover it if the clock stopped high, and ``CLK_STATUS`` then shows
branch A alone while ``clk_core`` is stopped. A request for a branch whose clock is not
running turns the old branch off and leaves ``clk_core`` stopped until
``CLK_SEL`` is written back, and the data path's output
is valid again within 64 ``clk_core`` cycles of the switch. Firmware
reprograms ``NCO_FREQ`` with ``CLK_SEL`` (the frequency word is normalized to
the reference rate) and commits it with ``CONFIG_UPDATE``.

In the reset of the switch (both resets asserted) both gates are off and
``clk_core`` stops. After release the selected branch starts. ``clk_a``,
``clk_b`` and ``pclk`` must run while both resets are asserted.

Resets
------

``core_rst_n`` resets the clk_core domain and ``presetn`` the APB registers.
Both are asserted asynchronously and released through ``im2c_reset_sync``, two
flops with asynchronous reset, in each clock domain that they reach. Data path
registers have synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Each synchronous reset is taken from the synchronizer's
output through two more plain flops of the receiving domain, so that it
asserts and releases on clock edges and never reaches a running register
without meeting setup. ``rx_out_valid`` alone is also cleared directly by the
asynchronous core reset, so that it is low for the whole reset even while
``clk_core`` is stopped. In ``test_mode`` every synchronizer output is held
inactive.

Data registers whose contents a valid qualifies have no reset, and their value
is undefined until their first load. Data banks that need their reset value
(filter and Farrow histories, regressors, tap weights and their copies, the
estimate, the step unit, the NCO phase, the shadows, the timing loop's
integrator and delay, the delay line's write pointer and the overrun counts)
are cleared by a copy of the core reset taken from the first of the two plain
flops by a third one, which has no asynchronous set. It equals the core reset
except at the first edge after the clock switch starts.

After ``core_rst_n`` alone is released, ``tx_valid`` and ``rx_in_valid`` are
taken from the fifth ``clk_core`` edge on (the sixth when the release meets an
edge). Earlier strobes are ignored and not counted.

The clock switch and ``CLK_SEL`` are reset only while both resets are
asserted, which is the power-on case. Both ``clk_a`` and ``clk_b`` must run
while both resets are asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``core_rst_n`` alone
     - data path state, weights, overrun counts, capture state, the clk_core
       and pclk ends of every handshake (toggles, requests, acknowledges)
     - shadows are cleared to their reset values and stay so until the next
       ``CONFIG_UPDATE``; APB registers, ``CLK_SEL`` and the running clock
   * - ``presetn`` alone
     - APB registers, the pclk and clk_core ends of every handshake
     - the shadows, so the core runs on as configured; ``CLK_SEL`` and the
       running clock
   * - both
     - all of the above, ``CLK_SEL`` and the clock switch (``clk_core``
       stops)
     -

A core access in flight when either reset asserts ends with PSLVERR. While
the core, or the pclk end of its handshake, is in reset, ``STATUS.CORE_RESET``
reads 1 and every core access, ``CONFIG_UPDATE`` and ``CAPTURE_START`` ends
with PSLVERR.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least 8 ``pclk`` cycles (80 ns). The longest
chain that a reset must clear runs into the pclk domain: two synchronizer
flops and two plain flops, then the handshake register, which is five pclk
edges. Two cycles are added for the asynchronous assertion between edges, and
one for margin. In clk_core the same chain is five edges of at most 1017 ps,
well inside 80 ns. After both resets, the core's synchronous reset is still
held for at least four ``clk_core`` edges after the switch starts. The two
plain flops of the clk_core domain are set asynchronously while both resets
are asserted, because ``clk_core`` is stopped then and could not carry the
reset into them. Their release still takes the synchronizer's two edges and
their own two. The data banks' copy of the reset is not set asynchronously, so
it holds them for one edge fewer, from the second edge after the switch
starts.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - configuration, pclk to clk_core
     - shadow registers loaded in clk_core at E7 after a toggle, synchronized
       by two flops, marks a committed bundle; the bundle is held stable in
       pclk until the core acknowledges with a toggle back
   * - status, clk_core to pclk
     - a bundle captured in clk_core, qualified by a synchronized toggle
   * - tap and capture accesses
     - request and acknowledge toggles (``im2c_core_access``), each
       synchronized by two flops; address and data held stable while the
       request is open
   * - overrun clear, pclk to clk_core and back (from release 1.1)
     - the clear bits travel as a core request of the tap and capture
       access handshake; the core flips a clear sequence bit at the edge
       where the clear lands and sends it back in the status bundle, and the
       write completes only once a bundle carrying the expected bit has
       renewed the pclk copy of ``OVERRUN`` (Interface, section "Overrun
       clear")
   * - ``CLK_SEL`` to each branch, enables back
     - two-flop synchronizers in ``im2c_clk_mux``
   * - resets
     - ``im2c_reset_sync`` in each domain

The resolution time of a synchronizer is the receiving clock's period less
the first flop's clock-to-Q, the path from its output to the second flop's
D (the inverter that the kit's QN-only flops need, and the placed or routed
wire) and the second flop's setup, at SS with the late derate on the path.
The skew between the two flops' clocks and the setup uncertainty are
reported beside it and not counted in it. An MTBF is stated only with the
flop's resolution time constant and metastability window and the source of
both; the kit states neither, so none is given. The physical design
document lists each synchronizer's time at both grades.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size each
   * - coarse delay
     - ``fakeram7_256x32``
     - 8
     - 8.36 x 42 um
   * - capture buffer
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42 um

Each macro stands behind a wrapper (``im2c_sram_256x32``,
``im2c_sram_256x64``). A bank is enabled only in the cycle in which it is
read or written. The read data is valid in the cycle after the access and is
registered by the wrapper's user in that cycle. The kit's views are typical
only, so their timing carries a 10% derate, and the 218 ps clock-to-output
becomes 240 ps. Simulations use the project's own behavioural model with a
plain write, because the kit's model ORs each write into the old word.
