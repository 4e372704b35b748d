ECO 1.1
=======

Release 1.1 is release 1.0 with two changes made on its routed database: a
firmware clear of the ``OVERRUN`` counts, and every signal port's buffer
placed beside its pin. The released ``rtl/``, ``tb/``, ``flow/`` and
``constraints/`` stay as they are, so the release 1.0 build is unchanged. The
RTL change is ``rtl.patch``, which make applies to a copy of ``rtl/``.

RTL
---

The clear is a third kind of core request in ``im2c_core_access``, beside tap
and capture accesses, so the handshake, its time-out and its reset rules are
those of release 1.0. A write to ``OVERRUN`` with bit 0 or bit 16 set starts
the request, and the two bits travel to the core in the request's write data
(``tap_wdata[0]`` and ``tap_wdata[16]``), so no request field is added. In
the core, ``clear_req`` is high for one cycle once the request has been
synchronized, and the edge that ends that cycle both clears the counters in
``im2c_status_cdc`` and toggles the answer. A drop counted in that edge
counts after the clear.

The core toggles a clear sequence bit in the landing edge and carries it in
the status snapshot. The pclk end toggles its expected bit when it accepts
the clear, and the write's answer waits until a snapshot with the expected
bit has been received. Snapshots cross one at a time, in the order taken, so
no snapshot from before the clear can arrive after that one. The pclk copy of
``OVERRUN`` therefore still takes every snapshot, as in release 1.0. Putting
the sequence test into the copy's load enable as well would change only what
a read returns after a clear has timed out and before it lands, and it would
put a crossing signal into that enable. Synthesis does not gate an enable
that carries a timing exception, so the copy's 32 bits would lose their
released clock gates, as a synthesis of that variant showed. Both handshake
resets clear both sequence bits.

New registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Load enable
     - Clock gate
   * - ``u_core_access.request_clear``
     - pclk
     - the request bank's (request started and not refused)
     - none, like the rest of its bank, which release 1.0 leaves ungated
   * - ``u_core_access.clear_req``
     - clk_core
     - none (every cycle, reset with the core handshake)
     - none, like ``tap_req`` and ``cap_req``
   * - ``u_status_cdc.clear_sequence``
     - clk_core
     - ``clear_req``
     - none: one bit, and no other register has this enable
   * - ``u_status_cdc.hold_clear_sequence``
     - clk_core
     - ``send_ready``, the snapshot bank's
     - joins the snapshot bank's gates
   * - ``u_status_cdc.expected_clear_sequence``
     - pclk
     - clear accepted
     - none: one bit, and no other register has this enable

Each new register is a plain flop in synthesis and takes the released scan
swap in the ECO stage.

Changed registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_apb_regs.state``, ``u_apb_regs.pready``
     - a write to ``OVERRUN`` with bit 0 or bit 16 set waits for the core
       like a core access
   * - ``u_core_access.request_toggle``, ``request_capture``,
       ``request_write``, ``request_address``, ``request_wdata``,
       ``wait_count``
     - their enable, the start of a core request, now includes the clear
   * - ``u_core_access.in_flight``, ``done``, ``error``, ``rdata``
     - a clear is answered only with a snapshot from after it, and returns
       0 as data
   * - ``u_core_access.tap_req``
     - no tap request for a clear
   * - ``u_core_access.serving``, ``ack_toggle``, ``response_error``
     - ``clear_req`` answers the request
   * - ``u_status_cdc.tx_count``, ``rx_count``
     - the clear is a synchronous clear beside ``data_rst``, and bit 0 loads
       the drop of the landing edge; still ungated, as released

The pclk copy of ``OVERRUN``, ``TLL_STATUS``, the capture flags, the core's
request fields and every other module are unchanged.

Clock gates
~~~~~~~~~~~

A synthesis of the patched copy with the released script reports 539 clock
gates for 6,110 bits, against 539 gates for 6,109 bits in release 1.0. The
one new gated bit is ``hold_clear_sequence``, which joins the gate of
``hold_sequence``. Synthesis splits the snapshot bank (53 bits in release
1.0, 54 with the new bit) over five gates of the same enable, so the new bit
also moves ``hold_rx_count[9]`` from that gate to its neighbour (the
synthesis netlists of both releases, read gate by gate). Both gates open on
``send_ready``, so the ECO leaves ``hold_rx_count[9]`` on its released gate.
No gate is added or removed, so no ECO gate is needed. For the same reason
the layout proof against the patched synthesis takes each clock gate as the
enable of its registers (``make eco-checks``); with each register's clock
net paired instead, it finds ``hold_rx_count[9]`` on another gate than the
patched synthesis.

