Placement after the second review
=================================

``make place`` at commit 5fdda62 repeated synthesis and placement with the
RTL changes of the second review: the sorter's reject decision with the
cut compare moved into its merge stage, the ``unconverged`` bit, and the
ring's committed copy (43 more ring-domain flops and one clock gate). The
flow scripts are those of ``place_1``. It checks that the changes keep the
design within the placement target.

.. image:: place_2.png
   :width: 100%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``place_1`` (852aefa)
     - ``place_2`` (5fdda62)
   * - Synthesized cells (flat)
     - 103,203
     - 102,870
   * - Flops
     - 9,819
     - 9,873
   * - Global placement WNS, TNS (ps)
     - -285.8, -132,575
     - -405.0, -199,820
   * - Placement WNS, TNS (ps)
     - -7.1, -16.9
     - -22.0, -432.6
   * - Placed cells
     - 105,894
     - 106,045
   * - SLVT share
     - 14.3%
     - 12.5%
   * - Scan chains
     - 1,219 to 1,220 flops
     - 1,226 to 1,227 flops

By unit, the ring grew from 1,765 to 1,872 cells, the sorter from 3,148 to
3,283 and the sequencer shrank from 3,049 to 2,977. The solver, lanes and
accumulator did not change.

.. code-block:: text

   -22.0 ingest.convert.res_z_4[0]$_DFF_P_ -> ingest.convert.term_5[7][20]$_DFF_P_
   -16.8 ingest.convert.res_z_4[0]$_DFF_P_ -> ingest.convert.term_5[7][21]$_DFF_P_
   -15.6 lane[3].chi2_lane.vertex_y[2]$_DFF_P_ -> lane[3].chi2_lane.longitudinal_y[24]$_DFF_P_
   -14.5 lane[5].chi2_lane.record[9]$_DFF_P_ -> lane[5].chi2_lane.transverse_y[21]$_DFF_P_
   -14.3 ingest.convert.res_z_4[0]$_DFF_P_ -> ingest.convert.term_5[7][19]$_DFF_P_

The worst path is again the ingest conversion's weight term behind the
``res_z`` select, which ``place_1`` showed. None of the changed units is on
a failing path. The lanes' product stage now shows too, after placement
moved the lane logic. Global placement started 120 ps worse than in
``place_1`` on an almost equal netlist, so that figure varies with the
netlist by more than the changes explain. The result stays inside the
-52 ps target. ``make check-floorplan`` passed on this database.

Not checked here
----------------

As in ``place_1``: hold, the clock tree, routing and DRC are not reached.
