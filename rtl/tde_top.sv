// Transmit data engine
module tde_top
  import tde_pkg::*;
(
  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // Work requests
  input  logic                    work_tvalid,
  output logic                    work_tready,
  input  logic [255:0]            work_tdata,
  input  logic [31:0]             work_tkeep,
  input  logic                    work_tlast,

  // Host read requests
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [63:0]             read_addr,
  output logic [11:0]             read_len,
  output logic [TAG_BITS-1:0]     read_tag,

  // Completions
  input  logic                    cpl_valid,
  input  logic [TAG_BITS-1:0]     cpl_tag,
  input  logic [2:0]              cpl_beat,
  input  logic                    cpl_error,
  input  logic [255:0]            cpl_data,
  output logic                    cpl_credit,

  // Egress
  output logic                    egress_tvalid,
  input  logic                    egress_tready,
  output logic [255:0]            egress_tdata,
  output logic [31:0]             egress_tkeep,
  output logic                    egress_tlast,
  output logic [15:0]             egress_tuser,

  // Configuration ring
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);


  // Resets
  logic                                       top_core_rst_n;
  logic                                       top_cfg_rst_n;
  logic                                       top_ring_rst_n;
  logic [SLICES-1:0]                          slice_core_rst_n;
  logic [SLICES-1:0]                          slice_cfg_rst_n;
  logic [SLICES-1:0]                          slice_ring_rst_n;

  // Slice clocks
  logic [SLICES-1:0]                          slice_clk;
  logic [SLICES-1:0]                          dispatch_wake;
  logic [SLICES-1:0]                          reads_pending;
  logic [SLICES-1:0]                          slice_busy;
  logic [SLICES-1:0]                          slice_awake;
  logic [SLICES-1:0]                          egress_held;

  // Work beats
  logic [SLICES-1:0]                          wr_valid;
  logic [1:0][1:0]                            wr_kind;
  logic [1:0]                                 wr_last;
  logic [1:0][255:0]                          wr_data;
  logic [SLICES-1:0]                          wr_beat_credit;
  logic [SLICES-1:0]                          wr_slot_credit;
  logic [SLICES-1:0]                          inline_row_credit;
  logic                                       wr_malformed;
  logic                                       dispatch_waiting;
  logic [1:0]                                 dispatch_waiting_slice;

  // Read requests
  logic [SLICES-1:0]                          rd_valid;
  logic [SLICES-1:0]                          rd_credit;
  logic [SLICES-1:0][ENTRY_ADDR_BITS-1:0]     rd_addr;
  logic [SLICES-1:0][8:0]                     rd_len;
  logic [SLICES-1:0][STAGING_ROW_BITS-1:0]    rd_row;
  logic [SLICES-1:0][WR_SLOT_BITS-1:0]        rd_wr_slot;

  // Tags
  logic                                       alloc_request;
  logic [1:0]                                 alloc_slice;
  logic [WR_SLOT_BITS-1:0]                    alloc_wr_slot;
  logic [STAGING_ROW_BITS-1:0]                alloc_row;
  logic [2:0]                                 alloc_last_beat;
  logic                                       alloc_grant;
  logic [TAG_BITS-1:0]                        alloc_tag;
  logic                                       lookup_valid;
  logic [TAG_BITS-1:0]                        lookup_tag;
  logic                                       lookup_in_use;
  logic [1:0]                                 lookup_slice;
  logic [WR_SLOT_BITS-1:0]                    lookup_wr_slot;
  logic [STAGING_ROW_BITS-1:0]                lookup_row;
  logic [2:0]                                 lookup_last_beat;
  logic                                       free_valid;
  logic [TAG_BITS-1:0]                        free_tag;
  logic [1:0]                                 free_slice;

  // Completion beats
  logic [SLICES-1:0]                          slice_cpl_valid;
  logic [1:0][STAGING_ROW_BITS-1:0]           slice_cpl_row;
  logic [1:0][WR_SLOT_BITS-1:0]               slice_cpl_wr_slot;
  logic [1:0]                                 slice_cpl_last;
  logic [1:0]                                 slice_cpl_error;
  logic [1:0][255:0]                          slice_cpl_data;
  logic                                       cpl_dropped;
  logic                                       cpl_dropped_early;

  // Egress
  logic [SLICES-1:0]                          eg_credit;
  logic [SLICES-1:0]                          eg_valid;
  logic [SLICES-1:0][255:0]                   eg_data;
  logic [SLICES-1:0][31:0]                    eg_keep;
  logic [SLICES-1:0]                          eg_last;
  logic [SLICES-1:0][15:0]                    eg_user;
  logic                                       packet_out;
  logic [SLICES-1:0][3:0]                     slice_weight;

  // Ring
  logic                                       ring_port_valid;
  logic [2:0]                                 ring_delay_valid;
  logic [2:0][15:0]                           ring_delay_data;
  logic [SLICES:0]                            ring_valid;
  logic [SLICES:0][15:0]                      ring_data;
  logic                                       top_node_holding;
  logic                                       top_node_rst_n;
  logic                                       reg_valid;
  logic                                       reg_write;
  logic [11:0]                                reg_addr;
  logic [15:0]                                reg_wdata;
  logic [15:0]                                reg_rdata;
  logic                                       reg_miss;

  // Scan
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0]   slice_scan_out;
  logic                                       unused_inputs;

  assign unused_inputs = ^{work_tkeep, reg_wdata[15:4], scan_in[SLICES*SLICE_SCAN_CHAINS +: TOP_SCAN_CHAINS], top_node_holding};

  // Reset synchronizers
  tde_reset_control u_reset_control (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_pin_n   (core_rst_n),
    .ring_rst_pin_n   (ring_rst_n),
    .top_core_rst_n   (top_core_rst_n),
    .top_cfg_rst_n    (top_cfg_rst_n),
    .top_ring_rst_n   (top_ring_rst_n),
    .slice_core_rst_n (slice_core_rst_n),
    .slice_cfg_rst_n  (slice_cfg_rst_n),
    .slice_ring_rst_n (slice_ring_rst_n)
  );

  // Slice clock gates
  tde_slice_clock_control u_slice_clock_control (
    .core_clk        (core_clk),
    .rst_n           (top_core_rst_n),
    .cfg_rst_n       (top_cfg_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (top_ring_rst_n),
    .scan_en         (scan_en),
    .dispatch_wake   (dispatch_wake),
    .reads_pending   (reads_pending),
    .slice_busy      (slice_busy),
    .egress_held     (egress_held),
    .ring_node_valid (ring_valid[0]),
    .ring_node_hop   (ring_data[0][RING_HOP_LSB +: 3]),
    .ring_exit_valid (ring_out_valid),
    .slice_clk       (slice_clk),
    .slice_awake     (slice_awake)
  );

  // Work dispatch
  tde_dispatch u_dispatch (
    .clk               (core_clk),
    .rst_n             (top_core_rst_n),
    .work_tvalid       (work_tvalid),
    .work_tready       (work_tready),
    .work_tdata        (work_tdata),
    .work_tlast        (work_tlast),
    .wr_valid          (wr_valid),
    .wr_kind           (wr_kind),
    .wr_last           (wr_last),
    .wr_data           (wr_data),
    .wr_beat_credit    (wr_beat_credit),
    .wr_slot_credit    (wr_slot_credit),
    .inline_row_credit (inline_row_credit),
    .wake              (dispatch_wake),
    .malformed         (wr_malformed),
    .waiting_valid     (dispatch_waiting),
    .waiting_slice     (dispatch_waiting_slice)
  );

  // Read requests and tags
  tde_read_arbiter u_read_arbiter (
    .clk             (core_clk),
    .rst_n           (top_core_rst_n),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_len          (rd_len),
    .rd_row          (rd_row),
    .rd_wr_slot      (rd_wr_slot),
    .rd_credit       (rd_credit),
    .slice_awake     (slice_awake),
    .alloc_request   (alloc_request),
    .alloc_slice     (alloc_slice),
    .alloc_wr_slot   (alloc_wr_slot),
    .alloc_row       (alloc_row),
    .alloc_last_beat (alloc_last_beat),
    .alloc_grant     (alloc_grant),
    .alloc_tag       (alloc_tag),
    .free_valid      (free_valid),
    .free_slice      (free_slice),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_addr       (read_addr),
    .read_len        (read_len),
    .read_tag        (read_tag),
    .reads_pending   (reads_pending),
    .waiting_valid   (dispatch_waiting),
    .waiting_slice   (dispatch_waiting_slice)
  );

  tde_tag_allocator u_tag_allocator (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .alloc_request    (alloc_request),
    .alloc_slice      (alloc_slice),
    .alloc_wr_slot    (alloc_wr_slot),
    .alloc_row        (alloc_row),
    .alloc_last_beat  (alloc_last_beat),
    .alloc_grant      (alloc_grant),
    .alloc_tag        (alloc_tag),
    .pending_valid    (read_valid),
    .pending_tag      (read_tag),
    .issue_valid      (read_valid && read_ready),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_in_use    (lookup_in_use),
    .lookup_slice     (lookup_slice),
    .lookup_wr_slot   (lookup_wr_slot),
    .lookup_row       (lookup_row),
    .lookup_last_beat (lookup_last_beat),
    .free_valid       (free_valid),
    .free_tag         (free_tag)
  );

  // Completions
  tde_completion_router u_completion_router (
    .clk              (core_clk),
    .rst_n            (top_core_rst_n),
    .port_rst_n       (core_rst_n),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_beat         (cpl_beat),
    .cpl_error        (cpl_error),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_in_use    (lookup_in_use),
    .lookup_slice     (lookup_slice),
    .lookup_wr_slot   (lookup_wr_slot),
    .lookup_row       (lookup_row),
    .lookup_last_beat (lookup_last_beat),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .free_slice       (free_slice),
    .slice_valid      (slice_cpl_valid),
    .slice_row        (slice_cpl_row),
    .slice_wr_slot    (slice_cpl_wr_slot),
    .slice_last       (slice_cpl_last),
    .slice_error      (slice_cpl_error),
    .slice_data       (slice_cpl_data),
    .dropped          (cpl_dropped),
    .dropped_early    (cpl_dropped_early)
  );

  // Egress
  tde_egress_arbiter u_egress_arbiter (
    .clk               (core_clk),
    .rst_n             (top_core_rst_n),
    .eg_credit         (eg_credit),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_keep           (eg_keep),
    .eg_last           (eg_last),
    .eg_user           (eg_user),
    .slice_awake       (slice_awake),
    .beats_held        (egress_held),
    .slice_weight      (slice_weight),
    .waiting_valid     (dispatch_waiting),
    .waiting_slice     (dispatch_waiting_slice),
    .egress_tvalid     (egress_tvalid),
    .egress_tready     (egress_tready),
    .egress_tdata      (egress_tdata),
    .egress_tkeep      (egress_tkeep),
    .egress_tlast      (egress_tlast),
    .egress_tuser      (egress_tuser),
    .packet_out        (packet_out)
  );

  // Registers and counters
  tde_top_config u_top_config (
    .clk               (core_clk),
    .rst_n             (top_core_rst_n),
    .cfg_rst_n         (top_cfg_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata[3:0]),
    .reg_rdata         (reg_rdata),
    .reg_miss          (reg_miss),
    .wr_malformed      (wr_malformed),
    .cpl_dropped       (cpl_dropped),
    .cpl_dropped_early (cpl_dropped_early),
    .packet_out        (packet_out),
    .slice_weight      (slice_weight)
  );

  // Delay ring input words until the node leaves a ring reset
  // The pin reset clears these three stages directly, so a frame that enters right after the reset is kept.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_delay_valid <= 3'b000;
    end else begin
      ring_delay_valid <= {ring_delay_valid[1:0], ring_in_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_delay_data[0] <= ring_in_data;
    end
    for (int i = 1; i < 3; i++) begin
      if (ring_delay_valid[i-1]) begin
        ring_delay_data[i] <= ring_delay_data[i-1];
      end
    end
  end

  // Top ring node
  assign top_node_rst_n = top_core_rst_n && top_cfg_rst_n;

  tde_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (top_node_rst_n),
    .ring_in_valid  (ring_delay_valid[2]),
    .ring_in_data   (ring_delay_data[2]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .ring_holding   (top_node_holding),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_miss       (reg_miss)
  );

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (!top_ring_rst_n) begin
      ring_port_valid <= 1'b0;
    end else begin
      ring_port_valid <= ring_valid[SLICES];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_valid[SLICES]) begin
      ring_out_data <= ring_data[SLICES];
    end
  end

  assign ring_out_valid = ring_port_valid;

  // Scan ends
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, slice_scan_out};

  // Slice 0
  tde_slice u_slice0 (
    .core_clk          (slice_clk[0]),
    .ring_clk          (ring_clk),
    .core_rst_n        (slice_core_rst_n[0]),
    .cfg_rst_n         (slice_cfg_rst_n[0]),
    .ring_rst_n        (slice_ring_rst_n[0]),
    .wr_valid          (wr_valid[0]),
    .wr_kind           (wr_kind[0]),
    .wr_last           (wr_last[0]),
    .wr_data           (wr_data[0]),
    .wr_beat_credit    (wr_beat_credit[0]),
    .wr_slot_credit    (wr_slot_credit[0]),
    .inline_row_credit (inline_row_credit[0]),
    .rd_valid          (rd_valid[0]),
    .rd_credit         (rd_credit[0]),
    .rd_addr           (rd_addr[0]),
    .rd_len            (rd_len[0]),
    .rd_row            (rd_row[0]),
    .rd_wr_slot        (rd_wr_slot[0]),
    .cpl_valid         (slice_cpl_valid[0]),
    .cpl_last          (slice_cpl_last[0]),
    .cpl_error         (slice_cpl_error[0]),
    .cpl_row           (slice_cpl_row[0]),
    .cpl_wr_slot       (slice_cpl_wr_slot[0]),
    .cpl_data          (slice_cpl_data[0]),
    .eg_credit         (eg_credit[0]),
    .eg_valid          (eg_valid[0]),
    .eg_data           (eg_data[0]),
    .eg_keep           (eg_keep[0]),
    .eg_last           (eg_last[0]),
    .eg_user           (eg_user[0]),
    .busy              (slice_busy[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[0])
  );

  // Slice 1
  tde_slice u_slice1 (
    .core_clk          (slice_clk[1]),
    .ring_clk          (ring_clk),
    .core_rst_n        (slice_core_rst_n[1]),
    .cfg_rst_n         (slice_cfg_rst_n[1]),
    .ring_rst_n        (slice_ring_rst_n[1]),
    .wr_valid          (wr_valid[1]),
    .wr_kind           (wr_kind[1]),
    .wr_last           (wr_last[1]),
    .wr_data           (wr_data[1]),
    .wr_beat_credit    (wr_beat_credit[1]),
    .wr_slot_credit    (wr_slot_credit[1]),
    .inline_row_credit (inline_row_credit[1]),
    .rd_valid          (rd_valid[1]),
    .rd_credit         (rd_credit[1]),
    .rd_addr           (rd_addr[1]),
    .rd_len            (rd_len[1]),
    .rd_row            (rd_row[1]),
    .rd_wr_slot        (rd_wr_slot[1]),
    .cpl_valid         (slice_cpl_valid[1]),
    .cpl_last          (slice_cpl_last[1]),
    .cpl_error         (slice_cpl_error[1]),
    .cpl_row           (slice_cpl_row[1]),
    .cpl_wr_slot       (slice_cpl_wr_slot[1]),
    .cpl_data          (slice_cpl_data[1]),
    .eg_credit         (eg_credit[1]),
    .eg_valid          (eg_valid[1]),
    .eg_data           (eg_data[1]),
    .eg_keep           (eg_keep[1]),
    .eg_last           (eg_last[1]),
    .eg_user           (eg_user[1]),
    .busy              (slice_busy[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[1])
  );

  // Slice 2
  tde_slice u_slice2 (
    .core_clk          (slice_clk[2]),
    .ring_clk          (ring_clk),
    .core_rst_n        (slice_core_rst_n[2]),
    .cfg_rst_n         (slice_cfg_rst_n[2]),
    .ring_rst_n        (slice_ring_rst_n[2]),
    .wr_valid          (wr_valid[2]),
    .wr_kind           (wr_kind[0]),
    .wr_last           (wr_last[0]),
    .wr_data           (wr_data[0]),
    .wr_beat_credit    (wr_beat_credit[2]),
    .wr_slot_credit    (wr_slot_credit[2]),
    .inline_row_credit (inline_row_credit[2]),
    .rd_valid          (rd_valid[2]),
    .rd_credit         (rd_credit[2]),
    .rd_addr           (rd_addr[2]),
    .rd_len            (rd_len[2]),
    .rd_row            (rd_row[2]),
    .rd_wr_slot        (rd_wr_slot[2]),
    .cpl_valid         (slice_cpl_valid[2]),
    .cpl_last          (slice_cpl_last[0]),
    .cpl_error         (slice_cpl_error[0]),
    .cpl_row           (slice_cpl_row[0]),
    .cpl_wr_slot       (slice_cpl_wr_slot[0]),
    .cpl_data          (slice_cpl_data[0]),
    .eg_credit         (eg_credit[2]),
    .eg_valid          (eg_valid[2]),
    .eg_data           (eg_data[2]),
    .eg_keep           (eg_keep[2]),
    .eg_last           (eg_last[2]),
    .eg_user           (eg_user[2]),
    .busy              (slice_busy[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[2])
  );

  // Slice 3
  tde_slice u_slice3 (
    .core_clk          (slice_clk[3]),
    .ring_clk          (ring_clk),
    .core_rst_n        (slice_core_rst_n[3]),
    .cfg_rst_n         (slice_cfg_rst_n[3]),
    .ring_rst_n        (slice_ring_rst_n[3]),
    .wr_valid          (wr_valid[3]),
    .wr_kind           (wr_kind[1]),
    .wr_last           (wr_last[1]),
    .wr_data           (wr_data[1]),
    .wr_beat_credit    (wr_beat_credit[3]),
    .wr_slot_credit    (wr_slot_credit[3]),
    .inline_row_credit (inline_row_credit[3]),
    .rd_valid          (rd_valid[3]),
    .rd_credit         (rd_credit[3]),
    .rd_addr           (rd_addr[3]),
    .rd_len            (rd_len[3]),
    .rd_row            (rd_row[3]),
    .rd_wr_slot        (rd_wr_slot[3]),
    .cpl_valid         (slice_cpl_valid[3]),
    .cpl_last          (slice_cpl_last[1]),
    .cpl_error         (slice_cpl_error[1]),
    .cpl_row           (slice_cpl_row[1]),
    .cpl_wr_slot       (slice_cpl_wr_slot[1]),
    .cpl_data          (slice_cpl_data[1]),
    .eg_credit         (eg_credit[3]),
    .eg_valid          (eg_valid[3]),
    .eg_data           (eg_data[3]),
    .eg_keep           (eg_keep[3]),
    .eg_last           (eg_last[3]),
    .eg_user           (eg_user[3]),
    .busy              (slice_busy[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_data     (ring_data[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[3])
  );

endmodule
