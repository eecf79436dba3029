Integration notes
=================

These notes give what you need to place two ``vtx_engine`` blocks on the
track-trigger processor. The ports and registers are specified in the
*Vertex engine interface*, and the function in the *Vertex engine
specification*.

Revisions
---------

The block is handed over in two revisions with the same function, ports,
outline, pins and top module ``vtx_engine``. Revision A meets the base
limits. Revision B is a timing ECO on revision A's routed database that
adds the reliability limits: 10 ps of hold uncertainty and a 110 ps
transition limit at every corner, against 5 ps and 160 ps in revision A.
Both revisions name their module, macro and Liberty cell ``vtx_engine``,
so one chip netlist holds one revision.

Status of the views:

- Revision A: ``make views`` at commit 1fb4372 on revision A's third
  build (*Runs*, ``route_6``), which gave SIGNOFF PASS (29 passed): setup
  +12.1 ps at SS, hold +4.1 ps at FF, worst transition 146.6 ps against
  160 ps. Its SDCs stand alone, and ``make check-views`` passes on them.
- Revision B: ``make REVISION=b views`` at commit 7c65c9c on revision B
  built on A's third build (*Runs*, ``b_7``), which gave SIGNOFF PASS (30
  passed): setup +13.1 ps at SS, hold +3.5 ps at FF, worst transition
  103.4 ps against 110 ps. Its SDCs stand alone, and ``make
  REVISION=b check-views`` passes on them.
- The release bars (``signoff run --release``) have not been run on
  either.

Changes from release 1.0 that a chip sees: revision A's clock gates hang
from the register tree, so the core clock's insertion at SS is about
36 ps longer (393.7 ps on average against 357.8 ps), and the Liberty
views carry it. Ports, pins, outline, names and function are unchanged.

How far two builds agree. On this machine at the pinned thread counts:

- Revision B's ECO from one database of A repeats byte for byte: release
  1.0's run rebuilt B and every database had the same SHA-256 as before
  (*Runs*, ``release_1``).
- Two builds of revision A from the same commit agree byte for byte up to
  scan stitching. The detailed placement step mirrors a few cells
  differently from run to run (three cells in the second build, *Runs*,
  ``route_5``), and every stage after it differs. Both builds signed off,
  with setup at SS of +12.4 ps and +12.2 ps.
- A third build of revision A, on another machine of the same kind from
  an empty build folder (*Runs*, ``route_6``), gave the second build's
  figures exactly up to the global route, so its detailed placement
  mirrored the same cells as the second build's; its detailed route, on 8
  threads against the second build's 12, differs. It signed off with
  setup +12.1 ps at SS.
- Across machines of the same kind, a build of release 1.0's commit gave
  revision A the stage figures of an earlier build exactly, but revision B
  on it missed setup by 5.9 ps in sign-off (*Runs*, ``route_4``); release
  1.1's round driver is meant for that case, and its run on a second build
  of A is not finished (*Runs*, ``b_6``).

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Revision
     - Files named
     - Built by
     - Views in
   * - A
     - ``vtx_engine``
     - ``make views``
     - ``build/vtx_engine/views``
   * - B
     - ``vtx_engine_b``
     - ``make REVISION=b views``
     - ``build/vtx_engine_b/views``

Views
-----

