Layout checks and hand-off views
================================

Four of the specification's targets are measured on the layout by the
project's own scripts, because ``signoff`` does not measure them: the SLVT
share of cells, the area of hold buffers, the utilization of the core, and
the skew and insertion delay of each clock. A fifth script writes the views
that chip integration receives. Each script is an OpenROAD session that
sources ``flow/setup.tcl`` and opens the database in the same way as the
flow's own stages.

Running the checks
------------------

Each check reads ``$BUILD_DIR/6_final.odb`` unless ``CHECK_DB`` names
another database, and runs from the project's root:

.. code-block:: text

   make slvt-share hold-area utilization clock-tree

A check prints its progress, then one ``pass`` or ``FAIL`` line for its
target, and ends with ``FIGURE name value`` lines that give the measured
figures. It exits with a non-zero status when the target is missed and when
it cannot measure: a missing database, no standard cells, a cell whose
threshold voltage cannot be read from its name, no core area, or a clock
without a built tree.

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - Script
     - What it measures
     - Target
     - Figures
   * - ``scripts/slvt_share.tcl``
     - SLVT cells as a share of all standard cells, by count. The area
       share of each threshold voltage is printed too.
     - at most 35%
     - ``slvt_share_pct``
   * - ``scripts/hold_area.tcl``
     - Area of the cells that hold repair inserted, as a share of the
       standard-cell area
     - under 10%
     - ``hold_area_pct``
   * - ``scripts/utilization.tcl``
     - Standard cells, taps and memories over the core area, and standard
       cells over the core area outside the memories
     - 52% at the floorplan, reported only
     - ``utilization_pct``, ``cell_utilization_pct``
   * - ``scripts/clock_tree.tcl``
     - Insertion delay and skew of ``core_clk`` and ``ring_clk`` at one
       corner
     - reported only
     - ``clock_CLOCK_GROUP_CORNER_skew_ps``, ``_insertion_mean_ps`` and
       ``_insertion_max_ps``
   * - ``scripts/clock_branches.tcl``
     - Arrival of ``core_clk`` by branch, and the skew between launch and
       capture on the 100 worst setup paths, at one corner
     - reported only
     - ``clock_branches_CORNER_skew_against_mean_ps``, ``_max_ps``,
       ``_paths_skewed_against``

Standard cells are every instance except memories, taps, fill and decap.
Tie cells count as standard cells.

SLVT share
~~~~~~~~~~

The threshold voltage is read from the cell name (``_ASAP7_75t_L``, ``_R``
or ``_SL``). The limit binds the number of cells, not their area, because
the specification states the mix as a share of cells.

Hold buffer area
~~~~~~~~~~~~~~~~

``repair_timing -hold`` names every cell it inserts ``holdN``, delay cells
(``HB``) as well as buffers. The script counts the instances of that name,
lists them by cell type, and counts the delay cells among them and in the
whole design. Gates that hold repair only resized are not counted, because
they add no cell.

Utilization
~~~~~~~~~~~

The first figure is the area of standard cells, taps and memories over the
core area. The second is the area of standard cells over the core area less
the memories, which is the density that placement sees. Fill and decap are
left out of both. The floorplan started at 52% of cells and memories over
the core, and the growth over that figure is the cost of the clock tree and
of repair. The script fails only when a figure cannot be computed.

Skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~

The script reads the libraries of one corner, ``CLOCK_CORNER=ss`` or
``CLOCK_CORNER=ff``, because a session with both corners mixes their
latencies. ``make clock-tree`` runs both. The functional constraints are
read with propagated clocks. A routed database is extracted with the
platform's rules file, and a placed one is estimated from placement.

Each clock is traced from its port through buffers, inverters and clock
gates to every pin it reaches. These pins are the clock pins of the
registers (flip-flops, the lockup latch and the synchronizers) and of the
memories. The insertion delay of a pin is its late arrival of the rising
clock edge, with the derates of the functional constraints. The script
gives the minimum, mean and maximum insertion delay and the skew (maximum
less minimum) for registers and memories apart. It fails when a clock
reaches no pin, when a pin has no arrival, when any pin is reached
through no buffer, which means the tree has not been built, or when the
extracted parasitics name a net or pin that the design lacks.

Arrival by branch
~~~~~~~~~~~~~~~~~

``make clock-tree`` runs ``scripts/clock_branches.tcl`` after the skew
script at each corner, on the parasitics that it extracted
(``CLOCK_SPEF``; the script extracts for itself when none is named). The
functional mode is timed as sign-off times it, with the test inputs held
by case analysis, and revision B adds its own constraints
(``REVISION_SDC``). The script sorts every register clock pin of
``core_clk`` into a branch: the registers of each clock gate, the ungated
registers and the memories. For each branch it prints the pin count, the
minimum, mean and maximum late arrival, the mean's offset from the
ungated registers' mean, and the net that the branch's gate hangs from.

