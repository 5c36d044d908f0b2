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
     - WRs a slice holds from when dispatch starts them toward the slice to the last beat leaving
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

1. **Dispatch** (top) registers each work beat, decodes the header, checks it and the gather beat, and picks the target slice. It starts a WR toward a slice only when the slice has a free WR slot and enough free inline rows for the whole inline piece, and it sends each beat only against an intake credit of that slice. On the header it sets the slice's clock enable, so that the slice clock runs before the first beat arrives. It holds a four-beat buffer, so that ``work_tready`` stays high while a slice wakes. While a checked header waits for its slice's credits, dispatch flags that slice to the read and egress arbiters. A malformed WR is consumed and counted. When ``work_tlast`` turns out misplaced after beats have gone to the slice, dispatch sends an abort beat, and the slice discards the partial WR and returns its slot and rows.
2. **Intake** (slice) takes the beats into its intake buffer. It writes the four gather entries into the gather store, one a cycle, and the inline beats into rows of the inline buffer, when the sequencer does not read it. It links the WR slot to the tail of its queue once the last beat is in. Each beat's credit returns to dispatch when the beat leaves the buffer.
3. **Prefetch** (slice) works on one WR at a time. It chooses the next queue with an unfetched WR by round robin, reserves that WR's whole slot count from the staging pool, and then issues all of its reads. When the pool cannot hold the WR it waits on that WR, so a large WR is not starved by smaller ones. A queue whose next WR would take it past its ``STAGING_LIMIT`` is passed over until it holds fewer slots. A queue may hold staging slots up to its ``STAGING_LIMIT``; a queue holding none may always reserve its head WR. Because the prefetch finishes issuing every read of a WR before it reserves for another, no reserved WR ever waits for a read that cannot be issued.
4. **Read arbiter and tag allocator** (top) take read requests from the four slices by round robin, serving first the slice that dispatch waits for, pace them at one beat a cycle, allocate a tag, write the tag context and drive ``read_*``.
5. **Completion router** (top) reads the tag context for each beat, computes the staging row, and broadcasts the beat along the spine with the target slice's valid. On the last beat of a read it frees the tag. The slice writes the beat through its staging write buffer and counts the WR's outstanding reads down only when the last beat is in the macro.
6. **Queue arbiter** (slice): a WR is ready once its inline rows are written and all its reads have completed. The arbiter picks one ready queue a cycle by deficit-weighted round robin.
7. **Transmit sequencer and byte merge** (slice) read the inline piece and then each gather piece row by row, and shift each piece to the running packet offset. The result goes into the six-beat egress FIFO.
8. **Egress arbiter** (top) keeps a six-beat buffer for each slice, filled by the slice against credits, and grants whole packets among the slices by weighted round robin, serving first the slice that dispatch waits for. The granted buffer drains through the spine into the output registers that drive ``egress_*``.

Staging layout
~~~~~~~~~~~~~~

Gathered bytes of a WR occupy a run of logical rows. Entry ``i`` starts at logical row ``R(i)``, with ``R(0) = 0`` and ``R(i+1) = R(i) + ceil(L(i) / 32)``, and byte ``j`` of the entry lies in lane ``j mod 32`` of logical row ``R(i) + j / 32``. The WR needs ``S = ceil(R(n) / 8)`` slots. Logical slot ``k`` maps to a physical slot taken from the free pool when the prefetch first writes to it, and the slots of a WR are chained in flops in logical order. A read covers rows from its start up to the end of the entry, the end of the slot or eight rows, whichever comes first, so a read never crosses a slot. The physical staging row of logical row ``r`` is ``8 * slot(r / 8) + r mod 8``.

The pool is two banks, even and odd rows, each of two 256x128 macros side by side, so two consecutive rows are always in different banks and can be read in one cycle. Completion beats enter an eight-beat write buffer. While the sequencer streams full rows it reads the banks in turn, so each cycle one bank is free, and the buffer writes the oldest beat whose bank the sequencer does not read. The last beat of a read is written only once no older beat of the same WR is left in the buffer, so a WR's count of outstanding reads, and its error flag, stay in order. When the buffer is about to hold seven beats it blocks one bank a cycle ahead and writes by force, so it never holds more than seven and completion beats never stall. A bank write and a bank read never happen in the same cycle.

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

Egress hand-off
~~~~~~~~~~~~~~~

A slice pushes beats from its egress FIFO to its buffer at the top, one a cycle against credits. It holds back the first beat of a packet until the six-beat FIFO holds six beats of the packet or all of it, so the packet then follows at a beat a cycle as a rule. An inline-only packet's first beat goes at once, because inline rows follow at one a cycle with no boundary. A beat that comes late, for example when completion writes take the banks for many cycles in a row, only leaves a gap in the packet and never corrupts it.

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
   * - ``eg_credit``
     - in
     - 1
     - Pulse: one beat left the slice's buffer at the top. The slice starts with ``EGRESS_CREDITS`` (6).
   * - ``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_last``, ``eg_user``
     - out
     - 1, 256, 32, 1, 16
     - One egress beat, against one credit; zero when not valid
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
- Beats of a packet follow each other in order, with ``eg_last`` on the last. The slice sends a beat only while it holds a credit, and the top returns a credit for each beat that leaves its buffer for the slice.
- Completion beats come at most one a cycle, with no backpressure.
- The slice raises ``busy`` while it holds any WR slot, intake beat, egress beat or ring access, and for a cycle after.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port runs between a register of the slice and a register of the top, which sits in the spine beside the slice's port edge. A port's budget is the top's share of that path, counted from the mean clock arrival at the registers. The slice keeps the rest of the 1,000 ps cycle, less the 30 ps setup uncertainty, for the wire between its pin and its own register, which can lie anywhere on the slice.

