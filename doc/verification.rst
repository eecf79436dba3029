Verification
============

The vertex engine is verified at its ports against the reference model in
``model/vtx_model.py``, which follows the *Vertex engine specification* bit
for bit. The model writes the test cases in ``tests/cases``, and the
self-checking testbench ``tb/vtx_engine_tb.sv`` plays them into the RTL,
adds generated traffic of its own, and checks every output in every cycle.

Testbench
---------

The testbench drives both clocks (``clk`` at 1.0395 ns, ``ring_clk`` at
20 ns with a phase that differs between runs), both resets, the track stream
and the register ring. A host model sends ring frames and collects the
answers, and ``tb/vtx_ring_node_model.sv`` stands in for a second engine
when the ring has two nodes. The testbench predicts every output from the
specification and stops at the first difference:

- The vertex stream is compared in every core cycle. A cycle without a
  vertex word must show ``vtx_tvalid``, ``vtx_tlast`` and ``vtx_tdata`` all
  low.
- Vertex words of model cases come from the case file. Vertex words of
  generated events come from ``tb/vtx_reference_pkg.sv``, which holds the
  model's arithmetic and fit control in SystemVerilog. Both are checked
  against each other wherever a case is played.
- Every byte that the engine forwards on the ring is compared with the frame
  it received: the hop count decremented, the done or refused bit, and the
  read data.
- The counters are read through a snapshot after each case and each test
  section, and compared with counts that the testbench keeps from the
  stream.
- The testbench keeps the ring's working registers and its committed copy
  apart. Each event is predicted from the committed copy that the last
  commit, or the transfer after a core reset, brought to the core before
  the event's fit start.
- Where the specification leaves an outcome open (a commit cut by a ring
  reset, a counter read while the core reset status crosses), the testbench
  accepts each allowed outcome and follows whichever the engine chose.

A run passes when its last line is ``BENCH PASS``. Each run arms a watchdog
of 40 us to 250 us of simulated time, and a run that reaches it fails.
Progress lines (``tb: <time> us <step>``) tell you where a run is.

You run all twelve runs with:

.. code-block:: text

   signoff run signoff/vtx_engine.toml --only design,bench

