Detailed route and route repair, second pass
============================================

The ``grt_2`` database (flow of commit cefaba3) routed in 39 minutes 41
seconds on 8 threads, to zero violations, with a peak of 32.6 GB. This
record covers what the repair on the extracted routes did to it, why the
second sign-off run (``runs/signoff_2.rst``) found 573 open nets, and the
RTL change that the routed timing led to. Timing is the stage's own
report at SS on the extracted routes, both corners loaded.

Open nets
---------

The repair stage of commit 6e6dbc4, which keeps only threshold swaps, wrote
a database identical byte for byte to the one that sign-off had found open:
the 201 swaps that it kept were threshold swaps already. A wire count on
the stage's input and output showed 569 signal nets routed in
``5_2_route.odb`` and without wires in ``5_3_eco.odb``. A trial on one cell
(``_120789_``, RVT to SLVT inside the global router's incremental window)
kept the wires of its two nets until ``global_route -end_incremental``,
which destroyed them; the same swap by odb outside the window kept them.
With the window left open, repair_timing still lost the same nets: the
router destroys the wires of each net on a resized cell while the repair
updates its parasitics.

Fix (commit bdc75ee): the stage makes its swaps by odb, outside any router
window, and the timer follows them on the extracted parasitics. Each round
takes the worst path of every endpoint under 5 ps and gives each LVT or RVT
cell on it its SLVT flavour. Nets with a load over 150 ps get an SLVT
driver. Swaps on failing hold paths are undone. The stage stops if the count
of routed nets changes. That guard fired on the repair_timing version above
(``111837 routed nets before the repair and 111264 after it``).

.. code-block:: text

   setup round 1: 227 endpoints under 5 ps, worst -45.9 ps, 967 cells swapped to SLVT
   setup round 2: 85 endpoints under 5 ps, worst -40.6 ps, 47 cells swapped to SLVT
   setup round 3: 80 endpoints under 5 ps, worst -40.6 ps, 0 cells swapped to SLVT
   slew: 1 drivers of nets over 150 ps swapped to SLVT, 0 already SLVT or not swappable
   hold round 1: 2 swaps undone
   route ECO: 0 cells added, 1013 resized, 0 moved, of 116998
   111837 routed nets, as before the repair

The second sign-off run's -29.8 ps was read with 569 nets unrouted, so it
was too good. The routed figure before repair is -45.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS unless named)
     - Before repair
     - After repair
   * - Setup WNS, TNS
     - -45.9 ps, -2,967 ps
     - -40.6 ps, -1,473 ps
   * - Failing endpoints
     - 227
     - 80 (69 on the final database)
   * - Hold WNS, SS and FF
     - +6.9 ps, +1.0 ps
     - +6.7 ps, +1.0 ps
   * - Pins over 160 ps
     - 1 (``_156658_/B``, 163.2 ps)
     - 0
   * - SLVT share
     - 15.3%
     - 16.2%

Remaining paths
---------------

Endpoints under 0 ps by launch and capture register, on the extracted
routes before the repair and on the final database after it:

.. code-block:: text

   before   after
       53      25   ingest.weight_wr_en -> ingest.gen_sum
       41       0   solver.select -> solver.multiplier
       80      44   solver.include_third -> solver.c00, c01, c11, c12, group, determinant
        7       0   solver.multiplier -> solver.multiplier
        4       0   ingest.convert.res_t_4 -> ingest.convert.term_5

Every path left launches at one of two registers that drive large fans:
``solver.include_third[g]`` masks 100 compressor inputs, and
``ingest.weight_wr_en[1]`` (with ``ingest.first[5]`` beside it) selects the
bank of all nine sums, about 270 loads. Their buffer trees take 75 to
150 ps before the first gate of a path that is already SLVT. The launch
registers are ungated and captured in gated branches, so the paths also
pay the tree's skew between branches and 5% derate on a clock path that
has no common part below the port (about 60 ps in all on the worst path).

RTL change
----------

Commit bdc75ee, under the freeze rule, with this report as its reason:

- ``solver.include_third``: one copy for each quarter of each group's third
  product, 26 masks or fewer a copy.
- ``ingest``: each sum has its own copy of the first-track mark's fifth
  stage and of the bank select.
- ``solver.multiplier[k].vertex_stage``: the vertex multipliers take the
  unsigned-row and rounding select from a register of their own instead of
  the operand select.

The function is unchanged: each copy has the same input, clock and reset as
the register it copies. The bench passes 16 of 16 cases with the same
figures (656, 32 and 1,728 cycles), coverage passes, and the mutant run
leaves the same five survivors as before. Synthesis keeps all 8 copies of
the enable, 18 in ingest and 3 vertex registers. The whole flow then
reruns from synthesis (``runs/route_3.rst``).