It then takes the worst setup paths between two core registers
(``CLOCK_PATHS``, 100 unless set) and prints for each the launch register's
late clock arrival, the capture register's early one, the pessimism that
clock reconvergence gives back and the skew against the path: launch less
capture less that credit. The credit is the late less the early arrival at
the last clock driver that both clock paths share, which is zero when they
part at the clock port. The paths are summed by pair of branches. The
script fails when a register clock pin is reached through no buffer, when
a pin has no arrival, when no setup path runs between two core registers,
or when the parasitics name a net or pin that the design lacks.

Seeing a check fail
~~~~~~~~~~~~~~~~~~~

With ``CHECK_FAULT=1`` the first three scripts change the database in their
session before they measure it, and must then fail:

- ``slvt_share.tcl`` swaps every second LVT or RVT cell to its SLVT twin.
- ``hold_area.tcl`` adds unconnected ``HB4xp67`` cells under hold repair's
  names, an eighth of the standard-cell area.
- ``utilization.tcl`` removes every standard cell.

Both clock scripts fail on the placed database ``3_place.odb``, which has
no clock tree. ``make slvt-share-bad``, ``hold-area-bad``, ``utilization-bad``
and ``clock-tree-bad`` run these cases and fail when a script passes one.

Hand-off views
--------------

``flow/views_sdc.tcl`` writes each mode's constraints, ``VIEW_MODE=func``
or ``shift``, and ``flow/views.tcl`` the other views of the final database,
one corner a session, ``VIEW_CORNER=ss``, ``tt`` or ``ff``, into
``VIEWS_DIR`` (default ``$BUILD_DIR/views``). ``make views`` runs the
sessions one after the other, and ``make -j3 views`` side by side. The GDS
comes from the flow's last stage. ``scripts/check_views.tcl`` (``make
check-views``) reads the views back, as the *Integration notes* describe.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.v``
     - Netlist without taps, fill and decap, written in the ``ss`` session.
       ``NAME`` is ``VIEWS_NAME``: ``vtx_engine`` or ``vtx_engine_b``
   * - ``NAME.lef``
     - Abstract with pins, the M7 supply straps and obstructions on M1 to
       M7, written in the ``ss`` session
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Each mode's constraints from ``constraints/``, followed by
       ``REVISION_SDC`` when it is set, written to stand alone: read as
       sign-off reads them on the routed block at SS, TT and FF together,
       then written with each flow branch resolved by
       ``flow/handoff_sdc.tcl``
   * - ``NAME_CORNER.spef``
     - Parasitics extracted with the platform's rules file. ASAP7 has one
       set of rules, so the three files agree.
   * - ``NAME_CORNER.lib``
     - Timing model of the functional mode, from ``NAME_func.sdc``

The timing model of each corner is written in a session that holds only
that corner, because with several corners loaded the fast model takes the
slow clock-to-output delays and hides hold misses at the top. The model is
written from a copy of ``NAME_func.sdc`` without
``set_driving_cell``, because ``write_timing_model`` counts the driver of
the clock port into every arc. The top times its own drivers into the block.

``flow/handoff_sdc.tcl`` resolves the flow's branches of the block's
constraint text: the propagated-clock test becomes
``set_propagated_clock``, the ``SIGNOFF_MODE`` branch is kept and the
flow's branch dropped, each budget origin from ``at_mean_arrival`` becomes
``-clock CLOCK -reference_pin [get_pins {PIN}]`` with the pin that the
helper picks with the three corners loaded, and a port set kept in a
variable is written out where it is used. Each change must match exactly
once where it applies, and any variable, branch or sourced file left in
the text stops the script. ``make handoff-sdc-check`` (in ``make ci``)
runs it on both modes of both revisions without a design, with an origin
that names one pin a clock, and checks the result;
``handoff-sdc-check-bad`` runs the check on a transform that copies the
text unchanged, which must fail.

The scripts stop when the database has no routed nets, because a SPEF
without wires would pass for the layout's parasitics. ``flow/views.tcl``
also stops when the timer cannot find a net or pin that the SPEF names, because that net
would keep no parasitics in the timing model. An instance or net name that
holds brackets other than a bus index (``scan_in[2]_buffer``) is written
escaped and then not found, so the flow must not create such names.

Revision B checks
-----------------

