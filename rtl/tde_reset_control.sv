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
  logic core_held_n;
  logic cfg_held_n;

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
  // The top's copies assert as soon as the slices' copies but release a cycle later, together with the
  // slices' own reset registers, so that no beat reaches a slice that is still in reset.
  always_ff @(posedge core_clk) begin
    core_held_n <= core_sync_n;
    cfg_held_n <= cfg_sync_n;
    top_core_rst_n <= core_sync_n && core_held_n;
    top_cfg_rst_n <= cfg_sync_n && cfg_held_n;
    slice_core_rst_n <= {SLICES{core_sync_n}};
    slice_cfg_rst_n <= {SLICES{cfg_sync_n}};
  end

  // Register the ring resets
  // The top node stays one ring cycle ahead of the slices, which register their copy again.
  always_ff @(posedge ring_clk) begin
    top_ring_rst_n <= ring_sync_n;
    slice_ring_rst_n <= {SLICES{ring_sync_n}};
  end

endmodule
