// Transmit data engine
module tde_top
  import tde_pkg::*;
(
  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // Work requests
  input  logic                    work_tvalid,
  output logic                    work_tready,
  input  logic [255:0]            work_tdata,
  input  logic [31:0]             work_tkeep,
  input  logic                    work_tlast,

  // Host read requests
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [63:0]             read_addr,
  output logic [11:0]             read_len,
  output logic [TAG_BITS-1:0]     read_tag,

  // Completions
  input  logic                    cpl_valid,
  input  logic [TAG_BITS-1:0]     cpl_tag,
  input  logic [2:0]              cpl_beat,
  input  logic                    cpl_error,
  input  logic [255:0]            cpl_data,
  output logic                    cpl_credit,

  // Egress
  output logic                    egress_tvalid,
  input  logic                    egress_tready,
  output logic [255:0]            egress_tdata,
  output logic [31:0]             egress_tkeep,
  output logic                    egress_tlast,
  output logic [15:0]             egress_tuser,

  // Configuration ring
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
