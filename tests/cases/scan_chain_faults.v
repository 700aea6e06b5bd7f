// Slice netlist with scan faults: chain 1 holds a flop whose scan enable is
// tied low, and chain 2 is cut by a tie cell. Chains 0 and 3 are sound.
module tmc_slice (clk, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire n00, n01, n02, n03, n04;
 wire n10, n11, n12, low, high;
 wire n20, n21;
 wire gated_clk, n30, n31;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));

 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(n00));
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(low), .SE(scan_en), .SI(n00), .QN(n01));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(low), .SE(scan_en), .SI(n01), .QN(n02));
 INVx1_ASAP7_75t_R inv0 (.A(n02), .Y(n03));
 SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(low), .SE(scan_en), .SI(n03), .QN(n04));
 BUFx2_ASAP7_75t_R out0 (.A(n04), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(n10));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(low), .SE(low), .SI(n10), .QN(n11));
 SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(low), .SE(scan_en), .SI(n11), .QN(n12));
 BUFx2_ASAP7_75t_R out1 (.A(n12), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(n20));
 SDFHx1_ASAP7_75t_R f21 (.CLK(clk), .D(n20), .SE(scan_en), .SI(high), .QN(n21));
 BUFx2_ASAP7_75t_R out2 (.A(n21), .Y(scan_out[2]));

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(test_mode), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f30 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(n30));
 SDFHx1_ASAP7_75t_R f31 (.CLK(clk), .D(low), .SE(scan_en), .SI(n30), .QN(n31));
 assign scan_out[3] = n31;
endmodule
