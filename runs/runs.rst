Runs
====

Each row is one run of the flow at the commit named, on 4 threads (8 for
detailed routing). Timing is setup at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps of uncertainty, as the stage reports it: ideal
clocks up to placement, the propagated tree from then on, with placement
parasitics after the tree and the routed estimate after global routing.
Hold is the worst of the SS and FF corners. Overflow and DRC are not
measured before routing, so those columns stay empty until then. The
``route_1`` row gives sign-off's figures on the extracted layout, with
DRC as sign-off's router check found it.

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
   * - place_3
     - 7e71edb
     - Detailed placement
     - -19.5
     - -238.5
     -
     -
     -
     - 18,747 (57%), 106,026 cells and 5,096 taps
   * - cts_1
     - 35d083c
     - Clock tree and repair
     - -102.3
     - -9,088
     - 8.3
     -
     -
     - 15,180 of standard cells, 111,538 cells
   * - grt_1
     - 35d083c
     - Global route and hold repair
     - -139.2
     - -23,689
     - 10.0
     - 0
     -
     - 15,204 of standard cells, 111,756 cells
   * - route_1
     - 98655a5
     - Detailed route, fill, final database and GDS
     - -109.8
     - -10,489
     - 0.3
     - 0
     - 0
     - 15,204 of standard cells, 111,756 cells
   * - cts_2
     - cefaba3
     - Clock tree, balance and repair
     - -29.3
     - -680
     - 7.9
     -
     -
     - 15,185 of standard cells, 111,600 cells
   * - grt_2
     - cefaba3
     - Global route and hold repair
     - -64.1
     - -6,670
     - 8.3
     - 0
     -
     - 15,215 of standard cells, 111,886 cells

   * - route_2
     - cefaba3
     - Detailed route, extracted, before repair
     - -45.9
     - -2,967
     - 1.0
     - 0
     - 0
     - 15,215 of standard cells, 111,886 cells
   * - route_2
     - bdc75ee
     - Route repair by threshold swaps, final database
     - -40.6
     - -1,473
     - 1.0
     - 0
     - 0
     - 15,215 of standard cells, 111,886 cells
   * - cts_3
     - bdc75ee
     - Clock tree, balance and repair (RTL change)
     - -14.1
     - -41
     - 5.6
     -
     -
     - 15,109 of standard cells, 111,117 cells
   * - grt_3
     - bdc75ee
     - Global route and hold repair
     - -54.4
     - -5,082
     - 9.4
     - 0
     -
     - 15,144 of standard cells, 111,477 cells
   * - route_3
     - bdc75ee
     - Detailed route, extracted, before repair
     - -44.2
     - -1,365
     - 3.5
     - 0
     - 0
     - 15,144 of standard cells, 111,477 cells
   * - route_3
     - bdc75ee
     - Route repair by threshold swaps, final database
     - +5.5
     - 0
     - 3.5
     - 0
     - 0
     - 15,144 of standard cells, 111,477 cells
   * - b_1
     - 936c844
     - Revision B: ECO, incremental route, repair, final database
     - -13.5
     - -148
     - -1.4
     - 0
     - 582
     - 15,346 of standard cells, 113,729 cells
   * - b_2
     - 1e999fb
     - Revision A rebuilt on a slower machine: route repair, final database
     - +4.2
     - 0
     - 3.9
     - 0
     - 0
     - 15,144 of standard cells, 111,477 cells
   * - b_2
     - edfad47
     - Revision B: second ECO, placement estimate before detailed route
     - +6.3
     - 0
     - 5.0
     -
     -
     - 15,254 of standard cells, 112,707 cells

   * - b_3
     - 1b4c8aa
     - Revision A rebuilt (as ``b_2``): own checks and ``signoff run --release``, SIGNOFF PASS
     - +4.2
     - 0
     - 3.9
     - 0
     - 0
     - 15,144 of standard cells, 111,477 cells
   * - b_3
     - 919d49e
     - Revision B: second ECO, changed nets alone routed; first detailed route pass
     - +6.3
     - 0
     - 5.0
     -
     - 454
     - 15,254 of standard cells, 112,707 cells
   * - b_4
     - e81c55d
     - Revision B: second ECO round on the routed first round; sign-off
     - +4.2
     - 0
     - 2.4
     -
     - 0
     - 15,255 of standard cells, 112,715 cells
   * - release_1 (A)
     - 8809b69
     - Release 1.0: ``make signoff``, revision A up to date; sign-off and ``--release``
     - +4.2
     - 0
     - 3.9
     -
     - 0
     - 15,144 of standard cells, 111,477 cells
   * - release_1 (B)
     - 8809b69
     - Release 1.0: ``make signoff``, revision B rebuilt; sign-off and ``--release``
     - +4.2
     - 0
     - 2.4
     -
     - 0
     - 15,255 of standard cells, 112,715 cells
   * - route_4
     - 12189ac
     - Clock tree stage
     - -1.4
     - -2.5
     - 5.1
     -
     -
     - 15,065 of standard cells, 110,674 cells
   * - route_4
     - 12189ac
     - Global route and hold repair
     - -57.6
     - -3,636
     - 9.9
     - 0
     -
     - 15,104 of standard cells, 111,062 cells
   * - route_4
     - 1f2e32c
     - Route repair, final database; sign-off (SIGNOFF PASS)
     - +12.4
     - 0
     - 3.0
     -
     - 0
     - 15,104 of standard cells, 111,062 cells
   * - route_5 (alt)
     - 34d3eb6
     - Second build of A: clock tree stage
     - +1.4
     - 0
     - 5.7
     -
     -
     - 15,069 of standard cells, 110,713 cells
   * - route_5 (alt)
     - 34d3eb6
     - Global route and hold repair
     - -57.4
     - -2,823
     - 10.0
     - 0
     -
     - 15,107 of standard cells, 111,101 cells
   * - route_5 (alt)
     - 048178b
     - Detailed route on 12 threads, route repair; sign-off (SIGNOFF PASS)
     - +12.2
     - 0
     - 4.0
     -
     - 0
     - 15,107 of standard cells, 111,101 cells
   * - b_5
     - 55c5e11
     - Revision B on route_4: round 1 repair (status)
     - +0.3
     - 0
     - -0.6
     -
     - 0
     -
   * - b_5
     - 048178b
     - Round 2, closed; sign-off (SIGNOFF PASS)
     - +0.3
     - 0
     - 3.8
     -
     - 0
     - 15,228 of standard cells, 112,463 cells
   * - release_2
     - 1e7de07
     - Release 1.1: ``make signoff``, both revisions up to date;
       SIGNOFF PASS for both
     - +12.4 (A), +0.29 (B)
     - 0
     - 3.0 (A), 3.8 (B)
     -
     - 0
     - A 111,062 cells, B 112,463 cells
   * - b_6 (alt)
     - e45e2f6
     - Revision B on route_5: ECO; first detailed route stopped, not
       converging
     - +13.0 (estimate)
     - 0
     - 5.0 (estimate)
     -
     - 6,919 when stopped
     - 112,462 cells
   * - b_6 (alt)
     - 16cfd8d
     - Second detailed route, one process an attempt: failed at its
       fourth stop (DRT-1231)
     -
     -
     -
     -
     - 497 when stopped
     - 112,462 cells
   * - route_6
     - 39bf307
     - Third build of A, another machine, empty build folder: clock tree
       stage
     - +1.4
     - 0
     - 5.7
     -
     -
     - 15,069 of standard cells, 110,713 cells
   * - route_6
     - 39bf307
     - Global route and hold repair
     - -57.4
     - -2,823
     - 10.0
     - 0
     -
     - 15,107 of standard cells, 111,101 cells
   * - route_6
     - 39bf307
     - Detailed route on 8 threads, route repair; sign-off at 5c805a9
       (SIGNOFF PASS)
     - +12.1
     - 0
     - 4.1
     -
     - 0
     - 15,107 of standard cells, 111,101 cells
   * - b_7
     - 5c805a9
     - Revision B on route_6: ECO
     - +13.0 (estimate)
     - 0
     - 5.0 (estimate)
     -
     -
     - 112,483 cells
   * - b_7
     - ce93644
     - Detailed route, three attempts (two DRT-1231 stops), and repair
     - +12.3
     - 0
     - -0.9
     -
     - 0
     - 112,483 cells
   * - b_7
     - 7c65c9c
     - Round 2 (its second try), final; sign-off (SIGNOFF PASS)
     - +13.1
     - 0
     - 3.5
     -
     - 0
     - 15,231 of standard cells, 112,499 cells

