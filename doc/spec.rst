Vertex engine specification
===========================

The vertex engine (``vtx_engine``) finds up to three primary vertices in each
event of the Level-1 track trigger. It is one flat ASAP7 block clocked at
962 MHz (period 1.0395 ns). The track-trigger processor carries two engines
and round-robins events over 18 processors, so each engine takes one event
every 36 bunch crossings, which is 864 core cycles at 24 times the
40.08 MHz crossing rate.

An event holds up to 128 tracks. The engine fits one vertex from all tracks
and evaluates every active track's chi-square against it. While the worst
track exceeds the cut, the engine strips it, downdates the fit by that
track's terms, solves again and repeats. Stripped tracks build a seed that
starts the next vertex. The first vertex word of an event leaves exactly
1,728 cycles after the event's first track word.

The ports and the register ring are specified in the interface document
(*Vertex engine interface*). This document gives the units, the schedule,
the number formats and the arithmetic, which the reference model in
``model/`` follows bit for bit.

Event timeline
--------------

Times are core cycles after the event's first track word at ``trk_tdata``
(t = 0).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - What happens
   * - 0 to 863
     - Ingest accepts track words, with any gaps, until TLAST. Words after
       the 128th track are dropped and counted. An event without TLAST by
       t = 863 is closed there and flagged.
   * - 0 to about 880
     - Ingest writes lane records and weight terms into the free event
       buffer, counts the tracks and sums the nine initial fit terms.
   * - 896
     - Fit start (F). The sequencer copies the staged configuration to the
       active one, loads the fit sums from the ingest sums and loads the
       active mask from the track count.
   * - 896 to 1719
     - Fit window of 824 cycles (the budget).
   * - 1728
     - One to three vertex words leave in consecutive cycles, TLAST on the
       last.

The engine ingests one event while it fits the one before. Event N's fits
end by t = 1719, before event N+2 starts to write the same event buffer at
the earliest at t = 1728, so two event buffers suffice. A one-event output
buffer holds the results until t = 1728.

Acceptance
~~~~~~~~~~

A first word is accepted as a new event only if no event has been accepted
since the core reset, or if it arrives at least 864 cycles after the
previous accepted event's first word. An early event is dropped through its
TLAST and counted. It gets one word flagged as dropped at its own t = 1728,
unless the dropped word of an earlier early event is still waiting, in which
case it is only counted. One waiting word is enough, because early events
are a fault of the sender. The dropped word never meets the previous event's
output: an event with n vertex words has at least 2n tracks, so an early
event starts at least 2n cycles after it and its word leaves after that
output.

After a core reset, and after an event closed at t = 863 without TLAST,
ingest discards words through the next TLAST, so that the tail of a cut
event never starts a false one. Discarded words count as dropped tracks.

Units
-----

``NUM_LANES`` is 8. The first synthesis and placement records give the
figures of that choice. A pass reads every slot once and takes P = 16
cycles. Track i lives in lane i mod 8, slot i div 8.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``vtx_ingest``
     - Frames events, converts each track word into a lane record and nine
       weight terms, writes both memories through a registered broadcast,
       counts tracks and sums the initial fit terms.
   * - Chi-square lane (x8)
     - ``vtx_lane``
     - Owns one lane memory. During a pass it reads one slot a cycle and
       computes the track's chi-square against the broadcast vertex.
   * - Sorter
     - ``vtx_sorter``
     - Takes one candidate per lane per cycle, keeps the running worst
       active track, holds the active mask and the seed mask (the stripped
       tracks not yet solved as a vertex), counts active and seed tracks,
       and compares the worst against the cut. A track's vertex follows
       from these two masks at each decision, and no output reports it, so
       no separate assignment mask is stored.
   * - Accumulate and downdate
     - ``vtx_accum``
     - Holds the fit sums and seed sums (nine terms of 36 bits each), reads
       the weight memories, subtracts a stripped track from the fit sums
       and adds it to the seed sums.
   * - Solver
     - ``vtx_solver``
     - Pipelined fixed-point solve of A v = b for a symmetric 3x3 A in 15
       cycles, with one solve in flight and its multipliers shared between
       phases.
   * - Sequencer and output
     - ``vtx_sequencer``
     - Event timers, fit control, caps and budget, vertex records, the
       output buffer, the counters and the output stream.
   * - Register ring node
     - ``vtx_ring``
     - Ring frames, configuration registers, the commit and snapshot
       handshakes.

