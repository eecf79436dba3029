Revision B on A's third build, and its hand-off views
=====================================================

Revision B's ECO on revision A's third build (``runs/route_6.rst``), on
the same machine, to write B's hand-off views with SDCs that stand alone.
Its detailed route stopped twice with DRT-1231 and finished in its third
attempt; the round driver then needed a second round, whose first try left
a slow net that no round could mend, and commit 7c65c9c mends it. Revision
B then gave SIGNOFF PASS (30 passed) with +13.1 ps of setup at SS and
+3.5 ps of hold at FF, and its views were written from that database.

.. image:: b_7.png
   :width: 600

``runs/b_7.png`` is ``flow/layout_image.tcl`` and ``flow/layout_image.py``
on the final database, as ``make REVISION=b layout-image`` runs them.

ECO
---

``make REVISION=b views`` at commit 5c805a9, from 14:22; the ECO took
6 minutes:

.. code-block:: text

   slow  setup WNS     13.0 TNS        0.0  hold WNS     14.4 TNS        0.0
   fast  setup WNS    216.3 TNS        0.0  hold WNS      5.0 TNS        0.0
   cells 112483, area 15229.9 um2, hold buffers 2427 (239.5 um2)
   revision B ECO: 1382 cells added, 242 resized, 107 moved, of 116213
   2558 nets to route again

These are estimates on the placement's parasitics. On the second build of
A (``runs/b_6.rst``) the same ECO added 1,361 cells, resized 238 and moved
108, with the same estimate of +13.0 ps and +5.0 ps.

Detailed route
--------------

The route waited for A's sign-off run (the route lock) and started at
14:56. Each attempt takes about 37 minutes on this machine.

- Attempt 1: 6,541 violations after the first iteration, 533 at the
  second, then DRT-1231 on ``sequencer.vertex_output.record[0].stored[36]``
  (pin SE), which ended the attempt short as intended.
- Attempt 2 (15:34): 6,530 violations after the first iteration, then
  DRT-1231 on two pins in one stop, ``ring.core.snapshot[185]`` (SI) and
  ``lane[7].chi2_lane.record[18]`` (SE). The script took one pin a stop,
  so it failed the stage (status 1).

Commit ce93644 takes every pin that a stop names and allows six stops
(the second build of A had stopped four times, at a new pin each time).
The route ran again from the ECO's database at that commit, from 16:14:

- Attempt 1 repeated the first run exactly: 6,541 violations, then 533,
  and the same stop.
- Attempt 2 (16:50) stopped on the same two pins, took both, and wrote the
  line below; attempt 3 (17:28) opened the retry database with 2,601 nets
  to route.

.. code-block:: text

   crash sequencer.vertex_output.record\[0\].stored\[36\]$_DFF_P_/SE sequencer.vertex_output.record\[0\].stored\[36\]$_DFF_P_
   crash lane\[7\].chi2_lane.record\[18\]$_DFF_P_/SE lane\[7\].chi2_lane.record\[18\]$_DFF_P_ ring.core.snapshot\[185\]$_DFF_P_/SI ring.core.snapshot\[185\]$_DFF_P_

Attempt 3 was stopped at 17:30, two minutes in, and taken up again later
on the same machine and build folder: the loop of ``eco/b_route.sh`` ran
from its third attempt by hand, on 8 threads, with
``ROUTE_ATTEMPT_INPUT=5_3_eco_retry``, so that the attempt opened the
retry database and read the attempts file above, as the script's own
third attempt does. It ran from 17:57 to 18:43:

.. code-block:: text

   detailed route attempt 3 on 5_3_eco_retry: 2601 nets to route
   [INFO DRT-0199]   Number of violations = 6547.
   [INFO DRT-0199]   Number of violations = 573.
   [INFO DRT-0199]   Number of violations = 450.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:30:37, elapsed time = 00:38:44, memory = 30875.49 (MB), peak = 33333.95 (MB)
   detailed route attempt 3: 0 violations

The stage's stamp had not changed, so ``make`` took the route as done and
went on from the repair. A ``make`` from an empty build folder runs
attempts 1 and 2 again, which repeated exactly above. Why the router finds
no access point on these scan pins after the ECO is not known; the pin
``lane[7].chi2_lane.record[18]``/SE stopped the route on the second build
of A as well.

Repair and rounds
-----------------

The repair on the extracted routes (``b_repair``), 18:44 to 18:51:

