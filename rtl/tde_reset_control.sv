// Reset synchronizers and fanout
module tde_reset_control
  import tde_pkg::*;
(
  input  logic              core_clk,
  input  logic              ring_clk,
  input  logic              core_rst_pin_n,
  input  logic              ring_rst_pin_n,

  // Top level
  output logic              top_core_rst_n,
  output logic              top_cfg_rst_n,
  output logic              top_ring_rst_n,

  // Slices
  output logic [SLICES-1:0] slice_core_rst_n,
  output logic [SLICES-1:0] slice_cfg_rst_n,
  output logic [SLICES-1:0] slice_ring_rst_n
);

  logic core_sync_n;
  logic ring_sync_n;
  logic cfg_sync_n;

  // Synchronize each pin in its own domain
  tde_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_pin_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  tde_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_pin_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  // Carry the ring reset into the core domain
  tde_sync #(
    .RESET_VALUE (1'b0)
  ) u_cfg_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_sync_n),
    .q     (cfg_sync_n)
  );

  // Register the core domain resets
  always_ff @(posedge core_clk) begin
    top_core_rst_n <= core_sync_n;
    top_cfg_rst_n <= cfg_sync_n;
    slice_core_rst_n <= {SLICES{core_sync_n}};
    slice_cfg_rst_n <= {SLICES{cfg_sync_n}};
  end

  // Register the ring resets toward the slices
  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= {SLICES{ring_sync_n}};
  end

  // The top node takes the synchronizer output directly, one ring cycle ahead of the slices
  assign top_ring_rst_n = ring_sync_n;

endmodule
