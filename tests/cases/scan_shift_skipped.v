// Two scan chains, the second of which skips its third flop

module evb_slice (clk_test, test_mode, scan_enable, scan_in, scan_out);
  input clk_test;
  input test_mode;
  input scan_enable;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a1, a2;
  wire b0, b1, b2, b3;

  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L first_out (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(clk_test), .D(1'b0), .SE(scan_enable), .SI(b1), .QN(b3));
  BUFx2_ASAP7_75t_L second_out (.A(b3), .Y(scan_out[1]));
endmodule
