Release 1.1
===========

``make signoff`` (``flow/release.sh``) ran in the working checkout at commit
1e7de07, on 25 and 26 December 2026, on a machine of 15 cores (Xeon at
2.0 GHz) and 47 GB. Detailed routing runs on 8 threads, the other stages on
4, as in every run. The run ended FAILED on revision B's own checks, for
causes outside the design that are given below; B's own checks then ran
again, whole and alone, in a clean checkout of the same commit on the same
databases, and passed.

What the run built
------------------

Neither revision was rebuilt. Each stage's stamp holds the content of the
files and settings that the stage reads, and none printed ``inputs
changed``:

- Revision A's 15 stages are those of its fourth pass
  (``runs/route_4.rst``), built from the RTL at commit 1f2e32c. The files
  that A's stages read have the same content at 1e7de07; the commits since
  changed only revision B's scripts, the Makefile's rules for B, the
  sign-off configuration of B and the records.
- Revision B's stages are those of ``runs/b_5.rst``: round 1 at commits
  1f2e32c to 6dc7d54, round 2 under the round driver at commit 55c5e11.
  ``eco/b_rounds.sh`` read both statuses again and found round 2's repair
  met and already ``5_8_closed.odb``.

A run from an empty build folder would add revision A's build (about 3
hours 40 minutes here, ``runs/b_2.rst``) and revision B's (3 hours 33
minutes in ``runs/release_1.rst``), about 9 hours in all with the checks
and sign-off runs. That does not fit one
working session on this machine, and has not been made in one piece.

The run
-------

Step 3 of ``flow/release.sh`` now holds the Makefile's route lock from its
start to its end (commit 1e7de07), so that the detailed route of a second
build under ``build/`` does not run beside the two sign-off runs. The
route of ``make alt-b`` (``runs/b_6.rst``) held the lock when step 3 was
reached, and step 3 waited for it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Job
     - Start
     - End
     - Result
   * - A's build
     - 22:30:10
     - 22:30:19
     - up to date
   * - A's own checks
     - 22:30:19
     - 23:30:35
     - pass, and each fails on its bad input
   * - B's build, beside A's own checks
     - 22:30:19
     - 22:30:57
     - up to date
   * - Wait for the route lock
     - 23:30:35
     - 00:58:02
     - held by ``make alt-b``'s route until it was stopped
   * - B's sign-off run
     - 00:58:02
     - 01:33:38
     - SIGNOFF PASS vtx_engine_b, 29 passed
   * - A's sign-off run
     - 01:33:38
     - 02:08:28
     - SIGNOFF PASS vtx_engine, 28 passed
   * - B's own checks, beside the two sign-off runs
     - 00:58:02
     - 02:16:12
     - FAILED: ``scan-capture``, ``scan-shift-bad`` and
       ``scan-capture-bad``, for the causes below

The whole ``make signoff`` took 3 hours 46 minutes (22:30:09 to 02:16:12)
and exited 2.

Why B's own checks failed
-------------------------

Two things done in the same build folder while the run went on, neither
of them in the design:

