Run fast31-01: release 3.1's first layout, and the last repair's port paths
============================================================================

``make fast31`` (8 threads) into ``build/fast31``: release 3.0's sources with
the handshake reset patch, synthesized at the grade's flow constraints and
laid out with release 3.0's flow and settings. Release 3.0 (``fast-02``,
rebuilt byte for byte on this machine, DEF sha256 37cd049e…) is the
comparison.

.. list-table:: func_A at SS in the flow's extraction (ps)
   :header-rows: 1

   * - Stage
     - ``fast-02`` (3.0)
     - ``fast31-01``
     - ``fast31-03``
   * - placement
     - -69.5
     - -54.6
     - -54.6
   * - after the tree
     - +5.9
     - +9.2
     - +9.2
   * - routed
     - +14.5
     - +13.5
     - +13.5
   * - after the last repair (shift hold)
     - +0.3
     - -15.0
     - +12.4

The routed layout met every mode. The last repair, which repairs hold in the
shift constraints on the routed database, added 688 hold buffers and left
func_A at -15.0 ps, with eight scan inputs below zero, each into the first
flop of its chain::

  scan_in[5]  -> u_polyphase_decim.partial_low[3][16] SI   -15.0
  scan_in[12] -> u_status_cdc.rx_count[7] SI               -14.3
  scan_in[9]  -> u_config_cdc.shadow[110] SI               -11.5
  scan_in[13] -> u_nlms.tap_rdata[3] SI                    -10.0

On ``scan_in[5]`` the repair added one BUFx2 (30.6 ps at SS) behind the
route stage's four, although that path held +19.4 ps of shift hold at FF
before it (margin 10 ps) and +36.6 ps after it. Why the repair chose the
path was not found. The cause of the loss is that the repair guards setup
in the shift constraints only, where the scan inputs are timed against
``scan_clk``'s 10 ns, while func_A times the same port paths at 678.1 ps.
In release 3.0 the same repair had left +0.3 ps on ``scan_in[9]``.

The core's port paths (``tx``, ``rx_in``, ``rx_out`` and the scan ports of
the 15 core chains) had their hold repaired before routing, in the flow's
constraints, with func_A's setup in view. The flow setting
``shift_hold_ports`` (``flow/fast31.tcl``) takes those paths out of the last
repair's hold in its own session; the stage's timing reports and the
sign-off still check them in shift.

Run ``fast31-02`` took every port out. Its stages up to routing came out as
in ``fast31-01``, and after the last repair func_A read +12.3 ps at SS and
shift hold +11.0 ps at FF, with 645 hold buffers. The sign-off's timing
checks on it (``signoff run --only`` the timing group) passed with +18.1 ps
of setup, but shift hold at FF fell to +6.0 ps on ``apb_pwdata[16]``: in
shift the APB ports count from ``scan_clk``, which the flow's constraints do
not time, and their paths have no func_A conflict, since func_A times them
on ``pclk``. Run ``fast31-03`` therefore leaves the APB ports and the APB
chain's scan ports in the repair. After the last repair it reads +12.4 ps in
func_A at SS and +14.5 ps of hold at FF in every mode, with 662 hold
buffers. Its DEF has sha256 f880b14e….
