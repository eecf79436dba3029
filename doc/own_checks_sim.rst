Own scripts: scan shift and reset simulation
============================================

Three of the project's own simulations complete what ``signoff`` checks on
the logic. The scan shift simulation shifts a pattern through every chain of
the stitched netlist, the scan capture check pulses the two capture clocks
apart and together on the routed netlist, and the four-state reset
simulation shows that no output of the RTL is unknown in reset or after it.
Each script prints its progress, one ``pass`` or ``FAIL`` line for each
chain, output, read or capture, and a ``FIGURE`` line last. It exits with
a non-zero status when a check fails and when it cannot run: a missing
tool, file or model, a compile error, a crash or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Script
     - What it checks
     - Figure
     - Time
   * - ``scripts/scan_shift.py``
     - Every chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]``
       in exactly as many cycles as it has scan flops, with the inversion
       that the netlist gives it
     - ``scan_chains``
     - about 2 minutes
   * - ``scripts/scan_capture.py``
     - Each of ``clk`` and ``ring_clk`` pulsed alone captures every flop's
       next state and leaves the other domain's flops as they were, and one
       pulse on both makes core flops take the ring's new value, exactly
       where static timing predicts it
     - ``scan_capture_races``
     - about 5 minutes
   * - ``scripts/reset_sim.py``
     - No output is unknown from the fourth cycle of both resets to the end
       of the run, every output holds its idle value, and the ring
       registers read back their defaults after reset, on the RTL and, with
       ``--db``, on a final netlist (``scan_out`` reported there, not judged)
     - ``reset_unknown_outputs``, ``reset_netlist_unknown_outputs``
     - about 2 seconds, 30 seconds on a netlist

Running the scripts
-------------------

Both run from the project's root. The scan shift simulation takes a
database, which it writes out as a netlist with OpenROAD, or a netlist:

.. code-block:: text

   scripts/scan_shift.py build/vtx_engine/3_place.odb --work build/vtx_engine/scan_shift
   scripts/scan_shift.py build/vtx_engine/6_final.odb --work build/vtx_engine/scan_shift
   scripts/reset_sim.py --work build/vtx_engine/reset_sim

With ``--bad`` each script runs on a copy with one fault put in, and it must
then fail. The scan shift simulation moves the SI pin of the middle flop of
chain 3 back to the flop's D net, as it was before stitching. The reset
simulation removes the reset of ``vtx_tvalid`` in a copy of
``rtl/vtx_seq_output.sv``. Each copy lies in the work folder. The project's
own RTL and netlists are never changed.

Scan shift simulation
---------------------

The chains are first traced in the netlist. From each ``scan_out[i]`` the
script follows the net back through the port buffer, each scan flop's QN
and SI pins and the lockup latch to ``scan_in[i]``. A chain that stops at
another cell, loops, or ends at a port of another index fails, and so does a
scan flop that lies on no chain or on two. The trace gives each chain's
length and its parity, the number of inversions modulo 2, because the
``SDFH`` flops have only a QN output and the stitching takes QN into the
next SI.

The simulation then holds ``scan_en`` and ``test_mode`` high and both resets
released, and drives ``clk`` and ``ring_clk`` from one tester clock at
100 MHz, as the *Vertex engine interface* describes for shift mode. It
drives a pseudo-random stream of 2 x (longest chain) + 256 bits into every
``scan_in`` on the falling edge and samples every ``scan_out`` on the falling
edge, for a further (longest chain) + 256 cycles. For each chain the script
looks for every shift at which the whole stream comes out, true or
inverted. A chain passes when there is exactly one such shift and it equals
the traced length and parity. The lockup latch adds no cycle, because it is
open while the clock is low and passes the last core flop's value to the
ring flops for the next rising edge.

