// Egress arbiter and output stage
module tde_egress_arbiter
  import tde_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Slice egress
  output logic [SLICES-1:0]             eg_credit,
  input  logic [SLICES-1:0]             eg_valid,
  input  logic [SLICES-1:0][255:0]      eg_data,
  input  logic [SLICES-1:0][31:0]       eg_keep,
  input  logic [SLICES-1:0]             eg_last,
  input  logic [SLICES-1:0][15:0]       eg_user,
  input  logic [SLICES-1:0]             slice_awake,
  output logic [SLICES-1:0]             beats_held,

  // Configuration
  input  logic [SLICES-1:0][3:0]        slice_weight,

  // Slice whose credits hold up the work stream at dispatch
  input  logic                          waiting_valid,
  input  logic [1:0]                    waiting_slice,

  // Egress port
  output logic                          egress_tvalid,
  input  logic                          egress_tready,
  output logic [255:0]                  egress_tdata,
  output logic [31:0]                   egress_tkeep,
  output logic                          egress_tlast,
  output logic [15:0]                   egress_tuser,

  output logic                          packet_out
);

  // The checks below start once the reset has held for RESET_CHECK_CYCLES cycles in a row. From an unknown start the
  // state means nothing before that, and a reset that flickers while the synchronizers settle has not acted.
  logic                            reset_seen = 1'b0;
  logic [RESET_CHECK_BITS-1:0]     reset_run = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_run == RESET_CHECK_BITS'(RESET_CHECK_CYCLES - 1)) begin
        reset_seen <= 1'b1;
      end else begin
        reset_run <= reset_run + RESET_CHECK_BITS'(1);
      end
    end else begin
      reset_run <= '0;
    end
  end

  localparam int BUFFER_BITS = $clog2(EGRESS_CREDITS);
  localparam int COUNT_BITS = $clog2(EGRESS_CREDITS + 1);
  localparam int BEAT_BITS = 256 + 32 + 1 + 16;
  localparam int LAST_BIT = 256 + 32;

  // Buffer per slice
  logic [SLICES-1:0][EGRESS_CREDITS-1:0][BEAT_BITS-1:0] buffer_beat;
  logic [SLICES-1:0][BUFFER_BITS-1:0]                   buffer_write;
  logic [SLICES-1:0][BUFFER_BITS-1:0]                   buffer_read;
  logic [SLICES-1:0][COUNT_BITS-1:0]                    buffer_count;
  logic [SLICES-1:0]                                    at_packet_start;
  logic [SLICES-1:0][BEAT_BITS-1:0]                     head_beat;
  logic [SLICES-1:0]                                    head_last;
  logic [SLICES-1:0]                                    packet_ready;
  logic [SLICES-1:0]                                    next_ready;

  // Grant and weighted round robin
  logic                                                 grant_valid;
  logic [1:0]                                           grant_slice;
  logic [1:0]                                           turn_slice;
  logic [3:0]                                           turn_left;
  logic [3:0]                                           pick_weight;
  logic [SLICES-1:0]                                    candidate;
  logic                                                 turn_stay;
  logic                                                 pick_valid;
  logic [1:0]                                           next_slice;
  logic [1:0]                                           pick_slice;
  logic                                                 pick_take;
  logic                                                 grant_pop;
  logic                                                 last_pop;

  // Preference for the slice that dispatch waits for
  localparam int PREFER_LIMIT = 3;

  logic                                                 wait_valid;
  logic [1:0]                                           wait_slice;
  logic                                                 prefer_valid;
  logic [1:0]                                           prefer_run;

  // Pop toward the spine bus
  logic                                                 pop;
  logic [1:0]                                           pop_slice;
  logic [BEAT_BITS-1:0]                                 pop_beat;

  // Spine bus registers, one per slice pair
  logic [1:0]                                           bus_valid;
  logic [1:0][BEAT_BITS-1:0]                            bus_beat;
  logic                                                 stage_valid;
  logic [BEAT_BITS-1:0]                                 stage_beat;
  logic                                                 stage_accept;
  logic                                                 stage_move;

  // Output skid buffer
  logic                                                 skid_valid;
  logic [BEAT_BITS-1:0]                                 skid_beat;
  logic                                                 out_free;

  // Fill each buffer from its slice
  // The entry under the write pointer loads every cycle while the slice is awake and the buffer has room, and the
  // pointer moves on eg_valid. Its clock gate thus has an enable timed at the top rather than at the slice pin.
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic pop_hit;
    logic has_room;

    assign pop_hit = pop && (pop_slice == 2'(s));
    assign has_room = (buffer_count[s] != COUNT_BITS'(EGRESS_CREDITS));
    assign head_beat[s] = buffer_beat[s][buffer_read[s]];
    assign head_last[s] = head_beat[s][LAST_BIT];
    assign packet_ready[s] = (buffer_count[s] != '0) && at_packet_start[s];
    assign next_ready[s] = (buffer_count[s] > COUNT_BITS'(1));
    assign beats_held[s] = (buffer_count[s] != '0);

    for (genvar e = 0; e < EGRESS_CREDITS; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (slice_awake[s] && has_room && (buffer_write[s] == BUFFER_BITS'(e))) begin
          buffer_beat[s][e] <= {eg_user[s], eg_last[s], eg_keep[s], eg_data[s]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_write[s] <= '0;
        buffer_read[s] <= '0;
        buffer_count[s] <= '0;
        at_packet_start[s] <= 1'b1;
        eg_credit[s] <= 1'b0;
      end else begin
        if (eg_valid[s]) begin
          buffer_write[s] <= (buffer_write[s] == BUFFER_BITS'(EGRESS_CREDITS - 1)) ? '0 : buffer_write[s] + BUFFER_BITS'(1);
        end
        if (pop_hit) begin
          buffer_read[s] <= (buffer_read[s] == BUFFER_BITS'(EGRESS_CREDITS - 1)) ? '0 : buffer_read[s] + BUFFER_BITS'(1);
          at_packet_start[s] <= head_last[s];
        end
        if (eg_valid[s] != pop_hit) begin
          buffer_count[s] <= eg_valid[s] ? buffer_count[s] + COUNT_BITS'(1) : buffer_count[s] - COUNT_BITS'(1);
        end
        eg_credit[s] <= pop_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && eg_valid[s]) begin
        assert (has_room && slice_awake[s])
          else $error("slice %0d sent an egress beat without a credit", s);
      end
    end
  end

  // Pick among slices whose buffer holds the start of a packet
  // During the last pop of a packet, the granted slice is ready again only if its next packet has begun to arrive.
  assign grant_pop = grant_valid && stage_accept && (buffer_count[grant_slice] != '0);
  assign last_pop = grant_pop && head_last[grant_slice];

  always_comb begin
    candidate = packet_ready;
    if (last_pop) begin
      candidate[grant_slice] = next_ready[grant_slice];
    end
  end

  // Register the slice that dispatch waits for
  // Dispatch sits in the west half of the spine, so the flag crosses to here flop to flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= waiting_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_slice <= waiting_slice;
  end

  // Serve first the slice that dispatch waits for
  // While the work stream waits for one slice's credits, every slice's input stops. That slice is picked ahead of
  // the turn, so that it returns its slots and rows before the other slices drain. Such a pick leaves the turn as it
  // was, and after PREFER_LIMIT of them in a row one pick follows the turn, so that every slice keeps its share.
  assign prefer_valid = wait_valid && candidate[wait_slice] && (prefer_run != 2'(PREFER_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_run <= 2'd0;
    end else if (pick_take) begin
      prefer_run <= prefer_valid ? prefer_run + 2'd1 : 2'd0;
    end
  end

  assign turn_stay = candidate[turn_slice] && (turn_left != 4'd0);

  always_comb begin
    next_slice = turn_slice;
    for (int step = SLICES; step >= 1; step--) begin
      if (candidate[2'(turn_slice + 2'(step))]) begin
        next_slice = 2'(turn_slice + 2'(step));
      end
    end
  end

  assign pick_valid = (candidate != '0);
  assign pick_slice = prefer_valid ? wait_slice : (turn_stay ? turn_slice : next_slice);
  assign pick_weight = (slice_weight[next_slice] == 4'd0) ? 4'd1 : slice_weight[next_slice];
  assign pick_take = pick_valid && (!grant_valid || last_pop);

  // Start each turn with the slice's weight, read at that moment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_slice <= 2'(SLICES - 1);
      turn_left <= 4'd0;
    end else if (pick_take && !prefer_valid) begin
      if (turn_stay) begin
        turn_left <= turn_left - 4'd1;
      end else begin
        turn_slice <= next_slice;
        turn_left <= pick_weight - 4'd1;
      end
    end
  end

  // Pop the granted slice, or a newly picked one at once
  assign stage_valid = (bus_valid != 2'b00);
  assign stage_move = stage_valid && !skid_valid;
  assign stage_accept = !stage_valid || !skid_valid;
  assign pop_slice = grant_valid ? grant_slice : pick_slice;
  assign pop = grant_valid ? grant_pop : (stage_accept && pick_valid);
  assign pop_beat = head_beat[pop_slice];

  // Hold the grant to the packet's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slice <= 2'd0;
    end else if (pick_take) begin
      grant_valid <= !(!grant_valid && pop && head_last[pick_slice]);
      grant_slice <= pick_slice;
    end else if (last_pop) begin
      grant_valid <= 1'b0;
    end
  end

  // Drive the spine bus of each slice pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 2'b00;
    end else if (stage_accept) begin
      for (int p = 0; p < 2; p++) begin
        bus_valid[p] <= pop && (pop_slice[0] == 1'(p));
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_bus
    always_ff @(posedge clk) begin
      if (pop && (pop_slice[0] == 1'(p))) begin
        bus_beat[p] <= pop_beat;
      end
    end
  end

  assign stage_beat = bus_valid[0] ? bus_beat[0] : bus_beat[1];

  // Output skid buffer, so that egress_tready only reaches flops
  assign out_free = !egress_tvalid || egress_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      egress_tvalid <= skid_valid || stage_move;
      skid_valid <= 1'b0;
    end else if (stage_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || stage_move)) begin
      {egress_tuser, egress_tlast, egress_tkeep, egress_tdata} <= skid_valid ? skid_beat : stage_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && stage_move) begin
      skid_beat <= stage_beat;
    end
  end

  // Count packets sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_out <= 1'b0;
    end else begin
      packet_out <= egress_tvalid && egress_tready && egress_tlast;
    end
  end

  // Check the spine bus
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (bus_valid != 2'b11)
        else $error("two egress beats met on the spine bus");
    end
  end

endmodule
