Vertex engine interface
=======================

This document specifies what you see at the ports and registers of
``vtx_engine``, fully enough to verify the block from. The arithmetic behind
the vertex words is in the *Vertex engine specification*, sections *Number
formats*, *Solver arithmetic*, *Lane arithmetic* and *Fit control*.

Ports
-----

Every input is sampled, and every output changes, on the rising edge of its
clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 962 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``trk_tvalid``
     - in
     - 1
     - ``clk``
     - a track word is present
   * - ``trk_tdata``
     - in
     - 96
     - ``clk``
     - track word
   * - ``trk_tlast``
     - in
     - 1
     - ``clk``
     - last track word of the event
   * - ``vtx_tvalid``
     - out
     - 1
     - ``clk``
     - a vertex word is present
   * - ``vtx_tdata``
     - out
     - 64
     - ``clk``
     - vertex word
   * - ``vtx_tlast``
     - out
     - 1
     - ``clk``
     - last vertex word of the event
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a frame byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a forwarded frame byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - forwarded frame byte
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - resets come straight from the ports, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs. In functional mode each follows the last flop
       of its chain, which may be unknown after reset

Both streams are AXI4-Stream without TREADY. The track stream's words are
taken in every cycle in which ``trk_tvalid`` is high, with any gaps between
them.

Track stream
------------

An event is the sequence of words up to and including the word with
``trk_tlast``. The first word of an event is t = 0 for that event. The
track word's fields are in the specification, section *Track word*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - First word 864 cycles or more after the previous accepted event's
       first word, or the first event after reset has been discarded
     - Accepted. EVENTS counts it.
   * - First word less than 864 cycles after the previous accepted event's
       first word
     - Dropped through its TLAST. DROP_EVENTS counts it and DROP_TRACKS
       counts its words. One word with ``empty`` and ``dropped`` leaves at
       its t = 1728, unless the dropped word of an earlier early event is
       still waiting, up to and including the cycle in which it leaves.
   * - 129th and later words of an accepted event
     - Dropped and counted in DROP_TRACKS. The event's words carry
       ``overflow``.
   * - No TLAST by t = 863
     - The event is closed at t = 863 and its words carry ``no_tlast``.
       Words are then discarded through the next TLAST, counted in
       DROP_TRACKS and never flagged as overflow.
   * - Words while ``rst_n`` is low, or before its synchronizer releases
     - Ignored and not counted.
   * - Words after a core reset has ended
     - Discarded through the next TLAST, including a word with TLAST in the
       first cycle after release, and counted in DROP_TRACKS. The event
       after that TLAST is accepted.

Vertex stream
-------------

Each accepted event gives one to three words in consecutive cycles from
exactly t = 1728, with ``vtx_tlast`` on the last. An event without a vertex
gives one word with ``empty``. A dropped event's word stands alone with
``vtx_tlast`` set. ``vtx_tvalid``, ``vtx_tlast`` and ``vtx_tdata`` are low
in every other cycle. A word on the port when ``rst_n`` falls still
transfers at the next ``clk`` edge. After that edge ``vtx_tvalid``,
``vtx_tlast`` and ``vtx_tdata`` stay low through the reset and until the
first event after it. The word's fields are in the specification, section *Vertex
word*.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``, one per engine. The
host sends frames into the first node's ``ring_in`` and receives them from
the last node's ``ring_out``.

Frames
~~~~~~

A frame is exactly seven consecutive valid bytes, followed by at least one
idle cycle (``ring_in_valid`` low).

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Byte
     - Field
     - Meaning
   * - 0
     - hop count
     - the node that receives 0 performs the access
   * - 1
     - command
     - bit 0: 1 for a write, 0 for a read. Bits 5 to 1: forwarded
       unchanged. Bit 6: done. Bit 7: refused.
   * - 2
     - address
     - register address
   * - 3 to 6
     - data
     - register value, least significant byte first

Each node forwards every legal frame exactly eight ring cycles after it
received it, with the hop count decremented by one (modulo 256). A frame
whose run of valid bytes is shorter or longer than seven is discarded
whole and never forwarded. A node that leaves reset in the middle of a run
of valid bytes discards input up to the next idle cycle.

The node that receives a hop count of 0 performs the access. It sets the
done bit if the access was performed, or the refused bit if it was not,
and leaves the other bit as received. A read replaces the four data bytes
with the register's value, or with zero when it is refused. A write
forwards its data bytes unchanged. Other nodes forward bytes 1 to 6
unchanged. Frames that arrive while ``ring_rst_n`` is low, or before its
synchronizer releases, are discarded, and ``ring_out_valid`` is low then.