Each run's log and the command that repeats it lie beside each other in the
run folder. A run takes the plusargs in the table below, and
``+period_ns=1.0395`` is added last. The twelve runs together simulate
for 10.8 s (sign-off's figure ``rtl_simulation_s``), and the longest run,
``+test=cases +group=3``, takes 2.1 s.

Runs
~~~~

The last column names the items of the *Design review* that each run
covers. The output checker of every run covers O5.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Plusargs
     - What the run checks
     - Review items
   * - ``+test=workload``
     - The ``workload`` case after both resets: ten events at the 864-cycle
       spacing with pile-up of one to four vertices and outliers, two of
       them 128-track events that reach 14 fits. It measures the latency
       from each first track word to its first vertex word and prints the
       figures below.
     - B5, M1
   * - ``+test=cases +group=1 +seed=2``
     - Cases ``edge_one_track``, ``edge_two_tracks``,
       ``edge_two_distant_tracks``, ``edge_duplicate_tracks``,
       ``edge_full_event``, ``edge_overflow``, ``edge_stale_buffer``,
       ``edge_sparse_alternate`` and ``edge_singular_seed``. Then 24
       generated events of 1 to 131 tracks, some of raw words and
       duplicated tracks, under configurations committed between them.
       Last, 16 events whose first decision lies on the cut, two with the
       worst track in each lane, each sent twice with CUT at the worst
       chi-square and one below it.
     - O1, O2, O3, E5, R1, R4
   * - ``+test=cases +group=2 +seed=3``
     - Cases ``edge_sparse_spread``, ``edge_idle_slot``,
       ``edge_missing_tlast``, ``edge_early_event``,
       ``edge_early_adjacent``, ``edge_min_tracks``, ``edge_cut_changed``,
       ``edge_short_directions``, ``edge_rejected_vertex`` and
       ``edge_vector_clamp``, then generated and cut-edge events as in
       group 1.
     - O1, E1, E4, E5, R1
   * - ``+test=cases +group=3 +seed=4``
     - Cases ``edge_fit_cap``, ``edge_fit_cap_one``,
       ``edge_cap_and_budget``, ``edge_budget_stop``,
       ``edge_budget_no_fit``, ``edge_vtx_cap_1``, ``edge_vtx_cap_2``,
       ``edge_config_limits`` and ``edge_unconverged``, then generated and
       cut-edge events.
     - O4, M1, R1
   * - ``+test=config +seed=5``
     - 27 configurations, each written and committed at its own phase of
       the event timeline (t = 100 to 1700) and seen in the next two events.
       Then early events against the 864-cycle spacing, and events without
       TLAST in both event buffers.
     - E1, E4
   * - ``+test=core_reset +seed=6``
     - A core reset after random traffic, with the workload sent from the
       first cycle after release. Core resets in mid-event, during an
       output and released on a TLAST word. A long core reset during which
       frames for CUT, COMMIT, VTX_CAP and MIN_TRACKS arrive back to back:
       the three writes must be done and read back, and the commit, a
       counter read and a snapshot refused. After the release, a generated
       event must show the configuration committed before the reset. After
       a commit, a second event must show the written configuration, which
       its vertex words tell from each configuration that lacks one of the
       three writes. A minimum reset with CUT 100 committed and CUT 40
       written, checked the same way.
     - E3, E4, G2, R2, R3
   * - ``+test=ring_reset +seed=7``
     - Register defaults after a ring reset. A ring reset in each of 15
       byte positions of a frame, and a frame run across the release. A
       commit cut by a ring reset. Ring resets after an odd and an even
       number of commits, which must keep the core's configuration, and
       after an odd and an even number of snapshots, which must keep the
       counters as at the last snapshot. Last, CUT 2000 committed, a ring
       reset, CUT 700 written and a core reset, after which the probe event
       must show the defaults, because the ring reset also cleared the
       committed copy.
     - E2, E3, G2, R2
   * - ``+test=commit_reset +seed=8``
     - A commit transfer frozen by holding the core clock, with a core reset
       and then a ring reset placed in each of 16 core cycles of it. A ring
       reset in each ring cycle of a commit frame. Both resets together at
       their minimum lengths after random traffic, three times. Then each
       reset in test mode, which takes it straight from its port: a flush
       word in the cycle in which ``rst_n`` rises must end the discard
       period, so that the probe event after it gives its words, and a CUT
       write whose first byte comes in the cycle in which ``ring_rst_n``
       rises must be performed. Last, 16 ring cycles with ``scan_en`` high,
       which opens every clock gate, followed by both resets. The outputs
       are not judged until the resets have acted, and the registers,
       counters and a probe event must then show the defaults.
     - E1, E3, G2
   * - ``+test=snapshot_reset +seed=9``
     - As the first three parts of ``commit_reset``, for the counter
       snapshot, each followed by a snapshot and a counter read.
     - E3
   * - ``+test=ring +seed=10``
     - Register defaults, unused addresses, writes and reads of every
       register with its width, ignored writes to read-only addresses, done
       and refused bits as received, frames for other nodes, back-to-back
       frames, frames of 1 to 15 bytes, accesses in each cycle of a frozen
       commit transfer, and counter reads while the counters count. Last, a
       CUT write that must be performed while a commit is held pending,
       with probe events that show the committed CUT and, after the next
       commit, the written one.
     - E1, E2, R2
   * - ``+test=chain +position=0 +seed=11``
     - A two-node ring with the engine first: accesses to both nodes,
       frames past both, back-to-back frames and a commit through the chain
       seen at the vertex stream.
     - G1
   * - ``+test=chain +position=1 +seed=12``
     - As above with the engine second.
     - G1

Figures
~~~~~~~

The workload run prints these figures, which sign-off collects as
``bench_event_cycles``, ``bench_strip_loop_cycles`` and
``bench_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Specification
   * - ``event_cycles``
     - 656
     - A full event of 14 fits spends 656 of its 824-cycle budget.
   * - ``strip_loop_cycles``
     - 32
     - At most 36 cycles, and the design takes exactly 32.
   * - ``latency_cycles``
     - 1728
     - Exactly 1,728 cycles to the first vertex word.

Model check
-----------

You check the model and the committed cases with:

.. code-block:: text

   python3 model/gen_cases.py --check

It regenerates every case in memory from the model, compares it with the
file in ``tests/cases``, reads the file back as the testbench does, and
checks each case's claims (track counts, fits, vertices, flags and counter
totals). It then fits 60 clean single-vertex events of 20 to 60 tracks and
compares the first vertex with the generated vertex, and the fixed-point
solve with an exact rational solve of the same sums. It exits non-zero on
any difference. The last run printed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Limit
   * - Cases regenerated and read back
     - 29 of 29, 81,020 stream cycles
     - every case equal to its file
   * - First vertex against the generated vertex (x, y, z)
     - 21, 29, 411 um
     - 60, 60, 750 um
   * - First solve against the exact solve (x, y, z)
     - 0.58, 0.49, 12.99 LSB
     - 1, 1, 32 LSB of 2^-4 u

