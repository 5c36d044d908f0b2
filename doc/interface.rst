Interface of the transmit data engine
=====================================

This document gives what is seen at the pins and registers of ``tde_top``. You can verify the engine from it alone. Every time is in cycles of ``core_clk`` unless a ring cycle is named. Every byte lane ``k`` of a 256-bit bus is bits ``8k+7`` to ``8k``, and byte 0 comes first in a packet.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, synchronous to ``ring_clk``
   * - ``work_tvalid``, ``work_tready``
     - in, out
     - 1, 1
     - Work request stream handshake
   * - ``work_tdata``
     - in
     - 256
     - Work request beat
   * - ``work_tkeep``
     - in
     - 32
     - Ignored; byte counts come from the header
   * - ``work_tlast``
     - in
     - 1
     - Last beat of a work request
   * - ``read_valid``, ``read_ready``
     - out, in
     - 1, 1
     - Host read request handshake
   * - ``read_addr``
     - out
     - 64
     - Host byte address; bits 63 to 48 are zero
   * - ``read_len``
     - out
     - 12
     - Read length in bytes, 1 to 256
   * - ``read_tag``
     - out
     - 9
     - Tag that the completions of this read carry
   * - ``cpl_valid``
     - in
     - 1
     - Completion beat valid
   * - ``cpl_tag``
     - in
     - 9
     - Tag of the read
   * - ``cpl_beat``
     - in
     - 3
     - Beat index within the read
   * - ``cpl_error``
     - in
     - 1
     - The read failed at the host
   * - ``cpl_data``
     - in
     - 256
     - Read bytes ``32*cpl_beat`` to ``32*cpl_beat+31``
   * - ``cpl_credit``
     - out
     - 1
     - One completion credit returned
   * - ``egress_tvalid``, ``egress_tready``
     - out, in
     - 1, 1
     - Egress stream handshake
   * - ``egress_tdata``
     - out
     - 256
     - Packet bytes
   * - ``egress_tkeep``
     - out
     - 32
     - Valid bytes, all ones but on the last beat
   * - ``egress_tlast``
     - out
     - 1
     - Last beat of a packet
   * - ``egress_tuser``
     - out
     - 16
     - The work request's metadata, on every beat of its packet
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Ring words in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Ring words out, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - Scan chain ends; ``scan_out`` is driven low until the chains are stitched

Both streams follow AXI4-Stream. A beat moves in a cycle where valid and ready are both high, and valid with its data stays stable until then. The read request port follows the same rule. The completion port has no ready and moves a beat in every cycle where ``cpl_valid`` is high.

Work requests
-------------

A work request (WR) describes one packet. Its beats come in this order:

1. The header.
2. The gather beat, when the gather count is not zero.
3. The inline beats, ``ceil(inline_length / 32)`` of them.

``work_tlast`` is set on the last of these and on no other beat. A WR is accepted when its last beat moves.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 1:0
     - Slice
     - 0 to 3
   * - 7:2
     - Queue within the slice
     - below ``QUEUES_PER_SLICE`` (32)
   * - 16:8
     - Inline length in bytes
     - 0 to 256
   * - 19:17
     - Gather count
     - 0 to 4
   * - 35:20
     - Metadata, sent on ``egress_tuser``
     - any
   * - 255:36
     - Reserved, ignored
     -

Gather entry ``i`` lies in bits ``64i+63`` to ``64i`` of the gather beat: the host address in its low 48 bits and the length in bytes in its high 16 bits. Entries at or above the gather count are ignored. Inline byte ``j`` lies in byte lane ``j mod 32`` of inline beat ``j / 32``; lanes past the inline length on the last inline beat are ignored.

The packet is the inline bytes followed by the bytes of each gather entry in entry order. Its length is the inline length plus the entry lengths.

A WR is malformed when any of these holds:

- the queue is not below ``QUEUES_PER_SLICE``;
- the inline length is above 256 or the gather count above 4;
- an entry below the gather count has length 0 or above 4,096;
- the packet length is 0 or above 4,096;
- ``work_tlast`` comes on a beat before the expected last beat, or is missing on it.