.. list-table::
   :header-rows: 1

   * - Part of the top's share (ps, SS corner)
     - Input
     - Output
   * - Clock to output of the top's register
     - 80
     -
   * - Wire and buffer between the pin and the top's register, up to 60 um
     - 50
     - 50
   * - Setup of the top's register
     -
     - 45
   * - Clock skew between the top and the slice
     - 60
     - 60
   * - Margin for derates and placement
     - 60
     - 95
   * - Budget at the slice pin
     - 250
     - 250

The resets ``core_rst_n`` and ``cfg_rst_n`` come from registers of the top too and take the same 250 ps, so the slice must fan them out within its share. The ring ports take 1,500 ps of the 5,000 ps ``ring_clk`` cycle each way, because ring words cross the channel between the slices without a register. Scan ports take the budget of their chain's clock in functional mode. In shift mode every port has 2,000 ps of the 10,000 ps period. Every minimum delay is 0, every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF, as at the top's pins.

Top units
---------

Slice clock gates
~~~~~~~~~~~~~~~~~

``core_clk`` enters at the west edge of the spine and runs to a root at the spine's centre. There one ``tde_clock_gate`` per slice drives that slice's ``core_clk`` pin, and its enable is a flop beside it. The enable is set by dispatch when a header for the slice enters dispatch, by outstanding reads of the slice, by a ring access, by the slice's ``busy``, and while either reset is asserted. It is cleared ``GATE_HOLD_CYCLES`` cycles after all of these have fallen. The top's own flops hang on a separate branch. Every clock gate takes ``scan_en`` on its test enable.

Read requests
~~~~~~~~~~~~~

Each slice's read requests wait in a two-entry queue at the top. The read arbiter takes the next slice after the last one served, by round robin, and holds the picked request until the tag allocator grants it a tag. While dispatch waits for a slice's credits (see *Egress arbiter*), that slice's request is taken first, and the round robin goes on after it.

Reads are paced by a bucket of 128 beat tokens, full after reset, which gains one token a cycle up to 128. A read of ``n`` beats asks for its tag only when the bucket holds ``n`` tokens, and takes them when the tag is granted. A tag is asked for only while the read port is free, so at most one granted read waits for ``read_ready``. Over any span of ``W`` cycles the reads granted take at most ``128 + W`` tokens, and one read of at most eight beats granted before the span can move in it, so the reads that move carry at most ``136 + W`` beats. The workload needs 0.94 beats a cycle, so the bucket rarely holds a read back in steady traffic. After the work stream has stood still it keeps the reads of the slices that refill from coming due at the host together.

Tags and completions
~~~~~~~~~~~~~~~~~~~~

The tag context is two 256x64 macros; tag bit 8 selects the macro. A context holds the slice, WR slot, first staging row and the read's beat count. The router reads the context of every arriving beat. The allocator writes a new context in the macro that the router does not read in that cycle. A bit per tag in flops says whether the tag is in use. A beat whose tag is free, or whose index is not below the read's beat count, is dropped and counted.

The completion port's first register, the credit return and a count of beats awaiting their drop count are kept out of the synchronized core reset. Beats that arrive while the core logic is still in reset after ``core_rst_n`` rises are thus credited, and counted once the router leaves reset.

Egress arbiter
~~~~~~~~~~~~~~

The egress arbiter keeps a six-beat buffer for each slice and returns a credit for each beat that leaves it. It grants a slice whose buffer holds the first beat of a packet, by weighted round robin per packet, and holds the grant until the packet's last beat. It chooses the next packet during the current one's last beat, so packets follow without a gap when the next one is waiting. The buffers of the slice above and the slice below a point of the spine share one bus along it, selected by the grant. The output stage is a two-entry skid buffer, so ``egress_tready`` only drives flops.

Dispatch raises a flag with a slice number while the checked WR at its head waits for that slice's WR slot or inline rows, because such a wait stops the work of every slice. The flag is registered in dispatch and again at the egress arbiter, since the two sit in the west and east halves of the spine. While it is set, the flagged slice is picked whenever its buffer holds the start of a packet, at most three times in a row, and these picks leave the turn and its count as they were. The flagged slice then frees its WR slots and inline rows sooner, and the stream moves on before the other slices drain. The fourth pick follows the turn, so each other slice keeps its place in the order.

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
     - Work port register
   * - 2
     - Dispatch output register
   * - 3
     - Spine register at the slice
   * - 4
     - Slice input register
   * - 5
     - Intake buffer head
   * - 6
     - Inline row written
   * - 7
     - WR ready
   * - 8
     - Pick
   * - 12
     - First beat in the slice's egress FIFO
   * - 13
     - First beat at the slice pin
   * - 14
     - First beat in the slice's buffer at the top, granted
   * - 15
     - Beat on the spine bus
   * - 16
     - ``egress_tvalid``

