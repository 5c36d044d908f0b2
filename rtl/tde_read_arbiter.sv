// Host read request arbiter
module tde_read_arbiter
  import tde_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Requests from the slices
  input  logic [SLICES-1:0]                            rd_valid,
  input  logic [SLICES-1:0][ENTRY_ADDR_BITS-1:0]       rd_addr,
  input  logic [SLICES-1:0][8:0]                       rd_len,
  input  logic [SLICES-1:0][STAGING_ROW_BITS-1:0]      rd_row,
  input  logic [SLICES-1:0][WR_SLOT_BITS-1:0]          rd_wr_slot,
  output logic [SLICES-1:0]                            rd_credit,
  input  logic [SLICES-1:0]                            slice_awake,

  // Tag allocator
  output logic                                         alloc_request,
  output logic [1:0]                                   alloc_slice,
  output logic [WR_SLOT_BITS-1:0]                      alloc_wr_slot,
  output logic [STAGING_ROW_BITS-1:0]                  alloc_row,
  output logic [2:0]                                   alloc_last_beat,
  input  logic                                         alloc_grant,
  input  logic [TAG_BITS-1:0]                          alloc_tag,

  // Released tags
  input  logic                                         free_valid,
  input  logic [1:0]                                   free_slice,

  // Host read port
  output logic                                         read_valid,
  input  logic                                         read_ready,
  output logic [63:0]                                  read_addr,
  output logic [11:0]                                  read_len,
  output logic [TAG_BITS-1:0]                          read_tag,

  // Slices with reads queued or in flight
  output logic [SLICES-1:0]                            reads_pending,

  // Slice whose credits hold up the work stream at dispatch
  input  logic                                         waiting_valid,
  input  logic [1:0]                                   waiting_slice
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

  // Read pacing: a read of n beats takes n tokens, and a token comes back each cycle up to READ_PACE_BEATS
  localparam int READ_PACE_BEATS = 128;
  localparam int PACE_BITS = $clog2(READ_PACE_BEATS + 1);

  localparam int DRAIN_BITS = $clog2(CPL_DRAIN_CYCLES + 1);
  localparam int OUTSTANDING_BITS = $clog2(TAGS + 1);

  // Request queues, two entries per slice
  logic [SLICES-1:0][READ_CREDITS-1:0][ENTRY_ADDR_BITS-1:0]  queue_addr;
  logic [SLICES-1:0][READ_CREDITS-1:0][8:0]                  queue_len;
  logic [SLICES-1:0][READ_CREDITS-1:0][STAGING_ROW_BITS-1:0] queue_row;
  logic [SLICES-1:0][READ_CREDITS-1:0][WR_SLOT_BITS-1:0]     queue_wr_slot;
  logic [SLICES-1:0]                                         queue_write;
  logic [SLICES-1:0]                                         queue_read;
  logic [SLICES-1:0][1:0]                                    queue_count;
  logic [SLICES-1:0]                                         queue_ready;

  // Round robin pick
  logic [1:0]                      last_slice;
  logic                            pick_valid;
  logic [1:0]                      pick_slice;
  logic                            pick_take;

  // Picked request waiting for a tag
  logic                            held_valid;
  logic [1:0]                      held_slice;
  logic [ENTRY_ADDR_BITS-1:0]      held_addr;
  logic [8:0]                      held_len;
  logic [STAGING_ROW_BITS-1:0]     held_row;
  logic [WR_SLOT_BITS-1:0]         held_wr_slot;
  logic [3:0]                      held_beats;

  // Read pacing
  logic [PACE_BITS-1:0]            pace_tokens;
  logic                            pace_ok;

  // Drain window after reset
  logic [DRAIN_BITS-1:0]           drain_count;
  logic                            draining;

  logic [SLICES-1:0][OUTSTANDING_BITS-1:0] outstanding;
  logic                                    granted;
  logic [1:0]                              granted_slice;

  // Queue each slice's requests
  // The entry under the write pointer loads every cycle while the slice is awake and the queue has room, and the
  // pointer moves on rd_valid. Its clock gate thus has an enable timed at the top rather than at the slice pin.
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic take_hit;
    logic has_room;

    assign take_hit = pick_take && (pick_slice == 2'(s));
    assign has_room = (queue_count[s] != 2'(READ_CREDITS));
    assign queue_ready[s] = (queue_count[s] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[s] <= 1'b0;
        queue_read[s] <= 1'b0;
        queue_count[s] <= 2'd0;
      end else begin
        if (rd_valid[s]) begin
          queue_write[s] <= !queue_write[s];
        end
        if (take_hit) begin
          queue_read[s] <= !queue_read[s];
        end
        if (rd_valid[s] != take_hit) begin
          queue_count[s] <= rd_valid[s] ? queue_count[s] + 2'd1 : queue_count[s] - 2'd1;
        end
      end
    end

    for (genvar e = 0; e < READ_CREDITS; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (slice_awake[s] && has_room && (queue_write[s] == 1'(e))) begin
          queue_addr[s][e] <= rd_addr[s];
          queue_len[s][e] <= rd_len[s];
          queue_row[s][e] <= rd_row[s];
          queue_wr_slot[s][e] <= rd_wr_slot[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && rd_valid[s]) begin
        assert (has_room && slice_awake[s])
          else $error("slice %0d sent a read request without a credit", s);
      end
    end
  end

  // Pick the slice that dispatch waits for, else the next slice after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick_slice = last_slice;
    for (int step = SLICES; step >= 1; step--) begin
      if (queue_ready[2'(last_slice + 2'(step))]) begin
        pick_valid = 1'b1;
        pick_slice = 2'(last_slice + 2'(step));
      end
    end
    if (waiting_valid && queue_ready[waiting_slice]) begin
      pick_slice = waiting_slice;
    end
  end

  assign pick_take = pick_valid && (!held_valid || alloc_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'(SLICES - 1);
      rd_credit <= '0;
      held_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rd_credit[s] <= pick_take && (pick_slice == 2'(s));
      end
      if (pick_take) begin
        last_slice <= pick_slice;
        held_valid <= 1'b1;
      end else if (alloc_grant) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      held_slice <= pick_slice;
      held_addr <= queue_addr[pick_slice][queue_read[pick_slice]];
      held_len <= queue_len[pick_slice][queue_read[pick_slice]];
      held_row <= queue_row[pick_slice][queue_read[pick_slice]];
      held_wr_slot <= queue_wr_slot[pick_slice][queue_read[pick_slice]];
      held_beats <= 4'(queue_len[pick_slice][queue_read[pick_slice]][8:5])
                    + 4'(queue_len[pick_slice][queue_read[pick_slice]][4:0] != 5'd0);
    end
  end

  // Pace the reads at one beat a cycle on average
  // The completion port returns at most one beat a cycle. Reads issued faster come due together at the host, whose
  // beats then interleave over many WRs, so that none of them completes until most of the burst is in.
  assign pace_ok = (pace_tokens >= PACE_BITS'(held_beats));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_tokens <= PACE_BITS'(READ_PACE_BEATS);
    end else begin
      pace_tokens <= pace_tokens + PACE_BITS'(pace_tokens != PACE_BITS'(READ_PACE_BEATS))
                     - (alloc_grant ? PACE_BITS'(held_beats) : '0);
    end
  end

  // Ask for a tag once the read port is free, the drain is over and the pace allows the read
  assign alloc_request = held_valid && !read_valid && !draining && pace_ok;
  assign alloc_slice = held_slice;
  assign alloc_wr_slot = held_wr_slot;
  assign alloc_row = held_row;
  assign alloc_last_beat = 3'(held_len[8:5] + {3'd0, (held_len[4:0] != 5'd0)} - 4'd1);

  // Drive the host read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_valid) begin
      read_valid <= !read_ready;
    end else begin
      read_valid <= alloc_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      read_addr <= {{(64 - ENTRY_ADDR_BITS){1'b0}}, held_addr};
      read_len <= 12'(held_len);
      read_tag <= alloc_tag;
    end
  end

  // Hold off reads for the drain window after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      draining <= 1'b1;
    end else if (draining) begin
      drain_count <= drain_count + DRAIN_BITS'(1);
      draining <= (drain_count != DRAIN_BITS'(CPL_DRAIN_CYCLES - 1));
    end
  end

  // Register the grant for the per-slice counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= alloc_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      granted_slice <= held_slice;
    end
  end

  // Count reads in flight per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_outstanding
    logic issue_hit;
    logic free_hit;

    assign issue_hit = granted && (granted_slice == 2'(s));
    assign free_hit = free_valid && (free_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
      end else if (issue_hit != free_hit) begin
        outstanding[s] <= issue_hit ? outstanding[s] + OUTSTANDING_BITS'(1) : outstanding[s] - OUTSTANDING_BITS'(1);
      end
    end

    assign reads_pending[s] = (outstanding[s] != '0) || queue_ready[s] || (held_valid && (held_slice == 2'(s)))
                              || (granted && (granted_slice == 2'(s)));
  end

endmodule