Registers
~~~~~~~~~

Every register is 32 bits wide on the ring. The bits that a register does
not hold read as zero, and a write drops them. The access types are RW
(reads back what was written), RO (read-only, a write is ignored with done
set), and WS (any write starts an action, and a read gives 1 while that
action is pending). A read of an unused address gives zero with done set,
and a write to it is ignored with done set.

.. list-table::
   :header-rows: 1
   :widths: 7 17 7 6 13 50

   * - Addr
     - Name
     - Bits
     - Access
     - Reset value
     - Function and side effects
   * - 0x00
     - CUT
     - 17:0
     - RW
     - 144
     - Chi-square cut, LSB 2^-4 (default 9.0). A write lands in the working
       copy only.
   * - 0x01
     - VTX_CAP
     - 2:0
     - RW
     - 4
     - Most vertices per event, used as min(max(value, 1), 4). Working
       copy only.
   * - 0x02
     - FIT_CAP
     - 3:0
     - RW
     - 14
     - Most fits per event, used as min(max(value, 1), 14). Working copy
       only.
   * - 0x03
     - MIN_TRACKS
     - 7:0
     - RW
     - 2
     - Fewest tracks per vertex, used as max(value, 2). Working copy only.
   * - 0x04
     - FIT_BUDGET
     - 9:0
     - RW
     - 824
     - Fit window in cycles. Values of 656 and above allow all 14 fits.
       Working copy only.
   * - 0x08
     - COMMIT
     - 0
     - WS
     - 0
     - A write copies the five working registers into the committed copy
       and starts a transfer to the core. The write is refused while a
       commit is pending or the core is in reset. The core captures the
       committed copy into its staging copy and uses it from the next fit
       start.
   * - 0x09
     - SNAPSHOT
     - 0
     - WS
     - 0
     - A write makes the core copy every counter into the snapshot
       registers. The write is refused while a snapshot is pending or the
       core is in reset.
   * - 0x0A
     - STATUS
     - 2:0
     - RO
     - 0
     - Bit 0: the core is in reset. Bit 1: a commit is pending. Bit 2: a
       snapshot is pending. While bit 0 is set, bits 1 and 2 may read 0 or
       1, and so may a read of COMMIT or SNAPSHOT.
   * - 0x10
     - EVENTS
     - 31:0
     - RO
     - 0
     - Accepted events
   * - 0x11
     - TRACKS
     - 31:0
     - RO
     - 0
     - Accepted track words
   * - 0x12
     - DROP_EVENTS
     - 31:0
     - RO
     - 0
     - Early events dropped
   * - 0x13
     - DROP_TRACKS
     - 31:0
     - RO
     - 0
     - Track words dropped or discarded
   * - 0x14
     - BUDGET_STOPS
     - 31:0
     - RO
     - 0
     - Events that ended with the ``budget`` flag
   * - 0x15
     - FITS
     - 31:0
     - RO
     - 0
     - Fits started
   * - 0x16
     - MAX_EVENT_CYCLES
     - 9:0
     - RO
     - 0
     - The most fit cycles of one event (``event_cycles``)
   * - 0x17
     - MAX_LOOP_CYCLES
     - 7:0
     - RO
     - 0
     - The longest strip loop seen, from a pass's last read to the next
       pass's first read in the same event, a seed's first fit included. It
       stops at 255.

Registers 0x00 to 0x04 are the configuration registers. They exist three
times: the working copy on the ring, which a write changes and a read
returns, the committed copy on the ring, which only a commit changes, and
the core's staging copy, which the transfer loads. A ring reset returns the
working and committed copies to the reset values above. A core reset
returns the staging copy and the core's active configuration to them, and
the core then takes the committed copy again.

The counters live in the core. They count from the core reset, and the six
event counters wrap at 2^32. MAX_EVENT_CYCLES and MAX_LOOP_CYCLES hold the
largest value seen. EVENTS, TRACKS, DROP_EVENTS and DROP_TRACKS count a
word one clock after it is sampled, FITS counts when a fit starts,
BUDGET_STOPS at the decision that stops the event, MAX_EVENT_CYCLES at the
event's last decision and MAX_LOOP_CYCLES at each pass's first read. A
counter read gives the snapshot register, never the
live count, and is refused with zero data while a snapshot is pending or
the core is in reset. Reads have no side effect. A core reset loads the
snapshot registers with the cleared counters, so a counter read after it
gives zero. A ring reset leaves the snapshot registers as they are.

