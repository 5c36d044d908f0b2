// Transmit data engine testbench
`timescale 1ns/1ps

module tde_tb;
  import tde_pkg::*;
  import tde_model::*;
  import tde_stimulus::*;

  localparam int CREDIT_WINDOW = 16;
  localparam int GAP_READY_CYCLES = 8;
  localparam int GAP_SPAN_LAG = 26;
  localparam int GAP_SPAN_BEATS = 6;
  localparam int READ_BURST_BEATS = 136;
  localparam int FOLLOW_PAIRS = 32;
  localparam int FOLLOW_LEAD = 16;
  localparam int FOLLOW_BEATS = 4;
  localparam int RING_ACCESS_LIMIT = 64;
  localparam int RING_TIMEOUT = 400;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int RING_RAW = 0;
  localparam int RING_ACCESS = 1;
  localparam int RING_CHECK = 2;

  // Clocks and resets
  real period_ns = 1.0;
  real ring_period_ns = 5.01;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports of the engine
  logic work_tvalid = 1'b0;
  logic work_tready;
  logic [255:0] work_tdata = '0;
  logic [31:0] work_tkeep = '0;
  logic work_tlast = 1'b0;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [63:0] read_addr;
  logic [11:0] read_len;
  logic [TAG_BITS-1:0] read_tag;
  logic cpl_valid = 1'b0;
  logic [TAG_BITS-1:0] cpl_tag = '0;
  logic [2:0] cpl_beat = '0;
  logic cpl_error = 1'b0;
  logic [255:0] cpl_data = '0;
  logic cpl_credit;
  logic egress_tvalid;
  logic egress_tready = 1'b0;
  logic [255:0] egress_tdata;
  logic [31:0] egress_tkeep;
  logic egress_tlast;
  logic [15:0] egress_tuser;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tde_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .work_tvalid    (work_tvalid),
    .work_tready    (work_tready),
    .work_tdata     (work_tdata),
    .work_tkeep     (work_tkeep),
    .work_tlast     (work_tlast),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_addr      (read_addr),
    .read_len       (read_len),
    .read_tag       (read_tag),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_beat       (cpl_beat),
    .cpl_error      (cpl_error),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name = "workload";
  string inject = "";
  int seed = 1;
  int errors = 0;
  int max_errors = 10;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 100000;
  bit finished = 1'b0;
  bit inject_armed = 1'b1;
  Random random;
  Random core_random;
  Random ring_random;
  Random agent_random;
  Random feed_random;
  Generator generator;
  Generator feeder;
  Scoreboard board;
  ReadTracker tracker;
  Registers registers;
  Counters counters;

  // Work source
  WorkRequest work_queue [$];
  WorkRequest after_reset_queue [$];
  WorkRequest work_current = null;
  int work_beat = 0;
  bit work_presented = 1'b0;
  int work_idle_percent = 0;
  int work_pause = 0;
  real work_rate = 0.0;
  real work_tokens = 0.0;
  longint work_stall_cycles = 0;
  longint accepted_count = 0;
  bit feeding = 1'b0;
  longint feed_stop = 0;
  int feed_slice = -1;
  longint malformed_cycles [$];

  // Host model
  HostRead due_reads [longint][$];
  HostRead ready_reads [$];
  StrayBeat stray_beats [$];
  bit tag_busy [TAGS];
  bit tag_stale [TAGS];
  longint tag_hold_until [TAGS];
  int last_beat_of_tag [TAGS];
  int tags_to_free [$];
  int host_credits = CPL_INITIAL_CREDITS;
  longint credit_due [$];
  int latency_low = 500;
  int latency_high = 1000;
  int read_ready_percent = 100;
  int completion_percent = 100;
  int error_percent = 0;
  WorkRequest error_cleared = null;
  int reads_in_flight = 0;
  longint reads_total = 0;
  longint beats_sent = 0;
  longint stale_beats_sent = 0;
  longint stray_beats_sent = 0;
  longint stale_tags_reused = 0;
  longint drain_window = CPL_DRAIN_CYCLES;
  longint limit_stable_from [SLICES][QUEUES_PER_SLICE];
  bit read_stalled = 1'b0;
  logic [63:0] stalled_addr = '0;
  logic [11:0] stalled_len = '0;
  logic [TAG_BITS-1:0] stalled_tag = '0;
  int read_surplus = 0;
  int read_surplus_peak = 0;

  // Egress monitor
  int egress_ready_percent = 100;
  bit egress_hold = 1'b0;
  int ready_streak = 0;
  bit egress_stalled = 1'b0;
  logic [255:0] stalled_data = '0;
  logic [31:0] stalled_keep = '0;
  logic stalled_last = 1'b0;
  logic [15:0] stalled_user = '0;
  bit in_packet = 1'b0;
  WorkRequest packet_request = null;
  int packet_beat = 0;
  longint egress_bytes = 0;
  longint packets_seen = 0;
  bit log_egress = 1'b0;
  int egress_slice_log [$];
  int egress_queue_log [$];
  int egress_depth_log [$];
  longint egress_cycle_log [$];
  int watched_queues [2] = '{0, 0};
  longint egress_last_cycles [$];
  bit quiet_window = 1'b0;
  longint slice_beats [SLICES];
  longint packet_first_beat = 0;
  longint sampled_slice_beats [SLICES];
  longint feed_excess [SLICES];
  longint feed_overrun_cycle [SLICES];
  longint packet_feed_peak = 0;
  int packet_gaps = 0;

  // Resets
  int core_reset_left = 16;
  int core_reset_age = 0;
  longint core_reset_end = 0;
  bit reset_noise = 1'b0;
  bit reset_when_busy = 1'b0;
  int ring_reset_left = 10;
  int ring_epoch = 0;
  bit power_on = 1'b1;

  // Ring
  logic [15:0] ring_tx [$];
  bit ring_busy = 1'b0;
  int ring_expected = 0;
  logic [15:0] ring_words [$];
  logic [15:0] ring_frames [$];
  bit ring_previous_valid = 1'b0;
  longint ring_frame_start = 0;
  longint ring_frame_end = 0;
  longint ring_frame_core_start = 0;
  longint ring_frame_core_end = 0;
  longint ring_longest = 0;
  bit ring_call_pending = 1'b0;
  int ring_call_kind = 0;
  bit ring_call_write = 1'b0;
  int ring_call_node = 0;
  int ring_call_address = 0;
  logic [15:0] ring_call_data = '0;
  logic [15:0] ring_call_word0 = '0;
  logic [15:0] ring_result [3];

  // Fire an injected fault once, to show that its check works
  function automatic bit injecting(string name);
    if (inject == name && inject_armed) begin
      inject_armed = 1'b0;
      $display("INJECT %s at cycle %0d", name, cycle);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Report and stop
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s: %0d packets, %0d reads, %0d completion beats in %0d cycles, %0d errors",
             test_name, packets_seen, reads_total, beats_sent, cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // Run the ring clock 0.2% slow and out of phase, so that its edges sweep across the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 5.01 * period_ns;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(0.214 * period_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Core cycle: sample what the last cycle did, then drive the next one
  always @(posedge core_clk) begin
    if (!finished) begin
      sample_core();
      drive_core();
      cycle++;
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("cycle %0d: %0d WRs accepted, %0d packets out, %0d reads open, %0d packets awaited",
                 cycle, accepted_count, packets_seen, reads_in_flight, board.outstanding());
      end
      if (cycle > watchdog_cycles || (inject == "watchdog" && cycle > 3000 && injecting("watchdog"))) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  // Ring cycle
  always @(posedge ring_clk) begin
    if (!finished) begin
      sample_ring();
      drive_ring();
      ring_cycle++;
    end
  end

  // Sample the core ports
  function automatic void sample_core();
    if (!core_rst_n) begin
      core_reset_age++;
      check_reset_outputs();
      return;
    end
    core_reset_age = 0;
    check_unknown();
    check_quiet();
    sample_work();
    check_read_pace();
    sample_reads();
    sample_credits();
    sample_egress();
    while (tags_to_free.size() > 0) begin
      tag_busy[tags_to_free.pop_front()] = 1'b0;
    end
  endfunction

  function automatic void check_reset_outputs();
    logic [2:0] seen;
    if (power_on && core_reset_left > 8) begin
      return;
    end
    // Skip the cycles before the synchronized reset reaches the outputs
    if (core_reset_age <= 3) begin
      return;
    end
    seen = {work_tready, read_valid, egress_tvalid};
    if (injecting("reset_outputs")) begin
      seen[1] = 1'b1;
    end
    if (seen !== 3'b000) begin
      fail($sformatf("in core reset: work_tready %b, read_valid %b, egress_tvalid %b, expected all 0",
                     seen[2], seen[1], seen[0]));
    end
  endfunction

  // Unknown fields of a valid read request or egress beat
  function automatic void check_unknown();
    if (read_valid === 1'b1 && ($isunknown({read_addr, read_len, read_tag}) || injecting("unknown_read"))) begin
      fail("unknown read request fields while read_valid is high");
    end
    if (egress_tvalid === 1'b1 && ($isunknown({egress_tkeep, egress_tlast, egress_tuser, egress_tdata}) || injecting("unknown_egress"))) begin
      fail("unknown egress fields while egress_tvalid is high");
    end
  endfunction

  // Nothing may move in an idle window
  function automatic void check_quiet();
    logic [2:0] seen;
    if (!quiet_window) begin
      return;
    end
    seen = {read_valid, egress_tvalid, cpl_credit};
    if (injecting("quiet")) begin
      seen[0] = 1'b1;
    end
    if (seen !== 3'b000) begin
      fail($sformatf("activity in the idle window: read_valid %b egress_tvalid %b cpl_credit %b", seen[2], seen[1], seen[0]));
    end
  endfunction

  // Work port
  function automatic void sample_work();
    if (inject == "ready_stall" && work_presented && accepted_count > 2) begin
      work_stall_cycles++;
      return;
    end
    if (work_presented && work_tready !== 1'b1) begin
      work_stall_cycles++;
    end
    if (!work_presented || work_tready !== 1'b1) begin
      return;
    end
    work_presented = 1'b0;
    work_beat++;
    if (work_beat == work_current.beats.size()) begin
      accept(work_current);
      work_pause = work_current.pause_after;
      work_current = null;
    end
  endfunction

  function automatic void accept(WorkRequest request);
    int count;
    WorkRequest last;
    request.accepted_cycle = cycle;
    accepted_count++;
    if (request.malformed) begin
      counters.wr_malformed++;
      malformed_cycles.push_back(cycle);
      return;
    end
    board.add(request);
    tracker.add(request);
    count = board.waiting[request.global_queue].size();
    if (inject == "order" && count >= 2 && injecting("order")) begin
      last = board.waiting[request.global_queue][count-1];
      board.waiting[request.global_queue][count-1] = board.waiting[request.global_queue][count-2];
      board.waiting[request.global_queue][count-2] = last;
    end
    if (injecting("ghost")) begin
      void'(board.waiting[request.global_queue].pop_back());
    end
    if (request.gather_count > 0) begin
      if (injecting("forget_entry")) begin
        tracker.entries.delete(entry_key(request.entries[0].address));
      end
      if (injecting("read_address")) begin
        request.entries[0].address = request.entries[0].address + 48'd32;
      end
      if (injecting("past_end")) begin
        request.entries[0].issued = request.entries[0].length;
      end
      if (request.entries[0].length > 256 && injecting("read_split")) begin
        request.entries[0].first_row = request.entries[0].first_row + 1;
      end
    end
  endfunction

  // Read requests
  function automatic void sample_reads();
    HostRead read;
    GatherEntry entry;
    string problem;
    logic [63:0] address_seen;
    logic [11:0] length_seen;
    bit first_read;
    if (read_stalled) begin
      if (read_valid !== 1'b1 || read_addr !== stalled_addr || read_len !== stalled_len || read_tag !== stalled_tag) begin
        fail($sformatf("read request changed while stalled: valid %b addr %h len %0d tag %0d, was addr %h len %0d tag %0d",
                       read_valid, read_addr, read_len, read_tag, stalled_addr, stalled_len, stalled_tag));
      end
    end
    read_stalled = read_valid === 1'b1 && read_ready == 1'b0;
    stalled_addr = read_addr;
    stalled_len = read_len;
    stalled_tag = read_tag;
    if (read_stalled && injecting("read_stall")) begin
      stalled_len = stalled_len + 1;
    end
    if (read_valid !== 1'b1 || read_ready !== 1'b1) begin
      return;
    end
    address_seen = read_addr;
    length_seen = read_len;
    if (injecting("read_high")) begin
      address_seen[60] = 1'b1;
    end
    if (injecting("read_long")) begin
      length_seen = 12'd300;
    end
    if (cycle < core_reset_end + drain_window) begin
      fail($sformatf("read issued %0d cycles after core reset, within the drain window", cycle - core_reset_end));
    end
    if (tag_busy[read_tag]) begin
      fail($sformatf("read tag %0d issued again while in use (read at %h)", read_tag, read_addr));
    end
    if (tag_stale[read_tag]) begin
      stale_tags_reused++;
      tag_stale[read_tag] = 1'b0;
    end
    first_read = 1'b0;
    if (tracker.entries.exists(entry_key(address_seen[47:0]))) begin
      first_read = !tracker.entries[entry_key(address_seen[47:0])].owner.reads_started();
    end
    entry = tracker.claim(address_seen, int'(length_seen), problem);
    if (problem != "") begin
      fail(problem);
    end
    if (entry != null && first_read) begin
      check_staging_limit(entry.owner);
    end
    read = new();
    read.tag = int'(read_tag);
    read.address = read_addr[47:0];
    read.length = int'(length_seen) > MAX_READ_BYTES ? int'(read_len) : int'(length_seen);
    read.beats = read.length < 1 ? 1 : (read.length + 31) / 32;
    read.next_beat = 0;
    read.due = cycle + core_random.range(latency_low, latency_high);
    read.error = 1'b0;
    read.error_beat = 0;
    read.stale = 1'b0;
    read.withheld = 1'b0;
    read.kept_for_last = 1'b0;
    read.entry = entry;
    if (entry != null && entry.owner != error_cleared && error_percent > 0 && core_random.chance(error_percent)) begin
      read.error = 1'b1;
      read.error_beat = core_random.below(read.beats);

      // Clear the error only on the first failed read of a WR, and keep its later reads clean
      // A second failed read of the same WR would drop it anyway and hide the fault.
      if (!entry.owner.failed && injecting("error_ignored")) begin
        read.error = 1'b0;
        error_cleared = entry.owner;
        $display("faults: error cleared on the first failed read of %s", entry.owner.describe());
      end
      if (!entry.owner.failed) begin
        entry.owner.failed = 1'b1;
        counters.wr_dropped[entry.owner.slice]++;
      end
    end
    if (injecting("hang")) begin
      read.withheld = 1'b1;
    end
    if (entry != null) begin
      entry.owner.open_reads++;
    end
    tag_busy[read.tag] = 1'b1;
    due_reads[read.due].push_back(read);
    reads_in_flight++;
    reads_total++;
  endfunction

  // Read beats over any span of W cycles stay within READ_BURST_BEATS + W
  // read_surplus holds the largest (beats - cycles) over the spans that end this cycle, so the bound holds for
  // every span exactly when it never exceeds READ_BURST_BEATS. Only reads whose requests move count. A core reset
  // restarts the engine's pacing with the rest of its state, so the spans start again after it; no read moves in
  // the drain window that follows, which is far longer than any surplus takes to run out.
  function automatic void check_read_pace();
    int beats;
    int limit;
    beats = 0;
    if (read_valid === 1'b1 && read_ready === 1'b1) begin
      beats = read_len < 1 ? 1 : (int'(read_len) + 31) / 32;
    end
    read_surplus = (read_surplus > 0 ? read_surplus : 0) + beats - 1;
    if (read_surplus > read_surplus_peak) begin
      read_surplus_peak = read_surplus;
    end
    limit = READ_BURST_BEATS;
    if (inject == "read_pace" && read_surplus > 8 && injecting("read_pace")) begin
      limit = 8;
    end
    if (read_surplus > limit) begin
      fail($sformatf("read requests carried %0d beats more than the cycles of a span ending here, above %0d", read_surplus,
                     limit));
      read_surplus = 0;
    end
  endfunction

  // A queue that holds staging slots reserves a WR only within its limit
  // Slots of a WR whose reads are not all answered are surely still held, so their sum is a lower bound of the
  // queue's held count when the new WR was reserved. The bound is skipped while a limit change may be in flight.
  function automatic void check_staging_limit(WorkRequest request);
    int held;
    int limit;
    WorkRequest other;
    held = 0;
    foreach (board.waiting[request.global_queue][i]) begin
      other = board.waiting[request.global_queue][i];
      if (other != request && other.open_reads > 0) begin
        held += other.staging_slots();
      end
    end
    if (held == 0 || request.accepted_cycle <= limit_stable_from[request.slice][request.queue]) begin
      return;
    end
    limit = registers.limit(request.slice, request.queue);
    if (injecting("staging_limit")) begin
      limit = held;
    end
    if (held + request.staging_slots() > limit) begin
      fail($sformatf("%s reserved %0d staging slots while its queue held at least %0d, limit %0d",
                     request.describe(), request.staging_slots(), held, limit));
    end
  endfunction

  // Completion credits
  function automatic void sample_credits();
    if (cpl_credit === 1'b1 && !injecting("credit_lost")) begin
      host_credits++;
      if (credit_due.size() == 0) begin
        fail($sformatf("cpl_credit with no completion beat awaiting its credit (host holds %0d)", host_credits));
      end else begin
        void'(credit_due.pop_front());
      end
    end
    if (credit_due.size() > 0 && cycle - credit_due[0] > CREDIT_WINDOW) begin
      fail($sformatf("no cpl_credit within %0d cycles for the completion beat of cycle %0d", CREDIT_WINDOW, credit_due[0]));
      void'(credit_due.pop_front());
    end
  endfunction

  // Egress stream
  function automatic void sample_egress();
    logic valid_seen;
    valid_seen = egress_tvalid;
    if (egress_stalled) begin
      if (valid_seen !== 1'b1 || egress_tdata !== stalled_data || egress_tkeep !== stalled_keep
          || egress_tlast !== stalled_last || egress_tuser !== stalled_user) begin
        fail("egress beat changed or withdrawn while egress_tready was low");
      end
    end
    egress_stalled = valid_seen === 1'b1 && egress_tready == 1'b0;
    stalled_data = egress_tdata;
    stalled_keep = egress_tkeep;
    stalled_last = egress_tlast;
    stalled_user = egress_tuser;
    if (egress_stalled && injecting("egress_stall")) begin
      stalled_user = ~stalled_user;
    end

    // Track each slice's completion surplus over half a span
    // feed_excess holds the largest (2 * beats - cycles) over the spans that end this cycle.
    for (int s = 0; s < SLICES; s++) begin
      feed_excess[s] = (feed_excess[s] > 0 ? feed_excess[s] : 0) + (slice_beats[s] > sampled_slice_beats[s] ? 1 : -1);
      sampled_slice_beats[s] = slice_beats[s];
      if (feed_excess[s] >= 2 * GAP_SPAN_BEATS) begin
        feed_overrun_cycle[s] = cycle;
      end
    end
    if (in_packet && packet_beat > 0 && packet_request != null && feed_excess[packet_request.slice] > packet_feed_peak) begin
      packet_feed_peak = feed_excess[packet_request.slice];
    end

    // Count gaps inside a packet
    // A planted gap is counted without hiding the beat, so that the beat checks stay in step and only the gap check fails.
    if (in_packet && packet_beat > 0 && ready_streak >= GAP_READY_CYCLES) begin
      if (valid_seen !== 1'b1 || (inject == "gap" && injecting("gap"))) begin
        packet_gaps++;
      end
    end
    ready_streak = egress_tready ? ready_streak + 1 : 0;

    if (valid_seen === 1'b1 && !in_packet) begin
      start_packet();
    end
    if (valid_seen === 1'b1 && egress_tready == 1'b1) begin
      if (packet_beat == 0 && packet_request != null) begin
        packet_first_beat = cycle;
        packet_feed_peak = feed_excess[packet_request.slice];
        packet_gaps = 0;
      end
      check_beat();
    end
  endfunction

  function automatic void start_packet();
    string problem;
    in_packet = 1'b1;
    packet_beat = 0;
    packet_request = board.match(egress_tuser, problem);
    if (packet_request == null) begin
      fail(problem);
      return;
    end
    packet_request.first_valid_cycle = cycle;
    if (log_egress) begin
      egress_slice_log.push_back(packet_request.slice);
      egress_cycle_log.push_back(cycle);
      egress_queue_log.push_back(packet_request.global_queue);
      egress_depth_log.push_back(board.waiting[watched_queues[0]].size() < board.waiting[watched_queues[1]].size()
                                 ? board.waiting[watched_queues[0]].size() : board.waiting[watched_queues[1]].size());
    end
  endfunction

  function automatic void check_beat();
    int length;
    int beats;
    int position;
    logic [7:0] expected;
    logic keep_expected;
    logic [15:0] user_expected;
    egress_bytes += $countones(egress_tkeep);
    if (packet_request != null) begin
      length = packet_request.packet.size();
      beats = (length + 31) / 32;
      if (packet_beat == 0 && length > 32 && injecting("short")) begin
        repeat (32) void'(packet_request.packet.pop_back());
        length -= 32;
        beats -= 1;
      end
      if (packet_beat == 0 && injecting("length")) begin
        packet_request.packet.push_back(8'h00);
        packet_request.packet.push_back(8'h00);
        length += 2;
        beats = (length + 31) / 32 + (length % 32 == 2 ? 0 : 1);
      end
      user_expected = packet_request.user;
      if (packet_beat == 1 && injecting("user")) begin
        user_expected = ~user_expected;
      end
      if (egress_tuser !== user_expected) begin
        fail($sformatf("egress_tuser %h on beat %0d of %s, expected %h", egress_tuser, packet_beat,
                       packet_request.describe(), user_expected));
      end
      if (packet_beat >= beats) begin
        fail($sformatf("beat %0d past the end of %s", packet_beat, packet_request.describe()));
      end else begin
        if (egress_tlast !== (packet_beat == beats - 1)) begin
          fail($sformatf("egress_tlast %b on beat %0d of %0d of %s", egress_tlast, packet_beat, beats,
                         packet_request.describe()));
        end
        for (int k = 0; k < 32; k++) begin
          position = 32 * packet_beat + k;
          keep_expected = position < length;
          expected = keep_expected ? packet_request.packet[position] : 8'h00;
          if (k == 3 && keep_expected && injecting("data")) begin
            expected = ~expected;
          end
          if (k == 31 && keep_expected && packet_beat == beats - 1 && injecting("keep")) begin
            keep_expected = 1'b0;
            expected = 8'h00;
          end
          if (egress_tkeep[k] !== keep_expected) begin
            fail($sformatf("egress_tkeep lane %0d is %b on beat %0d of %s", k, egress_tkeep[k], packet_beat,
                           packet_request.describe()));
            break;
          end
          if (egress_tdata[8*k +: 8] !== expected) begin
            fail($sformatf("egress byte %0d (beat %0d lane %0d) of %s is %h, expected %h", position, packet_beat, k,
                           packet_request.describe(), egress_tdata[8*k +: 8], expected));
            break;
          end
        end
      end
    end
    packet_beat++;
    if (egress_tlast === 1'b1) begin
      finish_packet();
    end
  endfunction

  function automatic void finish_packet();
    GatherEntry entry;
    longint earliest_end;
    in_packet = 1'b0;
    packets_seen++;
    egress_last_cycles.push_back(cycle);
    if (packet_request == null) begin
      return;
    end

    // Allow a gap only after completions for the slice could have filled its write buffer
    earliest_end = packet_first_beat - GAP_SPAN_LAG;
    if (packet_gaps > 0 && feed_overrun_cycle[packet_request.slice] < earliest_end) begin
      fail({$sformatf("%0d gap cycles inside %s, cycles %0d to %0d, while egress_tready was high, ", packet_gaps,
                      packet_request.describe(), packet_first_beat, cycle),
            $sformatf("but in no span ending from cycle %0d on did completion beats for slice %0d reach half its cycles plus %0d ",
                      earliest_end, packet_request.slice, GAP_SPAN_BEATS),
            $sformatf("(largest surplus over half since the first beat: %0.1f beats)", real'(packet_feed_peak) / 2.0)});
    end
    foreach (packet_request.entries[i]) begin
      entry = packet_request.entries[i];
      if (i == 0 && injecting("coverage")) begin
        entry.length += 32;
      end
      if (entry.issued != entry.length) begin
        fail($sformatf("entry %0d of %s was read for %0d of its %0d bytes", i, packet_request.describe(),
                       entry.issued, entry.length));
      end
    end
    tracker.remove(packet_request);
    counters.packets_out++;
    counters.packets_sent[packet_request.slice]++;
    packet_request = null;
  endfunction

  // Drive the core ports
  function automatic void drive_core();
    bit reset_next;
    if (reset_when_busy && core_rst_n && reads_in_flight >= (inject == "reset_busy" ? 100000 : 20) && work_current != null
        && work_beat > 0 && in_packet) begin
      reset_when_busy = 1'b0;
      core_reset_left = 10;
    end
    reset_next = core_reset_left > 0;
    if (reset_next) begin
      core_reset_left--;
    end
    if (reset_next && core_rst_n) begin
      enter_core_reset();
    end
    if (!reset_next && !core_rst_n) begin
      leave_core_reset();
    end
    core_rst_n <= !reset_next;
    if (feeding && !reset_next) begin
      if (cycle >= feed_stop) begin
        feeding = 1'b0;
      end else if (work_queue.size() < 4) begin
        work_queue.push_back(feeder.workload(feed_slice));
      end
    end
    drive_work(reset_next);
    drive_read_ready(reset_next);
    drive_completions(reset_next);
    drive_egress_ready(reset_next);
  endfunction

  // Neighbours drop their streams and restart at a boundary
  function automatic void enter_core_reset();
    HostRead stale [$];
    HostRead waiting [$];
    $display("core reset at cycle %0d: %0d reads open, %0d packets awaited, %s", cycle, reads_in_flight,
             board.outstanding(), work_current != null ? $sformatf("WR at beat %0d", work_beat) : "no WR");
    feeding = 1'b0;
    work_queue.delete();
    work_current = null;
    work_presented = 1'b0;
    board.clear();
    tracker.clear();
    counters.reset();
    in_packet = 1'b0;
    packet_request = null;
    egress_stalled = 1'b0;
    read_stalled = 1'b0;
    ready_streak = 0;
    credit_due.delete();
    stray_beats.delete();
    foreach (due_reads[due]) begin
      waiting = due_reads[due];
      foreach (waiting[i]) begin
        stale.push_back(waiting[i]);
      end
    end
    due_reads.delete();
    foreach (ready_reads[i]) begin
      stale.push_back(ready_reads[i]);
    end
    ready_reads.delete();
    foreach (stale[i]) begin
      stale[i].stale = 1'b1;
      stale[i].withheld = i == 0 && stale[i].beats > 1 && injecting("stale_hold");
      ready_reads.push_back(stale[i]);
      tag_stale[stale[i].tag] = 1'b1;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_hold_until[t] = 0;
    end
    tags_to_free.delete();
  endfunction

  function automatic void leave_core_reset();
    core_reset_end = cycle + 1;
    read_surplus = 0;
    host_credits = CPL_INITIAL_CREDITS;
    power_on = 1'b0;
    while (after_reset_queue.size() > 0) begin
      work_queue.push_back(after_reset_queue.pop_front());
    end
  endfunction

  function automatic void drive_work(bit reset_next);
    if (reset_next) begin
      work_presented = 1'b0;
      work_current = null;
      work_tvalid <= reset_noise ? core_random.chance(50) : 1'b0;
      work_tdata <= core_random.wide();
      work_tlast <= core_random.chance(50);
      return;
    end
    if (work_rate > 0.0 && work_tokens < real'(MAX_PACKET_BYTES)) begin
      work_tokens += work_rate;
    end
    if (work_presented) begin
      return;
    end
    if (work_pause > 0) begin
      work_pause--;
      work_tvalid <= 1'b0;
      return;
    end
    if (work_current == null && work_queue.size() > 0 && rate_allows()) begin
      work_current = work_queue.pop_front();
      work_beat = 0;
      work_tokens -= real'(work_current.packet_length());
    end
    if (work_current != null && !core_random.chance(work_idle_percent)) begin
      work_presented = 1'b1;
      work_tvalid <= 1'b1;
      work_tdata <= work_current.beats[work_beat];
      work_tlast <= work_current.lasts[work_beat];
      work_tkeep <= core_random.wide()[31:0];
    end else begin
      work_tvalid <= 1'b0;
      work_tdata <= core_random.wide();
      work_tlast <= core_random.chance(50);
    end
  endfunction

  // Pace the source with a bucket of at most one large packet, so that it never catches up in a burst
  function automatic bit rate_allows();
    if (work_rate <= 0.0) begin
      return 1'b1;
    end
    return work_tokens >= 0.0;
  endfunction

  function automatic void drive_read_ready(bit reset_next);
    read_ready <= reset_next ? 1'b0 : core_random.chance(read_ready_percent);
  endfunction

  function automatic void drive_egress_ready(bit reset_next);
    if (reset_next) begin
      egress_tready <= reset_noise ? core_random.chance(50) : 1'b1;
    end else if (egress_hold) begin
      egress_tready <= 1'b0;
    end else begin
      egress_tready <= core_random.chance(egress_ready_percent);
    end
  endfunction

  // Completion beats, at most one a cycle and only against a credit
  function automatic void drive_completions(bit reset_next);
    HostRead read;
    HostRead waiting [$];
    StrayBeat stray;
    int index;
    int beat;
    logic [255:0] data;
    if (reset_next) begin
      cpl_valid <= reset_noise ? core_random.chance(50) : 1'b0;
      cpl_tag <= TAG_BITS'(core_random.below(TAGS));
      cpl_beat <= 3'(core_random.below(8));
      cpl_error <= 1'b0;
      cpl_data <= core_random.wide();
      return;
    end
    if (due_reads.exists(cycle)) begin
      waiting = due_reads[cycle];
      foreach (waiting[i]) begin
        ready_reads.push_back(waiting[i]);
      end
      due_reads.delete(cycle);
    end

    // Send a stray beat first
    if (stray_beats.size() > 0 && host_credits > 0) begin
      stray = stray_beats.pop_front();
      if (stray.target == null && tag_busy[stray.tag]) begin
        stray.tag = free_tag(core_random);
      end
      if (stray.tag >= 0 && (stray.target == null || stray.target.next_beat < stray.target.beats)) begin
        send_beat(stray.tag, stray.beat, 1'b0, core_random.wide());
        counters.cpl_dropped++;
        stray_beats_sent++;
        return;
      end
    end

    if (host_credits <= 0 || ready_reads.size() == 0 || !core_random.chance(completion_percent)) begin
      quiet_completions();
      return;
    end
    index = core_random.below(ready_reads.size());
    if (ready_reads[index].kept_for_last && ready_reads.size() > 1) begin
      index = (index + 1) % ready_reads.size();
    end
    read = ready_reads[index];
    if (read.withheld && read.next_beat == read.beats - 1) begin
      quiet_completions();
      return;
    end
    beat = read.next_beat;
    data = core_random.wide();
    for (int k = 0; k < 32; k++) begin
      if (32 * beat + k < read.length) begin
        data[8*k +: 8] = host_byte(read.address + 48'(32 * beat + k));
      end
    end
    if (!read.stale && injecting("cpl_data")) begin
      data[0] = ~data[0];
    end
    if (read.error && beat == read.error_beat) begin
      data = core_random.wide();
    end
    if (beat > 0 && read.beats > 2 && inject == "beat_order" && injecting("beat_order")) begin
      beat = beat + 1;
    end
    check_beat_order(read, beat);
    if (!read.stale && read.entry != null) begin
      slice_beats[read.entry.owner.slice]++;
    end
    send_beat(read.tag, beat, read.error && beat == read.error_beat, data);
    if (read.stale) begin
      counters.cpl_dropped++;
      stale_beats_sent++;
    end
    read.next_beat++;
    if (read.next_beat == read.beats) begin
      ready_reads.delete(index);
      reads_in_flight--;
      if (!read.stale && read.entry != null) begin
        read.entry.owner.open_reads--;
      end
      if (!read.stale) begin
        if (injecting("tag_hold")) begin
          tag_hold_until[read.tag] = cycle + 3000;
        end
        if (tag_hold_until[read.tag] <= cycle) begin
          tags_to_free.push_back(read.tag);
        end
      end
    end
  endfunction

  // Beats of one read leave in ascending order, each once
  function automatic void check_beat_order(HostRead read, int beat);
    int previous;
    previous = last_beat_of_tag[read.tag];
    if (read.next_beat == 0) begin
      previous = -1;
    end
    if (beat != previous + 1 || beat >= read.beats) begin
      fail($sformatf("host sent beat %0d of the read with tag %0d after beat %0d (%0d beats)", beat, read.tag,
                     previous, read.beats));
    end
    last_beat_of_tag[read.tag] = beat;
  endfunction

  function automatic void send_beat(int tag, int beat, bit error, logic [255:0] data);
    cpl_valid <= 1'b1;
    cpl_tag <= TAG_BITS'(tag);
    cpl_beat <= 3'(beat);
    cpl_error <= error;
    cpl_data <= data;
    host_credits--;
    beats_sent++;
    credit_due.push_back(cycle + 1);
    if (injecting("credit_extra")) begin
      void'(credit_due.pop_back());
    end
  endfunction

  function automatic void quiet_completions();
    cpl_valid <= 1'b0;
    cpl_tag <= TAG_BITS'(core_random.below(TAGS));
    cpl_beat <= 3'(core_random.below(8));
    cpl_error <= core_random.chance(50);
    cpl_data <= core_random.wide();
  endfunction

  function automatic int free_tag(Random source);
    int start;
    start = source.below(TAGS);
    for (int i = 0; i < TAGS; i++) begin
      if (!tag_busy[(start + i) % TAGS]) begin
        return (start + i) % TAGS;
      end
    end
    return -1;
  endfunction

  // Sample the ring output
  function automatic void sample_ring();
    if (!ring_rst_n) begin
      ring_previous_valid = 1'b0;
      return;
    end
    if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        || (ring_out_valid === 1'b1 && injecting("unknown_ring"))) begin
      fail("unknown ring output");
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_expected == 0 || injecting("ring_extra")) begin
        fail($sformatf("ring word %h out with no frame in the ring", ring_out_data));
      end else begin
        if (ring_words.size() > 0 && !ring_previous_valid) begin
          fail("ring frame words out in cycles that are not consecutive");
        end
        if (ring_words.size() == 1 && injecting("ring_gap")) begin
          ring_previous_valid = 1'b0;
          return;
        end
        ring_words.push_back(ring_out_data);
        if (ring_words.size() == RING_WORDS) begin
          ring_frame_end = ring_cycle;
          ring_frame_core_end = cycle;
          foreach (ring_words[i]) begin
            ring_frames.push_back(ring_words[i]);
          end
          ring_words.delete();
          ring_expected--;
        end
      end
    end
    ring_previous_valid = ring_out_valid === 1'b1;
  endfunction

  // Drive the ring input
  function automatic void drive_ring();
    bit reset_next;
    reset_next = ring_reset_left > 0;
    if (reset_next) begin
      ring_reset_left--;
    end
    if (reset_next && ring_rst_n) begin
      ring_words.delete();
      ring_tx.delete();
      ring_expected = 0;
      ring_epoch++;
      registers.reset();
      settle_limits();
    end
    ring_rst_n <= !reset_next;
    if (!reset_next && ring_tx.size() > 0) begin
      if (ring_tx.size() == RING_WORDS) begin
        ring_frame_start = ring_cycle + 1;
        ring_frame_core_start = cycle;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(ring_random.next());
    end
  endfunction

  // Skip the staging limit check for WRs accepted before a limit change has surely landed
  function automatic void settle_limits();
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        limit_stable_from[s][q] = cycle + 400;
      end
    end
  endfunction

  // Waits
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(longint count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Test the WR handle in its own branch, because the simulator drops a handle comparison from a wider OR
  function automatic bit work_pending();
    if (work_current != null) begin
      return 1'b1;
    end
    return work_queue.size() > 0;
  endfunction

  function automatic bit engine_busy();
    if (work_pending()) begin
      return 1'b1;
    end
    return board.outstanding() > 0 || reads_in_flight > 0 || in_packet || stray_beats.size() > 0 || feeding;
  endfunction

  task automatic wait_until_sent(longint limit);
    longint start;
    start = cycle;
    while (work_pending() && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (work_pending()) begin
      fail($sformatf("work port stalled: %0d WRs not accepted after %0d cycles", work_queue.size() + 1, limit));
    end
  endtask

  // Wait until every accepted WR has left and every read is answered
  task automatic serve_drain(longint limit);
    longint start;
    start = cycle;
    if (injecting("reads_open")) begin
      reads_in_flight++;
    end
    while (engine_busy() && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (work_pending() || board.outstanding() > 0 || in_packet || feeding) begin
      fail($sformatf("engine did not drain in %0d cycles: %0d packets awaited (%s), %0d WRs unsent, %0d reads open",
                     limit, board.outstanding(), board.list_outstanding(4), work_queue.size(), reads_in_flight));
    end else if (reads_in_flight > 0) begin
      fail($sformatf("%0d reads still open after every packet left", reads_in_flight));
    end
    if (inject == "reads_open" && reads_in_flight > 0) begin
      reads_in_flight--;
    end
    wait_cycles(CREDIT_WINDOW + 4);
    if (host_credits != CPL_INITIAL_CREDITS) begin
      fail($sformatf("host holds %0d completion credits when idle, expected %0d", host_credits, CPL_INITIAL_CREDITS));
    end
  endtask

  longint drain_limit = 0;
  bit drain_pending = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (drain_pending) begin
        serve_drain(drain_limit);
        drain_pending = 1'b0;
      end
    end
  end

  task automatic wait_drained(longint limit);
    drain_limit = limit;
    drain_pending = 1'b1;
    while (drain_pending) begin
      @(posedge core_clk);
    end
  endtask

  // Send one frame around the ring and collect it
  task automatic ring_frame(logic [15:0] word0, logic [15:0] word1, output logic [15:0] out0, output logic [15:0] out1,
                            output logic [15:0] out2, output bit lost);
    longint start;
    int epoch;
    while (ring_busy || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
    epoch = ring_epoch;
    ring_frames.delete();
    ring_expected = 1;
    ring_tx.push_back(word0);
    ring_tx.push_back(word1);
    ring_tx.push_back(16'h0000);
    start = ring_cycle;
    if (injecting("ring_timeout")) begin
      start -= RING_TIMEOUT;
    end
    while (ring_frames.size() < RING_WORDS && ring_cycle - start < RING_TIMEOUT && ring_epoch == epoch) begin
      @(posedge ring_clk);
    end
    lost = ring_frames.size() < RING_WORDS;
    out0 = 0;
    out1 = 0;
    out2 = 0;
    if (lost) begin
      if (ring_epoch == epoch) begin
        fail($sformatf("ring frame %h %h not out after %0d ring cycles", word0, word1, RING_TIMEOUT));
      end
      ring_tx.delete();
      ring_expected = 0;
    end else begin
      out0 = ring_frames[0];
      out1 = ring_frames[1];
      out2 = ring_frames[2];
      if (ring_frame_end - ring_frame_start > ring_longest) begin
        ring_longest = ring_frame_end - ring_frame_start;
      end
    end
    ring_busy = 1'b0;
  endtask

  // Check a returned frame of an access to a node
  function automatic void check_access(bit write, int node, int address, logic [15:0] data, logic [15:0] out0,
                                       logic [15:0] out1, logic [15:0] out2);
    logic [15:0] expected0;
    logic expected_status;
    expected0 = {write, 3'd7, 12'(address)};
    if (injecting("ring")) begin
      expected0[11:0] = ~expected0[11:0];
    end
    if (out0 !== expected0) begin
      fail($sformatf("ring frame word 0 out %h, expected %h", out0, expected0));
    end
    if (write && out1 !== data) begin
      fail($sformatf("ring write to node %0d address %h: word 1 out %h, expected the data %h", node, address, out1, data));
    end
    if (ring_frame_end - ring_frame_start > RING_ACCESS_LIMIT || injecting("ring_time")) begin
      fail($sformatf("ring access to node %0d address %h took %0d ring cycles", node, address,
                     ring_frame_end - ring_frame_start));
    end
    expected_status = !registers.exists(node, address);
    if (injecting("ring_status")) begin
      expected_status = !expected_status;
    end
    if (out2[0] !== expected_status) begin
      fail($sformatf("ring status %h for node %0d address %h, expected bit 0 to be %b", out2, node, address,
                     expected_status));
    end
  endfunction

  function automatic logic [15:0] register_expected(int node, int address);
    if (registers.is_config(node, address)) begin
      return registers.config_value(node, address);
    end
    if (registers.is_counter(node, address)) begin
      return counters.value(node, address);
    end
    if (node == 0) begin
      return address == 'h000 ? VERSION : 16'(QUEUES_PER_SLICE);
    end
    return 16'(STAGING_SLOTS) << 8;
  endfunction

  // Serve one ring call: a raw frame, an access, or an access checked against the model
  task automatic serve_ring_call();
    logic [15:0] out0;
    logic [15:0] out1;
    logic [15:0] out2;
    logic [15:0] expected;
    bit lost;
    if (ring_call_kind == RING_RAW) begin
      ring_frame(ring_call_word0, ring_call_data, out0, out1, out2, lost);
    end else begin
      ring_frame({ring_call_write, 3'(ring_call_node), 12'(ring_call_address)},
                 ring_call_write ? ring_call_data : 16'(agent_random.next()), out0, out1, out2, lost);
    end
    ring_result = '{out0, out1, out2};
    if (lost || ring_call_kind == RING_RAW) begin
      return;
    end
    check_access(ring_call_write, ring_call_node, ring_call_address, ring_call_data, out0, out1, out2);
    if (ring_call_write) begin
      if (ring_call_node > 0 && ring_call_address >= 'h040 && ring_call_address < 'h040 + QUEUES_PER_SLICE) begin
        limit_stable_from[ring_call_node-1][ring_call_address-'h040] = cycle;
      end
      registers.write(ring_call_node, ring_call_address, ring_call_data);
      if (registers.is_counter(ring_call_node, ring_call_address)) begin
        counters.set(ring_call_node, ring_call_address, 0);
      end
    end
    if (ring_call_kind == RING_CHECK) begin
      expected = register_expected(ring_call_node, ring_call_address);
      if (registers.is_counter(ring_call_node, ring_call_address) && injecting("counter")) begin
        expected = expected + 1;
      end
      if (!registers.is_counter(ring_call_node, ring_call_address) && injecting("register")) begin
        expected = expected ^ 16'h0001;
      end
      if (out1 !== expected) begin
        fail($sformatf("register of node %0d at %h reads %h, expected %h", ring_call_node, ring_call_address, out1,
                       expected));
      end
    end
  endtask

  // Ring agent, so that the frame code exists once
  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_call_pending) begin
        serve_ring_call();
        ring_call_pending = 1'b0;
      end
    end
  end

  task automatic ring_call(int kind, bit write, int node, int address, logic [15:0] data, logic [15:0] word0);
    while (ring_call_pending) begin
      @(posedge core_clk);
    end
    ring_call_kind = kind;
    ring_call_write = write;
    ring_call_node = node;
    ring_call_address = address;
    ring_call_data = data;
    ring_call_word0 = word0;
    ring_call_pending = 1'b1;
    while (ring_call_pending) begin
      @(posedge core_clk);
    end
  endtask

  task automatic ring_write(int node, int address, logic [15:0] data);
    ring_call(RING_ACCESS, 1'b1, node, address, data, 16'h0);
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] value);
    ring_call(RING_ACCESS, 1'b0, node, address, 16'h0, 16'h0);
    value = ring_result[1];
  endtask

  task automatic ring_check(int node, int address);
    ring_call(RING_CHECK, 1'b0, node, address, 16'h0, 16'h0);
  endtask

  task automatic ring_raw(logic [15:0] word0, logic [15:0] word1);
    ring_call(RING_RAW, 1'b0, 0, 0, word1, word0);
  endtask

  task automatic check_counters();
    ring_check(0, 'h010);
    ring_check(0, 'h011);
    ring_check(0, 'h012);
    for (int s = 0; s < SLICES; s++) begin
      ring_check(s + 1, 'h080);
      ring_check(s + 1, 'h081);
    end
  endtask

  // Drain, then compare counters and the idle status of every slice
  task automatic end_checks();
    wait_drained(30000);
    wait_cycles(64);
    check_counters();
    for (int s = 0; s < SLICES; s++) begin
      ring_check(s + 1, 'h082);
    end
    $display("end checks: %0d packets, %0d bytes, longest ring access %0d ring cycles, %0d work stall cycles",
             packets_seen, egress_bytes, ring_longest, work_stall_cycles);
    $display("end checks: read beats ran at most %0d ahead of the cycles of a span, limit %0d", read_surplus_peak,
             READ_BURST_BEATS);
  endtask

  // Build work requests
  function automatic WorkRequest inline_request(int global_queue, int inline_length);
    return generator.inline_only(global_queue, inline_length);
  endfunction

  function automatic WorkRequest gather_request(int global_queue, int inline_length, int gather_count, int lengths [4]);
    return generator.gathered(global_queue, inline_length, gather_count, lengths);
  endfunction

  function automatic WorkRequest workload_request(int slice);
    return generator.workload(slice);
  endfunction

  function automatic void send(WorkRequest request);
    work_queue.push_back(request);
  endfunction

  function automatic void feed(longint cycles, int slice);
    feed_stop = cycle + cycles;
    feed_slice = slice;
    feeding = 1'b1;
  endfunction

  `include "tde_tests.svh"

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("max_errors=%d", max_errors));
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    core_random = new(longint'(seed) * 7 + 1);
    ring_random = new(longint'(seed) * 7 + 2);
    agent_random = new(longint'(seed) * 7 + 3);
    feed_random = new(longint'(seed) * 7 + 4);
    Generator::restart();
    generator = new(random);
    feeder = new(feed_random);
    generator.drop_next_tlast = inject == "tlast_missing";
    board = new();
    tracker = new();
    registers = new();
    counters = new();
    for (int s = 0; s < SLICES; s++) begin
      slice_beats[s] = 0;
      sampled_slice_beats[s] = 0;
      feed_excess[s] = 0;
      feed_overrun_cycle[s] = -1;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_stale[t] = 1'b0;
      tag_hold_until[t] = 0;
      last_beat_of_tag[t] = -1;
    end
    if (inject == "drain_window") begin
      drain_window = 2 * CPL_DRAIN_CYCLES;
    end
    $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    // Leave both resets
    while (core_reset_left > 0 || ring_reset_left > 0 || !core_rst_n || !ring_rst_n) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
    run_test();
    finish_run();
  end

endmodule
