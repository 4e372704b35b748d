Interface
=========

The block has one level, ``im2c``. All data ports are timed to ``clk_core``, the
output of the clock switch, in both rate modes. APB4 is timed to ``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``tx_i``, ``tx_q``
     - in
     - 16 each
     - clk_core
     - west
     - TX baseband reference from the TX DFE, two's complement, 1.15
   * - ``tx_valid``
     - in
     - 1
     - clk_core
     - west
     - TX sample strobe, at most one every 4 cycles
   * - ``rx_in_i``, ``rx_in_q``
     - in
     - 16 each
     - clk_core
     - west
     - RX decimator output, two's complement, 1.15
   * - ``rx_in_valid``
     - in
     - 1
     - clk_core
     - west
     - RX sample strobe, at most one every 8 cycles
   * - ``rx_out_i``, ``rx_out_q``
     - out
     - 16 each
     - clk_core
     - east
     - residual to the channel filter, two's complement, 1.15, registered;
       held between strobes and not cleared by a reset, except that a
       sample in flight when ``core_rst_n`` asserts, or when both resets
       stop ``clk_core``, may still load them while ``rx_out_valid`` is low
   * - ``rx_out_valid``
     - out
     - 1
     - clk_core
     - east
     - residual strobe, registered at the second edge after the edge that
       samples ``rx_in_valid``, so it is high 3 cycles after it at the pins
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - north
     - byte strobes; a write with any strobe low ends with PSLVERR and changes nothing
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - north
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data, registered
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - north
     - registered
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - resets the clk_core domain, active low
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - resets the APB registers, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in each mode
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - north
     - scan chains, 400 ps in and out in every mode; chains 0 to 14 hold
       the clk_core flops and chain 15 the APB registers, so ``scan_in[15]``
       and ``scan_out[15]`` are timed on the APB clock; ``scan_out`` is
       driven low in the RTL and joined to the chains after placement
   * - ``clk_a``, ``clk_b``
     - in
     - 1 each
     -
     - south
     - 1228.8 MHz and 983.04 MHz sources of the clock switch
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 100 MHz APB clock
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 100 MHz scan shift clock

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. An access to an address not listed ends with PSLVERR. The
columns are the byte offset, the name, the access type and the reset value.

Registers marked *shadowed* are copied into the clk_core domain only when
firmware writes ``CONFIG_UPDATE``. Until then the core runs on the previous
copy, so firmware can change several fields and commit them together.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x494D_3243
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW, shadowed
     - 0x0000_0000
     - [0] ``CANCEL_EN`` subtract the estimate (0 passes ``rx_in`` through);
       [1] ``ADAPT_EN`` taps adapt; [2] ``TLL_HOLD`` freeze the timing loop;
       [3] ``SIDE_HOLD`` only the main tap adapts
   * - 0x0008
     - ``CONFIG_UPDATE``
     - WO
     - 0
     - [0] write 1 to copy every shadowed register into the core
   * - 0x000C
     - ``CLK_SEL``
     - RW
     - 0
     - [0] 0 selects ``clk_a`` (func_A), 1 selects ``clk_b`` (func_B)
   * - 0x0010
     - ``CLK_STATUS``
     - RO
     - 0
     - [0] branch A active; [1] branch B active
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - [0] ``CAPTURE_DONE``; [1] ``CAPTURE_BUSY``; [2] ``CORE_RESET``, the
       core or the pclk end of its handshake is in reset; [3] ``ABANDONED``,
       a core access, ``OVERRUN`` clear, ``CONFIG_UPDATE`` or
       ``CAPTURE_START`` has timed out and its answer has not yet arrived
   * - 0x0018
     - ``OVERRUN``
     - RO, W1C core
     - 0
     - [15:0] dropped ``tx_valid`` strobes; [31:16] dropped ``rx_in_valid``
       strobes; each saturates at 0xFFFF and clears on a core reset. A write
       with bit 0 set clears the TX count, and with bit 16 set the RX count
       (release 1.1 on)
   * - 0x001C
     - ``CAPTURE_START``
     - WO
     - 0
     - [0] write 1 to capture the next 2,048 pairs
   * - 0x0020
     - ``COARSE_DELAY``
     - RW, shadowed
     - 0
     - [10:0] reference delay in TX samples, 0 to 2047
   * - 0x0024
     - ``ENV_SHIFT``
     - RW, shadowed
     - 0
     - [4:0] right shift of the squared envelope, 0 to 17; larger values
       read back as written and act as 17
   * - 0x0028
     - ``NCO_FREQ``
     - RW, shadowed
     - 0
     - [23:0] phase step per reference sample, two's complement, in units of
       2^-24 of a cycle
   * - 0x002C
     - ``MU``
     - RW, shadowed
     - 0
     - [15:0] NLMS step, unsigned 0.16; a write above 0x8000 (0.5) stores
       0x8000
   * - 0x0030
     - ``EPS``
     - RW, shadowed
     - 0x0000_0100
     - [23:0] regularization added to the regressor power, in the power's
       units
   * - 0x0034
     - ``TLL_GAIN``
     - RW, shadowed
     - 0x0000_1408
     - [4:0] ``KP_SHIFT``, proportional gain 2^-KP_SHIFT; [12:8]
       ``KI_SHIFT``, integral gain 2^-KI_SHIFT
   * - 0x0038
     - ``MAIN_TAP``
     - RW, shadowed
     - K/2
     - [3:0] index c of the main tap, 1 to K-2
   * - 0x003C
     - ``DELAY_INIT``
     - RW, shadowed
     - 0x0001_8000
     - [17:0] fractional delay of the Farrow, unsigned 2.16 samples (pointer
       offset and mu), loaded into the timing loop at each ``CONFIG_UPDATE``
       while ``TLL_HOLD`` is set
   * - 0x0040
     - ``TLL_STATUS``
     - RO
     - 0
     - [17:0] present fractional delay, unsigned 2.16 samples
   * - 0x0080 to 0x00BC
     - ``POLY_COEF[0..15]``
     - RW, shadowed
     - 0
     - [15:0] coefficient h[j] = h[31-j] of the 32-tap decimation filter,
       two's complement 1.15
   * - 0x0100 to 0x017C
     - ``TAP[0..15]``
     - RW, core
     - 0
     - tap k at 0x100 + 8k: real weight; at 0x104 + 8k: imaginary weight;
       [19:0] two's complement 2.18, sign-extended on read. Taps at and
       above K end with PSLVERR.
   * - 0x4000 to 0x7FFC
     - ``CAPTURE[0..2047]``
     - RO, core
     - undefined
     - pair p at 0x4000 + 8p: reference [31:16] I, [15:0] Q; at
       0x4004 + 8p: residual [31:16] I, [15:0] Q

