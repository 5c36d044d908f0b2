// Staging banks and write buffer
module tde_staging
  import tde_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Completion beats, registered at the slice input
  input  logic                         cpl_valid,
  input  logic                         cpl_last,
  input  logic                         cpl_error,
  input  logic [STAGING_ROW_BITS-1:0]  cpl_row,
  input  logic [WR_SLOT_BITS-1:0]      cpl_wr_slot,
  input  logic [255:0]                 cpl_data,

  // Write-back notices
  output logic                         wb_valid,
  output logic [WR_SLOT_BITS-1:0]      wb_wr_slot,
  output logic                         wb_last,
  output logic                         wb_error,

  // Bank read ports, even rows in bank 0
  input  logic [1:0]                   bank_rd_valid,
  input  logic [1:0][7:0]              bank_rd_address,
  output logic [1:0]                   bank_blocked,
  output logic [1:0][255:0]            bank_rd_data,

  output logic                         staging_busy
);

  localparam int BUFFER_BEATS = 4;
  localparam int YIELD_BEATS = 2;

  // Write buffer
  logic [255:0]                  buffer_data [BUFFER_BEATS];
  logic [STAGING_ROW_BITS-1:0]   buffer_row [BUFFER_BEATS];
  logic [WR_SLOT_BITS-1:0]       buffer_wr_slot [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0]       buffer_last;
  logic [BUFFER_BEATS-1:0]       buffer_error;
  logic [1:0]                    head;
  logic [1:0]                    tail;
  logic [2:0]                    count;

  // Write arbitration state
  logic                          forced;
  logic [1:0]                    write_candidate;
  logic [1:0]                    write_go;
  logic                          write_now;
  logic [1:0]                    head_after;
  logic [2:0]                    count_after;
  logic                          forced_after;
  logic                          head_after_bank;
  logic [1:0]                    candidate_after;

  // Macro ports
  logic [1:0]                    bank_ce;
  logic [1:0][7:0]               bank_address;
  logic [255:0]                  write_data;

  // Choose this cycle's write
  // With two beats held the head beat is written even if its bank is wanted. The
  // sequencer saw that bank as blocked a cycle earlier, so it never reads it then.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_go[bank] = write_candidate[bank] && (forced || !bank_rd_valid[bank]);
    end
    write_now = |write_go;
  end

  // Predict next cycle's head and forced state
  always_comb begin
    head_after = head + {1'b0, write_now};
    count_after = count + {2'b0, cpl_valid} - {2'b0, write_now};
    forced_after = count_after >= 3'(YIELD_BEATS);
    if (count - {2'b0, write_now} != 3'd0) begin
      head_after_bank = buffer_row[head_after][0];
    end else begin
      head_after_bank = cpl_row[0];
    end
    candidate_after = 2'b00;
    if (count_after != 3'd0) begin
      candidate_after[head_after_bank] = 1'b1;
    end
    bank_blocked = forced_after ? candidate_after : 2'b00;
  end

  // Buffer pointers and arbitration flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      forced <= 1'b0;
      write_candidate <= 2'b00;
    end else begin
      head <= head_after;
      count <= count_after;
      forced <= forced_after;
      write_candidate <= candidate_after;
      if (cpl_valid) begin
        tail <= tail + 2'd1;
      end
    end
  end

  // Store arriving beats
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      if (cpl_valid && tail == 2'(entry)) begin
        buffer_data[entry] <= cpl_data;
        buffer_row[entry] <= cpl_row;
        buffer_wr_slot[entry] <= cpl_wr_slot;
        buffer_last[entry] <= cpl_last;
        buffer_error[entry] <= cpl_error;
      end
    end
  end

  // Drive the macros
  always_comb begin
    write_data = buffer_data[head];
    for (int bank = 0; bank < 2; bank++) begin
      bank_ce[bank] = bank_rd_valid[bank] || write_go[bank];
      bank_address[bank] = bank_rd_valid[bank] ? bank_rd_address[bank] : buffer_row[head][8:1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tde_sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (write_go[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data[127:0]),
      .rdata (bank_rd_data[bank][127:0])
    );

    tde_sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (write_go[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data[255:128]),
      .rdata (bank_rd_data[bank][255:128])
    );
  end

  // Report written beats
  always_comb begin
    wb_valid = write_now;
    wb_wr_slot = buffer_wr_slot[head];
    wb_last = write_now && buffer_last[head];
    wb_error = write_now && buffer_error[head];
  end

  assign staging_busy = (count != 3'd0) || cpl_valid;

  // Check buffer bound and bank exclusion
  // Every cycle that starts with two beats held writes one, and at most one beat
  // arrives a cycle, so the buffer never holds more than two beats.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= 3'(YIELD_BEATS))
        else $error("staging write buffer holds %0d beats", count);
      assert (!(forced && |(write_candidate & bank_rd_valid)))
        else $error("staging read collides with a forced write");
    end
  end

endmodule