Wrappers hold every kit cell that the RTL names: ``vtx_lane_ram``
(``fakeregfile_64x64``), ``vtx_weight_ram`` (``fakeregfile_128x64``),
``vtx_clock_gate`` (ICG), ``vtx_sync`` and ``vtx_reset_sync``. Widths and
formats sit in ``vtx_pkg``.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. The notation below is
used throughout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Notation
     - Meaning
   * - sN, uN
     - Signed and unsigned N-bit integers.
   * - x >> k
     - Arithmetic shift right, which rounds toward minus infinity.
   * - sh(x, k)
     - x >> k for k >= 0, and x << -k for k < 0.
   * - rnd(x, k)
     - (x + 2^(k-1)) >> k for k > 0, and x for k = 0 (round half up).
   * - satN(x)
     - x clamped to the range of sN.
   * - usatN(x)
     - x clamped to 0 to 2^N - 1.
   * - bl(x)
     - Bit length of a non-negative x (bl(0) = 0, bl(1) = 1).

The length unit (u) is 1/32 mm (31.25 um).

Track word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Format
     - Meaning
   * - 15:0
     - ``cos_phi``
     - s16, 2^-14
     - cosine of the track azimuth
   * - 31:16
     - ``sin_phi``
     - s16, 2^-14
     - sine of the track azimuth
   * - 47:32
     - ``cot_theta``
     - s16, 2^-11
     - cotangent of the polar angle
   * - 63:48
     - ``z0``
     - s16, u
     - longitudinal impact parameter
   * - 79:64
     - ``d0``
     - s16, u
     - signed transverse impact parameter
   * - 81:80
     - ``res_t``
     - u2
     - transverse resolution class, weight w_T = 2^-res_t
   * - 83:82
     - ``res_z``
     - u2
     - longitudinal resolution class, weight w_z = 2^-(8 + 2 res_z)
   * - 95:84
     - reserved
     -
     - ignored

Lane record
~~~~~~~~~~~

Ingest converts the track word into the 64-bit lane record:

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Bits
     - Field
     - Format
     - Conversion
   * - 8:0
     - ``ntx``
     - s9, 2^-7
     - sat9(rnd(-sin_phi, 7))
   * - 17:9
     - ``nty``
     - s9, 2^-7
     - sat9(rnd(cos_phi, 7))
   * - 27:18
     - ``nzx``
     - s10, 2^-6
     - sat10(rnd(-(cot_theta x cos_phi), 19))
   * - 37:28
     - ``nzy``
     - s10, 2^-6
     - sat10(rnd(-(cot_theta x sin_phi), 19))
   * - 45:38
     - ``dt``
     - s8, u
     - sat8(d0)
   * - 59:46
     - ``dz``
     - s14, u
     - sat14(z0)
   * - 61:60
     - ``res_t``
     - u2
     - copied
   * - 63:62
     - ``res_z``
     - u2
     - copied

The transverse direction is n_T = (ntx, nty, 0) and the longitudinal one is
n_z = (nzx, nzy, 1), where the third component of n_z is 64 in the 2^-6
format. A track's residuals against a vertex v are r_T = n_T . v - dt and
r_z = n_z . v - dz, and its chi-square is w_T r_T^2 + w_z r_z^2.

Weight terms
~~~~~~~~~~~~

Each track contributes the six unique terms of its information matrix
A = w_T n_T n_T' + w_z n_z n_z' (s28, LSB 2^-20) and the three terms of its
information vector b = w_T dt n_T + w_z dz n_z (s28, LSB 2^-12 u). With
pT_ij = n_T,i n_T,j (LSB 2^-14) and pZ_ij = n_z,i n_z,j (LSB 2^-12):

- A_ij = (pT_ij << (6 - res_t)) + rnd(pZ_ij, 2 res_z)
- b_i = ((dt n_T,i) << (5 - res_t)) + rnd(dz n_z,i, 2 + 2 res_z)

The term order is A00, A01, A02, A11, A12, A22, b0, b1, b2. Term j occupies
bits 28j+27 to 28j of a 256-bit row whose top four bits are zero, and word
k of the row (bits 64k+63 to 64k) is stored in weight memory k of the
event buffer.

