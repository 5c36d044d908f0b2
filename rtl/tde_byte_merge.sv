// Byte merge network
module tde_byte_merge
  import tde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Control from the sequencer, one cycle ahead of the row data
  input  logic                  merge_valid,
  input  logic                  merge_a_valid,
  input  logic                  merge_a_inline,
  input  logic                  merge_a_bank,
  input  logic                  merge_b_valid,
  input  logic                  merge_b_bank,
  input  logic [4:0]            merge_low,
  input  logic [5:0]            merge_middle,
  input  logic [5:0]            merge_end,
  input  logic                  merge_emit,
  input  logic                  merge_last,
  input  logic [5:0]            merge_keep,
  input  logic [15:0]           merge_user,

  // Row data, the cycle after the read
  input  logic [255:0]          inline_rd_data,
  input  logic [1:0][255:0]     bank_rd_data,

  // Beat to the egress FIFO
  input  logic                  beat_ready,
  output logic                  beat_valid,
  output logic [255:0]          beat_data,
  output logic [5:0]            beat_keep,
  output logic                  beat_last,
  output logic [15:0]           beat_user,

  output logic                  merge_busy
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

  // Rotate lanes up by a shift, wrapping at 32
  function automatic logic [255:0] rotate_lanes(input logic [255:0] row, input logic [4:0] shift);
    logic [255:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      result[8*lane +: 8] = row[8*((lane - int'(shift)) & 31) +: 8];
    end
    return result;
  endfunction

  // Control beside the macro read
  logic                  read_valid;
  logic                  read_a_valid;
  logic                  read_a_inline;
  logic                  read_a_bank;
  logic                  read_b_valid;
  logic                  read_b_bank;
  logic [4:0]            read_low;
  logic [5:0]            read_middle;
  logic [5:0]            read_end;
  logic                  read_emit;
  logic                  read_last;
  logic [5:0]            read_keep;
  logic [15:0]           read_user;

  // First rotate stage
  logic [255:0]          row_a;
  logic [255:0]          row_b;
  logic [31:0]           select_a;
  logic [31:0]           select_b;
  logic [31:0]           keep_mask;

  // Second rotate stage
  logic                  shift_valid;
  logic [255:0]          coarse_a;
  logic [255:0]          coarse_b;
  logic [2:0]            fine_a;
  logic [2:0]            fine_b;
  logic [31:0]           shift_select_a;
  logic [31:0]           shift_select_b;
  logic [31:0]           shift_keep_mask;
  logic                  shift_b_valid;
  logic                  shift_emit;
  logic                  shift_last;
  logic [5:0]            shift_keep;
  logic [15:0]           shift_user;

  // Merge stage
  logic [255:0]          rotated_a;
  logic [255:0]          rotated_b;
  logic [255:0]          merged;
  logic [255:0]          carry;
  logic                  advance;

  // Hold control during the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      read_a_valid <= merge_a_valid;
      read_a_inline <= merge_a_inline;
      read_a_bank <= merge_a_bank;
      read_b_valid <= merge_b_valid;
      read_b_bank <= merge_b_bank;
      read_low <= merge_low;
      read_middle <= merge_middle;
      read_end <= merge_end;
      read_emit <= merge_emit;
      read_last <= merge_last;
      read_keep <= merge_keep;
      read_user <= merge_user;
    end
  end

  // Pick the rows and build lane masks
  always_comb begin
    if (read_a_inline) begin
      row_a = inline_rd_data;
    end else begin
      row_a = bank_rd_data[read_a_bank];
    end
    row_b = bank_rd_data[read_b_bank];
    for (int lane = 0; lane < 32; lane++) begin
      select_a[lane] = lane >= int'(read_low) && lane < int'(read_middle);
      select_b[lane] = lane >= int'(read_middle) && lane < int'(read_end);
      keep_mask[lane] = lane < int'(read_keep);
    end
  end

  // Hold the second stage on a full FIFO
  // The sequencer's credits count this one waiting beat, so no row arrives then.
  assign advance = !shift_emit || beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (read_valid) begin
      shift_valid <= 1'b1;
    end else if (advance) begin
      shift_valid <= 1'b0;
    end
  end

  // Rotate by whole eight-lane groups
  always_ff @(posedge clk) begin
    if (read_valid && read_a_valid) begin
      coarse_a <= rotate_lanes(row_a, {read_low[4:3], 3'b000});
    end
    if (read_valid && read_b_valid) begin
      coarse_b <= rotate_lanes(row_b, {read_middle[4:3], 3'b000});
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fine_a <= read_low[2:0];
      fine_b <= read_middle[2:0];
      shift_select_a <= read_a_valid ? select_a : 32'd0;
      shift_select_b <= read_b_valid ? select_b : 32'd0;
      shift_keep_mask <= keep_mask;
      shift_b_valid <= read_b_valid;
      shift_emit <= read_emit;
      shift_last <= read_last;
      shift_keep <= read_keep;
      shift_user <= read_user;
    end
  end

  // Finish the rotate and merge with the carry
  always_comb begin
    rotated_a = rotate_lanes(coarse_a, {2'b00, fine_a});
    rotated_b = rotate_lanes(coarse_b, {2'b00, fine_b});
    for (int lane = 0; lane < 32; lane++) begin
      if (shift_select_a[lane]) begin
        merged[8*lane +: 8] = rotated_a[8*lane +: 8];
      end else if (shift_select_b[lane]) begin
        merged[8*lane +: 8] = rotated_b[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = carry[8*lane +: 8];
      end
      beat_data[8*lane +: 8] = shift_keep_mask[lane] ? merged[8*lane +: 8] : 8'd0;
    end
  end

  // Keep the bytes past the emitted beat
  // After a beat leaves, only the wrapped lanes of the last row read remain valid.
  always_ff @(posedge clk) begin
    if (shift_valid && advance) begin
      if (!shift_emit) begin
        carry <= merged;
      end else if (shift_b_valid) begin
        carry <= rotated_b;
      end else begin
        carry <= rotated_a;
      end
    end
  end

  always_comb begin
    beat_valid = shift_valid && shift_emit && beat_ready;
    beat_keep = shift_keep;
    beat_last = shift_last;
    beat_user = shift_user;
  end

  assign merge_busy = read_valid || shift_valid;

  // Check that no row lands on a waiting beat
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_valid && shift_valid && !advance))
        else $error("merge row arrives while a beat waits");
    end
  end

endmodule
