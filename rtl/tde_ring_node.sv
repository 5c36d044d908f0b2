// Configuration ring node
module tde_ring_node
  import tde_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_holding,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_miss
);

  // The checks below start once the reset has held for RESET_CHECK_CYCLES cycles in a row. From an unknown start the
  // state means nothing before that, and a reset that flickers while the synchronizers settle has not acted.
  logic                            reset_seen = 1'b0;
  logic [RESET_CHECK_BITS-1:0]     reset_run = '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_run == RESET_CHECK_BITS'(RESET_CHECK_CYCLES - 1)) begin
        reset_seen <= 1'b1;
      end else begin
        reset_run <= reset_run + RESET_CHECK_BITS'(1);
      end
    end else begin
      reset_run <= '0;
    end
  end

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_WAIT,
    NODE_REQUEST,
    NODE_SEND
  } node_state_e;

  node_state_e state;
  logic [1:0]  word_index;
  logic [1:0]  send_index;
  logic        request;
  logic        acknowledge_ring;
  logic        held_write;
  logic [11:0] held_addr;
  logic [15:0] held_data;

  logic        request_core;
  logic        captured;
  logic        acknowledge_core;
  logic [15:0] result_data;
  logic        result_miss;

  logic [2:0]  in_hop;
  logic [2:0]  pass_hop;
  logic        take_frame;
  logic        holding;
  logic        pass_word;
  logic        send_word;
  logic [15:0] pass_data;
  logic [15:0] send_data;

  // Decode the incoming word
  assign in_hop = ring_in_data[RING_HOP_LSB +: 3];
  assign pass_hop = (in_hop == RING_HOP_DONE) ? RING_HOP_DONE : in_hop - 3'd1;
  assign take_frame = ring_in_valid && (word_index == 2'd0) && (in_hop == 3'd0) && (state == NODE_IDLE);
  assign pass_word = ring_in_valid && !take_frame && (state != NODE_RECEIVE);
  assign send_word = (state == NODE_SEND);

  always_comb begin
    pass_data = ring_in_data;
    if (word_index == 2'd0) begin
      pass_data[RING_HOP_LSB +: 3] = pass_hop;
    end
  end

  always_comb begin
    case (send_index)
      2'd0: send_data = {held_write, RING_HOP_DONE, held_addr};
      2'd1: send_data = held_write ? held_data : result_data;
      default: send_data = {15'd0, result_miss};
    endcase
  end

  // Count words of each frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_index <= 2'd0;
    end else if (ring_in_valid) begin
      word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
    end
  end

  // Hold a frame addressed to this node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      holding <= 1'b0;
      request <= 1'b0;
      send_index <= 2'd0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take_frame) begin
            state <= NODE_RECEIVE;
            holding <= 1'b1;
          end
        end
        NODE_RECEIVE: begin
          if (ring_in_valid && (word_index == 2'd2)) begin
            state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (!acknowledge_ring) begin
            state <= NODE_REQUEST;
            request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (acknowledge_ring) begin
            state <= NODE_SEND;
            request <= 1'b0;
            send_index <= 2'd0;
          end
        end
        default: begin
          send_index <= send_index + 2'd1;
          if (send_index == 2'd2) begin
            state <= NODE_IDLE;
            holding <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture address and data
  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      held_write <= ring_in_data[RING_WRITE_BIT];
      held_addr <= ring_in_data[11:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == NODE_RECEIVE) && ring_in_valid && (word_index == 2'd1)) begin
      held_data <= ring_in_data;
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass_word || send_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_word) begin
      ring_out_data <= send_data;
    end else if (pass_word) begin
      ring_out_data <= pass_data;
    end
  end

  // Drive the holding level from its own flop, since the core domain synchronizes it
  assign ring_holding = holding;

  // Cross the request into the core domain
  tde_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Copy the held access into core flops
  // Register enables then start from core flops, rather than from ring flops under a crossing exception.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
      acknowledge_core <= 1'b0;
    end else begin
      captured <= request_core;
      acknowledge_core <= captured;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core && !captured) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_data;
    end
  end

  // Strobe once per request
  assign reg_valid = captured && !acknowledge_core;

  // Sample the access result
  always_ff @(posedge core_clk) begin
    if (reg_valid) begin
      result_data <= reg_rdata;
      result_miss <= reg_miss;
    end
  end

  // Return the acknowledge
  tde_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_core),
    .q     (acknowledge_ring)
  );

  // Check one frame at a time
  always_ff @(posedge ring_clk) begin
    if (reset_seen && ring_rst_n && ring_in_valid) begin
      assert ((state == NODE_IDLE) || (state == NODE_RECEIVE))
        else $error("ring word arrived while the node holds a frame");
    end
  end

endmodule