Revision B is a timing ECO on revision A's routed database. Its limits are
10 ps of hold uncertainty and 110 ps of transition at every corner, and the
ECO keeps the RTL, the memories and the flops as they are, may only resize
clock buffers, inverters and gates, and adds or moves fewer than 4% of
revision A's standard cells. Two scripts serve it: ``scripts/b_start.tcl``
measures what the ECO must fix on revision A, and ``scripts/compare_db.tcl``
compares revision B's database with revision A's. The share is counted
against revision A's standard cells, with taps, fill and memories left
out, as in the other layout checks.

Starting point
~~~~~~~~~~~~~~

``scripts/b_start.tcl`` reads revision A's final database and its
extracted parasitics (``B_START_DB`` and ``B_START_SPEF``, by default
``$BUILD_DIR/6_final.odb`` and ``6_final.spef``), one corner and one mode
a session: ``B_CORNER=ss``, ``tt`` or ``ff`` and ``B_MODE=func`` or
``shift``. The constraints of the mode are read with propagated clocks and
``SIGNOFF_MODE`` set, so that the test inputs are held by case analysis as
in sign-off. The parasitics are read before the constraints and again
after them, because the port budgets take their reference register from
clock arrivals that need the parasitics. Read the other way round, the
worst hold slack at SS moved from 6.5 ps, which sign-off reports, to
-4.0 ps. Hold is timed twice, first at the constraints' own uncertainty
and then at 10 ps. The script sets the 10 ps after reading the constraints
and reads back from one endpoint what the constraints had, so that a
larger figure there is kept.

A session prints:

- the hold endpoints that miss, with their count, worst slack and TNS, and
  how many are memory inputs, scan inputs (``SI`` of a flop) and others;
- the pins over 110 ps, split into clock pins and data pins. A pin counts
  as a clock pin when its net belongs to a clock tree, traced from the
  clock ports through buffers, inverters and clock gates. The count must
  agree with the timer's own, or the session fails;
- each net over the limit with its driver swapped in the session to the
  largest cell of the same function, row height and threshold voltage,
  measured and swapped back. A net is fixed by a resize when its pins then
  stay within 110 ps and the larger input of the driver raises no net that
  feeds it over the limit. It needs a buffer otherwise, as does a net that
  a port drives. A clock net that needs a buffer is listed by name, because
  revision B may not add one.

Each session writes its findings to ``$BUILD_DIR/b_start/CORNER_MODE.txt``.
``B_CORNER=estimate`` then reads the five files of ``ss`` and ``ff`` in
both modes and ``tt`` in ``func``, and fails when one is missing or when
they come from different databases. It estimates the cells that the ECO
adds and moves by these rules:

- every hold endpoint that misses in some session gets its own delay
  cells, its deficit divided by the delay of one hold cell and rounded up,
  in the session that needs the most. The delay of a hold cell at a corner
  is the median of the delay cells that hold repair placed in revision A;
- every data net that a resize cannot fix gets one buffer;
- every resized driver is counted as moved, because a larger cell may not
  fit where it stands.

The estimate fails when the cells added and moved reach 4% of revision A's
standard cells. Like every check, a session fails when it cannot run: a
missing database or parasitics file, a parasitics file that names nets the
design lacks, or no hold delay cell to measure.

.. code-block:: text

   make b-start

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Meaning
   * - ``b_MODE_CORNER_hold_endpoints``, ``_hold_worst_ps``, ``_hold_tns_ps``
     - Hold misses at 10 ps of uncertainty
   * - ``b_MODE_CORNER_hold_memory_inputs``, ``_hold_scan_inputs``,
       ``_hold_other``
     - The same endpoints by kind
   * - ``b_MODE_CORNER_slew_pins``, ``_slew_clock_pins``,
       ``_slew_data_pins``, ``_slew_worst_ps``
     - Pins over 110 ps
   * - ``b_MODE_CORNER_slew_nets_resized``, ``_slew_nets_buffered``,
       ``_clock_nets_unresolved``
     - Nets over 110 ps by the fix they need
   * - ``b_estimate_cells_added``, ``b_estimate_cells_moved``,
       ``b_estimate_change_pct``
     - The estimate against the 4% limit

Comparing revision B with revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_db.tcl`` reads revision A's database (``COMPARE_A_DB``,
by default ``$BUILD_DIR/6_final.odb``) and revision B's
(``COMPARE_B_DB``), and compares every cell by instance name. Fill is left
out, because the ECO fills the rows again. A cell is added or removed when
its name is in one database only, resized when its master differs, and
moved when its origin or orientation differs.

The comparison fails when:

- a flop, latch or memory changed its master, origin or orientation, was
  removed, or is new in revision B;
