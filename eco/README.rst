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
``hold_sequence``. Synthesis splits the 54-bit snapshot bank over five gates
of the same enable, so the new bit also moves ``hold_tx_count[15]`` from
that gate to its neighbour. Both gates open on ``send_ready``, so the ECO
can leave ``hold_tx_count[15]`` on its released gate. No gate is added or
removed, so no ECO gate is needed.

The counters' clear is written as a synchronous clear on purpose. Written as
a load that takes priority over the count, it gave both counters a shared
enable, and synthesis put them behind four new gates (543 in all).
