Design review
=============

The plan was reviewed against the requirements before design work began.
Each row gives the failing case that was shown, its severity, the fix that
went into the specification (or the reason for none) and the bench run or
flow run that covers it. Bench runs are named by their plusargs (for
example ``test=cases``), and the model's cases by their file in
``tests/cases``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - 128 tracks on alternate cycles (track k at t = 2k). An ingest window
       that closed at t = 160 kept tracks 0 to 79 and dropped the rest.
     - Serious
     - Ingest accepts words until TLAST for the whole 864-cycle slot. Fits
       start at a fixed t = 896 with a budget of 824 cycles, and a
       one-event output buffer holds the result until t = 1728.
     - ``test=cases``: ``edge_sparse_alternate``, ``edge_sparse_spread``
   * - O2
     - A vertex whose fit holds a single track (rank 2, zero determinant),
       reached from a seed of two distant tracks or a one-track event. The
       reciprocal table is indexed by noise.
     - Serious
     - A vertex closes when one more strip would leave fewer than
       max(2, MIN_TRACKS) tracks, a smaller seed is never solved, and the
       solver flags a determinant below 2^26 as singular.
     - ``test=cases``: ``edge_one_track``, ``edge_two_tracks``,
       ``edge_two_distant_tracks``, ``edge_duplicate_tracks``
   * - O3
     - Event N-1 wrote 128 tracks into a buffer and event N+1 writes 40;
       addresses 40 to 127 still hold N-1's tracks.
     - Minor
     - Presence comes from the track count (active mask loaded as
       index below count at fit start).
     - ``test=cases``: ``edge_stale_buffer``
   * - O4
     - Counting the first solve outside the 14 fits allowed 15.
     - Minor
     - The first solve is fit 1, and the cost is 16 + 14P + 13L + 13.
     - ``test=cases``: ``edge_fit_cap``, ``edge_fit_cap_one``
   * - O5
     - The output wording could be read as five words.
     - Minor
     - One to three words from t = 1728, with TLAST on the last (M1).
     - Output checker of every bench run

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A commit at t = 200 is copied only at the next fit start, and a
       second write lands during the copy, so the core runs on half of each
       value.
     - Serious
     - Four-phase handshake from a committed copy in the ring into a core
       staging copy. The ring refuses a further commit until the
       acknowledge, so the committed copy holds still during the transfer,
       and staging is copied to the active configuration only at fit start.
     - ``test=config``, ``test=commit_reset``, ``test=cases``:
       ``edge_cut_changed``
   * - E2
     - ``ring_rst_n`` falls in byte 2 of a frame. After release the node
       reads the next frame's command byte as its hop count and stays out
       of step.
     - Serious
     - A frame is exactly seven consecutive valid bytes. A node
       resynchronizes at an idle cycle, never forwards a partial frame, and
       answers a read that the core cannot serve with the refused bit.
     - ``test=ring``, ``test=ring_reset``
   * - E3
     - After one commit the request toggle is 1. A ring reset returns it to
       0, which the core reads as a commit of the defaults.
     - Serious
     - Each domain's reset state crosses to the other side. While the ring
       is in reset the core follows the toggle without capturing, and after
       a core reset the core asks for a fresh copy.
     - ``test=ring_reset``, ``test=core_reset``, ``test=commit_reset``
   * - E4
     - ``rst_n`` is low from t = 20 to 100 during a 128-track event. Ingest
       takes track 103 as a new event and drops the real next event as
       early.
     - Serious
     - After a core reset ingest discards words through the next TLAST.
       Spacing counts from accepted events, and an early event is dropped
       through its TLAST with one flagged word.
     - ``test=core_reset``, ``test=cases``: ``edge_early_event``,
       ``edge_early_adjacent``, ``edge_missing_tlast``
   * - E5
     - A one-track seed, or a duplicated pair that passes a minimum-track
       cap of 2, reaches the solver with no exit.
     - Serious
     - As O2.
     - As O2, and ``edge_min_tracks``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - The macro Liberty charges 1.345 pJ per clock edge, so a free-running
       clock pin draws 2.6 mW, and a macro with both clocks free draws
       5.2 mW against its 2.0 or 2.5 mW.
     - Serious
     - Each macro clock pin has its own clock gate, opened only for a read
       or a write, and ``power.macro_mw`` is derived so that each macro
       counts exactly its figure.
     - Sign-off power run of the final database: ``macro_mw`` comes from
       the memories' Liberty power in ``power/instances.tsv``
       (``scripts/macro_power.py``, ``signoff/vtx_engine.macros.toml``).
       In the first whole run the smallest copies counted 1.9998 and
       2.5000 mW, and the settings were derived again from that run
       (``runs/signoff_1.rst``)
   * - B2
     - The chip grid on M8 and M9 drops 1.3% to 2.7%, so a block at 2.5%
       gives up to 5% at its cells.
     - Serious
     - No change to the 3% limit, which the requirements give to this
       block. The drop is judged with feed points where the chip's M8
       straps cross the block's M7 straps, at the pitch in the integration
       notes.
     - Sign-off IR run of the final database with the feed points of
       ``signoff/vtx_engine.sources.toml`` (``scripts/feed_points.tcl``),
       in the first whole run: 0.80% (``runs/signoff_1.rst``)
   * - B3
     - 1,264 macro inputs each need 50 ps of hold, about 6,300 buffers
       before any flop path is repaired.
     - Serious
     - Macro clock pins join the register tree after it is built, the
       pin-side channels leave room for buffers, and hold-buffer area is
       measured from the first clock tree run.
     - ``make hold-area``: 1.7% of standard-cell area after the tree
       (``cts_1``), 1.8% after global routing (``grt_1``) and 1.81% on the
       final database (``runs/signoff_1.rst``)
   * - B4
     - The unit estimates added to 46,400, not 44,400, with no allowance for
       ties, hold buffers, the tree and repair.
     - Serious
     - The logic estimate is 48,400, and the allowance is measured at the
       first placement before the lane count is fixed.
     - First synthesis and placement records in ``runs/``
   * - B5
     - The strip-loop table undercounted by 2 cycles (reciprocal and the
       read issued ahead of the vertex).
     - Minor
     - The table totals 32 cycles, 4 of margin.
     - ``test=workload``: ``FIGURE strip_loop_cycles``

