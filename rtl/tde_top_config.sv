// Top registers and counters
module tde_top_config
  import tde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_rst_n,

  // Register access from the ring node
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [3:0]              reg_wdata,
  output logic [15:0]             reg_rdata,
  output logic                    reg_miss,

  // Events
  input  logic                    wr_malformed,
  input  logic                    cpl_dropped,
  input  logic                    cpl_dropped_early,
  input  logic                    packet_out,

  // Configuration
  output logic [SLICES-1:0][3:0]  slice_weight
);

  localparam logic [15:0] ENGINE_VERSION = 16'h7DE1;
  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_QUEUES = 12'h001;
  localparam logic [11:0] ADDR_WEIGHT = 12'h004;
  localparam logic [11:0] ADDR_WR_MALFORMED = 12'h010;
  localparam logic [11:0] ADDR_CPL_DROPPED = 12'h011;
  localparam logic [11:0] ADDR_PACKETS_OUT = 12'h012;

  logic [15:0] wr_malformed_count;
  logic [15:0] cpl_dropped_count;
  logic [15:0] packets_out_count;
  logic        write_strobe;
  logic        weight_select;
  logic [1:0]  dropped_events;
  logic [16:0] dropped_sum;

  assign write_strobe = reg_valid && reg_write;
  assign weight_select = (reg_addr[11:2] == ADDR_WEIGHT[11:2]);
  assign dropped_events = {1'b0, cpl_dropped} + {1'b0, cpl_dropped_early};
  assign dropped_sum = {1'b0, cpl_dropped_count} + 17'(dropped_events);

  // Slice weights
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      slice_weight <= {SLICES{4'(DEFAULT_SLICE_WEIGHT)}};
    end else if (write_strobe && weight_select) begin
      slice_weight[reg_addr[1:0]] <= reg_wdata[3:0];
    end
  end

  // Malformed WR counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_malformed_count <= 16'd0;
    end else if (write_strobe && (reg_addr == ADDR_WR_MALFORMED)) begin
      wr_malformed_count <= {15'd0, wr_malformed};
    end else if (wr_malformed && (wr_malformed_count != 16'hFFFF)) begin
      wr_malformed_count <= wr_malformed_count + 16'd1;
    end
  end

  // Dropped completion counter, up to two events a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_dropped_count <= 16'd0;
    end else if (write_strobe && (reg_addr == ADDR_CPL_DROPPED)) begin
      cpl_dropped_count <= {14'd0, dropped_events};
    end else if (dropped_events != 2'd0) begin
      cpl_dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // Packet counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_out_count <= 16'd0;
    end else if (write_strobe && (reg_addr == ADDR_PACKETS_OUT)) begin
      packets_out_count <= {15'd0, packet_out};
    end else if (packet_out && (packets_out_count != 16'hFFFF)) begin
      packets_out_count <= packets_out_count + 16'd1;
    end
  end

  // Read multiplexer
  always_comb begin
    reg_rdata = 16'd0;
    reg_miss = 1'b0;
    if (weight_select) begin
      reg_rdata = {12'd0, slice_weight[reg_addr[1:0]]};
    end else begin
      case (reg_addr)
        ADDR_VERSION: reg_rdata = ENGINE_VERSION;
        ADDR_QUEUES: reg_rdata = 16'(QUEUES_PER_SLICE);
        ADDR_WR_MALFORMED: reg_rdata = wr_malformed_count;
        ADDR_CPL_DROPPED: reg_rdata = cpl_dropped_count;
        ADDR_PACKETS_OUT: reg_rdata = packets_out_count;
        default: reg_miss = 1'b1;
      endcase
    end
  end

endmodule
