// Tests of the transmit data engine

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "latency": test_latency();
    "idle": test_idle();
    "one_slice": test_one_slice();
    "slow_host": test_slow_host();
    "reset_core": test_reset_core();
    "reset_ring": test_reset_ring();
    "faults": test_faults();
    "config": test_config();
    "staging": test_staging();
    "merge": test_merge();
    "backpressure": test_backpressure();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// Egress rate over a window of the running traffic
task automatic measure_rate(longint warmup, longint window, output real rate, output real from_ns, output real to_ns);
  longint bytes;
  wait_cycles(warmup);
  bytes = egress_bytes;
  from_ns = $realtime;
  wait_cycles(window);
  to_ns = $realtime;
  rate = real'(egress_bytes - bytes) / real'(window);
endtask

// Sustained workload at full rate
task automatic test_workload();
  int lengths [4];
  int count;
  real rate;
  real from_ns;
  real to_ns;
  real floor;
  longint window;
  watchdog_cycles = 60000;
  window = 12000;
  void'($value$plusargs("window=%d", window));

  // Queue a burst of two-beat gathered WRs to one slice
  $display("workload: 16 two-beat gathered WRs to slice 1, then all 128 queues");
  for (int i = 0; i < 16; i++) begin
    count = random.range(1, 4);
    generator.split(32 * random.range(16, 64), count, lengths);
    send(gather_request(QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 0, count, lengths));
  end
  wait_until_sent(5000);
  $display("workload: burst accepted with %0d stall cycles on the work port", work_stall_cycles);

  // Run the mix and measure after the drain window and the host latency
  feed(CPL_DRAIN_CYCLES + 2500 + window, -1);
  measure_rate(CPL_DRAIN_CYCLES + 2500, window, rate, from_ns, to_ns);
  $display("FIGURE egress_bytes_per_cycle %0.3f", rate);
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", to_ns);
  floor = 31.68;
  if (injecting("throughput")) begin
    floor = 40.0;
  end
  if (rate < floor) begin
    fail($sformatf("egress rate %0.3f bytes a cycle, below %0.2f", rate, floor));
  end
  end_checks();
endtask

// Inline-only latency into an idle engine and a stopped slice
// Every length from 1 to 256 bytes goes once into a running slice and once into a stopped one, the
// slice turning with the length. A gap of 100 cycles is well past GATE_HOLD_CYCLES, so the clock stops.
task automatic test_latency();
  int worst;
  int limit;
  int latency;
  int gap;
  int measured;
  int slice;
  longint start;
  string listing;
  WorkRequest request;
  watchdog_cycles = 80000;
  worst = 0;
  measured = 0;
  limit = 16;
  if (injecting("latency")) begin
    limit = 8;
  end
  for (int round = 0; round < 2; round++) begin
    gap = round == 0 ? 4 : 100;
    listing = "";
    for (int length = 1; length <= MAX_INLINE_BYTES; length++) begin
      slice = length % SLICES;
      wait_cycles(gap);
      request = inline_request(slice * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), length);
      send(request);

      // Wait for the first egress beat, then for the drain
      start = cycle;
      while (request.first_valid_cycle < 0 && cycle - start < 1000) begin
        @(posedge core_clk);
      end
      if (length == 77 && injecting("unmeasured")) begin
        request.first_valid_cycle = -1;
      end
      wait_drained(2000);

      // Measure from acceptance to the first valid beat
      if (request.accepted_cycle < 0 || request.first_valid_cycle < 0) begin
        fail($sformatf("no latency measured for the inline WR of %0d bytes to slice %0d: accepted at %0d, first egress_tvalid at %0d",
                       length, slice, request.accepted_cycle, request.first_valid_cycle));
        listing = {listing, " -"};
      end else begin
        latency = int'(request.first_valid_cycle - request.accepted_cycle);
        measured++;
        listing = {listing, $sformatf(" %0d", latency)};
        if (latency > worst) begin
          worst = latency;
        end
        if (latency < 1 || latency > limit) begin
          fail($sformatf("inline WR of %0d bytes to slice %0d after %0d idle cycles: first egress_tvalid %0d cycles after acceptance",
                         length, slice, gap, latency));
        end
      end
      if (length % 32 == 0) begin
        $display("latency: %s, %0d to %0d bytes:%s", round == 0 ? "clock running" : "clock stopped", length - 31,
                 length, listing);
        listing = "";
      end
    end
  end
  if (measured != 2 * MAX_INLINE_BYTES) begin
    fail($sformatf("latency measured for %0d of %0d inline WRs", measured, 2 * MAX_INLINE_BYTES));
  end
  $display("FIGURE inline_latency_cycles %0d", worst);
  test_full_rate();
  end_checks();
endtask

// Work port at full rate while every slice has room
// Each round holds one gathered WR and twelve short inline WRs spread over the slices, far below
// any slice's WR slots, inline rows or intake space, so work_tready must stay high throughout.
// The source idles for one cycle after the gathered WR, because the engine holds work_tready low
// for a cycle when inline beats follow a gather beat at once while its entries are checked.
task automatic test_full_rate();
  int lengths [4];
  longint stalls;
  int slice;
  WorkRequest gathered;
  latency_low = 20;
  latency_high = 50;
  if (cycle < core_reset_end + CPL_DRAIN_CYCLES) begin
    wait_cycles(core_reset_end + CPL_DRAIN_CYCLES - cycle);
  end
  for (int round = 0; round < 8; round++) begin
    lengths = '{32 * random.range(1, 4), 0, 0, 0};
    stalls = work_stall_cycles;
    gathered = gather_request((round % SLICES) * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 0, 1, lengths);
    gathered.pause_after = 1;
    send(gathered);
    for (int i = 0; i < 12; i++) begin
      slice = (round + 1 + i) % SLICES;
      send(inline_request(slice * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), random.range(1, 64)));
    end
    wait_until_sent(2000);
    stalls = work_stall_cycles - stalls;
    if (injecting("full_rate")) begin
      stalls++;
    end
    if (stalls != 0) begin
      fail($sformatf("work_tready low for %0d cycles of a 13-WR burst into slices with room (round %0d)", stalls, round));
    end
    wait_drained(3000);
  end
  $display("latency: 8 bursts of 13 WRs accepted at full rate");
endtask

// Clocks running, no work and a quiet ring
task automatic test_idle();
  real from_ns;
  watchdog_cycles = 100000;
  for (int i = 0; i < 8; i++) begin
    send(inline_request(random.below(QUEUES), 32 * random.range(1, 8)));
  end
  wait_drained(2000);
  check_counters();
  wait_cycles(200);
  $display("idle: power window starts");
  from_ns = $realtime;
  quiet_window = 1'b1;
  wait_cycles(5000);
  quiet_window = 1'b0;
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", $realtime);
  wake_by_ring();
  sweep_registers();
  end_checks();
endtask

