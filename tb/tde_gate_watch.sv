// Slice clock watch
`timescale 1ns/1ps

module tde_gate_watch
  import tde_pkg::*;
  import tde_model::*;
(
  input logic              core_clk,
  input logic [SLICES-1:0] slice_clk
);

  // The slice input register takes a header 4 cycles after it moves on the work port, and the first beat of
  // an inline-only WR is in the slice's egress FIFO 12 cycles after its last beat moved (latency budget).
  localparam int HEADER_IN = 4;
  localparam int FIRST_BEAT = 12;
  localparam int HISTORY = 4096;

  // Each reset reaches the slice gates through its synchronizers, the ring reset through both domains' own
  localparam int CORE_RESET_IN = 4;
  localparam int RING_RESET_IN = 20;

  // Cycles between an event at the bench's ports and its effect on the enable, measured on the RTL
  localparam int LATE = 8;
  localparam int EARLY = 4;

  // A frame reaches the top's node and wakes the addressed slice within six ring cycles, and leaves the
  // addressed node at most eight ring cycles before its last word leaves the ring
  localparam int RING_WAKE = 6 * 5;
  localparam int RING_EXIT = 8 * 5;

  int unsigned edges [SLICES];
  int unsigned edges_seen [SLICES];
  bit ran [SLICES][HISTORY];
  longint must_until [SLICES];
  longint may_until [SLICES];
  int open_reads_before [SLICES];
  longint core_reset_start;
  longint ring_reset_start;
  longint reset_release;
  longint reset_lag;
  bit ring_reset_before;
  bit core_reset_before;

  // Ring frame in flight
  int ring_words_in;
  int ring_words_out;
  int ring_slice;
  longint ring_start;

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    always @(posedge slice_clk[s]) begin
      edges[s]++;
    end
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      must_until[s] = 0;
      may_until[s] = 0;
      open_reads_before[s] = 0;
    end
    core_reset_start = 0;
    ring_reset_start = 0;
    reset_release = 0;
    ring_reset_before = 1'b1;
    core_reset_before = 1'b1;
    ring_words_in = 0;
    ring_words_out = 0;
    ring_slice = -1;
    ring_start = 0;
    $display("gate watch: checking the slice clocks against the model's activity");
  end

  // Follow ring frames at the ports
  always @(posedge tde_tb.ring_clk) begin
    if (!tde_tb.ring_rst_n) begin
      ring_words_in = 0;
      ring_words_out = 0;
      ring_slice = -1;
    end else begin
      if (tde_tb.ring_in_valid === 1'b1) begin
        if (ring_words_in == 0) begin
          ring_slice = int'(tde_tb.ring_in_data[RING_HOP_LSB +: 3]) - 1;
          ring_start = tde_tb.cycle;
          ring_words_out = 0;
        end
        ring_words_in = (ring_words_in + 1) % RING_WORDS;
      end
      if (tde_tb.ring_out_valid === 1'b1 && ring_slice >= 0) begin
        ring_words_out++;
        if (ring_words_out == RING_WORDS) begin
          check_ring_access(ring_slice, ring_start, tde_tb.cycle);
          ring_slice = -1;
        end
      end
    end
  end

  // A ring access to a slice runs its clock from its wake until the frame has left the addressed node
  function automatic void check_ring_access(int slice, longint start, longint finish);
    if (slice < 0 || slice >= SLICES) begin
      return;
    end
    if (finish - start >= HISTORY) begin
      tde_tb.fail($sformatf("gate watch: ring access to slice %0d took %0d cycles", slice, finish - start));
      return;
    end
    for (longint c = start + RING_WAKE; c <= finish - RING_EXIT; c++) begin
      if (!ran[slice][c % HISTORY]) begin
        tde_tb.fail($sformatf("gate watch: slice %0d clock stopped at cycle %0d during a ring access to it (cycles %0d to %0d)",
                              slice, c, start, finish));
        return;
      end
    end
    if (may_until[slice] < finish) begin
      may_until[slice] = finish;
    end
  endfunction

  // Judge each core cycle once the cycle's edges have passed
  always @(negedge core_clk) begin
    if (!tde_tb.finished) begin
      judge(tde_tb.cycle);
    end
  end

  function automatic void judge(longint now);
    bit active [SLICES];
    int open_reads [SLICES];
    bit running;
    string why;
    WorkRequest request;

    // Find what each slice may be doing, from the model
    for (int s = 0; s < SLICES; s++) begin
      active[s] = 1'b0;
      open_reads[s] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      foreach (tde_tb.board.waiting[q][i]) begin
        request = tde_tb.board.waiting[q][i];
        active[request.slice] = 1'b1;
        open_reads[request.slice] += request.open_reads;
        if (!request.failed && request.accepted_cycle >= 0 && now >= request.accepted_cycle + HEADER_IN
            && must_until[request.slice] < request.accepted_cycle + FIRST_BEAT + GATE_HOLD_CYCLES - EARLY) begin
          must_until[request.slice] = request.accepted_cycle + FIRST_BEAT + GATE_HOLD_CYCLES - EARLY;
        end
      end
    end
    if (tde_tb.work_current != null && tde_tb.work_beat > 0) begin
      active[int'(tde_tb.work_current.beats[0][HDR_SLICE_LSB +: 2])] = 1'b1;
    end
    if (tde_tb.in_packet && tde_tb.packet_request != null) begin
      active[tde_tb.packet_request.slice] = 1'b1;
    end
    if (ring_slice >= 0 && ring_slice < SLICES) begin
      active[ring_slice] = 1'b1;
    end

    // Resets run every slice clock until they have passed their synchronizers
    reset_release = 0;
    reset_lag = 0;
    if (!tde_tb.core_rst_n && !core_reset_before) begin
      core_reset_start = now;
    end else if (tde_tb.core_rst_n && core_reset_before) begin
      reset_release = now;
      reset_lag = CORE_RESET_IN;
    end
    core_reset_before = !tde_tb.core_rst_n;
    if (!tde_tb.ring_rst_n && !ring_reset_before) begin
      ring_reset_start = now;
    end else if (tde_tb.ring_rst_n && ring_reset_before) begin
      reset_release = now;
      reset_lag = RING_RESET_IN;
    end
    ring_reset_before = !tde_tb.ring_rst_n;

    for (int s = 0; s < SLICES; s++) begin
      running = edges[s] != edges_seen[s];
      edges_seen[s] = edges[s];
      ran[s][now % HISTORY] = running;
      if (core_reset_before || ring_reset_before || reset_release > 0) begin
        active[s] = 1'b1;
      end
      if (active[s] && may_until[s] < now + reset_lag) begin
        may_until[s] = now + reset_lag;
      end

      // Reads ended and resets released hold the clock for GATE_HOLD_CYCLES
      if (open_reads[s] == 0 && open_reads_before[s] > 0 && must_until[s] < now + GATE_HOLD_CYCLES - EARLY) begin
        must_until[s] = now + GATE_HOLD_CYCLES - EARLY;
      end
      open_reads_before[s] = open_reads[s];
      if (reset_release > 0 && must_until[s] < reset_release + GATE_HOLD_CYCLES - EARLY) begin
        must_until[s] = reset_release + GATE_HOLD_CYCLES - EARLY;
      end

      // Running when the specification needs it
      why = "";
      if (now <= must_until[s]) begin
        why = "within GATE_HOLD_CYCLES of its last activity";
      end
      if (open_reads[s] > 0) begin
        why = $sformatf("with %0d reads open", open_reads[s]);
      end
      if (core_reset_before && now - core_reset_start > CORE_RESET_IN) begin
        why = "in core reset";
      end
      if (ring_reset_before && now - ring_reset_start > RING_RESET_IN) begin
        why = "in ring reset";
      end
      if (why != "" && now > CORE_RESET_IN && (!running || tde_tb.injecting("gate_missed"))) begin
        tde_tb.fail($sformatf("gate watch: slice %0d clock stopped at cycle %0d %s", s, now, why));
      end

      // Stopped GATE_HOLD_CYCLES after it
      if (running && now > may_until[s] + GATE_HOLD_CYCLES + LATE
          || (running && now > 1000 && tde_tb.injecting("gate_late"))) begin
        tde_tb.fail($sformatf("gate watch: slice %0d clock ran at cycle %0d, %0d cycles after its last activity at cycle %0d",
                              s, now, now - may_until[s], may_until[s]));
        may_until[s] = now;
      end
    end
  endfunction

endmodule

// The project's own RTL runs bind the watch into the bench. It is not one of the bench's files, because the
// sign-off does not let its bench reach inside the engine.
bind tde_tb tde_gate_watch u_gate_watch (
  .core_clk  (core_clk),
  .slice_clk ({dut.u_slice3.core_clk, dut.u_slice2.core_clk, dut.u_slice1.core_clk, dut.u_slice0.core_clk})
);