The slice clock enable is set the cycle after the header enters dispatch, at least one cycle before the header reaches the slice, so a stopped slice adds nothing. The budget has no spare cycle: the latency run of the testbench measures 16 cycles at every inline length from 1 to 256 bytes, into a running slice and into a stopped one.

Floorplan
---------

Utilization at both levels is the standard-cell area (taps included, fill and decap not) plus the macro area, over the core area. The sizes below are measured on the synthesized netlists of release 1.1 at commit d0324f3 and on the routed slice of that commit. Its RTL is that of the freeze at commit 97e59b5, and its netlists differ from those of release 1.0 in their clock gates only. The die size follows from the slice outline.

Cells by unit
~~~~~~~~~~~~~

Each combinational cell is counted in the unit of the nearest register or macro whose input cone holds it, so a unit's figure includes the logic in front of its registers. Cells that no register reaches are counted against the output ports, and at the top against the slices' inputs. Areas are the LEF sizes of the cells. You can print these tables from a synthesized or routed netlist with ``python3 tests/unit_cells.py NETLIST``, which fails when its totals differ from the netlist's.

.. list-table:: Slice, synthesized netlist (build/flow_tde_slice/synth/netlist.v)
   :header-rows: 1

   * - Unit
     - Contents
     - Cells
     - Cell area (um2)
     - Flops
     - Macro area (um2)
   * - ``u_table``
     - WR table
     - 9,236
     - 1,916.5
     - 4,692
     -
   * - ``u_staging``
     - Staging pool and its write buffer
     - 5,484
     - 1,079.9
     - 2,330
     - 5,617.9
   * - ``u_intake``
     - Intake
     - 4,412
     - 946.8
     - 2,450
     -
   * - ``u_prefetch``
     - Prefetch
     - 5,747
     - 925.1
     - 1,400
     -
   * - ``u_arbiter``
     - Queue arbiter
     - 6,499
     - 861.9
     - 628
     -
   * - ``u_egress``
     - Egress FIFO
     - 4,551
     - 854.7
     - 2,015
     -
   * - ``u_merge``
     - Byte merge
     - 4,785
     - 740.6
     - 943
     -
   * - ``u_sequencer``
     - Transmit sequencer
     - 2,400
     - 340.9
     - 367
     -
   * - ``u_inline``
     - Inline buffer
     - 1,624
     - 256.1
     - 535
     - 1,556.1
   * - ``u_config``
     - Slice configuration registers
     - 791
     - 185.9
     - 512
     -
   * - ``u_ring``
     - Ring node
     - 598
     - 85.4
     - 99
     -
   * - ``u_gather``
     - Gather store
     - 77
     - 4.1
     - 0
     - 361.2
   * - ``u_holding_sync``
     - Synchronizer of the ring node's holding level
     - 4
     - 0.8
     - 2
     -
   * - Slice level
     - Port input registers, reset registers and ``busy``
     - 574
     - 164.1
     - 540
     -
   * - Output ports
     - Logic that only the output ports reach
     - 434
     - 20.0
     - 0
     -
   * - Total
     -
     - 47,216
     - 8,382.7
     - 16,513
     - 7,535.2

.. list-table:: Top, synthesized netlist (build/flow_tde_top/synth/netlist.v)
   :header-rows: 1

   * - Unit
     - Contents
     - Cells
     - Cell area (um2)
     - Flops
     - Macro area (um2)
   * - ``u_egress_arbiter``
     - Egress arbiter, its buffer for each slice and the output stage
     - 13,598
     - 3,194.9
     - 8,598
     -
   * - ``u_dispatch``
     - Dispatch
     - 4,036
     - 796.4
     - 1,978
     -
   * - ``u_completion_router``
     - Completion router
     - 2,351
     - 465.3
     - 1,393
     -
   * - ``u_tag_allocator``
     - Tag allocator and the tag-context macros
     - 3,148
     - 418.4
     - 549
     - 1,404.5
   * - ``u_read_arbiter``
     - Read-request arbiter
     - 1,602
     - 325.0
     - 807
     -
   * - ``u_ring_node``
     - Ring node
     - 346
     - 48.9
     - 94
     -
   * - ``u_top_config``
     - Top configuration registers
     - 252
     - 36.3
     - 64
     -
   * - ``u_slice_clock_control``
     - Slice clock gates and their enables
     - 225
     - 31.1
     - 52
     -
   * - ``u_reset_control``
     - Reset synchronizers and their registers
     - 33
     - 7.3
     - 23
     -
   * - Top level
     - Registers of the ring ports
     - 142
     - 25.1
     - 68
     -
   * - Output ports
     - Logic that only the output ports reach
     - 413
     - 19.0
     - 0
     -
   * - Slice inputs
     - Logic that only the slices' inputs reach
     - 1,108
     - 49.4
     - 0
     -
   * - Total
     -
     - 27,254
     - 5,417.1
     - 13,626
     - 1,404.5

