// Scan shift bench
`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  string bits;

  // Both clock pins take the 100 MHz shift clock
  `SCAN_TOP dut (
    .core_clk (clock),
    .ring_clk (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);

    // Drive a random pattern and sample each output before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      sent[cycle] = scan_in;
      #4;
      seen[cycle] = scan_out;
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 100 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Print the bits of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) bits = {bits, sent[cycle][chain] ? "1" : "0"};
      $display("sent %0d %s", chain, bits);
      bits = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) bits = {bits, seen[cycle][chain] === 1'b1 ? "1" : "0"};
      $display("seen %0d %s", chain, bits);
    end
    $display("scan shift done");
    $finish;
  end
endmodule