Sums
~~~~

The ingest sums, fit sums and seed sums are nine s36 terms in the same
order and scales. They never overflow, because 128 tracks reach at most
2^30 in any term.

Solver arithmetic
-----------------

The solver takes the nine fit sums (a_ij, b_i) and returns the vertex
(x, y, z) or a singular flag. Every product below is exact.

1. Normalize. sA = bl(a00 OR a11 OR a22) - 22.
   a'_ij = sat24(sh(a_ij, sA)) and b'_i = sat24(sh(b_i, sA + 5)).
   Tying the shift of b to that of A keeps the ratio n/det within the
   range that the vertex product covers.
2. Cofactors of the symmetric A' (s48 products, then c' = sat24(c >> 22)):

   - c00 = a'11 a'22 - a'12^2
   - c01 = a'02 a'12 - a'01 a'22
   - c02 = a'01 a'12 - a'02 a'11
   - c11 = a'00 a'22 - a'02^2
   - c12 = a'01 a'02 - a'00 a'12
   - c22 = a'00 a'11 - a'01^2

3. Determinant and numerators.
   det = a'00 c'00 + a'01 c'01 + a'02 c'02, and
   n_i = c'_i0 b'_0 + c'_i1 b'_1 + c'_i2 b'_2, with c'_ji = c'_ij.
4. Singular test. The fit is singular when det < 2^26. This catches a
   single track (rank 2) and a duplicated pair, whose determinant is
   rounding noise of about 2^24.
5. Reciprocal. e = bl(det) - 1 and m = det >> (e - 23), so that
   2^23 <= m < 2^24. idx = (m >> 16) mod 128.
   The table holds T[idx] = floor(2^24 / (257 + 2 idx)).
   One Newton step follows: p = m T, q = (2^40 - p) >> 16 and
   r = (T q) >> 15.
6. Vertex product. n''_i = sat25(n_i >> (e - 23)) and
   V_i = (n''_i r + 2^29) >> 30.
7. Output. x = sat14(V_0), y = sat14(V_1), z = sat18(V_2), each with an
   LSB of 2^-4 u (1/512 mm).

A singular fit still runs its pass with the vertex (0, 0, 0), so that every
fit takes the same time, but its result is never used.

Lane arithmetic
---------------

Against the broadcast vertex (x, y, z):

- rt = ntx x + nty y - (dt << 11), with an LSB of 2^-11 u
- rz = nzx x + nzy y + (z << 6) - (dz << 10), with an LSB of 2^-10 u
- rt' = sat16(rt >> 7) and rz' = sat20(rz >> 6), both with an LSB of 2^-4 u
- chi2 = usat18((rt'^2 >> (4 + res_t)) + (rz'^2 >> (12 + 2 res_z)))

The chi-square is u18 with an LSB of 2^-4 and saturates at 262143.

Fit control
-----------

Fit sequence
~~~~~~~~~~~~

The track count n is the number of track words accepted. Let
kmin = max(2, MIN_TRACKS). At fit start the active set is every index below
n and the seed is empty. If n < kmin, nothing is solved, the budget is not
checked, and the event gives one empty word without the ``budget`` flag.

Each fit solves the fit sums, then runs a pass over every slot. The sorter
finds the worst active track: the largest chi-square, and of equal ones the
lowest index. At the fit's decision, with na active tracks:

- A singular fit closes the vertex as empty. Its word has ``empty`` and
  ``singular`` set and ``ntrk`` = na.
- Otherwise, if the worst chi-square is above CUT (strictly) and
  na - 1 >= kmin, the worst track is stripped: it leaves the active set and
  joins the seed, its terms are subtracted from the fit sums and added to
  the seed sums, and the next fit solves the same vertex again.
- Otherwise, if the worst chi-square is above CUT, a strip would leave
  fewer than kmin tracks, so the vertex is rejected. It gives no word and
  does not count toward VTX_CAP, and its active tracks stay unassigned and
  never join a seed.
- Otherwise the vertex closes with the fit's result and ``ntrk`` = na. Its
  active tracks are assigned to it.

