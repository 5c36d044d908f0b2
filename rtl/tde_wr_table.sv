// Work request table
module tde_wr_table
  import tde_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Slot allocation and header fields
  output logic                                   slot_available,
  output logic [WR_SLOT_BITS-1:0]                slot_candidate,
  input  logic                                   header_valid,
  input  logic [8:0]                             header_inline_length,
  input  logic [2:0]                             header_gather_count,
  input  logic [15:0]                            header_user,

  // Gather lengths and packet length
  input  logic                                   lengths_valid,
  input  logic [WR_SLOT_BITS-1:0]                lengths_slot,
  input  logic [MAX_GATHER*13-1:0]               lengths,
  input  logic [12:0]                            lengths_total,

  // First inline row
  input  logic                                   inline_head_valid,
  input  logic [WR_SLOT_BITS-1:0]                inline_head_slot,
  input  logic [INLINE_ROW_BITS-1:0]             inline_head_row,

  // Queue link and abort
  input  logic                                   link_valid,
  input  logic [WR_SLOT_BITS-1:0]                link_slot,
  input  logic [QUEUE_BITS-1:0]                  link_queue,
  input  logic                                   link_gathered,
  input  logic                                   abort_valid,
  input  logic [WR_SLOT_BITS-1:0]                abort_slot,

  // Prefetch lists and lookups
  output logic [QUEUES_PER_SLICE-1:0]            fetch_waiting,
  output logic [QUEUES_PER_SLICE*WR_SLOT_BITS-1:0] fetch_head,
  input  logic                                   fetch_pop_valid,
  input  logic [QUEUE_BITS-1:0]                  fetch_pop_queue,
  input  logic [WR_SLOT_BITS-1:0]                fetch_pop_slot,
  input  logic [WR_SLOT_BITS-1:0]                lookup_slot,
  output logic [2:0]                             lookup_gather_count,
  output logic [MAX_GATHER*13-1:0]               lookup_lengths,
  input  logic                                   issue_valid,
  input  logic [WR_SLOT_BITS-1:0]                issue_slot,
  input  logic                                   issue_last,
  input  logic                                   slot_head_valid,
  input  logic [WR_SLOT_BITS-1:0]                slot_head_wr,
  input  logic [STAGING_SLOT_BITS-1:0]           slot_head_value,

  // Completion write-back notices
  input  logic                                   wb_valid,
  input  logic [WR_SLOT_BITS-1:0]                wb_wr_slot,
  input  logic                                   wb_last,
  input  logic                                   wb_error,

  // Queue arbiter
  output logic [QUEUES_PER_SLICE-1:0]            queue_filled,
  output logic [QUEUES_PER_SLICE-1:0]            queue_ready,
  output logic [QUEUES_PER_SLICE*WR_SLOT_BITS-1:0] queue_head,
  output logic [QUEUES_PER_SLICE-1:0]            link_bypass,
  input  logic                                   remove_valid,
  input  logic [QUEUE_BITS-1:0]                  remove_queue,
  input  logic [WR_SLOT_BITS-1:0]                remove_slot,
  input  logic [WR_SLOT_BITS-1:0]                pick_slot,
  output logic [8:0]                             pick_inline_length,
  output logic [INLINE_ROW_BITS-1:0]             pick_inline_head,
  output logic [2:0]                             pick_gather_count,
  output logic [MAX_GATHER*13-1:0]               pick_lengths,
  output logic [STAGING_SLOT_BITS-1:0]           pick_slot_head,
  output logic [15:0]                            pick_user,
  output logic [12:0]                            pick_length,
  output logic                                   pick_poisoned,

  // Release and credits
  input  logic                                   release_valid,
  input  logic [WR_SLOT_BITS-1:0]                release_slot,
  output logic                                   slot_credit,
  output logic [WR_SLOT_BITS:0]                  slots_used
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
  localparam int QI = $clog2(QUEUES_PER_SLICE);

  // Per-WR state
  logic [WR_SLOTS-1:0]          in_use;
  logic [WR_SLOTS-1:0]          linked;
  logic [WR_SLOTS-1:0]          all_issued;
  logic [WR_SLOTS-1:0]          poisoned;
  logic [4:0]                   outstanding [WR_SLOTS];
  logic [8:0]                   inline_length [WR_SLOTS];
  logic [INLINE_ROW_BITS-1:0]   inline_head [WR_SLOTS];
  logic [2:0]                   gather_count [WR_SLOTS];
  logic [MAX_GATHER*13-1:0]     gather_length [WR_SLOTS];
  logic [12:0]                  total_length [WR_SLOTS];
  logic [15:0]                  user [WR_SLOTS];
  logic [STAGING_SLOT_BITS-1:0] slot_head [WR_SLOTS];
  logic [W-1:0]                 queue_next [WR_SLOTS];
  logic [W-1:0]                 fetch_next [WR_SLOTS];

  // Per-queue lists
  logic [W-1:0]                 queue_first [Q];
  logic [W-1:0]                 queue_last [Q];
  logic [Q-1:0]                 fetch_filled;
  logic [W-1:0]                 fetch_first [Q];
  logic [W-1:0]                 fetch_last [Q];

  // Allocate WR slots, skipping the current candidate
  logic [WR_SLOTS-1:0] candidate_mask;
  logic [WR_SLOTS-1:0] search_mask;
  logic                search_found;
  logic [W-1:0]        search_slot;

  always_comb begin
    candidate_mask = '0;
    candidate_mask[slot_candidate] = slot_available;
    search_mask = ~in_use & ~candidate_mask;
    search_found = 1'b0;
    search_slot = '0;
    for (int s = WR_SLOTS - 1; s >= 0; s--) begin
      if (search_mask[s]) begin
        search_found = 1'b1;
        search_slot = W'(s);
      end
    end
  end

  logic slots_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_changed <= 1'b1;
      slot_available <= 1'b0;
      slot_candidate <= '0;
    end else begin
      slots_changed <= release_valid || abort_valid;
      if (header_valid || slots_changed) begin
        slot_available <= search_found || (slot_available && !header_valid);
        if (search_found) begin
          slot_candidate <= search_slot;
        end
      end
    end
  end

  // Update per-WR flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      linked <= '0;
      all_issued <= '0;
      poisoned <= '0;
    end else begin
      for (int s = 0; s < WR_SLOTS; s++) begin
        if (header_valid && (slot_candidate == W'(s))) begin
          in_use[s] <= 1'b1;
          linked[s] <= 1'b0;
          all_issued[s] <= (header_gather_count == 3'd0);
          poisoned[s] <= 1'b0;
        end else begin
          if ((release_valid && (release_slot == W'(s))) || (abort_valid && (abort_slot == W'(s)))) begin
            in_use[s] <= 1'b0;
          end
          if (link_valid && (link_slot == W'(s))) begin
            linked[s] <= 1'b1;
          end
          if (issue_valid && issue_last && (issue_slot == W'(s))) begin
            all_issued[s] <= 1'b1;
          end
          if (wb_valid && wb_error && (wb_wr_slot == W'(s))) begin
            poisoned[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Count outstanding reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WR_SLOTS; s++) begin
        outstanding[s] <= '0;
      end
    end else begin
      for (int s = 0; s < WR_SLOTS; s++) begin
        if (header_valid && (slot_candidate == W'(s))) begin
          outstanding[s] <= '0;
        end else if ((issue_valid && (issue_slot == W'(s))) != (wb_valid && wb_last && (wb_wr_slot == W'(s)))) begin
          outstanding[s] <= (issue_valid && (issue_slot == W'(s))) ? outstanding[s] + 1'b1 : outstanding[s] - 1'b1;
        end
      end
    end
  end

  // Write the descriptor fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < WR_SLOTS; s++) begin
      if (header_valid && (slot_candidate == W'(s))) begin
        inline_length[s] <= header_inline_length;
        gather_count[s] <= header_gather_count;
        user[s] <= header_user;
      end
      if (header_valid && (slot_candidate == W'(s))) begin
        total_length[s] <= 13'(header_inline_length);
      end else if (lengths_valid && (lengths_slot == W'(s))) begin
        total_length[s] <= lengths_total;
      end
      if (lengths_valid && (lengths_slot == W'(s))) begin
        gather_length[s] <= lengths;
      end
      if (inline_head_valid && (inline_head_slot == W'(s))) begin
        inline_head[s] <= inline_head_row;
      end
      if (slot_head_valid && (slot_head_wr == W'(s))) begin
        slot_head[s] <= slot_head_value;
      end
    end
  end

  // Judge readiness
  logic [WR_SLOTS-1:0] wr_ready;

  always_comb begin
    for (int s = 0; s < WR_SLOTS; s++) begin
      wr_ready[s] = in_use[s] && linked[s] && all_issued[s] && (outstanding[s] == '0);
    end
  end

  // Maintain the per-queue lists in WR order
  logic [W-1:0] removed_next;
  logic [W-1:0] popped_next;
  logic [W-1:0] append_tail;
  logic [W-1:0] append_fetch_tail;
  logic         append_queue;
  logic         append_fetch;

  assign removed_next = queue_next[remove_slot];
  assign popped_next = fetch_next[fetch_pop_slot];
  assign append_tail = queue_last[link_queue[QI-1:0]];
  assign append_fetch_tail = fetch_last[link_queue[QI-1:0]];
  assign append_queue = link_valid && queue_filled[link_queue[QI-1:0]];
  assign append_fetch = link_valid && link_gathered && fetch_filled[link_queue[QI-1:0]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < WR_SLOTS; s++) begin
      if (append_queue && (append_tail == W'(s))) begin
        queue_next[s] <= link_slot;
      end
      if (append_fetch && (append_fetch_tail == W'(s))) begin
        fetch_next[s] <= link_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_filled <= '0;
      fetch_filled <= '0;
    end else begin
      for (int q = 0; q < Q; q++) begin
        if (remove_valid && (remove_queue == QUEUE_BITS'(q)) && (remove_slot == queue_last[q])) begin
          queue_filled[q] <= link_valid && (link_queue == QUEUE_BITS'(q));
        end else if (link_valid && (link_queue == QUEUE_BITS'(q))) begin
          queue_filled[q] <= 1'b1;
        end
        if (fetch_pop_valid && (fetch_pop_queue == QUEUE_BITS'(q)) && (fetch_pop_slot == fetch_last[q])) begin
          fetch_filled[q] <= link_valid && link_gathered && (link_queue == QUEUE_BITS'(q));
        end else if (link_valid && link_gathered && (link_queue == QUEUE_BITS'(q))) begin
          fetch_filled[q] <= 1'b1;
        end
      end
    end
  end

  // A link into a list that empties in the same cycle becomes its head
  always_ff @(posedge clk) begin
    for (int q = 0; q < Q; q++) begin
      if (remove_valid && (remove_queue == QUEUE_BITS'(q))) begin
        queue_first[q] <= (remove_slot == queue_last[q]) ? link_slot : removed_next;
      end else if (link_valid && (link_queue == QUEUE_BITS'(q)) && !queue_filled[q]) begin
        queue_first[q] <= link_slot;
      end
      if (link_valid && (link_queue == QUEUE_BITS'(q))) begin
        queue_last[q] <= link_slot;
      end
      if (fetch_pop_valid && (fetch_pop_queue == QUEUE_BITS'(q))) begin
        fetch_first[q] <= (fetch_pop_slot == fetch_last[q]) ? link_slot : popped_next;
      end else if (link_valid && link_gathered && (link_queue == QUEUE_BITS'(q)) && !fetch_filled[q]) begin
        fetch_first[q] <= link_slot;
      end
      if (link_valid && link_gathered && (link_queue == QUEUE_BITS'(q))) begin
        fetch_last[q] <= link_slot;
      end
    end
  end

  // Report queue heads
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      queue_ready[q] = queue_filled[q] && wr_ready[queue_first[q]];
      queue_head[W*q +: W] = queue_first[q];
      fetch_head[W*q +: W] = fetch_first[q];
      link_bypass[q] = link_valid && !link_gathered && (link_queue == QUEUE_BITS'(q)) && !queue_filled[q];
    end
    fetch_waiting = fetch_filled;
  end

  // Read fields for the prefetch and the pick
  assign lookup_gather_count = gather_count[lookup_slot];
  assign lookup_lengths = gather_length[lookup_slot];

  assign pick_inline_length = inline_length[pick_slot];
  assign pick_inline_head = inline_head[pick_slot];
  assign pick_gather_count = gather_count[pick_slot];
  assign pick_lengths = gather_length[pick_slot];
  assign pick_slot_head = slot_head[pick_slot];
  assign pick_user = user[pick_slot];
  assign pick_length = total_length[pick_slot];
  assign pick_poisoned = poisoned[pick_slot];

  // Return slot credits one a cycle
  logic [W:0] credit_pending;
  logic [W:0] credit_total;

  assign credit_total = credit_pending + (W + 1)'(release_valid) + (W + 1)'(abort_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      slot_credit <= 1'b0;
    end else begin
      slot_credit <= (credit_total != '0);
      if (credit_total != '0) begin
        credit_pending <= credit_total - 1'b1;
      end
    end
  end

  // Count slots in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else if (header_valid || release_valid || abort_valid) begin
      slots_used <= slots_used + (W + 1)'(header_valid) - (W + 1)'(release_valid) - (W + 1)'(abort_valid);
    end
  end

  // Check the bookkeeping
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(wb_valid && !in_use[wb_wr_slot]))
        else $error("WR table: write-back for a free WR slot");
      assert (!(wb_valid && wb_last && (outstanding[wb_wr_slot] == '0) && !(issue_valid && (issue_slot == wb_wr_slot))))
        else $error("WR table: read completed with none outstanding");
      assert (!(release_valid && !in_use[release_slot]))
        else $error("WR table: release of a free WR slot");
      assert (!(release_valid && abort_valid && (release_slot == abort_slot)))
        else $error("WR table: release and abort of one WR slot");
      assert (!(header_valid && !slot_available))
        else $error("WR table: header without a free WR slot");
      assert (!(remove_valid && (!queue_filled[remove_queue[QI-1:0]] || (queue_first[remove_queue[QI-1:0]] != remove_slot))))
        else $error("WR table: removal of a WR that is not its queue head");
      assert (!(fetch_pop_valid && (!fetch_filled[fetch_pop_queue[QI-1:0]] || (fetch_first[fetch_pop_queue[QI-1:0]] != fetch_pop_slot))))
        else $error("WR table: fetch pop of a WR that is not its list head");
    end
  end

endmodule