General reading
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - A frame with hop count 0 reaches node 0, which acts and forwards it
       unchanged, so node 1 acts on the same frame.
     - Serious
     - Every node decrements the hop count, and only the node that
       receives 0 acts.
     - ``test=chain +position=0``, ``test=chain +position=1``
   * - G2
     - Ring registers behind a clock gate whose enable follows a write keep
       their values through a reset with no write in progress.
     - Serious
     - Each domain's reset forces its clock gates open, and the minimum
       reset length counts the gate latency.
     - ``test=ring_reset``, ``test=core_reset`` (reset with no traffic),
       and the four-state reset simulation (``make reset-sim``), which reads
       the gated ring registers back after both resets
   * - G3
     - 12 separate 24-bit multipliers per solver phase exceed 20,000 cells.
     - Serious
     - One solve is in flight at a time, so six multipliers are shared
       between the phases. The solver still counts 38,456 cells in run
       ``synth_1``, because a 24-bit product maps to about 1,900 cells in
       this flow, and the excess over the estimate is open.
     - Per-unit cell counts of the first synthesis in ``runs/``

Found while writing the reference model
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - Four vertices need at least 16 fits with the smallest vertices of 2
       tracks: the first vertex must strip the 6 tracks of the others, the
       second solves and strips 4, the third solves and strips 2, and the
       fourth solves (1 + 6 + 1 + 4 + 1 + 2 + 1). The requirements allow
       up to four vertices and 14 fits in all.
     - Serious
     - None within the requirements, which set both figures. The engine
       keeps VTX_CAP up to 4 and FIT_CAP up to 14, so at most three
       vertices leave in practice. The conflict is open with the customer.
     - ``test=workload`` (128-track events reach 14 fits and three
       vertices), ``test=cases``: ``edge_vtx_cap_1``, ``edge_vtx_cap_2``

Second review
-------------

A second reading of the plan against the requirements gave five more
cases. Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - 40 tracks from one vertex and 2 unrelated fakes. The first vertex
       strips both fakes, the 2-track seed is solved, its worst track is
       above the cut, and no strip is allowed below the track minimum, so
       the fakes leave as a good second vertex.
     - Serious
     - A vertex whose worst track is above the cut when no strip is allowed
       is rejected: it gives no word, takes no vertex number and leaves its
       tracks unassigned. A vertex closed at FIT_CAP or the budget while a
       strip was wanted carries the ``unconverged`` flag.
     - ``test=cases``: ``edge_rejected_vertex``, ``edge_unconverged``, and
       the generated cut-edge events
   * - R2
     - With cut 100 committed, the host writes cut 40 and means to write
       MIN_TRACKS before committing. A core reset in between made the core
       fetch the ring registers as they stood, so it ran on a mixture that
       was never committed.
     - Serious
     - The ring keeps a committed copy, loaded only by an accepted commit.
       The core captures that copy, on a commit and on the transfer after
       its own reset.
     - ``test=core_reset`` (CUT 100 committed, CUT 40 written, core
       reset), ``test=ring`` (write while a commit is pending),
       ``test=ring_reset`` (committed copy after a ring reset)
   * - R3
     - With ``rst_n`` low, the host sends write, commit, write, write. The
       commit cannot be acknowledged, and a plan that held writes until the
       acknowledge had nowhere to keep the later writes.
     - Serious
     - Writes always land in the working registers. A commit that cannot be
       taken is refused with the refused bit, and the committed copy does
       not change.
     - ``test=core_reset`` (the four frames during a core reset)
   * - R4
     - 8 tracks. Vertex 1 strips 4, and the 4 that remain are parallel, so
       the next solve is singular and the vertex closes empty. A seed whose
       active set came from the unassigned tracks would hold 8 tracks
       against sums of 4.
     - Serious
     - A seed's active set is exactly the tracks of its sums, because the
       sorter keeps the seed as its own mask. Tracks of a singular or
       rejected vertex never enter a later fit.
     - ``test=cases``: ``edge_singular_seed``
   * - R5
     - One tester source pulses ``clk`` and ``ring_clk`` together for
       capture. The paths between the domains are timed as asynchronous in
       ``func`` and shift with ``scan_en`` high, so no mode checks their
       hold, and a capture can take a value that the other domain loads on
       the same edge.
     - Serious
     - Capture pulses the two clocks in separate cycles, and ATPG treats
       them as separately controlled capture clocks. The specification and
       the integration notes state the rule.
     - ``make scan-capture`` (*Own scripts: scan shift and reset
       simulation*, section *Scan capture check*), on revision A's final
       database of the route_1 run: with the clocks pulsed apart every scan
       flop takes its next state, and one common pulse misses hold on the 45
       paths from ``ring.committed`` and the two request toggles into the
       core, by up to 109.8 ps at the fast corner and 174.5 ps at the slow
       one. ATPG patterns are still to come
