// Staging reservation and host reads
module tde_prefetch
  import tde_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Fetch lists of the WR table
  input  logic [QUEUES_PER_SLICE-1:0]                  fetch_waiting,
  input  logic [QUEUES_PER_SLICE*WR_SLOT_BITS-1:0]     fetch_head,
  output logic                                         fetch_pop_valid,
  output logic [QUEUE_BITS-1:0]                        fetch_pop_queue,
  output logic [WR_SLOT_BITS-1:0]                      fetch_pop_slot,
  output logic [WR_SLOT_BITS-1:0]                      lookup_slot,
  input  logic [2:0]                                   lookup_gather_count,
  input  logic [MAX_GATHER*13-1:0]                     lookup_lengths,
  output logic                                         issue_valid,
  output logic [WR_SLOT_BITS-1:0]                      issue_slot,
  output logic                                         issue_last,
  output logic                                         slot_head_valid,
  output logic [WR_SLOT_BITS-1:0]                      slot_head_wr,
  output logic [STAGING_SLOT_BITS-1:0]                 slot_head_value,

  // Gather store read
  output logic                                         entry_read,
  output logic [6:0]                                   entry_address,
  input  logic [63:0]                                  entry_data,

  // Configuration
  input  logic [QUEUES_PER_SLICE*7-1:0]                staging_limit,

  // Slot releases from the sequencer
  input  logic                                         slot_release_valid,
  input  logic [STAGING_SLOT_BITS-1:0]                 slot_release_slot,

  // Read requests
  output logic                                         rd_valid,
  output logic [ENTRY_ADDR_BITS-1:0]                   rd_addr,
  output logic [8:0]                                   rd_len,
  output logic [STAGING_ROW_BITS-1:0]                  rd_row,
  output logic [WR_SLOT_BITS-1:0]                      rd_wr_slot,
  input  logic                                         rd_credit,

  // Slot chains and pool state
  output logic [STAGING_SLOTS*STAGING_SLOT_BITS-1:0]   staging_next,
  output logic [STAGING_SLOT_BITS:0]                   pool_free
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

  localparam int Q = QUEUES_PER_SLICE;
  localparam int W = WR_SLOT_BITS;
  localparam int P = STAGING_SLOT_BITS;
  localparam int QI = $clog2(QUEUES_PER_SLICE);

  typedef enum logic [3:0] {
    CHOOSE,
    LOOKUP,
    MEASURE,
    SIZE,
    CHECK,
    ENTRY_READ,
    ENTRY_DATA,
    ALLOCATE,
    ISSUE
  } state_e;

  state_e state;

  // WR being fetched
  logic [QUEUE_BITS-1:0]      chosen_queue;
  logic [QUEUE_BITS-1:0]      last_queue;
  logic [W-1:0]               wr;
  logic [6:0]                 held_now;
  logic [6:0]                 limit_now;
  logic [12:0]                entry_length [MAX_GATHER];
  logic [7:0]                 entry_rows [MAX_GATHER];
  logic [2:0]                 entry_count;
  logic [1:0]                 entry_index;
  logic [4:0]                 slots_needed;

  // Read split state
  logic [ENTRY_ADDR_BITS-1:0] address;
  logic [12:0]                remaining;
  logic [7:0]                 row;
  logic [4:0]                 slots_taken;
  logic [P-1:0]               physical;
  logic [1:0]                 credits;

  // Pool state
  logic [Q-1:0]               blocked;
  logic [6:0]                 held [Q];
  logic [STAGING_SLOTS-1:0]   slot_free;
  logic [QUEUE_BITS-1:0]      owner [STAGING_SLOTS];
  logic                       release_valid;
  logic [P-1:0]               release_slot;
  logic [QUEUE_BITS-1:0]      release_owner;

  // Choose the next queue by round robin
  logic [Q-1:0]          candidates;
  logic [Q-1:0]          above_last;
  logic [Q-1:0]          upper;
  logic [Q-1:0]          upper_first;
  logic [Q-1:0]          any_first;
  logic [Q-1:0]          choice_onehot;
  logic [QUEUE_BITS-1:0] choice;

  always_comb begin
    candidates = fetch_waiting & ~blocked;
    for (int q = 0; q < Q; q++) begin
      above_last[q] = (QUEUE_BITS'(q) > last_queue);
    end
    upper = candidates & above_last;
    upper_first = upper & (~upper + 1'b1);
    any_first = candidates & (~candidates + 1'b1);
    choice_onehot = (upper != '0) ? upper_first : any_first;
    choice = '0;
    for (int q = 0; q < Q; q++) begin
      if (choice_onehot[q]) begin
        choice = choice | QUEUE_BITS'(q);
      end
    end
  end

  // Look up the chosen queue
  logic [W-1:0] chosen_head;
  logic [6:0]   chosen_held;
  logic [6:0]   chosen_limit;

  always_comb begin
    chosen_head = fetch_head[W*chosen_queue +: W];
    chosen_held = held[chosen_queue[QI-1:0]];
    chosen_limit = staging_limit[7*chosen_queue +: 7];
  end

  // Add up rows and slots
  logic [8:0] row_sum;

  always_comb begin
    row_sum = '0;
    for (int i = 0; i < MAX_GATHER; i++) begin
      row_sum = row_sum + 9'(entry_rows[i]);
    end
  end

  // Test the reservation
  logic       limit_ok;
  logic       pool_ok;
  logic       reserve;
  logic       refused;
  logic       owner_released;
  logic       owner_released_before;

  // A release of the chosen queue lands in its held count a cycle late, so a refusal waits for it
  assign owner_released = release_valid && (release_owner == chosen_queue);
  assign limit_ok = (held_now == 7'd0) || ((8'(held_now) + 8'(slots_needed)) <= 8'(limit_now));
  assign pool_ok = (pool_free >= (P + 1)'(slots_needed));
  assign reserve = (state == CHECK) && limit_ok && pool_ok;
  assign refused = (state == CHECK) && !limit_ok && !owner_released && !owner_released_before;

  // Split the current piece of the entry
  logic [3:0]  room_rows;
  logic [8:0]  room;
  logic        piece_last;
  logic [8:0]  piece_length;
  logic [3:0]  piece_rows;
  logic        need_slot;
  logic        issue;
  logic        wr_last_read;

  assign room_rows = 4'd8 - 4'(row[2:0]);
  assign room = {room_rows, 5'd0};
  assign piece_last = (remaining <= 13'(room));
  assign piece_length = piece_last ? 9'(remaining) : room;
  assign piece_rows = 4'((remaining + 13'd31) >> 5);
  assign need_slot = (row[7:3] == slots_taken);
  assign issue = (state == ISSUE) && (credits != 2'd0);
  assign wr_last_read = piece_last && (3'(entry_index) == entry_count - 3'd1);

  // Find a free physical slot
  logic         free_found;
  logic [P-1:0] free_slot;

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int s = STAGING_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_found = 1'b1;
        free_slot = P'(s);
      end
    end
  end

  // Step through one WR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CHOOSE;
      last_queue <= '0;
      entry_read <= 1'b0;
    end else begin
      entry_read <= 1'b0;
      case (state)
        CHOOSE: begin
          if (candidates != '0) begin
            last_queue <= choice;
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= MEASURE;
        end
        MEASURE: begin
          state <= SIZE;
        end
        SIZE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (refused) begin
            state <= CHOOSE;
          end else if (reserve) begin
            entry_read <= 1'b1;
            state <= ENTRY_READ;
          end
        end
        ENTRY_READ: begin
          state <= ENTRY_DATA;
        end
        ENTRY_DATA: begin
          state <= need_slot ? ALLOCATE : ISSUE;
        end
        ALLOCATE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (issue) begin
            if (!piece_last) begin
              state <= ALLOCATE;
            end else if (wr_last_read) begin
              state <= CHOOSE;
            end else begin
              entry_read <= 1'b1;
              state <= ENTRY_READ;
            end
          end
        end
        default: begin
          state <= CHOOSE;
        end
      endcase
    end
  end

  // Capture the WR and its sizes
  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      chosen_queue <= choice;
    end
    if (state == LOOKUP) begin
      wr <= chosen_head;
    end
    // Resample the held count every cycle up to the check, so that it misses at most the release of the cycle before
    if ((state == LOOKUP) || (state == MEASURE) || (state == SIZE) || (state == CHECK)) begin
      held_now <= chosen_held;
      limit_now <= chosen_limit;
    end
    if (state == MEASURE) begin
      entry_count <= lookup_gather_count;
      for (int i = 0; i < MAX_GATHER; i++) begin
        entry_length[i] <= lookup_lengths[13*i +: 13];
        entry_rows[i] <= 8'((lookup_lengths[13*i +: 13] + 13'd31) >> 5);
      end
    end
    if (state == SIZE) begin
      slots_needed <= 5'((row_sum + 9'd7) >> 3);
    end
  end

  assign lookup_slot = wr;

  // Entry lengths come from the WR table
  logic unused_entry_length;

  assign unused_entry_length = ^entry_data[63:ENTRY_ADDR_BITS];

  // Walk the entries and split them into reads
  always_ff @(posedge clk) begin
    if (reserve) begin
      entry_index <= '0;
      row <= '0;
      slots_taken <= '0;
    end
    if (state == ENTRY_DATA) begin
      address <= entry_data[ENTRY_ADDR_BITS-1:0];
      remaining <= entry_length[entry_index];
    end
    if (issue) begin
      if (piece_last) begin
        row <= row + 8'(piece_rows);
        entry_index <= entry_index + 1'b1;
      end else begin
        row <= {row[7:3] + 5'd1, 3'd0};
        address <= address + ENTRY_ADDR_BITS'(room);
        remaining <= remaining - 13'(room);
      end
    end
    if (state == ALLOCATE) begin
      physical <= free_slot;
      slots_taken <= slots_taken + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      entry_address <= {wr, 2'd0};
    end else if (issue && piece_last) begin
      entry_address <= {wr, entry_index + 2'd1};
    end
  end

  assign fetch_pop_valid = issue && wr_last_read;
  assign fetch_pop_queue = chosen_queue;
  assign fetch_pop_slot = wr;

  assign issue_valid = issue;
  assign issue_slot = wr;
  assign issue_last = wr_last_read;

  // Link each new slot behind the last one
  assign slot_head_valid = (state == ALLOCATE) && (slots_taken == '0);
  assign slot_head_wr = wr;
  assign slot_head_value = free_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      if ((state == ALLOCATE) && (slots_taken != '0) && (physical == P'(s))) begin
        staging_next[P*s +: P] <= free_slot;
      end
      if ((state == ALLOCATE) && (free_slot == P'(s))) begin
        owner[s] <= chosen_queue;
      end
    end
  end

  // Drive read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= address;
      rd_len <= piece_length;
      rd_row <= {physical, row[2:0]};
      rd_wr_slot <= wr;
    end
  end

  // Count read credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(READ_CREDITS);
    end else if (issue != rd_credit) begin
      credits <= issue ? credits - 1'b1 : credits + 1'b1;
    end
  end

  // Register slot releases with their owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      owner_released_before <= 1'b0;
    end else begin
      release_valid <= slot_release_valid;
      owner_released_before <= owner_released;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_release_valid) begin
      release_slot <= slot_release_slot;
      release_owner <= owner[slot_release_slot];
    end
  end

  // Keep the pool and per-queue counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      pool_free <= (P + 1)'(STAGING_SLOTS);
      blocked <= '0;
      for (int q = 0; q < Q; q++) begin
        held[q] <= '0;
      end
    end else begin
      if (state == ALLOCATE) begin
        slot_free[free_slot] <= 1'b0;
      end
      if (release_valid) begin
        slot_free[release_slot] <= 1'b1;
      end
      if (reserve || release_valid) begin
        pool_free <= pool_free + (P + 1)'(release_valid) - (reserve ? (P + 1)'(slots_needed) : '0);
      end
      for (int q = 0; q < Q; q++) begin
        if (release_valid && (release_owner == QUEUE_BITS'(q))) begin
          blocked[q] <= 1'b0;
        end else if (refused && (chosen_queue == QUEUE_BITS'(q))) begin
          blocked[q] <= 1'b1;
        end
        if ((reserve && (chosen_queue == QUEUE_BITS'(q))) || (release_valid && (release_owner == QUEUE_BITS'(q)))) begin
          held[q] <= held[q] + ((reserve && (chosen_queue == QUEUE_BITS'(q))) ? 7'(slots_needed) : 7'd0)
                             - 7'(release_valid && (release_owner == QUEUE_BITS'(q)));
        end
      end
    end
  end

  // Check the pool bookkeeping
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!((state == ALLOCATE) && !free_found))
        else $error("prefetch: no free staging slot for a reserved WR");
      assert (!(release_valid && slot_free[release_slot]))
        else $error("prefetch: release of a free staging slot");
      assert (!(rd_credit && (credits == 2'(READ_CREDITS))))
        else $error("prefetch: read credit beyond the initial grant");
      assert (!((state == MEASURE) && (lookup_gather_count == 3'd0)))
        else $error("prefetch: fetch list holds an inline-only WR");
      for (int q = 0; q < Q; q++) begin
        assert (!(blocked[q] && (held[q] == 7'd0)))
          else $error("prefetch: queue %0d skipped while it holds no staging slot", q);
      end
    end
  end

endmodule