After a vertex closes or is rejected, the next vertex starts from the seed
if fewer than VTX_CAP vertices have closed and the seed holds at least kmin
tracks. The active set of a seed's first fit is exactly the set of tracks
in the seed sums, so tracks of a singular or rejected vertex never enter a
later fit. The
seed then becomes the active set and the fit sums, and the seed is emptied.
Otherwise the event ends. Tracks of a seed that is never solved stay
unassigned.

Caps and budget
~~~~~~~~~~~~~~~

Fits are numbered from 1, the first solve of the event being fit 1. When
fit k's decision asks for another fit (a strip or a seed), that fit is
started only if k < FIT_CAP and fit k+1's decision falls inside the budget.
If it is not started, no strip is made: the vertex being fitted closes with
fit k's result, the event ends, and every word of the event carries the
``fit_cap`` or the ``budget`` flag (``fit_cap`` takes precedence). If the
fit that was not started was a strip, the vertex's worst track is still
above CUT, and its word also has ``unconverged`` set. A rejected vertex
stays rejected when the seed after it is not started. The first
fit is started only if it fits the budget; if it does not, the event gives
one empty word with the ``budget`` flag.

Schedule
~~~~~~~~

The schedule is fixed, so that the reference model can predict budget stops
exactly. Fit k reads its first slot at R_k and its last at R_k + 15, and
makes its decision at D_k = R_k + 28.

- R_1 = F + 16
- R_(k+1) = R_k + 15 + L, with the strip loop L = 32
- fit k fits the budget if D_k - F + 1 <= FIT_BUDGET, that is
  45 + 47 (k - 1) <= FIT_BUDGET

A full event of 14 fits therefore spends 656 cycles, against the budget of
824. The event's fit cycles (the figure ``event_cycles``) are D_last - F + 1,
and zero for an event that was not solved.

Strip loop
~~~~~~~~~~

The loop runs from a pass's last lane read to the next pass's first read.
The limit is 36 cycles and the design takes exactly 32.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Segment, in cycles after the last read
     - Unit
     - Cycles
   * - Read, capture, products, residuals, squares, weights, sum
     - lane
     - 9
   * - Lane output register, 8-way maximum, merge with the running worst
     - sorter
     - 3
   * - Cut compare, strip decision, mask update
     - sorter
     - 1
   * - Weight read data to the accumulator
     - accumulate
     - 2
   * - Downdate of the fit sums, seed sums in parallel
     - accumulate
     - 1
   * - Solve
     - solver
     - 15
   * - Vertex broadcast to the lanes (two register stages)
     - solver to lanes
     - 2
   * - Next first read issued ahead of the vertex
     - lane
     - -1
   * - Total
     -
     - 32

The 4 cycles of margin are kept for the lane-to-sorter wires. A unit that
needs more cycles than its row takes them from another row in this table.
The sorter issues a weight read whenever its running worst changes, so the
final worst track's terms are already in flight when the cut is compared.
A new vertex started from the seed takes the same loop, with the seed sums
loaded in place of the downdate.

The solver's 15 cycles, counted from the start cycle as 0, are: capture
of the sums (0), normalization (1), cofactor products (2 and 3) and their
sums (3 and 4), determinant and numerator products (4 and 5) and their
sums (5 and 6), singular test, leading-one shift and mantissa (6), table
and numerator scaling (7), the Newton products (8 to 11), the vertex
products (12 and 13) and output saturation (14). Six radix-4 Booth
multipliers are shared between the phases. Each takes two stages, with its
product held in carry-save form across the register between them.

Output
------

Vertex word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``x``
     - s14, LSB 2^-4 u
   * - 27:14
     - ``y``
     - s14, LSB 2^-4 u
   * - 45:28
     - ``z``
     - s18, LSB 2^-4 u
   * - 53:46
     - ``ntrk``
     - active tracks when the vertex closed
   * - 55:54
     - ``index``
     - vertex number, 0 to 2
   * - 56
     - ``empty``
     - the word holds no vertex
   * - 57
     - ``singular``
     - the fit's determinant was below the limit
   * - 58
     - ``budget``
     - the event stopped at the fit budget
   * - 59
     - ``fit_cap``
     - the event stopped at FIT_CAP
   * - 60
     - ``dropped``
     - the event arrived early and was dropped
   * - 61
     - ``no_tlast``
     - the event was closed at t = 863 without TLAST
   * - 62
     - ``overflow``
     - track words after the 128th were dropped
   * - 63
     - ``unconverged``
     - the vertex closed at FIT_CAP or at the budget with its worst track
       above CUT

