Run sync-02: two failures of the synchronizer table seen once
=============================================================

``scripts/sync_resolution.tcl`` stops on a fault of its inputs instead of
writing a table. Run ``sync-01`` saw two of its failures fire: a
synchronizer of the RTL that the DEF lacks, and a routed stage without its
SPEF. Two more had never fired: a flop pair in the netlist that no
synchronizer of the RTL names, and a pair that the timer cannot time from the
first flop's clock pin to the second flop's D. Each now has a negative in
``fast/synchronizers.mk`` that builds its bad input from a copy, runs the
script in func_A at SS, and passes only when the run fails with that
failure's message. The log must also hold no other line with ``sync
resolution:`` (so no second failure and no missing synchronizer) and no
``FIGURE`` line.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Run time
   * - ``sync-resolution-unnamed-negative``
     - a copy of the placed DEF in which both flops of
       ``u_clk_mux.u_select_sync_a`` are placed a second time as
       ``u_clk_mux.u_select_sync_spare``, with the component count raised
       by two; all 21 synchronizers of the RTL are still found
     - 36 s
   * - ``sync-resolution-untimed-negative``
     - the placed DEF as it is, with a prelude read ahead of the mode's
       constraints that sets ``set_false_path -to [get_cells
       {u_clk_mux.u_select_sync_a.data_out$*}]``
     - 72 s

Both ran on release 1.0's placed layout with release 1.0's RTL and
constraints (``FLOW_DIR=build/flow SYNC_STAGE=place``, the placement of a
working build, with the scripts of commit f15aef0), as the first negative
does, and each failed on its own message::

  Error: sync_resolution.tcl, 142 sync resolution: synchronizers in the netlist that the RTL of .../rtl does not name: u_clk_mux.u_select_sync_spare
  Error: sync_resolution.tcl, 267 sync resolution: u_clk_mux.u_select_sync_a cannot be timed from u_clk_mux.u_select_sync_a.stage$_DFF_P_/CLK to u_clk_mux.u_select_sync_a.data_out$_DFF_P_/D

The first negative ran again with them and failed as in ``sync-01`` (35 s
for both of its inputs). CI's own checks (``ci-own``) now run all three on
CI's release 1.0 placement. In the fresh clone of run ``ci-01`` they gave
the same three messages and took 126 s together.

Not run
-------

The untimed pair was made by an exception only. A pair whose second flop's
D is cut from the first flop in the DEF would reach the same failure and was
not run, and neither was func_B or the grade's placement with its prelude.
The script's other failures (a report line that it does not understand, a
report without one of its items, a pair timed across two clocks or over
other than one period, a path that does not end at the second flop's D, and
parts that do not add up to the timer's arrival or slack) still have not
been seen to fire. They guard the reading of the timer's report, and no bad
layout or constraint is known that reaches them.
