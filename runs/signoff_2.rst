Whole sign-off run, second pass
===============================

``signoff run signoff/vtx_engine.toml -j 8 --record`` on the final database
that the flow of commit cefaba3 built (``runs/cts_2.rst``), after ``make gds
views``. The run took 19 minutes. Verdict: SIGNOFF FAIL, 22 checks passed;
crossings, routing, lvs and parasitics failed; slack and electrical open.

.. code-block:: text

   FAIL  lvs          opens: 573 of 111859 nets open: _046080_ (_120788_/Y on M1 at 151.130 93.114 um does not reach _120789_/A) ...
   FAIL  crossings    other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  parasitics   SS: 573 of 111837 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  routing      opens: 573 of 111857 signal nets open
   OPEN  slack        setup/func/SS: -0.029817 ns, solver.include_third[0]$_DFF_P_/QN to solver.c11[10]$_DFF_P_/D; 39 of 20926 endpoints miss, by 0.5266 ns in all
   OPEN  electrical   slew/func/SS: 1 pins over; worst _156658_/B 0.1632 ns (at most 0.16)
   PASS  constrained  19 of 19 items passed

Diagnosis
---------

Opens
   The repair on the extracted routes kept 201 swaps, and some of them
   changed a cell's size at the same width. Sizes of one width have their
   pins in other places, so the routed M1 no longer reaches them: the same
   573 nets fail routing, lvs and parasitics. Fix, in the commit that
   brings this record: the stage keeps threshold swaps only (the same cell
   name but for its flavour), and the ECO procedures count any other swap
   as a change that needs new routes. Not run yet.

   Correction: that diagnosis was wrong. The global router's incremental
   window destroyed the wires of the nets on resized cells; the swaps were
   threshold swaps already. ``runs/route_2.rst`` has the cause, the fix and
   its run.

Crossings
   With both resets held by case analysis in shift mode, the crossing
   entry that took them in that mode matches nothing. Fix: the entry is
   gone from ``signoff/vtx_engine.common.toml``. Not run yet.

Slack
   39 endpoints, all of the solver's ``c11``, launched by
   ``solver.include_third[0]``, as ``runs/cts_2.rst`` describes. The cause
   is in the RTL.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff_1
     - This run
   * - Setup WNS at SS, failing endpoints
     - -109.8 ps, 291
     - -29.8 ps, 39
   * - Hold WNS
     - +0.3 ps
     - +1.0 ps
   * - Pins over the transition limit at SS
     - 155
     - 1 (163.2 ps)
   * - constrained (reset ports in shift mode)
     - fail
     - pass
   * - Power
     - 46.8 mW
     - 47.0 mW (estimate: typical-only memory views)
   * - Cell area
     - 15,204 um2
     - 15,215 um2

``runs/signoff.csv`` holds this run's figures (``--record``). The own
checks were not run on this database before the session ended.