An empty or singular word has x, y and z zero. The empty word of an event
without a vertex has ``ntrk`` and ``index`` zero. The flags in bits 58 to 62
are the event's and stand in every word of the event. A dropped event's word
has only ``empty`` and ``dropped`` set.

Output timing
~~~~~~~~~~~~~

The words of an event leave in consecutive cycles from t = 1728, in vertex
order, with ``vtx_tlast`` on the last. ``vtx_tvalid`` is low in every other
cycle. ``vtx_tdata`` is zero when ``vtx_tvalid`` is low.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Memory
     - Macro
     - Count
     - Organization
   * - Lane memory
     - ``fakeregfile_64x64``
     - 8
     - One per lane. Address bit 5 selects the event buffer, bits 3 to 0
       the slot, and bit 4 is zero. One lane record per track.
   * - Weight memory
     - ``fakeregfile_128x64``
     - 8
     - Four per event buffer (word 0 to 3). Address = track index.

Which tracks are present comes from the event's track count, never from the
memory contents, because a buffer still holds the tracks of the event two
slots before. Both macros are two-port, with the write port on ingest and
the read port on the lane or the accumulator. Read data is valid in the
cycle after the read. The write mask is all ones.

Each macro clock pin has its own clock gate, opened only for a read or a
write, because the macro's Liberty charges 1.345 pJ on each clock edge
(2.6 mW for a free-running pin at 962 MHz). Their pins lie on the west edge
on M4, so a macro stands in orientation R0 (pins west) or MY (pins east).
The kit's models of these macros have the wrong ports, so the project has
its own in ``rtl/models``. The kit gives only a typical timing view, and a
10% derate applies to it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock (SDC name)
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``clk``
     - 1.0395 ns
     - ``func``
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns, asynchronous to ``core_clk``
     - ``func``
   * - ``scan_clk``
     - ``clk`` and ``ring_clk``, from one tester source
     - 10 ns
     - ``shift``

Setup uncertainty is 30 ps. Hold uncertainty is 5 ps in revision A and
10 ps in revision B.

Each domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``,
asserted asynchronously and released through ``vtx_reset_sync``. Logic
behind the synchronizer uses a synchronous reset, because ASAP7 scan flops
have no asynchronous reset. Datapath registers have no reset. While
``test_mode`` is high, each domain's reset comes straight from its port so
that the tester controls it. Each domain's reset also forces open every
clock gate of that domain, so that gated registers see the clock edges of a
synchronous reset.

A core reset alone drops the events in flight, holds ``vtx_tvalid`` low,
refuses track words until the synchronizer has released, clears the
counters and the core's configuration copies, and leaves the ring
registers untouched. When it ends, the core takes a fresh copy of the ring
registers through the commit handshake. A ring reset alone returns the ring
registers to their defaults, discards any frame in progress, and leaves
the core running on its last committed configuration.

Minimum reset lengths:

- ``rst_n``: 80 core cycles (83.2 ns). This covers the core synchronizer
  (2 cycles), the clock gate latency (1 cycle) and the ring's synchronizer
  of the core reset status (3 ring cycles, 60 ns).
- ``ring_rst_n``: 4 ring cycles (80 ns). This covers the ring synchronizer
  (2 cycles), the clock gate latency and the core's synchronizer of the
  ring reset status, which the core needs to follow the commit toggle.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Configuration crosses to the core by a four-phase toggle handshake. A ring
write lands in the ring's working registers, which read back. A commit
copies the five working registers into the ring's committed copy and
toggles the request. The core synchronizes the request in two stages,
captures the committed copy into its staging copy two cycles after it sees
the toggle, and then toggles its acknowledge. The ring synchronizes the
acknowledge and refuses a further commit until it arrives, so the committed
copy holds still while the core captures it. Writes to the working
registers are always performed. The core copies staging to active only at an event's fit start, so
an event never sees a half-written configuration.

