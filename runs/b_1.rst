Revision B, first ECO runs
==========================

Revision B (``vtx_engine_b``) is built by ``make REVISION=b gds views``
from a copy of revision A's final database: ``eco/vtx_engine_b.tcl``
(clock cells resized in place only, slew and hold repair with registers
barred, legalization with registers, memories and clock cells locked,
incremental detailed route), then the ``b_repair`` stage (extraction and
the threshold-swap repair of ``flow/route_eco.tcl``, with B's constraints,
a 100 ps transition limit, and registers and clock gates kept), fill and
the final database. Timing is the stages' own report, both corners, with
B's 10 ps of hold uncertainty and 110 ps transition limit.

Trial on the second pass's A
----------------------------

The ECO as committed in bdc75ee ran on the second pass's final database
(before the RTL change; setup -40.6 ps at SS on A's own limits). Slew and
hold repair ran with no parasitic estimate: the resizer fell back to wire
load models (EST-0027), repaired 686 slew misses with 1,145 buffers, many of
them HB1xp67 hold cells strung as repeaters on long nets, and the final
database read:

.. code-block:: text

   slow  setup WNS   -104.3 TNS   -10156.7  hold WNS     -3.4 TNS       -7.0
   fast  setup WNS    226.8 TNS        0.0  hold WNS    -13.7 TNS      -66.2
   _156598_/B                            110.00  279.04 -169.04 (VIOLATED)

The worst setup path runs through ``wire12222`` and ``wire12221``, both
``HB1xp67``, 141 ps for two repeaters. A second trial with the global
routes as the estimate stopped with RSZ-0074: the routes kept in A's
database are those of A's global route stage and no longer match the nets
(1,001 EST-0026 warnings).

Fix (commit 778048c): the repairs run on the placement estimate, as A's
own repairs do, with 20 ps of slew margin for its error, and the hold cells
are barred from slew repair. On the same start, the estimate after repair
showed no pin over 110 ps, hold +5.0 ps at FF, and 2,320 cells added and
144 moved (2.1% of A's instances).

ECO on the signed-off A
-----------------------

Started from the database of ``runs/route_3.rst``. Before the ECO, on A's
extracted wires with B's limits:

.. code-block:: text

   slow  setup WNS      5.5 TNS        0.0  hold WNS     -1.2 TNS       -1.2
   fast  setup WNS    238.2 TNS        0.0  hold WNS     -1.5 TNS       -4.6

No clock cell drove a load over 100 ps, so no clock cell was resized (1,650
clock cells). On the placement estimate, slew repair found 1,254 misses and
inserted 2,143 buffers and resized 359 cells, and hold repair inserted 109
hold buffers. Setup on the estimate went from +2.8 ps to -38.4 ps at SS:
the slew buffers sit on setup paths, and neither repair guards setup. That
led to the ``b_repair`` stage (commit 936c844), which the ECO of
commit 778048c lacked.

.. code-block:: text

   revision B ECO: 2252 cells added, 359 resized, 164 moved, of 116589
   3967 nets to route again

The incremental detailed route stopped in its third iteration with
DRT-1231 on ``solver.captured[0][22]$_DFF_P_/D``; the script destroyed that
cell's nets and routed again from the start.

The second attempt ran all 64 iterations and stopped with 582 violations,
unchanged from its 12th iteration on: 428 on M2 and 92 on M1, shorts
(184), metal spacing (270) and end-of-line keep-outs (101). 313 of them
involve a net of a new buffer, and the rest their neighbours' nets, whose
wires the ECO kept. The block itself routes to zero violations from
scratch (``runs/route_3.rst``), so the cause is the incremental route
around 2,252 new cells with the neighbours' wires held. Not fixed in this
run; the next step is to take the wires off the neighbouring nets too, or
all wires while keeping the guides, and to add fewer buffers: the
placement estimate found 1,254 slew misses where the extracted wires show
fewer.

The ``b_repair`` stage then swapped 169 cells by threshold voltage, undid
43 swaps of registers and clock gates, and kept all 113,688 routed nets:

.. code-block:: text

   setup round 1: 58 endpoints under 5 ps, worst -34.9 ps, 133 cells swapped to SLVT
   setup round 6: 17 endpoints under 5 ps, worst -13.6 ps, 4 cells swapped to SLVT
   slew: 27 drivers of nets over 100 ps swapped to SLVT, 6 already SLVT or not swappable
   43 swaps of registers and clock gates undone, which revision B keeps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (own report)
     - A's final, B's limits
     - After the ECO's route
     - B's final database
   * - Setup WNS at SS, TNS
     - +5.5 ps, 0
     - -34.9 ps, -844 ps
     - -13.5 ps, -148 ps
   * - Hold WNS at SS, FF
     - -1.2 ps, -1.5 ps
     - +5.7 ps, -1.4 ps
     - +5.7 ps, -1.4 ps
   * - Pins over 110 ps
     - up to 148.4 ps (the report lists 77)
     - listed up to 112.8 ps
     - a few, up to 112.8 ps
   * - Cells added, resized, moved
     -
     - 2,252, 359, 164
     - 2,252, 498, 164 (``make compare-db``)
   * - Route violations
     - 0
     - 582
     - 582

The setup paths left launch at registers, which B may not swap, so the
repair stops there.

Sign-off of this run
--------------------

``signoff run signoff/vtx_engine_b.toml -j 8 --record`` in the same clean
checkout (commit 936c844), 23 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 523 s
   FAIL  electrical   11 of 13 items passed, 531 s
           fail slew/func/SS: 1 pins over; worst sorter.pair_best[47]$_DFF_P_/D 0.1128 ns (at most 0.11)
   FAIL  slack        36 of 39 items passed, 533 s
           fail setup/func/SS: -0.01354 ns (at least 0), solver.include_mask[0]$_DFF_P_/QN to solver.c11[13]$_DFF_P_/D; 17 of 20978 endpoints miss, by 0.1479 ns in all
           fail hold/func/FF: -0.00144 ns (at least 0), lane[3].chi2_lane.transverse_square[14]$_DFF_P_/QN to sequencer.vertex_output.record[0].stored[35]$_DFF_P_/SI; 5 of 20969 endpoints miss, by 0.00413 ns in all
   PASS  routing      6 of 6 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL vtx_engine_b (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

``eco_share`` is 0.0217 (at most 0.04). Sign-off's routing, DRC and LVS
pass although the router's own report lists 582 violations: those are the
router's rules, which this run's sign-off deck does not flag; they stay to
be cleared. The five failing items stand in ``signoff/pending`` as rows of
``vtx_engine_b``, added after this run, which was not run again with them.

Own checks on B's database (``make REVISION=b own-checks``): scan shift
through all 8 chains, scan capture (45 ring-to-core races with one common
pulse, -98.2 ps at FF; none wrong with the clocks pulsed apart), reset
simulation of the netlist (0 outputs unknown), SLVT share 16.82%, hold-cell
area 1.76%, utilization 59.38%, core register skew 77.8 ps at SS, the
views' read-back (pass), and the comparison with A's database: 2,252 cells
added, 0 removed, 164 moved, 498 resized (2.17%), no register, memory,
clock cell or pin changed beyond that. Each check then failed on its bad
input, as it must; the bad-input run of the clock-tree check needed commit
338b060, since under ``REVISION=b`` it asked for a placed database of B's
own.