Results on the placed database (``3_place.odb``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Traced flops
     - Measured shift
     - Parity
     - Result
   * - 0
     - 1,227
     - 1,227
     - inverted
     - pass
   * - 1 to 6
     - 1,226 each
     - 1,226 each
     - true
     - pass
   * - 7
     - 1,226 and the lockup latch
     - 1,226
     - true
     - pass

Every one of the 9,809 scan flops lies on a chain. The line is
``FIGURE scan_chains 8 lengths 1226..1227 pass``. The run with ``--bad``
fails on chain 3 in both the trace and the simulation, and the other seven
chains pass.

Cell models
~~~~~~~~~~~

The simulator is Verilator. Yosys writes a Verilog model of every kit cell
from the slow-corner Liberty files at run time (``read_liberty``), and the
memories take their models from ``rtl/models``. The Liberty describes the
clock gate ``ICGx1`` by a state table that Yosys does not read, so the
script writes its model: a latch that is open while the clock is low, and
an AND with the clock.

The kit's own Verilog models were tried first with Icarus. They are written
for RVT names only, and the script renamed them for each threshold voltage,
and gave each flop and latch output 50 ps so that the zero-delay outputs of
their primitives cannot race the gated clocks. That run gave the same eight
lengths and parities but took 15 minutes at 106,000 cells, against about
2 minutes with Verilator, most of which is the build.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

- The simulation has no delays. Hold and setup of the shift paths, and the
  skew between the two clock trees that the lockup latch covers, are the
  business of sign-off's timing in mode ``shift``.
- Verilator has two states, so an unknown value in a chain cannot show.
  A flop that holds its value would still show as a wrong shift.
- Capture is covered by the scan capture check below, from random states
  rather than ATPG patterns.
- The netlist of a placed database has no clock tree. The final database
  must be run as well, once it exists.

Scan capture check
------------------

During capture the tester pulses ``clk`` and ``ring_clk`` in separate
cycles, as the specification's section *Scan and clock gating* requires.
The check shows on a routed database that each clock pulsed alone captures
what it should, and that one pulse on both clocks makes core flops take the
ring's new value. It takes the database and its extracted parasitics:

.. code-block:: text

   scripts/scan_capture.py build/vtx_engine/6_final.odb --work build/vtx_engine/scan_capture

The parasitics are read from the ``.spef`` file beside the database unless
``--spef`` names another. With ``--bad`` the script ties the SE pin of every
flop of chain 3 high in a copy of the netlist, so that those flops shift
instead of capturing, and the check must then fail.

The check has three parts, and each prints one ``pass`` or ``FAIL`` line for
every capture it judges.

Static timing of one common pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD reads the database, the parasitics and one corner's libraries in
each session, slow and then fast, and times a capture mode of its own:
``capture_clk`` on ``clk`` and ``capture_ring_clk`` on ``ring_clk``, both
rising at time zero, with propagated clocks, ``scan_en`` held low and
``test_mode`` high. No uncertainty or derate is set. The script lists the
hold check of every path between the two clocks. A negative slack is the
time by which the other domain's new value reaches the flop ahead of the end
of its hold window, so that flop takes the new value. The session at the
fast corner also writes the netlist and, with ``write_sdf``, the delays.

Zero-delay capture through the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Verilator simulates the netlist with the cell models of the scan shift
simulation. The testbench shifts random bits into all eight chains, sets
``scan_en`` low and pulses ``clk`` alone. It then shifts the chains out
while the next random load goes in, and does the same for ``ring_clk``
alone and for both clocks. Just before each pulse it reads every scan flop's
D and QN pins and the ENA and SE pins of every clock gate, whose latch holds
their OR while the clock is low.

The script traces each scan flop's clock pin back through buffers,
inverters and clock gates to ``clk`` or ``ring_clk``. A flop is clocked when
its own clock was pulsed and every gate on its path is open. A clocked flop
must then show the inverse of its earlier D on QN, and every other flop must
keep its QN. The script compares this with the bits that the unload brings
out, corrected for the inversions between each flop and its ``scan_out``,
and with QN read once more after the pulse. The expected value comes from
the simulation's own D pins, because the check is about capture, not about
the logic in front of the flops: that ``scan_en`` low selects D at every
flop, that every flop sits on the tree of its own domain, and that every
gate follows its enable. The trace must also put on the ``ring_clk`` tree
exactly the flops behind the lockup latch of chain 7.

Timing simulation
~~~~~~~~~~~~~~~~~

Icarus simulates the netlist with the fast-corner delays that OpenSTA
writes from the extracted parasitics. Icarus looks up every name of an SDF
file in a list, which takes hours at 111,000 cells, so the script moves the
delays into the netlist. Each cell output gets a delayed assignment with the
largest delay of its arcs, rise and fall apart, and each cell input one with
the delay of its wire. Each memory gives its read data the read delay of its
view. Shifting through these delays would take many times longer than the
rest of the check, so each of eight trials writes a random state straight
into every scan flop and random words into every memory's read register,
waits 20 ns and pulses ``clk`` alone, ``ring_clk`` alone and both clocks,
each from the same state.

A clock pulsed alone must capture exactly as in the zero-delay simulation.
With both clocks pulsed together, the flops that differ from their next
state must be exactly the static timing's negative-slack endpoints whose
launching flop changes on the same pulse while their own clock gate is
open. Any other flop that differs fails the check, as does a predicted race
that does not show, and so does a run in which no flop takes the other
domain's new value.

Results
~~~~~~~

The run on revision A's final database of the route_1 run takes 4.5
minutes, most of it in the Verilator build, and needs about 3 GB at most.
Every path from ``ring_clk`` to ``clk`` misses hold when both clocks pulse
together, and every path the other way meets it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Ring registers to the staging copy (43 flops)
     - Ring request toggles to the core's request synchronizers (2 flops)
     - Core to ring (35 flops)
   * - fast
     - -93.9 to -109.8 ps
     - -74.7 ps (commit), -72.7 ps (snapshot)
     - met, by at least 147.5 ps
   * - slow
     - -139.2 to -174.5 ps
     - -117.6 ps (commit), -112.5 ps (snapshot)
     - met, by at least 268.2 ps

The staging flops are ``ring.core.staging[0]`` to ``ring.core.staging[42]``,
each launched by the bit of ``ring.committed`` of the same index. The
synchronizer flops are the first stages
``ring.core.commit_handshake.request_sync.first_stage`` and
``ring.core.snapshot_handshake.request_sync.first_stage``, launched by
``ring.commit_request`` and ``ring.snapshot_request``. The worst path at the
fast corner runs from ``ring.committed[4]`` to ``ring.core.staging[4]``. The
ring clock reaches the launching flop at 79.5 ps, and the new value arrives
at the staging flop's D at 119.4 ps. The core clock reaches the staging flop
only at 224.1 ps, and its hold time of 5.1 ps ends the window at 229.3 ps,
109.8 ps after the new value. The core tree is the longer one, so the paths
from the core into the ring meet hold by a wide margin.

The simulations judge every scan flop in every capture:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Capture
     - Zero-delay, loaded and unloaded through the chains
     - Timing simulation at the fast corner, 8 trials
   * - ``clk`` alone
     - 8,289 flops clocked, 3,853 of them changed, none wrong
     - 7,485 to 8,707 flops clocked a trial, none wrong
   * - ``ring_clk`` alone
     - 81 flops clocked, 36 of them changed, none wrong
     - 81 flops clocked a trial, none wrong
   * - Both clocks
     - 7,915 flops clocked, 3,643 of them changed, none wrong
     - 5 races in 4 of the trials, each one predicted, no other flop wrong

With both clocks pulsed together,
``ring.core.commit_handshake.request_sync.first_stage`` took the new value of
``ring.commit_request`` in 4 of the 8 trials, and
``ring.core.snapshot_handshake.request_sync.first_stage`` took that of
``ring.snapshot_request`` in 1. Each race came in a trial in which the
launching flop changed, and in each of those trials the same flop took its
next state when the clocks were pulsed apart. No trial clocks 86 of the 167
ring flops, because they sit behind the gates of the working and committed
registers (43 flops each), whose enables need a decoded write frame.

The staging race does not show in the timing simulation. It needs a state
in which the ring decodes a commit frame (a hop count of zero, the COMMIT
address, a write command and a full byte count) while the core has a
capture pending. Fewer than one random state in a million gives that, and
the commit handshake never reaches it in functional mode. The staging
figures therefore rest on the static timing alone. The last line is
``FIGURE scan_capture_races 45 worst_ff_ps -109.8 worst_ss_ps -174.5
simulated 2 apart_wrong 0 pass``: the number of endpoints that miss hold
at the fast corner, the worst slacks, the race endpoints that the timing
simulation showed, and the flops wrong with the clocks pulsed apart.

The run with ``--bad`` fails in both simulations, on chain 3 alone:
the SE pins of chain 3 tied high make 445 flops of that chain come out
wrong after ``clk`` alone and 379 after both clocks in the zero-delay
simulation, and 412 to 531 in each timed trial, while ``ring_clk`` alone
still passes. The line that shows it is
``FAIL shifted capture, clk alone: 445 flops unloaded wrong``, followed by
the first flop names and ``on chain 3``.

What the check does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The states are random, not ATPG patterns. ATPG must still treat ``clk``
  and ``ring_clk`` as two capture clocks that are never pulsed together.
- The timing simulation runs at the fast corner only. Each cell output takes
  the largest delay of its arcs, and no timing check is simulated, so a hold
  miss shows as the new value taken rather than as an unknown.
- The four reset synchronizer flops, which are not scanned, and the memory
  contents are not compared.
- Capture with a reset asserted, and capture with ``test_mode`` low, are not
  run.

Four-state reset simulation
---------------------------

Icarus simulates the RTL of the design's file list, the memory models in
``rtl/models`` and the two kit cells that the RTL names (``ICGx1`` and
``DFFASRHQNx1``), which the script takes from the kit's Verilog models at
run time and renames from RVT to LVT. Every register and memory word starts
unknown. The kit's flop is a zero-delay primitive, so the script gives its
output 50 ps. Without that delay, a register behind a clock gate that the
reset holds open sees the reset released on the very edge that releases it,
and the first run read CUT as zero for that reason. In silicon the
synchronizer's clock-to-output delay prevents this, and sign-off checks it
as hold.

Both resets are low from time zero with both clocks running, ``clk`` at
1.0395 ns and ``ring_clk`` at 20 ns with a phase of 3 ns. Every other input
is held at its idle value: ``trk_tvalid``, ``trk_tlast``, ``trk_tdata``,
``ring_in_valid``, ``ring_in_data``, ``scan_en``, ``test_mode`` and
``scan_in`` low. ``rst_n`` is released after its minimum length of 80
``clk`` cycles and ``ring_rst_n`` after its minimum of 4 ``ring_clk``
cycles, both on a falling edge. The inputs stay idle until ring cycle 24,
which covers both synchronizers and the automatic transfer of the committed
configuration after the core reset. The host then reads registers 0x00 to
0x04 and 0x08 to 0x0A through the ring, one frame every eight ring cycles,
and the run ends ten cycles after the last frame (1,963 ns). The reads show
whether the ring registers behind their clock gates took their reset.

Each output is sampled in the middle of each cycle of its clock, from the
fourth ``clk`` cycle and the second ``ring_clk`` cycle of the reset, because
the *Vertex engine interface* holds the vertex stream low throughout a core
reset. No output may be unknown in any sample, and each must hold its idle
value while the inputs are idle:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Output
     - Clock
     - Kind
     - Idle value
   * - ``vtx_tvalid``
     - ``clk``
     - control
     - low
   * - ``vtx_tlast``
     - ``clk``
     - control
     - low
   * - ``vtx_tdata``
     - ``clk``
     - data
     - zero, because it is zero whenever ``vtx_tvalid`` is low
   * - ``scan_out``
     - ``clk``
     - control
     - low in functional mode
   * - ``ring_out_valid``
     - ``ring_clk``
     - control
     - low, since no frame arrives
   * - ``ring_out_data``
     - ``ring_clk``
     - data
     - any known value. The interface gives it no don't-care cycles.

Each read must come back as a frame of seven bytes with the hop count
0xFF, the done bit, the address and the register's default: CUT 144,
VTX_CAP 4, FIT_CAP 14, MIN_TRACKS 2, FIT_BUDGET 824, and COMMIT, SNAPSHOT
and STATUS zero.

The run gives 1,884 ``clk`` samples and 97 ``ring_clk`` samples with no
unknown bit, every output at its idle value and all eight reads at their
defaults: ``FIGURE reset_unknown_outputs 0``. With ``--bad``,
``vtx_tvalid`` is unknown in all 79 samples of the core reset and the run
fails with ``FIGURE reset_unknown_outputs 1``. The figure counts the
outputs with an unknown bit in any sample.

Icarus 13 cannot elaborate two constructs of the solver, so the script
translates ``vtx_solver`` and its multipliers, compressors and shifters to
plain Verilog with Yosys (``read_slang``, ``proc``) before the run. The
registers and resets stay as written. The constructs are:

- ``rtl/vtx_solver.sv``, line 334: ``assign select[k][n] = 1'b0;`` on bits
  of the unpacked array ``select``, whose other bits are written by
  ``always_ff``. Icarus rejects the mixture on one variable.
- ``rtl/vtx_solver_multiplier.sv``, line 65:
  ``rows[i][2*i +: A_W] = row[A_W-1:0];`` in ``always_comb`` with the loop
  variable ``i``. Icarus stops with an internal assertion on the indexed
  part-select of a packed row with a variable row index.

The simulation does not cover internal state that neither an output nor
the eight reads show (the counters and their snapshot among them), resets
of one domain alone, a reset in mid-traffic or in mid-handshake, or an
access in the first cycle after release. The testbench's runs
``core_reset``, ``ring_reset``, ``commit_reset`` and ``snapshot_reset`` cover
those in two-state simulation.

Final netlist
~~~~~~~~~~~~~

With ``--db`` the script runs the same testbench on the netlist of a routed
database, or on a netlist that you give as a ``.v`` file:

.. code-block:: text

   scripts/reset_sim.py --db build/vtx_engine/6_final.odb --work build/vtx_engine/reset_sim_netlist

The netlist and its models are prepared as for the scan shift simulation.
OpenROAD writes the netlist without taps, fill and decap cells, Yosys writes
a model of every kit cell from the slow-corner Liberty files, the clock gates
take the script's latch model, and the memories keep their models from
``rtl/models``. The simulator stays Icarus, because Verilator has no unknown
values. The testbench holds ``scan_en`` and ``test_mode`` low and ``scan_in``
at zero, so the netlist runs in functional mode. The build takes about 15
seconds and the whole run about 30 seconds, or 50 with ``--bad``, with
1.6 GB at most.

The netlist has no delays. A clock edge reaches each flop through its own
number of buffers, clock inverters and gates, each a zero-delay assignment,
so a flop output that moved in the same time step could reach a flop whose
edge is still on its way. The flop models that Yosys writes update their
state with nonblocking assignments, which already hold every flop output
until the clock tree has settled. The script also gives the output of every
flop and latch model (``SDFH``, ``DFFASRHQNx1`` and ``DLLx1``) 50 ps, as the
RTL run does for the kit's flop, so that the result does not rest on the
simulator's order of events. The clock gates drive clocks and keep a
zero-delay output. Without the 50 ps, revision A's netlist gives the same
samples.

Every output is judged as in the RTL run except ``scan_out``. Once the
chains are stitched, each ``scan_out`` bit shows the last flop of its chain
in functional mode, and that flop can be a datapath register without reset.
The script names the flop behind each bit that is unknown in any sample,
and does not judge the bit.

Results on revision A's final database of the route_1 run:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Output
     - Samples
     - Unknown
     - Result
   * - ``vtx_tvalid``, ``vtx_tlast``, ``vtx_tdata``
     - 1,884 each
     - 0
     - pass, idle in every sample
   * - ``ring_out_valid``, ``ring_out_data``
     - 97 each
     - 0
     - pass
   * - ``scan_out``
     - 1,884
     - 1,884
     - not judged. Bits 0, 1, 2 and 5 end on lane registers without reset
       (``lane[1].chi2_lane.record[59]`` among them) and are unknown in
       every sample. Bit 6 is unknown in 4 samples, and bit 7, which ends
       on ``ring.committed[1]``, in the 9 samples before the first
       ``ring_clk`` edge.

All eight reads return their defaults, and the run ends with
``PASS reset simulation of the netlist of 6_final.odb`` and
``FIGURE reset_netlist_unknown_outputs 0``.

With ``--bad`` the script ties the output of the core reset synchronizer's
second stage (``core_reset.second_stage``) high in a copy of the netlist, so
that the core never sees its reset. ``vtx_tvalid``, ``vtx_tlast`` and
``vtx_tdata`` are then unknown in all 1,884 samples, while the ring's outputs
and reads still pass. The run fails with
``FAIL  vtx_tvalid      control 1884 samples, 1884 unknown`` and
``FIGURE reset_netlist_unknown_outputs 3``.

A single lost reset does not always show in the netlist. With only the
reset input of the gate in front of the ``vtx_tvalid`` flop tied to its
released level, ``vtx_tvalid`` stays low in every sample, because in reset
its next state depends only on ``start``, ``sending`` and the flag of a
waiting dropped word, which are all low in reset. The RTL run does show that
case, since a register whose reset branch is removed keeps its unknown value.
The netlist run has no delays, so the timing of each release is left to
sign-off's timing.
