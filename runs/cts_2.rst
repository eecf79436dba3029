Clock tree and global route, second pass
========================================

``make global_route`` on the ``place_3`` database, with ``flow/cts.tcl``,
``flow/clock_balance.tcl`` and ``flow/global_route.tcl`` as committed in
cefaba3. Both corners are loaded. Two versions of the tree stage ran before
the one committed, and a trial of the repair on extracted routes ran on the
``route_1`` database.

Diagnosis of the first pass
---------------------------

On ``route_1`` (sign-off's SPEF at SS), 253 of the 290 failing endpoints
carry no hold buffer. The cause is the tree: the branches' mean arrivals,
measured by register, spread from 333 ps (``solver.solve_gate``) to 415 ps
(``ring.core.staging_gate``), with the ungated registers at 387 ps (358 to
437 ps). The solver's cofactor path launches from the ungated
``solver.include_third[0]`` at 409 ps and is captured in the solve branch at
288 ps, early corner. The ingest ``dt_nt`` path carries ``hold9959``
(``HB4xp67``, 139.5 ps) right after its launch flop.

Taking the 32 memory gates off the tree nets alone made the ungated tree
60 ps faster: the gates' long wires loaded the register tree's nets.

Trials
------

Memory driver on a tree net
   Each memory's two gates got a buffer of their own, on the latest tree
   net that arrives early enough. The upper tree nets then carried the long
   wires, and every branch came 40 ps later (mean 375 to 418 ps). On the
   routed estimate two of those feeds reached 325 and 340 ps of transition
   (``clkbuf_memory_8/A``, ``clkbuf_memory_12/A``), and setup was -64.3 ps
   at global route. Fix: the feed starts at a tap beside the tree net's
   driver.

Taps within 100 um
   With the tap distance cut to 100 um, lanes 0 and 1 found no net early
   enough and their memories were clocked at 508 and 481 ps against a
   target of 361 ps. The run was stopped in repair. Fix: longer feeds get a
   repeater every 90 um, counted at 25 ps each.

Earlier launch for wide control registers
   Moving the worst launch registers to an earlier tree net of their own
   branch found room for two (``ingest.weight_wr_en[1]`` by 22.8 ps,
   ``solver.include_third[0]`` by 4.6 ps) and made TNS worse on the tree's
   database (-108 to -134 ps). It is not in the stage.

Repair on the extracted routes of ``route_1``
   Setup repair with every move, then an incremental detailed route: -109.8
   to -62.4 ps with 632 threshold swaps, 46 size-ups, 203 pin swaps, 6
   clones and 2 buffers. The route took 11 and 11 minutes for its first two
   iterations (6,016 and 668 violations) and then stopped:

   .. code-block:: text

      [ERROR DRT-1231] Pin sequencer.vertex_output.vtx_tdata\[21\]$_SDFF_PP0_/D does not have access point

   Fix: the stage keeps to swaps of the same width, which need no new
   routes. On ``route_1`` that gave -104.2 ps (305 swaps, 57 swaps of other
   widths undone, 6 undone for hold), because the worst paths are already
   SLVT. Swaps alone broke hold on a short path (-31.6 ps at SS into
   ``weight_wr_data[44]``), so the stage undoes every swap on a failing
   hold path.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - cts_1, grt_1
     - Tree, this pass
     - Global route, this pass
   * - Setup WNS, TNS at SS (ps)
     - -102.3, -9,088 / -139.2, -23,689
     - -29.3, -680
     - -64.1, -6,670
   * - Hold WNS at SS, FF (ps)
     - 9.7, 8.3 / 11.5, 10.0
     - 11.2, 7.9
     - 16.1, 8.3
   * - Core registers' mean arrival and spread (ps)
     - 387.7, 159.5 (placement estimate)
     - 386.0, 88.0
     -
   * - Memory clock pins (ps)
     - 327 to 503
     - 346 to 382, target 361
     -
   * - Hold buffers (cells named hold)
     - 2,594 / 2,697
     - 2,294
     - 2,412
   * - Pins over the transition limit
     - 61 repaired / 155 after extraction
     - 0
     - 0
   * - Cells
     - 111,538 / 111,756
     - 111,600
     - 111,886

Global route left no overflow (M2 35.5%, M3 35.4%). Hold repair after the
tree inserted 1,155 buffers, against 2,309 in the first pass, after 147
scan and memory inputs got a net of their own. One hold cell ends on a
failing setup path at global route (``hold11030``, -16.0 ps); none did after
the tree.

.. code-block:: text

   -64.1 solver.include_third[0]$_DFF_P_ -> solver.c11[10]$_DFF_P_
   -59.9 solver.include_third[0]$_DFF_P_ -> solver.c11[22]$_DFF_P_
   -59.6 solver.include_third[0]$_DFF_P_ -> solver.c11[20]$_DFF_P_

What remains
------------

The worst paths all start at ``solver.include_third``, one of two copies
that mask 96 compressor inputs each. Its buffer tree takes about 75 ps
before the first gate, and the path through the six-row compressor, the
48-bit carry-propagate add and the saturation is already SLVT throughout.
The tree stage's figure of -29.3 ps was the ICG enable of
``ingest.convert_gate``, fed from ``trk_tvalid`` through the accept logic,
which the placer put 200 um east of the port and 100 um east of the gate.
Both are causes in the RTL: more copies of the include flag, and a
registered enable for the conversion's clock gate. Detailed routing
started at -64.1 ps, past the aim of about -10 ps, so that this pass
reaches sign-off once more.