- a clock cell of revision A was removed or moved, or took a master of
  another function. The clock cells are the buffers, inverters and clock
  gates that revision A's clock trees pass through, traced from the clock
  ports of the functional constraints. Another size or threshold voltage
  of the same function passes;
- a net of revision A's clock trees lost or gained a connection, so that
  no clock cell is rewired and no cell joins a tree. The enable and test
  pins of a clock gate are data pins and may be rebuffered;
- a port is missing, new, or has other pin shapes;
- the cells added and moved reach 4% of revision A's standard cells.

The script prints the first twenty names of each kind of change, then one
``FAIL`` line for each fault, and ends with ``cells_added``,
``cells_removed``, ``cells_moved``, ``cells_resized`` and
``cells_changed_pct``.

With ``COMPARE_WRITE_BAD=PATH`` the script instead moves the first flop of
revision A one site to the east and writes the copy to ``PATH``.
``make compare-db-bad`` writes that copy to ``$BUILD_DIR/bad/compare_db.odb``,
compares revision A with it, and fails when the comparison passes.

.. code-block:: text

   make compare-db COMPARE_B_DB=path/to/revision_b.odb
   make compare-db-bad

ECO rounds
~~~~~~~~~~

Revision B's ECO runs in rounds. Round 1 is ``eco/vtx_engine_b.tcl``, its
detailed route and its repair on the extracted wires; each later round is
``eco/vtx_engine_b_round2.tcl`` on the last repaired database (slow nets
buffered, repeater runs shortened, hold endpoints that no cell can mend
delayed by a buffer on their pin), its detailed route and its repair.
``eco/b_rounds.sh`` decides from one status file for each repaired
database, written by ``eco/b_round_status.tcl`` on the wires of its last
route at both corners with B's constraints:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Meaning
   * - ``setup_worst``, ``setup_endpoints``, ``setup_tns``
     - Worst setup slack, and the count and sum of the negative slacks (ps)
   * - ``hold_worst``, ``hold_endpoints``, ``hold_tns``
     - The same for hold
   * - ``transition_pins``
     - Pins over their transition limit
   * - ``met``
     - 1 when nothing is missed, as the last repair judges it
   * - ``short:``
     - One line for each shortfall, with its endpoint

A met database goes on to the row fill as ``5_8_closed.odb``. A short one
starts the next round, unless the round that made it gained nothing over
the one before: fewer transition pins, or the same number with more than
0.05 ps less negative slack in all, and neither figure worse. The count is
bounded by ``B_ROUNDS`` (3 unless set); the last round's hold swaps stop
the build with the endpoints named when it ends short. Each round's stages
keep their own stamps.

``make b-rounds-check`` (in ``make ci``) runs ``tests/b_rounds_test.sh``:
the driver on written status files (``tests/cases/b_rounds/``), with a
stand-in for make. It must close on round 1 or round 2's database when
that is met, stop when a round gains nothing, when the rounds run out and
when the last round's repair stops, and refuse a status that lacks a
figure, holds one it cannot read, says met with a shortfall named, or
short with none. ``make b-rounds-check-bad`` runs the same cases on a
driver that closes on round 1 whatever the statuses say, and fails when
the check passes it.

Each round's detailed route (``eco/b_route.sh``) runs every attempt of
``eco/vtx_engine_b_route.tcl`` in a new OpenROAD process. An attempt that
the router stops with DRT-1231, or that ends with violations, writes its
database as ``*_retry.odb`` and a line in ``reports/*_route_attempts.txt``
(``crash PIN CELL ...``, with each pin that the stop named, or ``cleanup
N``), and exits 3; the next attempt opens that database and reads the file
to know how many stops and passes went before. A seventh stop, or
violations after the third pass, fail the stage. A
later attempt that finds the file missing, empty or holding a line it
cannot read fails.

Release run guard
~~~~~~~~~~~~~~~~~

``flow/release.sh`` (``make signoff``) takes a digest of its checkout at
the start (``flow/checkout_guard.sh``: the commit, the status of every
file that git sees, every change against the commit and every untracked
file, but not ``runs/signoff.csv``, which the sign-off runs write) and
compares it after each job. A change fails the run, with the job after
which it was seen.

``make checkout-guard-check`` (in ``make ci``) runs
``tests/checkout_guard_test.sh`` in a scratch repository: the digest must
stay the same when nothing changes, when only ``runs/signoff.csv`` changes
and when the checkout returns to its first commit, must change when a
tracked file is edited, a file is added or edited, or a commit is made,
and the guard must fail outside a git checkout.
``make checkout-guard-check-bad`` runs the same cases on a guard that
prints one digest whatever the checkout holds, and fails when the check
passes it.
