// Completion router
module tde_completion_router
  import tde_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,

  // Completion port
  input  logic                                 cpl_valid,
  input  logic [TAG_BITS-1:0]                  cpl_tag,
  input  logic [2:0]                           cpl_beat,
  input  logic                                 cpl_error,
  input  logic [255:0]                         cpl_data,
  output logic                                 cpl_credit,

  // Tag context lookup
  output logic                                 lookup_valid,
  output logic [TAG_BITS-1:0]                  lookup_tag,
  input  logic                                 lookup_in_use,
  input  logic [1:0]                           lookup_slice,
  input  logic [WR_SLOT_BITS-1:0]              lookup_wr_slot,
  input  logic [STAGING_ROW_BITS-1:0]          lookup_row,
  input  logic [2:0]                           lookup_last_beat,

  // Tag release
  output logic                                 free_valid,
  output logic [TAG_BITS-1:0]                  free_tag,
  output logic [1:0]                           free_slice,

  // Beats toward the slices, one register per slice pair
  output logic [SLICES-1:0]                    slice_valid,
  output logic [1:0][STAGING_ROW_BITS-1:0]     slice_row,
  output logic [1:0][WR_SLOT_BITS-1:0]         slice_wr_slot,
  output logic [1:0]                           slice_last,
  output logic [1:0]                           slice_error,
  output logic [1:0][255:0]                    slice_data,

  // Dropped beats
  output logic                                 dropped,
  output logic                                 dropped_early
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

  // Port register
  logic                          port_valid;
  logic [TAG_BITS-1:0]           port_tag;
  logic [2:0]                    port_beat;
  logic                          port_error;
  logic [255:0]                  port_data;
  logic [3:0]                    early_count;

  // Lookup stage
  logic                          check_valid;
  logic [TAG_BITS-1:0]           check_tag;
  logic [2:0]                    check_beat;
  logic                          check_error;
  logic [255:0]                  check_data;
  logic                          check_in_use;
  logic                          check_accept;
  logic                          check_last;
  logic [STAGING_ROW_BITS-1:0]   check_row;

  // Release history
  logic                          free_delayed_valid;
  logic [TAG_BITS-1:0]           free_delayed_tag;

  // Router output register
  logic [SLICES-1:0]             route_valid;
  logic [STAGING_ROW_BITS-1:0]   route_row;
  logic [WR_SLOT_BITS-1:0]       route_wr_slot;
  logic                          route_last;
  logic                          route_error;
  logic [255:0]                  route_data;

  // Register the port on the pin reset so that beats in the reset window are credited
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
      cpl_credit <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
      cpl_credit <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      port_tag <= cpl_tag;
      port_beat <= cpl_beat;
      port_error <= cpl_error;
      port_data <= cpl_data;
    end
  end

  // Count beats seen while the router is still in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      early_count <= 4'd0;
    end else if (!rst_n) begin
      if (port_valid) begin
        early_count <= early_count + 4'd1;
      end
    end else if (early_count != 4'd0) begin
      early_count <= early_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_early <= 1'b0;
    end else begin
      dropped_early <= (early_count != 4'd0);
    end
  end

  // Read the tag context
  assign lookup_valid = port_valid;
  assign lookup_tag = port_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      check_tag <= port_tag;
      check_beat <= port_beat;
      check_error <= port_error;
      check_data <= port_data;
    end
  end

  // Accept beats of tags in use, within the read's beat count
  // The in-use bit was read before the two latest releases landed, so those are compared here.
  assign check_in_use = lookup_in_use
                        && !(free_valid && (free_tag == check_tag))
                        && !(free_delayed_valid && (free_delayed_tag == check_tag));
  assign check_accept = check_valid && check_in_use && (check_beat <= lookup_last_beat);
  assign check_last = (check_beat == lookup_last_beat);
  assign check_row = {lookup_row[STAGING_ROW_BITS-1:3], lookup_row[2:0] + check_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      free_valid <= 1'b0;
      free_delayed_valid <= 1'b0;
      route_valid <= '0;
    end else begin
      dropped <= check_valid && !check_accept;
      free_valid <= check_accept && check_last;
      free_delayed_valid <= free_valid;
      for (int s = 0; s < SLICES; s++) begin
        route_valid[s] <= check_accept && (lookup_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_accept) begin
      free_tag <= check_tag;
      free_slice <= lookup_slice;
      route_row <= check_row;
      route_wr_slot <= lookup_wr_slot;
      route_last <= check_last;
      route_error <= check_error;
      route_data <= check_data;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      free_delayed_tag <= free_tag;
    end
  end

  // Drive the pair registers toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= route_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (route_valid[p] || route_valid[p + 2]) begin
        slice_row[p] <= route_row;
        slice_wr_slot[p] <= route_wr_slot;
        slice_last[p] <= route_last;
        slice_error[p] <= route_error;
        slice_data[p] <= route_data;
      end
    end
  end

  // Check the reset window count and that a read stays inside its staging slot
  always_ff @(posedge clk) begin
    if (reset_seen && port_rst_n && !rst_n && port_valid) begin
      assert (early_count != 4'hF)
        else $error("too many completion beats during the reset window");
    end
    if (reset_seen && rst_n && check_accept) begin
      assert ((4'(lookup_row[2:0]) + 4'(check_beat)) < 4'(ROWS_PER_SLOT))
        else $error("completion beat of tag %0d runs past its staging slot", check_tag);
    end
  end

endmodule
