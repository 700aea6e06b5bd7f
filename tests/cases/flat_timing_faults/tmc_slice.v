// Slice for the flat timing check: one port register
module tmc_slice (clk, in_event_first, res_valid);
 input clk;
 input in_event_first;
 output res_valid;

 DFFHQNx1_ASAP7_75t_R u_port (.CLK(clk), .D(in_event_first), .QN(res_valid));
endmodule
