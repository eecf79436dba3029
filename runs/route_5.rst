Revision A, second build (alt)
==============================

Revision A built a second time from the same committed inputs, in a build
folder of its own (``build/vtx_engine_alt``), with its detailed route on
12 threads instead of 8: the first half of ``make alt-a`` (``make
REVISION=a BUILD=build/vtx_engine_alt ROUTE_THREADS=12`` to the GDS and
the views), at commits 34d3eb6 to b7df994, whose inputs for revision A
have the same content as the fourth pass's (commit 1f2e32c,
``runs/route_4.rst``). Every other stage ran on 4 threads, on this machine
(15 cores, 47 GB), beside revision B's second round. The detailed route
waited for B's route to end (the route lock).

Which stages agree with the fourth pass
---------------------------------------

The SHA-256 of each stage's database against the fourth pass's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Against the fourth pass
   * - Synthesis (``1_synth.v``)
     - Differs only in the source paths that Yosys writes into its
       attributes (the fourth pass was synthesised in another checkout
       folder); the cells and nets are the same
   * - Floorplan, macros, pins, grid, scan swap, global placement, scan
       stitching
     - The same, byte for byte
   * - Detailed placement (``3_place.odb``)
     - Differs: the same cells at the same origins, with three cells
       mirrored the other way (``_172737_``, and the scan flops
       ``accum.seed_sums[283]`` and ``ingest.gen_sum[7].bank_copy``), as
       ``optimize_mirroring`` chose. The stage ran on 4 threads both times
       from the same database. OpenROAD's change "dpl: make
       optimize_mirroring deterministic" names that step as not
       repeatable; the installed OpenROAD (26Q2) shows it. This is the
       same cell that the fourth pass's clock tree stage had mirrored on a
       rerun (``runs/route_4.rst``), so that weakness lies in the
       detailed placement step, which the clock tree stage runs too.
   * - Clock tree, global route, detailed route and after
     - Differ, from the placement on; the detailed route ran at another
       thread count as well

Stage figures
-------------

Setup at SS and hold (worst of SS and FF), as each stage reports them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Fourth pass (8 threads)
     - This build (12 threads)
   * - After the tree
     - -1.4 ps (TNS -2.5), hold +5.1 ps
     - +1.4 ps, hold +5.7 ps
   * - Cells after the tree
     - 110,674, 2,025 hold buffers
     - 110,713, 2,059 hold buffers
   * - Global route (estimate)
     - -57.6 ps (TNS -3,636), no overflow
     - -57.4 ps (TNS -2,823), no overflow
   * - Detailed route
     - 6 iterations, 23,810 violations after the first, 1 h 33 min of
       routing, peak 32.1 GB
     - 6 iterations, 24,135 violations after the first, 1 h 31 min of
       routing, peak 32.6 GB
   * - Extracted, before the route repair
     - -32.9 ps (TNS -409)
     - -30.2 ps (TNS -341), hold +3.0 ps
   * - Route repair
     - 1,158 resized; the last endpoint lifted by its leaf buffer
     - 1,142 resized; no endpoint left under the 12 ps margin
   * - After the hold swaps
     - +12.4 ps, hold +3.0 ps (FF)
     - +12.2 ps, hold +4.0 ps (FF)

Twelve threads did not make the detailed route faster on this machine:
the first iteration took 27 min 35 s against 28 min 55 s, with the
processor time over the elapsed time at about 7.6 in both.

Sign-off
--------

``make alt-a`` then found the build up to date and ran ``signoff run
signoff/vtx_engine.toml -j 8 -D a_build=build/vtx_engine_alt --out
build/signoff/vtx_engine_alt`` (no ``--record``), 20:24 to 21:03, at
commit 048178b, beside revision B's sign-off run:

.. code-block:: text

   setup/func/SS:  0.012178 ns, solver.select[24]$_DFF_P_/QN to solver.multiplier[2].unit.sum[29]$_DFF_P_/D
   setup/func/TT:  0.1649 ns;  setup/func/FF: 0.23522 ns
   hold/func/FF:   0.004025 ns, ingest.gen_sum[6].gen_bank[0].total[0]$_DFF_P_/QN to weight_wr_data[171]$_DFF_P_/SI
   hold/shift/FF:  0.004025 ns, the same path
   slew/func/SS:   0 pins over; worst _156526_/B 0.1441 ns (at most 0.16)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vtx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**This second build of revision A is signed off** (29 passed, with
``record`` comparing its figures with the fourth pass's in
``runs/signoff.csv`` within their bounds):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Fourth pass
     - This build
   * - Setup at SS, TT, FF
     - +12.4, +166.9, +236.6 ps
     - +12.2, +164.9, +235.2 ps
   * - Hold at FF
     - +3.0 ps
     - +4.0 ps
   * - Worst transition at SS
     - 150.0 ps
     - 144.1 ps
   * - Cell area
     - 15,104.2 um2
     - 15,107 um2
   * - Wire length
     - 543,271 um
     - 543,130 um
   * - Power at TT (estimate: typical-only memory views)
     - 47.40 mW
     - 47.41 mW

The worst setup path at SS is not the fourth pass's
(``ingest.convert.term_5[0][165]``): it lies in the solver, launched and
captured in its own branch. The own checks were not run on this build, and
revision B's ECO has not been run on it yet (``make alt-b``).

.. image:: route_5.png
   :width: 600

``runs/route_5.png`` is ``make REVISION=a BUILD=build/vtx_engine_alt
layout-image`` of this build's final database.
