Revision B's starting point
===========================

``make b-start`` (``scripts/b_start.tcl``, one session a corner and mode)
on revision A's final database of the second pass (``runs/signoff_2.rst``),
with its extracted parasitics and revision B's limits: 10 ps of hold
uncertainty and 110 ps of transition. The database has the 573 open nets
that ``runs/signoff_2.rst`` describes, so these figures are a first look.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Session
     - Hold misses at 10 ps (worst)
     - Pins over 110 ps (clock pins)
     - Clock nets that resizing cannot bring under 110 ps
   * - SS, func
     - 0 (+2.0 ps)
     - 2,244 (0)
     - 0
   * - SS, shift
     - 0 (+15.9 ps)
     - 2,244 (0)
     - 0
   * - TT, func
     - 0 (+1.0 ps)
     - 29 (0)
     - 0
   * - FF, func
     - 6 (-4.0 ps)
     - 17 (0)
     - 0
   * - FF, shift
     - 0 (+3.9 ps)
     - 17 (0)
     - 0

Estimate of revision B's changes: 6 hold cells and 36 slew buffers added,
274 drivers resized and counted as moved, 0.28% of revision A's 111,886
standard cells against the 4% allowed. No clock pin is over 110 ps at any
corner. On the first pass's database, seven clock nets stayed over 110 ps
with their driver at its largest size, because the memory gates hung on
them with long wires; the memory gates' own drivers removed that.
