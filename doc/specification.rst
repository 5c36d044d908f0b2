Transmit data engine specification
==================================

The transmit data engine assembles egress packets for one 200G port of an RDMA NIC. It takes decoded work requests (WRs) on a 256-bit AXI4-Stream, reads gathered payload from host memory, merges it with the inline bytes that the WRs carry, and sends one packet per WR on a 256-bit AXI4-Stream to the packet builder. It runs at 1.0 GHz in ASAP7 at the SS corner (0.63 V, 100 C). The NIC holds two engines.

The engine is ``tde_top``. It holds four identical hardened slices (``tde_slice``, instances ``u_slice0`` to ``u_slice3``), each serving 32 send queues, and the shared logic in a spine between them. The ports and registers are specified in the interface document (*Interface of the transmit data engine*). This document describes how the engine works inside, the contract between the top and a slice, and the sizes and margins behind the plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``QUEUES_PER_SLICE``
     - 32
     - Send queues in each slice; 16 to 48 allowed
   * - ``WR_SLOTS``
     - 32
     - WRs a slice holds from acceptance to the last beat leaving
   * - ``INLINE_ROWS``
     - 64
     - 32-byte rows of the inline buffer
   * - ``STAGING_ROWS``, ``STAGING_SLOTS``
     - 512, 64
     - 32-byte rows of the staging pool, in slots of 8 rows
   * - ``TAGS``
     - 512
     - Host reads in flight in the whole engine
   * - ``INTAKE_BEATS``
     - 8
     - Beats in a slice's intake buffer
   * - ``EGRESS_FIFO_BEATS``
     - 6
     - Beats in a slice's egress FIFO
   * - ``CPL_DRAIN_CYCLES``
     - 4,096
     - Cycles after a core reset with no reads and every completion dropped
   * - ``GATE_HOLD_CYCLES``
     - 32
     - Cycles a slice clock runs on after its last activity

The values live in ``tde_pkg``.

Work flow
---------

A WR moves through the engine in these steps.

1. **Dispatch** (top) registers each work beat, decodes the header, checks it and the gather beat, and picks the target slice. It starts a WR toward a slice only when the slice has a free WR slot and enough free inline rows for the whole inline piece, and it sends each beat only against an intake credit of that slice. On the header it sets the slice's clock enable, so that the slice clock runs before the first beat arrives. It holds a four-beat buffer, so that ``work_tready`` stays high while a slice wakes. A malformed WR is consumed and counted. When ``work_tlast`` turns out misplaced after beats have gone to the slice, dispatch sends an abort beat, and the slice discards the partial WR and returns its slot and rows.
2. **Intake** (slice) takes the beats into its intake buffer. It writes the four gather entries into the gather store, one a cycle, and the inline beats into rows of the inline buffer, when the sequencer does not read it. It links the WR slot to the tail of its queue once the last beat is in. Each beat's credit returns to dispatch when the beat leaves the buffer.
3. **Prefetch** (slice) works on one WR at a time. It chooses the next queue with an unfetched WR by round robin, reserves that WR's whole slot count from the staging pool, and then issues all of its reads. When the pool cannot hold the WR it waits on that WR, so a large WR is not starved by smaller ones. A queue may hold staging slots up to its ``STAGING_LIMIT``; a queue holding none may always reserve its head WR. Because the prefetch finishes issuing every read of a WR before it reserves for another, no reserved WR ever waits for a read that cannot be issued.
4. **Read arbiter and tag allocator** (top) take read requests from the four slices by round robin, allocate a tag, write the tag context and drive ``read_*``.
5. **Completion router** (top) reads the tag context for each beat, computes the staging row, and broadcasts the beat along the spine with the target slice's valid. On the last beat of a read it frees the tag. The slice writes the beat through its staging write buffer and counts the WR's outstanding reads down only when the last beat is in the macro.
6. **Queue arbiter** (slice): a WR is ready once its inline rows are written and all its reads have completed. The arbiter picks one ready queue a cycle by deficit-weighted round robin.
7. **Transmit sequencer and byte merge** (slice) read the inline piece and then each gather piece row by row, and shift each piece to the running packet offset. The result goes into the six-beat egress FIFO.
8. **Egress arbiter** (top) grants whole packets among the slices by weighted round robin and pulls their beats into a short output FIFO that drives ``egress_*``.

Staging layout
~~~~~~~~~~~~~~