A commit or a snapshot is pending for two ring cycles. The core captures
about six core cycles after the request, and its acknowledge then crosses
back through a two-stage synchronizer. Frames arrive at least eight ring
cycles apart, so a commit is refused only while the core is in reset or
during the transfer that follows a core reset, and a snapshot only while
the core is in reset.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to a configuration register while a commit is pending, or
       while the core is in reset
     - Performed. The working copy takes the value. The committed copy is
       unchanged, so the value takes effect with the next commit.
   * - Write to COMMIT while a commit is pending, or while the core is in
       reset
     - Refused, with the refused bit set. No new commit starts, and the
       committed copy is unchanged.
   * - Write to SNAPSHOT while a snapshot is pending, or while the core is
       in reset
     - Refused.
   * - Read of a counter while a snapshot is pending, or while the core is
       in reset
     - Refused, with zero data.
   * - Read of a counter while it counts
     - Gives the value at the last snapshot. A count in the snapshot's
       capture cycle appears in the next snapshot.
   * - Ring reset with no snapshot pending
     - The snapshot registers keep their values. The reset returns the
       snapshot request toggle to zero, and the core follows it without a
       capture, so a counter read after the reset gives the last snapshot.
   * - Ring reset while a snapshot is pending
     - The snapshot registers hold either the last snapshot or a new one,
       all counters from one capture.
   * - Commit against fit start
     - The core copies staging to active at each fit start (t = 896). A
       capture into staging in the same cycle as a fit start is used from
       the next event's fit start.
   * - Ring reset while a commit is pending
     - The commit may or may not reach staging. The ring leaves reset with
       no commit pending and with default registers, and the core keeps
       its active configuration. Commit again after a ring reset.
   * - Ring reset with no commit pending, after any number of commits
     - The core keeps its active and staging configuration. The reset
       returns the request toggle to zero, and the core follows it without
       a capture.
   * - Core reset
     - The core's staging and active configuration return to the defaults
       and the counters to zero. When the ring sees the core leave reset,
       it starts a transfer of the committed copy by itself, so the core
       takes the last committed configuration for the next fit start.
       STATUS bit 1 is set for the two ring cycles of that transfer, and a
       COMMIT write then is refused. Writes that were not committed stay in
       the working copy and are not used.
   * - Write to COMMIT performed in the first ring cycle after the ring
       sees the core leave reset
     - Performed. The committed copy takes the working copy, and the
       transfer that the core reset starts carries it to the core.
   * - Frame cut by a ring reset
     - Discarded. The node discards input up to the next idle cycle after
       the reset ends.
   * - Back-to-back frames
     - Each is forwarded eight cycles after it arrived, with the same
       spacing.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Outcome
   * - ``rst_n`` alone
     - 80 ``clk`` cycles
     - Events in flight are dropped, ``vtx_tvalid`` stays low from the
       first ``clk`` edge after ``rst_n`` falls (*Vertex stream*), track words
       are ignored until the synchronizer releases, counters and core
       configuration return to zero and defaults, ring registers are kept.
       The ring shows STATUS bit 0 and refuses counter reads and commits.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - Ring registers, working and committed, return to their defaults,
       frames in flight are discarded, and ``ring_out_valid`` stays low.
       The core keeps running on its active configuration.
   * - Both
     - both lengths
     - Both outcomes. The core runs on the default configuration, either
       from its own reset or from the ring's automatic commit if the ring
       leaves reset first.

Each reset asserts asynchronously and is released by its synchronizer two
cycles of its clock after the port rises. A word or byte sampled at the
first two rising edges after the port rises is ignored, and the third edge
is the first cycle after release. An access in the first cycle after release is handled as in normal operation: a track word there is
discarded as the start of the discard period, and a ring byte there starts
a frame only if the previous cycle was idle.

The ring learns of a core reset through a synchronizer, 2 to 3 ring cycles
after ``rst_n`` falls. A counter read that is answered in that window can
return the last snapshot, zeros or a mixture of the two, and STATUS bit 0
lags by the same time. Read counters only when STATUS bit 0 has been low
for a whole frame.

Scan and test
-------------

In functional mode, ``scan_en`` and ``test_mode`` are low. In shift mode,
``scan_en`` is high, ``test_mode`` is high, and one tester clock at 100 MHz
drives ``clk`` and ``ring_clk``. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``.