Each revision has the files below, with ``NAME`` standing for
``vtx_engine`` or ``vtx_engine_b``. The Liberty library of each file is
named after it (``vtx_engine_b_ss``), and its cell is ``vtx_engine``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - File
     - Corner
     - Contents
   * - ``NAME.gds``
     - all
     - Layout. The memories are empty cells, because the kit has no layout
       for them.
   * - ``NAME.lef``
     - all
     - Abstract of macro ``vtx_engine``, 263.52 by 131.76 um, with the
       signal pins, the M7 supply straps and obstructions on M1 to M7
   * - ``NAME.v``
     - all
     - Netlist of module ``vtx_engine``, without taps, fill and decap
   * - ``NAME_func.sdc``
     - all
     - Functional constraints as sign-off times them, read on their own:
       ``scan_en`` and ``test_mode`` held at 0, clocks propagated, each
       port budget counted from a named register clock pin (see
       *Constraints*). Revision B's file ends with its hold uncertainty
       and transition limit.
   * - ``NAME_shift.sdc``
     - all
     - Scan shift constraints as sign-off times them, read on their own,
       with revision B's limits in its file
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - SS, TT, FF
     - Extracted parasitics. ASAP7 has one set of extraction rules, so the
       three files hold the same values.
   * - ``NAME_ss.lib``
     - SS, 0.63 V, 100 C
     - Timing model of the functional mode
   * - ``NAME_tt.lib``
     - TT, 0.70 V, 25 C
     - Timing model of the functional mode
   * - ``NAME_ff.lib``
     - FF, 0.77 V, 0 C
     - Timing model of the functional mode

Constraints
~~~~~~~~~~~

Each SDC gives one mode's constraints as sign-off times them, and needs
no variable, script or tool beside it. ``flow/views_sdc.tcl`` writes it
from the block's own constraint files, which also serve the layout flow:
it keeps the branch that sign-off takes, sets the clocks propagated, and
writes each port budget's origin as the clock pin of one register. The
block's files count each budget from the mean clock arrival at the
registers; the hand-off file names the register whose latency is nearest
that mean at SS, TT and FF together. Revision B's views append its limits
to each mode's file, as sign-off reads them.

Where the file differs from sign-off: sign-off picks the register nearest
the mean at each corner on its own, and one file names one register for
all three corners, so a budget's origin can lie a little off sign-off's.
In revision A's views (*Runs*, ``route_6``), against the register that
sign-off picks at each corner, the ``core_clk`` origin lies within
0.09 ps, the shift clocks' origins within 0.06 ps, and the ``ring_clk``
origin 0.31 ps off at SS, 0.09 ps at TT and **1.24 ps at FF**. In
revision B's (*Runs*, ``b_7``) the ``ring_clk`` origin lies 0.09 ps off
at SS, 0.23 ps at TT and **1.37 ps at FF**, the ``core_clk`` origin
within 0.09 ps and the shift clocks' origins within 0.22 ps. Each is a miss against sign-off's constraints: no
register of the ring domain lies nearer than 1.40 ps (A) or 1.42 ps (B)
to the mean at all three corners, and one file cannot name a register
for each corner. The ring ports' budgets are
8,000 ps. Every other command is the same as sign-off's at every
corner.

Timing model
~~~~~~~~~~~~

Each Liberty file is written in an OpenROAD session that holds only its
corner, because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the top. The model times
``NAME_func.sdc``, with ``scan_en`` and ``test_mode`` held low as sign-off
holds them and with propagated clocks, without the ports' driving cell.
``write_timing_model`` would count the driver of the clock port into every
arc, and the chip times its own drivers.

The model holds:

- a setup and a hold arc of each input against ``clk`` or ``ring_clk``,
  which include the block's own clock latency to its registers;
- a clock-to-output table of each output against its load;
- the earliest and latest clock latency to the registers behind ``clk``
  and ``ring_clk``.

The model leaves out four things that you must add at the chip:

- The block's OCV derates. The chip's cell derate reaches the
  clock-to-output arcs, but not the setup and hold arcs.
- The earliest clock-to-output. The model gives each output its latest
  arrival. Allow the difference in the hold of the logic that an output
  drives, or time the chip flat.
- The origin of the port budgets. The block's constraints count every port
  budget from the mean clock arrival at its registers, and the model's
  arcs count from the clock pins.
- The reset bounds (see *Resets*). The model gives ``rst_n`` and
  ``ring_rst_n`` a setup arc against their clock, which comes from the
  bound on the path to the first synchronizer stage.

