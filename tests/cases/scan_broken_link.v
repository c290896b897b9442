// The same chains with one link broken: the middle flop of chain 0 takes
// its scan input from din instead of the flop before it
module scan_case (clk, rst_n, scan_en, test_mode, din, dout, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input din;
  output dout;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0;
  wire q0_buffered;
  wire q1;
  wire q1_inverted;
  wire q2;
  wire q3;
  wire q3_inverted;
  wire q4;
  wire d1;
  wire gated_clk;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R chain0_buffer (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(din), .QN(q1));
  INVx1_ASAP7_75t_SL chain0_inverter (.A(q1), .Y(q1_inverted));
  SDFHx2_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  AND2x2_ASAP7_75t_R logic_and (.A(q0), .B(rst_n), .Y(d1));

  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(q2), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx2_ASAP7_75t_R chain1_inverter (.A(q3), .Y(q3_inverted));
  SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(gated_clk), .D(din), .SE(scan_en), .SI(q3_inverted), .QN(q4));
  BUFx2_ASAP7_75t_R out_buffer (.A(q4), .Y(dout));

  assign scan_out[0] = q2;
  assign scan_out[1] = q4;
endmodule