The slice's flops take more than half of its cell area, and the WR table, staging pool, intake, prefetch and egress FIFO hold 78% of them. At the top the egress arbiter holds 63% of the flops. With four slices and the top, the engine has 216,118 cells after synthesis.

Slice outline
~~~~~~~~~~~~~

The slice core is sized from the cell area of the scan netlist at floorplan (9,587 um2, each flop counted at the area of its scan twin). That area is multiplied by 1.10, the growth that the flow allows for scan, repair, hold buffers and the clock tree, which gives 10,545 um2. The taps that whole rows of a first estimate would hold (6,227 taps, 182 um2) and the macros (7,535 um2) are added, and the sum of 18,262 um2 divided by 54% gives a core of 33,818 um2. A 2:1 core of that area would be 130.04 um high, or 481.6 rows of 0.27 um, and its height snaps to the nearest whole row, 482 rows. The die adds 1.08 um margins and is exactly twice as wide as it is high. The routed slice then measures:

.. list-table::
   :header-rows: 1

   * - Content
     - Area (um2)
     - Basis
   * - Standard cells with taps
     - 10,793
     - 60,280 cells placed in the routed slice, 3,818 of them taps, fill and decap not counted
   * - Staging macros
     - 5,618
     - Four 256x128 of 16.72 x 84.0 um
   * - Inline buffer
     - 1,556
     - One 64x256 of 33.25 x 46.8 um
   * - Gather store
     - 361
     - One 128x64 of 16.72 x 21.6 um
   * - Cells and macros
     - 18,328
     -
   * - Core at 53.7% utilization
     - 34,154
     - 262.44 x 130.14 um, 482 rows
   * - Die
     - 35,007
     - 264.60 x 132.30 um, 1.08 um margins

The routed utilization must lie between 53.5% and 55%. Snapping the core to whole rows moves it by up to half a row, about 0.1 points, and the repair buffers that the layout adds vary by about one point from the assumed growth. In the routed slice the cells without taps take 10,682 um2, 1.114 times the area at floorplan, and the rows that the macros cut hold fewer taps than the estimate.

The macros fill 22% of the core, and the cells take 41% of the area that the macros leave. That room is needed for the 256-bit buses at the port edge and in the byte merge.

Slice arrangement
~~~~~~~~~~~~~~~~~

The slice's long edges are horizontal, and all its ports sit on the south edge, on M3 and M5. The slice has 1,029 signal pins, one for every 0.26 um of the 264.6 um edge, which the two layers hold at 36 and 48 nm pitch with free tracks between pins. The port registers line the south edge.

The four staging macros are 84 um tall and stand as columns against the north edge. Their pins are on M4 along one long side, and they are placed R0 or MY so that the pins face the sequencer and the completion write buffer. The band of about 44 um between the columns and the south edge carries the port registers and the wires to the pins. The inline buffer and gather store sit near the intake, close to the work pins. The queue state and the queue arbiter are placed as one region, because the one-cycle pick spans all 32 queues. Gaps between macros are either closed down to their halos or at least 14 um wide, so that the rows beside a macro have room for taps.

Top arrangement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_slice0``
     - Below the spine, west
     - MX, ports facing up
   * - ``u_slice1``
     - Below the spine, east
     - MX, ports facing up
   * - ``u_slice2``
     - Above the spine, west
     - R0, ports facing down
   * - ``u_slice3``
     - Above the spine, east
     - R0, ports facing down

The spine runs the full width of the die between the two rows of slices. From west to east it holds the pin field, the input registers and dispatch, the tag-context macros, the tag allocator, the completion router and the read-request arbiter, then the clock root with the four slice gates and the ring node at the centre, and then the egress arbiter with its mux tree and the egress registers. The egress and read-request buses of the slice above and the slice below a point of the spine are merged there, before they run along it.

West and east slices are separated by a plain channel of at most 12 um. It carries only the ring, scan and reset wires between the south edge and the spine, about 250 wires against about 770 vertical tracks of M3, M5 and M7 in 12 um.

The slices block M1 to M6, M7 is vertical, and M8 and M9 carry no signal. A west or east pin outside the spine's height could therefore not reach the spine, so the work, read, completion and egress pins are placed within it, on M4 and M6. The west edge takes 651 pins and the east edge 307. The south-edge pins (ring, ring clock and reset, scan) sit around the foot of the channel.

Spine height
~~~~~~~~~~~~

The spine's height is set by its horizontal wires, not by its cells. The top's 27,254 cells (5,417 um2 after synthesis) and two tag-context macros (1,405 um2) take 6,822 um2, which is 21% of the 546.9 x 60.2 um spine. The worst cut is at the centre, between the west and east slices.

.. list-table:: Wires across the centre cut of the spine
   :header-rows: 1

   * - Bus
     - Direction
     - Wires
   * - Completion broadcast to slices 1 and 3 (data, row, WR slot, last, error, two valids)
     - east
     - 274
   * - Work broadcast to slices 1 and 3 (data, kind, last, two valids)
     - east
     - 261
   * - Egress of slices 0 and 2, merged (data, keep, last, user, two valids)
     - east
     - 307
   * - Read requests of slices 1 and 3, merged
     - west
     - 73
   * - Intake, slot and row credits of slices 1 and 3
     - west
     - 6
   * - Read and egress credits and resets to slices 1 and 3
     - both
     - 10
   * - Ring hops between slices
     - both
     - 51
   * - Total
     -
     - about 1,000