Gathered bytes of a WR occupy a run of logical rows. Entry ``i`` starts at logical row ``R(i)``, with ``R(0) = 0`` and ``R(i+1) = R(i) + ceil(L(i) / 32)``, and byte ``j`` of the entry lies in lane ``j mod 32`` of logical row ``R(i) + j / 32``. The WR needs ``S = ceil(R(n) / 8)`` slots. Logical slot ``k`` maps to a physical slot taken from the free pool when the prefetch first writes to it, and the slots of a WR are chained in flops in logical order. A read covers rows from its start up to the end of the entry, the end of the slot or eight rows, whichever comes first, so a read never crosses a slot. The physical staging row of logical row ``r`` is ``8 * slot(r / 8) + r mod 8``.

The pool is two banks, even and odd rows, each of two 256x128 macros side by side, so two consecutive rows are always in different banks and can be read in one cycle. Completion beats enter a four-beat write buffer and are written in order of arrival; a bank write and a bank read never happen in the same cycle. Reads of a bank yield when the buffer holds two beats or more, and the buffer then drains at a beat a cycle, so completion beats never stall.

A slot is released to the pool once the sequencer has read its last row.

Inline buffer and gather store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inline buffer is one 64x256 macro of 64 rows. Free rows form a list in flops, and the rows of one WR are linked in flops in order. A row is released once the sequencer has read it, and each release returns an inline-row credit to dispatch. The gather store is one 128x64 macro, addressed by WR slot and entry (``4 * slot + entry``). The entry lengths are also kept in the WR slot's flops for the sequencer.

Queue arbiter
~~~~~~~~~~~~~

Each queue has a deficit counter in beats and a ready flag (its head WR is ready). The pick over all queues' eligible flags (ready and deficit not negative) is one rotating priority encoder in one cycle. The deficit update, the replenish and the removal of the WR from the queue's list follow in the next cycles; a queue is not eligible again until its update has landed, so a queue cannot be picked twice on a stale flag.

Transmit sequencer and byte merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer turns a picked WR into a stream of rows, each with its count of valid bytes (32, or less on the last row of a piece). It reads up to two rows a cycle: inline rows one a cycle, and staging rows two a cycle from the two banks. The merge network keeps a carry of fewer than 32 bytes and appends one or two rows at a time: the second row joins only when the carry and the first row together hold fewer than 32 bytes. Whenever 32 bytes or the packet's last bytes are present, it writes one beat to the egress FIFO. A packet has at most five pieces, so at most four piece boundaries, and each can cost at most one cycle without output.

Egress announcement
~~~~~~~~~~~~~~~~~~~

A slice announces each packet to the top when the egress FIFO holds its first four beats or all of it. An inline-only packet is announced right after the pick, at the cycle that makes its first beat reach the FIFO before the first pull can arrive, because inline rows follow at one a cycle with no boundary. After an announcement the slice delivers one beat per pull without a gap.

Slice ports
-----------

All slice ports sit on the south edge of the slice. Every output of the slice comes straight from a flop, and every input goes into a flop before logic, except the clocks, resets and scan. The top registers every signal on both sides of its spine wiring. Times below are at the slice's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Gated core clock from the top's slice gate
   * - ``ring_clk``
     - in
     - 1
     - Ring clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, synchronized and registered at the top
   * - ``cfg_rst_n``
     - in
     - 1
     - Ring reset synchronized into the core domain; resets configuration registers only
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset synchronized in the ring domain
   * - ``wr_valid``, ``wr_kind``, ``wr_last``, ``wr_data``
     - in
     - 1, 2, 1, 256
     - One work beat: kind 0 header, 1 gather, 2 inline, 3 abort. ``wr_last`` marks the WR's last beat. A header beat carries the header fields of the interface document in the same bits.
   * - ``wr_beat_credit``
     - out
     - 1
     - Pulse: one intake beat freed. Dispatch starts with ``INTAKE_BEATS``.
   * - ``wr_slot_credit``
     - out
     - 1
     - Pulse: one WR slot freed. Dispatch starts with ``WR_SLOTS``.
   * - ``inline_row_credit``
     - out
     - 1
     - Pulse: one inline row freed. Dispatch starts with ``INLINE_ROWS``.
   * - ``rd_valid``, ``rd_addr``, ``rd_len``, ``rd_row``, ``rd_wr_slot``
     - out
     - 1, 48, 9, 9, 5
     - Pulse: one read request, its host address, length 1 to 256, first physical staging row and WR slot
   * - ``rd_credit``
     - in
     - 1
     - Pulse: the top took a read request from its two-entry queue for this slice. The slice starts with 2 credits.
   * - ``cpl_valid``
     - in
     - 1
     - A completion beat for this slice
   * - ``cpl_row``, ``cpl_wr_slot``, ``cpl_last``, ``cpl_error``, ``cpl_data``
     - in
     - 9, 5, 1, 1, 256
     - Its physical staging row, WR slot, last beat of its read, error flag and data; shared by all slices
   * - ``eg_announce``, ``eg_announce_beats``
     - out
     - 1, 8
     - Pulse: the next packet is ready, with its beat count 1 to 128
   * - ``eg_pull``
     - in
     - 1
     - Pulse: send the next beat
   * - ``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_last``, ``eg_user``
     - out
     - 1, 256, 32, 1, 16
     - One egress beat, two cycles after its pull; zero when not valid
   * - ``busy``
     - out
     - 1
     - The slice holds a WR, a beat, a read or a ring access
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16
     - Ring words on ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, ``SLICE_SCAN_CHAINS``
     - Scan

