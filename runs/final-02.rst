final-02 and final-03: four taps fewer, and the APB scan chain
==============================================================

``NLMS_TAPS`` went from 12 to 8, and the flow rebuilt from synthesis. The
floorplan derived the new outline from the netlist (48,112 cells, 8,276
registers): a core of 206.71 x 147.69 um and a die of 211.03 x 152.01 um at
52.9%, against 214.87 x 153.36 um in ``final-01``.

Sign-off on final-01
--------------------

Before ``final-02`` ended, sign-off was run on the routed ``final-01``
(``--only constrained,slack,clocks,electrical,routing``). ``constrained``,
``clocks`` (tree skew 17.5 ps, port registers 5.5 ps from their mean, clock
slew 25.9 ps) and ``routing`` passed. Two checks failed:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 13 ports meet logic with no buffer or pad between:
         apb_penable, apb_psel, apb_pstrb[0], apb_pstrb[1], apb_pstrb[2] and 8 more
   FAIL  slack        67 of 69 items passed
         fail setup/func_A/SS: -0.007153 ns (at least 0), scan_in[15] to
         u_core_access.rdata[24]$_DFF_P_/SI; 1 of 19783 endpoints miss

The flow read the same path at +4.1 ps, so sign-off's extraction was about
11 ps harsher there.

final-02
--------

The first run at ``NLMS_TAPS`` = 8 met setup everywhere (+27.7 ps in
``func_A`` at SS) but missed hold in ``shift`` at FF:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk_core)
   Endpoint: u_core_access.rdata[27]$_DFF_P_ (clocked by scan_clk)
    126.7   clk_core at the reference register, input external delay 0
    173.5   data arrival time
    165.7   u_core_access.rdata[27]$_DFF_P_/CLK, behind the pclk test multiplexer
    180.3   data required time
     -6.9   slack (VIOLATED)

``scan_in[15]`` feeds chain 15, which holds the APB registers, but the
constraints timed every scan port against ``clk_core``. In the flow's
constraints that made it a crossing into the APB clock, with no hold check,
so the flow never padded it; in ``shift`` it is a real hold path of
``scan_clk``. The same mismatch gave the setup miss that sign-off found.

Fixes, all in ``final-03``:

- ``scan_in[15]`` and ``scan_out[15]`` count from the APB clock's mean arrival,
  the other scan ports from ``clk_core``'s, and scan stitching always gives
  the APB registers exactly the last chain (566 flops).
- Placement puts a buffer on every switching port (``buffer_ports``: 101
  inputs, 83 outputs).
- Setup repair keeps 10 ps in hand after the tree and on the global routes,
  and 12 ps on extracted wires, for the gap to sign-off's extraction.

.. list-table:: Worst slack, routed and extracted (ps)
   :header-rows: 1

   * - Mode, corner
     - final-02 setup
     - final-02 hold
     - final-03 setup
     - final-03 hold
   * - func_A, SS
     - +27.7
     - +34.0
     - +29.2
     - +34.0
   * - func_A, FF
     - +189.5
     - +11.9
     - +251.6
     - +12.9
   * - func_B, SS
     - +36.8
     - +34.0
     - +219.5
     - +34.0
   * - func_B, FF
     - +188.0
     - +11.9
     - +455.0
     - +12.9
   * - shift, SS
     - +412.2
     - +7.6
     - +412.1
     - +34.0
   * - shift, FF
     - +573.4
     - -6.9
     - +573.3
     - +6.0

TNS is 0 everywhere but the one hold miss of ``final-02``. In ``final-03``
the worst setup path is the timing loop's multiplier
(``u_timing_loop.operand_b[12]`` to ``partial_sum[22]``, +29.2 ps), and the
worst hold is the core-to-APB response crossing in ``shift`` at FF
(``u_core_access.response_data[6]`` to ``rdata[6]``, +6.0 ps). The flow
times those shift paths only through the ``scan_clk`` to ``clk_core``
relation of its own constraints, so they keep less margin than the others.
