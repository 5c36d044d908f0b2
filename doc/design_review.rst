Design review of the transmit data engine
=========================================

The plan was read twice by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets, and reported only faults that they could show with a failing case. Rows R1 to R8 come from the first reading and R9 to R14 from the second. R15 was found while the specification was written, and R19 by the testbench once the design was routed. Rows R20 to R28 come from a third reading, of release 1.2's change to the top, which serves first the slice that holds up dispatch and paces the host reads. The fixes are in the specification (*Transmit data engine specification*) or in the interface document (*Interface of the transmit data engine*), and the last column names the testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 34 12

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Staging deadlock. Per-queue limits of 17 slots let the queues of a slice claim far more than its 64 slots. Five queues that each start a 4,096-byte WR and take one slot per read fill the pool between them, no WR can finish, and the slice and then dispatch stop.
     - serious
     - The prefetch reserves a WR's whole slot count before its first read and waits on that WR rather than passing it over. A queue that holds no slots may always reserve its head WR.
     - ``staging``
   * - R2
     - Stale completions after a core reset. The tag table is cleared while about 150 reads are out, a new read reuses one of their tags, and a late beat of the old read is written into the new read's rows. The packet leaves with wrong bytes. A host that keeps its credits through the reset also sends beats that nothing takes.
     - serious
     - The neighbours share ``core_rst_n``, keep their ports idle during it and restart their credits from the initial grant. For 4,096 cycles after the reset the engine issues no read, and it drops, counts and credits every completion beat.
     - ``reset_core``
   * - R3
     - A core reset in the middle of a WR or a packet. The next inline beat is decoded as a header, and on egress the next packet joins the cut one.
     - moderate
     - The neighbours share the reset and restart at a packet boundary. All ports are idle during the reset.
     - ``reset_core``
   * - R4
     - Configuration was both kept and cleared by a core reset, and a reset value of 0 for the staging limit would hang every gathered WR.
     - moderate
     - Configuration is reset only by ``ring_rst_n``, synchronized into the core domain, and has working defaults (a staging limit of 17 slots).
     - ``reset_core``, ``reset_ring``
   * - R5
     - Inline rows were read at half rate. With 16 bytes a cycle each way on the inline buffer, an inline-heavy mix leaves at 29.7 bytes a cycle against the 31.68 required.
     - moderate
     - Sequencer reads have priority at a row a cycle, and intake writes wait in the intake buffer, paced by the beat credits in dispatch.
     - ``workload``, ``one_slice``
   * - R6
     - A WR became ready when its last completion beat arrived, while that beat still waited in the staging write buffer. The sequencer then read the old row.
     - moderate
     - The outstanding-read count falls only when the last beat is written into the macro.
     - ``directed``
   * - R7
     - Short gather pieces (40, 10, 14 and 448 bytes) need three rows, two of them in one bank, for one output beat, so a gap opened inside a granted packet.
     - moderate
     - A slice sends the first beat of a gathered packet only when its six-beat egress FIFO is full of it or holds all of it. A packet has at most four piece boundaries, each costing at most one cycle.
     - ``directed``
   * - R8
     - The gather store takes four write cycles for a gather beat. Eight gathered WRs in a row to one slice bring 32 entry writes in 16 cycles, which dispatch's credits did not cover.
     - moderate
     - Dispatch holds intake-beat credits for each slice, and the intake writes entries from its buffer at one a cycle.
     - ``workload``
   * - R9
     - The prefetch waited for space while reserved WRs still had reads to issue. Four 4,096-byte WRs on queues 0 to 3 with gather lengths 1025, 1023, 1025 and 1023 need 17 slots each. Three reserve 51 slots and issue one read each, the fourth finds 13 free slots and waits, and the remaining reads of the other three are never issued.
     - serious
     - The prefetch issues every read of a WR before it reserves for another, so no reserved WR waits on a read that cannot be issued.
     - ``staging``
   * - R10
     - The four-beat pre-fill broke the 16-cycle bound for inline packets above 96 bytes. The fourth beat of a 256-byte inline packet reached the egress FIFO three cycles after the first. That gave 17 cycles before counting the request and grant between slice and top, which the budget left out.
     - moderate
     - An inline-only packet's first beat leaves the slice at once, because its rows follow at one a cycle. The latency budget now includes the hand-off to the top and its buffer, and reaches ``egress_tvalid`` in 16 cycles.
     - ``latency``
   * - R11
     - A WR dropped for a misplaced ``work_tlast`` after some of its beats reached the slice kept its WR slot and inline rows. Eight such WRs took all 64 rows, and the next inline WR for that slice blocked the work stream of all four slices.
     - serious
     - Dispatch sends an abort beat, and the slice discards the partial WR and returns its slot and rows.
     - ``malformed``
   * - R12
     - Completions in the first cycles after ``core_rst_n`` rises arrived while the router was still held in reset behind the synchronizer. They were neither counted nor credited, and the host interface stayed short of those credits until the next reset.
     - moderate
     - The completion port's first register, the credit return and a count of beats awaiting their drop count are kept out of the synchronized core reset.
     - ``reset_core``
   * - R13
     - A host read that timed out. If the host interface abandoned it, the WR's read count never reached zero, and its queue, then the slice's WR slots and then the work stream stopped. If it returned filler beats, the filler left as payload.
     - serious
     - Every accepted read must be answered with all its beats, and ``cpl_error`` marks a failed read. The WR is dropped, counted in ``WR_DROPPED`` and its resources are released.
     - ``directed``
   * - R14
     - The order of beats within one read was open. If beat 7 of a read came before beat 6, the router freed the tag on beat 7 and the WR could leave with a stale row, while beat 6 was dropped or written into another read's row.
     - serious
     - Settled in the interface: beats of one read arrive in ascending ``cpl_beat`` order, as a PCIe host returns the completions of one read request in address order.
     - ``workload``
   * - R15
     - With a four-beat intake buffer, the intake credit loop between slice and dispatch (about six cycles through the registered spine) let only about four beats reach a slice in six cycles. A 256-byte inline WR would first leave about 25 cycles after acceptance.
     - moderate
     - The intake buffer holds eight beats.
     - ``latency``
   * - R16
     - Beats pulled from a slice at a fixed latency. Completion writes to one slice at more than about half a beat a cycle, which a host may send, take bank cycles from the sequencer, the egress FIFO runs dry in mid-packet, and a pull finds no beat. The top then sends a wrong beat.
     - serious
     - Slices push beats against credits into a six-beat buffer for each slice at the top. A late beat leaves a gap and never a wrong beat.
     - ``directed``
   * - R17
     - Completion bursts against a four-beat staging write buffer. On the sustained workload, gathered packets of about 3 KB showed gaps of 1 to 11 cycles while completion beats for their slice came in 27 to 46% of cycles, because bursts filled the buffer and forced writes onto the bank the sequencer needed next.
     - moderate
     - The write buffer writes the oldest beat on the bank the sequencer leaves free, and holds eight beats. It writes by force only at seven.
     - ``workload``, ``staging``
   * - R18
     - Pre-fill of four beats against bank conflicts. After R17, one 3,904-byte packet in the slow-host run still had a one-cycle gap while completion beats for its slice came in 49 of 123 cycles: four beats of pre-fill cover the piece boundaries but leave nothing for the odd lost read cycle.
     - moderate
     - The first beat of a gathered packet waits until the egress FIFO holds six beats of it (or all of it). Inline-only packets don't wait, so the latency bound is unchanged.
     - ``slow_host``
   * - R19
     - The interface allowed gaps inside a packet only while completion beats for its slice took more than half of the packet's cycles. Completion beats of 31 short WRs at one a cycle, their first beats all in one bank, at the start of a 4,096-byte packet left 7 gap cycles while completions took 44 of its 135 cycles.
     - minor
     - The design behaves as the specification's write buffer says, so the interface changed. A gap needs a span, ending no earlier than 26 cycles before the packet's first beat, in which completion beats for the slice reached half of its cycles plus six, which follows from the buffer's limit of seven and one write in every two cycles.
     - ``staging``
   * - R20
     - While a slice held up dispatch, a preferred egress pick moved the turn to it and loaded its weight, so the pick after three preferred ones always went to the next slice after it. With every weight 1 and the wait on slice 0, 400 picks went 300, 100, 0 and 0 to slices 0 to 3, and a wait can last as long as one host read.
     - moderate
     - A preferred pick leaves the turn and its count as they were, so the fourth pick goes on with the turn that it interrupted and every other slice keeps its place.
     - ``config``
   * - R21
     - The interface did not say that a preferred pick moved the turn, and its bound of three picks in a row was false for a slice of weight 15 that held the turn. A checker written from it would fail on the engine.
     - moderate
     - The interface states the rule exactly: preferred picks come at most three in a row, leave the turn order as it was, and the pick after three follows the turn order, which may choose the same slice.
     - ``config``
   * - R22
     - The preference was stated for an accepted, well-formed WR, but dispatch raises it once the header (and gather beat) has passed its checks. A 256-byte inline WR of nine beats waits with four of them in dispatch and is not yet accepted, and it can still turn out malformed.
     - moderate
     - The interface words the condition on the WR at the head of dispatch whose header has passed its checks, and says that it may not be accepted yet and may turn out malformed.
     - ``config``
   * - R23
     - The cycles at which the preference starts and ends depend on the credit returns inside the engine, so a checker at the ports cannot place them.
     - minor
     - The interface leaves those cycles free. The bench judges only picks made well inside a wait that it holds open with a withheld completion.
     - ``config``
   * - R24
     - The read preference has no cap. While one slice holds up dispatch and keeps its two-entry request queue at the top full, the reads of the other slices wait. This is a judgement, not a proof, because the documents do not give the request loop's cycles.
     - minor
     - None. Read order among slices is free in the interface, and the wait ends once the waiting slice frees a WR slot or inline rows, which needs only its own reads and the host. A cap of three in a row, as at egress, left 2 of the throughput check's 80 runs below 31.68 bytes a cycle. Listed in the README.
     - ``make check-throughput``
   * - R25
     - The bound of 136 + W read beats in W cycles was not derived, and the pacing bucket was not described.
     - minor
     - The specification describes the 128-token bucket, where its tokens are taken and why at most one granted read waits at the port, and derives the bound.
     - every run
   * - R26
     - No run checked the new rules, so mutants of the cap, the turn and the bucket could survive.
     - moderate
     - The bench checks the read bound in every run and the preference in a directed case of ``config``, each with planted faults that fail it.
     - every run, ``config``
   * - R27
     - One seed outside the throughput check read 31.589 bytes a cycle over 12,000 cycles, below 31.68.
     - moderate
     - None in the design. The interface's figure is an average over the steady state. Over 200 further seeds, three 12,000-cycle windows read below 31.68, and the same seeds read 31.81 to 31.88 over 40,000 cycles. The check keeps its seeds, and the README lists the short-window dips.
     - ``make check-throughput``
   * - R28
     - The specification's sustained workload section, the README and the pending list still described release 1.1, and the specification did not place the flag or its registers.
     - minor
     - Brought up to date with release 1.2 and its runs.
     - none
