// Transmit slice
module tde_slice
  import tde_pkg::*;
(
  // Clocks and resets
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          ring_rst_n,

  // Work beats from dispatch
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_kind,
  input  logic                          wr_last,
  input  logic [255:0]                  wr_data,
  output logic                          wr_beat_credit,
  output logic                          wr_slot_credit,
  output logic                          inline_row_credit,

  // Host read requests
  output logic                          rd_valid,
  input  logic                          rd_credit,
  output logic [ENTRY_ADDR_BITS-1:0]    rd_addr,
  output logic [8:0]                    rd_len,
  output logic [STAGING_ROW_BITS-1:0]   rd_row,
  output logic [WR_SLOT_BITS-1:0]       rd_wr_slot,

  // Completion beats
  input  logic                          cpl_valid,
  input  logic                          cpl_last,
  input  logic                          cpl_error,
  input  logic [STAGING_ROW_BITS-1:0]   cpl_row,
  input  logic [WR_SLOT_BITS-1:0]       cpl_wr_slot,
  input  logic [255:0]                  cpl_data,

  // Egress
  input  logic                          eg_credit,
  output logic                          eg_valid,
  output logic [255:0]                  eg_data,
  output logic [31:0]                   eg_keep,
  output logic                          eg_last,
  output logic [15:0]                   eg_user,

  // Activity for the clock gate at the top
  output logic                          busy,

  // Configuration ring
  input  logic                          ring_in_valid,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [15:0]                   ring_out_data,

  // Scan
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int Q = QUEUES_PER_SLICE;

  // Register the resets
  // Each reset pin drives one flop ahead of its fanout tree, and the top releases its own logic a cycle
  // later to match.
  logic core_reset_n;
  logic cfg_reset_n;
  logic ring_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    cfg_reset_n <= cfg_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Register the input ports
  logic                         work_valid;
  logic [1:0]                   work_kind;
  logic                         work_last;
  logic [255:0]                 work_data;
  logic                         read_credit;
  logic                         completion_valid;
  logic                         completion_last;
  logic                         completion_error;
  logic [STAGING_ROW_BITS-1:0]  completion_row;
  logic [WR_SLOT_BITS-1:0]      completion_wr_slot;
  logic [255:0]                 completion_data;
  logic                         egress_credit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      work_valid <= 1'b0;
      read_credit <= 1'b0;
      completion_valid <= 1'b0;
      egress_credit <= 1'b0;
    end else begin
      work_valid <= wr_valid;
      read_credit <= rd_credit;
      completion_valid <= cpl_valid;
      egress_credit <= eg_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      work_kind <= wr_kind;
      work_last <= wr_last;
      work_data <= wr_data;
    end
    if (cpl_valid) begin
      completion_last <= cpl_last;
      completion_error <= cpl_error;
      completion_row <= cpl_row;
      completion_wr_slot <= cpl_wr_slot;
      completion_data <= cpl_data;
    end
  end

  // Intake to the WR table and buffers
  logic                         slot_available;
  logic [WR_SLOT_BITS-1:0]      slot_candidate;
  logic                         header_valid;
  logic [8:0]                   header_inline_length;
  logic [2:0]                   header_gather_count;
  logic [15:0]                  header_user;
  logic                         lengths_valid;
  logic [WR_SLOT_BITS-1:0]      lengths_slot;
  logic [MAX_GATHER*13-1:0]     lengths;
  logic [12:0]                  lengths_total;
  logic                         row_available;
  logic [INLINE_ROW_BITS-1:0]   row_candidate;
  logic                         row_write;
  logic [255:0]                 row_data;
  logic                         inline_head_valid;
  logic [WR_SLOT_BITS-1:0]      inline_head_slot;
  logic [INLINE_ROW_BITS-1:0]   inline_head_row;
  logic                         link_valid;
  logic [WR_SLOT_BITS-1:0]      link_slot;
  logic [QUEUE_BITS-1:0]        link_queue;
  logic                         link_gathered;
  logic                         abort_valid;
  logic [WR_SLOT_BITS-1:0]      abort_slot;
  logic [3:0]                   abort_rows;
  logic                         entry_write;
  logic [6:0]                   entry_write_address;
  logic [63:0]                  entry_write_data;
  logic                         entry_accept;
  logic                         intake_holding;

  // Prefetch to the WR table
  logic [Q-1:0]                 fetch_waiting;
  logic [Q*WR_SLOT_BITS-1:0]    fetch_head;
  logic                         fetch_pop_valid;
  logic [QUEUE_BITS-1:0]        fetch_pop_queue;
  logic [WR_SLOT_BITS-1:0]      fetch_pop_slot;
  logic [WR_SLOT_BITS-1:0]      lookup_slot;
  logic [2:0]                   lookup_gather_count;
  logic [MAX_GATHER*13-1:0]     lookup_lengths;
  logic                         issue_valid;
  logic [WR_SLOT_BITS-1:0]      issue_slot;
  logic                         issue_last;
  logic                         slot_head_valid;
  logic [WR_SLOT_BITS-1:0]      slot_head_wr;
  logic [STAGING_SLOT_BITS-1:0] slot_head_value;
  logic                         entry_read;
  logic [6:0]                   entry_read_address;
  logic [63:0]                  entry_read_data;
  logic [STAGING_SLOT_BITS:0]   pool_free;

  // Arbiter to the WR table
  logic [Q-1:0]                 queue_filled;
  logic [Q-1:0]                 queue_ready;
  logic [Q*WR_SLOT_BITS-1:0]    queue_head;
  logic [Q-1:0]                 link_bypass;
  logic                         remove_valid;
  logic [QUEUE_BITS-1:0]        remove_queue;
  logic [WR_SLOT_BITS-1:0]      remove_slot;
  logic [WR_SLOT_BITS-1:0]      read_slot;
  logic [8:0]                   read_inline_length;
  logic [INLINE_ROW_BITS-1:0]   read_inline_head;
  logic [2:0]                   read_gather_count;
  logic [MAX_GATHER*13-1:0]     read_lengths;
  logic [STAGING_SLOT_BITS-1:0] read_slot_head;
  logic [15:0]                  read_user;
  logic [12:0]                  read_length;
  logic                         read_poisoned;
  logic [WR_SLOT_BITS:0]        slots_used;

  // Front to back
  logic                         pick_valid;
  logic                         seq_ready;
  logic [WR_SLOT_BITS-1:0]      pick_wr_slot;
  logic [8:0]                   pick_inline_len;
  logic [INLINE_ROW_BITS-1:0]   pick_inline_head;
  logic [2:0]                   pick_gather_count;
  logic [51:0]                  pick_gather_len;
  logic [STAGING_SLOT_BITS-1:0] pick_slot_head;
  logic [15:0]                  pick_user;
  logic [12:0]                  pick_length;
  logic                         pick_poisoned;
  logic [INLINE_ROWS*INLINE_ROW_BITS-1:0]     inline_next;
  logic [STAGING_SLOTS*STAGING_SLOT_BITS-1:0] staging_next;
  logic                         inline_rd_valid;
  logic [INLINE_ROW_BITS-1:0]   inline_rd_row;
  logic [255:0]                 inline_rd_data;

  // Back to front
  logic                         wb_valid;
  logic [WR_SLOT_BITS-1:0]      wb_wr_slot;
  logic                         wb_last;
  logic                         wb_error;
  logic                         inline_release_valid;
  logic [INLINE_ROW_BITS-1:0]   inline_release_row;
  logic                         slot_release_valid;
  logic [STAGING_SLOT_BITS-1:0] slot_release_slot;
  logic                         wr_release_valid;
  logic [WR_SLOT_BITS-1:0]      wr_release_slot;
  logic                         packet_sent;
  logic                         wr_dropped;
  logic                         back_busy;

  // Inside the back
  logic [1:0]                   bank_rd_valid;
  logic [1:0][7:0]              bank_rd_address;
  logic [1:0]                   bank_blocked;
  logic [1:0][255:0]            bank_rd_data;
  logic                         staging_busy;
  logic                         sequencer_busy;
  logic                         merge_busy;
  logic                         merge_valid;
  logic                         merge_a_valid;
  logic                         merge_a_inline;
  logic                         merge_a_bank;
  logic                         merge_b_valid;
  logic                         merge_b_bank;
  logic [4:0]                   merge_low;
  logic [5:0]                   merge_middle;
  logic [5:0]                   merge_end;
  logic                         merge_emit;
  logic                         merge_last;
  logic [5:0]                   merge_keep;
  logic [15:0]                  merge_user;
  logic                         beat_valid;
  logic                         beat_ready;
  logic [255:0]                 beat_data;
  logic [5:0]                   beat_keep;
  logic                         beat_last;
  logic [15:0]                  beat_user;
  logic                         record_valid;
  logic                         record_inline_only;

  // Configuration
  logic                         reg_valid;
  logic                         reg_write;
  logic [11:0]                  reg_addr;
  logic [15:0]                  reg_wdata;
  logic [15:0]                  reg_rdata;
  logic                         reg_miss;
  logic                         ring_holding;
  logic [Q*8-1:0]               quantum;
  logic [Q*7-1:0]               staging_limit;

  // Take work beats
  tde_slice_intake u_intake (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .beat_valid           (work_valid),
    .beat_kind            (work_kind),
    .beat_last            (work_last),
    .beat_data            (work_data),
    .beat_credit          (wr_beat_credit),
    .holding              (intake_holding),
    .slot_available       (slot_available),
    .slot_candidate       (slot_candidate),
    .header_valid         (header_valid),
    .header_inline_length (header_inline_length),
    .header_gather_count  (header_gather_count),
    .header_user          (header_user),
    .lengths_valid        (lengths_valid),
    .lengths_slot         (lengths_slot),
    .lengths              (lengths),
    .lengths_total        (lengths_total),
    .row_available        (row_available),
    .row_candidate        (row_candidate),
    .inline_read_busy     (inline_rd_valid),
    .row_write            (row_write),
    .row_data             (row_data),
    .inline_head_valid    (inline_head_valid),
    .inline_head_slot     (inline_head_slot),
    .inline_head_row      (inline_head_row),
    .link_valid           (link_valid),
    .link_slot            (link_slot),
    .link_queue           (link_queue),
    .link_gathered        (link_gathered),
    .abort_valid          (abort_valid),
    .abort_slot           (abort_slot),
    .abort_rows           (abort_rows),
    .entry_write          (entry_write),
    .entry_address        (entry_write_address),
    .entry_data           (entry_write_data),
    .entry_accept         (entry_accept)
  );

  // Hold inline rows
  tde_inline_buffer u_inline (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .write_start    (header_valid),
    .write_valid    (row_write),
    .write_data     (row_data),
    .row_available  (row_available),
    .row_candidate  (row_candidate),
    .abort_valid    (abort_valid),
    .abort_rows     (abort_rows),
    .read_valid     (inline_rd_valid),
    .read_row       (inline_rd_row),
    .read_data      (inline_rd_data),
    .release_valid  (inline_release_valid),
    .release_row    (inline_release_row),
    .inline_next    (inline_next),
    .row_credit     (inline_row_credit)
  );

  // Hold gather entries
  tde_gather_store u_gather (
    .clk           (core_clk),
    .write_valid   (entry_write),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .write_accept  (entry_accept),
    .read_valid    (entry_read),
    .read_address  (entry_read_address),
    .read_data     (entry_read_data)
  );

  // Track work requests
  tde_wr_table u_table (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .slot_available       (slot_available),
    .slot_candidate       (slot_candidate),
    .header_valid         (header_valid),
    .header_inline_length (header_inline_length),
    .header_gather_count  (header_gather_count),
    .header_user          (header_user),
    .lengths_valid        (lengths_valid),
    .lengths_slot         (lengths_slot),
    .lengths              (lengths),
    .lengths_total        (lengths_total),
    .inline_head_valid    (inline_head_valid),
    .inline_head_slot     (inline_head_slot),
    .inline_head_row      (inline_head_row),
    .link_valid           (link_valid),
    .link_slot            (link_slot),
    .link_queue           (link_queue),
    .link_gathered        (link_gathered),
    .abort_valid          (abort_valid),
    .abort_slot           (abort_slot),
    .fetch_waiting        (fetch_waiting),
    .fetch_head           (fetch_head),
    .fetch_pop_valid      (fetch_pop_valid),
    .fetch_pop_queue      (fetch_pop_queue),
    .fetch_pop_slot       (fetch_pop_slot),
    .lookup_slot          (lookup_slot),
    .lookup_gather_count  (lookup_gather_count),
    .lookup_lengths       (lookup_lengths),
    .issue_valid          (issue_valid),
    .issue_slot           (issue_slot),
    .issue_last           (issue_last),
    .slot_head_valid      (slot_head_valid),
    .slot_head_wr         (slot_head_wr),
    .slot_head_value      (slot_head_value),
    .wb_valid             (wb_valid),
    .wb_wr_slot           (wb_wr_slot),
    .wb_last              (wb_last),
    .wb_error             (wb_error),
    .queue_filled         (queue_filled),
    .queue_ready          (queue_ready),
    .queue_head           (queue_head),
    .link_bypass          (link_bypass),
    .remove_valid         (remove_valid),
    .remove_queue         (remove_queue),
    .remove_slot          (remove_slot),
    .pick_slot            (read_slot),
    .pick_inline_length   (read_inline_length),
    .pick_inline_head     (read_inline_head),
    .pick_gather_count    (read_gather_count),
    .pick_lengths         (read_lengths),
    .pick_slot_head       (read_slot_head),
    .pick_user            (read_user),
    .pick_length          (read_length),
    .pick_poisoned        (read_poisoned),
    .release_valid        (wr_release_valid),
    .release_slot         (wr_release_slot),
    .slot_credit          (wr_slot_credit),
    .slots_used           (slots_used)
  );

  // Reserve staging and issue reads
  tde_prefetch u_prefetch (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fetch_waiting       (fetch_waiting),
    .fetch_head          (fetch_head),
    .fetch_pop_valid     (fetch_pop_valid),
    .fetch_pop_queue     (fetch_pop_queue),
    .fetch_pop_slot      (fetch_pop_slot),
    .lookup_slot         (lookup_slot),
    .lookup_gather_count (lookup_gather_count),
    .lookup_lengths      (lookup_lengths),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_last          (issue_last),
    .slot_head_valid     (slot_head_valid),
    .slot_head_wr        (slot_head_wr),
    .slot_head_value     (slot_head_value),
    .entry_read          (entry_read),
    .entry_address       (entry_read_address),
    .entry_data          (entry_read_data),
    .staging_limit       (staging_limit),
    .slot_release_valid  (slot_release_valid),
    .slot_release_slot   (slot_release_slot),
    .rd_valid            (rd_valid),
    .rd_addr             (rd_addr),
    .rd_len              (rd_len),
    .rd_row              (rd_row),
    .rd_wr_slot          (rd_wr_slot),
    .rd_credit           (read_credit),
    .staging_next        (staging_next),
    .pool_free           (pool_free)
  );

  // Pick queues
  tde_queue_arbiter u_arbiter (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .queue_filled       (queue_filled),
    .queue_ready        (queue_ready),
    .queue_head         (queue_head),
    .link_bypass        (link_bypass),
    .quantum            (quantum),
    .remove_valid       (remove_valid),
    .remove_queue       (remove_queue),
    .remove_slot        (remove_slot),
    .read_slot          (read_slot),
    .read_inline_length (read_inline_length),
    .read_inline_head   (read_inline_head),
    .read_gather_count  (read_gather_count),
    .read_lengths       (read_lengths),
    .read_slot_head     (read_slot_head),
    .read_user          (read_user),
    .read_length        (read_length),
    .read_poisoned      (read_poisoned),
    .seq_ready          (seq_ready),
    .pick_valid         (pick_valid),
    .pick_wr_slot       (pick_wr_slot),
    .pick_inline_len    (pick_inline_len),
    .pick_inline_head   (pick_inline_head),
    .pick_gather_count  (pick_gather_count),
    .pick_gather_len    (pick_gather_len),
    .pick_slot_head     (pick_slot_head),
    .pick_user          (pick_user),
    .pick_length        (pick_length),
    .pick_poisoned      (pick_poisoned)
  );

  // Write completion beats into staging
  tde_staging u_staging (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cpl_valid       (completion_valid),
    .cpl_last        (completion_last),
    .cpl_error       (completion_error),
    .cpl_row         (completion_row),
    .cpl_wr_slot     (completion_wr_slot),
    .cpl_data        (completion_data),
    .wb_valid        (wb_valid),
    .wb_wr_slot      (wb_wr_slot),
    .wb_last         (wb_last),
    .wb_error        (wb_error),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_address (bank_rd_address),
    .bank_blocked    (bank_blocked),
    .bank_rd_data    (bank_rd_data),
    .staging_busy    (staging_busy)
  );

  // Read packets row by row
  tde_tx_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .pick_valid           (pick_valid),
    .seq_ready            (seq_ready),
    .pick_wr_slot         (pick_wr_slot),
    .pick_inline_len      (pick_inline_len),
    .pick_inline_head     (pick_inline_head),
    .pick_gather_count    (pick_gather_count),
    .pick_gather_len      (pick_gather_len),
    .pick_slot_head       (pick_slot_head),
    .pick_user            (pick_user),
    .pick_length          (pick_length),
    .pick_poisoned        (pick_poisoned),
    .inline_next          (inline_next),
    .staging_next         (staging_next),
    .inline_rd_valid      (inline_rd_valid),
    .inline_rd_row        (inline_rd_row),
    .bank_rd_valid        (bank_rd_valid),
    .bank_rd_address      (bank_rd_address),
    .bank_blocked         (bank_blocked),
    .inline_release_valid (inline_release_valid),
    .inline_release_row   (inline_release_row),
    .slot_release_valid   (slot_release_valid),
    .slot_release_slot    (slot_release_slot),
    .wr_release_valid     (wr_release_valid),
    .wr_release_slot      (wr_release_slot),
    .wr_dropped           (wr_dropped),
    .egress_sent          (eg_valid),
    .merge_valid          (merge_valid),
    .merge_a_valid        (merge_a_valid),
    .merge_a_inline       (merge_a_inline),
    .merge_a_bank         (merge_a_bank),
    .merge_b_valid        (merge_b_valid),
    .merge_b_bank         (merge_b_bank),
    .merge_low            (merge_low),
    .merge_middle         (merge_middle),
    .merge_end            (merge_end),
    .merge_emit           (merge_emit),
    .merge_last           (merge_last),
    .merge_keep           (merge_keep),
    .merge_user           (merge_user),
    .record_valid         (record_valid),
    .record_inline_only   (record_inline_only),
    .sequencer_busy       (sequencer_busy)
  );

  // Merge rows into beats
  tde_byte_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .merge_valid    (merge_valid),
    .merge_a_valid  (merge_a_valid),
    .merge_a_inline (merge_a_inline),
    .merge_a_bank   (merge_a_bank),
    .merge_b_valid  (merge_b_valid),
    .merge_b_bank   (merge_b_bank),
    .merge_low      (merge_low),
    .merge_middle   (merge_middle),
    .merge_end      (merge_end),
    .merge_emit     (merge_emit),
    .merge_last     (merge_last),
    .merge_keep     (merge_keep),
    .merge_user     (merge_user),
    .inline_rd_data (inline_rd_data),
    .bank_rd_data   (bank_rd_data),
    .beat_ready     (beat_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .merge_busy     (merge_busy)
  );

  // Queue beats for egress
  tde_egress_fifo u_egress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_user          (beat_user),
    .record_valid       (record_valid),
    .record_inline_only (record_inline_only),
    .eg_credit          (egress_credit),
    .eg_valid           (eg_valid),
    .eg_data            (eg_data),
    .eg_keep            (eg_keep),
    .eg_last            (eg_last),
    .eg_user            (eg_user),
    .packet_sent        (packet_sent),
    .staging_busy       (staging_busy),
    .sequencer_busy     (sequencer_busy),
    .merge_busy         (merge_busy),
    .back_busy          (back_busy)
  );

  // Serve ring accesses
  // The core side of the node also clears on a ring reset, which drops a pending access.
  logic ring_core_rst_n;

  assign ring_core_rst_n = core_reset_n && cfg_reset_n;

  tde_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_holding   (ring_holding),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_miss       (reg_miss)
  );

  tde_slice_config u_config (
    .clk           (core_clk),
    .core_rst_n    (core_reset_n),
    .cfg_rst_n     (cfg_reset_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_miss      (reg_miss),
    .packet_sent   (packet_sent),
    .wr_dropped    (wr_dropped),
    .slots_used    (slots_used),
    .staging_free  (pool_free),
    .quantum       (quantum),
    .staging_limit (staging_limit)
  );

  // Bring the node's holding level into the core domain
  logic ring_holding_core;

  tde_sync u_holding_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (ring_holding),
    .q     (ring_holding_core)
  );

  // Report activity for the clock gate
  logic activity;
  logic activity_before;

  assign activity = (slots_used != '0) || work_valid || intake_holding || back_busy || ring_holding_core || reg_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      activity_before <= 1'b0;
      busy <= 1'b0;
    end else begin
      activity_before <= activity;
      busy <= activity || activity_before;
    end
  end

  // Tie off scan until the chains are stitched
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
