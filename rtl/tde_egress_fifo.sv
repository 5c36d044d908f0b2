// Egress FIFO and credits
module tde_egress_fifo
  import tde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Beats from the merge
  output logic                  beat_ready,
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic [5:0]            beat_keep,
  input  logic                  beat_last,
  input  logic [15:0]           beat_user,

  // Packet records from the sequencer
  input  logic                  record_valid,
  input  logic                  record_inline_only,

  // Egress port, credit registered at the slice input
  input  logic                  eg_credit,
  output logic                  eg_valid,
  output logic [255:0]          eg_data,
  output logic [31:0]           eg_keep,
  output logic                  eg_last,
  output logic [15:0]           eg_user,
  output logic                  packet_sent,

  // Activity of the back half
  input  logic                  staging_busy,
  input  logic                  sequencer_busy,
  input  logic                  merge_busy,
  output logic                  back_busy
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

  localparam int RECORDS = 4;
  localparam int PREFILL = EGRESS_PREFILL_BEATS;
  localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 1);

  // Beat storage
  logic [255:0]              entry_data [EGRESS_FIFO_BEATS];
  logic [5:0]                entry_keep [EGRESS_FIFO_BEATS];
  logic                      entry_last [EGRESS_FIFO_BEATS];
  logic [15:0]               entry_user [EGRESS_FIFO_BEATS];
  logic [EGRESS_FIFO_BEATS-1:0] entry_inline_first;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [2:0]                count;
  logic [2:0]                lasts_held;
  logic                      writing_packet;
  logic                      sending_packet;
  logic                      store;

  // Inline-only flags of packets not yet written
  logic [RECORDS-1:0]        record_queue;
  logic [1:0]                record_head;
  logic [1:0]                record_tail;
  logic [2:0]                record_count;
  logic                      record_pop;
  logic                      arriving_inline_first;

  // Credits and the send decision
  logic [CREDIT_BITS-1:0]    credits;
  logic                      credit_held;
  logic                      head_released;
  logic                      send_stored;
  logic                      send_bypass;
  logic                      send;

  // Beat leaving the FIFO
  logic [255:0]              pop_data;
  logic [5:0]                pop_keep_count;
  logic                      pop_last;
  logic [15:0]               pop_user;
  logic [31:0]               pop_keep;

  // Queue the inline-only flags
  // A record arrives at least three cycles before its packet's first beat.
  assign record_pop = beat_valid && !writing_packet;
  assign arriving_inline_first = !writing_packet && record_queue[record_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      if (record_valid) begin
        record_tail <= record_tail + 2'd1;
      end
      record_count <= record_count + {2'd0, record_valid} - {2'd0, record_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_queue[record_tail] <= record_inline_only;
    end
  end

  // Decide whether the head beat goes
  // A packet's first beat waits for PREFILL beats or its last beat in the FIFO. An
  // inline-only packet's first beat goes at once, and a first beat that meets an
  // empty FIFO skips the storage when it may go.
  assign credit_held = credits != '0 || eg_credit;
  assign head_released = sending_packet || entry_inline_first[read_pointer]
                         || lasts_held != 3'd0 || count >= 3'(PREFILL);
  assign send_stored = count != 3'd0 && credit_held && head_released;
  assign send_bypass = count == 3'd0 && beat_valid && credit_held
                       && (sending_packet || arriving_inline_first || beat_last);
  assign send = send_stored || send_bypass;

  // Store merged beats
  assign beat_ready = count != 3'(EGRESS_FIFO_BEATS) || send_stored;
  assign store = beat_valid && !send_bypass;

  always_ff @(posedge clk) begin
    for (int index = 0; index < EGRESS_FIFO_BEATS; index++) begin
      if (store && write_pointer == 3'(index)) begin
        entry_data[index] <= beat_data;
        entry_keep[index] <= beat_keep;
        entry_last[index] <= beat_last;
        entry_user[index] <= beat_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_inline_first <= '0;
    end else if (store) begin
      entry_inline_first[write_pointer] <= arriving_inline_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      lasts_held <= '0;
      writing_packet <= 1'b0;
      sending_packet <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer == 3'(EGRESS_FIFO_BEATS - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (send_stored) begin
        read_pointer <= read_pointer == 3'(EGRESS_FIFO_BEATS - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, store} - {2'd0, send_stored};
      lasts_held <= lasts_held + {2'd0, store && beat_last} - {2'd0, send_stored && pop_last};
      if (beat_valid) begin
        writing_packet <= !beat_last;
      end
      if (send) begin
        sending_packet <= !pop_last;
      end
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(EGRESS_CREDITS);
    end else if (send || eg_credit) begin
      credits <= credits + CREDIT_BITS'(eg_credit) - CREDIT_BITS'(send);
    end
  end

  // Select the beat that leaves
  always_comb begin
    if (send_bypass) begin
      pop_data = beat_data;
      pop_keep_count = beat_keep;
      pop_last = beat_last;
      pop_user = beat_user;
    end else begin
      pop_data = entry_data[read_pointer];
      pop_keep_count = entry_keep[read_pointer];
      pop_last = entry_last[read_pointer];
      pop_user = entry_user[read_pointer];
    end
    for (int lane = 0; lane < 32; lane++) begin
      pop_keep[lane] = lane < int'(pop_keep_count);
    end
  end

  // Drive the output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      eg_valid <= send;
      packet_sent <= send && pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_data <= '0;
      eg_keep <= '0;
      eg_last <= 1'b0;
      eg_user <= '0;
    end else if (send || eg_valid) begin
      eg_data <= send ? pop_data : 256'd0;
      eg_keep <= send ? pop_keep : 32'd0;
      eg_last <= send && pop_last;
      eg_user <= send ? pop_user : 16'd0;
    end
  end

  // Report activity
  // Credits still out keep the clock running, so that no returning credit is lost
  // while the slice's gate is closed.
  assign back_busy = staging_busy || sequencer_busy || merge_busy
                     || count != 3'd0 || record_count != 3'd0
                     || credits != CREDIT_BITS'(EGRESS_CREDITS)
                     || eg_valid || packet_sent;

  // Check storage, records and credits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(store && !send_stored && count == 3'(EGRESS_FIFO_BEATS)))
        else $error("egress FIFO overflow");
      assert (!(record_valid && !record_pop && record_count == 3'(RECORDS)))
        else $error("egress record queue overflow");
      assert (!(record_pop && record_count == 3'd0))
        else $error("egress first beat without a record");
      assert (!(eg_credit && !send && credits == CREDIT_BITS'(EGRESS_CREDITS)))
        else $error("egress credits above %0d", EGRESS_CREDITS);
    end
  end

endmodule