Without the pairwise merge, the cut would carry another 307 egress and 73 read wires, about 1,380 in all. The spine is planned for at most 1,100 wires at any cut.

A spine of height ``h`` um has ``h / 0.048`` tracks on M4 and ``h / 0.064`` on M6, 36.5 tracks per um. The power straps and their via stacks take about a fifth, which leaves about 29 tracks per um. Holding the wires to about two thirds of the tracks, so that the spine's own logic can still route, 1,100 wires need ``h`` of at least 57 um. The spine is planned 60 um high, which gives about 1,750 tracks, and its height is confirmed at global route.

Die
~~~

The die is two slice widths and the channel wide, and two slice heights and the spine high. With the 264.60 x 132.30 um slice it is 549.07 x 334.53 um (183,681 um2), under the 186,500 um2 goal. The slices stand about 4.1 um from the core's west and south edges, with an 11.02 um channel between west and east and the 60.21 um spine between south and north. The east slices end 2.59 um from the core's east edge and the north ones 3.51 um from its north edge, because the floorplan sizes the core from the slice's width and height in whole microns (264 x 132 um). The 4.05 um margin and 10.8 um channel that the layout settings give therefore hold on the west and south sides only, and the die is 1.19 um narrower and 0.54 um lower than they would make it.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
     - Pins
   * - ``tde_slice``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
     - Signals on M3 and M5 at the south edge, supply on M6
   * - ``tde_top``
     - M1 to M7
     - M1 and M2 rails and M5 and M6 straps in the spine and channel, M7, M8 and M9 straps over the whole die
     - West and east on M4 and M6, south on M3, M5 and M7, bumps on M9

M8 and M9 carry no signal at either level.

Power and supply
----------------

The engine has one supply, ``VDD`` and ``VSS``, with no power switch. Bumps sit on M9 at 50 um pitch over the whole outline and alternate between ``VDD`` and ``VSS`` along each row and column. The 549.07 x 334.53 um die has 77 bump sites, 39 of ``VDD`` and 38 of ``VSS``, and each slice lies under about 15 of them.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width and pitch
     - Role
   * - ``tde_slice``
     - M1, M2
     - horizontal
     - 0.018 um rails on every cell row
     - Rails along the cell rows
   * - ``tde_slice``
     - M5
     - vertical
     - 0.12 um, a VDD and VSS pair every 2.7 um
     - Straps over the core
   * - ``tde_slice``
     - M5
     - vertical
     - 0.12 um, a pair through each SRAM's centre and every 2.7 um across it
     - Straps over the SRAMs, which take their M4 supply pins
   * - ``tde_slice``
     - M6
     - horizontal
     - 0.288 um, a pair every 5.4 um
     - Straps and the slice's supply pins
   * - ``tde_top``
     - M1, M2, M6
     - as in the slice
     - as in the slice
     - Rails and straps of the spine and channel
   * - ``tde_top``
     - M5
     - vertical
     - 0.12 um, a pair every 5.4 um
     - Straps of the spine and channel
   * - ``tde_top``
     - M7
     - vertical
     - 0.544 um, a pair every 5.4 um
     - Straps over the whole die, landing on the slices' M6 pins
   * - ``tde_top``
     - M8
     - horizontal
     - 2.0 um, a pair every 6.25 um
     - Straps over the whole die
   * - ``tde_top``
     - M9
     - vertical
     - 2.0 um, a pair every 10 um
     - Straps that carry the bumps; each 16 um bump lands on the two straps of its net beneath it

The SRAMs' supply pins are M4 stripes across the macro's width, and the drop analysis draws a macro's current from the middle of each stripe. With core straps alone 5.4 um apart, the gather store's current ran through up to 2.7 um of thin M4 stripe and its drop was twice that of the other macros. Each SRAM therefore has M5 straps of its own every 2.7 um, one pair through its centre, joined to the M6 straps above. The slice's core straps stand every 2.7 um too. At 5.4 um a row that starts beside an SRAM's halo can have its nearest strap over the halo, where no rail lies, and two leaf clock buffers at such a row end dropped 0.55%, above the slice's share of 0.5%.

M7 takes at most 0.64 um a wire, so its straps stay at 0.544 um and come twice as often as the 10.8 um pitch that wider straps would need. M6 joins M7 with vias at a cut pitch of 0.078 um, and M8 joins M9 at 0.114 um, which the via spacing rules need.

Static IR drop
~~~~~~~~~~~~~~

Static drop is linear in current, so the target of 3% per rail at 1.25 times full-load power is 2.4% at full-load power. A slice's drop adds to the top's drop at the slice's supply pins, so the 2.4% is shared out between the levels. The top takes 1.9% because its straps carry the current of all four slices from the bumps to the slices' pins. The slice takes 0.5% from its M6 pins down to its rails. The factor of 1.25 is the margin, and it covers the estimated SRAM powers and the cell power, which rests on the workload's activity.