A malformed WR is consumed through the beat that carries ``work_tlast``, sends no read and no packet, and increments ``WR_MALFORMED``. Beats that follow a missing ``work_tlast`` belong to the malformed WR up to the next ``work_tlast``. Nothing else changes: the WRs around it are handled as if it were absent, except that it passes through dispatch like a WR of its slice: it can wait for that slice's WR slot and inline rows, and can delay the next WR's first egress beat by up to three cycles.

``work_tready`` can fall at any beat: while the target slice is out of WR slots, inline rows or intake space, and for a few cycles while dispatch checks the gather beat of a WR.

Host reads
----------

The engine splits each gather entry into reads of at most 256 bytes. A read never crosses a 256-byte staging slot, so the first read of an entry that starts inside a slot is shorter. ``read_addr`` is the entry's address plus the bytes already read from it. An entry must not run past the top of the 48-bit address space.

The host interface returns each read as ``ceil(read_len / 32)`` completion beats with beat indices 0 upwards, in ascending order. Beats of different reads may interleave in any way. A beat carries read bytes ``32*cpl_beat`` onwards from byte lane 0; lanes past the read's length are ignored. Every accepted read must be answered with all its beats. When the host cannot read the memory, it still sends all the beats and sets ``cpl_error`` on at least one of them.

A tag is in use from the cycle its read request moves until the cycle of its last beat. The engine issues a tag again only after that.

The engine paces its reads to the completion port's rate of one beat a cycle. In any span of ``W`` consecutive cycles, the reads whose requests move carry at most ``136 + W`` beats in all. Which slice's read goes first is free.