While the ring is in reset, the core follows the request toggle without
capturing, so a reset toggle never reads as a commit. The core leaves reset
with its request copy and acknowledge at zero. The ring sets its request to
one when it sees the core leave reset, which makes the core capture the
committed copy whatever the number of earlier commits. A core reset
therefore returns the core to the last committed configuration, never to
writes that were not committed.

Counters cross to the ring through a snapshot. A ring write to SNAPSHOT
toggles a second request. The core copies every counter into its snapshot
registers and toggles a second acknowledge. The ring reads counters from
the snapshot registers, which hold still between the acknowledge and the
next request. Every synchronizer has two stages.

Scan and clock gating
---------------------

Full scan uses eight chains of balanced length, stitched by placement. The
core-domain flops fill the chains, and the ring-domain flops sit at the
tail of chain 7 behind a lockup latch. Reset synchronizer flops are not
scanned, and no chain ends on a synchronizer's first stage. The scan ports
stand in the RTL with ``scan_out`` tied low, and the flow rewires them.

During shift, both clock ports pulse together from the tester, and the
tester holds ``rst_n`` and ``ring_rst_n`` high and static for the whole
shift. The ``shift`` constraints state that rule by case analysis on both
reset ports, while ``func`` keeps their bound and synchronizers. During
capture, the tester pulses ``clk`` and ``ring_clk`` in separate cycles,
never both in one capture cycle. The paths between the two domains (ring
registers to staging, counters to the snapshot, and the handshake toggles)
are timed as asynchronous in ``func`` and are not checked for hold between
the two clock trees, so one capture pulse on both could take the new value
of a register that the other domain loads on the same edge. ATPG must
therefore be set up with the two clocks as separately controlled capture
clocks.

Clock gates sit behind ``vtx_clock_gate`` for each lane's pipeline, each
macro clock pin, the solver, the accumulator sums, the output buffer and
the ring registers. ``scan_en`` and the domain's reset force them open.

Floorplan
---------

The die is a 2:1 rectangle, long east-west, sized for 52% starting
utilization from the synthesized cell area. The outline is fixed at RTL
freeze.

.. code-block:: text

    north  L0  L1   W0 W1 W2 W3   L2  L3
           lane 0,1 | accumulate  | lane 2,3
    west   ingest -> sorter, solver, sequencer -> output   east
           lane 4,5 | accumulate  | lane 6,7
    south  L4  L5   W4 W5 W6 W7   L6  L7   ring node near the south pins

The strip loop is kept at the centre. The sorter, the accumulator and the
solver sit between the two weight banks, and the lanes left and right of
them, so no loop wire is longer than about 110 um. The track broadcast from
ingest crosses the die in registered stages, because its latency costs
nothing. Macros stand flush with the north and south edges, each with a
channel on its pin side, and rows beside macros are at least 14 um deep so
that they get taps.

Signals route on M1 to M7. M8 and M9 belong to the chip grid. The block's
grid has followpins on M1 and M2, straps on M5 and M6, and its supply pins
on M7 straps. Macros join the grid by M5 straps across their M4 rails.

Sizing
~~~~~~

The first synthesis (run ``synth_1``) gives 13,071 um2 of standard cells and
4,120 um2 of macros (eight 64x64 at 234 um2 and eight 128x64 at 281 um2, as
the LEF draws them). At 52% utilization the core is 259.2 by 127.4 um and
the die, with 2.16 um margins, 263.5 by 131.8 um. Each edge carries eight
macros of 8.36 um width with seven equal channels between them, so every row
segment beside a macro is longer than 14 um. The outline will be fixed at
RTL freeze from the synthesis of the frozen RTL.

The planned size is 100,000 standard cells at synthesis, which sign-off's
``size`` check holds the synthesized netlist to. The requirements estimate
about 50,000 cells from the plan's unit estimates, 48,400 in all. The first
synthesis gave 103,203 cells in the flat netlist, because the plan costed a
24-bit multiplier at about 700 cells where this flow maps a 24x24 product
with its carry-save tree to about 1,900, and the lanes (52,296 cells in the
per-unit count), the solver (38,456) and ingest (14,520) each came out at
two to four times their estimates (run ``synth_1``). Eight lanes stay: six
would give up two of the 16 memories that the requirements name for about
12% of the cells and still leave the count near twice the estimate. Repair
and the clock tree add about 8% after placement.