The sustained workload stands for full load. It runs all 128 queues with egress at full rate and completions at about 0.94 beats a cycle, which is the rate that its packet mix needs. Its steady window gives the activity, as for the full-load power below. The IR analysis adds each macro's power from the table to what its Liberty view gives at the activity, so the added part stays the same whatever the activity. The slice is fed over its M6 supply pins, and the top at its bump points.

.. list-table:: SRAM power for IR (estimates)
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Count
     - Total (mW)
   * - ``fakeram_256x128`` (staging)
     - 5
     - 4 a slice
     - 20 a slice
   * - ``fakeram7_64x256`` (inline buffer)
     - 5
     - 1 a slice
     - 5 a slice
   * - ``fakeram7_128x64`` (gather store)
     - 2
     - 1 a slice
     - 2 a slice
   * - ``fakeram_256x64`` (tag context)
     - 3
     - 2 at the top
     - 6
   * - Engine
     -
     -
     - 114

Idle and partial-load power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle and one-slice limits are set on standard-cell power, clock tree included, as a share of the full-load figure. The full-load figure is the standard-cell power that the sign-off gives for the sustained workload, which is the top's own cells plus four times the slice's. Full load means line rate, so the sign-off takes that activity over the workload's steady window of 12,000 cycles, over which the bench also measures its egress rate. The opening burst, the cycles before completions count and the final drain lie outside it and are lighter. The sign-off takes every slice at the activity of ``u_slice0``, the instance that the slice's design file names. The idle, one-slice and full-load powers are each measured over their power windows, from ``FIGURE power_from_ns`` to ``FIGURE power_to_ns``, at the typical corner with the parasitics of both routed levels. The project's own figures for the top and for ``u_slice0`` at full load must agree with the sign-off of the same layouts within 5%, over a window of the same length.

The budget below rests on an assumed split, made before the first power analysis. At full load each slice takes 21% of the cell power and the top 16%, because the spine's long buses weigh more than the top's cell count. Within a level the clock network (tree, gates and flop clock pins) takes 40%, logic and wires 55% and leakage 5%. With all the gates that synthesis infers closed, about 35% of the clock network's power still flows, in the tree above those gates, the gates themselves and the ungated flops. In the one-slice case the active slice carries a quarter of line rate, which is what a slice carries at full load, so it is taken at its full-load share. The top then carries a quarter of its traffic.

.. list-table:: Standard-cell power as a share of full load (estimates)
   :header-rows: 1

   * - Case
     - Slices
     - Top
     - Total
     - Limit
   * - Idle, slice clocks stopped at the root
     - 4 x 1.1%
     - 3.0%
     - 7%
     - 15%
   * - Idle, slice clocks running to their inferred gates
     - 4 x 4.0%
     - 3.0%
     - 19%
     - 15%
   * - One slice at a quarter rate, idle slices stopped
     - 21% + 3 x 1.1%
     - 6.3%
     - 30%
     - 40%
   * - One slice at a quarter rate, idle slices running
     - 21% + 3 x 4.0%
     - 6.3%
     - 39%
     - 40%

A running slice clock costs about 2.9% of full load per slice even with its inferred gates closed. Four slices take the idle figure over its limit, and three leave the one-slice case with no margin. Each slice's clock is therefore stopped at the root of the top, by one gate in front of the whole partition's tree. Its enable then times against the early clock at the root, and the wake must fit in the latency bound. The enable flop sits beside its gate to keep that path short, and the latency budget sets the enable at least one cycle before the header reaches the slice.

No SRAM enable is asserted when idle, because a macro's ``ce_in`` is asserted only in a cycle that reads or writes it. The macros of a stopped slice see neither a clock nor an enable.

Sustained workload
------------------

The sustained workload measures the throughput and gives the activity for full-load power. It runs all 128 queues with ``egress_tready`` always high. Half of its packets are inline-only, 64 to 256 bytes. The others carry 0 to 64 inline bytes and 1 to 4 gather entries at arbitrary byte lengths and host addresses, and total 512 to 4,096 bytes. Every packet length is a multiple of 32 bytes, and lengths are uniform over their ranges. Host latency is uniform over 500 to 1,000 cycles. Beats of different reads interleave, and the beats of one read arrive in ascending order.

.. list-table:: Figures of the sustained workload at 32 bytes a cycle
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Mean packet
     - 1,232 B
     - Inline-only packets average 160 B and gathered ones 2,304 B
   * - Packets
     - 0.026 a cycle
     - 32 B a cycle over 1,232 B, one packet every 38.5 cycles
   * - Gathered bytes
     - 29.5 B a cycle
     - 0.013 gathered packets a cycle of 2,272 gathered bytes each
   * - Completion beats
     - 0.94 a cycle
     - 72.2 beats a gathered packet, 71 full rows and about half a beat more for the partial last row of each of its 2.5 entries
   * - Reads
     - 0.15 a cycle
     - About 11 reads a gathered packet, split where an entry crosses a slot
   * - Tags in use
     - about 150 of 512
     - Reads a cycle times 1,000 cycles of latency
   * - Staging in use
     - about 8 KB of 16 KB a slice
     - 7.4 B a cycle a slice held for 1,000 cycles, plus partial rows and slots
   * - WR slots in use
     - about 5 of 32 a slice
     - A gathered WR every 308 cycles held for about 1,100 cycles, and inline WRs that leave within tens of cycles