Records
-------

- ``synth_1.rst``: first synthesis, cell count per unit and the lane count.
- ``place_1.rst``: first floorplan and placement at 962 MHz.
- ``place_2.rst``: synthesis and placement after the second review's RTL
  changes.
- ``place_3.rst``: placement of the frozen RTL.
- ``cts_1.rst``: the clock tree, its trials and the hold buffers on the
  worst paths.
- ``grt_1.rst``: global route, and why it repairs hold only.
- ``route_1.rst``: detailed route, and the two runs lost to memory and to
  fill.
- ``signoff_1.rst``: the first whole sign-off run of revision A, with the
  own checks.
- ``b_start_1.rst``: revision B's starting point on the second pass.
- ``cts_2.rst``: the tree balanced from the floorplan, the memories' own
  clock drivers, hold repair that keeps setup, global route, and the trial
  of repair on the extracted routes.
- ``route_2.rst``: the second pass's detailed route and route repair, the
  cause of its open nets, and the RTL change that followed.
- ``b_1.rst``: revision B's ECO, its trial on the second pass's A, and its
  first run on the signed-off A.
- ``route_3.rst``: the third pass, from synthesis of the changed RTL, built
  by ``make signoff`` in a clean checkout, with its sign-off run.
- ``b_2.rst``: revision A rebuilt from a clean checkout on a slower machine,
  with its sign-off run, and revision B's second ECO.