Registers of type *core* live in the clk_core domain and are reached through
the access handshake. ``PREADY`` stays low until the core answers. A write of
1 to ``CONFIG_UPDATE`` or ``CAPTURE_START`` also holds ``PREADY`` low until
the core has taken it, with the same 64-cycle time-out. Writing 0 to either
ends OKAY and does nothing. Writes to ``ID``, ``CLK_STATUS``, ``STATUS`` and
``TLL_STATUS`` end OKAY and are ignored, and so do writes to ``OVERRUN`` in
release 1.0. A write to the capture window ends with PSLVERR. A request that
ends with PSLVERR at once does so after at most two wait states.

``STATUS.CORE_RESET`` is the core reset carried into pclk, ORed with the APB
reset. The pclk copy of ``OVERRUN``, ``STATUS.CAPTURE_DONE``,
``STATUS.CAPTURE_BUSY`` and ``TLL_STATUS`` is renewed while ``clk_core``
runs, so that a read returns a value that the core held within the last 8
pclk cycles, and it is cleared by either reset. Once ``CAPTURE_START`` is
accepted, ``STATUS`` reads ``CAPTURE_BUSY`` = 1 and ``CAPTURE_DONE`` = 0 at
once.

Overrun clear
-------------

From release 1.1 on, firmware clears each overrun count by a write to
``OVERRUN``, typically at the start of a measurement window. Bit 0 clears the
TX count and bit 16 the RX count, and a write with both bits set clears both
in the same ``clk_core`` edge. Other bits are ignored. A write with neither
bit set ends OKAY at once and does nothing, whatever the state of the core.

The clear is a core request through the access handshake, under the rules of
``CONFIG_UPDATE``. ``PREADY`` stays low until the core has taken the clear and
the pclk copy of ``OVERRUN`` has been renewed from a status snapshot taken
after it, and the write then ends OKAY. The 64-cycle time-out and the rules
of a core access apply: the write ends with PSLVERR and clears nothing while
``STATUS.CORE_RESET`` is set, while no clock switch branch is active, while
``STATUS.ABANDONED`` is set by an abandoned core access, or when a write
strobe is low.

The clear lands at one ``clk_core`` edge. A dropped strobe counted at that
edge is counted after the clear, so its count reads 1. A drop counted at an
earlier edge is cleared, and one at a later edge counts as usual. A dropped
``tx_valid`` is counted at the second ``clk_core`` edge after the edge that
registers it, and a dropped ``rx_in_valid`` at the first edge after the edge
that registers it. The count that is not cleared keeps counting through the
clear. A saturated count of 0xFFFF clears like any other and counts again
from 0.