.. code-block:: text

   setup round 1: 16 endpoints under 12 ps, worst -5.2 ps, 104 cells swapped to SLVT
   slew: 43 drivers of nets over 100 ps swapped to SLVT, 7 already SLVT or not swappable
   31 swaps of registers and clock gates undone, which revision B keeps
   route ECO: 0 cells added, 120 resized, 0 moved, of 117595
   rounds: after 5_4_repair: setup 12.30 ps (0 endpoints, 0.00 ps in all), hold -0.92 ps (1 endpoints, -0.92 ps in all), 12 transition pins

The hold miss is ``ingest.convert.term_5[0][13]``/SI at FF, a register
straight into the next one's scan input, with no cell that the swaps may
slow. The round driver started round 2.

**Round 2, first try** (commit f2d2f8e's round script): the round ECO
buffered 9 slow nets, delayed 6 hold endpoints and left one net:

.. code-block:: text

   slow net _009046_: 117.8 ps, driver solver.multiplier\[3\].unit.carry\[31\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
     left: far loads with little setup slack, _126051_/B 22.8 ps
   revision B ECO round 2: 15 cells added, 0 resized, 0 moved, of 117595

The register sits at (166.4, 112.1) um with the scan input of
``sum[31]`` beside it, and its other loads, an XOR2x2 and a MAJx2, lie
26 um away at (167.7, 86.0) um. An SDFHx1 is too weak for that wire, and
revision B keeps its registers' masters, so the slew repair's swap of it
to SLVT was undone. The route of round 2 took 39 minutes (1,013
violations after the first iteration, 0 at the end), and its repair left
setup +13.08 ps and hold +3.49 ps with 4 pins over 110 ps, all on that
net. Round 3's ECO left the net again and changed nothing; its last hold
swaps stopped the stage:

.. code-block:: text

   _126051_/B                            110.00  117.78   -7.78 (VIOLATED)
   _126064_/C                            110.00  117.78   -7.78 (VIOLATED)
   solver.multiplier[3].unit.sum[31]$_DFF_P_/SI  110.00  117.36   -7.36 (VIOLATED)
   solver.multiplier[3].unit.carry[31]$_DFF_P_/QN  110.00  117.35   -7.35 (VIOLATED)
   FAIL  the repair ends short on the extracted wires:
   FAIL    transition: 4 pins over their limit

The round ECO left such a net because a buffer halfway to the far loads
would cost the tight load its delay. Beside the driver, the buffer takes
the whole wire off the register instead, and the register's own delay
falls by more than the buffer adds. Commit 7c65c9c places the buffer so
for a net with a tight far load, and compares each tight load's setup
slack on the placement estimate before and after the changes; the round
fails when one loses more than 1 ps.

**Round 2 again** at commit 7c65c9c, 20:04; its changed script made the
round run again from ``5_4_repair``:

.. code-block:: text

     far loads with little setup slack, _126051_/B 22.8 ps: the buffer goes beside the driver
   estimate before: _126051_/B 34.2 ps
   slow net _009046_: 3 far loads behind eco2_slew12443 at (166.4, 112.0)
   revision B ECO round 2: 16 cells added, 0 resized, 0 moved, of 117595
   estimate after: _126051_/B 57.3 ps

The route (346 nets with the neighbours', 20:10 to 20:43) went from 921
violations to 0, and the repair was met:

.. code-block:: text

   rounds: after 5_7_repair2: setup 13.08 ps (0 endpoints, 0.00 ps in all), hold 3.49 ps (0 endpoints, 0.00 ps in all), 0 transition pins
   rounds: 5_7_repair2 is met and goes on as 5_8_closed.odb

The ``round3_*`` logs in the build folder are the first try's.

**The guard on a bad input.** The round ECO ran once more on a copy of
``5_4_repair`` in a scratch folder, from a copy of commit 7c65c9c whose
far-load guard was raised from 30 ps to 1,000 ps, so that every slow net
took the buffer beside its driver, the strong ones too. The round stopped
before writing its database, on ``net3355``, whose driver is a BUFx12f:

.. code-block:: text

   Error: vtx_engine_b_round2.tcl, 412 a buffer beside its driver cost a tight load over 1.0 ps of setup slack: _131756_/A 367.8 ps to 344.8 ps, _131754_/A1 377.7 ps to 352.8 ps, ...

Final database
--------------

Fill and the final stage, 20:50 to 20:56, with the flow's extraction:

.. code-block:: text

   slow  setup WNS     13.1 TNS        0.0  hold WNS      6.3 TNS        0.0
   fast  setup WNS    240.7 TNS        0.0  hold WNS      3.5 TNS        0.0
   cells 112499, area 15231.4 um2, hold buffers 2427 (239.5 um2)
   L     18565  16.5%
   R     75817  67.4%
   SL    18117  16.1%

Sign-off
--------

``signoff run signoff/vtx_engine_b.toml -j 8 --out
build/signoff/vtx_engine_b_8`` at commit 7c65c9c, 21:11 to 21:40, beside
the own checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  slack        39 of 39 items passed, 572 s
   PASS  power        4 of 4 items passed, 1405 s
   PASS  routing      6 of 6 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1769 s
   SIGNOFF PASS vtx_engine_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths and limits:

.. code-block:: text

   setup/func/SS 0.013082 ns (at least 0), accum.row_2[226]$_DFF_P_/QN to accum.seed_sums[317]$_SDFF_PP0_/D
   hold/func/FF 0.003491 ns (at least 0), accum.seed_sums[198]$_SDFF_PP0_/QN to ingest.convert.term_5[0][165]$_DFF_P_/SI
   setup/shift/SS 4.6039 ns (at least 0), scan_lockup_latch/Q to ring.committed[23]$_SDFF_PP0_/SI
   slew/func/SS: 0 pins over; worst _143575_/A 0.1034 ns (at most 0.11)
   slew/func/FF: 0 pins over; worst _131605_/A1 0.1027 ns (at most 0.11)
   frozen: 1398 cells added, 0 removed, 358 resized, 107 moved, 3188 nets rerouted; eco_share 0.013546

Power 47.44 mW (an estimate: the memories have typical views only). The
figures were not recorded in ``runs/signoff.csv``, which keeps release
1.1's.

Hand-off views
--------------

``make REVISION=b views`` wrote the views from this database at commit
7c65c9c (20:56 to 21:10), the SDCs by ``flow/views_sdc.tcl`` and each
Liberty file in a session of its own corner.

``make REVISION=b check-views`` at commit 7c65c9c, 21:38 to 21:49,
beside the sign-off run:

.. code-block:: text

   ss func: 628 commands read back from vtx_engine_b_func.sdc, 628 from sign-off's reading, 0 differ
   ff func: ring_clk budgets from ring.delay_line[3]$_DFF_P_/CLK at 88.85 ps; sign-off picks ring.delay_line[30]$_DFF_P_/CLK at 87.48 ps (1.37 ps apart, not judged); mean 87.43 ps
   func: core_clk's origin sequencer.vertex_output.record[3].stored[42]$_DFF_P_/CLK lies at most 0.09 ps from the mean over ss, tt, ff; the least for any register is 0.07 ps (sequencer.vertex_output.record[3].stored[44]$_DFF_P_/CLK)
   func: ring_clk's origin ring.delay_line[3]$_DFF_P_/CLK lies at most 1.42 ps from the mean over ss, tt, ff; the least for any register is 1.42 ps (ring.delay_line[3]$_DFF_P_/CLK)
   ss shift: 629 commands read back from vtx_engine_b_shift.sdc, 629 from sign-off's reading, 0 differ
   ss shift: scan_clk budgets from weight_wr_data[18]$_DFF_P_/CLK at 367.09 ps; sign-off picks weight_wr_data[22]$_DFF_P_/CLK at 367.31 ps (-0.22 ps apart, not judged); mean 367.28 ps
     clock to output     166  vtx_tdata[56]      core_clk ^       rise     483.42     486.78    -3.35
   check-views: PASS

Every command of both modes, B's hold uncertainty and transition limit
among them, is the same as sign-off's reading at SS, TT and FF. The
``ring_clk`` origin lies 1.37 ps from sign-off's pick at FF (0.09 ps at
SS, 0.23 ps at TT), as in revision A's views (1.24 ps), and is listed as
a miss. The model's arcs agree with the block as in A's: inputs exactly,
clock to output within -3.35 ps.

Own checks
----------

``make REVISION=b own-checks`` at commit 7c65c9c, 21:11 to 22:10, beside
the sign-off run: every check passed and each failed on its bad input
(``rc=0``).

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   PASS reset simulation of the netlist of 6_final.odb: 0 outputs unknown, 0 outputs failed, 0 reads wrong
   FIGURE slvt_share_pct 16.10
   FIGURE hold_area_pct 1.54
   utilization 52.68% of the core outside memories by standard cells
   core_clk  registers  9671 pins, insertion  345.8 /  395.1 /  413.5 ps (min / mean / max), skew  67.8 ps
   check-views: PASS
   pass  1.35% of revision A's 111101 standard cells added or moved, limit under 4%, and no flop, memory, clock cell or port changed
   check-views failed on the planted faults, as it must
   compare-db failed on the moved flop, as it must
