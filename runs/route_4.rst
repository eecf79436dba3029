Fourth pass of revision A: clock gates on the register tree
============================================================

Why
---

Release 1.0's revision A signed off with +4.2 ps of setup at SS, and a build
of the same commit on another machine left revision B 5.9 ps short. The
arrival-by-branch report (``scripts/clock_branches.tcl``, new in this pass)
on release 1.0's revision A, with its own extraction, shows why:

- the tree builder gave the 26 core clock gates a tree of their own from
  the ``clk`` port, and padded the register tree (``clk_regs``) with four
  25 ps delay buffers to match it. A path between a gated branch and the
  ungated registers parted at the port, so clock reconvergence gave none of
  the 5% derate back;
- the solver's gate (1,124 registers) hung at 152.7 ps, and its registers
  arrived 17.3 ps before the ungated ones on average.

Of the 100 worst setup paths at SS, 37 ran from ungated registers into the
solver's branch with 73.3 ps of skew against them on average (62.9 to
81.1 ps) and no pessimism given back. Over all 100 paths the skew against
the path was 41.6 ps on average and 81.1 ps at most; at FF 24.0 ps and
45.1 ps.

What changed
------------

Commit 12189ac, with the route repair's guards in 2cdbbc2 and 1f2e32c.

- ``flow/cts.tcl`` and ``flow/clock_balance.tcl``: after the tree is built,
  each gate's own latency (its registers' mean arrival less its clock pin's)
  is measured and the gate is taken off the builder's gate tree. The
  memories are fed first, from that tree's nets as before; what is left of
  it without loads goes (34 buffers and their dummy loads). Each gate is
  then fed from the register tree, its trunk included, at the net whose tap
  reaches it when its registers land on the ungated registers' mean, and the
  branches are balanced to that mean on the placement estimate: a branch
  off by more than 8 ps is fed again from the net whose tap estimate moves
  it closest, or gets a buffer after its gate when early and no net fits. In
  this pass 22 gates were fed again and 12 got a buffer. Four gated
  branches stayed 11 to 19 ps late, where no earlier net was near.
- ``flow/route_eco.tcl`` and ``flow/eco.tcl``, on the extracted wires of
  the detailed route: each gated branch more than 5 ps off the ungated mean
  has its tap buffers (and gate) swapped one threshold flavour at a time,
  undone where hold would fall under 2 ps; then the setup swaps with a
  margin of 12 ps (was 5); the swaps on hold paths under 2 ps (was 0) are
  undone; and each endpoint still under the margin has the cells that carry
  its capture clock slowed one step at a time, its gated branch first and
  then its leaf buffer, kept only where the worst setup slack holds, the
  shortfall shrinks and hold stays over 2 ps. ``eco/hold_swaps.tcl`` then
  runs in revision A too and stops the build, naming the endpoints, when
  setup, hold or transition is still missed.

Stages
------

Run on this machine (15 cores, 47 GB), 4 threads and 8 for detailed
routing, from release 1.0's placed database (placement and earlier inputs
are unchanged). Stage reports, SS unless named:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Release 1.0 setup (WNS, TNS)
     - This pass
     - Hold SS, FF, release 1.0 / this pass
     - Cells, hold buffers, this pass
   * - Clock tree and repair
     - -14.1 ps, -41 ps
     - -1.4 ps, -2.5 ps
     - +8.1, +5.6 / +7.9, +5.1 ps
     - 110,674; 2,025 (202.5 um2; was 2,494, 250.0 um2)
   * - Global route, hold repair
     - -54.4 ps, -5,082 ps
     - -57.6 ps, -3,636 ps
     - +16.0, +9.4 / +18.5, +9.9 ps
     - 111,062; 2,208 (221.1 um2)
   * - Detailed route, extracted
     - -44.2 ps, -1,365 ps
     - -32.9 ps, -409 ps
     - +9.7, +3.5 / +18.3, +3.6 ps
     - 111,062
   * - Route repair, final database
     - +5.5 ps (pass 3), +4.2 ps (release), 0
     - +12.4 ps, 0
     - +3.8, +3.5 / +7.2, +3.0 ps
     - 111,062

