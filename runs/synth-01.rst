synth-01: first synthesis at full size
======================================

The first synthesis of the complete RTL, with every unit present and
``NLMS_TAPS`` = 12, on 8 threads, against ``constraints/im2c_flow.sdc``.

.. code-block:: text

   [FLOW-040] 61856 cells, 9006 of them registers, area 16604.5; the clock of
   814 ps is missed by 31 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_polyphase_decim.partial_low[1][8]
   to u_polyphase_decim.product[1][34]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances
     - 61,856 (16 SRAMs included)
   * - registers
     - 9,006
   * - area, Liberty
     - 16,604.5 um2, of which 8,255.6 SRAMs and 2,629.4 registers
   * - flavours
     - 43,981 RVT, 16,616 LVT, 1,243 SLVT (2.0%)
   * - clock gates
     - 2, both in the clock switch

The count is 24% over the planned 50,000. The taps are the only scalable
part: each adds about 2,080 cells (the twelve taps hold 2,580 of the
registers), so the count at ``NLMS_TAPS`` = 8, the lowest that the plan
accepts, comes to about 53,500. The outline in the physical design document
is derived from this run and is fixed again when the tap count is frozen.

The register policy keeps every RTL register, which costs about 5% of the
count against a free policy; that was not measured here.
