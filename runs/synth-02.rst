synth-02: clock gates inferred in synthesis
===========================================

Synthesis gave no clock gates in ``synth-01`` beyond the two of the clock
switch, against the requirement of clock gating throughout. ``synth-02`` adds
``set_clock_gating`` with the kit's ``ICGx2`` (RVT, swapped to SLVT after the
floorplan) for every enable that four bits or more share. The floorplan stage
moves the gates' test enables from the tie cell that synthesis gives them to
``scan_en`` and removes the tie cell. The RTL is that of ``place-03``.

.. code-block:: text

   [SEQ-011] module im2c: 197 clock gates for 2161 bits, of which 0 keep a
   multiplexer; no gate for 0 bits in small sets and 34 with a late or
   untimed enable
   [FLOW-040] 60403 cells, 9476 of them registers, area 16666.7; the clock of
   814 ps is met with 2 ps to spare, by an estimate of the layout
   scan swap: 197 clock gates joined to scan_en
   scan swap: 197 clock gates in front of 2161 of 9492 registers

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-01 / place-03
     - synth-02 / place-04
   * - cells after synthesis
     - 61,510
     - 60,403
   * - clock gates (switch excluded)
     - 0
     - 197
   * - registers behind a gate
     - 0
     - 2,161 of 9,492
   * - synthesis estimate of the clock
     - missed by 27 ps
     - met by 2 ps
   * - placed setup WNS, func_A, SS, ideal clocks
     - -28.0 ps
     - -95.9 ps

The netlist holds 2,583 registers with a plain enable and 3,741 with a
synchronous reset that overrides their enable. The gated bits come from the
first group alone, so the second keeps its enable multiplexers. Naming the
resets with ``set_reset_inputs`` changed nothing, and neither did the free
register policy (tried outside the flow, 2,118 bits gated). The gating is
therefore taken as it stands, with about 23% of the registers behind a gate.

The placed setup miss of ``place-04`` is the tap multiplier's second stage
(``u_nlms.taps[3].u_tap.partial_low[5]`` to ``product[35]``, -95.9 ps), a
logic-depth path whose RTL was being shortened at the time; the placement
stage repairs no setup, and the new RTL came in before the clock tree was run
to its end. The outline was derived afresh for this netlist
(216.49 x 154.71 um core, 52.9%).
