cts-01 and cts-02: SRAM clock pins on the register tree
=======================================================

The clock tree stage takes the sixteen SRAM clock pins off ``clk_core``,
builds the tree and hangs each pin on a leaf of the register tree. Both runs
are on the RTL with the shortened tap and timing-loop paths
(``NLMS_TAPS`` = 12).

cts-01
------

The leaf for each SRAM was chosen among the leaves of the registers that had
shared its net before the tree, found by their ``CLK`` pin. The clock gates'
input pin is also named ``CLK``, so gates counted as registers, and the net
feeding a gate is one or more levels above the leaves. Capture bank 6 went on
``clknet_leaf_24``, which drives a clock gate and eleven leaf buffers:

.. code-block:: text

   Clock clk_core
      82.9         network latency u_capture.banks[6].u_sram.u_macro/clk
             240.5 network latency u_coarse_delay.banks[0].u_sram.u_macro/clk
             206.9 skew

Fix: the search takes registers alone and leaves out the clock gates.

cts-02
------

With true register leaves, each SRAM pin (25 fF) and its wire slowed its
leaf by about 40 ps, and with it the registers on that leaf. Five port
registers shared such leaves:

.. code-block:: text

   u_rx_path.input_i[8]          303.4  clknet_leaf_47   (capture banks 0 and 1)
   u_coarse_delay.input_valid    303.5  clknet_leaf_47
   u_rx_path.input_i[9]          304.2  clknet_leaf_148  (delay-line banks 2 and 3)
   u_rx_path.input_i[13]         308.0  clknet_leaf_104  (delay-line banks 0 and 1)
   other 99 port registers       252.9 to 269.0

Fix: each SRAM gets a leaf buffer of its own (BUFx4f, SLVT) beside its pin,
driven from the net that feeds the nearest register leaf, so it sits at the
depth of the leaves and loads no register leaf.

.. list-table:: Clock figures on the placed tree, func_A, SS, estimated wires (ps)
   :header-rows: 1

   * - Figure
     - cts-02
     - final-01 (own SRAM leaves)
     - limit
   * - insertion, late, max
     - 346.6
     - 313.2
     - 380
   * - skew of the late arrivals
     - 82.8
     - 38.6
     - 80
   * - SRAM pins
     - 292.4 to 346.6
     - 298.2 to 313.2
     -
   * - port registers from their mean
     - 44.2
     - 7.2
     - 30

The second column is the tree of run ``final-01``, built by the same script
on the RTL that came in after ``route-02``; the same measurement on its routed and
extracted database gives 279.4, 35.7 and 4.7 ps. The fix was first routed in
``route-02`` (setup +17.6 ps in ``func_A`` at SS, hold +9.7 ps at FF, no
overflow, no router violations).
