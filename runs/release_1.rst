Release 1.0
===========

``make signoff`` ran in a clean checkout of commit 8809b69, on 24 and 25
December 2026, on a machine of 15 cores (Xeon at 2.0 GHz) and 47 GB. It
built revision B from revision A's final database through both ECO rounds
to GDS and the views, ran ``signoff`` with ``--record`` for both
revisions, and ran the own checks of both. ``signoff run --release`` then
ran for each configuration at the same commit on the same databases.
Detailed routing runs on 8 threads, the other stages on 4, as in every
run.

Revision A's stages
-------------------

The checkout is the one in which ``make signoff`` rebuilt revision A from
the RTL at commit 1e999fb (``runs/b_2.rst``: 3 hours 43 minutes to the
views). That run was stopped after A's sign-off run. Before this run, the
checkout moved to 8809b69 and the stamp of each of A's 15 stages was made
again: none printed ``inputs changed``, since the files and tool versions
that A's stages read have the same content at both commits. So this run
rebuilt nothing of A; A's databases are that clean build's. A whole run
from an empty build folder would take about 3 hours 40 minutes more on
this machine than the run below, which does not fit one working session
here; it has not been made in one piece.

The run
-------

``flow/release.sh`` (commit 8809b69) runs two jobs at a time, so that the
machine's memory never holds two detailed routes, or a detailed route and
a sign-off run, together:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Job
     - Start
     - End
     - Result
   * - A's build
     - 21:11:25
     - 21:11:33
     - up to date
   * - A's own checks
     - 21:11:33
     - 22:11:48
     - pass, and each fails on its bad input
   * - B's build, beside A's own checks
     - 21:11:33
     - 00:44:06
     - GDS and the views
   * - B's sign-off run
     - 00:44:06
     - 01:30:21
     - SIGNOFF PASS vtx_engine_b, 29 passed
   * - A's sign-off run
     - 01:30:21
     - 02:15:15
     - SIGNOFF PASS vtx_engine, 28 passed
   * - B's own checks, beside the two sign-off runs
     - 00:44:06
     - 01:54:17
     - pass, and each fails on its bad input

The whole ``make signoff`` took 5 hours 4 minutes (21:11:24 to 02:15:15) and exited 0. The most memory in use was
35 GB of 47, at 22:00, while B's first detailed route (32.8 GB at its
peak, as the router reports it) ran beside A's own checks.

Revision B's build
------------------

Every stage of B ran, the first round's too, which in the build of
``runs/b_4.rst`` had been marked up to date with ``make -t`` after its
route stage's script changed:

.. code-block:: text

   == revision B ECO at 21:11:38
   revision B ECO: 1230 cells added, 229 resized, 108 moved, of 116589
   == revision B detailed route at 21:21:05
   eco/vtx_engine_b_reroute.txt: 217 listed nets route again, 0 names not in this database
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:04:19, elapsed time = 01:06:15, memory = 30317.87 (MB), peak = 32805.76 (MB)
   == route_extract at 22:41:31
   setup round 2: 3 endpoints under 5 ps, worst -15.1 ps, 1 cells swapped to SLVT
   route ECO: 0 cells added, 57 resized, 0 moved, of 117819
   hold swaps: 0 cells added, 0 resized, 0 moved, of 117819
   == revision B ECO round 2 at 22:51:07
   revision B ECO round 2: 9 cells added, 1 resized, 1 moved, of 117818
   == revision B round 2 detailed route at 22:59:08
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:48:42, elapsed time = 01:05:58, memory = 30193.75 (MB), peak = 32904.18 (MB)
   == revision B round 2 repair at 00:16:24
   setup round 2: 1 endpoints under 5 ps, worst 0.0 ps, 0 cells swapped to SLVT
   route ECO: 0 cells added, 39 resized, 0 moved, of 117827
   hold swaps: 0 cells added, 0 resized, 0 moved, of 117827
   == fill at 00:26:09
   == final at 00:30:08

B took 3 hours 33 minutes from A's final database to the views. Each
database of B's stages has the same SHA-256 as the one of the build that
``runs/b_4.rst`` signed off: ``0_start.odb``, ``5_2_eco.odb``,
``5_3_eco.odb``, ``5_4_repair.odb``, ``5_6_route2.odb``, ``5_7_repair.odb``
and ``6_final.odb``. The two GDS files differ only in their BGNLIB and
BGNSTR records, which hold the date of writing: a digest of every other
record is the same for both. So on this machine at these thread counts the
flow repeats exactly, and the layout picture of the released revision B
is ``runs/b_4.png`` byte for byte.

Sign-off
--------

