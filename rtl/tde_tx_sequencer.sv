// Transmit sequencer
module tde_tx_sequencer
  import tde_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Pick from the queue arbiter
  input  logic                                       pick_valid,
  output logic                                       seq_ready,
  input  logic [WR_SLOT_BITS-1:0]                    pick_wr_slot,
  input  logic [8:0]                                 pick_inline_len,
  input  logic [INLINE_ROW_BITS-1:0]                 pick_inline_head,
  input  logic [2:0]                                 pick_gather_count,
  input  logic [51:0]                                pick_gather_len,
  input  logic [STAGING_SLOT_BITS-1:0]               pick_slot_head,
  input  logic [15:0]                                pick_user,
  input  logic [12:0]                                pick_length,
  input  logic                                       pick_poisoned,

  // Link tables
  input  logic [INLINE_ROWS*INLINE_ROW_BITS-1:0]     inline_next,
  input  logic [STAGING_SLOTS*STAGING_SLOT_BITS-1:0] staging_next,

  // Inline buffer read port
  output logic                                       inline_rd_valid,
  output logic [INLINE_ROW_BITS-1:0]                 inline_rd_row,

  // Staging bank read ports
  output logic [1:0]                                 bank_rd_valid,
  output logic [1:0][7:0]                            bank_rd_address,
  input  logic [1:0]                                 bank_blocked,

  // Releases
  output logic                                       inline_release_valid,
  output logic [INLINE_ROW_BITS-1:0]                 inline_release_row,
  output logic                                       slot_release_valid,
  output logic [STAGING_SLOT_BITS-1:0]               slot_release_slot,
  output logic                                       wr_release_valid,
  output logic [WR_SLOT_BITS-1:0]                    wr_release_slot,
  output logic                                       wr_dropped,

  // Beat sent from the egress FIFO a cycle earlier
  input  logic                                       egress_sent,

  // Merge control, one cycle ahead of the row data
  output logic                                       merge_valid,
  output logic                                       merge_a_valid,
  output logic                                       merge_a_inline,
  output logic                                       merge_a_bank,
  output logic                                       merge_b_valid,
  output logic                                       merge_b_bank,
  output logic [4:0]                                 merge_low,
  output logic [5:0]                                 merge_middle,
  output logic [5:0]                                 merge_end,
  output logic                                       merge_emit,
  output logic                                       merge_last,
  output logic [5:0]                                 merge_keep,
  output logic [15:0]                                merge_user,

  // Packet record for the egress FIFO
  output logic                                       record_valid,
  output logic                                       record_inline_only,

  output logic                                       sequencer_busy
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

  // Packet fields prepared at the pick
  typedef struct packed {
    logic [WR_SLOT_BITS-1:0]       wr_slot;
    logic [15:0]                   user;
    logic                          poisoned;
    logic                          inline_only;
    logic [3:0]                    inline_rows;
    logic [5:0]                    inline_last_bytes;
    logic [INLINE_ROW_BITS-1:0]    inline_head;
    logic [INLINE_ROW_BITS-1:0]    inline_second;
    logic [7:0]                    staging_rows;
    logic [STAGING_SLOT_BITS-1:0]  slot_head;
    logic [STAGING_SLOT_BITS-1:0]  slot_second;
    logic [3:0][7:0]               entry_rows;
    logic [3:0][5:0]               entry_last_bytes;
  } packet_t;

  packet_t                        picked;
  packet_t                        waiting;
  packet_t                        source;
  logic                           waiting_valid;
  logic                           take_pick;
  logic                           load;

  // Current packet
  logic                           active;
  logic                           dropping;
  logic                           flush_pending;
  logic [WR_SLOT_BITS-1:0]        wr_slot;
  logic [15:0]                    user;
  logic [5:0]                     inline_last_bytes;
  logic [3:0][7:0]                entry_rows;
  logic [3:0][5:0]                entry_last_bytes;
  logic [3:0]                     inline_left;
  logic [INLINE_ROW_BITS-1:0]     inline_row;
  logic [INLINE_ROW_BITS-1:0]     inline_row_next;
  logic [7:0]                     staging_left;
  logic [STAGING_SLOT_BITS-1:0]   slot;
  logic [STAGING_SLOT_BITS-1:0]   slot_next;
  logic [2:0]                     row_offset;
  logic [1:0]                     entry;
  logic [7:0]                     entry_left;
  logic [4:0]                     carry_bytes;
  logic [2:0]                     credits;

  // Row candidates
  logic                           a_inline;
  logic [5:0]                     a_bytes;
  logic                           a_final;
  logic                           a_bank;
  logic [7:0]                     a_address;
  logic                           b_exists;
  logic [5:0]                     b_bytes;
  logic                           b_final;
  logic                           b_bank;
  logic [7:0]                     b_address;
  logic [2:0]                     b_offset;
  logic [STAGING_SLOT_BITS-1:0]   b_slot;

  // Decision
  logic [5:0]                     carry_plus_a;
  logic [6:0]                     carry_plus_both;
  logic                           space_ok;
  logic                           a_ready;
  logic                           take_b;
  logic                           go;
  logic                           flush_go;
  logic [6:0]                     total;
  logic                           final_row;
  logic                           emit;
  logic                           beat_last;
  logic                           need_flush;
  logic                           finish;

  // Dropping
  logic                           drop_inline;
  logic                           drop_slot;
  logic                           drop_finish;

  // Walk updates
  logic                           inline_step;
  logic [1:0]                     staging_step;
  logic [3:0]                     offset_sum;
  logic                           slot_step;
  logic [STAGING_SLOT_BITS-1:0]   slot_after;
  logic [STAGING_SLOT_BITS-1:0]   slot_next_after;
  logic [2:0]                     row_offset_after;
  logic [7:0]                     staging_left_after;
  logic [1:0]                     entry_after;
  logic [7:0]                     entry_left_after;

  // Slot releases in order
  logic                           first_release_valid;
  logic [STAGING_SLOT_BITS-1:0]   first_release_slot;
  logic                           second_release_valid;
  logic [STAGING_SLOT_BITS-1:0]   second_release_slot;
  logic                           pending_release_valid;
  logic [STAGING_SLOT_BITS-1:0]   pending_release_slot;
  logic                           release_out_valid;
  logic [STAGING_SLOT_BITS-1:0]   release_out_slot;
  logic                           release_keep_valid;
  logic [STAGING_SLOT_BITS-1:0]   release_keep_slot;
  logic                           release_overflow;

  // Prepare the picked packet
  always_comb begin
    logic [12:0] entry_length;
    logic [7:0]  rows;
    logic [7:0]  row_sum;
    picked.wr_slot = pick_wr_slot;
    picked.user = pick_user;
    picked.poisoned = pick_poisoned;
    picked.inline_only = pick_gather_count == 3'd0;
    picked.inline_rows = pick_inline_len[8:5] + {3'd0, pick_inline_len[4:0] != 5'd0};
    picked.inline_last_bytes = pick_inline_len[4:0] == 5'd0 ? 6'd32 : {1'b0, pick_inline_len[4:0]};
    picked.inline_head = pick_inline_head;
    picked.inline_second = inline_next[INLINE_ROW_BITS*pick_inline_head +: INLINE_ROW_BITS];
    picked.slot_head = pick_slot_head;
    picked.slot_second = staging_next[STAGING_SLOT_BITS*pick_slot_head +: STAGING_SLOT_BITS];
    row_sum = 8'd0;
    for (int index = 0; index < MAX_GATHER; index++) begin
      entry_length = pick_gather_len[13*index +: 13];
      rows = entry_length[12:5] + {7'd0, entry_length[4:0] != 5'd0};
      if (index >= int'(pick_gather_count)) begin
        rows = 8'd0;
      end
      picked.entry_rows[index] = rows;
      picked.entry_last_bytes[index] = entry_length[4:0] == 5'd0 ? 6'd32 : {1'b0, entry_length[4:0]};
      row_sum = row_sum + rows;
    end
    picked.staging_rows = row_sum;
  end

  // Leave the packet length unused, since the rows give it
  logic unused_length;

  assign unused_length = ^pick_length;

  // Accept picks into the waiting register
  // The waiting register lets the arbiter hand over the next WR while the current
  // one is still being read, so back-to-back packets start without a bubble.
  assign seq_ready = !waiting_valid;
  assign take_pick = pick_valid && seq_ready;
  assign source = waiting_valid ? waiting : picked;
  assign load = (!active || finish) && (waiting_valid || take_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (load && waiting_valid) begin
      waiting_valid <= 1'b0;
    end else if (take_pick && !load) begin
      waiting_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pick && !load) begin
      waiting <= picked;
    end
  end

  // Describe the first row and the one after it
  always_comb begin
    a_inline = inline_left != 4'd0;
    a_bank = row_offset[0];
    a_address = {slot, row_offset[2:1]};
    b_offset = row_offset + 3'd1;
    b_slot = row_offset == 3'd7 ? slot_next : slot;
    if (a_inline) begin
      a_bytes = inline_left == 4'd1 ? inline_last_bytes : 6'd32;
      a_final = inline_left == 4'd1 && staging_left == 8'd0;
      b_exists = inline_left == 4'd1 && staging_left != 8'd0;
      b_bank = 1'b0;
      b_address = {slot, 2'b00};
      b_bytes = entry_left == 8'd1 ? entry_last_bytes[entry] : 6'd32;
      b_final = staging_left == 8'd1;
    end else begin
      a_bytes = entry_left == 8'd1 ? entry_last_bytes[entry] : 6'd32;
      a_final = staging_left == 8'd1;
      b_exists = staging_left > 8'd1;
      b_bank = !row_offset[0];
      b_address = {b_slot, b_offset[2:1]};
      if (entry_left > 8'd1) begin
        b_bytes = entry_left == 8'd2 ? entry_last_bytes[entry] : 6'd32;
      end else begin
        b_bytes = entry_rows[entry + 2'd1] == 8'd1 ? entry_last_bytes[entry + 2'd1] : 6'd32;
      end
      b_final = staging_left == 8'd2;
    end
  end

  // Decide this cycle's reads
  // A second row joins only when the carry and the first row leave the beat short.
  // Credits cover the FIFO and the one beat that the merge can hold while it waits.
  // A sent beat is seen a cycle late, which keeps the count on the safe side.
  always_comb begin
    carry_plus_a = {1'b0, carry_bytes} + a_bytes;
    carry_plus_both = {1'b0, carry_plus_a} + {1'b0, b_bytes};
    space_ok = credits < 3'(EGRESS_FIFO_BEATS + 1) || egress_sent;
    a_ready = a_inline || !bank_blocked[a_bank];
    take_b = b_exists && !carry_plus_a[5] && !bank_blocked[b_bank];
    go = active && !dropping && !flush_pending && a_ready && space_ok;
    flush_go = active && !dropping && flush_pending && space_ok;
    total = take_b ? carry_plus_both : {1'b0, carry_plus_a};
    final_row = take_b ? b_final : a_final;
    emit = total >= 7'd32 || final_row;
    beat_last = final_row && total <= 7'd32;
    need_flush = final_row && total > 7'd32;
    drop_inline = active && dropping && inline_left != 4'd0;
    drop_slot = active && dropping && staging_left != 8'd0;
    drop_finish = active && dropping && inline_left == 4'd0 && staging_left == 8'd0;
    finish = (go && final_row && !need_flush) || flush_go || drop_finish;
  end

  // Collect slot releases
  always_comb begin
    first_release_valid = 1'b0;
    first_release_slot = slot;
    second_release_valid = 1'b0;
    second_release_slot = slot;
    if (drop_slot) begin
      first_release_valid = 1'b1;
    end else if (go) begin
      if (a_inline) begin
        second_release_valid = take_b && b_final;
      end else begin
        first_release_valid = row_offset == 3'd7 || a_final;
        if (row_offset == 3'd7) begin
          second_release_valid = take_b && b_final;
          second_release_slot = slot_next;
        end else begin
          second_release_valid = take_b && (b_offset == 3'd7 || b_final);
        end
      end
    end
  end

  // Queue slot releases, one a cycle
  // Two releases in one cycle come only from row 7 read together with a last slot
  // of one row. The next such pair is at least three quiet cycles away.
  always_comb begin
    release_out_valid = 1'b1;
    release_out_slot = pending_release_slot;
    release_keep_valid = first_release_valid || second_release_valid;
    release_keep_slot = first_release_valid ? first_release_slot : second_release_slot;
    release_overflow = first_release_valid && second_release_valid;
    if (!pending_release_valid) begin
      release_out_valid = first_release_valid || second_release_valid;
      release_out_slot = first_release_valid ? first_release_slot : second_release_slot;
      release_keep_valid = first_release_valid && second_release_valid;
      release_keep_slot = second_release_slot;
      release_overflow = 1'b0;
    end
  end

  // Advance through the rows
  always_comb begin
    inline_step = (go && a_inline) || drop_inline;
    staging_step = 2'd0;
    if (go) begin
      if (a_inline) begin
        staging_step = {1'b0, take_b};
      end else begin
        staging_step = take_b ? 2'd2 : 2'd1;
      end
    end
    offset_sum = {1'b0, row_offset} + {2'b0, staging_step};
    slot_step = drop_slot || offset_sum[3];
    slot_after = slot_step ? slot_next : slot;
    slot_next_after = staging_next[STAGING_SLOT_BITS*slot_next +: STAGING_SLOT_BITS];
    row_offset_after = offset_sum[2:0];
    staging_left_after = staging_left - {6'd0, staging_step};
    if (drop_slot) begin
      staging_left_after = staging_left > 8'd8 ? staging_left - 8'd8 : 8'd0;
    end
    entry_after = entry;
    entry_left_after = entry_left;
    if (staging_step != 2'd0) begin
      if (entry_left > {6'd0, staging_step}) begin
        entry_left_after = entry_left - {6'd0, staging_step};
      end else if (entry_left == {6'd0, staging_step}) begin
        entry_after = entry + 2'd1;
        entry_left_after = entry_rows[entry + 2'd1];
      end else if (entry_rows[entry + 2'd1] == 8'd1) begin
        entry_after = entry + 2'd2;
        entry_left_after = entry_rows[entry + 2'd2];
      end else begin
        entry_after = entry + 2'd1;
        entry_left_after = entry_rows[entry + 2'd1] - 8'd1;
      end
    end
  end

  // Load and walk the current packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      dropping <= 1'b0;
      flush_pending <= 1'b0;
      inline_left <= '0;
      staging_left <= '0;
      carry_bytes <= '0;
    end else if (load) begin
      active <= 1'b1;
      dropping <= source.poisoned;
      flush_pending <= 1'b0;
      inline_left <= source.inline_rows;
      staging_left <= source.staging_rows;
      carry_bytes <= '0;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (go && need_flush) begin
        flush_pending <= 1'b1;
      end
      if (flush_go) begin
        flush_pending <= 1'b0;
      end
      if (inline_step) begin
        inline_left <= inline_left - 4'd1;
      end
      if (staging_step != 2'd0 || drop_slot) begin
        staging_left <= staging_left_after;
      end
      if (go) begin
        carry_bytes <= total[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wr_slot <= source.wr_slot;
      user <= source.user;
      inline_last_bytes <= source.inline_last_bytes;
      entry_rows <= source.entry_rows;
      entry_last_bytes <= source.entry_last_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      inline_row <= source.inline_head;
      inline_row_next <= source.inline_second;
    end else if (inline_step) begin
      inline_row <= inline_row_next;
      inline_row_next <= inline_next[INLINE_ROW_BITS*inline_row_next +: INLINE_ROW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot <= source.slot_head;
      slot_next <= source.slot_second;
    end else if (slot_step) begin
      slot <= slot_after;
      slot_next <= slot_next_after;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_offset <= 3'd0;
      entry <= 2'd0;
      entry_left <= source.entry_rows[0];
    end else if (staging_step != 2'd0) begin
      row_offset <= row_offset_after;
      entry <= entry_after;
      entry_left <= entry_left_after;
    end
  end

  // Count beats owed to the egress FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {2'd0, (go && emit) || flush_go} - {2'd0, egress_sent};
    end
  end

  // Issue macro reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inline_rd_valid <= 1'b0;
      bank_rd_valid <= 2'b00;
    end else begin
      inline_rd_valid <= go && a_inline;
      bank_rd_valid[0] <= go && ((!a_inline && !a_bank) || (take_b && !b_bank));
      bank_rd_valid[1] <= go && ((!a_inline && a_bank) || (take_b && b_bank));
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      inline_rd_row <= inline_row;
      bank_rd_address[0] <= (!a_inline && !a_bank) ? a_address : b_address;
      bank_rd_address[1] <= (!a_inline && a_bank) ? a_address : b_address;
    end
  end

  // Hand control to the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= go || flush_go;
    end
  end

  always_ff @(posedge clk) begin
    if (go || flush_go) begin
      merge_a_valid <= go;
      merge_a_inline <= a_inline;
      merge_a_bank <= a_bank;
      merge_b_valid <= go && take_b;
      merge_b_bank <= b_bank;
      merge_low <= carry_bytes;
      merge_middle <= go ? carry_plus_a : {1'b0, carry_bytes};
      merge_end <= go ? total[5:0] : {1'b0, carry_bytes};
      merge_emit <= go ? emit : 1'b1;
      merge_last <= go ? beat_last : 1'b1;
      merge_keep <= go ? (beat_last ? total[5:0] : 6'd32) : {1'b0, carry_bytes};
      merge_user <= user;
    end
  end

  // Record each packet for the egress FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= load && !source.poisoned;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      record_inline_only <= source.inline_only;
    end
  end

  // Release rows, slots and the WR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inline_release_valid <= 1'b0;
      slot_release_valid <= 1'b0;
      pending_release_valid <= 1'b0;
      wr_release_valid <= 1'b0;
      wr_dropped <= 1'b0;
    end else begin
      inline_release_valid <= inline_step;
      slot_release_valid <= release_out_valid;
      pending_release_valid <= release_keep_valid;
      wr_release_valid <= (go && final_row) || drop_finish;
      wr_dropped <= drop_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (inline_step) begin
      inline_release_row <= inline_row;
    end
    if (release_out_valid) begin
      slot_release_slot <= release_out_slot;
    end
    if (release_keep_valid) begin
      pending_release_slot <= release_keep_slot;
    end
    if ((go && final_row) || drop_finish) begin
      wr_release_slot <= wr_slot;
    end
  end

  assign sequencer_busy = active || waiting_valid || merge_valid || record_valid
                          || inline_release_valid || slot_release_valid || pending_release_valid
                          || wr_release_valid || wr_dropped;

  // Check release queue and credits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!release_overflow)
        else $error("slot release queue overflow");
      assert (!(credits == 3'(EGRESS_FIFO_BEATS + 1) && ((go && emit) || flush_go) && !egress_sent))
        else $error("egress credits exceed the FIFO and the merge");
      assert (!(egress_sent && credits == 3'd0))
        else $error("egress beat sent without an owed beat");
    end
  end

endmodule
