// Deficit-weighted queue arbiter
module tde_queue_arbiter
  import tde_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Queue state from the WR table
  input  logic [QUEUES_PER_SLICE-1:0]              queue_filled,
  input  logic [QUEUES_PER_SLICE-1:0]              queue_ready,
  input  logic [QUEUES_PER_SLICE*WR_SLOT_BITS-1:0] queue_head,
  input  logic [QUEUES_PER_SLICE-1:0]              link_bypass,
  input  logic [QUEUES_PER_SLICE*8-1:0]            quantum,

  // WR table removal and field reads
  output logic                                     remove_valid,
  output logic [QUEUE_BITS-1:0]                    remove_queue,
  output logic [WR_SLOT_BITS-1:0]                  remove_slot,
  output logic [WR_SLOT_BITS-1:0]                  read_slot,
  input  logic [8:0]                               read_inline_length,
  input  logic [INLINE_ROW_BITS-1:0]               read_inline_head,
  input  logic [2:0]                               read_gather_count,
  input  logic [MAX_GATHER*13-1:0]                 read_lengths,
  input  logic [STAGING_SLOT_BITS-1:0]             read_slot_head,
  input  logic [15:0]                              read_user,
  input  logic [12:0]                              read_length,
  input  logic                                     read_poisoned,

  // Pick to the sequencer
  input  logic                                     seq_ready,
  output logic                                     pick_valid,
  output logic [WR_SLOT_BITS-1:0]                  pick_wr_slot,
  output logic [8:0]                               pick_inline_len,
  output logic [INLINE_ROW_BITS-1:0]               pick_inline_head,
  output logic [2:0]                               pick_gather_count,
  output logic [MAX_GATHER*13-1:0]                 pick_gather_len,
  output logic [STAGING_SLOT_BITS-1:0]             pick_slot_head,
  output logic [15:0]                              pick_user,
  output logic [12:0]                              pick_length,
  output logic                                     pick_poisoned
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

  // Queue flags and deficits
  logic [Q-1:0]          eligible;
  logic [Q-1:0]          waiting;
  logic [Q-1:0]          pending;
  logic [Q-1:0]          idle;
  logic signed [10:0]    deficit [Q];
  logic [QI-1:0]         last_pick;

  // Pick stages
  logic                  stage_valid;
  logic [Q-1:0]          stage_onehot;
  logic [QI-1:0]         stage_queue;
  logic                  update_valid;
  logic [QI-1:0]         update_queue;
  logic                  commit_valid;
  logic [QI-1:0]         commit_queue;
  logic signed [10:0]    commit_deficit;

  // Replenish guards
  logic                  replenish;
  logic                  replenish_before;
  logic                  pending_before;

  // Pick the next eligible queue after the last pick
  logic [Q-1:0]  above_last;
  logic [Q-1:0]  upper;
  logic [Q-1:0]  choice_onehot;
  logic [QI-1:0] choice;
  logic          stage_open;
  logic          stage_move;
  logic          fire;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      above_last[q] = (QI'(q) > last_pick);
    end
    upper = eligible & above_last;
    choice_onehot = (upper != '0) ? (upper & (~upper + 1'b1)) : (eligible & (~eligible + 1'b1));
    choice = '0;
    for (int q = 0; q < Q; q++) begin
      if (choice_onehot[q]) begin
        choice = choice | QI'(q);
      end
    end
  end

  assign stage_move = stage_valid && (!pick_valid || seq_ready);
  assign stage_open = !stage_valid || stage_move;
  assign fire = (eligible != '0) && stage_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      if (stage_open) begin
        stage_valid <= fire;
      end
      if (fire) begin
        last_pick <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      stage_onehot <= choice_onehot;
      stage_queue <= choice;
    end
  end

  // Select the picked queue's head WR
  always_comb begin
    read_slot = '0;
    for (int q = 0; q < Q; q++) begin
      if (stage_onehot[q]) begin
        read_slot = read_slot | queue_head[W*q +: W];
      end
    end
  end

  assign remove_valid = stage_move;
  assign remove_queue = QUEUE_BITS'(stage_queue);
  assign remove_slot = read_slot;

  // Hand the WR to the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (stage_move) begin
      pick_valid <= 1'b1;
    end else if (seq_ready) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      pick_wr_slot <= read_slot;
      pick_inline_len <= read_inline_length;
      pick_inline_head <= read_inline_head;
      pick_gather_count <= read_gather_count;
      pick_gather_len <= read_lengths;
      pick_slot_head <= read_slot_head;
      pick_user <= read_user;
      pick_length <= read_length;
      pick_poisoned <= read_poisoned;
    end
  end

  // Charge the packet's beats to its queue
  logic [7:0] pick_beats;

  assign pick_beats = 8'((pick_length + 13'd31) >> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      update_valid <= stage_move;
      commit_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      update_queue <= stage_queue;
    end
    if (update_valid) begin
      commit_queue <= update_queue;
      commit_deficit <= deficit[update_queue] - 11'(pick_beats);
    end
  end

  // Refill every deficit when no ready queue may go
  assign replenish = (eligible == '0) && (waiting != '0) && (pending == '0) && !pending_before && !replenish_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replenish_before <= 1'b0;
      pending_before <= 1'b0;
    end else begin
      replenish_before <= replenish;
      pending_before <= (pending != '0);
    end
  end

  // Find queues without work
  // A queue keeps its deficit while it still holds WRs, even when its head is not ready, because
  // after each pick the next head needs a few cycles to show up as ready.
  assign idle = ~queue_filled & ~pending;

  // Update each queue
  // A picked queue stays out until its deficit update lands. A link into an empty queue sets the
  // flag straight from the intake, a cycle before the WR table shows it, to keep inline latency short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      waiting <= '0;
      pending <= '0;
      for (int q = 0; q < Q; q++) begin
        deficit[q] <= '0;
      end
    end else begin
      for (int q = 0; q < Q; q++) begin
        eligible[q] <= (queue_ready[q] || link_bypass[q]) && !deficit[q][10] && !pending[q] && !(fire && choice_onehot[q]);
        waiting[q] <= queue_ready[q] && deficit[q][10] && !pending[q];
        if (fire && choice_onehot[q]) begin
          pending[q] <= 1'b1;
        end else if (commit_valid && (commit_queue == QI'(q))) begin
          pending[q] <= 1'b0;
        end
        if (commit_valid && (commit_queue == QI'(q))) begin
          deficit[q] <= commit_deficit;
        end else if (replenish && !idle[q]) begin
          deficit[q] <= refilled(deficit[q], quantum[8*q +: 8]);
        end else if (idle[q] && (deficit[q] != '0)) begin
          deficit[q] <= '0;
        end
      end
    end
  end

  function automatic logic signed [10:0] refilled(input logic signed [10:0] current, input logic [7:0] amount);
    logic signed [11:0] sum;
    logic signed [11:0] ceiling;
    sum = 12'(current) + $signed({4'd0, amount});
    ceiling = $signed({3'd0, amount, 1'b0});
    refilled = (sum > ceiling) ? 11'(ceiling) : 11'(sum);
  endfunction

  // Check the pick handshake
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(stage_move && !queue_ready[stage_queue]))
        else $error("queue arbiter: picked queue has no ready head");
    end
  end

endmodule