Completion credits
~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` the host interface holds ``CPL_INITIAL_CREDITS`` (16) credits. A beat costs one credit, and the host must not send a beat without one. The engine returns one credit, as a one-cycle pulse of ``cpl_credit``, for every beat it receives, including beats that it drops, at most four cycles after the beat. It never holds back a credit.

Dropped completions
~~~~~~~~~~~~~~~~~~~

A beat is dropped and counted in ``CPL_DROPPED`` when its tag is not in use, or its beat index is not below the beat count of its read. Such a beat changes no staging row and no tag.

For ``CPL_DRAIN_CYCLES`` (4,096) cycles after ``core_rst_n`` rises, the engine issues no read and drops and counts every completion beat. This covers reads that were in flight at the reset, whose tags the engine reuses afterwards. Beats that arrive in the cycles just after the reset, while the core logic is still leaving reset, are also counted and credited.

Failed reads
~~~~~~~~~~~~

A WR any of whose beats carried ``cpl_error`` is dropped in its slice when its turn comes: no packet is sent, its resources are released, and the slice's ``WR_DROPPED`` counter increments. Its queue goes on with the next WR.

Egress
------

Each accepted, well-formed WR leaves as one packet of ``ceil(length / 32)`` beats. Beat ``b`` carries packet bytes ``32b`` onwards from lane 0. ``egress_tkeep`` is all ones on every beat but the last, where lanes below ``length mod 32`` are set (all 32 when the length is a multiple of 32). ``egress_tuser`` carries the WR's metadata on every beat. ``egress_tdata`` lanes outside ``egress_tkeep`` are zero.

Order
~~~~~

- Packets of one queue leave in the order their WRs were accepted.
- Within a slice, queues take turns by deficit-weighted round robin. A queue whose head packet is ready and whose deficit is not negative may be picked; the pick takes the next such queue after the last pick in queue order, and subtracts the packet's beats from its deficit. When no queue with a ready packet has a deficit of zero or more, every queue adds its ``QUANTUM`` to its deficit, up to a ceiling of twice its quantum. A queue that holds no WR has its deficit set to zero.
- Among slices, whole packets take turns by weighted round robin. A slice whose buffer at the top holds the start of a packet sends up to ``SLICE_WEIGHT`` packets in a row. Its turn passes to the next slice in order 0, 1, 2, 3 with such a packet once it has sent ``SLICE_WEIGHT`` packets, or earlier when no next packet has reached its buffer as its current one ends and another slice's buffer holds the start of one.
- A slice that holds up the work stream is picked ahead of this order. Dispatch holds up the stream while the WR at its head, whose header beat (and gather beat, for a gathered WR) has passed its checks, cannot start because the WR's slice has no free WR slot or too few free inline rows. Such a WR may not have been accepted yet, and may still turn out malformed. During the wait that slice is picked whenever its buffer holds the start of a packet. Such preferred picks come at most three in a row, and the pick after three follows the turn order, which may choose the same slice. Preferred picks leave the turn order as it was, so the turn that they interrupted goes on afterwards. When the preference starts and ends relative to the ports is free, because dispatch sees a freed WR slot or inline row a few cycles after the slice frees it.
- Beats of one packet leave without a gap while ``egress_tready`` is high, unless, over some span of consecutive cycles that ends no earlier than 26 cycles before the packet's first beat and no later than its last beat, completion beats for that packet's slice arrived in at least half of the span's cycles plus six. Packets follow each other without a gap when the next one has reached its slice's buffer at the top. You can check this at the ports in one case. When the engine holds only two WRs, both of one slice and with no malformed WR between them, and the packet that leaves second is inline-only, it follows the first without a gap while ``egress_tready`` is high, provided its WR was accepted at least 16 cycles before the first packet's first beat and the first packet has at least four beats. A queue is picked at most once in five cycles, and each replenish takes two cycles, so short packets of few queues can leave with gaps between them.

While a packet streams, the slice's staging write buffer writes at least one beat in every two cycles after the first of a span that starts with it empty, even when every beat goes to one bank, and it takes a cycle from the packet's reads only when it would otherwise hold seven beats, so a gap needs at least ``7 + floor((W - 1) / 2)``, which is at least ``W / 2 + 6``, beats in a span of ``W`` cycles. The 26 cycles cover the 5 from the completion port to the buffer, the cycle of the forced write, the 6 from a staging read to ``egress_tvalid`` and the 14 beats that the slice's egress FIFO, its buffer at the top and the output skid buffer can hold. In the check of back-to-back packets, the 16 cycles are the latency of an inline-only WR. The four beats cover a second pick of the same queue, which comes at least five cycles after the first and waits two more for a replenish, while the slice holds back a short packet's first beat until all of it is in its egress FIFO.

Which of two ready packets of different queues or slices leaves first is set by these rules alone; the testbench checks order only within a queue.

Latency
~~~~~~~

An inline-only WR (gather count 0) into an engine with no other traffic, malformed WRs included, produces its first egress beat at most 16 cycles after the cycle in which it is accepted, with ``egress_tready`` high. This holds when its slice's clock is stopped at the time.

Throughput
~~~~~~~~~~

On the sustained workload of the specification, with host latency of at most 1,000 cycles and ``egress_tready`` always high, the engine sends at least 31.68 bytes a cycle averaged over the steady state. With longer host latency the rate may fall, but not below 31.68 bytes a cycle times ``1000 / latency``. Host latency is the time from a read request to the first cycle in which the host may send its first beat. The port's rate of one beat a cycle and the host's choice among due reads come on top of it.

Configuration ring
------------------

The ring moves 16-bit words, one a ring cycle while ``ring_in_valid`` is high. An access is a frame of three words in consecutive ring cycles:

.. list-table::
   :header-rows: 1

   * - Word
     - In
     - Out
   * - 0
     - bit 15 write, bits 14:12 node, bits 11:0 register address
     - bits 14:12 become 7 once a node took the frame
   * - 1
     - write data, or anything on a read
     - read data (0 for an address that is no register), or the write data
   * - 2
     - 0
     - status: bit 0 set when the address is not a register of that node

The frame enters at ``ring_in``, passes the top's node and slices 0 to 3, and leaves at ``ring_out``. Node 0 is the top and nodes 1 to 4 are slices 0 to 3. Each node that is not addressed decrements the node field and passes the words on one ring cycle later. The addressed node holds the frame, performs the access in the core domain, and then sends the frame on with the node field set to 7. A frame whose node field is 5 or 6 leaves with it reduced by five, and one whose field is 7 passes every node unchanged. Only one frame may be in the ring at a time: send the next frame only after the last word of the previous one has left ``ring_out``. An access to a slice whose clock is stopped wakes it first, and takes at most 64 ring cycles from the first word in to the last word out.

A write takes effect in the core domain in one cycle. A read returns the register's value at one core cycle during the access.

Registers of the top (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``VERSION``
     - RO
     - 0x7DE1
     - Engine version
   * - 0x001
     - ``QUEUES``
     - RO
     - 32
     - ``QUEUES_PER_SLICE``
   * - 0x004 to 0x007
     - ``SLICE_WEIGHT[s]``
     - RW
     - 1
     - Bits 3:0, packets a turn for slice ``s``; 0 acts as 1
   * - 0x010
     - ``WR_MALFORMED``
     - RO, write clears
     - 0
     - Malformed WRs dropped, each counted when dispatch consumes it, before the first beat of any later WR's packet
   * - 0x011
     - ``CPL_DROPPED``
     - RO, write clears
     - 0
     - Completion beats dropped
   * - 0x012
     - ``PACKETS_OUT``
     - RO, write clears
     - 0
     - Packets sent on egress

Registers of a slice (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 + q
     - ``QUANTUM[q]``
     - RW
     - 64
     - Bits 7:0, deficit quantum of queue ``q`` in beats; 0 acts as 1
   * - 0x040 + q
     - ``STAGING_LIMIT[q]``
     - RW
     - 17
     - Bits 6:0, staging slots that queue ``q`` may hold; 0 acts as 1
   * - 0x080
     - ``PACKETS_SENT``
     - RO, write clears
     - 0
     - Packets that have left the slice for its buffer at the top, which can be ahead of ``PACKETS_OUT``
   * - 0x081
     - ``WR_DROPPED``
     - RO, write clears
     - 0
     - WRs dropped for a failed read
   * - 0x082
     - ``STATUS``
     - RO
     - 0x4000
     - Bits 5:0 WR slots in use, each from when dispatch sends its WR's header to the slice until the WR's last beat leaves the slice; bits 14:8 staging slots free (64 when idle)

Unused register bits read 0 and ignore writes. Counters are 16 bits and stop at 0xFFFF. When a clearing write meets an event in the same core cycle, the counter reads 1 afterwards. A new ``QUANTUM``, ``STAGING_LIMIT`` or ``SLICE_WEIGHT`` applies from the next decision that reads it, and which packet of traffic already running sees it first is free.

Resets
------

Each reset may be asserted alone, at any time, for at least 8 cycles of its own clock.

``core_rst_n`` is also the reset of the work-request source, the host interface and the packet builder. While it is low, ``work_tvalid``, ``cpl_valid`` and ``egress_tready`` are ignored, and ``work_tready``, ``read_valid`` and ``egress_tvalid`` are low after the third rising edge of ``core_clk`` at which ``core_rst_n`` is low, until the engine leaves reset. A frame in the ring leaves it as usual: its write takes effect, and a counter that it reads may return any value. Afterwards every WR, queue, tag, staging row and counter of the core domain starts empty, with ``WR_MALFORMED``, ``CPL_DROPPED``, ``PACKETS_OUT``, ``PACKETS_SENT`` and ``WR_DROPPED`` at 0, and the neighbours start their streams at a packet boundary and the host with its initial credits. Configuration registers keep their values. ``work_tready`` may be high in the first cycle after ``core_rst_n`` rises, and a WR accepted then is handled normally; an inline-only WR flows at once and a gathered one waits for the drain window to end.

``ring_rst_n`` clears the ring stages and returns every configuration register to its reset value. A frame in the ring is lost; a write in flight has either taken effect before the reset or not at all, and is then overwritten by the reset value. ``ring_out_valid`` is low after the third rising edge of ``ring_clk`` at which ``ring_rst_n`` is low. Traffic goes on, under the default configuration from the cycle the reset reaches the core domain. A frame may enter in the first ring cycle after ``ring_rst_n`` rises.

Scan
----

With ``scan_en`` high and both clocks at 100 MHz, each ``scan_in[i]`` shifts through one chain to ``scan_out[i]``. Chains hold at most 500 flops of one clock domain. Functional mode holds ``scan_en`` at 0.