// Read each slice's STATUS while every slice clock is stopped, so that only the access can wake the slice
// The access is checked against the 64 ring cycles of the interface like any other, and the slices
// are left idle well past GATE_HOLD_CYCLES between accesses.
task automatic wake_by_ring();
  longint longest;
  longest = 0;
  for (int s = 0; s < SLICES; s++) begin
    wait_cycles(4 * GATE_HOLD_CYCLES);
    ring_check(s + 1, 'h082);
    if (ring_frame_end - ring_frame_start > longest) begin
      longest = ring_frame_end - ring_frame_start;
    end
  end
  $display("idle: a ring access woke each stopped slice, the longest in %0d ring cycles", longest);
endtask

// Write every configuration register of every slice, then read all back
// Values differ between queues, so that a write landing on another queue's register shows.
task automatic sweep_registers();
  logic [15:0] noise;
  for (int s = 0; s < SLICES; s++) begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      noise = 16'(random.next());
      ring_write(s + 1, q, {noise[15:8], 8'(65 + q)});
      ring_write(s + 1, 'h040 + q, {noise[7:0], 1'b0, 7'(18 + q)});
    end
  end
  if (injecting("sweep")) begin
    registers.quantum[1][5] = registers.quantum[1][5] ^ 8'h01;
  end
  for (int s = 0; s < SLICES; s++) begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      ring_check(s + 1, q);
      ring_check(s + 1, 'h040 + q);
    end
  end
  $display("idle: %0d configuration registers written and read back", 2 * QUEUES);
endtask

// One slice at a quarter of line rate, three idle
task automatic test_one_slice();
  real rate;
  real from_ns;
  real to_ns;
  real low;
  watchdog_cycles = 40000;
  wait_cycles(core_reset_end + CPL_DRAIN_CYCLES - cycle);
  work_rate = 8.0;
  work_tokens = 0.0;
  feed(2000 + 10000, 0);
  measure_rate(2000, 10000, rate, from_ns, to_ns);
  $display("FIGURE one_slice_bytes_per_cycle %0.3f", rate);
  $display("FIGURE power_from_ns %0.1f", from_ns);
  $display("FIGURE power_to_ns %0.1f", to_ns);
  low = injecting("band") ? 8.5 : 7.0;
  if (rate < low || rate > 9.0) begin
    fail($sformatf("slice 0 sent %0.3f bytes a cycle against 8 offered", rate));
  end
  work_rate = 0.0;
  end_checks();
endtask

// Host latency of 2,000 cycles
task automatic test_slow_host();
  real rate;
  real from_ns;
  real to_ns;
  real expected;
  watchdog_cycles = 60000;
  latency_low = 2000;
  latency_high = 2000;
  feed(CPL_DRAIN_CYCLES + 5000 + 10000, -1);
  measure_rate(CPL_DRAIN_CYCLES + 5000, 10000, rate, from_ns, to_ns);
  $display("FIGURE slow_host_bytes_per_cycle %0.3f", rate);
  expected = 31.68 * 1000.0 / 2000.0;
  if (injecting("band")) begin
    expected = 2.0 * rate;
  end
  if (rate < expected) begin
    fail($sformatf("egress rate %0.3f bytes a cycle at 2,000 cycles host latency, below the floor of %0.2f", rate, expected));
  end
  end_checks();
endtask

// Core reset alone in mid-traffic
task automatic test_reset_core();
  WorkRequest gathered;
  WorkRequest first_inline;
  int lengths [4];
  longint start;
  watchdog_cycles = 60000;
  latency_low = 300;
  latency_high = 600;

  // Set configuration that the reset must keep
  ring_write(2, 'h003, 16'h0005);
  ring_write(3, 'h047, 16'h0009);
  ring_write(0, 'h007, 16'h0006);

  // Run traffic until reads are open, a WR is half sent and a packet is half out
  feed(30000, -1);
  wait_cycles(CPL_DRAIN_CYCLES + 1500);
  lengths = '{300, 200, 0, 0};
  gathered = gather_request(random.below(QUEUES), 16, 2, lengths);
  first_inline = inline_request(random.below(QUEUES), 64);
  after_reset_queue.push_back(gathered);
  after_reset_queue.push_back(first_inline);
  reset_noise = 1'b1;
  reset_when_busy = 1'b1;
  start = cycle;
  while (reset_when_busy && cycle - start < 5000) begin
    @(posedge core_clk);
  end
  if (reset_when_busy) begin
    fail("traffic never had reads open, a WR half sent and a packet half out at once");
    reset_when_busy = 1'b0;
    return;
  end
  while (!core_rst_n || core_reset_left > 0) begin
    @(posedge core_clk);
  end
  reset_noise = 1'b0;
  $display("reset_core: out of reset at cycle %0d, %0d stale reads to answer", core_reset_end, ready_reads.size());

  // The inline WR flows at once, the gathered one after the drain window
  while (first_inline.first_valid_cycle < 0 && cycle - core_reset_end < 300) begin
    @(posedge core_clk);
  end
  if (first_inline.first_valid_cycle < 0 || injecting("after_reset")) begin
    fail("inline WR sent after the core reset did not leave within 300 cycles");
  end
  wait_cycles(core_reset_end + CPL_DRAIN_CYCLES + 200 - cycle);
  if (ready_reads.size() > 0) begin
    fail($sformatf("%0d stale reads not answered within the drain window", ready_reads.size()));
  end
  $display("reset_core: %0d stale beats sent after the reset, %0d tags of them reused since", stale_beats_sent,
           stale_tags_reused);
  ring_check(0, 'h011);
  ring_check(2, 'h003);
  ring_check(3, 'h047);
  ring_check(0, 'h007);
  wait_drained(4000);

  reset_emptied_queues();

  // Carry on with traffic
  feed(4000, -1);
  end_checks();
  $display("reset_core: %0d post-reset reads used tags of stale reads", stale_tags_reused);
endtask

// A core reset while every queue holds a staging slot
// With STAGING_LIMIT 1 a queue reserves only while it holds no slot. Every queue holds one when the reset comes,
// because the completions of its one-slot WR are held back, and every queue must take a new one-slot WR after
// the drain window. The limits stay at 1 for the rest of the run.
task automatic reset_emptied_queues();
  int lengths [4];
  longint start;
  for (int s = 0; s < SLICES; s++) begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      if (registers.limit(s, q) != 1) begin
        ring_write(s + 1, 'h040 + q, 16'h0001);
      end
    end
  end

  // Hold a slot on every queue
  completion_percent = 0;
  for (int q = 0; q < QUEUES; q++) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = random.range(1, MAX_READ_BYTES);
    send(gather_request(q, 0, 1, lengths));
  end
  wait_until_sent(2000);
  start = cycle;
  while (reads_in_flight < QUEUES && cycle - start < 2000) begin
    @(posedge core_clk);
  end
  if (reads_in_flight < QUEUES) begin
    fail($sformatf("only %0d of %0d one-slot WRs issued their read before the reset", reads_in_flight, QUEUES));
  end

  // Reset the core, then give every queue a new WR
  core_reset_left = 10;
  while (core_reset_left > 0 || !core_rst_n) begin
    @(posedge core_clk);
  end
  completion_percent = 100;
  wait_cycles(core_reset_end + CPL_DRAIN_CYCLES - cycle);
  for (int q = 0; q < QUEUES; q++) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = random.range(1, MAX_READ_BYTES);
    send(gather_request(q, 0, 1, lengths));
  end
  wait_drained(20000);
  $display("reset_core: every queue took a one-slot WR with STAGING_LIMIT 1 after a reset in which it held a slot");
endtask

// Ring reset alone in mid-access
task automatic test_reset_ring();
  int node;
  int address;
  logic [15:0] data;
  logic [15:0] out0;
  logic [15:0] out1;
  logic [15:0] out2;
  longint start;
  int epoch;
  watchdog_cycles = 80000;
  latency_low = 100;
  latency_high = 300;
  feed(70000, -1);
  ring_write(1, 'h001, 16'h0009);
  ring_write(2, 'h042, 16'h0003);
  ring_write(0, 'h006, 16'h0007);

  for (int offset = 0; offset < 20; offset++) begin
    node = offset % 5;
    address = node == 0 ? 'h004 + offset % 4 : (offset % 2 == 1 ? offset : 'h040 + offset);
    data = node == 0 ? 16'h000B : 16'h0023;

    // Start a write and reset the ring while it is in flight
    while (ring_busy || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
    ring_frames.delete();
    ring_expected = 1;
    settle_limits();
    ring_tx.push_back({1'b1, 3'(node), 12'(address)});
    ring_tx.push_back(data);
    ring_tx.push_back(16'h0000);
    wait_ring_cycles(offset + 1);
    ring_reset_left = 8 + offset % 3;
    while (ring_rst_n) begin
      @(posedge ring_clk);
    end

    // Read the register back in the first ring cycle after the reset
    epoch = ring_epoch;
    ring_frames.delete();
    ring_expected = 1;
    ring_tx.push_back({1'b0, 3'(node), 12'(address)});
    ring_tx.push_back(16'(random.next()));
    ring_tx.push_back(16'h0000);
    start = ring_cycle;
    if (injecting("ring_deaf")) begin
      start -= RING_TIMEOUT;
    end
    while (ring_frames.size() < RING_WORDS && ring_cycle - start < RING_TIMEOUT) begin
      @(posedge ring_clk);
    end
    if (ring_frames.size() < RING_WORDS) begin
      fail($sformatf("read sent in the first ring cycle after a ring reset did not come out (node %0d address %h)",
                     node, address));
      ring_tx.delete();
      ring_expected = 0;
    end else begin
      out0 = ring_frames[0];
      out1 = ring_frames[1];
      out2 = ring_frames[2];
      check_access(1'b0, node, address, 16'h0, out0, out1, out2);
      if (out1 !== register_expected(node, address) || (offset == 7 && injecting("register"))) begin
        fail($sformatf("node %0d register %h reads %h after a ring reset %0d ring cycles into a write of %h, expected %h",
                       node, address, out1, offset, data, register_expected(node, address)));
      end
    end
    ring_busy = 1'b0;
  end
  $display("reset_ring: 20 ring resets done, checking defaults");

  // Every configuration register is back at its default
  for (int s = 0; s < SLICES; s++) begin
    ring_check(0, 'h004 + s);
  end
  ring_check(1, 'h001);
  ring_check(2, 'h042);
  for (int i = 0; i < 6; i++) begin
    ring_check(1 + random.below(SLICES), random.below(2) * 'h040 + random.below(QUEUES_PER_SLICE));
  end
  feeding = 1'b0;
  end_checks();
endtask

// Malformed WR of one kind on a queue
function automatic WorkRequest malformed_request(int kind, int global_queue);
  WorkRequest request;
  request = generator.malformed(kind, global_queue);
  if (injecting("malformed_kind")) begin
    request = generator.inline_only(global_queue, 32);
  end
  if (!request.malformed) begin
    fail($sformatf("model judged malformed kind %0d well formed", kind));
  end
  return request;
endfunction

// Malformed WRs, stray completions and failed reads
task automatic test_faults();
  int queue;
  int slice;
  StrayBeat stray;
  HostRead read;
  watchdog_cycles = 60000;
  latency_low = 50;
  latency_high = 200;

  // Send each kind of malformed WR between good WRs of its queue
  for (int round = 0; round < 3; round++) begin
    for (int kind = 0; kind < 12; kind++) begin
      queue = random.below(QUEUES);
      send(workload_request(queue / QUEUES_PER_SLICE));
      send(inline_request(queue, random.range(1, 256)));
      send(malformed_request(kind, queue));
      send(inline_request(queue, random.range(1, 256)));
    end
  end
  wait_until_sent(20000);
  $display("faults: 36 malformed WRs sent");

  // Cut ten long inline WRs short after beats reached one slice
  for (int i = 0; i < 10; i++) begin
    send(malformed_request(9, 2 * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE)));
    work_queue[work_queue.size() - 1].tlast_beat = 7;
    work_queue[work_queue.size() - 1].build(random);
  end
  for (int i = 0; i < 40; i++) begin
    send(inline_request(2 * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 256));
  end
  wait_drained(20000);
  check_counters();
  $display("faults: slice 2 took 40 long inline WRs after 10 cut short");

  // Send stray completions while traffic runs
  feed(4000, -1);
  for (int i = 0; i < 40; i++) begin
    wait_cycles(80);
    stray = new();
    stray.target = null;
    stray.tag = free_tag(random);
    stray.beat = random.below(8);
    stray_beats.push_back(stray);
    read = null;
    foreach (ready_reads[j]) begin
      if (ready_reads[j].beats < 8 && !ready_reads[j].stale && ready_reads[j].next_beat < ready_reads[j].beats - 1) begin
        read = ready_reads[j];
      end
    end
    if (read != null) begin
      stray = new();
      stray.target = read;
      stray.tag = read.tag;
      stray.beat = random.range(read.beats, 7);
      stray_beats.push_back(stray);
    end
  end
  wait_drained(20000);
  $display("faults: %0d stray completion beats sent", stray_beats_sent);
  check_counters();

  // Fail some reads
  error_percent = 4;
  feed(4000, -1);
  wait_cycles(4000);
  error_percent = 0;
  wait_drained(20000);
  $display("faults: WRs dropped for failed reads %0d %0d %0d %0d", counters.wr_dropped[0], counters.wr_dropped[1],
           counters.wr_dropped[2], counters.wr_dropped[3]);
  feed(1000, -1);
  end_checks();
endtask

// A counter cleared while counting holds the events from the clear on, give or take its pipeline
function automatic void check_clear(string name, logic [15:0] value, longint events [$], longint start, longint finish);
  int lower;
  int upper;
  lower = 0;
  upper = 0;
  foreach (events[i]) begin
    lower += events[i] > finish + 16 ? 1 : 0;
    upper += events[i] >= start - 16 ? 1 : 0;
  end
  if (injecting("clear")) begin
    upper = int'(value) - 1;
  end
  if (int'(value) < lower || int'(value) > upper) begin
    fail($sformatf("%s reads %0d after a clear while counting, expected %0d to %0d", name, value, lower, upper));
  end
endfunction

// Configuration while traffic runs, counters and register access
task automatic test_config();
  logic [15:0] value;
  logic [15:0] out0;
  logic [15:0] out1;
  logic [15:0] out2;
  logic [15:0] word0;
  bit lost;
  int node;
  int address;
  int bad_top [$];
  int bad_slice [$];
  int weights [4];
  int pending [SLICES];
  int run_slice;
  int run_length;
  int others;
  longint packets_start;
  longint packets_end;
  longint malformed_start;
  longint malformed_end;
  string order;
  watchdog_cycles = 120000;
  latency_low = 200;
  latency_high = 500;

  // Read registers at their reset values
  ring_check(0, 'h000);
  ring_check(0, 'h001);
  for (int s = 0; s < SLICES; s++) begin
    ring_check(0, 'h004 + s);
  end
  check_counters();
  for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
    ring_check(2, q);
    ring_check(2, 'h040 + q);
  end
  for (int s = 0; s < SLICES; s++) begin
    ring_check(s + 1, 'h082);
  end
  $display("config: reset values read");

  // Ignore writes to read-only registers and unused bits
  ring_write(0, 'h000, 16'h1234);
  ring_write(0, 'h001, 16'h0000);
  ring_write(3, 'h082, 16'hFFFF);
  ring_write(0, 'h005, 16'hFFFF);
  ring_write(2, 'h005, 16'hFFFF);
  ring_write(4, 'h049, 16'hFFFF);
  ring_check(0, 'h000);
  ring_check(0, 'h001);
  ring_check(3, 'h082);
  ring_check(0, 'h005);
  ring_check(2, 'h005);
  ring_check(4, 'h049);

  // Flag addresses that are not registers
  bad_top = '{'h002, 'h003, 'h008, 'h00F, 'h013, 'h100, 'hFFF};
  bad_slice = '{QUEUES_PER_SLICE, 'h03F, 'h040 + QUEUES_PER_SLICE, 'h07F, 'h083, 'hFFF};
  foreach (bad_top[i]) begin
    ring_read(0, bad_top[i], value);
    ring_write(0, bad_top[i], 16'h5A5A);
  end
  foreach (bad_slice[i]) begin
    ring_read(1 + i % SLICES, bad_slice[i], value);
    ring_write(1 + (i + 1) % SLICES, bad_slice[i], 16'hA5A5);
  end

  // Pass frames addressed to no node
  for (int field = 5; field <= 7; field++) begin
    word0 = {1'b1, 3'(field), 12'h006};
    ring_raw(word0, 16'h000C);
    out0 = ring_result[0];
    out1 = ring_result[1];
    out2 = ring_result[2];
    if (field == 7 && injecting("ring_pass")) begin
      out0 = ~out0;
    end
    if (out0 !== (field == 7 ? word0 : {1'b1, 3'(field - 5), 12'h006}) || out1 !== 16'h000C || out2 !== 16'h0000) begin
      fail($sformatf("frame with node field %0d came out as %h %h %h", field, out0, out1, out2));
    end
  end
  ring_check(0, 'h006);
  ring_check(1, 'h006);

  // Change configuration while traffic runs
  feed(12000, -1);
  wait_cycles(CPL_DRAIN_CYCLES);
  for (int i = 0; i < 40; i++) begin
    node = random.below(5);
    if (node == 0) begin
      address = 'h004 + random.below(4);
    end else begin
      address = random.below(2) * 'h040 + random.below(QUEUES_PER_SLICE);
    end
    ring_write(node, address, random.chance(15) ? 16'h0000 : 16'(random.next()));
    ring_check(node, address);
    wait_cycles(random.range(0, 100));
  end
  wait_drained(30000);
  check_counters();
  for (int s = 0; s < SLICES; s++) begin
    ring_check(s + 1, 'h082);
  end
  $display("config: 40 writes while traffic ran");

  // Clear counters while they count
  for (int i = 0; i < 600; i++) begin
    if (i % 6 == 5) begin
      send(malformed_request(5, random.below(QUEUES)));
    end else begin
      send(inline_request(random.below(QUEUES), 32));
    end
  end
  wait_cycles(300);
  egress_last_cycles.delete();
  malformed_cycles.delete();
  ring_write(0, 'h012, 16'h0000);
  packets_start = ring_frame_core_start;
  packets_end = ring_frame_core_end;
  ring_write(0, 'h010, 16'h0000);
  malformed_start = ring_frame_core_start;
  malformed_end = ring_frame_core_end;
  wait_drained(10000);
  ring_read(0, 'h012, value);
  check_clear("PACKETS_OUT", value, egress_last_cycles, packets_start, packets_end);
  counters.packets_out = int'(value);
  ring_read(0, 'h010, value);
  check_clear("WR_MALFORMED", value, malformed_cycles, malformed_start, malformed_end);
  counters.wr_malformed = int'(value);
  $display("config: PACKETS_OUT %0d and WR_MALFORMED %0d after clears while counting", counters.packets_out, value);
  check_counters();

  // Weighted round robin among slices
  weights = '{3, 1, 0, 4};
  for (int s = 0; s < SLICES; s++) begin
    ring_write(0, 'h004 + s, 16'(weights[s]));
    pending[s] = 12;
  end
  egress_hold = 1'b1;
  for (int i = 0; i < 12; i++) begin
    for (int s = 0; s < SLICES; s++) begin
      send(inline_request(s * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 32));
    end
  end
  wait_until_sent(5000);
  wait_cycles(300);
  egress_slice_log.delete();
  log_egress = 1'b1;
  egress_hold = 1'b0;
  wait_drained(5000);
  log_egress = 1'b0;
  run_slice = -1;
  run_length = 0;
  order = "";
  foreach (egress_slice_log[i]) begin
    others = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (s != egress_slice_log[i]) begin
        others += pending[s];
      end
    end
    if (egress_slice_log[i] == run_slice) begin
      run_length++;
    end else begin
      run_slice = egress_slice_log[i];
      run_length = 1;
    end
    if (run_length > registers.weight(run_slice) - (injecting("weight") ? 1 : 0) && others > 0) begin
      fail($sformatf("slice %0d sent %0d packets in a row with weight %0d while others waited", run_slice, run_length,
                     weights[run_slice]));
    end
    pending[egress_slice_log[i]]--;
    order = {order, $sformatf("%0d", egress_slice_log[i])};
  end
  $display("config: slice order with weights 3 1 0 4: %s", order);
  for (int s = 0; s < SLICES; s++) begin
    ring_write(0, 'h004 + s, 16'h0001);
  end
  test_full_slice_turns(2, 1'b0);
  test_full_slice_turns(0, 1'b1);
  test_lone_queues();
  test_queue_shares(1, 5, 9, 16);
  test_queue_shares(0, 12, 4, 40);
  test_queue_turns();
  test_deficit_wait();
  end_checks();
endtask

// Have the host hold back or send the last beats of a WR's reads
function automatic void hold_reads(WorkRequest request, bit hold);
  HostRead waiting [$];
  foreach (due_reads[due]) begin
    waiting = due_reads[due];
    foreach (waiting[i]) begin
      if (waiting[i].entry != null && waiting[i].entry.owner == request) begin
        waiting[i].withheld = hold;
      end
    end
  end
  foreach (ready_reads[i]) begin
    if (ready_reads[i].entry != null && ready_reads[i].entry.owner == request) begin
      ready_reads[i].withheld = hold;
    end
  end
endfunction

// Next slice after a given one in order 0, 1, 2, 3 with packets left, leaving one slice out
function automatic int next_slice_with_packets(int after, int skipped, int pending [SLICES]);
  for (int step = 1; step <= SLICES; step++) begin
    if ((after + step) % SLICES != skipped && pending[(after + step) % SLICES] > 0) begin
      return (after + step) % SLICES;
    end
  end
  return -1;
endfunction

// The slice that holds up dispatch takes the egress turn ahead of the weighted round robin
// Eight 256-byte inline WRs take all INLINE_ROWS of the full slice and wait in their queue behind a one-beat
// gathered WR whose completion the host holds back, so a further inline WR to that slice waits in dispatch
// until the completion comes. Before it, every other slice takes four-beat inline WRs and the full slice takes
// one-beat gathered WRs on nine other queues, whose reads are answered, all while egress is held. Egress then
// runs, and every pick until the held completion is sent falls within the rule's window, but the first packet,
// which may have been granted before the wait began, when the other slices' packets had reached their buffers.
// That packet shows as valid before egress runs, and it counts in the full slice's first run when it is the full
// slice's. The full slice's packets are one beat each, ready long before and spread over nine queues, so its
// buffer takes the next starts while another slice's four-beat packet leaves, and it takes at least three picks
// before each pick of another slice while it has packets left. The pick after three follows the round robin as if
// the preferred picks had not happened, so with SLICE_WEIGHT 1 the other slices take turns in order 0, 1, 2, 3,
// and the full slice takes up to 3 + 1 + 3 picks in a row where the turn passes its own place, and three
// elsewhere. The first turn may fall anywhere in the order. The waiting WR is inline-only, or gathered with
// inline bytes, so that it waits once its gather beat is checked.
task automatic test_full_slice_turns(int full_slice, bit gathered_wait);
  localparam int MOST_IN_A_ROW = 3;
  localparam int READY_WRS = 18;
  localparam int READY_QUEUES = 9;
  localparam int OTHER_WRS = 3;
  int lengths [4];
  int pending [SLICES];
  int run_length;
  int limit;
  int most;
  int least;
  int slice;
  int previous;
  int expected;
  bit passed;
  bit turn_after_full;
  int low;
  int high;
  longint release_cycle;
  longint start;
  WorkRequest plug;
  WorkRequest waiting;
  WorkRequest ready [$];
  string order;
  most = injecting("full_slice") ? MOST_IN_A_ROW - 1 : MOST_IN_A_ROW;
  least = injecting("held_turn") ? MOST_IN_A_ROW + 1 : MOST_IN_A_ROW;
  turn_after_full = injecting("after_full");
  low = latency_low;
  high = latency_high;
  latency_low = 20;
  latency_high = 40;

  // Fill the buffers and the full slice's inline rows with egress and completions held
  egress_hold = 1'b1;
  completion_percent = 0;
  egress_slice_log.delete();
  egress_cycle_log.delete();
  log_egress = 1'b1;
  pending = '{0, 0, 0, 0};
  for (int i = 0; i < OTHER_WRS; i++) begin
    for (int s = 0; s < SLICES; s++) begin
      if (s != full_slice) begin
        send(inline_request(s * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), random.range(97, 128)));
        pending[s]++;
      end
    end
  end
  lengths = '{32, 0, 0, 0};
  plug = gather_request(full_slice * QUEUES_PER_SLICE, 0, 1, lengths);
  send(plug);
  for (int i = 0; i < INLINE_ROWS * 32 / MAX_INLINE_BYTES; i++) begin
    send(inline_request(full_slice * QUEUES_PER_SLICE, MAX_INLINE_BYTES));
  end
  for (int i = 0; i < READY_WRS; i++) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = random.range(1, 32);
    ready.push_back(gather_request(full_slice * QUEUES_PER_SLICE + 1 + i % READY_QUEUES, 0, 1, lengths));
    send(ready[i]);
    pending[full_slice]++;
  end
  if (gathered_wait) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = random.range(1, MAX_READ_BYTES);
    waiting = gather_request(full_slice * QUEUES_PER_SLICE + 1 + READY_QUEUES, random.range(1, 32), 1, lengths);
  end else begin
    waiting = inline_request(full_slice * QUEUES_PER_SLICE + 1 + READY_QUEUES, random.range(1, 32));
  end
  send(waiting);
  wait_until_sent(3000);

  // Hold the plug's completion, answer the other reads and let every buffer fill
  start = cycle;
  while ((!all_reads_issued(plug) || !all_reads_issued(ready[READY_WRS - 1])) && cycle - start < 2000) begin
    @(posedge core_clk);
  end
  hold_reads(plug, 1'b1);
  completion_percent = 100;
  foreach (ready[i]) begin
    while ((!all_reads_issued(ready[i]) || ready[i].open_reads > 0) && cycle - start < 4000) begin
      @(posedge core_clk);
    end
  end
  if (!all_reads_issued(plug) || ready[READY_WRS - 1].open_reads > 0) begin
    fail("reads of the full slice case not issued and answered before egress ran");
  end
  wait_cycles(200);

  // Run egress until every packet but those behind the plug and the waiting WR has started
  release_cycle = cycle;
  egress_hold = 1'b0;
  start = cycle;
  while ((board.outstanding() > INLINE_ROWS * 32 / MAX_INLINE_BYTES + 2 || in_packet) && cycle - start < 3000) begin
    @(posedge core_clk);
  end
  log_egress = 1'b0;
  if (waiting.first_valid_cycle >= 0) begin
    fail($sformatf("%s, meant to wait in dispatch for inline rows, left at cycle %0d while the rows were held",
                   waiting.describe(), waiting.first_valid_cycle));
  end

  // Check the picks
  run_length = 0;
  previous = -1;
  order = "";
  foreach (egress_slice_log[i]) begin
    slice = egress_slice_log[i];
    order = {order, egress_cycle_log[i] < release_cycle ? $sformatf("(%0d)", slice) : $sformatf("%0d", slice)};
    if (slice == full_slice) begin
      run_length++;
    end else begin

      // Place the pick in the turn order
      if (previous < 0) begin
        expected = slice;
        passed = slice == next_slice_with_packets(full_slice, full_slice, pending);
      end else begin
        expected = next_slice_with_packets(turn_after_full ? full_slice : previous, full_slice, pending);
        passed = (full_slice - previous + SLICES) % SLICES < (slice - previous + SLICES - 1) % SLICES + 1;
      end
      limit = passed ? 2 * most + 1 : most;

      // Check the turn and the full slice's run before it
      if (slice != expected) begin
        fail({$sformatf("slice %0d took the turn at cycle %0d, but after slice %0d the turn order ", slice,
                        egress_cycle_log[i], previous),
              $sformatf("gives slice %0d while slice %0d held up dispatch: %s", expected, full_slice, order)});
      end
      if (run_length > limit) begin
        fail({$sformatf("slice %0d, which held up dispatch, took %0d picks in a row while other slices waited, ", full_slice,
                        run_length),
              $sformatf("where the turn order allows %0d, before cycle %0d: %s", limit, egress_cycle_log[i], order)});
      end
      if (run_length < least && pending[full_slice] > 0 && egress_cycle_log[i] >= release_cycle) begin
        fail({$sformatf("slice %0d took the turn at cycle %0d after %0d picks of slice %0d, ", slice, egress_cycle_log[i],
                        run_length, full_slice),
              $sformatf("which held up dispatch with %0d packets left: %s", pending[full_slice], order)});
      end
      previous = slice;
      run_length = 0;
    end
    pending[slice]--;
  end
  $display("config: egress order while slice %0d held up dispatch: %s", full_slice, order);

  // Send the plug's completion and drain
  hold_reads(plug, 1'b0);
  wait_drained(5000);
  latency_low = low;
  latency_high = high;
endtask

// Refills of queues with QUANTUM 1 against queues of the default quantum
// A queue with QUANTUM 1 and one-beat packets holds a deficit of -1 to 2. A queue of the default quantum with
// two-beat packets stays eligible for 31 packets after its first refill, and no refill comes while it is, so a
// queue with QUANTUM 1 takes two turns before the last packet of such a queue has left. The bound allows two more,
// for a pick made while the group was still loading and for a head that shows up late after a pick. Each round
// first stalls every slice's sequencer behind two long packets of another queue while egress is held, then loads
// two queues of each kind, so that all their packets are ready before the first of them is picked. Egress then
// runs at 40%, so that a queue's next head is ready well before its next turn. The even queues and then the odd
// queues take QUANTUM 1, and the odd queues keep it for the rest of the run.
task automatic test_queue_turns();
  localparam int GROUP = 4;
  localparam int DEPTH = 7;
  localparam int MOST_TURNS = 4;
  int turns [SLICES][$];
  int last_default;
  int counted [GROUP];
  int limit;
  int plug;
  int quantum;
  string order;
  limit = injecting("turns") ? 1 : MOST_TURNS;
  for (int parity = 0; parity < 2; parity++) begin

    // Set the quanta that differ, the earlier writes of the run included
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        quantum = q % 2 == parity ? 1 : DEFAULT_QUANTUM_BEATS;
        if (registers.quantum[s][q] != 8'(quantum)) begin
          ring_write(s + 1, q, 16'(quantum));
        end
      end
    end
    for (int first = 0; first < QUEUES_PER_SLICE; first += GROUP) begin

      // Stall the sequencers, then load the group's queues in turn
      plug = (first + GROUP) % QUEUES_PER_SLICE;
      egress_hold = 1'b1;
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          send(inline_request(s * QUEUES_PER_SLICE + plug, MAX_INLINE_BYTES));
        end
      end
      wait_until_sent(500);
      wait_cycles(60);
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < GROUP; j++) begin
          for (int s = 0; s < SLICES; s++) begin
            send(inline_request(s * QUEUES_PER_SLICE + first + j, j % 2 == parity ? random.range(1, 32) : random.range(33, 64)));
          end
        end
      end
      wait_until_sent(3000);
      wait_cycles(50);
      egress_slice_log.delete();
      egress_queue_log.delete();
      log_egress = 1'b1;
      egress_ready_percent = 40;
      egress_hold = 1'b0;
      wait_drained(3000);
      log_egress = 1'b0;
      egress_ready_percent = 100;

      // Count the turns of each QUANTUM 1 queue before the last packet of a default queue
      for (int s = 0; s < SLICES; s++) begin
        turns[s].delete();
      end
      foreach (egress_queue_log[i]) begin
        if (egress_queue_log[i] % QUEUES_PER_SLICE != plug) begin
          turns[egress_slice_log[i]].push_back(egress_queue_log[i] % QUEUES_PER_SLICE);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        last_default = -1;
        order = "";
        foreach (turns[s][i]) begin
          order = {order, $sformatf(" %0d", turns[s][i])};
          if (turns[s][i] % 2 != parity) begin
            last_default = i;
          end
        end
        counted = '{0, 0, 0, 0};
        for (int i = 0; i < last_default; i++) begin
          if (turns[s][i] % 2 == parity) begin
            counted[turns[s][i] - first]++;
          end
        end
        foreach (counted[j]) begin
          if (counted[j] > limit) begin
            fail($sformatf("queue %0d of slice %0d with QUANTUM 1 took %0d turns before the default queues were done:%s",
                           first + j, s, counted[j], order));
          end
        end
      end
    end
  end
  $display("config: every queue took turns with QUANTUM 1 against queues of the default quantum");
endtask

// A WR that waits only on its queue's deficit
// The first WR's 128 beats leave its odd queue, which keeps QUANTUM 1, 128 beats in debt, so the second WR waits
// for about 128 refills after the first has left. The slice then holds nothing but that WR, and its clock must
// run for it.
task automatic test_deficit_wait();
  WorkRequest second;
  longint start;
  for (int s = 0; s < SLICES; s++) begin
    start = cycle;
    send(generator.gathered_total(s * QUEUES_PER_SLICE + 2 * random.below(QUEUES_PER_SLICE / 2) + 1, 0, MAX_PACKET_BYTES));
    second = inline_request(work_queue[work_queue.size() - 1].global_queue, random.range(1, 32));
    send(second);
    wait_drained(3000);
    $display("config: slice %0d sent a WR that waited on its deficit %0d cycles after the WR before it was sent", s,
             second.first_valid_cycle - start);
  end
endtask

// Every queue alone, with more packets than one turn allows
// The second and third packets wait on a negative deficit, which only a refill can clear.
task automatic test_lone_queues();
  longint limit;
  limit = injecting("lone_queue") ? 1 : 2000;
  egress_ready_percent = 30;
  for (int q = 0; q < QUEUES; q++) begin
    egress_hold = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(inline_request(q, random.range(33, 96)));
    end
    wait_until_sent(500);
    wait_cycles(20);
    egress_hold = 1'b0;
    wait_drained(limit);
  end
  egress_ready_percent = 100;
  $display("config: three packets sent alone on each of the %0d queues", QUEUES);
endtask

// Deficit round robin between two busy queues of a slice with quanta 1 and 3
// A busy queue of one-beat packets stops at a deficit of -1, so after a refill it holds q - 1 and sends exactly
// q packets a round. A window of R refills starts inside a round entered with at most the ceiling 2q, which
// sends up to 2q + 1, and ends inside a round of at most q. Each queue then sends q*(R - 1) + e packets, e from
// 0 to 3q + 1, so the count of the quantum-3 queue minus three times the count of the quantum-1 queue lies
// in -3*(3*1 + 1) to 1*(3*3 + 1), that is -12 to 10. A queue counts as busy while it holds at least LOWEST
// WRs not yet on egress, one more than the FIFO, the top's buffer and the sequencer can hold picked. The
// first skip packets are left out while both backlogs settle, and the window is the first WINDOW packets in a
// row after them in which both queues are busy.
task automatic test_queue_shares(int slice, int low_queue, int high_queue, int skip);
  localparam int WINDOW = 64;
  localparam int LOWEST = EGRESS_FIFO_BEATS + EGRESS_CREDITS + 2;
  int low;
  int high;
  int quanta [2];
  int counts [2];
  int taken;
  int longest;
  int difference;
  string order;
  low = slice * QUEUES_PER_SLICE + low_queue;
  high = slice * QUEUES_PER_SLICE + high_queue;
  quanta = '{1, 3};

  // Set the quanta, swapped when a bad input is injected
  if (injecting("share")) begin
    quanta = '{3, 1};
  end
  ring_write(slice + 1, low % QUEUES_PER_SLICE, 16'(quanta[0]));
  ring_write(slice + 1, high % QUEUES_PER_SLICE, 16'(quanta[1]));

  // Load both queues evenly while egress is held
  egress_hold = 1'b1;
  for (int i = 0; i < WR_SLOTS; i++) begin
    send(inline_request(i % 2 == 1 ? high : low, random.range(1, 32)));
  end
  wait_until_sent(2000);
  wait_cycles(50);

  // Release egress at 40% and feed both queues at 1:3
  watched_queues = '{low, high};
  egress_queue_log.delete();
  egress_depth_log.delete();
  log_egress = 1'b1;
  egress_ready_percent = 40;
  egress_hold = 1'b0;
  for (int i = 0; i < 4 * 40; i++) begin
    send(inline_request(i % 4 == 0 ? low : high, random.range(1, 32)));
  end
  wait_drained(5000);
  log_egress = 1'b0;
  egress_ready_percent = 100;

  // Count both queues over WINDOW packets in a row in which both keep a backlog beyond the egress path
  // Start the count again after any packet sent below that backlog. Egress at 40% can run ahead of the work port
  // for a few dozen packets, and how far depends on the state and the draws the case starts from.
  counts = '{0, 0};
  taken = 0;
  longest = 0;
  order = "";
  foreach (egress_queue_log[i]) begin
    if (egress_queue_log[i] != low && egress_queue_log[i] != high) begin
      fail($sformatf("queue %0d sent a packet while slice %0d held only queues %0d and %0d", egress_queue_log[i], slice,
                     low, high));
    end else if (i >= skip && taken < WINDOW) begin
      if (egress_depth_log[i] >= LOWEST) begin
        counts[egress_queue_log[i] == high ? 1 : 0]++;
        order = {order, egress_queue_log[i] == high ? "b" : "a"};
        taken++;
        longest = taken > longest ? taken : longest;
      end else begin
        if (taken > 0) begin
          $display("config: count restarted at packet %0d after %0d packets, backlog %0d below %0d", i, taken,
                   egress_depth_log[i], LOWEST);
        end
        counts = '{0, 0};
        taken = 0;
        order = "";
      end
    end
  end
  difference = counts[1] - 3 * counts[0];
  $display("");
  $display("config: quanta %0d and %0d on queues %0d and %0d of slice %0d gave the order %s", quanta[0], quanta[1],
           low % QUEUES_PER_SLICE, high % QUEUES_PER_SLICE, slice, order);
  if (taken < WINDOW) begin
    fail($sformatf("queues with quanta 1 and 3 stayed busy for at most %0d packets in a row, fewer than the %0d counted",
                   longest, WINDOW));
  end
  if (difference < -12 || difference > 10) begin
    fail($sformatf("queues with quanta 1 and 3 sent %0d and %0d one-beat packets while both were busy, outside 1:3 by %0d",
                   counts[0], counts[1], difference));
  end

  // Restore the default quanta
  ring_write(slice + 1, low % QUEUES_PER_SLICE, 16'(DEFAULT_QUANTUM_BEATS));
  ring_write(slice + 1, high % QUEUES_PER_SLICE, 16'(DEFAULT_QUANTUM_BEATS));
endtask

// Staging deadlocks
task automatic test_staging();
  int lengths [4];
  int count;
  int inline_length;
  watchdog_cycles = 100000;
  latency_low = 500;
  latency_high = 1000;
  wait_cycles(CPL_DRAIN_CYCLES);

  // Send four 4,096-byte WRs that each need 17 slots to an idle slice
  lengths = '{1025, 1023, 1025, 1023};
  for (int q = 0; q < 4; q++) begin
    send(gather_request(QUEUES_PER_SLICE + q, 0, 4, lengths));
  end
  wait_drained(20000);
  $display("staging: four 17-slot WRs drained from slice 1");

  // Start 4,096-byte WRs on sixteen queues of one slice at once
  for (int i = 0; i < 2; i++) begin
    for (int q = 0; q < 16; q++) begin
      inline_length = random.range(0, 64);
      count = random.range(1, 4);
      generator.split(MAX_PACKET_BYTES - inline_length, count, lengths);
      send(gather_request(2 * QUEUES_PER_SLICE + q, inline_length, count, lengths));
    end
  end
  wait_drained(40000);
  $display("staging: 32 WRs of 4,096 bytes drained from slice 2");

  // Set limits below a packet's slot count
  ring_write(4, 'h045, 16'h0001);
  ring_write(4, 'h046, 16'h0000);
  ring_write(4, 'h047, 16'h0004);
  for (int i = 0; i < 5; i++) begin
    for (int q = 5; q <= 9; q++) begin
      count = random.range(1, 4);
      generator.split(i == 0 ? MAX_PACKET_BYTES : 32 * random.range(32, 128), count, lengths);
      send(gather_request(3 * QUEUES_PER_SLICE + q, 0, count, lengths));
    end
  end
  wait_drained(40000);
  ring_check(4, 'h045);
  ring_check(4, 'h046);
  $display("staging: queues with staging limits 1, 0 and 4 drained");

  // Queue WRs of several slots behind each other on queues of slice 0 with limits 1, 6 and 17
  ring_write(1, 'h04A, 16'h0001);
  ring_write(1, 'h04B, 16'h0006);
  for (int i = 0; i < 4; i++) begin
    for (int q = 10; q <= 12; q++) begin
      count = random.range(1, 4);
      generator.split(32 * random.range(40, 100), count, lengths);
      send(gather_request(q, 0, count, lengths));
    end
  end
  wait_drained(40000);
  ring_check(1, 'h04A);
  ring_check(1, 'h04B);
  $display("staging: queues of slice 0 with staging limits 1, 6 and 17 drained");
  test_slot_release();
  for (int s = 0; s < SLICES; s++) begin
    test_write_buffer(s);
  end
  end_checks();
endtask

// Held counts after every staging slot has been taken and freed
// Four 16-slot WRs on different queues fill a slice's pool exactly, so with their completions held every physical
// slot is taken before any is freed. A release counted against the wrong queue leaves the count of the queue that
// took the slot high, which shows under STAGING_LIMIT 1, and the other count below zero, which refuses any WR. So
// only the filling queues take limit 1, and every queue then gets a small WR.
task automatic test_slot_release();
  localparam int FILL_WRS = STAGING_SLOTS / 16;
  logic [6:0] saved [$];
  logic [15:0] status;
  int lengths [4];
  int count;
  int base;
  longint start;
  WorkRequest fills [$];

  // Choose the filling queues and set their limits to 1
  for (int s = 0; s < SLICES; s++) begin
    base = random.below(QUEUES_PER_SLICE);
    for (int i = 0; i < FILL_WRS; i++) begin
      count = random.range(1, 4);
      lengths = '{0, 0, 0, 0};
      for (int p = 0; p < count; p++) begin
        lengths[p] = 32 * ((MAX_PACKET_BYTES / 32 * (p + 1)) / count - (MAX_PACKET_BYTES / 32 * p) / count);
      end
      fills.push_back(gather_request(s * QUEUES_PER_SLICE + (base + 8 * i) % QUEUES_PER_SLICE, 0, count, lengths));
    end
  end
  foreach (fills[i]) begin
    saved.push_back(registers.staging_limit[fills[i].slice][fills[i].queue]);
    ring_write(fills[i].slice + 1, 'h040 + fills[i].queue, 16'h0001);
  end

  // Fill every pool with completions held
  completion_percent = 0;
  foreach (fills[i]) begin
    send(fills[i]);
  end
  wait_until_sent(1000);
  start = cycle;
  foreach (fills[i]) begin
    while (!all_reads_issued(fills[i]) && cycle - start < 5000) begin
      @(posedge core_clk);
    end
    if (!all_reads_issued(fills[i])) begin
      fail($sformatf("%s did not issue all its reads into a pool it fills", fills[i].describe()));
      break;
    end
  end
  for (int s = 0; s < SLICES; s++) begin
    ring_read(s + 1, 'h082, status);
    if (status[14:8] != 0) begin
      fail($sformatf("slice %0d shows %0d free staging slots with its pool full", s, status[14:8]));
    end
  end

  // Free every slot
  completion_percent = 100;
  wait_drained(10000);
  $display("staging: every staging slot of every slice taken and freed, by 16-slot WRs of queues with limit 1");

  // Send a WR of one or two slots to every queue
  for (int q = 0; q < QUEUES; q++) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = random.range(1, 2 * MAX_READ_BYTES);
    send(gather_request(q, 0, 1, lengths));
  end
  wait_drained(10000);
  $display("staging: every queue took a WR of one or two slots after its pool was fully used");

  // Restore the limits
  foreach (fills[i]) begin
    ring_write(fills[i].slice + 1, 'h040 + fills[i].queue, 16'(saved[i]));
  end
endtask

function automatic bit all_reads_issued(WorkRequest request);
  foreach (request.entries[i]) begin
    if (request.entries[i].issued < request.entries[i].length) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

// Have the host answer a WR's reads after every other ready read
function automatic void keep_for_last(WorkRequest request);
  HostRead waiting [$];
  foreach (due_reads[due]) begin
    waiting = due_reads[due];
    foreach (waiting[i]) begin
      waiting[i].kept_for_last = waiting[i].entry != null && waiting[i].entry.owner == request;
    end
  end
  foreach (ready_reads[i]) begin
    ready_reads[i].kept_for_last = ready_reads[i].entry != null && ready_reads[i].entry.owner == request;
  end
endfunction

// Completion beats at one a cycle, mostly into one bank, while the sequencer streams a long packet
// The packet's rows are read from the two banks in turn. Every short WR has one entry in the first rows of its
// slot: a one-beat read into row 0, or a two-beat read into rows 0 and 1 whose last beat must wait for its first.
// All first beats land in even rows and are sent first, so the write buffer fills towards its limit while last
// beats of the same WRs arrive. The long WR's data is complete and the short WRs' reads are all issued before
// egress and completions are released in the same cycle. The burst into one bank fills the buffer within the
// packet, so the packet may have gaps. The host keeps one two-beat read for last, so that the stream ends with a
// last beat whose first beat is still in a full buffer.
task automatic test_write_buffer(int slice);
  localparam int SHORT_WRS = WR_SLOTS - 1;
  int lengths [4];
  int low;
  int high;
  longint start;
  WorkRequest streamed;
  WorkRequest shorts [$];
  low = latency_low;
  high = latency_high;
  latency_low = 20;
  latency_high = 40;
  egress_hold = 1'b1;
  streamed = generator.gathered_total(slice * QUEUES_PER_SLICE, 0, MAX_PACKET_BYTES);
  send(streamed);
  wait_until_sent(500);
  start = cycle;
  while ((!all_reads_issued(streamed) || streamed.open_reads > 0) && cycle - start < 3000) begin
    @(posedge core_clk);
  end

  // Queue the short WRs with their completions held
  completion_percent = 0;
  for (int i = 0; i < SHORT_WRS; i++) begin
    lengths = '{0, 0, 0, 0};
    lengths[0] = i % 2 == 0 ? random.range(1, 32) : random.range(33, 64);
    shorts.push_back(gather_request(slice * QUEUES_PER_SLICE + 1 + i, 0, 1, lengths));
    send(shorts[i]);
  end
  wait_until_sent(1000);
  start = cycle;
  foreach (shorts[i]) begin
    while (!all_reads_issued(shorts[i]) && cycle - start < 3000) begin
      @(posedge core_clk);
    end
  end
  if (!all_reads_issued(streamed) || !all_reads_issued(shorts[SHORT_WRS - 1])) begin
    fail($sformatf("reads of slice %0d not all issued before the write buffer case", slice));
  end
  keep_for_last(shorts[SHORT_WRS - 2]);

  // Release both at once
  egress_hold = 1'b0;
  completion_percent = 100;
  wait_drained(5000);
  latency_low = low;
  latency_high = high;
  $display("staging: slice %0d streamed 4,096 bytes while the beats of %0d short WRs filled its write buffer", slice,
           SHORT_WRS);
endtask

// Short gather pieces, one-beat reads and interleaved completions
task automatic test_merge();
  int lengths [4];
  int inline_length;
  real rate;
  longint first;
  longint bytes;
  watchdog_cycles = 80000;
  latency_low = 10;
  latency_high = 60;

  // Send inline WRs to one slice during the drain window
  for (int i = 0; i < 150; i++) begin
    send(inline_request(3 * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 256));
  end
  wait_cycles(300);
  first = cycle;
  bytes = egress_bytes;
  wait_until_sent(10000);
  rate = real'(egress_bytes - bytes) / real'(cycle - first);
  $display("FIGURE inline_one_slice_bytes_per_cycle %0.3f", rate);
  wait_drained(2000);

  // Send one-entry gathered WRs on separate queues of slice 0 while reads are still held
  // Only two of their reads can be issued before the window ends, so the rest must wait for theirs.
  for (int q = 0; q < 6; q++) begin
    lengths = '{random.range(33, 200), 0, 0, 0};
    send(gather_request(q, 0, 1, lengths));
  end
  if (cycle >= core_reset_end + CPL_DRAIN_CYCLES) begin
    fail("merge: the held-read WRs were sent after the drain window");
  end
  wait_cycles(core_reset_end + CPL_DRAIN_CYCLES + 100 - cycle);

  // Fill every WR slot of slice 0 with gathered WRs as the drain window ends
  // Assign each length alone, because the simulator turns the later calls of the random source in an assignment
  // pattern into zeros, which makes the WR malformed.
  for (int i = 0; i < WR_SLOTS; i++) begin
    lengths[0] = random.range(1, 64);
    lengths[1] = random.range(1, 64);
    lengths[2] = random.range(1, 64);
    lengths[3] = random.range(100, 400);
    send(gather_request(random.below(QUEUES_PER_SLICE), 0, 4, lengths));
  end
  wait_drained(20000);
  $display("merge: %0d gathered WRs through the WR slots of slice 0", WR_SLOTS);

  // Send packets with several short pieces
  lengths = '{40, 10, 14, 448};
  for (int i = 0; i < 30; i++) begin
    send(gather_request(random.below(QUEUES), 0, 4, lengths));
  end
  for (int i = 0; i < 60; i++) begin
    lengths[0] = random.range(1, 20);
    lengths[1] = random.range(1, 20);
    lengths[2] = random.range(1, 20);
    lengths[3] = random.range(100, 700);
    send(gather_request(random.below(QUEUES), random.range(0, 40), 4, lengths));
  end
  for (int i = 0; i < 30; i++) begin
    lengths[0] = random.range(1, 40);
    lengths[1] = random.range(1, 40);
    lengths[2] = random.range(1, 40);
    lengths[3] = random.range(1, 40);
    send(gather_request(random.below(QUEUES), random.range(1, 31), 4, lengths));
  end
  wait_drained(20000);
  $display("merge: 120 packets of short pieces");

  // Complete one-beat reads among short gathered packets of one slice
  for (int i = 0; i < 80; i++) begin
    lengths[0] = random.range(1, 32);
    lengths[1] = 0;
    lengths[2] = 0;
    lengths[3] = 0;
    send(gather_request(QUEUES_PER_SLICE, 0, 1, lengths));
    for (int j = 0; j < 3; j++) begin
      lengths[0] = random.range(8, 48);
      lengths[1] = random.range(8, 48);
      lengths[2] = random.range(8, 48);
      lengths[3] = 0;
      inline_length = random.range(0, 16);
      send(gather_request(QUEUES_PER_SLICE + random.range(1, QUEUES_PER_SLICE - 1), inline_length, random.range(2, 3), lengths));
    end
  end
  wait_drained(20000);
  $display("merge: 80 one-beat reads among 240 short packets on slice 1");

  // Interleave beats of many eight-beat reads
  latency_low = 5;
  latency_high = 30;
  for (int i = 0; i < 60; i++) begin
    lengths[0] = random.range(200, 256);
    lengths[1] = random.range(200, 256);
    lengths[2] = random.range(200, 256);
    lengths[3] = random.range(200, 256);
    send(gather_request(random.below(QUEUES), 0, 4, lengths));
  end
  wait_drained(20000);
  $display("merge: 60 packets of interleaved eight-beat reads");
  test_trailing_pieces(2);
  test_follow_on(FOLLOW_PAIRS);
  end_checks();
endtask

// Short pieces behind full inline rows, after inline-only packets in every egress FIFO entry
// Each inline-only WR is one beat, and egress is held, so their first beats are stored in all six entries of the
// slice's egress FIFO rather than sent straight through. Each gathered packet that follows has one to three full
// inline rows, a short inline row and four pieces of a few bytes, at most five beats. Its first beat is complete
// at once, but the short inline row takes a cycle alone and the first two pieces fill no beat with it, so the rest
// trails by two cycles. The slice must hold the first beat until the last is in, so the packet leaves without a
// gap; its four one-beat reads are far too few to excuse one.
task automatic test_trailing_pieces(int slice);
  int lengths [4];
  int inline_length;
  latency_low = 10;
  latency_high = 60;

  // Store inline-only first beats in the whole FIFO
  egress_hold = 1'b1;
  for (int q = 0; q < 18; q++) begin
    send(inline_request(slice * QUEUES_PER_SLICE + q, 32));
  end
  wait_until_sent(2000);
  wait_cycles(300);
  egress_hold = 1'b0;
  wait_drained(5000);

  // Send the gathered packets one at a time
  for (int i = 0; i < 8; i++) begin
    inline_length = 32 * random.range(1, 3) + random.range(1, 16);
    lengths[0] = random.range(1, 4);
    lengths[1] = random.range(1, 4);
    lengths[2] = random.range(1, 4);
    lengths[3] = random.range(1, 4);
    send(gather_request(slice * QUEUES_PER_SLICE + i, inline_length, 4, lengths));
    wait_drained(2000);
  end
  $display("merge: 8 packets of short pieces behind inline rows on slice %0d after one-beat inline packets", slice);
endtask

// Inline-only packets behind a packet of at least four beats of their slice
// Each pair is a gathered WR of four to eight beats and then an inline-only WR of the same slice, alone in the
// engine. When the inline-only WR was accepted at least FOLLOW_LEAD cycles before the first packet's first beat,
// its packet must follow the first one without a gap. A pair on two queues takes the second WR only after the
// first one's reads are answered, since an inline-only WR that is ready sooner is picked first.
task automatic test_follow_on(int pairs);
  int lengths [4];
  int beats;
  int count;
  int total;
  int inline_length;
  int slice;
  int first_queue;
  int second_queue;
  int checked;
  longint previous_last;
  longint lead;
  longint gap;
  WorkRequest previous;
  WorkRequest next;
  latency_low = 30;
  latency_high = 60;
  checked = 0;
  for (int pair = 0; pair < pairs; pair++) begin
    slice = random.below(SLICES);
    first_queue = random.below(QUEUES_PER_SLICE);
    second_queue = first_queue;
    if (pair % 2 == 1) begin
      second_queue = (first_queue + random.range(1, QUEUES_PER_SLICE - 1)) % QUEUES_PER_SLICE;
    end

    // Send the first packet of four to eight beats
    beats = random.range(FOLLOW_BEATS, 8);
    total = 32 * (beats - 1) + random.range(1, 32);
    count = random.range(1, MAX_GATHER);
    inline_length = random.chance(50) ? random.range(0, total - count) : 0;
    generator.split(total - inline_length, count, lengths);
    previous = gather_request(slice * QUEUES_PER_SLICE + first_queue, inline_length, count, lengths);
    send(previous);
    while (previous.accepted_cycle < 0) begin
      @(posedge core_clk);
    end

    // Send the inline-only WR
    if (second_queue == first_queue) begin
      wait_cycles(random.range(0, 40));
    end else begin
      while (previous.open_reads > 0 || !all_reads_issued(previous)) begin
        @(posedge core_clk);
      end
    end
    next = inline_request(slice * QUEUES_PER_SLICE + second_queue, random.range(1, MAX_INLINE_BYTES));
    send(next);
    wait_drained(3000);

    // Check the hand-over
    if (next.first_valid_cycle < previous.first_valid_cycle) begin
      continue;
    end
    previous_last = egress_last_cycles[egress_last_cycles.size() - 2];
    lead = previous.first_valid_cycle - next.accepted_cycle;
    gap = next.first_valid_cycle - previous_last - 1;
    if (lead < FOLLOW_LEAD) begin
      continue;
    end
    checked++;
    if (gap != 0 || injecting("follow")) begin
      fail({$sformatf("inline-only %s accepted %0d cycles before the first beat of %s (%0d beats), ", next.describe(),
                      lead, previous.describe(), beats),
            $sformatf("but its first beat left %0d cycles after that packet's last beat", gap + 1)});
    end
  end
  if (checked < pairs / 4) begin
    fail($sformatf("follow-on checked in only %0d of %0d pairs", checked, pairs));
  end
  $display("merge: %0d of %0d inline-only packets accepted %0d cycles ahead followed the packet before them without a gap",
           checked, pairs, FOLLOW_LEAD);
endtask

// Workload under back-pressure on every port
task automatic test_backpressure();
  int lengths [4];
  watchdog_cycles = 80000;
  latency_low = 100;
  latency_high = 600;
  egress_ready_percent = 60;
  read_ready_percent = 70;
  work_idle_percent = 20;
  completion_percent = 85;
  feed(CPL_DRAIN_CYCLES + 8000, -1);
  wait_cycles(CPL_DRAIN_CYCLES + 8000);
  wait_drained(30000);
  egress_ready_percent = 100;
  read_ready_percent = 100;
  work_idle_percent = 0;
  completion_percent = 100;

  // Hold read requests while two gathered WRs arrive on every queue
  // Half the queues of every slice at a time fill its WR slots, so that each queue lists two WRs awaiting
  // their reads when the port opens, and the second becomes the head once the first has issued its reads.
  for (int half = 0; half < 2; half++) begin
    read_ready_percent = 0;
    for (int i = 0; i < 2; i++) begin
      for (int q = half * QUEUES_PER_SLICE / 2; q < (half + 1) * QUEUES_PER_SLICE / 2; q++) begin
        for (int s = 0; s < SLICES; s++) begin
          lengths = '{0, 0, 0, 0};
          lengths[0] = random.range(1, 300);
          lengths[1] = random.range(1, 300);
          send(gather_request(s * QUEUES_PER_SLICE + q, 0, 2, lengths));
        end
      end
    end
    wait_cycles(500);
    read_ready_percent = 100;
    wait_drained(20000);
  end
  $display("backpressure: read port held twice for 500 cycles under two gathered WRs on each queue");

  // Hold egress far beyond the clock gate's hold time, with reads answered during the hold
  egress_hold = 1'b1;
  for (int s = 0; s < SLICES; s++) begin
    for (int i = 0; i < 6; i++) begin
      send(inline_request(s * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 32 * random.range(1, 8)));
    end
    send(generator.gathered_total(s * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE), 0, 32 * random.range(4, 32)));
  end
  wait_until_sent(3000);
  wait_cycles(1500);
  if (reads_in_flight > 0) begin
    fail($sformatf("%0d reads still open after 1,500 cycles of held egress", reads_in_flight));
  end
  egress_hold = 1'b0;
  wait_drained(5000);
  $display("backpressure: egress port held for 1,500 cycles");
  end_checks();
endtask