The counters' clear is written as a synchronous clear on purpose. Written as
a load that takes priority over the count, it gave both counters a shared
enable, and synthesis put them behind four new gates (543 in all).

Testbench
---------

The release 1.1 testbench is ``tb.patch``, which make applies to a copy of
``tb/`` beside the RTL patch. It adds one run, ``+test=overrun_clear
+seed=6``, after the eleven runs of release 1.0 in the ECO's design
description. The bench takes twelve runs at most, so every case of the clear
is a part of this one run. The eleven released runs are unchanged and pass on
the patched RTL. The patched bench README describes each part in full.

.. list-table::
   :header-rows: 1

   * - Part
     - What it checks
     - Interface document, Where requests meet
   * - writes that clear nothing
     - neither bit set: OKAY at once, counts unchanged; each partial
       ``PSTRB``: PSLVERR at once, nothing cleared
     - write with neither bit set; clear with any write strobe low
   * - each clear alone and both
     - bit 0, bit 16, both and all 32 bits: the cleared counts read 0, the
       other is kept, later drops count from 0
     - Overrun clear section
   * - read at once
     - 48 clears at random phase in func_A and func_B, each followed by four
       reads from the first ``pclk`` cycle after ``PREADY``
     - read in the first ``pclk`` cycle after ``PREADY`` (review E1)
   * - mid-traffic
     - 12 clears with drops at the full rate through the write: each
       cleared count holds the drops from one landing edge inside the write,
       one edge for both counts, the other count every drop
     - clear meeting a drop in the same edge; clear of one count while the
       other drops
   * - saturation
     - both counts at 0xFFFF, the TX count cleared while RX stays
       saturated, then both cleared
     - clear of a saturated count
   * - capture and taps
     - a clear during a capture ends OKAY and the capture runs on; the taps
       are unchanged by every clear
     - clear while a capture runs
   * - reset during a clear
     - ``core_rst_n`` alone and ``presetn`` alone at 80 ns, at 12 points over
       the clear
     - clear in flight when ``core_rst_n`` or ``presetn`` asserts
   * - first cycle after a reset
     - a clear in the first ``pclk`` cycle after each reset alone and both
     - clear started in the first ``pclk`` cycle after a reset
   * - core in reset, no branch
     - PSLVERR at once during ``core_rst_n`` and with ``CLK_SEL`` = 1 and
       ``clk_b`` stopped, counts kept; writes without a clear bit OKAY
     - clear while ``STATUS.CORE_RESET`` is set or no branch is active
   * - time-out
     - ``clk_b`` stopped in func_B at 14 points over the clear: PSLVERR after
       64 cycles, ``STATUS.ABANDONED``, the counts without the clear until
       ``clk_b`` runs, then cleared; once across the switch back to A
     - clear without an answer after 64 cycles; clear taken before
       ``clk_core`` stops
   * - across a switch
     - a clear in the first ``pclk`` cycle after each of six ``CLK_SEL``
       writes, A to B and back
     - clear started while a clock switch is in progress

In the sign-off's bench check on this patch (12 of 12 runs pass), the new run
takes 3.6 to 5.7 s and all twelve 14.5 s. The landing edge is not seen at
the ports, so the rule that a drop in the landing edge reads 1 is checked
only through the two counts of a clear of both, which must agree on one
landing edge.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/eco_mutants/`` holds 19 edits of the lines that the RTL patch adds or
changes, in the form that ``scripts/edit_rtl.py`` applies: inverted and
swapped clear bits, a drop of the landing edge lost in either count, stuck
and unreset sequence bits on both ends, an answer that does not wait for a
snapshot from after the clear, a sequence check left out, a refused clear
that still moves the expected bit, a clear that is never answered, a clear
that also issues a tap request, neither-bit writes sent to the core, a
strobe check left out, and a count that loses its core reset or takes the
APB reset. ``make eco-mutants`` runs the bench of ``eco/design.json`` on the
patched copy, where every run must pass, and on each mutant, newest runs
first, until a run fails. It fails on a survivor and on any edit, build or
run that does not complete. All 19 were caught in the run of the final patches, each by
``overrun_clear``.
