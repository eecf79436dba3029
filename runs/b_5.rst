Revision B on the fourth pass of revision A
===========================================

Revision B built by ``make REVISION=b views`` from the final database of
revision A's fourth pass (``runs/route_4.rst``, commit 1f2e32c), in
``build/vtx_engine_b`` on this machine (15 cores, 47 GB). Round 1 ran at
commits 1f2e32c to 6dc7d54 (``runs/route_4.rst`` gives its figures); the
rounds after it ran at commit 55c5e11, under the round driver
(``eco/b_rounds.sh``, commit 34d3eb6). Timing is the stages' own report on
the extracted wires, both corners, with B's 10 ps of hold uncertainty and
110 ps transition limit. Detailed routing runs on 8 threads, the rest on 4.

Round 1
-------

The ECO (``eco/vtx_engine_b.tcl``) added 1,390 cells, resized 246 and moved
106 of 116,174, and read +14.2 ps of setup at SS and +5.0 ps of hold at FF
on the placement estimate (84 hold endpoints under 4 ps delayed, the slow
nets buffered). Its detailed route was clean in one pass. The repair on
the extracted wires began at -6.6 ps at SS and ended at +0.3 ps: 50 swaps
to SLVT, 30 slew drivers to SLVT, and two leaf buffers of the solver's
branch one step slower (``solver.c11[13]``, ``solver.c11[15]``). The round
driver's status of that database (``eco/b_round_status.tcl``):

.. code-block:: text

   rounds: after 5_4_repair: setup 0.34 ps (0 endpoints, 0.00 ps in all),
           hold -0.62 ps (1 endpoints, -0.62 ps in all), 14 transition pins

The hold miss is ``vertex_x_2[1]$_DFF_P_/SI`` at FF: the register
``lane[7].chi2_lane.chi2[0]`` drives it straight from its QN, with 0.2 ps
of wire, so the hold swaps had no cell to slow; its setup slack is
863.8 ps. The round ECO had no lever for it, so commit 55c5e11 gave it one
(a delay buffer on the pin of each endpoint under 3 ps of hold with 60 ps
of setup slack) before round 2 ran. A first start of round 2's detailed
route without that lever was stopped after 25 minutes.

Round 2
-------

``eco/vtx_engine_b_round2.tcl`` on the first round's repaired database,
16:57 to 17:06:

.. code-block:: text

   8 nets with a load over 104.0 ps to buffer
   3 hold endpoints under 3.0 ps to delay
     vertex_x_2[1]$_DFF_P_/SI                 -0.6 ps, setup slack 863.8 ps
     ingest.convert.term_5[0][13]$_DFF_P_/SI   1.1 ps, setup slack 849.3 ps
     accum.seed_sums[289]$_SDFF_PP0_/SI        1.9 ps, setup slack 861.9 ps
   revision B ECO round 2: 11 cells added, 0 resized, 0 moved, of 117564
   11 changed cells: 248 neighbour nets route again
   estimate: slow setup WNS 13.7, fast hold WNS 5.0; the three SI pins
             22.0, 23.4 and 25.1 ps of hold

The detailed route (17:06 to 18:16) routed 270 nets and was clean after
four iterations (952, 216, 148, 0 violations), 59 minutes of routing with
a peak of 32.8 GB. The repair on its extracted wires (18:16 to 18:26)
swapped 24 cells and ended:

.. code-block:: text

   slow  setup WNS      0.3 TNS        0.0  hold WNS     12.6 TNS        0.0
   fast  setup WNS    247.3 TNS        0.0  hold WNS      3.8 TNS        0.0
   rounds: after 5_7_repair2: setup 0.29 ps (0 endpoints, 0.00 ps in all),
           hold 3.81 ps (0 endpoints, 0.00 ps in all), 0 transition pins
   rounds: 5_7_repair2 is met and goes on as 5_8_closed.odb

So the rounds stopped after round 2, met. Fill, the final database, the
GDS and the views followed (18:29 to 18:45); the final database has
112,463 cells, 15,228.5 um2 of cell area and 2,406 hold buffers
(237.6 um2).

