First floorplan and placement
=============================

``make place`` at commit 852aefa took the flat netlist of ``synth_1``
through the floorplan, memory and pin placement, the power grid, the scan
swap, global placement, scan stitching and detailed placement, on 4
threads. It decided the outline, the memory arrangement and the lane count
(see ``synth_1.rst``), and showed that the RTL meets the period at
placement.

.. image:: place_1.png
   :width: 100%

The picture shows the memories in dark grey, lane memories at the corners
and ends, the weight banks in the middle of the north (buffer 0) and south
(buffer 1) edges. Flops are coloured by unit: lanes blue, solver red,
accumulator green, ingest purple on the west, sorter orange, sequencer
brown and ring pink, the last three east of the centre. Combinational
cells are grey, because the flat netlist keeps no unit names for them.

Floorplan
---------

.. code-block:: text

   cells 13071.2 um2, memories 4119.8 um2
   die 263.520 x 131.760 um, core 259.200 x 127.440 um, utilization 52.0%
   [INFO RSZ-0042] Inserted 1034 tie TIEHIx1_ASAP7_75t_L instances.
   9756 flops swapped for scan flops
   4 reset synchronizer flops left unscanned

The outline is 2:1 and holds the synthesized cells and memories at 52%. It
is larger than the plan's 210 by 105 um because the cell area is about
twice the plan's. Tie cells (one per memory write-mask pin) add 0.2 points.
The eight scan chains hold 1,219 or 1,220 flops each, and chain 7 ends with
the 124 ring-domain flops behind a lockup latch.

Global placement
----------------

Timing-driven global placement was tried first and stopped: its resizer
pass spent over 15 minutes rebuilding the scan enable (9,759 loads) and
reset nets at each iteration. The stage now places for wire length at a
density of 0.70 and then splits every wide net into local buffers, one per
10 um square of loads, before ``repair_design``. That took the stage under
5 minutes.

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.6700 (cell_area / free_area)
   [INFO RSZ-0034] Found 2605 slew violations.
   [INFO RSZ-0038] Inserted 6344 buffers in 2602 nets.
   worst slack max -285.82
   tns max -132574.58

Detailed placement
------------------

``repair_timing`` then runs before legalization. A first run without a
margin ended at -21.0 ps WNS and -321.6 ps TNS after legalization, so setup
is now repaired to 15 ps beyond zero, which legalization takes back.

.. code-block:: text

   worst slack max -7.07
   tns max -16.87
   cells 105653 ... 105894 after repair, taps 5096
   L     16612  15.7%
   R     74183  70.1%
   SL    15099  14.3%

No slew or capacitance violation is left. The worst paths at SS, with ideal
clocks:

.. code-block:: text

   Startpoint: ingest.convert.res_z_4[1]$_DFF_P_
   Endpoint: ingest.convert.term_5[0][189]$_DFF_P_
     25   21.5   23.8   24.6   67.0 v load_slew5582/Y (BUFx12f_ASAP7_75t_SL)
     ...  17 MAJx2 stages of a carry chain ...
                 87.6   28.3  975.4 ^ ingest.convert.term_5[0][189]$_DFF_P_/D
                                -7.1   slack (VIOLATED)
   solver.select[40] -> solver.multiplier[0].unit.sum[16]     -4.5
   solver.select[40] -> solver.multiplier[0].unit.carry[12]   -4.3
   solver.select[40] -> solver.multiplier[0].unit.sum[11]     -1.0
   solver.select[40] -> solver.multiplier[0].unit.sum[12]     +3.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - Global placement and repair
     - -285.8
     - -132,575
     - 103,219 plus 6,344 buffers
   * - Placement without repair margin
     - -21.0
     - -321.6
     -
   * - Placement with a 15 ps margin
     - -7.1
     - -16.9
     - 105,894

The target for this stage, -52 ps (5% of the period), is met. The worst
path is a weight term of the ingest conversion, where the resolution select
``res_z`` fans out to about 70 loads and feeds a ripple carry chain. The
next worst start at one operand-select register of the solver's first
multiplier. Both are left for the clock tree stage, where the select can be
decoded one stage earlier in the RTL if repair does not recover them.

Not checked here
----------------

Hold, the clock tree, routing, congestion and DRC are not reached by this
run. The cell count is about twice the requirements' figure, as
``synth_1.rst`` explains.
