Revision B on the second build of revision A
============================================

Revision B's ECO on the final database of revision A's second build
(``runs/route_5.rst``, ``build/vtx_engine_alt``), in
``build/vtx_engine_b_alt``, by ``make alt-b`` on this machine (15 cores,
47 GB). Timing is the stages' own report, with B's 10 ps of hold
uncertainty and 110 ps transition limit. Detailed routing runs on 8
threads, the rest on 4.

The ECO
-------

``eco/vtx_engine_b.tcl`` at commit e45e2f6, 22:24 to 22:35 on 25 December:

.. code-block:: text

   A's final database, B's limits (extracted wires):
   slow  setup WNS     12.2 TNS        0.0  hold WNS      3.0 TNS        0.0
   fast  setup WNS    238.2 TNS        0.0  hold WNS     -1.0 TNS       -3.1
   698 nets with a load over 100.0 ps on the extracted wires
   82 hold endpoints under 4.0 ps, 82 delay cells inserted
   after the ECO, placement estimate:
   slow  setup WNS     13.0 TNS        0.0  hold WNS     14.4 TNS        0.0
   fast  setup WNS    216.3 TNS        0.0  hold WNS      5.0 TNS        0.0
   revision B ECO: 1361 cells added, 238 resized, 108 moved, of 116213
   2515 nets to route again

These are within a few cells of the ECO on the fourth pass of A
(``runs/b_5.rst``: 1,390 added, 246 resized, 106 moved).

First detailed route: stopped
-----------------------------

The route began at 22:35 with 2,543 nets to route. Three times the router
stopped with DRT-1231 ("Pin ... does not have access point") on the scan
enable pin of a register, and the route stage, as it then was, took the
wires off that cell's nets and began again in the same OpenROAD process:

.. code-block:: text

   attempt 1: stopped at 40% of iteration 0, 2,387 violations so far,
              solver.multiplier[2].unit.carry[28]/SE
   attempt 2: began at 2,387 violations; stopped at 70% of iteration 0,
              6,356 violations so far, solver.c22[12]/SE
   attempt 3: began at 6,356 violations
              iteration 0: 12,811 violations     29 min 7 s
              iteration 1:  6,919 violations     24 min 26 s
              iteration 2: stopped at 70%, lane[7].chi2_lane.record[18]/SE
   attempt 4: began at 6,841 violations

Each attempt in the same process began from the count of violations at
which the stopped one ended, and attempt 3's first iteration ended with
about twice as many as the first route of the ECO on the fourth pass of A
(6,696, then 545 after its second iteration). So the router that an error
stops keeps what it had found, and an attempt begun again in the same
process does not start clean. ``runs/b_3.rst`` fits the same reading: 454
violations stood unchanged after such a restart there. The source of the
router was not read on this point; the counts above are what the log
shows. The run was not converging and was
stopped at 00:58, 2 hours 23 minutes into the route, during attempt 4.

The first stop is on a changed net: the scan enable of
``solver.multiplier[2].unit.carry[28]`` is ``split_net_464``, a net that
the ECO split, and its new buffer abuts the register's left edge. The
other two scan enable nets kept their wires from A. The router raises
DRT-1231 when none of a pin's access points lies inside the box that a
worker routes, so where it stops depends on how the workers cut the die
around the pin, not only on the pin.

Commit 16cfd8d runs each attempt of the route stage in a new process
(``eco/b_route.sh``): an attempt that stops writes its database as
``*_retry.odb`` and a line in ``reports/*_route_attempts.txt``, and the next
process opens that database. The bounds stay as they were: three stops,
then the stage fails; a pass that ends with violations gives its nets to
the next pass, twice at most.

Second detailed route: one process for each attempt
---------------------------------------------------

``make alt-b`` at commit 16cfd8d began the route again from the ECO's
database at 02:16 (the ECO's stamp was unchanged, so the ECO did not run
again). The first two attempts stopped at the same pins as before, each
in a new process:

.. code-block:: text

   == detailed route attempt 1 at 02:16:12
   detailed route attempt 1 on 5_2_eco: 2543 nets to route
       Completing 30% with 2387 violations.
   [ERROR DRT-1231] Pin solver.multiplier\[2\].unit.carry\[28\]$_DFF_P_/SE does not have access point
   == detailed route attempt 2 at 02:39:18
   detailed route attempt 2 on 5_3_eco_retry: 2547 nets to route
       Completing 10% with 0 violations.
       Completing 30% with 2337 violations.
       Completing 60% with 3969 violations.
   [ERROR DRT-1231] Pin solver.c22\[12\]$_DFF_P_/SE does not have access point
   == detailed route attempt 3 at 03:04:35
   detailed route attempt 3 on 5_3_eco_retry: 2552 nets to route
   iteration 0: 6,456 violations
   iteration 1:   565 violations
   iteration 2: 477 violations at 70%, then
   [ERROR DRT-1231] Pin lane\[7\].chi2_lane.record\[18\]$_DFF_P_/SE does not have access point
   == detailed route attempt 4 at 04:08:11
   detailed route attempt 4 on 5_3_eco_retry: 2557 nets to route

So the stops are where the pins are, not an effect of the restarts: all
three pins stopped the router again, in the same order and at about the
same point. The new process begins each attempt at zero violations
(attempt 2 had 3,969 at 60% of its first iteration, where the same
attempt in one process had 6,356, of which 2,387 were the stopped
attempt's), and attempt 3 converged as the route on the fourth pass of A
did (6,456 and 565 against 6,696 and 545) until its stop. Attempt 4, the
last that the stage allows, converged the same way and then stopped at a
fourth pin, which failed the stage at 05:31:

.. code-block:: text

   iteration 0: 6,463 violations
   iteration 1:   580 violations
   iteration 2: 497 violations at 80%, then
   [ERROR DRT-1231] Pin solver.captured\[0\]\[22\]$_DFF_P_/D does not have access point
   Error: vtx_engine_b_route.tcl, 200 detailed route: DRT-1231
   detailed route attempt 4 failed with status 1

That fourth pin is the one that stopped the routes of revision B's ECO on
the second pass of A (``runs/b_1.rst``, ``runs/b_3.rst``). The route of
this build took 3 hours 15 minutes in four attempts and wrote no routed
database, so ``make alt-b`` exited 2 and revision B on this build of A has
not reached sign-off. Each stop so far named another pin, and each
attempt after a stop routed past the pins before it, so the bound of
three stops is what ended this route; raising it would have cost about
25 minutes an attempt here. That change, and a stage that goes on from
the last attempt's database instead of from the ECO's when it is run
again, are the next steps; neither is made.

What the three pins share: each is the scan enable (SE) of an SDFH
register in R0; the stops came 40%, 70% and 70% of the way through an
iteration. Only the first pin's net was one that the ECO changed. Why the
router finds no access point for them inside a worker's box, when its pin
access step reported none without one (``#stdCellPinNoAp = 0``), was not
found.