The setup margin is thin. The worst path at SS is the one that set
revision A's margin, ``ingest.convert.res_t_4[1]`` to
``ingest.convert.term_5[0][165]``: in B, the 110 ps limit made round 1's
slew repair put two BUFx3 repeaters between the XNOR2x2 and the D pin
(61.1 ps), every cell on the path is SLVT, and the capture register's
leaf buffer already took its step in A. The round ECO's repeater lever
acts only on endpoints under zero, so it left this one at +0.3 ps.

.. image:: b_5.png
   :width: 600

``runs/b_5.png`` is ``make REVISION=b layout-image`` of the final
database.

First sign-off run
------------------

``make REVISION=b signoff-revision`` ran ``signoff run
signoff/vtx_engine_b.toml -j 8 --record`` from 19:58 to 20:40, at commit
46aa703 (the detailed route of A's second build held the route lock until
then):

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 585 s
         fail clock_tree: 3 changes:
           clkbuf_gate_retap_2_1 (was BUFx12_ASAP7_75t_L ..., is BUFx12_ASAP7_75t_SL ..., same net and place)
           clkbuf_leaf_21_solver.multiplier[0].unit.clk (was BUFx8_ASAP7_75t_L, is BUFx8_ASAP7_75t_R, same net and place)
           clkbuf_leaf_25_solver.multiplier[0].unit.clk (was BUFx8_ASAP7_75t_L, is BUFx8_ASAP7_75t_R, same net and place)
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        9 of 9 items passed
   figures: ... setup_slack_ns=0.000288 hold_slack_ns=0.003806 ... eco_share=0.013569
   SIGNOFF FAIL vtx_engine_b (not signed off): 28 passed; failed: frozen

Sign-off's setup at SS, +0.29 ps, equals the flow's last repair. The three
changes are the route repair's clock steps: one tap buffer of a gated
branch to SLVT (round 2's trim) and the two leaf buffers of round 1's skew
repair to RVT, each the same size, at the same place, on the same net.
The specification lets revision B resize clock buffers, and
``[frozen] keep = clock_tree`` counts a new master as a change. Commit
048178b leaves the tree's buffers (``clkbuf_*``) out of ``clock_tree``
with that reason; ``make REVISION=b compare-db`` checks that each clock
cell keeps its place and function and that no clock net gains or loses a
pin. ``signoff run signoff/vtx_engine_b.toml --only frozen`` on the same
database then passed (7 of 7, "frozen.except allows 3 changes").

Sign-off
--------

``signoff run signoff/vtx_engine_b.toml -j 8 --record`` on the same
database at commit 048178b, 21:03 to 21:44, beside the own checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.000288 hold_slack_ns=0.003806 cell_area_um2=15228
            wire_length_um=5.4542e+05 power_mw=47.428 eco_share=0.013569
   SIGNOFF PASS vtx_engine_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**Revision B is signed off on the fourth pass of revision A**: setup
+0.29 ps at SS, hold +3.8 ps at FF, ``eco_share`` 1.36% against 4%, power
47.43 mW at TT (an estimate: typical-only memory views).
``runs/signoff.csv`` holds these figures for B.

Own checks
----------

``make REVISION=b own-checks`` (the rest of ``signoff-revision``), 20:40
to 21:44: every check passed, and each failed on its bad input as it
must. ``signoff-revision`` exited 2 only because its sign-off run was the
first one, with ``frozen`` failing.

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   FIGURE scan_capture_races 45 worst_ff_ps -98.4 worst_ss_ps -149.7 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.00
   FIGURE hold_area_pct 1.52
   FIGURE utilization_pct 59.02
   FIGURE clock_core_clk_registers_ss_skew_ps 66.7
   FIGURE clock_branches_ss_skew_against_mean_ps 25.5
   FIGURE clock_branches_ff_skew_against_mean_ps 14.1
   check-views: PASS
   FIGURE cells_added 1401
   FIGURE cells_removed 0
   FIGURE cells_moved 106
   FIGURE cells_resized 326
   FIGURE cells_changed_pct 1.36

Still open: revision B's ECO on the second build of A (``make alt-b``);
the setup margin at SS is 0.3 ps, under the aim of about 10 ps.