A read of ``OVERRUN`` that starts after the clearing write has completed
never returns a count from before the clear. It returns the drops counted at
or after the landing edge, up to the last snapshot, saturating at 0xFFFF.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - capture write and an APB read of a capture bank in one cycle
     - the write takes the bank; the read is served in the next cycle of the
       frame in which no capture write uses that bank, so it waits at most
       one cycle
   * - APB read of a pair that the running capture has not yet written
     - returns the bank's present contents, the previous capture's or
       undefined after power-on
   * - tap write while ``ADAPT_EN`` is set in the core's shadow
     - ends with PSLVERR and writes nothing
   * - tap write with adaptation frozen
     - the write lands in the working weight when the request arrives; the
       estimate uses it from the next weight copy at E7
   * - tap read while the taps adapt
     - returns the working weight as it stood in one clk_core cycle, which
       may be between the real and imaginary update of one frame
   * - ``CONFIG_UPDATE`` during a running RX frame
     - the shadows load at the first E7 edge after the synchronized toggle
       arrives, so a frame never sees two configurations
   * - ``CONFIG_UPDATE`` or ``CAPTURE_START`` while ``STATUS.CORE_RESET`` is
       set, or while no clock switch branch is active
     - ends with PSLVERR and has no effect
   * - ``CAPTURE_START`` while a capture runs
     - ends with PSLVERR; the running capture goes on
   * - core access while the core is in reset, or while no switch branch is
       active
     - ends with PSLVERR at once
   * - core access in flight when either reset asserts
     - ends with PSLVERR; an abandoned write may or may not take effect
   * - core access without an answer after 64 pclk cycles
     - ends with PSLVERR, and ``STATUS.ABANDONED`` is set until the late
       answer has arrived and been dropped, or a reset clears both ends of
       the handshake; an abandoned write may still take effect. After an
       abandoned core access or ``OVERRUN`` clear, core accesses and
       ``OVERRUN`` clears end with PSLVERR at once; after an abandoned
       ``CONFIG_UPDATE``, ``CONFIG_UPDATE`` and writes to shadowed registers
       do; after an abandoned ``CAPTURE_START``, ``CAPTURE_START`` does.
       Other requests go to the core as usual
   * - ``CLK_SEL`` written while an access is in flight
     - the write completes; the access completes or times out as above
   * - ``OVERRUN`` clear meeting a dropped strobe of the cleared stream in
       the same ``clk_core`` edge
     - the strobe counts after the clear, so the count reads 1 (or more with
       later drops); a drop counted one edge earlier is cleared, one edge
       later counts
   * - ``OVERRUN`` clear of one count while the other stream drops strobes
     - the other count is not changed by the clear and counts every drop
   * - ``OVERRUN`` clear of a count saturated at 0xFFFF
     - the count reads 0, or the drops counted from the landing edge on
   * - ``OVERRUN`` read that starts in the first ``pclk`` cycle after the
       clearing write's ``PREADY``
     - returns only drops counted at or after the landing edge, never the
       count from before the clear
   * - ``OVERRUN`` write with neither bit 0 nor bit 16 set
     - ends OKAY at once, also while ``STATUS.CORE_RESET`` is set or no
       switch branch is active, and changes nothing
   * - ``OVERRUN`` clear while ``STATUS.CORE_RESET`` is set, while no switch
       branch is active, or while ``STATUS.ABANDONED`` is set
     - ends with PSLVERR at once and clears nothing
   * - ``OVERRUN`` clear with any write strobe low
     - ends with PSLVERR at once and clears nothing
   * - ``OVERRUN`` clear in flight when ``core_rst_n`` asserts
     - ends with PSLVERR; both counts are cleared by the reset, and
       ``OVERRUN`` reads 0 once ``STATUS.CORE_RESET`` reads 0 until the next
       drop
   * - ``OVERRUN`` clear in flight when ``presetn`` asserts
     - the transfer is ended by the reset of the APB, which resets the bus
       master with it, so no ``PREADY`` follows. The clear may or may not
       take effect. The core keeps counting, and once ``STATUS.CORE_RESET``
       reads 0 ``OVERRUN`` reads the kept counts with or without that clear
   * - ``OVERRUN`` clear started in the first ``pclk`` cycle after either
       reset is released
     - ends with PSLVERR and clears nothing while ``STATUS.CORE_RESET``
       still reads 1 when the access starts; otherwise a normal clear that
       ends OKAY
   * - ``OVERRUN`` clear without an answer after 64 ``pclk`` cycles (for
       example ``clk_b`` stops in func_B while the clear is in flight)
     - ends with PSLVERR as a timed-out core access, and ``STATUS.ABANDONED``
       is set until the late answer arrives or a reset clears the handshake.
       The request stays open, so the clear lands once ``clk_core`` runs
       again, once ``clk_b`` restarts (the switch leaves branch B for
       ``CLK_SEL`` = 0 only on edges of ``clk_b``), unless a reset comes
       first. Until it lands, ``OVERRUN``
       reads the counts without the clear
   * - ``OVERRUN`` clear that the core has taken when ``clk_core`` stops
       before a snapshot follows
     - ends with PSLVERR at the time-out although the counts are cleared;
       ``STATUS.ABANDONED`` is not set. Until ``clk_core`` runs again,
       ``OVERRUN`` may read a count from before the clear
   * - ``OVERRUN`` clear started while a clock switch is in progress
       (``CLK_SEL`` was written just before)
     - ends with PSLVERR at once if ``CLK_STATUS`` reads 0 when the access
       starts; otherwise the clear lands on whichever branch clocks the
       core, and the write ends OKAY, or with PSLVERR at the time-out if
       ``clk_core`` stays stopped for 64 ``pclk`` cycles. Which branch takes
       it is free. The counts are kept across the switch
   * - ``OVERRUN`` clear while a ``CONFIG_UPDATE`` or ``CAPTURE_START`` is
       abandoned, or while a capture runs
     - a normal clear; neither blocks it, and the clear changes neither