To see how the model fits one case, replay it with
``python3 model/vtx_model.py tests/cases/NAME.hex --trace``. After you
change the generator, ``python3 model/gen_cases.py`` writes the cases again.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
each one bit of an operator, condition, constant or register inverted or
stuck, and counts a mutant as caught when some run fails or hangs with it.
You run it with:

.. code-block:: text

   signoff run signoff/vtx_engine.toml --only lock,design,bench,mutants

The last run caught 27 of 30 over all modules (bar 26) and 18 of 20 in
control logic (bar 14). The table lists the mutants that the testbench
did not catch before the tests named in it were added. Three are now
caught, and five cannot change any output under any input that the
specification allows. Those five stay survivors, because the proof that
sign-off tries on each survivor does not finish within its time limit on
this design.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Outcome
   * - 12
     - ``vtx_solver_compressor.sv`` line 31, group 0 of the solver's product
       adder: bit 45 of the last level's sum row inverted in its carry term
     - Caught by ``edge_short_directions`` (``test=cases +group=2``). The
       fault changes the group's total by 2^46 only for one pattern of the
       rows at bit 45, which needs the second or third determinant product
       (A'01 C'01 or A'02 C'02) to reach about 2^42 in magnitude. Track
       words with unit directions never get there, because their
       transverse weight exceeds the longitudinal one by about 2^8, so the
       normalized A'22 stays near 2^14. The case's track words have
       transverse directions of about a tenth of a unit vector and
       azimuths in one quadrant. The generator keeps events whose first fit
       has A'00 in the top 15% of its range, A'22 of at least 0.8 of A'00
       and A'11, and an x-y correlation of 0.85 or more. The run fails at
       the second event's first vertex word.
   * - 101
     - ``vtx_ring_handshake.sv`` line 35, snapshot handshake: the ring reset
       status ignored
     - Caught by ``test=ring_reset``. A ring reset after an odd number of
       snapshots returns the snapshot request from one to zero, and the
       mutant takes that toggle as a snapshot. The run counts an event
       after the last snapshot, resets the ring and reads EVENTS and TRACKS
       without a new snapshot, which must still give the last snapshot's
       values. The testbench now keeps a settled snapshot's values across
       a ring reset, so every counter read after one is checked.
   * - 21
     - ``vtx_lane.sv`` line 100: bit 2 of lane 2's transverse residual
       stuck at 0
     - Caught by the cut-edge events (``test=cases +group=2`` and
       ``+group=3``). A generated event had caught it by chance, and it
       survived once a new case moved the random stream. Each cut-edge
       event is now sent with CUT on both sides of its worst chi-square,
       so an error of one LSB in either direction in the worst track's
       lane changes a decision.
   * - 14
     - ``vtx_clock_gate.sv`` line 9, the ingest conversion gate: enable
       stuck at 1
     - Cannot be reached. The gate opens for a taken word and stays open
       while any taken word is in the conversion pipeline, so every stage
       register that a memory write or an ingest sum reads was loaded in
       the same cycles whether the clock is gated or not. With the enable
       at 1 the stages also load while nothing is in flight, which changes
       only the memories' write address and data pins while their write
       enables are low. The gate saves power only.
   * - 20
     - ``vtx_solver.sv`` line 29, the leading-one tree of the diagonal:
       the OR of bits 3 and 2 inverted
     - Cannot be reached. The inverted node decides the bit length only
       when the diagonal (A00 OR A11 OR A22) is below 16. The solver starts
       only on the sums of at least one track, and every track adds at
       least 64 to A22 (4096 rounded by at most 2^6), so the diagonal is
       never below 64.
   * - 23
     - ``vtx_ingest_convert.sv`` line 38, the square of ``ntx``: bit 10 of
       the running sum after the term of bits 1 and 6 stuck at 0
     - Cannot be reached. ``ntx`` is s9, so its magnitude is at most 256,
       and 256 has no other bit set. Up to that term the running sum holds
       only the products of magnitude bits 0 and 1, which reach at most
       1,009 (magnitude 255). Bit 10 of it is never set.
   * - 99
     - ``vtx_sorter.sv`` line 98: reset value of ``pair_valid`` inverted
     - Cannot be reached. The mutant gives one extra valid cycle in the
       sorter's merge stage in the second cycle after a core reset. Its
       slot is 0, because the slot registers follow the cleared slot count
       through the reset, so no decision can follow, and it only loads the
       running worst and issues one weight read. Every pass sets the
       running worst afresh from its first slot and issues its own weight
       read for its final worst track, and no pass starts within 896 cycles
       of a reset.
   * - 103
     - ``vtx_solver.sv`` line 186: the range test of the normalized b2
       ignored
     - Cannot be reached. Each track's b2 term is rnd(64 dz, 2 + 2 res_z)
       and its A22 term is 4096 >> 2 res_z, so the magnitude of b2 is at
       most 32 A22 for every dz in the s14 range. The sums keep that bound, and A22 is at
       most the diagonal, so b2 shifted by sA + 5 stays below 2^22 and
       never needs the clamp.

