// Tag allocator and context store
module tde_tag_allocator
  import tde_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Allocation
  input  logic                         alloc_request,
  input  logic [1:0]                   alloc_slice,
  input  logic [WR_SLOT_BITS-1:0]      alloc_wr_slot,
  input  logic [STAGING_ROW_BITS-1:0]  alloc_row,
  input  logic [2:0]                   alloc_last_beat,
  output logic                         alloc_grant,
  output logic [TAG_BITS-1:0]          alloc_tag,

  // Read waiting on the host port, and the cycle it moves
  input  logic                         pending_valid,
  input  logic [TAG_BITS-1:0]          pending_tag,
  input  logic                         issue_valid,

  // Lookup for each completion beat, answered the next cycle
  input  logic                         lookup_valid,
  input  logic [TAG_BITS-1:0]          lookup_tag,
  output logic                         lookup_in_use,
  output logic [1:0]                   lookup_slice,
  output logic [WR_SLOT_BITS-1:0]      lookup_wr_slot,
  output logic [STAGING_ROW_BITS-1:0]  lookup_row,
  output logic [2:0]                   lookup_last_beat,

  // Release on the last beat of a read
  input  logic                         free_valid,
  input  logic [TAG_BITS-1:0]          free_tag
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

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = TAGS / GROUP_BITS;
  localparam int HALF_GROUPS = GROUPS / 2;
  localparam int INDEX_BITS = TAG_BITS - 1;
  localparam int GROUP_INDEX_BITS = $clog2(HALF_GROUPS);
  localparam int CONTEXT_BITS = 2 + WR_SLOT_BITS + STAGING_ROW_BITS + 3;

  logic [GROUPS-1:0][GROUP_BITS-1:0] in_use;
  logic                              issued_valid;
  logic [TAG_BITS-1:0]               issued_tag;

  // Candidate tag per half
  logic [1:0]                        candidate_valid;
  logic [1:0][INDEX_BITS-1:0]        candidate_index;
  logic [1:0][GROUP_INDEX_BITS-1:0]  scan_group;
  logic                              prefer_half;

  logic [1:0]                        half_busy;
  logic [1:0]                        half_ready;
  logic                              alloc_half;

  logic [1:0]                        macro_write;
  logic [1:0]                        macro_read;
  logic [1:0][63:0]                  macro_rdata;
  logic                              lookup_half;
  logic [CONTEXT_BITS-1:0]           write_context;
  logic [CONTEXT_BITS-1:0]           read_context;

  // Pick the half that the router leaves free
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_busy[h] = lookup_valid && (lookup_tag[TAG_BITS-1] == 1'(h));
    assign half_ready[h] = candidate_valid[h] && !half_busy[h];
  end

  assign alloc_half = half_ready[prefer_half] ? prefer_half : !prefer_half;
  assign alloc_grant = alloc_request && (half_ready != 2'b00);
  assign alloc_tag = {alloc_half, candidate_index[alloc_half]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_half <= 1'b0;
    end else if (alloc_grant) begin
      prefer_half <= !alloc_half;
    end
  end

  // Refill each candidate by scanning one group a cycle
  // A tag is marked in use the cycle after its read moves, so the tag on the port and the one just moved are masked here.
  for (genvar h = 0; h < 2; h++) begin : g_scan
    logic [GROUP_BITS-1:0]         scan_bits;
    logic [GROUP_BITS-1:0]         scan_pending;
    logic [GROUP_BITS-1:0]         scan_issued;
    logic                          scan_found;
    logic [$clog2(GROUP_BITS)-1:0] scan_first;

    assign scan_pending = (pending_valid && (pending_tag[TAG_BITS-1:5] == {1'(h), scan_group[h]}))
                          ? (GROUP_BITS'(1) << pending_tag[4:0]) : '0;
    assign scan_issued = (issued_valid && (issued_tag[TAG_BITS-1:5] == {1'(h), scan_group[h]}))
                         ? (GROUP_BITS'(1) << issued_tag[4:0]) : '0;
    assign scan_bits = in_use[{1'(h), scan_group[h]}] | scan_pending | scan_issued;

    always_comb begin
      scan_found = 1'b0;
      scan_first = '0;
      for (int i = GROUP_BITS - 1; i >= 0; i--) begin
        if (!scan_bits[i]) begin
          scan_found = 1'b1;
          scan_first = 5'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[h] <= 1'b0;
        scan_group[h] <= '0;
      end else if (!candidate_valid[h]) begin
        candidate_valid[h] <= scan_found;
        scan_group[h] <= scan_group[h] + GROUP_INDEX_BITS'(1);
      end else if (alloc_grant && (alloc_half == 1'(h))) begin
        candidate_valid[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!candidate_valid[h] && scan_found) begin
        candidate_index[h] <= {scan_group[h], scan_first};
      end
    end
  end

  // Register the read that moved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issued_tag <= pending_tag;
    end
  end

  // Track tags in use
  for (genvar g = 0; g < GROUPS; g++) begin : g_in_use
    logic                  set_hit;
    logic                  clear_hit;
    logic [GROUP_BITS-1:0] set_mask;
    logic [GROUP_BITS-1:0] clear_mask;

    assign set_hit = issued_valid && (issued_tag[TAG_BITS-1:5] == 4'(g));
    assign clear_hit = free_valid && (free_tag[TAG_BITS-1:5] == 4'(g));
    assign set_mask = set_hit ? (GROUP_BITS'(1) << issued_tag[4:0]) : '0;
    assign clear_mask = clear_hit ? (GROUP_BITS'(1) << free_tag[4:0]) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use[g] <= '0;
      end else if (set_hit || clear_hit) begin
        in_use[g] <= (in_use[g] | set_mask) & ~clear_mask;
      end
    end
  end

  // Context macros, bit 8 of the tag selects one
  assign write_context = {alloc_slice, alloc_wr_slot, alloc_row, alloc_last_beat};

  for (genvar h = 0; h < 2; h++) begin : g_macro
    logic [INDEX_BITS-1:0] macro_addr;

    assign macro_write[h] = alloc_grant && (alloc_half == 1'(h));
    assign macro_read[h] = half_busy[h];
    assign macro_addr = macro_write[h] ? candidate_index[h] : lookup_tag[INDEX_BITS-1:0];

    tde_sram_256x64 u_context (
      .clk   (clk),
      .ce    (macro_write[h] || macro_read[h]),
      .we    (macro_write[h]),
      .addr  (macro_addr),
      .wdata (64'(write_context)),
      .rdata (macro_rdata[h])
    );
  end

  // Answer the lookup
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_half <= lookup_tag[TAG_BITS-1];
      lookup_in_use <= in_use[lookup_tag[TAG_BITS-1:5]][lookup_tag[4:0]];
    end
  end

  assign read_context = macro_rdata[lookup_half][CONTEXT_BITS-1:0];
  assign lookup_slice = read_context[CONTEXT_BITS-1 -: 2];
  assign lookup_wr_slot = read_context[3 + STAGING_ROW_BITS +: WR_SLOT_BITS];
  assign lookup_row = read_context[3 +: STAGING_ROW_BITS];
  assign lookup_last_beat = read_context[2:0];

  // Check allocation and release against the in-use bits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (alloc_grant) begin
        assert (!in_use[alloc_tag[TAG_BITS-1:5]][alloc_tag[4:0]] && !pending_valid)
          else $error("tag %0d allocated while in use", alloc_tag);
      end
      if (issued_valid) begin
        assert (!in_use[issued_tag[TAG_BITS-1:5]][issued_tag[4:0]])
          else $error("tag %0d issued while in use", issued_tag);
      end
      if (free_valid) begin
        assert (in_use[free_tag[TAG_BITS-1:5]][free_tag[4:0]])
          else $error("tag %0d released while free", free_tag);
      end
    end
  end

endmodule
