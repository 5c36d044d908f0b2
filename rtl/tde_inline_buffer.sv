// Inline row buffer
module tde_inline_buffer
  import tde_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Intake writes
  input  logic                                  write_start,
  input  logic                                  write_valid,
  input  logic [255:0]                          write_data,
  output logic                                  row_available,
  output logic [INLINE_ROW_BITS-1:0]            row_candidate,
  input  logic                                  abort_valid,
  input  logic [3:0]                            abort_rows,

  // Sequencer reads and releases
  input  logic                                  read_valid,
  input  logic [INLINE_ROW_BITS-1:0]            read_row,
  output logic [255:0]                          read_data,
  input  logic                                  release_valid,
  input  logic [INLINE_ROW_BITS-1:0]            release_row,

  // Row links and credits
  output logic [INLINE_ROWS*INLINE_ROW_BITS-1:0] inline_next,
  output logic                                  row_credit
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

  logic [INLINE_ROWS-1:0]     row_free;
  logic [INLINE_ROWS-1:0]     open_rows;
  logic                       chain_open;
  logic [INLINE_ROW_BITS-1:0] chain_row;
  logic [6:0]                 credit_pending;

  // Macro port
  tde_sram_64x256 u_rows (
    .clk   (clk),
    .ce    (read_valid || write_valid),
    .we    (write_valid),
    .addr  (read_valid ? read_row : row_candidate),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Build row masks
  // The search always skips the current candidate, so that it does not wait for the write decision.
  logic [INLINE_ROWS-1:0] candidate_mask;
  logic [INLINE_ROWS-1:0] take_mask;
  logic [INLINE_ROWS-1:0] give_mask;
  logic [INLINE_ROWS-1:0] search_mask;

  always_comb begin
    candidate_mask = '0;
    candidate_mask[row_candidate] = row_available;
    take_mask = write_valid ? candidate_mask : '0;
    give_mask = '0;
    if (release_valid) begin
      give_mask[release_row] = 1'b1;
    end
    if (abort_valid) begin
      give_mask = give_mask | open_rows;
    end
    search_mask = row_free & ~candidate_mask;
  end

  // Find the next free row
  logic                       search_found;
  logic [INLINE_ROW_BITS-1:0] search_row;

  always_comb begin
    search_found = 1'b0;
    search_row = '0;
    for (int r = INLINE_ROWS - 1; r >= 0; r--) begin
      if (search_mask[r]) begin
        search_found = 1'b1;
        search_row = INLINE_ROW_BITS'(r);
      end
    end
  end

  // Refresh the candidate after the free rows change
  logic rows_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= '1;
      rows_changed <= 1'b1;
      row_available <= 1'b0;
      row_candidate <= '0;
    end else begin
      rows_changed <= release_valid || abort_valid;
      if (write_valid || release_valid || abort_valid) begin
        row_free <= (row_free & ~take_mask) | give_mask;
      end
      if (write_valid || rows_changed) begin
        row_available <= search_found || (row_available && !write_valid);
        if (search_found) begin
          row_candidate <= search_row;
        end
      end
    end
  end

  // Track rows of the WR being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_rows <= '0;
      chain_open <= 1'b0;
    end else begin
      if (write_start) begin
        open_rows <= '0;
        chain_open <= 1'b0;
      end else if (write_valid) begin
        open_rows <= open_rows | take_mask;
        chain_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      chain_row <= row_candidate;
    end
  end

  // Link each row behind the previous one
  always_ff @(posedge clk) begin
    for (int r = 0; r < INLINE_ROWS; r++) begin
      if (write_valid && chain_open && (chain_row == INLINE_ROW_BITS'(r))) begin
        inline_next[INLINE_ROW_BITS*r +: INLINE_ROW_BITS] <= row_candidate;
      end
    end
  end

  // Return one credit a cycle
  logic [6:0] credit_total;

  assign credit_total = credit_pending + 7'(release_valid) + (abort_valid ? 7'(abort_rows) : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      row_credit <= 1'b0;
    end else begin
      row_credit <= (credit_total != '0);
      if (credit_total != '0) begin
        credit_pending <= credit_total - 1'b1;
      end
    end
  end

  // Check the port rules
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_valid && write_valid))
        else $error("inline buffer: write granted during a sequencer read");
      assert (!(write_valid && !row_available))
        else $error("inline buffer: write without a free row");
      assert (!(release_valid && row_free[release_row]))
        else $error("inline buffer: release of a free row");
    end
  end

endmodule
