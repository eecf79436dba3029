Runs
====

Each row is one run of the flow at the commit named, on 4 threads. Timing
is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps of
uncertainty and ideal clocks, as the placement stages report it. Hold,
overflow and DRC are not measured before the clock tree and routing, so
those columns stay empty until then.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 10 10 8 8 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2), cells
   * - synth_1
     - 004bedd
     - Synthesis
     -
     -
     -
     -
     -
     - 17,107 with memories, 103,203 cells
   * - place_1
     - 852aefa
     - Global placement
     - -285.8
     - -132,575
     -
     -
     -
     - 18,609 (56%)
   * - place_1
     - 852aefa
     - Detailed placement
     - -7.1
     - -16.9
     -
     -
     -
     - 18,723 (57%), 105,894 cells and 5,096 taps

   * - synth_2
     - 5fdda62
     - Synthesis
     -
     -
     -
     -
     -
     - 102,870 cells
   * - place_2
     - 5fdda62
     - Global placement
     - -405.0
     - -199,820
     -
     -
     -
     -
   * - place_2
     - 5fdda62
     - Detailed placement
     - -22.0
     - -432.6
     -
     -
     -
     - 18,774 (57%), 106,045 cells and 5,096 taps

Records
-------

- ``synth_1.rst``: first synthesis, cell count per unit and the lane count.
- ``place_1.rst``: first floorplan and placement at 962 MHz.
- ``place_2.rst``: synthesis and placement after the second review's RTL
  changes.