Revision B (``build/signoff/vtx_engine_b``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 664 s
   PASS  frozen       6 of 6 items passed, 678 s
   PASS  electrical   13 of 13 items passed, 945 s
   PASS  slack        39 of 39 items passed, 961 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=15255 wire_length_um=5.4462e+05 power_mw=47.245
     period_ns=1.0395 setup_slack_ns=0.00416 hold_slack_ns=0.002364 ... eco_share=0.012074
   SIGNOFF PASS vtx_engine_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision A (``build/signoff/vtx_engine``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 1090 s
   PASS  slack        39 of 39 items passed, 1094 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=15144 wire_length_um=5.4306e+05 power_mw=47.219
     period_ns=1.0395 setup_slack_ns=0.004244 hold_slack_ns=0.003893 ...
   SIGNOFF PASS vtx_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left revision B's rows of ``runs/signoff.csv`` as they were,
since B's database is the one that ``runs/b_4.rst`` recorded. Revision A's
rows held the third pass's figures (``runs/route_3.rst``, built on an
earlier machine); four of them moved to this build's, and commit e787a62
holds them:

.. code-block:: text

   hold_slack_ns   0.003517 -> 0.003893
   setup_slack_ns  0.005492 -> 0.004244
   power_mw        47.2181  -> 47.2187
   wire_length_um  543015   -> 543057

The worst paths at each corner of mode ``func``, as the two runs give
them:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Revision A
     - Revision B
   * - Setup, SS
     - +4.2 ps, ``ingest.convert.res_t_4[1]`` to
       ``ingest.convert.term_5[0][165]``
     - +4.2 ps, ``solver.include_mask[0]`` to ``solver.c11[9]``
   * - Setup, TT and FF
     - +164.1 ps and +234.8 ps, ``trk_tvalid`` to the ingest clock gate
     - +168.0 ps and +237.5 ps, the same path
   * - Hold, SS, TT and FF
     - +4.8 ps, +7.6 ps and +3.9 ps
     - +8.7 ps, +7.4 ps and +2.4 ps, with 10 ps of hold uncertainty
   * - Worst transition, SS, TT and FF
     - 143.0 ps, 121.8 ps and 120.0 ps, against 160 ps
     - 104.3 ps, 98.6 ps and 103.9 ps, against 110 ps
   * - Static IR drop
     - 0.78% (VDD), 0.80% (VSS), estimates
     - the same
   * - Power at TT
     - 47.22 mW, an estimate
     - 47.25 mW, an estimate
   * - Mutants caught
     - 27 of 30, 18 of 20 in control
     - the same

Notes that both runs print and that bear on what is signed off:

- ``equiv``: "not a full proof: 8 of 32657 compare points rest on 20000
  random cycles", naming bits 0 to 2 of
  ``ingest.gen_sum[5].gen_bank[0].total`` and five more. The equivalence
  of those eight points with the RTL is shown by simulation, not proved.
- ``mutants``: the five survivors of ``doc/verification.rst`` (14, 20,
  23, 99, 103).
- Paths through the memories, power and IR drop are estimates, since the
  memories have only a typical timing and power view.

Own checks
----------

Both revisions, on the final databases of this run; each check then
failed on its bad input, as it must:

.. code-block:: text

   revision A
   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   PASS reset simulation of the netlist of 6_final.odb: 0 outputs unknown, 0 outputs failed, 0 reads wrong
   pass  SLVT share 16.77% of 111477 cells, limit 35%
   pass  hold cells 1.71% of standard-cell area, limit under 10%
   FIGURE utilization_pct 58.77
   core_clk  registers  9671 pins, insertion  320.1 /  357.8 /  401.3 ps (min / mean / max), skew  81.2 ps
   check-views: PASS

   revision B
   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   PASS reset simulation of the netlist of 6_final.odb: 0 outputs unknown, 0 outputs failed, 0 reads wrong
   pass  SLVT share 16.83% of 112715 cells, limit 35%
   pass  hold cells 1.75% of standard-cell area, limit under 10%
   FIGURE utilization_pct 59.10
   core_clk  registers  9671 pins, insertion  322.2 /  358.3 /  401.4 ps (min / mean / max), skew  79.2 ps
   check-views: PASS
   pass  1.21% of revision A's 111477 standard cells added or moved, limit under 4%, and no flop, memory, clock cell or port changed

The clock figures are at SS. The four-state reset simulation of the RTL
passed for both (``reset_unknown_outputs 0``).

Release bars
------------

``signoff run --release`` runs for each configuration on the release
databases, each with its own ``--out``: revision B's at commit 8809b69 (its
rows of ``runs/signoff.csv`` are the same at e787a62), started at
01:34:58 with 4 jobs beside the release run's last jobs, and revision A's
at commit e787a62, started at 02:27:25 with 8 jobs:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vtx_engine_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (01:34:58 to 02:51:43)

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (02:27:25 to 03:05:33)

Both configurations pass the release bars: no open item, and every
recorded figure within the record check's bounds.

What stays open
---------------

- The run above did not rebuild revision A: A's stages come from the
  same checkout's clean build at commit 1e999fb, with inputs of the same
  content. A run from an empty build folder of both revisions would take
  about 8 hours 45 minutes on this machine (A's 3 hours 43 minutes to the
  views, then this run's 5 hours 4 minutes).
- Four vertices need at least 16 fits and the requirements allow 14, so
  the engine gives at most three (*Design review*, M1): the
  ``four_vertices`` row of ``signoff/pending``.
- Five mutants survive, with a written reason why no legal input reaches
  them (``doc/verification.rst``).
- Eight compare points of the equivalence check rest on random cycles, not
  on a proof (above).
- The scan capture check loads random states, not test patterns.
- Detailed routing repeats exactly on one machine type, but not across
  machines (``runs/b_2.rst``).
