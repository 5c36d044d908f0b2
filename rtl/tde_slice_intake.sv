// Work beat intake
module tde_slice_intake
  import tde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Registered work beats
  input  logic                        beat_valid,
  input  logic [1:0]                  beat_kind,
  input  logic                        beat_last,
  input  logic [255:0]                beat_data,
  output logic                        beat_credit,
  output logic                        holding,

  // WR slot allocation
  input  logic                        slot_available,
  input  logic [WR_SLOT_BITS-1:0]     slot_candidate,
  output logic                        header_valid,
  output logic [8:0]                  header_inline_length,
  output logic [2:0]                  header_gather_count,
  output logic [15:0]                 header_user,

  // Gather lengths and packet length
  output logic                        lengths_valid,
  output logic [WR_SLOT_BITS-1:0]     lengths_slot,
  output logic [MAX_GATHER*13-1:0]    lengths,
  output logic [12:0]                 lengths_total,

  // Inline rows
  input  logic                        row_available,
  input  logic [INLINE_ROW_BITS-1:0]  row_candidate,
  input  logic                        inline_read_busy,
  output logic                        row_write,
  output logic [255:0]                row_data,
  output logic                        inline_head_valid,
  output logic [WR_SLOT_BITS-1:0]     inline_head_slot,
  output logic [INLINE_ROW_BITS-1:0]  inline_head_row,

  // Queue link and abort
  output logic                        link_valid,
  output logic [WR_SLOT_BITS-1:0]     link_slot,
  output logic [QUEUE_BITS-1:0]       link_queue,
  output logic                        link_gathered,
  output logic                        abort_valid,
  output logic [WR_SLOT_BITS-1:0]     abort_slot,
  output logic [3:0]                  abort_rows,

  // Gather store write
  output logic                        entry_write,
  output logic [6:0]                  entry_address,
  output logic [63:0]                 entry_data,
  input  logic                        entry_accept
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

  localparam int STORE_BEATS = INTAKE_BEATS - 1;
  localparam int STORE_BITS = $clog2(STORE_BEATS);

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic [255:0] data;
  } beat_t;

  // Beat store behind the head register
  beat_t                 store [STORE_BEATS];
  logic [STORE_BITS-1:0] store_read;
  logic [STORE_BITS-1:0] store_write;
  logic [STORE_BITS:0]   store_count;

  // Head register
  logic  head_valid;
  beat_t head;

  // Open WR
  logic                       current_open;
  logic [WR_SLOT_BITS-1:0]    current_slot;
  logic [QUEUE_BITS-1:0]      current_queue;
  logic [8:0]                 current_inline_length;
  logic [2:0]                 current_gather_count;
  logic                       current_first_row;

  // Gather beat being written
  logic                       gather_valid;
  logic [255:0]               gather_data;
  logic [WR_SLOT_BITS-1:0]    gather_slot;
  logic [QUEUE_BITS-1:0]      gather_queue;
  logic [1:0]                 gather_index;
  logic [2:0]                 gather_left;
  logic                       gather_link;

  // Length sum stage
  logic                       sum_valid;
  logic [WR_SLOT_BITS-1:0]    sum_slot;
  logic [8:0]                 sum_inline;
  logic [12:0]                sum_length [MAX_GATHER];

  function automatic logic [STORE_BITS-1:0] next_index(input logic [STORE_BITS-1:0] index);
    next_index = (index == STORE_BITS'(STORE_BEATS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Decode the head beat
  logic is_header;
  logic is_gather;
  logic is_inline;
  logic is_abort;

  assign is_header = head_valid && (head.kind == BEAT_HEADER);
  assign is_gather = head_valid && (head.kind == BEAT_GATHER);
  assign is_inline = head_valid && (head.kind == BEAT_INLINE);
  assign is_abort  = head_valid && (head.kind == BEAT_ABORT);

  // Decide whether the head beat leaves
  logic gather_finish;
  logic gather_free;
  logic header_go;
  logic gather_go;
  logic inline_go;
  logic abort_go;
  logic consume;

  assign gather_finish = gather_valid && entry_accept && (gather_left == 3'd1);
  assign gather_free = !gather_valid || gather_finish;

  // The last beat of a WR and an abort wait for its gather entries, so that links stay in WR order
  assign header_go = is_header && slot_available;
  assign gather_go = is_gather && gather_free;
  assign inline_go = is_inline && row_available && !inline_read_busy && !(head.last && gather_valid);
  assign abort_go  = is_abort && !gather_valid;
  assign consume   = header_go || gather_go || inline_go || abort_go;

  // Move beats through the store
  logic head_open;
  logic take_store;
  logic take_input;
  logic push;

  assign head_open  = !head_valid || consume;
  assign take_store = head_open && (store_count != '0);
  assign take_input = head_open && (store_count == '0) && beat_valid;
  assign push       = beat_valid && !take_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        store_write <= next_index(store_write);
      end
      if (take_store) begin
        store_read <= next_index(store_read);
      end
      if (push != take_store) begin
        store_count <= push ? store_count + 1'b1 : store_count - 1'b1;
      end
      if (head_open) begin
        head_valid <= take_store || take_input;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[store_write] <= '{kind: beat_kind, last: beat_last, data: beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      head <= store[store_read];
    end else if (take_input) begin
      head <= '{kind: beat_kind, last: beat_last, data: beat_data};
    end
  end

  // Return a beat credit per beat leaving
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= consume;
    end
  end

  assign holding = head_valid || (store_count != '0) || gather_valid || sum_valid;

  // Track the open WR
  logic head_link;

  assign head_link = inline_go && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_open <= 1'b0;
      current_first_row <= 1'b0;
    end else begin
      if (header_go) begin
        current_open <= 1'b1;
      end else if (head_link || abort_go || (gather_go && head.last)) begin
        current_open <= 1'b0;
      end
      if (header_go) begin
        current_first_row <= 1'b1;
      end else if (inline_go) begin
        current_first_row <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      current_slot <= slot_candidate;
      current_queue <= head.data[HDR_QUEUE_LSB +: QUEUE_BITS];
      current_inline_length <= head.data[HDR_INLINE_LSB +: 9];
      current_gather_count <= head.data[HDR_GATHER_LSB +: 3];
    end
  end

  // Write header fields
  assign header_valid = header_go;
  assign header_inline_length = head.data[HDR_INLINE_LSB +: 9];
  assign header_gather_count = head.data[HDR_GATHER_LSB +: 3];
  assign header_user = head.data[HDR_USER_LSB +: 16];

  // Write inline rows
  assign row_write = inline_go;
  assign row_data = head.data;
  assign inline_head_valid = inline_go && current_first_row;
  assign inline_head_slot = current_slot;
  assign inline_head_row = row_candidate;

  // Hold the gather beat while its entries are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (gather_go) begin
      gather_valid <= 1'b1;
    end else if (gather_finish) begin
      gather_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_go) begin
      gather_data <= head.data;
      gather_slot <= current_slot;
      gather_queue <= current_queue;
      gather_index <= '0;
      gather_left <= current_gather_count;
      gather_link <= head.last;
    end else if (gather_valid && entry_accept) begin
      gather_data <= {64'd0, gather_data[255:64]};
      gather_index <= gather_index + 1'b1;
      gather_left <= gather_left - 1'b1;
    end
  end

  assign entry_write = gather_valid;
  assign entry_address = {gather_slot, gather_index};
  assign entry_data = gather_data[63:0];

  // Register the entry lengths for the sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= gather_go;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_go) begin
      sum_slot <= current_slot;
      sum_inline <= current_inline_length;
      for (int i = 0; i < MAX_GATHER; i++) begin
        sum_length[i] <= (i < int'(current_gather_count)) ? head.data[64*i + ENTRY_LEN_LSB +: 13] : 13'd0;
      end
    end
  end

  // Add up the packet length
  always_comb begin
    lengths_total = 13'(sum_inline);
    for (int i = 0; i < MAX_GATHER; i++) begin
      lengths[13*i +: 13] = sum_length[i];
      lengths_total = lengths_total + sum_length[i];
    end
  end

  assign lengths_valid = sum_valid;
  assign lengths_slot = sum_slot;

  // Link the WR once its last beat is in
  logic gather_done_link;

  assign gather_done_link = gather_finish && gather_link;
  assign link_valid = head_link || gather_done_link;
  assign link_slot = head_link ? current_slot : gather_slot;
  assign link_queue = head_link ? current_queue : gather_queue;
  assign link_gathered = head_link ? (current_gather_count != 3'd0) : 1'b1;

  // Discard an aborted WR with every row it was granted
  assign abort_valid = abort_go && current_open;
  assign abort_slot = current_slot;
  assign abort_rows = 4'((current_inline_length + 9'd31) >> 5);

  // Check the beat contract
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push && (store_count == (STORE_BITS + 1)'(STORE_BEATS))))
        else $error("intake: beat arrived with the buffer full");
      assert (!(is_header && head.last))
        else $error("intake: header beat carries the last flag");
      assert (!(is_header && current_open))
        else $error("intake: header arrived inside an open WR");
      assert (!(is_header && !slot_available))
        else $error("intake: header found no free WR slot");
      assert (!((is_gather || is_inline) && !current_open))
        else $error("intake: payload beat outside a WR");
      assert (!(is_inline && !row_available))
        else $error("intake: inline beat found no free row");
    end
  end

endmodule