Rules of the slice contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Beats reach a slice in WR order. A WR's beats are header, gather beat if any, inline beats, with ``wr_last`` on the last; or the same cut short by an abort beat, which carries ``wr_last``.
- The top pulls at most one beat a cycle in all, and pulls exactly the announced number of beats from a slice for each of its announcements, in order. A pull in cycle ``t`` at the slice pin produces ``eg_valid`` with the beat in cycle ``t + 2``. The slice asserts that every pull finds its beat.
- Completion beats come at most one a cycle, with no backpressure.
- The slice raises ``busy`` while it holds any WR slot, intake beat, egress beat or ring access, and for a cycle after.

Top units
---------

Slice clock gates
~~~~~~~~~~~~~~~~~

``core_clk`` enters at the west edge of the spine and runs to a root at the spine's centre. There one ``tde_clock_gate`` per slice drives that slice's ``core_clk`` pin, and its enable is a flop beside it. The enable is set by dispatch when a header for the slice enters dispatch, by outstanding reads of the slice, by a ring access, by the slice's ``busy``, and while either reset is asserted. It is cleared ``GATE_HOLD_CYCLES`` cycles after all of these have fallen. The top's own flops hang on a separate branch. Every clock gate takes ``scan_en`` on its test enable.

Tags and completions
~~~~~~~~~~~~~~~~~~~~

The tag context is two 256x64 macros; tag bit 8 selects the macro. A context holds the slice, WR slot, first staging row and the read's beat count. The router reads the context of every arriving beat. The allocator writes a new context in the macro that the router does not read in that cycle. A bit per tag in flops says whether the tag is in use. A beat whose tag is free, or whose index is not below the read's beat count, is dropped and counted.

The completion port's first register, the credit return and a count of beats awaiting their drop count are kept out of the synchronized core reset. Beats that arrive while the core logic is still in reset after ``core_rst_n`` rises are thus credited, and counted once the router leaves reset.

Egress arbiter
~~~~~~~~~~~~~~

The egress arbiter keeps, for each slice, a short queue of announced packet lengths. It grants one packet at a time by weighted round robin, chooses the next packet during the current one's last pull, and pulls beats only while its output FIFO has room for all beats in flight. Beats from the slice above and the slice below a point of the spine are merged before they run along it.

Clocks and resets
-----------------

All flops use synchronous reset, because ASAP7 scan flops have no asynchronous reset. Each reset pin has a ``tde_sync`` in its own domain at the top, and each synchronized reset is registered on its way to each slice. ``ring_rst_n`` is also synchronized into the core domain as ``cfg_rst_n``, which resets the configuration registers alone.

Configuration crosses from ``ring_clk`` to ``core_clk`` in each ring node by a request and acknowledge handshake with held data. The request and acknowledge each pass a ``tde_sync``.

Latency budget
--------------

Cycle 0 is the cycle in which an inline-only WR's last beat moves on the work port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - Dispatch output register
   * - 2
     - Spine register at the slice
   * - 3
     - Slice input register
   * - 4
     - Intake buffer head
   * - 5
     - Inline row written
   * - 6
     - WR ready
   * - 7
     - Pick
   * - 9
     - Announcement at the slice pin
   * - 10
     - Announcement registered at the top
   * - 11
     - First pull at the slice pin
   * - 13
     - First beat at the slice pin
   * - 14
     - Beat merged in the spine
   * - 15
     - ``egress_tvalid``

The slice clock enable is set the cycle after the header enters dispatch, at least one cycle before the header reaches the slice, so a stopped slice adds nothing.