For 20, 23 and 103 the bound was also checked numerically over the whole
input range of the field concerned (every ``ntx``, every ``dz`` and
``res_z``, and every diagonal below 2^16).

Coverage
--------

Sign-off counts the lines and branches of the RTL that the twelve runs
reach, with every instance of a module counted once, and asks for 90% of
each. You run it with:

.. code-block:: text

   signoff run signoff/vtx_engine.toml --only coverage

The report names each line and branch that no run reached in
``coverage/uncovered.txt`` of its output folder. No line or branch is
excluded. The last run gave:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Without the three tests below
     - With them
   * - Lines
     - 99.67%, 900 of 903
     - 100%, 903 of 903
   * - Branches
     - 98.98%, 292 of 295
     - 100%, 295 of 295

Three places are reached by one test each:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Test that reaches it
   * - ``vtx_reset_sync.sv``, the reset taken straight from the port in
       test mode
     - The test-mode resets of ``+test=commit_reset``.
   * - ``vtx_ring.sv``, the empty default arm of the working register write
     - The ``scan_en`` period of ``+test=commit_reset``. The working
       registers' gate opens for a write only at addresses 0x00 to 0x04, so
       only ``scan_en`` clocks them while another address is decoded.
   * - ``vtx_solver.sv``, the clamp of a normalized term
     - ``edge_vector_clamp`` (``+test=cases +group=2``). Its two events of
       127 raw track words, with a transverse direction of one LSB and the
       largest impact parameters, take the normalized b0 and then b1 beyond
       24 bits. The clamp cannot act on b2 (see mutant 103) or on a matrix
       term, whose sum stays within the mean of its two diagonal sums plus
       one LSB per track, so the branch is reached through b0 and b1 alone.

Equivalence of the netlists
---------------------------

Sign-off's ``equiv`` check compares each final netlist with the RTL, with
``scan_en`` and ``test_mode`` at 0 and the scan outputs left out. In the
release run (``runs/release_1.rst``) it passed for both revisions, but not
as a full proof: 8 of its 32,657 compare points rest on 20,000 random
cycles. The report names bits 0 to 2 of
``ingest.gen_sum[5].gen_bank[0].total`` and five more. Those points are
shown equal by simulation, not proved; the bench's runs on the final
netlist (sign-off's ``gatesim``) pass too, which is also simulation.

Not yet run
-----------

These checks belong to the project's verification but have not been run on
the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - State
   * - Gate-level simulation
     - Not run. Sign-off runs the testbench on the synthesized and final
       netlists from random and all-ones starts.
   * - Four-state reset simulation
     - Written and run on the RTL (``make reset-sim``), see *Own scripts:
       scan shift and reset simulation*.
   * - Scan shift simulation
     - Written (``make scan-shift``) and run on the placed database, see
       *Own scripts: scan shift and reset simulation*. Its run on the final
       netlist is part of ``make signoff``.
   * - Scan capture with separate clocks
     - Written (``make scan-capture``) and run on revision A's final
       database of the route_1 run, see *Own scripts: scan shift and reset
       simulation*, section *Scan capture check*. Each clock pulsed alone
       captures every scan flop's next state, in zero-delay simulation
       through the chains and in timing simulation at the fast corner. One
       common pulse misses hold on all 45 paths from the ring into the core
       (worst -109.8 ps fast, -174.5 ps slow), and the timing simulation
       shows the race on both request synchronizers. The states are random,
       not ATPG patterns, which are not run.