- At 01:01, commit 16cfd8d changed revision B's route stage
  (``eco/vtx_engine_b_route.tcl`` and the Makefile's rule for it) in the
  checkout that the run was using. ``make scan-capture``, the next of B's
  own checks, then found B's route stage out of date and began to route B
  again. That route waited for the lock that the run itself held, and was
  stopped at 01:38; ``scan-capture`` failed. The Makefile and the route
  script were put back to their content at 1e7de07 for the rest of the
  run, and the route stage's stamp was written again from that content.
  No database of B was changed: the route never started, and the ECO's
  start database was copied again with the same content.
- At 02:03, ``make REVISION=b scan-capture`` was started in a second
  checkout of 1e7de07 on the same build folder, beside the run. The two
  makes rewrote B's first stamp at the same moment, and both failed on it:
  ``scan-shift-bad`` in the run failed to start, so it did not fail "as it
  must". A stop meant for the second checkout's make then hit the run's
  ``scan-capture-bad``.

So the run's verdict on B's own checks says nothing about B; it does show
that the build folder has no guard against a second make on the same
revision, and that a release run needs its checkout left alone.

B's own checks, run again
-------------------------

``make REVISION=b own-checks`` in a clean checkout of commit 1e7de07 with
the same build folder, alone on revision B's folder, 02:16:23 to 03:25:12,
beside the detailed route of ``make alt-b`` (which works in its own
folder). No stage printed ``inputs changed``. Every check passed, and each
then failed on its bad input, as it must; ``make`` exited 0:

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 16.00
   FIGURE hold_area_pct 1.52
   FIGURE utilization_pct 59.02
   FIGURE clock_core_clk_registers_ss_skew_ps 66.7
   FIGURE clock_core_clk_registers_ss_insertion_mean_ps 393.9
   FIGURE clock_branches_ss_skew_against_mean_ps 25.5
   FIGURE clock_branches_ff_skew_against_mean_ps 14.1
   check-views: PASS
   pass  1.36% of revision A's 111062 standard cells added or moved, limit under 4%, and no flop, memory, clock cell or port changed

These equal the figures of ``runs/b_5.rst``, from the same database.

Sign-off
--------

Both sign-off runs are ``signoff run signoff/NAME.toml -j 8 --record`` at
commit 1e7de07. Neither changed ``runs/signoff.csv``: their figures equal
the ones that ``runs/route_4.rst`` and ``runs/b_5.rst`` recorded from the
same databases.

.. code-block:: text

   vtx_engine_b:
   PASS  frozen       7 of 7 items passed   (clock_tree: frozen.except allows 3 changes)
   PASS  slack        39 of 39 items passed
   PASS  goals        9 of 9 items passed
   figures: cell_area_um2=15228 wire_length_um=5.4542e+05 power_mw=47.428
     setup_slack_ns=0.000288 hold_slack_ns=0.003806 eco_share=0.013569
   SIGNOFF PASS vtx_engine_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   vtx_engine:
   PASS  slack        39 of 39 items passed
   PASS  goals        8 of 8 items passed
   figures: cell_area_um2=15104 wire_length_um=5.4327e+05 power_mw=47.396
     setup_slack_ns=0.012384 hold_slack_ns=0.003008
   SIGNOFF PASS vtx_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Sign-off figure
     - Revision A
     - Revision B
   * - Setup, SS, TT, FF
     - +12.4, +166.9, +236.6 ps
     - +0.29, +175.1, +244.1 ps
   * - Hold, SS, TT, FF
     - +7.2, +4.5, +3.0 ps
     - +12.6, +8.4, +3.8 ps, with 10 ps of hold uncertainty
   * - Cell area
     - 15,104.2 um2
     - 15,228.5 um2
   * - Wire length
     - 543,271 um
     - 545,424 um
   * - Power at TT (estimate: typical-only memory views)
     - 47.40 mW
     - 47.43 mW
   * - ECO share
     -
     - 1.36%

Notes that both runs print and that bear on what is signed off are those
of release 1.0 (``runs/release_1.rst``): ``equiv`` and ``rtl`` rest 8 of
32,657 compare points on 20,000 random cycles; ``mutants`` names the five
survivors 14, 20, 23, 99 and 103; paths through the memories, power and IR
drop are estimates.

Release runs
------------

Not run yet. ``signoff run --release`` on each configuration needs the
sign-off run's memory (up to about 24 GB in this run), and it could not
run beside the detailed route of ``make alt-b`` (33.7 GB at its peak) on
this machine's 47 GB. The route was given the machine, since it takes
hours and the release runs take under an hour. The release bars of
release 1.1 are still to be checked on these databases.

A's own checks
--------------

In the run, on the final database of A's fourth pass; each check then
failed on its bad input, as it must:

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   FIGURE reset_unknown_outputs 0
   FIGURE reset_netlist_unknown_outputs 0
   FIGURE slvt_share_pct 15.94
   FIGURE hold_area_pct 1.43
   FIGURE utilization_pct 58.65
   FIGURE clock_core_clk_registers_ss_skew_ps 67.1
   FIGURE clock_branches_ss_skew_against_mean_ps 25.5
   FIGURE clock_branches_ff_skew_against_mean_ps 15.4
   check-views: PASS
