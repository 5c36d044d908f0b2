// Unknown output check after reset
`timescale 1ns/1ps

module x_check_tb;
  import tde_pkg::*;

  localparam int PACKETS = 24;
  localparam int RUN_CYCLES = 3000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  always #0.5 core_clk = ~core_clk;
  initial begin
    #1.07;
    forever #2.505 ring_clk = ~ring_clk;
  end

  // Ports of the engine
  logic work_tvalid = 1'b0;
  logic work_tready;
  logic [255:0] work_tdata = '0;
  logic [31:0] work_tkeep = '1;
  logic work_tlast = 1'b0;
  logic read_valid;
  logic read_ready = 1'b1;
  logic [63:0] read_addr;
  logic [11:0] read_len;
  logic [TAG_BITS-1:0] read_tag;
  logic cpl_credit;
  logic egress_tvalid;
  logic egress_tready = 1'b1;
  logic [255:0] egress_tdata;
  logic [31:0] egress_tkeep;
  logic egress_tlast;
  logic [15:0] egress_tuser;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  tde_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .work_tvalid    (work_tvalid),
    .work_tready    (work_tready),
    .work_tdata     (work_tdata),
    .work_tkeep     (work_tkeep),
    .work_tlast     (work_tlast),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_addr      (read_addr),
    .read_len       (read_len),
    .read_tag       (read_tag),
    .cpl_valid      (1'b0),
    .cpl_tag        ('0),
    .cpl_beat       ('0),
    .cpl_error      (1'b0),
    .cpl_data       ('0),
    .cpl_credit     (cpl_credit),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int packets_out = 0;
  logic checking = 1'b0;
  logic released = 1'b0;
  string inject = "";

  // Report an unknown output
  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 10) $error("x check: %s unknown at %0t", what, $time);
  endfunction

  // Check the core outputs each cycle
  // A planted fault (+inject=unknown) makes egress_tvalid read as unknown in one cycle after the resets rose.
  always @(posedge core_clk) begin
    logic [3:0] control;
    if (checking) begin
      core_checks++;
      control = {work_tready, read_valid, cpl_credit, egress_tvalid};
      if (inject == "unknown" && released && core_checks == 120) begin
        $display("INJECT unknown at %0t", $time);
        control[0] = 1'bx;
      end
      if ($isunknown(control[3])) unknown("work_tready");
      if ($isunknown(control[2])) unknown("read_valid");
      if ($isunknown(control[1])) unknown("cpl_credit");
      if ($isunknown(control[0])) unknown("egress_tvalid");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (read_valid === 1'b1 && $isunknown({read_addr, read_len, read_tag})) unknown("read request fields");
      if (egress_tvalid === 1'b1 && $isunknown({egress_tdata, egress_tkeep, egress_tlast, egress_tuser})) unknown("egress fields");
      if (egress_tvalid === 1'b1 && egress_tready && egress_tlast === 1'b1) packets_out++;
    end
  end

  // Check the ring outputs each ring cycle
  always @(posedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data");
    end
  end

  // Send one inline-only work request
  task automatic send(int slice, int queue, int bytes, int metadata);
    logic [255:0] header;
    int beats;
    header = '0;
    header[1:0] = slice[1:0];
    header[7:2] = queue[5:0];
    header[16:8] = bytes[8:0];
    header[35:20] = metadata[15:0];
    beats = (bytes + 31) / 32;
    for (int beat = 0; beat <= beats; beat++) begin
      work_tvalid <= 1'b1;
      work_tlast <= beat == beats;
      if (beat == 0) begin
        work_tdata <= header;
      end else begin
        for (int word = 0; word < 8; word++) work_tdata[32 * word +: 32] <= $urandom;
      end
      @(posedge core_clk);
      for (int wait_cycles = 0; work_tready !== 1'b1; wait_cycles++) begin
        if (wait_cycles == 1000) begin
          $error("x check: work_tready low for 1000 cycles");
          $finish;
        end
        @(posedge core_clk);
      end
    end
    work_tvalid <= 1'b0;
    work_tlast <= 1'b0;
  endtask

  initial begin
    string reset_kind;
    if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "both";
    void'($value$plusargs("inject=%s", inject));
    $display("x check: reset %s, %0d packets, %0d cycles%s", reset_kind, PACKETS, RUN_CYCLES,
             inject != "" ? {", planted fault ", inject} : "");

    // Hold both resets, or release neither in the fault case
    if (reset_kind == "none") begin
      core_rst_n = 1'bx;
      ring_rst_n = 1'bx;
    end
    repeat (20) @(posedge core_clk);
    checking = 1'b1;
    $display("x check: checking outputs from the 20th cycle in reset");
    repeat (20) @(posedge core_clk);
    if (reset_kind != "none") begin
      core_rst_n <= 1'b1;
    end
    @(posedge ring_clk);
    if (reset_kind != "none") begin
      ring_rst_n <= 1'b1;
    end
    released = 1'b1;
    $display("x check: resets released");

    // Send inline packets to every slice
    repeat (20) @(posedge core_clk);
    for (int packet = 0; packet < PACKETS; packet++) begin
      send(packet % SLICES, $urandom_range(QUEUES_PER_SLICE - 1, 0), $urandom_range(256, 1), packet);
    end
    $display("x check: %0d work requests accepted", PACKETS);

    // Let the packets drain with egress ready half the time
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      egress_tready <= cycle % 3 != 0;
      @(posedge core_clk);
    end
    $display("x check: %0d core and %0d ring cycles checked, %0d packets out, %0d unknown outputs",
             core_checks, ring_checks, packets_out, unknowns);
    if (unknowns == 0) $display("X CHECK PASS");
    else $display("X CHECK FAIL");
    $finish;
  end
endmodule
