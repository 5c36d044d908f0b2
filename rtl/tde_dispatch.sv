// Work request dispatch
module tde_dispatch
  import tde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Work request port
  input  logic                    work_tvalid,
  output logic                    work_tready,
  input  logic [255:0]            work_tdata,
  input  logic                    work_tlast,

  // Beats toward the slices, one register per slice pair
  output logic [SLICES-1:0]       wr_valid,
  output logic [1:0][1:0]         wr_kind,
  output logic [1:0]              wr_last,
  output logic [1:0][255:0]       wr_data,

  // Credits from the slices
  input  logic [SLICES-1:0]       wr_beat_credit,
  input  logic [SLICES-1:0]       wr_slot_credit,
  input  logic [SLICES-1:0]       inline_row_credit,

  // Wake requests and events
  output logic [SLICES-1:0]       wake,
  output logic                    malformed,

  // Slice whose credits hold up the header at the head
  output logic                    waiting_valid,
  output logic [1:0]              waiting_slice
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

  localparam int POINTER_BITS = $clog2(DISPATCH_BEATS);
  localparam int COUNT_BITS = $clog2(DISPATCH_BEATS + 1);
  localparam int SLOT_BITS = $clog2(WR_SLOTS + 1);
  localparam int ROW_BITS = $clog2(INLINE_ROWS + 1);
  localparam int INTAKE_BITS = $clog2(INTAKE_BEATS + 1);

  typedef enum logic [1:0] {
    DISPATCH_HEADER,
    DISPATCH_BODY,
    DISPATCH_SKIP
  } dispatch_state_e;

  // Input register
  logic                             port_push;
  logic                             stage_new;
  logic                             stage_waiting;
  logic                             stage_valid;
  logic [255:0]                     stage_data;
  logic                             stage_last;

  // Work buffer
  logic [DISPATCH_BEATS-1:0][255:0] buffer_data;
  logic [DISPATCH_BEATS-1:0]        buffer_valid;
  logic [DISPATCH_BEATS-1:0]        buffer_last;
  logic [DISPATCH_BEATS-1:0]        buffer_header;
  logic [DISPATCH_BEATS-1:0]        buffer_fields_ok;
  logic [DISPATCH_BEATS-1:0][3:0]   buffer_rows;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS-1:0]          second_pointer;
  logic [COUNT_BITS-1:0]            buffer_count;
  logic [COUNT_BITS-1:0]            buffer_count_next;
  logic [COUNT_BITS-1:0]            occupancy;
  logic                             expect_header;
  logic                             push;
  logic                             pop;

  // Header checks at the input register
  logic [8:0]                       port_inline;
  logic [2:0]                       port_gather;
  logic                             port_fields_ok;
  logic [3:0]                       port_rows;

  // Request in progress
  dispatch_state_e                  state;
  logic [1:0]                       target_slice;
  logic [3:0]                       beats_left;
  logic                             gather_next;

  // Gather beat check
  logic [1:0]                       check_stage;
  logic [13:0]                      check_sum_low;
  logic [13:0]                      check_sum_high;
  logic                             check_entry_bad;
  logic                             check_last_ok;
  logic                             gather_bad;
  logic                             check_start;
  logic [3:0][15:0]                 entry_field;
  logic [3:0][12:0]                 entry_length;
  logic                             entry_bad;
  logic [15:0]                      packet_length;

  // Credits
  logic [SLICES-1:0][SLOT_BITS-1:0]   slot_credit;
  logic [SLICES-1:0][ROW_BITS-1:0]    row_credit;
  logic [SLICES-1:0][INTAKE_BITS-1:0] intake_credit;
  logic [SLICES-1:0]                  slot_return;
  logic [SLICES-1:0]                  row_return;
  logic [SLICES-1:0]                  beat_return;

  // Head of the buffer, its decoded fields in flops
  logic [POINTER_BITS-1:0]          next_read_pointer;
  logic                             next_head_from_stage;
  logic                             head_valid;
  logic [255:0]                     head_data;
  logic                             head_last;
  logic                             head_fields_ok;
  logic [3:0]                       head_rows;
  logic [1:0]                       head_slice;
  logic [8:0]                       head_inline;
  logic [2:0]                       head_gather;
  logic                             head_gathered;
  logic                             second_valid;
  logic [255:0]                     second_data;
  logic                             second_last;

  // Decisions
  logic                             header_bad;
  logic                             gather_checked;
  logic                             credit_ok;
  logic                             start;
  logic                             drop_header;
  logic                             body_send;
  logic                             abort;
  logic                             skip_pop;
  logic                             send;
  logic [1:0]                       send_slice;
  logic [1:0]                       send_kind;
  logic                             send_last;

  // Register the work port
  // A beat waits here while the buffer is full. work_tready leaves room for a beat in flight, so the
  // register is always empty or moving on when the port accepts a beat.
  assign port_push = work_tvalid && work_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_new <= 1'b0;
      stage_waiting <= 1'b0;
    end else begin
      stage_new <= port_push;
      stage_waiting <= stage_valid && !push;
    end
  end

  assign stage_valid = stage_new || stage_waiting;

  always_ff @(posedge clk) begin
    if (port_push) begin
      stage_data <= work_tdata;
      stage_last <= work_tlast;
    end
  end

  // Check header fields as the beat enters the buffer
  assign port_inline = stage_data[HDR_INLINE_LSB +: 9];
  assign port_gather = stage_data[HDR_GATHER_LSB +: 3];
  assign port_fields_ok = (stage_data[HDR_QUEUE_LSB +: 6] < 6'(QUEUES_PER_SLICE))
                          && (port_inline <= 9'(MAX_INLINE_BYTES))
                          && (port_gather <= 3'(MAX_GATHER))
                          && ((port_inline != 9'd0) || (port_gather != 3'd0));
  assign port_rows = port_inline[8:5] + {3'd0, (port_inline[4:0] != 5'd0)};

  assign push = stage_valid && (buffer_count != COUNT_BITS'(DISPATCH_BEATS));

  // Fill the buffer
  always_ff @(posedge clk) begin
    for (int i = 0; i < DISPATCH_BEATS; i++) begin
      if (push && (write_pointer == POINTER_BITS'(i))) begin
        buffer_data[i] <= stage_data;
        buffer_last[i] <= stage_last;
        buffer_header[i] <= expect_header;
        buffer_fields_ok[i] <= port_fields_ok;
        buffer_rows[i] <= port_rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else if (push || pop) begin
      for (int i = 0; i < DISPATCH_BEATS; i++) begin
        if (push && (write_pointer == POINTER_BITS'(i))) begin
          buffer_valid[i] <= 1'b1;
        end else if (pop && (read_pointer == POINTER_BITS'(i))) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  assign buffer_count_next = buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // Count the beats held and a beat the port may move in this cycle
  // The late pop only selects between two limits, so it stays at the end of the ready path.
  assign occupancy = buffer_count + COUNT_BITS'(stage_valid) + COUNT_BITS'(work_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      expect_header <= 1'b1;
      work_tready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
        expect_header <= stage_last;
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      buffer_count <= buffer_count_next;
      work_tready <= (occupancy <= COUNT_BITS'(DISPATCH_BEATS))
                     || (pop && (occupancy == COUNT_BITS'(DISPATCH_BEATS + 1)));
    end
  end

  // Decode the next head a cycle early
  // The start decision then reads flops instead of a four-way selection of the buffer.
  assign next_read_pointer = read_pointer + POINTER_BITS'(pop);
  assign next_head_from_stage = push && (write_pointer == next_read_pointer);

  always_ff @(posedge clk) begin
    if (next_head_from_stage) begin
      head_last <= stage_last;
      head_fields_ok <= port_fields_ok;
      head_rows <= port_rows;
      head_slice <= stage_data[HDR_SLICE_LSB +: 2];
      head_gathered <= (port_gather != 3'd0);
    end else begin
      head_last <= buffer_last[next_read_pointer];
      head_fields_ok <= buffer_fields_ok[next_read_pointer];
      head_rows <= buffer_rows[next_read_pointer];
      head_slice <= buffer_data[next_read_pointer][HDR_SLICE_LSB +: 2];
      head_gathered <= (buffer_data[next_read_pointer][HDR_GATHER_LSB +: 3] != 3'd0);
    end
  end

  // Select the head and the beat behind it
  assign second_pointer = read_pointer + POINTER_BITS'(1);
  assign head_valid = (buffer_count != '0);
  assign head_data = buffer_data[read_pointer];
  assign head_inline = head_data[HDR_INLINE_LSB +: 9];
  assign head_gather = head_data[HDR_GATHER_LSB +: 3];
  assign second_valid = (buffer_count > COUNT_BITS'(1));
  assign second_data = buffer_data[second_pointer];
  assign second_last = buffer_last[second_pointer];

  // Check the gather beat in two steps
  assign check_start = (state == DISPATCH_HEADER) && head_valid && head_fields_ok && !head_last
                       && head_gathered && second_valid && (check_stage == 2'd0);

  always_comb begin
    entry_bad = 1'b0;
    for (int i = 0; i < MAX_GATHER; i++) begin
      entry_field[i] = second_data[64*i + ENTRY_LEN_LSB +: 16];
      entry_length[i] = 13'd0;
      if (3'(i) < head_gather) begin
        entry_length[i] = entry_field[i][12:0];
        if ((entry_field[i] == 16'd0) || (entry_field[i] > 16'(MAX_PACKET_BYTES))) begin
          entry_bad = 1'b1;
        end
      end
    end
  end

  assign packet_length = 16'(check_sum_low) + 16'(check_sum_high) + 16'(head_inline);

  always_ff @(posedge clk) begin
    if (check_start) begin
      check_sum_low <= 14'(entry_length[0]) + 14'(entry_length[1]);
      check_sum_high <= 14'(entry_length[2]) + 14'(entry_length[3]);
      check_entry_bad <= entry_bad;
      check_last_ok <= (second_last == (head_inline == 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (check_stage == 2'd1) begin
      gather_bad <= check_entry_bad || !check_last_ok || (packet_length > 16'(MAX_PACKET_BYTES));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage <= 2'd0;
    end else if (start || drop_header) begin
      check_stage <= 2'd0;
    end else if (check_start) begin
      check_stage <= 2'd1;
    end else if (check_stage == 2'd1) begin
      check_stage <= 2'd2;
    end
  end

  assign gather_checked = (check_stage == 2'd2);

  // Decide on the head beat
  assign header_bad = !head_fields_ok || head_last || (head_gathered && gather_checked && gather_bad);
  assign credit_ok = (slot_credit[head_slice] != '0)
                     && (row_credit[head_slice] >= ROW_BITS'(head_rows))
                     && (intake_credit[head_slice] != '0);
  assign start = (state == DISPATCH_HEADER) && head_valid && !header_bad
                 && (!head_gathered || gather_checked) && credit_ok;
  assign drop_header = (state == DISPATCH_HEADER) && head_valid && header_bad;
  assign body_send = (state == DISPATCH_BODY) && head_valid && (intake_credit[target_slice] != '0);
  assign abort = body_send && (head_last != (beats_left == 4'd1));
  assign skip_pop = (state == DISPATCH_SKIP) && head_valid;

  assign pop = start || drop_header || body_send || skip_pop;
  assign send = start || body_send;
  assign send_slice = start ? head_slice : target_slice;
  assign send_last = body_send && (abort || (beats_left == 4'd1));

  always_comb begin
    if (start) begin
      send_kind = BEAT_HEADER;
    end else if (abort) begin
      send_kind = BEAT_ABORT;
    end else if (gather_next) begin
      send_kind = BEAT_GATHER;
    end else begin
      send_kind = BEAT_INLINE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
    end else begin
      malformed <= drop_header || abort;
    end
  end

  // Flag the slice that holds up the work stream
  // A checked header that waits only for its slice's credits stops every slice's work. The read and egress arbiters
  // serve that slice first, so that its WRs complete and return their slots and rows sooner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= (state == DISPATCH_HEADER) && head_valid && !header_bad && (!head_gathered || gather_checked)
                       && !credit_ok;
    end
  end

  always_ff @(posedge clk) begin
    waiting_slice <= head_slice;
  end

  // Track the request in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISPATCH_HEADER;
    end else begin
      case (state)
        DISPATCH_HEADER: begin
          if (start) begin
            state <= DISPATCH_BODY;
          end else if (drop_header && !head_last) begin
            state <= DISPATCH_SKIP;
          end
        end
        DISPATCH_BODY: begin
          if (body_send && (head_last || (beats_left == 4'd1))) begin
            state <= (!head_last) ? DISPATCH_SKIP : DISPATCH_HEADER;
          end
        end
        default: begin
          if (skip_pop && head_last) begin
            state <= DISPATCH_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_slice <= 2'd0;
      beats_left <= 4'd0;
      gather_next <= 1'b0;
    end else if (start) begin
      target_slice <= head_slice;
      beats_left <= head_rows + {3'd0, head_gathered};
      gather_next <= head_gathered;
    end else if (body_send) begin
      beats_left <= beats_left - 4'd1;
      gather_next <= 1'b0;
    end
  end

  // Register credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_return <= '0;
      row_return <= '0;
      beat_return <= '0;
    end else begin
      slot_return <= wr_slot_credit;
      row_return <= inline_row_credit;
      beat_return <= wr_beat_credit;
    end
  end

  // Count credits per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic                slot_take;
    logic                beat_take;
    logic [ROW_BITS-1:0] rows_returned;
    logic [ROW_BITS-1:0] rows_after_take;

    assign slot_take = start && (head_slice == 2'(s));
    assign beat_take = send && (send_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_credit[s] <= SLOT_BITS'(WR_SLOTS);
      end else if (slot_take != slot_return[s]) begin
        slot_credit[s] <= slot_return[s] ? slot_credit[s] + SLOT_BITS'(1) : slot_credit[s] - SLOT_BITS'(1);
      end
    end

    // Subtract the head's rows beside the start decision, which only selects the result
    assign rows_returned = row_credit[s] + ROW_BITS'(row_return[s]);
    assign rows_after_take = rows_returned - ROW_BITS'(head_rows);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_credit[s] <= ROW_BITS'(INLINE_ROWS);
      end else if (slot_take || row_return[s]) begin
        row_credit[s] <= slot_take ? rows_after_take : rows_returned;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        intake_credit[s] <= INTAKE_BITS'(INTAKE_BEATS);
      end else if (beat_take != beat_return[s]) begin
        intake_credit[s] <= beat_return[s] ? intake_credit[s] + INTAKE_BITS'(1) : intake_credit[s] - INTAKE_BITS'(1);
      end
    end

    // Check that returns never exceed the grant
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(slot_return[s] && !slot_take && (slot_credit[s] == SLOT_BITS'(WR_SLOTS))))
          else $error("slice %0d returned a WR slot credit it did not hold", s);
        assert (!(row_return[s] && !slot_take && (row_credit[s] == ROW_BITS'(INLINE_ROWS))))
          else $error("slice %0d returned an inline row credit it did not hold", s);
        assert (!(beat_return[s] && !beat_take && (intake_credit[s] == INTAKE_BITS'(INTAKE_BEATS))))
          else $error("slice %0d returned an intake credit it did not hold", s);
      end
    end

    // Wake the slice while a header for it waits or its request is in progress
    always_comb begin
      wake[s] = (state == DISPATCH_BODY) && (target_slice == 2'(s));
      for (int i = 0; i < DISPATCH_BEATS; i++) begin
        if (buffer_valid[i] && buffer_header[i] && (buffer_data[i][HDR_SLICE_LSB +: 2] == 2'(s))) begin
          wake[s] = 1'b1;
        end
      end
    end
  end

  // Drive the pair registers toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        wr_valid[s] <= send && (send_slice == 2'(s));
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (send && (send_slice[0] == 1'(p))) begin
        wr_kind[p] <= send_kind;
        wr_last[p] <= send_last;
        wr_data[p] <= head_data;
      end
    end
  end

  // Check buffer room and request boundaries
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && port_push) begin
      assert (!stage_valid || push)
        else $error("work beat accepted while the input register holds a beat");
    end
    if (reset_seen && rst_n && head_valid) begin
      assert (buffer_header[read_pointer] == (state == DISPATCH_HEADER))
        else $error("dispatch lost track of work request boundaries");
    end
  end

endmodule
