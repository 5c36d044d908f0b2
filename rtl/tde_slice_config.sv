// Slice registers
module tde_slice_config
  import tde_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               cfg_rst_n,

  // Register access from the ring node
  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [11:0]                        reg_addr,
  input  logic [15:0]                        reg_wdata,
  output logic [15:0]                        reg_rdata,
  output logic                               reg_miss,

  // Events and status
  input  logic                               packet_sent,
  input  logic                               wr_dropped,
  input  logic [WR_SLOT_BITS:0]              slots_used,
  input  logic [STAGING_SLOT_BITS:0]         staging_free,

  // Settings in force
  output logic [QUEUES_PER_SLICE*8-1:0]      quantum,
  output logic [QUEUES_PER_SLICE*7-1:0]      staging_limit
);

  localparam int Q = QUEUES_PER_SLICE;
  localparam int QI = $clog2(QUEUES_PER_SLICE);

  localparam logic [11:0] QUANTUM_BASE = 12'h000;
  localparam logic [11:0] LIMIT_BASE = 12'h040;
  localparam logic [11:0] PACKETS_SENT_ADDR = 12'h080;
  localparam logic [11:0] WR_DROPPED_ADDR = 12'h081;
  localparam logic [11:0] STATUS_ADDR = 12'h082;

  logic [7:0]  quantum_reg [Q];
  logic [6:0]  limit_reg [Q];
  logic [15:0] packets_sent;
  logic [15:0] dropped;

  // Decode the address
  logic          is_quantum;
  logic          is_limit;
  logic [QI-1:0] queue;

  assign queue = reg_addr[QI-1:0];
  assign is_quantum = (reg_addr[11:6] == QUANTUM_BASE[11:6]) && (32'(reg_addr[5:0]) < Q);
  assign is_limit = (reg_addr[11:6] == LIMIT_BASE[11:6]) && (32'(reg_addr[5:0]) < Q);

  logic write_strobe;
  logic unused_wdata;

  assign write_strobe = reg_valid && reg_write;
  assign unused_wdata = ^reg_wdata[15:8];

  // Write the settings
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      for (int q = 0; q < Q; q++) begin
        quantum_reg[q] <= 8'(DEFAULT_QUANTUM_BEATS);
        limit_reg[q] <= 7'(DEFAULT_STAGING_LIMIT);
      end
    end else begin
      for (int q = 0; q < Q; q++) begin
        if (write_strobe && is_quantum && (queue == QI'(q))) begin
          quantum_reg[q] <= reg_wdata[7:0];
        end
        if (write_strobe && is_limit && (queue == QI'(q))) begin
          limit_reg[q] <= reg_wdata[6:0];
        end
      end
    end
  end

  // Treat zero as one
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      quantum[8*q +: 8] = (quantum_reg[q] == 8'd0) ? 8'd1 : quantum_reg[q];
      staging_limit[7*q +: 7] = (limit_reg[q] == 7'd0) ? 7'd1 : limit_reg[q];
    end
  end

  // Count events, cleared by a write
  function automatic logic [15:0] counted(input logic [15:0] count, input logic event_seen, input logic clear);
    if (clear) begin
      counted = {15'd0, event_seen};
    end else if (event_seen && (count != 16'hFFFF)) begin
      counted = count + 1'b1;
    end else begin
      counted = count;
    end
  endfunction

  logic clear_sent;
  logic clear_dropped;

  assign clear_sent = write_strobe && (reg_addr == PACKETS_SENT_ADDR);
  assign clear_dropped = write_strobe && (reg_addr == WR_DROPPED_ADDR);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packets_sent <= '0;
      dropped <= '0;
    end else begin
      if (packet_sent || clear_sent) begin
        packets_sent <= counted(packets_sent, packet_sent, clear_sent);
      end
      if (wr_dropped || clear_dropped) begin
        dropped <= counted(dropped, wr_dropped, clear_dropped);
      end
    end
  end

  // Read the addressed register
  always_comb begin
    reg_rdata = '0;
    reg_miss = 1'b0;
    if (is_quantum) begin
      reg_rdata = {8'd0, quantum_reg[queue]};
    end else if (is_limit) begin
      reg_rdata = {9'd0, limit_reg[queue]};
    end else if (reg_addr == PACKETS_SENT_ADDR) begin
      reg_rdata = packets_sent;
    end else if (reg_addr == WR_DROPPED_ADDR) begin
      reg_rdata = dropped;
    end else if (reg_addr == STATUS_ADDR) begin
      reg_rdata = {1'b0, 7'(staging_free), 2'd0, 6'(slots_used)};
    end else begin
      reg_miss = 1'b1;
    end
  end

endmodule
