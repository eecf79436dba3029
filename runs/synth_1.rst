First synthesis and the lane count
==================================

The whole RTL at 8 lanes was synthesized by ``make synth`` at commit
004bedd: ORFS at CORNER = WC with the adder map left empty,
SYNTH_ARGS = -noabc, LVT first, and DFFHQx4 barred so that every flop has a
scan twin. A second run with the hierarchy kept counts each unit. Its
netlist is not used.

Cells by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15

   * - Unit
     - Cells
     - Flops
     - Plan estimate
   * - Chi-square lanes (8)
     - 52,296
     - 3,904
     - 26,400
   * - Solver
     - 38,456
     - 1,729
     - 10,000
   * - Ingest
     - 14,520
     - 1,267
     - 4,000
   * - Accumulate and downdate
     - 9,067
     - 1,179
     - 3,000
   * - Sorter
     - 3,148
     - 463
     - 2,000
   * - Sequencer and output
     - 3,049
     - 638
     - 1,500
   * - Ring node
     - 1,765
     - 438
     - 1,500
   * - Top (broadcast and memory write registers)
     - 957
     - 441
     -
   * - Reset synchronizers
     - 12
     - 4
     -
   * - Sum of units
     - 123,270
     - 10,063
     - 48,400
   * - Flat netlist (the design)
     - 103,203
     - 9,819
     -

The flat netlist is 17,107 um2, of which 4,120 um2 are the 16 memories.
Its threshold mix is 11.7% LVT, 68.0% RVT and 20.3% SLVT. The unit figures
come from a netlist that keeps each module, so shared constants and
duplicate registers are not merged across units, and they add to 20% more
than the flat count.

Why the estimate was missed
---------------------------

The plan costed a 24-bit multiplier at about 700 cells. In this flow a
24x24 product with its carry-save tree maps to about 1,900 cells, a 10x14
product to about 1,000 and an 18-bit square to about 1,700, because the
kit's full-adder cells are too slow for the period and each full adder
becomes three or four simple gates. A lane needs four products and two
squares, the ingest unit converts one track a cycle with two 16x16
products, ten smaller ones and eighteen sum accumulators, and the solver
shares six 24x24 multipliers over its 15 cycles. Sharing the solver's
multipliers further was studied: four multipliers would save about 3,000
cells (12% of the solver) for wider operand multiplexers on its critical
stages, which was not judged worth the timing risk at this stage.

Lane count
----------

The sizing rule keeps ``NUM_LANES`` at 8 unless the placed count at 8 lanes
is more than one lane's cells (about 6,500) from 50,000. The first placement
(``place_1``) gives 105,894 cells, so the rule asks for the lane count whose
placed count is nearest 50,000, which is the lowest allowed, 6.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Lanes
     - Placed cells
     - Memories
     - Fit cost of a full event
   * - 8 (placed)
     - 105,894
     - 16
     - 656 cycles
   * - 6 (estimate)
     - about 93,000
     - 14
     - 740 cycles

The 6-lane figure subtracts two lanes' placed share from the 8-lane run and
is an estimate. Six lanes would save about 12% of the cells and still leave
the design near twice 50,000, and they would give 14 memories against the
16 that the requirements name, with each lane owning one. ``NUM_LANES``
therefore stays at 8. The gap between the requirements' figure of about
50,000 cells and the measured 105,894 is open with the customer. The
specification's planned size of 100,000 cells, against which sign-off
allows 1.5 times in synthesis, is met.
