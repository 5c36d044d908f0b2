// Transmit slice
module tde_slice
  import tde_pkg::*;
(
  // Clocks and resets
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          ring_rst_n,

  // Work beats from dispatch
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_kind,
  input  logic                          wr_last,
  input  logic [255:0]                  wr_data,
  output logic                          wr_beat_credit,
  output logic                          wr_slot_credit,
  output logic                          inline_row_credit,

  // Host read requests
  output logic                          rd_valid,
  input  logic                          rd_credit,
  output logic [ENTRY_ADDR_BITS-1:0]    rd_addr,
  output logic [8:0]                    rd_len,
  output logic [STAGING_ROW_BITS-1:0]   rd_row,
  output logic [WR_SLOT_BITS-1:0]       rd_wr_slot,

  // Completion beats
  input  logic                          cpl_valid,
  input  logic                          cpl_last,
  input  logic                          cpl_error,
  input  logic [STAGING_ROW_BITS-1:0]   cpl_row,
  input  logic [WR_SLOT_BITS-1:0]       cpl_wr_slot,
  input  logic [255:0]                  cpl_data,

  // Egress
  output logic                          eg_announce,
  output logic [7:0]                    eg_announce_beats,
  input  logic                          eg_pull,
  output logic                          eg_valid,
  output logic [255:0]                  eg_data,
  output logic [31:0]                   eg_keep,
  output logic                          eg_last,
  output logic [15:0]                   eg_user,

  // Activity for the clock gate at the top
  output logic                          busy,

  // Configuration ring
  input  logic                          ring_in_valid,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [15:0]                   ring_out_data,

  // Scan
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

endmodule