Global route had no overflow (M2 and M3 at 35% of their resources). Its
worst paths were the solver's normalization (``diagonal_length[38]`` to
``normal[6][11]``, -57.6 ps), as in pass 3, and read 25 ps worse than the
extracted routes. Detailed routing took 1 h 45 min (1 h 33 min of routing
in six iterations, 23,810 violations after the first, none after the
sixth) with a peak of 32.1 GB.

The route repair on the extracted wires:

.. code-block:: text

   clock trim round 1: 18 swaps     (11 gated branches 5.7 to 16.7 ps late: tap buffers to SLVT)
   clock trim round 2: 11 swaps
   setup round 1: 242 endpoints under 12 ps, worst -33.1 ps, 1095 cells swapped to SLVT
   setup round 2: 10 endpoints under 12 ps, worst 0.0 ps, 22 cells swapped to SLVT
   ...
   setup round 6: 1 endpoints under 12 ps, worst 0.0 ps, 0 cells swapped to SLVT
   hold round 1: 1 swaps undone
   skew round 1: 1 endpoints under 12 ps, worst 3.7 ps, hold 2.8 ps
     ingest.convert.term_5[0][165]$_DFF_P_/D: clkbuf_leaf_79_ingest.convert.clk to BUFx8_ASAP7_75t_R,
       shortfall under the margin 8.3 to 0.0 ps, hold 3.0 ps
   route ECO: 0 cells added, 1158 resized, 0 moved, of 116174
   111022 routed nets, as before the repair
   slow  setup WNS     12.4 TNS        0.0  hold WNS      7.2 TNS        0.0
   fast  setup WNS    240.6 TNS        0.0  hold WNS      3.0 TNS        0.0

The one endpoint that the swaps could not lift is the one that set release
1.0's margin: ``ingest.convert.res_t_4[1]`` to
``ingest.convert.term_5[0][165]``, launched and captured in the same
branch, whose last cell is an XNOR2x2 at SLVT driving 17.5 fF with a
119.5 ps transition at the D pin. Moving its register's leaf buffer to RVT
gave it the capture clock 8.3 ps later. That step was first tried on a copy
of the routed database (repair alone), then made by the stage itself after
commit 1f2e32c; the first run of the stage, without it, ended at +3.7 ps.

The clock tree stage, run again from the same placed database with the
committed scripts in a folder of its own, gave a database with the same
cells, masters, places and nets, and the same stage figures; one cell,
``_172737_``, stood mirrored the other way (R180 against MX), as
``optimize_mirroring`` chose. The scripts' text changed after this pass's
tree was built (two procedures shared with the route repair, and log lines),
and the stage's stamp was renewed by hand.

Sign-off
--------

``signoff run signoff/vtx_engine.toml -j 8 --record`` on this database at
commit 1f2e32c, 32 minutes beside the own checks and revision B's first ECO
stage:

.. code-block:: text

   SIGNOFF PASS vtx_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0 (``runs/release_1.rst``)
     - This pass
   * - setup/func/SS
     - +4.2 ps
     - +12.4 ps, ``lane[2].chi2_lane.record[35]`` to
       ``lane[2].chi2_lane.longitudinal_y[24]``
   * - setup/func/TT, FF
     - +164.1 ps, +234.8 ps
     - +166.9 ps, +236.6 ps, both ``trk_tvalid`` to the convert gate's
       enable
   * - hold, both modes
     - +3.9 ps at FF
     - +3.0 ps at FF, +7.2 ps at SS, ``accum.seed_sums[101]`` to the scan
       input of ``ingest.convert.term_5[0][98]``
   * - Worst transition (limit 160 ps)
     - 143.0 ps at SS
     - 150.0 ps at SS, no pin over at any corner
   * - Clock slew (limit 60 ps), port skew at SS (limit 52.0 ps)
     - 45.3 ps, 26.6 ps (pass 3)
     - 46.4 ps, 22.0 ps
   * - Power at TT (estimate: typical-only memory views)
     - 47.22 mW
     - 47.40 mW
   * - Static IR drop (estimate)
     - 0.78% (VDD), 0.80% (VSS)
     - 0.78% (VDD), 0.80% (VSS)
   * - Cell area, wire length
     - 15,144 um2, 543,057 um
     - 15,104 um2, 543,271 um
   * - DRC, LVS, routing, equivalence, crossings, gate simulation
     - pass
     - pass

