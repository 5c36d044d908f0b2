// Slice clock gates
module tde_slice_clock_control
  import tde_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                scan_en,

  // Activity per slice
  input  logic [SLICES-1:0]   dispatch_wake,
  input  logic [SLICES-1:0]   reads_pending,
  input  logic [SLICES-1:0]   slice_busy,
  input  logic [SLICES-1:0]   egress_held,

  // Ring words leaving the top node and leaving the engine
  input  logic                ring_node_valid,
  input  logic [2:0]          ring_node_hop,
  input  logic                ring_exit_valid,

  output logic [SLICES-1:0]   slice_clk,
  output logic [SLICES-1:0]   slice_awake
);

  localparam int HOLD_BITS = $clog2(GATE_HOLD_CYCLES + 1);

  logic [SLICES-1:0]                busy_seen;
  logic [SLICES-1:0]                ring_target;
  logic [SLICES-1:0]                ring_wake;
  logic [1:0]                       node_word;
  logic [1:0]                       exit_word;
  logic [SLICES-1:0]                enable;
  logic [SLICES-1:0]                enable_delayed;
  logic [SLICES-1:0][HOLD_BITS-1:0] hold;

  // Mark the slice a frame is heading for until the frame leaves the engine
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_word <= 2'd0;
      exit_word <= 2'd0;
      ring_target <= '0;
    end else begin
      if (ring_node_valid) begin
        node_word <= (node_word == 2'd2) ? 2'd0 : node_word + 2'd1;
      end
      if (ring_exit_valid) begin
        exit_word <= (exit_word == 2'd2) ? 2'd0 : exit_word + 2'd1;
      end
      if (ring_exit_valid && (exit_word == 2'd2)) begin
        ring_target <= '0;
      end else if (ring_node_valid && (node_word == 2'd0)) begin
        for (int s = 0; s < SLICES; s++) begin
          if (ring_node_hop == 3'(s)) begin
            ring_target[s] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic activity;

    // Bring the ring wake into the core domain
    tde_sync #(
      .RESET_VALUE (1'b0)
    ) u_wake_sync (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (ring_target[s]),
      .q     (ring_wake[s])
    );

    // Register the busy flag at the slice
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        busy_seen[s] <= 1'b0;
      end else begin
        busy_seen[s] <= slice_busy[s];
      end
    end

    // Keep the clock running while the slice's egress buffer holds beats, so that their credits reach it
    assign activity = dispatch_wake[s] || reads_pending[s] || egress_held[s] || ring_wake[s] || busy_seen[s] || !cfg_rst_n;

    // Hold the enable after the last activity
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        enable[s] <= 1'b1;
        hold[s] <= HOLD_BITS'(GATE_HOLD_CYCLES);
      end else begin
        enable[s] <= activity || (hold[s] != '0);
        if (activity) begin
          hold[s] <= HOLD_BITS'(GATE_HOLD_CYCLES);
        end else if (hold[s] != '0) begin
          hold[s] <= hold[s] - HOLD_BITS'(1);
        end
      end
    end

    // Mark the slice awake while its outputs can still change
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        enable_delayed[s] <= 1'b1;
      end else begin
        enable_delayed[s] <= enable[s];
      end
    end

    assign slice_awake[s] = enable[s] || enable_delayed[s];

    tde_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );
  end

endmodule
