// Gather entry store
module tde_gather_store
  import tde_pkg::*;
(
  input  logic        clk,

  // Intake writes
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_accept,

  // Prefetch reads
  input  logic        read_valid,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Give the prefetch read the port
  assign write_accept = !read_valid;

  tde_sram_128x64 u_entries (
    .clk   (clk),
    .ce    (read_valid || write_valid),
    .we    (write_valid && !read_valid),
    .addr  (read_valid ? read_address : write_address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