The worst setup path at SS no longer runs between branches: it lies inside
one lane's branch, with 40.9 ps of pessimism given back.

Clock arrival by branch
-----------------------

``make clock-tree`` on the final database, each corner on its own
extraction. Release 1.0's figures come from the same scripts run on its
revision A.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - This pass
   * - Skew against the 100 worst setup paths at SS, mean and max
     - 41.6 ps, 81.1 ps
     - 25.5 ps, 54.2 ps
   * - The same at FF
     - 24.0 ps, 45.1 ps
     - 15.4 ps, 34.4 ps
   * - Ungated registers into the solver's branch, among the 100 at SS
     - 37 paths, mean +73.3 ps, no pessimism given back
     - 13 paths, mean +47.0 ps, 19.6 ps given back
   * - Solver's branch against the ungated registers' mean at SS
     - -17.3 ps
     - -4.7 ps
   * - Register skew, insertion mean at SS
     - 81.2 ps, 357.8 ps
     - 67.1 ps, 393.7 ps
   * - Register skew, insertion mean at FF
     - 43.9 ps, 216.1 ps
     - 48.3 ps, 233.6 ps

The insertion delay grew by 36 ps at SS: the gates and the memories' taps
load the register tree's trunk. The largest skews left against a path are
between two gated branches of the solver (``normal`` into ``solve``,
+37.0 ps over 10 paths) and from the ungated registers into the solver
(+47.0 ps), where the clock paths part after the trunk's first delay
buffer. The picture is ``runs/route_4.png`` (``make layout-image``).

Own checks
----------

``make own-checks`` on the same database, beside the sign-off run. Every
check passed, and each failed on its bad input as it must (the clock-tree
case now runs both clock scripts on the placed database):

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   FIGURE scan_capture_races 45 worst_ff_ps -99.4 worst_ss_ps -151.0 simulated 2 apart_wrong 0 pass
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 15.94
   FIGURE hold_area_pct 1.43
   FIGURE utilization_pct 58.65
   FIGURE clock_core_clk_registers_ss_skew_ps 67.1
   FIGURE clock_branches_ss_skew_against_mean_ps 25.5
   FIGURE clock_branches_ff_skew_against_mean_ps 15.4
   check-views: PASS

Revision B's starting point
---------------------------

``make b-start`` on this database (``doc/own_checks_layout.rst``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - This pass
   * - Hold endpoints under B's 10 ps uncertainty
     - 7, worst -2.0 ps at FF (func); none at SS
   * - Nets over 110 ps
     - 331 at SS (278 mended by a resize, 53 need a buffer), 1 at TT and FF
   * - Estimate of cells added and moved
     - 60 added, 278 moved: 0.30% of A's standard cells (limit 4%)

Revision B's build on this database was started after the sign-off run.
Its first ECO round added 1,390 cells, resized 246 and moved 106, and
repaired setup to +14.2 ps at SS on the placement estimate. Its detailed
route (13:21 to 14:46) ended clean in one pass. On the extracted wires the
first repair began at -6.6 ps (a build of release 1.0 on another machine
had read -10.8 ps there) and ended at +0.3 ps at SS: 50 swaps to SLVT, and
two leaf buffers of the solver's branch moved to RVT for
``solver.c11[13]`` and ``solver.c11[15]``, the endpoints that failed that
other build. Hold at FF stood at -0.6 ps on the scan input of
``vertex_x_2[1]`` (three endpoints under 2 ps with no cell to slow that
keeps 20 ps of setup) and 14 pins were over 110 ps, which round 2 is there
to mend. The build then stopped at that repair: the last repair's setting
that ends a build short had reached it as a prerequisite's (fixed in
commit 6dc7d54). The build went on from that repair; revision B is not
signed off on this revision A.