The completion port runs close to its limit of one beat a cycle. A slice needs about 8.8 KB of packets in flight at 1,000 cycles of latency, which its 32 WR slots carry as long as gathered packets average at least about 280 B. The workload's gathered packets are 512 B or more. As host latency grows, the staging pool is the first resource to run out, near 2,000 cycles by these figures, ahead of the tags. The fall of the rate in proportion to 1000 / latency that the interface allows beyond 1,000 cycles is therefore a floor.

The work stream is one stream in WR order, so a header that waits for its slice's credits stops the work of every slice. Under this workload one slice at a time fills its 32 WR slots or its 64 inline rows, mostly with WRs that wait for their reads or behind a gathered WR of their queue. Left alone, the other slices drain while that slice empties, and the reads that they issue when the stream moves again come due at the host together. The completion port then carries a beat every cycle for several hundred cycles while no WR completes, and egress idles. Two mechanisms of the top prevent this (see *Read requests* and *Egress arbiter*). The slice that holds up dispatch is served first at egress and at the read port, so that it frees its slots and rows sooner, and reads are paced at the completion port's rate. The dips that remain last a few hundred cycles, when a cluster of due reads meets the completion port at 0.94 beats a cycle. Over a 12,000-cycle window such a dip can take a run just below 31.68 bytes a cycle, while over 40,000 cycles every run tried stays above it. The throughput figures of the engine are in the project's run records.

Test
----

The engine has full scan. All flops are scan flops, and the macros are not scanned. Chains hold at most 500 flops, and each chain stays in one clock domain (``core_clk`` or ``ring_clk``), so no chain needs a lockup latch. Chains are stitched by location after global placement at each level. The slice chains run straight to top-level scan ports, so ``SCAN_CHAINS`` is four times ``SLICE_SCAN_CHAINS`` plus ``TOP_SCAN_CHAINS``. The chain counts in ``tde_pkg`` (24 for a slice and 8 for the top) are provisional until the first synthesis gives the flop count of each domain at each level. Chains of one domain are then balanced in length.

Every clock gate takes ``scan_en`` on its test enable, both the four slice gates at the top and the gates that synthesis infers, so that all flops shift. Scan shift runs at 100 MHz on both clock pins (mode ``shift``), and the scan ports are timed in that mode alone. Because all resets are synchronous and pass through the flop's data input, the reset pins do not disturb shift.

Verification plan
-----------------

The testbench is self-checking and is written from the interface document and this specification, not from the RTL. A reference model predicts each packet from the WRs and the host memory image. The bench compares each egress beat with it byte for byte, checks order within each queue, and checks the counters that a run touches. Its host model answers each read with all its beats in ascending order and interleaves beats of different reads. A watchdog ends any run that stops making progress, and the runs together stay under 40 seconds of simulation, because the sign-off repeats them on netlists and mutants.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Prints
   * - ``workload``
     - The sustained workload. It opens with a burst of two-beat gathered WRs to one slice, then measures the egress rate over the steady state, which must reach 31.68 bytes a cycle. Its activity gives full-load power. It runs one seed; ``make check-throughput`` runs the test at 64 seeds over 12,000 cycles and 16 over 40,000.
     - ``egress_bytes_per_cycle``
   * - ``latency``
     - Inline-only WRs of every length from 1 to 256 bytes, each once into a running slice and once into a stopped one. Each first egress beat must come within 16 cycles of acceptance. Bursts of 13 WRs into slices with room then keep ``work_tready`` high.
     - ``inline_latency_cycles`` (the largest)
   * - ``idle``
     - Clocks running, no work and a quiet ring after traffic has drained and the slice gates have closed. Outputs stay idle, and its activity gives idle power, in which no SRAM enable may toggle. After the window a ring access to each slice, while every slice clock is stopped, must wake it and finish within 64 ring cycles, and every configuration register is written and read back.
     - Cycles in the window
   * - ``one_slice``
     - Traffic to one slice at a quarter of line rate with three slices idle, including inline-only packets leaving while the slice takes inline WRs. Its activity gives one-slice power.
     - Bytes a cycle of the slice
   * - ``slow_host``
     - The workload at a host latency of 2,000 cycles. The rate must stay at or above 31.68 x 1000 / 2000 bytes a cycle.
     - Bytes a cycle
   * - ``reset_core``
     - A core reset alone in mid-WR, mid-packet and with reads outstanding. Late beats of earlier reads arrive after it on reused tags, including in the first cycle after it, and a WR is accepted in that first cycle. Packets after the reset carry new data, ``CPL_DROPPED`` matches the beats sent, every beat is credited and the configuration reads back unchanged. A second reset comes while every queue holds a staging slot, and every queue must then take a new WR with ``STAGING_LIMIT`` 1.
     - Beats dropped and credited
   * - ``reset_ring``
     - A ring reset alone in mid-access and in mid-traffic. Defaults return with no partial write, traffic goes on, and a frame enters in the first ring cycle after the reset.
     - Ring accesses
   * - ``faults``
     - Every malformed case between good WRs of its queue, long inline WRs cut short after beats reached the slice, stray completion beats for free tags and past the end of their read, and reads that fail with ``cpl_error``. ``WR_MALFORMED``, ``CPL_DROPPED`` and ``WR_DROPPED`` match the model, and every queue goes on.
     - WRs dropped for failed reads
   * - ``config``
     - Every register of every node through the ring: reset values, read and write, clearing writes while counting, the status of a bad address and frames addressed to no node. Then the slice weights, every queue alone, two queues with quanta 1 and 3, and every queue of every slice with ``QUANTUM`` 1 against queues of the default quantum, which must leave it waiting for a refill. Last, in each slice, a WR waits alone on its queue's deficit for about 128 refills, so that only the slice's ``busy`` keeps its clock running.
     - Packet order of each case
   * - ``staging``
     - Many queues of one slice starting 4,096-byte WRs at once, four WRs with gather lengths 1025, 1023, 1025 and 1023 on queues 0 to 3, and queues whose limit is below their packet's slot count. Four 16-slot WRs per slice on queues with ``STAGING_LIMIT`` 1 then take every staging slot at once with their completions held, and after they drain every queue must take a WR of one or two slots. Then, in every slice, a 4,096-byte packet streams while completion beats of 31 short WRs arrive one a cycle, mostly into one bank, which fills the write buffer to its limit. Every WR drains, and ``STATUS`` shows 64 free slots afterwards.
     - Cycles to drain
   * - ``merge``
     - Inline WRs of 256 bytes to one slice, gathered WRs in every WR slot of a slice, packets of several short gather pieces with no gap in ``egress_tvalid``, one-beat reads among short packets, and interleaved eight-beat reads. Last, each of 32 pairs is a gathered packet of four to eight beats and then an inline-only packet of the same slice, on one queue or two. The inline-only packet must follow without a gap whenever its WR was accepted at least 16 cycles before the first packet's first beat.
     - Bytes a cycle of the inline WRs
   * - ``backpressure``
     - The workload with egress, reads, completions and the work source held back at random. Then the read port is held twice for 500 cycles while two gathered WRs wait on each of half the queues of every slice, and egress is held for 1,500 cycles.
     - Cases passed

