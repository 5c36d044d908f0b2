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

  localparam int BUFFER_BEATS = 8;
  localparam int FORCE_BEATS = BUFFER_BEATS - 1;
  localparam int COUNT_BITS = $clog2(BUFFER_BEATS + 1);

  // Write buffer entries
  logic [255:0]                  buffer_data [BUFFER_BEATS];
  logic [STAGING_ROW_BITS-1:0]   buffer_row [BUFFER_BEATS];
  logic [WR_SLOT_BITS-1:0]       buffer_wr_slot [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0]       buffer_valid;
  logic [BUFFER_BEATS-1:0]       buffer_last;
  logic [BUFFER_BEATS-1:0]       buffer_error;
  logic [COUNT_BITS-1:0]         count;

  // Age and ordering matrices
  // older[i][j] is set when entry i arrived before entry j. waits_for[i][j] is set
  // when entry i holds the last beat of a read and entry j an older beat of its WR.
  logic [BUFFER_BEATS-1:0]       older [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0]       waits_for [BUFFER_BEATS];

  // Registered write choice
  logic [1:0]                    candidate_valid;
  logic [1:0][BUFFER_BEATS-1:0]  candidate;
  logic [1:0]                    candidate_first;
  logic                          oldest_bank;
  logic                          second_bank;
  logic                          forced;
  logic                          forced_bank;

  // This cycle's write
  logic [1:0]                    write_go;
  logic                          write_now;
  logic                          oldest_go;
  logic [BUFFER_BEATS-1:0]       written;

  // Next cycle's buffer
  logic [BUFFER_BEATS-1:0]       free_entry;
  logic [BUFFER_BEATS-1:0]       arrive;
  logic [BUFFER_BEATS-1:0]       arrival_waits;
  logic [BUFFER_BEATS-1:0]       remain;
  logic [BUFFER_BEATS-1:0]       valid_after;
  logic [BUFFER_BEATS-1:0]       eligible_after;
  logic [BUFFER_BEATS-1:0]       bank_after;
  logic [BUFFER_BEATS-1:0]       older_live [BUFFER_BEATS];
  logic [1:0][BUFFER_BEATS-1:0]  candidate_after;
  logic [1:0]                    candidate_valid_after;
  logic [1:0]                    candidate_first_after;
  logic [BUFFER_BEATS-1:0]       oldest_after;
  logic [BUFFER_BEATS-1:0]       second_after;
  logic                          oldest_bank_after;
  logic                          second_bank_after;
  logic [COUNT_BITS-1:0]         count_after;
  logic                          forced_after;
  logic                          read_one;
  logic                          forced_bank_after;

  // Macro ports
  logic [1:0]                    bank_ce;
  logic [1:0][7:0]               bank_address;
  logic [1:0][7:0]               write_address;
  logic [1:0][255:0]             write_data;

  // Write a candidate on a free bank
  // When both banks are free only the older candidate is written, so there is at
  // most one notice a cycle.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_go[bank] = candidate_valid[bank] && !bank_rd_valid[bank]
                       && (candidate_first[bank] || bank_rd_valid[1 - bank]);
    end
    write_now = |write_go;
    oldest_go = write_go[oldest_bank];
    written = (write_go[0] ? candidate[0] : '0) | (write_go[1] ? candidate[1] : '0);
  end

  // Place an arriving beat in the lowest free entry
  always_comb begin
    free_entry = ~buffer_valid & (buffer_valid + 1'b1);
    arrive = cpl_valid ? free_entry : '0;
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      arrival_waits[entry] = cpl_last && buffer_valid[entry] && (buffer_wr_slot[entry] == cpl_wr_slot);
    end
  end

  // Find next cycle's eligible beats
  // A last beat stays until every older beat of its WR is in the macro, so the
  // outstanding-read count drops and an error is noticed only after the data landed.
  always_comb begin
    remain = buffer_valid & ~written;
    valid_after = remain | arrive;
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      if (arrive[entry]) begin
        eligible_after[entry] = !(|(arrival_waits & remain));
        bank_after[entry] = cpl_row[0];
      end else begin
        eligible_after[entry] = remain[entry] && !(|(waits_for[entry] & remain));
        bank_after[entry] = buffer_row[entry][0];
      end
      for (int other = 0; other < BUFFER_BEATS; other++) begin
        older_live[entry][other] = other != entry && remain[other] && (arrive[entry] || older[other][entry]);
      end
    end
  end

  // Pick the oldest eligible beat of each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
        candidate_after[bank][entry] = eligible_after[entry] && bank_after[entry] == 1'(bank)
                                       && !(|(older_live[entry] & eligible_after & (bank == 0 ? ~bank_after : bank_after)));
      end
      candidate_valid_after[bank] = |candidate_after[bank];
    end
  end

  // Rank the two oldest beats
  always_comb begin
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      logic one;
      logic many;
      one = 1'b0;
      many = 1'b0;
      for (int other = 0; other < BUFFER_BEATS; other++) begin
        if (older_live[entry][other]) begin
          many = many || one;
          one = 1'b1;
        end
      end
      oldest_after[entry] = valid_after[entry] && !one;
      second_after[entry] = valid_after[entry] && one && !many;
    end
    second_bank_after = |(second_after & bank_after);
  end

  // Choose the bank of next cycle's forced write
  // The forced write needs a bank with an eligible beat. A bank read alone this
  // cycle keeps its candidate, and the sequencer wants the other bank next while it
  // walks rows, so that bank is blocked first. Otherwise the oldest beat's bank is
  // blocked, because the oldest beat is always eligible. Both choices come from
  // flops and a few gates, to keep bank_blocked early in the cycle.
  always_comb begin
    if (count >= COUNT_BITS'(2) && oldest_go) begin
      oldest_bank_after = second_bank;
    end else if (count != '0 && !oldest_go) begin
      oldest_bank_after = oldest_bank;
    end else begin
      oldest_bank_after = cpl_row[0];
    end
    count_after = count + COUNT_BITS'(cpl_valid) - COUNT_BITS'(write_now);
    forced_after = count_after >= COUNT_BITS'(FORCE_BEATS);
    read_one = bank_rd_valid[0] != bank_rd_valid[1];
    if (read_one && candidate_valid[bank_rd_valid[1]]) begin
      forced_bank_after = bank_rd_valid[1];
    end else begin
      forced_bank_after = oldest_bank_after;
    end
    bank_blocked = 2'b00;
    bank_blocked[forced_bank_after] = forced_after;
    for (int bank = 0; bank < 2; bank++) begin
      candidate_first_after[bank] = candidate_valid_after[bank]
                                    && (oldest_bank_after == 1'(bank) || !candidate_valid_after[1 - bank]);
    end
  end

  // Buffer state and write choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      count <= '0;
      candidate_valid <= 2'b00;
      candidate <= '0;
      candidate_first <= 2'b00;
      oldest_bank <= 1'b0;
      second_bank <= 1'b0;
      forced <= 1'b0;
      forced_bank <= 1'b0;
    end else if (cpl_valid || count != '0) begin
      buffer_valid <= valid_after;
      count <= count_after;
      candidate_valid <= candidate_valid_after;
      candidate <= candidate_after;
      candidate_first <= candidate_first_after;
      oldest_bank <= oldest_bank_after;
      second_bank <= second_bank_after;
      forced <= forced_after;
      forced_bank <= forced_bank_after;
    end
  end

  // Record age and ordering of an arriving beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
        older[entry] <= '0;
        waits_for[entry] <= '0;
      end
    end else if (cpl_valid) begin
      for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
        for (int other = 0; other < BUFFER_BEATS; other++) begin
          if (arrive[entry]) begin
            older[entry][other] <= 1'b0;
            waits_for[entry][other] <= arrival_waits[other];
          end else if (arrive[other]) begin
            older[entry][other] <= 1'b1;
            waits_for[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

  // Store arriving beats
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      if (arrive[entry]) begin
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
    for (int bank = 0; bank < 2; bank++) begin
      write_address[bank] = '0;
      write_data[bank] = '0;
      for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
        if (candidate[bank][entry]) begin
          write_address[bank] = write_address[bank] | buffer_row[entry][8:1];
          write_data[bank] = write_data[bank] | buffer_data[entry];
        end
      end
      bank_ce[bank] = bank_rd_valid[bank] || write_go[bank];
      bank_address[bank] = bank_rd_valid[bank] ? bank_rd_address[bank] : write_address[bank];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tde_sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (write_go[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data[bank][127:0]),
      .rdata (bank_rd_data[bank][127:0])
    );

    tde_sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (write_go[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data[bank][255:128]),
      .rdata (bank_rd_data[bank][255:128])
    );
  end

  // Report written beats
  always_comb begin
    wb_valid = write_now;
    wb_wr_slot = '0;
    wb_last = 1'b0;
    wb_error = 1'b0;
    for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
      if (written[entry]) begin
        wb_wr_slot = wb_wr_slot | buffer_wr_slot[entry];
        wb_last = wb_last | buffer_last[entry];
        wb_error = wb_error | buffer_error[entry];
      end
    end
  end

  assign staging_busy = (count != '0) || cpl_valid;

  // Check the buffer bound, the forced write and the write order
  // A cycle that starts with FORCE_BEATS beats has a bank with an eligible beat left
  // free and writes a beat, and at most one beat arrives a cycle. The buffer therefore never
  // holds more than FORCE_BEATS beats, and an arriving beat always finds a free entry.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (count <= COUNT_BITS'(FORCE_BEATS))
        else $error("staging write buffer holds %0d beats", count);
      assert (!(cpl_valid && free_entry == '0))
        else $error("staging write buffer overflow");
      assert (!(forced && !(candidate_valid[forced_bank] && !bank_rd_valid[forced_bank] && write_now)))
        else $error("staging forced write did not happen");
      assert (count == COUNT_BITS'($countones(buffer_valid)))
        else $error("staging write buffer count is off");
      assert (!(|(oldest_after) && |(oldest_after & bank_after) != oldest_bank_after))
        else $error("staging oldest bank prediction is off");
      for (int entry = 0; entry < BUFFER_BEATS; entry++) begin
        for (int other = 0; other < BUFFER_BEATS; other++) begin
          assert (!(written[entry] && buffer_last[entry] && other != entry && buffer_valid[other]
                    && older[other][entry] && buffer_wr_slot[other] == buffer_wr_slot[entry]))
            else $error("staging last beat written before an older beat of its WR");
        end
      end
    end
  end

endmodule
