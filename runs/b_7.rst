Revision B on A's third build: ECO and an unfinished route
==========================================================

Revision B's ECO on revision A's third build (``runs/route_6.rst``), on
the same machine, to write B's hand-off views with SDCs that stand alone.
It did not reach a routed database: it was stopped during its third route
attempt to land the records, so revision B has no new views and no
sign-off here.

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

Attempt 3 was stopped at 17:30, two minutes in, so that the records could
land within the working session; no routed database of B was written.
The pin ``lane[7].chi2_lane.record[18]``/SE stopped the route on the
second build of A as well. Why the router finds no access point on these
scan pins after the ECO is not known.
