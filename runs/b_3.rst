Revision B, third ECO run
=========================

The third run keeps the second ECO (``runs/b_2.rst``) but routes only the
nets that the ECO changed, not every neighbour's. It starts from the same
revision A, rebuilt from commit 1e999fb on the slower machine, whose
database was copied into this checkout's build folder with its stage
stamps. Every stamp of revision A's stages matched the files of this
commit, so ``make`` rebuilt nothing of A. Timing is the stages' own report,
both corners, with B's 10 ps of hold uncertainty and 110 ps transition
limit. Detailed routing runs on 8 threads, the rest on 4.

Revision A's own checks on the rebuilt database
-----------------------------------------------

``make REVISION=a own-checks`` (commit 3b13385, A's files as in 1e999fb)
ran on the rebuilt database in 58 minutes, beside B's ECO and route. Every
check passed, and each one failed on its bad input as it must:

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   FIGURE scan_capture_races 45 worst_ff_ps -98.9 worst_ss_ps -149.4 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.77
   FIGURE hold_area_pct 1.71
   FIGURE utilization_pct 58.77
   FIGURE clock_core_clk_registers_ss_skew_ps 81.2
   FIGURE clock_core_clk_registers_ss_insertion_max_ps 401.3
   FIGURE clock_ring_clk_registers_ss_skew_ps 19.9
   own-checks exit 0

The ECO
-------

``eco/vtx_engine_b.tcl`` as in commit 919d49e: the second ECO with the
neighbourhood unroute taken out. It took 10 minutes and gave the same
figures as the second run, to the cell:

.. code-block:: text

   slow  setup WNS      6.3 TNS        0.0  hold WNS      6.1 TNS        0.0
   fast  setup WNS    212.3 TNS        0.0  hold WNS      5.0 TNS        0.0
   revision B ECO: 1230 cells added, 229 resized, 108 moved, of 116589
   2244 nets to route again

So 2,244 nets lost their wires, against 16,993 in the second run.

Detailed route, first run
-------------------------

``eco/vtx_engine_b_route.tcl`` as in commit 919d49e, first pass limited to
16 iterations. Each of the router's first three iterations still works over
the whole block, about 26 minutes each here, however few nets changed:

.. code-block:: text

   pin access                             9 min 14 s
   iteration 0: 6,265 violations         27 min 17 s, peak 31.9 GB
   iteration 1:   525 violations         25 min 17 s
   iteration 2: stopped with DRT-1231 on solver.captured[0][22]$_DFF_P_/D
   (the cell's nets lost their wires, and the pass began again)
   iteration 0: 6,847 violations         26 min 28 s
   iteration 1:   982 violations         27 min 17 s, peak 33.5 GB
   iteration 2:   905 violations          8 min  2 s
   iteration 3:   456 violations          6 min  8 s
   iteration 4 to 15: 454 violations, under 20 s in all

The first run of the second ECO's route had stopped at the same pin
(``runs/b_1.rst``). The 454 violations lay on M2 (314), M1 (89) and M3 (37),
a few on M4, M7 and vias: metal spacing (247), shorts (108) and end-of-line
rules (80). They name 348 nets, 55 of them clock nets, and 217 of the
348 were neighbours' nets whose wires the pass held (the second run below
counts them). From the fifth iteration on the router spent no time on
them, so more iterations would not have helped.

The script should then have taken the wires off those 348 nets and routed
again. It read the report's sources as a Tcl list, which took the
backslashes out of the escaped bracket names
(``solver.group_add\[1\].cofactor_shifted\[15\]``), so the database lookup
failed, and the stage stopped before it wrote its routes. Two hours and
forty minutes of routing were lost. Commit 1b4c8aa reads each source as it
stands (tried on this report: 348 nets found), writes each pass's routes to
``5_3_eco_pass.odb`` before anything else, and writes the list of the nets
in violation in the form that ``eco/vtx_engine_b_reroute.txt`` takes.

Detailed route, second run
--------------------------

``eco/vtx_engine_b_reroute.txt``, written from the first run's report,
names the 348 nets and the cell of the DRT-1231 stop. The route stage now
takes their wires off before the first pass, so that the neighbours in the
way route together with the changed nets. 217 of the listed nets still had
wires; the rest were changed nets already.

Revision A's release run
------------------------

``signoff run signoff/vtx_engine.toml -j 4 --release`` ran at commit
1b4c8aa on the same rebuilt database of revision A, beside B's route, in
1 hour 14 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vtx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So revision A passes the release bars on a database that ``make signoff``
rebuilt from a clean checkout (commit 1e999fb, whose files for revision A
equal this commit's), and its own checks pass on the same database. The
record check compared the run with ``runs/signoff.csv``, which still holds
the third pass's figures; this run's figures lie within its 2%.

Memory
------

The route's first attempt of the second run was stopped by the kernel's
out-of-memory killer 20 minutes into its iteration 0 (32.3 GB resident),
while the release run above held about 15 GB. The route was started again
at once, with the release run's processes marked to be killed first. The
detailed route of this block and a whole sign-off run do not fit the
machine's 47 GB side by side.

Second run's result
~~~~~~~~~~~~~~~~~~~

Started again at 07:27 after the stop for memory, on 8 threads, the route
ended clean in its first pass, without the DRT-1231 stop:

.. code-block:: text

   eco/vtx_engine_b_reroute.txt: 217 listed nets route again, 0 names not in this database
   pin access                             11 min 47 s
   iteration 0: 6,655 violations          25 min 19 s, peak 32.1 GB
   iteration 1:   195 violations          29 min 28 s, peak 33.0 GB
   iteration 2:    53 violations           3 min 43 s
   iteration 3:     1 violation            9 min 58 s
   iteration 4:     0 violations               8 s
   detailed route attempt 1: 0 violations

The route took 1 hour 22 minutes, against 2 hours 33 minutes for the
first run's two attempts that ended at 454 violations. So the violations
of the first run came from the neighbours' held wires, and routing those
neighbours together with the changed nets removed them.

Repair on the extracted wires and the final database
----------------------------------------------------

The ``b_repair`` stage took 5 minutes on ``5_3_eco.odb``. Extraction of
the routed ECO read setup 21.6 ps short at SS on the estimate's +6.3 ps:

.. code-block:: text

   slow  setup WNS    -21.6 TNS      -22.1  hold WNS      9.3 TNS        0.0
   fast  setup WNS    237.7 TNS        0.0  hold WNS      2.9 TNS        0.0
   setup round 1: 7 endpoints under 5 ps, worst -21.6 ps, 15 cells swapped to SLVT
   setup round 2: 3 endpoints under 5 ps, worst -15.1 ps, 1 cells swapped to SLVT
   setup round 6: 3 endpoints under 5 ps, worst -15.1 ps, 2 cells swapped to SLVT
   slew: 42 drivers of nets over 100 ps swapped to SLVT, 8 already SLVT or not swappable
   16 swaps of registers and clock gates undone, which revision B keeps
   route ECO: 0 cells added, 57 resized, 0 moved, of 117819
   hold round 1: 0 endpoints under 2.0 ps, worst 0.0 ps, 0 cells slowed, 0 paths with no cell to slow

``eco/hold_swaps.tcl`` ran here for the first time and found nothing to
do: hold at FF is +2.9 ps with B's 10 ps of uncertainty. The final
database reads the same as the repair:

.. code-block:: text

   slow  setup WNS    -15.1 TNS      -15.1  hold WNS      9.3 TNS        0.0
   fast  setup WNS    237.7 TNS        0.0  hold WNS      2.9 TNS        0.0
   cells 112707, area 15253.9 um2, hold buffers 2738 (272.6 um2)

One endpoint misses setup: ``ingest.convert.term_5[0][165]$_DFF_P_/D``,
from ``ingest.convert.res_t_4[1]$_DFF_P_``, 15.1 ps short. Every cell on
the path is SLVT already, so the swap repair cannot reach it. Its last
58.5 ps are two BUFx3 repeaters that the ECO's slew repair put on the net
from ``_145365_`` (XNOR2x2) to the register's D pin, ``wire11557`` and
``wire11556``: the estimate read the path as met, and the routed wires
read it short. Nine pins stay over the 110 ps transition limit, up to
112.25 ps at ``sorter.pair_best[47]$_DFF_P_/D``, the same pin that stood at
112.8 ps in the first ECO. Why the ECO left that net alone has not been
read yet.

The next ECO round, a script on this routed database, has two causes to
fix: the repeater pair on the failing path (one stronger buffer, placed
by the driver, or none), and the nets whose loads the routed ECO takes
over 110 ps, chosen from this database's extracted wires.

Sign-off run
------------

``make REVISION=b signoff-revision`` built the GDS and the views of the
final database and started ``signoff run signoff/vtx_engine_b.toml -j 8
--record`` at 09:15 (commit 82ed7b6). Its checks up to ``power`` had
reported when this record was written:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/FF: 7 pins over; worst _131605_/A1 0.1118 ns (at most 0.11)
         fail slew/shift/FF: 7 pins over; worst _131605_/A1 0.1118 ns (at most 0.11)
         fail slew/func/SS: 2 pins over; worst sorter.pair_best[47]$_DFF_P_/D 0.1123 ns (at most 0.11)
         fail slew/shift/SS: 2 pins over; worst sorter.pair_best[47]$_DFF_P_/D 0.1123 ns (at most 0.11)
   FAIL  slack        38 of 41 items passed
         fail pending/hold/func/FF: nothing fails under the pending row vtx_engine_b:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row vtx_engine_b:slack:hold/shift/FF: remove the row
         fail setup/func/SS: -0.015124 ns (at least 0), ingest.convert.res_t_4[1]$_DFF_P_/QN to ingest.convert.term_5[0][165]$_DFF_P_/D; 1 of 20978 endpoints miss
   PASS  corners, lvs, exceptions, constrained, clocks, sdc, power

Against the first ECO (``runs/b_1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (sign-off)
     - First ECO
     - Third run of the second ECO
   * - Setup at SS
     - -13.5 ps, 17 endpoints
     - -15.1 ps, 1 endpoint
   * - Hold at FF, both modes
     - -1.4 ps, 5 endpoints
     - met
   * - Transition at SS
     - 1 pin, 112.8 ps
     - 2 pins, up to 112.3 ps
   * - Transition at FF
     - met
     - 7 pins, up to 111.8 ps
   * - Router violations
     - 582
     - 0
   * - Cells added, moved (own report)
     - 2,252, 164
     - 1,230, 108

Hold now passes at every corner, so the two pending rows for hold have
nothing under them and must go. The setup and transition misses are
revision B's open items. The stage's own electrical report of the final
database lists the same nine pins, up to 112.25 ps.

The run ended at 10:00 after 45 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vtx_engine_b (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` replace the first ECO's: setup
-0.015124 ns, hold +0.002927 ns, ``eco_share`` 0.0120 (cells added plus
moved over A's instances, against the 4% goal), cell area 15,253.9 um2,
power 47.24 mW (an estimate: typical-only memory views), wire 544,566 um.
``signoff/pending`` now lists this run's five misses for B, and the two
hold rows are gone.

Revision B's own checks on this database
----------------------------------------

``make REVISION=b signoff-revision`` went on to ``make own-checks`` on the
same final database once the sign-off run ended, from 10:00 to 11:07.
Every check passed, and each one failed on its bad input as it must (the
log's last line is the sign-off run's FAIL, which makes the target's exit
status 2):

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   FIGURE scan_capture_races 45 worst_ff_ps -97.8 worst_ss_ps -147.3 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.79
   FIGURE hold_area_pct 1.75
   FIGURE utilization_pct 59.10
   FIGURE clock_core_clk_registers_ss_skew_ps 79.2
   FIGURE clock_core_clk_registers_ss_insertion_max_ps 400.8
   FIGURE clock_ring_clk_registers_ss_skew_ps 19.9
   check-views: PASS
   FIGURE cells_added 1230
   FIGURE cells_removed 0
   FIGURE cells_moved 108
   FIGURE cells_resized 284
   FIGURE cells_changed_pct 1.20

The clock tree reads as revision A's within 2 ps of skew and 1 ps of
insertion, as it must with clock buffers only resized.

