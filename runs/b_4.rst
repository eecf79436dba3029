Revision B, second ECO round
============================

The second round starts from the first round's repaired database of the
third run (``runs/b_3.rst``), ``5_4_repair.odb``, and mends what sign-off
found there: one setup endpoint 15.1 ps short at SS and nine pins over the
110 ps transition limit. It runs as four stages of ``make REVISION=b``
ahead of fill (commit e81c55d): extraction of ``5_4_repair.odb``, the ECO
(``eco/vtx_engine_b_round2.tcl``), the detailed route by the first round's
route stage, and the ``b_repair`` stage's swaps again on the new routes.
The route stage's script now takes its databases from the environment,
with the first round's as defaults, so its stage stamp changed. A ``make``
of that stamp started the first round's detailed route again; it was
stopped after 30 minutes, before it wrote anything, and the first round's
stages were marked up to date with ``make -t``, since the change leaves
their commands as they were. A clean build runs them all.
Timing is the stages' own report, both corners, with B's 10 ps of hold
uncertainty and 110 ps transition limit. Detailed routing runs on 8
threads, the rest on 4.

What the misses were
--------------------

Read on sign-off's extracted wires of the first round's final database:

- **Setup at SS.** The failing path ends on
  ``ingest.convert.term_5[0][165]$_DFF_P_/D``. Its last cell, an XNOR2x2,
  sits 85 um from the register. The first round's slew repair put two
  BUFx3 repeaters on that net (``wire11557`` and ``wire11556``): 98.9 ps
  from the XNOR's input to the D pin. In revision A the XNOR drove the net
  alone, in 71.2 ps, with 102.8 ps of transition at the D pin (under A's
  160 ps limit, over B's 110 ps). With B's constraints, A's path has
  +4.2 ps of slack.
- **Transition at SS.** ``sorter.pair_best[47]$_DFF_P_/D`` (112.3 ps) is
  the only load of an OA21x2 67 um away, with 16.4 fF of wire. On revision
  A's extracted wires it already read 112.1 ps, so the first round did
  select it. That round's slew repair then judged it on the placement
  estimate, which read the net under the limit, and left it. This answers
  the question that ``runs/b_3.rst`` left open. ``_099537_/A`` (110.8 ps)
  is an inverter 47 um from the register ``lane_wr_en[1]`` that drives it.
- **Transition at FF.** The seven pins, up to 111.8 ps, are loads of one
  net, ``net3357``. A BUFx16f repeater drives 27 loads there, and 14 of
  them sit in a cluster about 15 um away, which the wire's resistance
  reaches late.

Every driver on these nets is SLVT already, or is a register, so the swap
repair of the ``b_repair`` stage cannot mend them.

The ECO
-------

``eco/vtx_engine_b_round2.tcl`` reads the database with its own
extraction and chooses on those wires:

- **Slow nets.** Each net with a load over 104 ps at either corner gets one
  BUFx4f (SLVT). The buffer is placed halfway between the driver and the
  centre of the loads over 95 ps, and it drives those loads. A net is left
  alone if one of those loads has under 30 ps of setup slack at SS. This
  picked ten nets and buffered nine. It left ``_098141_`` (104.3 ps, one
  far load at 26.2 ps of slack).
- **Repeater runs.** On each failing setup path, the run of single-load
  buffers that ends at the endpoint shrinks to one buffer. It becomes a
  BUFx12f (SLVT) by the run's driver, and the others are taken out with
  ``remove_buffers``. Taking them out by odb, ahead of ``insert_buffer``,
  had stopped a trial with EST-0104.
- **Neighbours.** The signal nets of the cells within 1 um of a changed
  cell, in its row or the rows above and below, lose their wires along
  with the changed nets.

.. code-block:: text

   10 nets with a load over 104.0 ps, 9 to buffer
   setup endpoint ingest.convert.term_5[0][165]$_DFF_P_/D: -15.1 ps, 2 repeaters after _145365_ (XNOR2x2_ASAP7_75t_SL)
   estimate before: ingest.convert.term_5[0][165]$_DFF_P_/D 15.8 ps
   repeater wire11556 taken out
   repeater wire11557 is now BUFx12f_ASAP7_75t_SL at 64.368 42.39
   revision B ECO round 2: 9 cells added, 1 resized, 1 moved, of 117818
   20 nets to route again
   10 changed cells: 273 neighbour nets route again
   estimate after: ingest.convert.term_5[0][165]$_DFF_P_/D 40.9 ps

On the placement estimate the endpoint gained 25.1 ps. That estimate read
the old path 30.9 ps better than the extracted wires did. The stage took
8 minutes.

Detailed route
--------------

The first round's route stage, run with no list of nets to route again:

.. code-block:: text

   pin access                             10 min  6 s
   iteration 0:   912 violations          22 min 52 s, peak 32.3 GB
   iteration 1:   286 violations          22 min 37 s, peak 32.9 GB
   iteration 2:   259 violations           4 min 30 s
   iteration 3:     0 violations           3 min 29 s
   detailed route attempt 1: 0 violations

It routed clean in one pass, in 65 minutes. As in the first round, the
first two iterations work over the whole block, however few nets changed.

Repair on the extracted routes
------------------------------

The ``b_repair2`` stage (``flow/route_eco.tcl`` and ``eco/hold_swaps.tcl``
on ``5_6_route2.odb``) took 9 minutes:

.. code-block:: text

   slow  setup WNS      2.5 TNS        0.0  hold WNS      8.7 TNS        0.0
   fast  setup WNS    237.6 TNS        0.0  hold WNS      2.4 TNS        0.0
   setup round 1: 5 endpoints under 5 ps, worst 0.0 ps, 41 cells swapped to SLVT
   slew: 8 drivers of nets over 100 ps swapped to SLVT, 6 already SLVT or not swappable
   route ECO: 0 cells added, 39 resized, 0 moved, of 117827
   hold round 1: 0 endpoints under 2.0 ps, worst 0.0 ps, 0 cells slowed, 0 paths with no cell to slow

The final database:

.. code-block:: text

   slow  setup WNS      4.2 TNS        0.0  hold WNS      8.7 TNS        0.0
   fast  setup WNS    237.6 TNS        0.0  hold WNS      2.4 TNS        0.0
   cells 112715, area 15255.1 um2, hold buffers 2738 (272.6 um2)

The stage's electrical report of the final database lists no pin over
110 ps at either corner.

.. image:: b_4.png
   :width: 600

Sign-off run
------------

``make REVISION=b signoff-revision`` built the GDS and the views of the
final database and ran ``signoff run signoff/vtx_engine_b.toml -j 8
--record`` from 17:36 to 18:24 (commit e81c55d, with the five rows for B
taken out of ``signoff/pending`` before the run started):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst _182785_/A1 0.1043 ns (at most 0.11)
         slew/func/FF: 0 pins over; worst _131678_/A 0.1039 ns (at most 0.11)
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.00416 ns, solver.include_mask[0]$_DFF_P_/QN to solver.c11[9]$_DFF_P_/D
         hold/func/FF: 0.002364 ns, sequencer.vertex_output.record[0].stored[23]$_DFF_P_/QN to sequencer.vertex_output.vtx_tdata[23]$_SDFF_PP0_/D
         hold/shift/FF: 0.002364 ns, the same path
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_engine_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**Revision B is signed off.** The endpoint that missed by 15.1 ps is no
longer the worst one at SS: the worst is ``solver.c11[9]`` at +4.2 ps,
which stood at +4.4 ps before the round. No pin is over 110 ps at any
corner; the worst is 104.3 ps at SS, on ``_098141_``, the net that the
round left alone. Against the first round's final database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (sign-off)
     - First round (``b_3``)
     - Second round
   * - Setup at SS
     - -15.1 ps, 1 endpoint
     - +4.2 ps
   * - Hold at FF, both modes
     - +2.9 ps
     - +2.4 ps
   * - Worst transition, SS and FF
     - 112.3 ps, 9 pins over
     - 104.3 ps, none over
   * - Router violations
     - 0
     - 0
   * - ``eco_share`` (cells added plus moved over A's instances)
     - 0.0120
     - 0.0121

``runs/signoff.csv`` holds this run's figures for B: setup +0.00416 ns,
hold +0.002364 ns, ``eco_share`` 0.0121, cell area 15,255.1 um2, power
47.25 mW (an estimate: typical-only memory views), wire 544,615 um.

Revision B's own checks on this database
----------------------------------------

``make REVISION=b signoff-revision`` went on to ``make own-checks`` on the
same database from 18:24 to 19:25, and exited 0: every check passed, and
each one failed on its bad input as it must.

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   FIGURE scan_capture_races 45 worst_ff_ps -97.6 worst_ss_ps -147.1 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.83
   FIGURE hold_area_pct 1.75
   FIGURE utilization_pct 59.10
   FIGURE clock_core_clk_registers_ss_skew_ps 79.2
   FIGURE clock_core_clk_registers_ss_insertion_max_ps 401.4
   FIGURE clock_ring_clk_registers_ss_skew_ps 20.3
   check-views: PASS
   FIGURE cells_added 1238
   FIGURE cells_removed 0
   FIGURE cells_moved 108
   FIGURE cells_resized 323
   FIGURE cells_changed_pct 1.21
   B round 2 signoff-revision exit 0

Revision B's release run
------------------------

``signoff run signoff/vtx_engine_b.toml -j 4 --release`` ran at commit
cf3b7c2 on the same database, beside the own checks, from 18:52 to 20:13:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vtx_engine_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

So revision B passes the release bars too, and its figures lie within the
record check's bounds of those in ``runs/signoff.csv``. Release 1.0 is
still not made: no single ``make signoff`` has built both revisions from
a clean checkout.
