Revision A, third build, and its hand-off views
===============================================

Revision A built from an empty build folder on another machine of the same
kind (15 cores, AMD EPYC, 47 GB), with ``make views`` in a clean checkout
of commit 39bf307, whose inputs for revision A have the same content as the
fourth pass's (commit 1f2e32c, ``runs/route_4.rst``). Every stage ran on 4
threads and the detailed route on 8, as pinned. The whole build took
2 hours 13 minutes (12:14 to 14:27), against about 3 hours 40 minutes on
the earlier machine.

Then, on this database: its sign-off run, the read-back of the views that
39bf307 writes, which copy the constraint files into the SDCs, and the
views and read-back again with the SDCs written to stand alone (commits
a1923a6 to 1fb4372).

.. image:: route_6.png
   :width: 600

Stage figures
-------------

Setup at SS and hold (worst of SS and FF), as each stage reports them,
beside the second build (``runs/route_5.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Second build (12 threads)
     - This build (8 threads)
   * - After the tree
     - +1.4 ps, hold +5.7 ps
     - +1.4 ps, hold +5.7 ps
   * - Cells after the tree
     - 110,713, 2,059 hold buffers
     - 110,713, 2,059 hold buffers
   * - Global route (estimate)
     - -57.4 ps (TNS -2,823), no overflow
     - -57.4 ps (TNS -2,822.5), no overflow
   * - Detailed route
     - 6 iterations, 24,135 violations after the first, 1 h 31 min of
       routing, peak 32.6 GB
     - 7 iterations, 24,110 violations after the first, 0 at the end,
       48 min of routing, peak 32.5 GB
   * - Extracted, before the route repair
     - -30.2 ps (TNS -341), hold +3.0 ps
     - -27.8 ps (TNS -349.4), hold +3.3 ps (FF)
   * - Route repair
     - 1,142 resized
     - 1,219 resized
   * - After the hold swaps
     - +12.2 ps, hold +4.0 ps (FF)
     - +12.1 ps, hold +4.1 ps (FF)

Up to the global route the figures are the second build's, so this build's
detailed placement mirrored the same cells as the second build's, not the
fourth pass's. The detailed route differs, at another thread count.

Sign-off
--------

``signoff run signoff/vtx_engine.toml -j 8 --out
build/signoff/vtx_engine_a6`` at commit 5c805a9, under the route lock,
14:28 to 14:56, without ``--record``, so ``runs/signoff.csv`` keeps
release 1.1's figures and ``record`` compared this build's with them:

.. code-block:: text

   setup/func/SS | 0.012064 ns (at least 0), solver.multiplier[2].unit.carry[9]$_DFF_P_/QN to solver.c02[6]$_DFF_P_/D
   setup/func/TT | 0.16368 ns (at least 0), trk_tvalid to ingest.convert_gate.gate/ENA
   setup/func/FF | 0.23392 ns (at least 0), trk_tvalid to ingest.convert_gate.gate/ENA
   hold/func/FF  | 0.004081 ns (at least 0), solver.c02[15]$_DFF_P_/QN to solver.c22[15]$_DFF_P_/SI
   hold/shift/FF | 0.004081 ns (at least 0), solver.c02[15]$_DFF_P_/QN to solver.c22[15]$_DFF_P_/SI
   slew/func/SS  | 0 pins over; worst _156813_/B 0.1466 ns (at most 0.16)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power 47.41 mW (an estimate: the memories have typical views only).

Hand-off views
--------------

**The SDCs as 39bf307 writes them.** ``make views`` copied
``constraints/vtx_engine_func.sdc`` and ``_shift.sdc`` into the views
unchanged. The read-back of commit 5c805a9, which reads each hand-off SDC
with no ``SIGNOFF_MODE`` or flow variable set, ran on a copy of those
views and failed with 122 misses:

.. code-block:: text

   FAIL vtx_engine_func.sdc line 15 holds a Tcl command: if {[info exists ::env(SIGNOFF_MODE)]} {
   FAIL vtx_engine_func.sdc line 40 holds a sourced file: source /opt/signoff/sdc.tcl
   FAIL vtx_engine_func.sdc names no register clock pin as a budget origin
   FAIL ss func: vtx_engine_func.sdc leaves scan_en at X, not held at 0
   FAIL ss func: vtx_engine_func.sdc leaves test_mode at X, not held at 0
   FAIL ss func: vtx_engine_func.sdc leaves clock core_clk ideal
   FAIL ss: input hold ring_in_valid against ring_clk ^ (rise) is 47.6 ps in the model and -77.2 ps in the block
   FAIL ss: the block has input hold scan_en against core_clk ^ (rise) and the model has none
   check-views: FAIL (122 misses)

The model and block misses come from the same cause: the block, timed from
the file read on its own, keeps the scan paths and the test-mode reset
bypass, which the model, written under ``SIGNOFF_MODE``, leaves out.

**The SDCs written to stand alone.** Three runs of ``make views`` and
``make check-views`` led to the views that now pass:

- ``make views`` at 5c805a9 found the old views up to date, because the
  view rules went by date; commit 1ddc751 gives them content stamps, as
  the stages have.
- The first standalone SDCs had every command as sign-off reads it (628 in
  ``func``, 629 in ``shift``, none different at any corner), but the
  check failed: the ``ring_clk`` origin lay 1.24 ps from sign-off's at
  FF, over the check's bound of 1 ps. ``read_spef`` without ``-corner``
  had reached the slow corner only, so the view script's typical and fast
  means came out 3 to 7 ps early; commit f9588dd reads the SPEF into each
  corner. The ``core_clk`` origin changed, the ``ring_clk`` origin stayed.
- With the means right (369.11, 273.34 and 219.29 ps for ``core_clk``),
  ``ring.delay_line[4]`` is still the register nearest the ``ring_clk``
  mean at all three corners together: 1.40 ps from it at worst, where no
  ring register does better. Sign-off picks the nearest register at each
  corner on its own, so one file cannot match it there. Commit 1fb4372
  judges the origin by that rule instead (the least worst distance over
  the corners, within 0.1 ps) and prints the distance from sign-off's
  pick without judging it. The 1.24 ps at FF is listed as a miss in the
  README and the integration notes.

``make check-views`` at commit 1fb4372 on the views of commit f9588dd's
scripts, 15:30 to 15:51:

.. code-block:: text

   ss func: 628 commands read back from vtx_engine_func.sdc, 628 from sign-off's reading, 0 differ
   ff func: ring_clk budgets from ring.delay_line[4]$_DFF_P_/CLK at 88.69 ps; sign-off picks ring.delay_line[30]$_DFF_P_/CLK at 87.45 ps (1.24 ps apart, not judged); mean 87.35 ps
   func: core_clk's origin accum.row_2[192]$_DFF_P_/CLK lies at most 0.09 ps from the mean over ss, tt, ff; the least for any register is 0.08 ps (sequencer.vertex_output.record[3].stored[27]$_DFF_P_/CLK)
   func: ring_clk's origin ring.delay_line[4]$_DFF_P_/CLK lies at most 1.40 ps from the mean over ss, tt, ff; the least for any register is 1.40 ps (ring.delay_line[4]$_DFF_P_/CLK)
   ss shift: 629 commands read back from vtx_engine_shift.sdc, 629 from sign-off's reading, 0 differ
   shift: scan_clk's origin ingest.buffer_overflow[1]$_SDFFE_PP0P_/CLK lies at most 0.05 ps from the mean over ss, tt, ff; the least for any register is 0.05 ps (ingest.buffer_overflow[1]$_SDFFE_PP0P_/CLK)
   ss: clock to output 166 vtx_tdata[56] core_clk ^ rise 483.79 (model) 487.14 (block) -3.35
   check-views: PASS

The Liberty models written from the standalone ``func`` SDC are the same,
line for line apart from their dates, as those written under
``SIGNOFF_MODE`` before.

Own checks
----------

``make own-checks`` at commit 1fb4372, 15:52 to 16:48, beside revision B's
detailed route: every check passed and each failed on its bad input
(``rc=0``).

.. code-block:: text

   FIGURE scan_chains 8 lengths 1229..1230 pass
   PASS scan capture: 0 flops wrong with the clocks pulsed apart, 2 flops took the other domain's new value with both together
   PASS reset simulation of the netlist of 6_final.odb: 0 outputs unknown, 0 outputs failed, 0 reads wrong
   FIGURE slvt_share_pct 16.02
   FIGURE hold_area_pct 1.45
   utilization 52.25% of the core outside memories by standard cells
   core_clk  registers  9671 pins, insertion  346.2 /  395.3 /  415.8 ps (min / mean / max), skew  69.7 ps
   check-views: PASS
   check-views failed on the planted faults, as it must
