route-01: no filler for the LVT rows
====================================

The first routing run, on the tree of ``cts-02``, went through global
routing (overflow cleared in six rounds, 0 at the end), timing repair on the
global routes and detailed routing (0 violations), and repair on extracted
wires (setup +7.8 ps, hold +12.9 ps over the flow's constraints), then
stopped at fill:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

ASAP7 marks each flavour's implant in its cells, so a gap next to an LVT or
SLVT cell needs a filler of the same flavour. The stage had named the RVT
fillers alone. Fix: fill with ``FILLER`` and ``FILLERxp5`` of all three
flavours. The next run (``final-01``) filled 442,703 gaps and left the
router's checker with 0 violations.
