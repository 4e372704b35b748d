Runs
====

Each row is one run of the flow, rebuilt from the stage whose inputs had
changed, at the RTL of its day (``NLMS_TAPS`` = 12), at the slow corner (SS). Setup and hold
are the worst slacks in ``func_A``; before the clock tree they are taken with
ideal clocks. Area is the placed cell area with the SRAMs. A dash marks a
figure that the stage does not produce yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - ``synth-01``
     - synthesis
     - -31 (estimate)
     - -
     - -
     - -
     - -
     - 16,605 (Liberty)
     - ``synth-01.rst``
   * - ``place-01``
     - detailed placement
     - -34.7
     - -193.8
     - -8.3
     - -
     - -
     - 17,905
     - ``place-01.rst``
   * - ``place-02``
     - detailed placement
     - -2.7
     - -3.0
     - -5.1
     - -
     - -
     - 17,997
     - ``place-01.rst``
   * - ``place-03``
     - detailed placement
     - -28.0
     - -115.8
     - -4.2
     - -
     - -
     - 18,134
     - ``place-03.rst``

Global routing, detailed routing and the DRC check are not run yet, so
overflow and DRC count are open in every row.