The table gives these figures for revision A's third build (*Runs*,
``route_6``), as the read-back check measures them with the 5% derates of
the block's constraints and without the ports' driving cell.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - Derates add to input setup
     - Derates add to input hold
     - Derates add to clock-to-output
     - Earliest clock-to-output below the model's
     - Mean arrival of ``clk``
     - Mean arrival of ``ring_clk``
   * - SS
     - 33.3 ps
     - 30.7 ps
     - 29.2 ps
     - 22.9 ps
     - 340.5 ps
     - 123.9 ps
   * - TT
     - 24.1 ps
     - 21.8 ps
     - 21.0 ps
     - 15.0 ps
     - 256.3 ps
     - 95.1 ps
   * - FF
     - 19.0 ps
     - 16.9 ps
     - 16.7 ps
     - 10.6 ps
     - 208.6 ps
     - 78.7 ps

No port path of the model passes through a memory, because every input and
output is registered. The memories' typical-only view (see *Estimates*)
therefore reaches the chip only through a flat analysis with the netlist
and SPEF.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` reads the views back as you would. OpenROAD reads the
abstract with the kit's technology LEF and checks that the macro has the
die's size, that every port of the netlist has a pin and every signal pin
a port, that each pin lies on the edge of its interface, and that VDD and
VSS have M7 straps. OpenSTA reads each mode's constraints on the netlist
alone, in a session with no environment or flow variable set, and fails
on any name that the netlist lacks, on any line that depends on the flow
(a Tcl or environment variable, a branch, a sourced file), on a clock left
ideal, and where the mode's ports are not held by case analysis:
``scan_en`` and ``test_mode`` at 0 in ``func``; ``scan_en``,
``test_mode``, ``rst_n`` and ``ring_rst_n`` at 1 in ``shift``. At each
corner it also reads the block's own constraint files as sign-off reads
them (``SIGNOFF_MODE`` set, clocks propagated, after the corner's SPEF),
writes both readings back with ``write_sdc``, and fails on any command in
one and not in the other, the budgets' origin pins aside. The origin of
each clock in the hand-off file must be a register whose largest distance
from the mean arrival over SS, TT and FF is the least that any register
has, within 0.1 ps; the check prints how far it lies from the register
that sign-off picks at each corner. At each corner, it
then times the netlist with the SPEF on the kit's libraries, and the
Liberty inside a wrapper with the same ports. Both read the functional
constraints without the commands that the model sets aside (driving cell,
derates, port delays), keep the 10 fF output load, and compute each
input's setup and hold and each output's clock-to-output as
``write_timing_model`` does.

Each arc of the model must agree with the block within 5 ps, which is
revision A's hold uncertainty, so that a disagreement is absorbed by the
margin that the constraints keep at every register. A tolerance of 2%
would allow 9 ps on a clock-to-output of 460 ps, more than that margin. An
arc in one and not in the other fails, as does a view that cannot be read,
a SPEF that leaves a loaded net without parasitics, and any warning while
the constraints or the Liberty are read. ``make check-views-bad`` runs the
check on a copy that lacks the LEF pin of ``vtx_tlast``, has the SS
clock-to-output of ``vtx_tvalid`` scaled by 1.25 and leaves ``scan_en``
free in the functional constraints, and fails when the check passes. The check also prints the figures of the table in *Timing model*,
without judging them.

On revision A's third build (*Runs*, ``route_6``) the check passed in 21
minutes at commit 1fb4372, and on revision B built on it (*Runs*,
``b_7``) at commit 7c65c9c, with every command of both modes the same as
sign-off's reading at each corner in both. The worst disagreements were
the same in both revisions to 0.01 ps; revision A's were:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Input setup and hold (208 and 206 arcs)
     - Clock to output (166 arcs)
     - Output
   * - SS
     - 0.00 ps
     - -3.35 ps
     - ``vtx_tdata[56]``
   * - TT
     - 0.00 ps
     - -3.04 ps
     - ``vtx_tdata[56]``
   * - FF
     - 0.00 ps
     - -3.24 ps
     - ``vtx_tdata[56]``

The input arcs agree exactly, because both sides compute them with the same
timer from the same parasitics. The model's clock-to-output is early by a
few ps, because its table moves the block's own output wire onto the
driver's load axis.

Outline and pins
----------------

The block is a 2:1 rectangle, 263.52 by 131.76 um, long east-west. The
track input ``trk_*`` lies on the west edge on M4, where the track finder
abuts, and the vertex output ``vtx_*`` on the east edge on M4. The register
ring ``ring_*`` lies on the south edge on M5, and ``clk``, ``rst_n``,
``scan_*`` and ``test_mode`` on the north edge on M5. The block routes
signals on M1 to M7 and leaves M8 and M9 to the chip.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.0395 ns
     - Core clock, 24 times the bunch-crossing rate
   * - ``ring_clk``
     - 20 ns
     - Asynchronous to ``clk``. Every engine on one ring takes the same
       ring clock.
   * - ``rst_n``
     - at least 80 ``clk`` cycles low
     - Asynchronous assertion, released inside the block
   * - ``ring_rst_n``
     - at least 4 ``ring_clk`` cycles low
     - Asynchronous assertion, released inside the block

Port budgets count from the mean clock arrival at the block's registers:
420 ps for the track input, 520 ps for the vertex output and 8 ns for the
ring.

Resets
~~~~~~

In functional mode, ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through the block's reset synchronizers. The
functional constraints bound each of them from its port to 1 ns, without
clock latency, and check no removal, because the second synchronizer
stage takes a release near a clock edge. Drive them as asynchronous
signals and time them at the chip the same way, not by the model's setup
arc.

In shift mode the tester holds both resets deasserted (high) and static
for the whole shift, and the shift constraints state this by case
analysis. They time no path from either reset, so a reset that changes
during the shift lies outside what the block is signed off for.

Register ring
-------------

Chain the engines by connecting one node's ``ring_out_valid`` and
``ring_out_data`` to the next node's ``ring_in_valid`` and
``ring_in_data``. A frame sent with hop count k is performed by node k,
counting the first node after the host as node 0. Each node adds eight
ring cycles of delay, and the host receives every frame back from the last
node.

Test
----

In shift mode hold ``scan_en`` and ``test_mode`` high, hold both resets
high, and drive ``clk`` and ``ring_clk`` from one tester source at up to
100 MHz. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and
chain 7 ends with the ring-domain flops behind a lockup latch.

For capture, pulse ``clk`` and ``ring_clk`` in separate capture cycles,
never both in one cycle, and set up ATPG with two separately controlled
capture clocks. The paths between the two domains are not timed for hold
against each other, so a common capture pulse can fail on good silicon.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS in pairs at a
10.8 um pitch. The chip grid on M8 and M9 connects to them where its M8
straps cross, and the block's static IR-drop limit of 3% covers its own
grid from those crossings down.

The drop is analysed with the chip's M8 straps running east-west over the
block, each net every 21.6 um, VDD at y = 5.4 um plus multiples of 21.6 um
and VSS at y = 16.2 um plus multiples of 21.6 um, measured from the
block's lower edge. That gives 144 feed points a net, one at each crossing
with an M7 strap of the same net. A chip grid with a wider M8 pitch feeds
the block at fewer points and needs its own analysis. The drop in the
chip's M8 and M9 grid comes on top.

Estimates
---------

The kit gives the memories (``fakeregfile_64x64`` and
``fakeregfile_128x64``) only a typical timing view. The block reads it at
every corner with a 10% derate, so the following figures are estimates:

- the setup and hold of every path into and out of the 16 memories at SS
  and FF, inside the block;
- every power figure, including the drop analysis. Each memory counts the
  specification's 2.0 mW (64x64) or 2.5 mW (128x64), made up of its Liberty
  power and a fixed addition.