Each run reports its progress as it goes and prints its results at the end. The ``workload`` and ``latency`` runs print their goal figures on lines that begin ``FIGURE egress_bytes_per_cycle`` and ``FIGURE inline_latency_cycles`` and end with the value. The sign-off reads them as ``bench_egress_bytes_per_cycle`` and ``bench_inline_latency_cycles``. No other run prints these two names. The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` with the first mismatch. Beyond the bench, short scripts of the project simulate a scan shift through every chain, compare the idle and one-slice power with full load, and add the slice and top IR drops.

Unknown outputs
~~~~~~~~~~~~~~~

The sign-off simulates the bench in two states, in which no output can be unknown. The bench therefore leaves unknown control outputs to a four-state run of the RTL, which you start with ``make check-x``. From the 20th cycle in reset on, it fails when ``work_tready``, ``read_valid``, ``cpl_credit``, ``egress_tvalid`` or a scan output is unknown, or when a valid read request or egress beat has an unknown field. It then sends 24 inline-only packets through every slice. ``make check-faults`` shows that the run fails with the resets left unknown and with a planted fault (``X_PLUSARGS=+inject=unknown``), which makes ``egress_tvalid`` read as unknown in one cycle.

Slice clocks
~~~~~~~~~~~~

A slice clock that runs longer than it must changes no output of the engine, and one that stops early shows at the ports only when the slice then misses work, as in the deficit case of the ``config`` run. The sign-off does not let the bench look inside the engine, so the project's own RTL runs of the bench, which you start with ``make check-bench-faults``, bind a watch to each slice's ``core_clk`` pin. It compares the pin with the activity that the reference model knows of, as *Slice clock gates* describes it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Activity of a slice
     - The clock must run
     - The clock may run until
   * - An accepted, well-formed WR
     - From 4 cycles after acceptance until ``GATE_HOLD_CYCLES`` after its first beat could be in the egress FIFO (cycle 12 of the latency budget)
     - Its packet's last beat has left egress
   * - An open read
     - While it is open, and ``GATE_HOLD_CYCLES`` after its last beat
     - Its WR's packet has left
   * - A ring access
     - From 6 ring cycles after the frame enters until 8 ring cycles before its last word leaves
     - Its last word leaves
   * - A core or ring reset
     - While it is asserted, after its synchronizers, and ``GATE_HOLD_CYCLES`` after it rises
     - It has passed its synchronizers

The watch fails a run when a slice clock stops while it must run, less 4 cycles at the end of each hold, and when it still runs more than ``GATE_HOLD_CYCLES`` plus 8 cycles after the slice's last activity. The margins cover the registers between the ports and the enable, as measured on the RTL. The watch acts in every run. The planted faults ``gate_missed`` and ``gate_late`` show that each of the two checks can fail.

Planted faults
~~~~~~~~~~~~~~

Each check of the bench has a planted fault that makes it fail once, which you select with ``+inject=NAME``. ``make check-bench-faults`` first passes every run without a fault and then runs each fault in the run where its check acts, and every fault must be caught. ``make check-faults`` shows that a fault listed with a run in which it never acts fails this check.
