Third pass of revision A: from the changed RTL to sign-off
==========================================================

``make signoff`` in a clean checkout of commit bdc75ee, with ``build/`` an
empty folder, on 4 threads (8 for detailed routing). It rebuilt revision A
from synthesis of the changed RTL (``runs/route_2.rst``) to GDS and the
views, ran the whole ``signoff`` run with ``--record``, and then the own
checks. Synthesis started at 16:07 and the sign-off run ended at 18:13.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (own report, SS)
     - Setup WNS, TNS
     - Hold WNS (SS, FF)
     - Cells
   * - Clock tree, balance and repair
     - -14.1 ps, -41 ps
     - +8.1, +5.6 ps
     - 111,117
   * - Global route and hold repair
     - -54.4 ps, -5,082 ps
     - +16.0, +9.4 ps
     - 111,477
   * - Detailed route, extracted
     - -44.2 ps, -1,365 ps
     - +9.7, +3.5 ps
     - 111,477
   * - Route repair, final database
     - +5.5 ps, 0
     - +3.8, +3.5 ps
     - 111,477

The tree's worst path was the convert clock gate's enable from
``trk_tvalid`` (-14.1 ps). At global route the worst paths were spread over
the solver's normalization (``diagonal_length`` to ``normal``), an operand
select into a multiplier and one ingest sum; none launched from the copied
registers. Global route read 10 ps worse than the extracted routes, as in
the second pass (18 ps), so detailed routing went ahead from -54.4 ps.
Detailed routing took 39 minutes 10 seconds to zero violations, with a peak
of 32.2 GB.

The route repair swapped 1,303 cells to SLVT on 215 endpoints in two rounds,
and 3 drivers of nets over 150 ps; one swap was undone for hold. All
111,436 routed nets kept their wires.

.. code-block:: text

   setup round 1: 215 endpoints under 5 ps, worst -44.2 ps, 1280 cells swapped to SLVT
   setup round 2: 9 endpoints under 5 ps, worst -5.1 ps, 23 cells swapped to SLVT
   setup round 3: 0 endpoints under 5 ps, worst 0.0 ps, 0 cells swapped to SLVT
   slew: 3 drivers of nets over 150 ps swapped to SLVT, 0 already SLVT or not swappable
   route ECO: 0 cells added, 1305 resized, 0 moved, of 116589
   111436 routed nets, as before the repair

Sign-off
--------

First verdict: SIGNOFF FAIL, 26 checks passed. ``slack`` and ``electrical``
failed only because ``signoff/pending`` still held their rows from the
second pass, and nothing failed under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 838 s
           fail pending/slew/*: nothing fails under the pending row vtx_engine:electrical:slew/*: remove the row
   FAIL  slack        39 of 40 items passed, 843 s
           fail pending/setup/func/SS: nothing fails under the pending row vtx_engine:slack:setup/func/SS: remove the row

Both rows are gone in commit 4a9530f. The same ``signoff run
signoff/vtx_engine.toml -j 8 --record`` on the same database, in the same
checkout brought to 4a9530f (only ``signoff/pending`` and records changed),
took 22 minutes:

.. code-block:: text

   SIGNOFF PASS vtx_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision A is signed off on this database. Figures of the passing run, as
recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - This run
   * - setup/func/SS
     - +5.5 ps, ``solver.select[23]`` to ``solver.multiplier[2].unit.carry[23]``
   * - setup/func/TT, FF
     - +166.9 ps, +237.1 ps, both ``trk_tvalid`` to the convert gate's enable
   * - hold, both modes
     - +3.5 ps at FF, +3.8 ps at SS
   * - Worst transition (limit 160 ps)
     - 143.2 ps at SS, 0 pins over at any corner
   * - Clock slew, port skew
     - 45.3 ps at TT (limit 60 ps); 26.6 ps at SS (limit 52.0 ps)
   * - Power
     - 47.22 mW at TT (estimate: typical-only memory views)
   * - Static IR drop
     - 0.78% (VDD), 0.80% (VSS) (estimate: typical-only memory views)
   * - Cell area, synthesized cells
     - 15,144 um2, 102,970
   * - DRC, LVS, routing, equivalence, crossings, gate simulation
     - pass

Own checks on the same database
-------------------------------

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   FIGURE scan_capture_races 45 worst_ff_ps -98.7 worst_ss_ps -148.9 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.77
   FIGURE hold_area_pct 1.71
   FIGURE utilization_pct 58.77
   FIGURE clock_core_clk_registers_ss_skew_ps 80.6
   FIGURE clock_core_clk_registers_ss_insertion_mean_ps 357.8
   FIGURE clock_core_clk_memories_ss_skew_ps 48.6

The capture check shows the race that one common capture pulse gives (45
ring-to-core paths, -98.7 ps at FF) and that with the clocks pulsed apart
no flop captures a wrong value. The picture is ``runs/route_3.png``
(``make layout-image``).
