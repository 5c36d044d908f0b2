// Engine parameters and field layouts
package tde_pkg;

  // Sizing
  localparam int QUEUES_PER_SLICE = 32;
  localparam int QUEUE_BITS = 6;
  localparam int SLICES = 4;
  localparam int WR_SLOTS = 32;
  localparam int WR_SLOT_BITS = 5;
  localparam int INLINE_ROWS = 64;
  localparam int INLINE_ROW_BITS = 6;
  localparam int STAGING_ROWS = 512;
  localparam int STAGING_ROW_BITS = 9;
  localparam int STAGING_SLOTS = 64;
  localparam int STAGING_SLOT_BITS = 6;
  localparam int ROWS_PER_SLOT = 8;
  localparam int TAGS = 512;
  localparam int TAG_BITS = 9;
  localparam int MAX_GATHER = 4;
  localparam int MAX_INLINE_BYTES = 256;
  localparam int MAX_PACKET_BYTES = 4096;
  localparam int MAX_READ_BYTES = 256;

  // Buffers and credits
  localparam int INTAKE_BEATS = 8;
  localparam int DISPATCH_BEATS = 4;
  localparam int READ_CREDITS = 2;
  localparam int EGRESS_FIFO_BEATS = 6;
  localparam int EGRESS_PREFILL_BEATS = 6;
  localparam int EGRESS_CREDITS = 6;
  localparam int CPL_INITIAL_CREDITS = 16;
  localparam int CPL_DRAIN_CYCLES = 4096;
  localparam int GATE_HOLD_CYCLES = 32;

  // Simulation checks: cycles in a row that a reset must hold before a module's assertions start
  localparam int RESET_CHECK_CYCLES = 4;
  localparam int RESET_CHECK_BITS = 3;

  // Scan chains, set from the flop count of the first synthesis
  localparam int SLICE_SCAN_CHAINS = 36;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Configuration defaults
  localparam int DEFAULT_QUANTUM_BEATS = 64;
  localparam int DEFAULT_STAGING_LIMIT = 17;
  localparam int DEFAULT_SLICE_WEIGHT = 1;

  // Work request header, bit positions in work_tdata
  localparam int HDR_SLICE_LSB = 0;
  localparam int HDR_QUEUE_LSB = 2;
  localparam int HDR_INLINE_LSB = 8;
  localparam int HDR_GATHER_LSB = 17;
  localparam int HDR_USER_LSB = 20;

  // Gather entry, 64 bits each in the gather beat
  localparam int ENTRY_ADDR_BITS = 48;
  localparam int ENTRY_LEN_LSB = 48;

  // Beat kinds on the dispatch bus
  typedef enum logic [1:0] {
    BEAT_HEADER = 2'd0,
    BEAT_GATHER = 2'd1,
    BEAT_INLINE = 2'd2,
    BEAT_ABORT  = 2'd3
  } beat_kind_e;

  // Ring frame
  localparam int RING_WORDS = 3;
  localparam int RING_WRITE_BIT = 15;
  localparam int RING_HOP_LSB = 12;
  localparam logic [2:0] RING_HOP_DONE = 3'd7;

endpackage
