Revision B, second ECO
======================

The second ECO run works from the misses of revision A's extracted wires
instead of the placement estimate's, keeps setup-critical loads on their
registers, and routes the changed cells' neighbours again. It started from
revision A rebuilt from commit 1e999fb (below). Timing is the stages' own
report, both corners, with B's 10 ps of hold uncertainty and 110 ps
transition limit.

Revision A rebuilt on a slower machine
--------------------------------------

``make signoff`` ran in a clean checkout of commit 1e999fb. Revision A's
part rebuilt it from the RTL to GDS and the views in 3 hours 43 minutes. The
same build had taken about 2 hours 30 minutes on the earlier machine
(``runs/route_3.rst``). Detailed routing took 1 hour 42 minutes (against 39
minutes), with a peak of 32.8 GB; the tree stage took 46 minutes.

Up to global route the stage figures equal the third pass's
(``runs/route_3.rst``): -14.1 ps at SS after the tree and -54.4 ps at global
route. The detailed route came out slightly different, and so did the route
repair:

.. code-block:: text

   setup round 1: 209 endpoints under 5 ps, worst -43.8 ps, 1263 cells swapped to SLVT
   setup round 2: 9 endpoints under 5 ps, worst -5.6 ps, 38 cells swapped to SLVT
   setup round 3: 1 endpoints under 5 ps, worst 0.0 ps, 0 cells swapped to SLVT
   route ECO: 0 cells added, 1303 resized, 0 moved, of 116589

   slow  setup WNS      4.2 TNS        0.0  hold WNS      4.7 TNS        0.0
   fast  setup WNS    235.4 TNS        0.0  hold WNS      3.9 TNS        0.0

The third pass read +5.5 ps of setup at SS and +3.5 ps of hold at FF. So
a rebuild at the same thread counts does not repeat the detailed route
exactly across machines.

``signoff run signoff/vtx_engine.toml -j 8 --record`` on the rebuilt
database took 39 minutes (22 on the earlier machine) and gave
``SIGNOFF PASS vtx_engine: 28 passed``. Its figures moved against
``runs/signoff.csv`` only in these lines, well within the record check's
bounds:

.. code-block:: text

   hold_slack_ns   0.003517 -> 0.003893
   setup_slack_ns  0.005492 -> 0.004244
   power_mw        47.2181  -> 47.2187
   wire_length_um  543015   -> 543057

``runs/signoff.csv`` still holds the third pass's figures, and that pass is
the signed-off one. The ``make signoff`` run was stopped after A's sign-off
run and before A's own checks, so that B's second ECO could use the
machine. With this machine's stage times, a whole ``make signoff`` of both
revisions would take longer than a working session. It has not been run
to the end here.

Before the ECO
--------------

On this A's extracted wires, with B's limits (``b_0_start``):

.. code-block:: text

   slow  setup WNS      4.2 TNS        0.0  hold WNS     -0.3 TNS       -0.3
   fast  setup WNS    235.4 TNS        0.0  hold WNS     -1.1 TNS       -2.0

681 nets have a load over 100 ps at SS. The report lists 2,235 pins over
110 ps, up to 143.0 ps (``sorter.pair_best[57]`` D).

Changes from the first ECO (``runs/b_1.rst``)
---------------------------------------------

- **Slew repair on the misses only.** The first run repaired every net that
  the placement estimate read over the limit: 1,254 misses and 2,143
  buffers. Now the nets with a load over 100 ps on the extracted wires are
  chosen first. Every other net of A is held (``set_dont_touch``) while
  ``repair_design`` runs on the estimate.
- **Register nets split by slack.** B may not resize a register. So on a
  slow net that a register drives, the loads with under 50 ps of setup
  slack stay on the register, and one buffer placed among the other loads
  drives them (``insert_buffer``). 34 nets were split.
- **Hold on the extracted wires.** In the first run, hold repair on the
  estimate left 5 endpoints 1.4 ps short. Now each endpoint under 4 ps of
  hold slack on the extracted wires gets a delay cell ahead of its pin,
  where its setup slack is at least 40 ps. That gave 49 endpoints and 49
  cells. Hold repair on the estimate still runs after it.
- **Setup repair after slew repair.** ``repair_timing -setup`` runs with
  registers, latches and clock gates barred. On the routed database (outside
  the global router's incremental window), a trial removed 3 buffers,
  inserted 3 and swapped one pair of pins, taking -19.9 ps to +5.3 ps on the
  estimate. It left the same 73 estimate-only slew misses as before, on nets
  that the extracted wires read under 100 ps.
  Inside the window, removing a buffer stopped the run with GRT-0703. So
  the script passes ``-skip_buffer_removal``.
- **The neighbours route again.** The signal nets of every cell within a
  row and 0.5 um of a changed cell lose their wires too. Clock nets keep
  theirs. In the first run, 269 of the 582 router violations lay between
  the neighbours' kept wires alone.
- **Detailed route as a stage of its own** (``eco/vtx_engine_b_route.tcl``,
  ``5_2_eco.odb`` to ``5_3_eco.odb``), so that an ECO is judged before
  routing. If the route ends with violations, the nets that its report names
  lose their wires and the route runs once more.
- **Hold by threshold voltage after the route** (``eco/hold_swaps.tcl``,
  in the ``b_repair`` stage). A cell on a path under 2 ps of hold slack
  moves to its next slower flavour, where its output keeps 20 ps of setup
  slack. Registers, latches, clock gates and clock cells are left alone.

The ECO, judged on the placement estimate
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (own report, estimate)
     - First ECO (``b_1``)
     - Second ECO, before repair
     - Second ECO, repaired
   * - Setup WNS at SS
     - -38.4 ps
     - +2.8 ps
     - +6.3 ps
   * - Hold WNS at SS, FF
     - not recorded
     - +6.1, +3.0 ps
     - +6.1, +5.0 ps
   * - Slew misses on the estimate
     - 1,254 found by repair
     - 621 found by repair on the chosen nets
     - 73 listed, all on held nets
   * - Cells added, resized, moved
     - 2,252, 359, 164
     -
     - 1,230, 229, 108
   * - Nets routed again
     - 3,967
     -
     - 2,244, and 14,749 neighbours' nets

``repair_design`` resized 227 cells and inserted 1,091 buffers in 487
nets. Setup repair inserted 10 buffers, resized 7 cells (5 by threshold
voltage) and swapped 2 pairs of pins, for -19.9 ps to +6.3 ps. Hold repair
on the estimate inserted 46 more hold cells. Cells added plus cells moved
are 1.15% of A's instances, against 2.17% in the first run.

Detailed route and sign-off
---------------------------

The route stage (``eco/vtx_engine_b_route.tcl``) started at 02:06 from
``5_2_eco.odb``, after revision A's sign-off run had ended, so that the
two did not share the machine's memory. The 2,244 changed nets and the
14,749 neighbours' nets that lost their wires make it nearly a whole route:

.. code-block:: text

   iteration 0: 20,309 violations after 31 min 46 s, peak 31.7 GB
   iteration 1: 5,683 violations at 80% after 25 min 54 s, 32.5 GB

A's route from scratch had 24,296 violations after its iteration 0 on the
same machine. Taking the wires off every cell within a row and 0.5 um was
too wide: it costs close to a full detailed route, about 1 h 40 min here.
The session ended with iteration 1 still running. The route, the
``b_repair`` stage with its hold swaps (``eco/hold_swaps.tcl``, which has
not run yet), B's sign-off and B's own checks have not been run with this
ECO. The next run should narrow the neighbourhood to the changed cells' own
row and their pins' reach, and judge the route's violations against the
first run's 582.