- ``b_3.rst``: revision A's own checks and release run on the rebuilt
  database, and revision B's second ECO with only the changed nets routed.
- ``b_4.rst``: revision B's second ECO round on the first round's routed
  database, its route and its sign-off run (SIGNOFF PASS).
- ``release_1.rst``: release 1.0, ``make signoff`` of both revisions in a
  clean checkout, its sign-off runs, own checks and release runs.
- ``route_4.rst``: revision A's fourth pass, with the clock gates hung from
  the register tree, the arrival-by-branch report before and after, the
  route repair's clock steps and its sign-off run.
- ``route_5.rst``: the second build of revision A (``make alt-a``), with
  its detailed route on 12 threads, which stages agree with the fourth
  pass byte for byte, and its sign-off run (SIGNOFF PASS).
- ``b_5.rst``: revision B on the fourth pass of A, its rounds under the
  round driver, and its sign-off runs.
- ``release_2.rst``: release 1.1, ``make signoff`` at commit 1e7de07 with
  both revisions up to date, why B's own checks failed in it, their run
  again, and the release runs.
- ``b_6.rst``: revision B's ECO on the second build of A, its first
  detailed route that stopped three times in one process, and the change
  to one process for each attempt.
- ``route_6.rst``: the third build of revision A, on another machine from
  an empty build folder, its sign-off run (SIGNOFF PASS), and its hand-off
  views: the read-back failing on the SDCs copied from the constraints,
  then passing on the SDCs written to stand alone.
- ``b_7.rst``: revision B on the third build of A: its ECO, its detailed
  route, whose stops on two pins at once led to commit ce93644, the round
  that a register too weak for its wire stopped until commit 7c65c9c, its
  sign-off run (SIGNOFF PASS), hand-off views and own checks.
