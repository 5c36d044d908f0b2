// Scan chain with one flop off scan_en
module scan_case (core_clk, ring_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input ring_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire stage_q0;
 SDFHx1_ASAP7_75t_R stage_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(stage_q0));
 wire stage_q1;
 SDFHx1_ASAP7_75t_R stage_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q0), .QN(stage_q1));
 wire stage_q2;
 SDFHx1_ASAP7_75t_R stage_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q1), .QN(stage_q2));
 wire stage_q3;
 SDFHx1_ASAP7_75t_R stage_3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q2), .QN(stage_q3));
 wire stage_q4;
 SDFHx1_ASAP7_75t_R stage_4 (.CLK(core_clk), .D(1'b0), .SE(1'b0), .SI(stage_q3), .QN(stage_q4));
 wire stage_q5;
 SDFHx1_ASAP7_75t_R stage_5 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q4), .QN(stage_q5));
 wire stage_q6;
 SDFHx1_ASAP7_75t_R stage_6 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q5), .QN(stage_q6));
 wire stage_q7;
 SDFHx1_ASAP7_75t_R stage_7 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(stage_q6), .QN(stage_q7));
 BUFx2_ASAP7_75t_R stage_out (.A(stage_q7), .Y(scan_out[0]));
endmodule
