// A clock tree whose output register hangs eight buffers below the root
// while the input register sits on the root, so the port registers spread
// far more than 50 ps around the mean arrival
module clock_skew (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire [8:1] tap;
  wire in_q;
  wire in_d;
  wire middle_q;
  wire middle_d;
  wire out_q;
  wire out_d;

  BUFx2_ASAP7_75t_R tree1 (.A(clk), .Y(tap[1]));
  BUFx2_ASAP7_75t_R tree2 (.A(tap[1]), .Y(tap[2]));
  BUFx2_ASAP7_75t_R tree3 (.A(tap[2]), .Y(tap[3]));
  BUFx2_ASAP7_75t_R tree4 (.A(tap[3]), .Y(tap[4]));
  BUFx2_ASAP7_75t_R tree5 (.A(tap[4]), .Y(tap[5]));
  BUFx2_ASAP7_75t_R tree6 (.A(tap[5]), .Y(tap[6]));
  BUFx2_ASAP7_75t_R tree7 (.A(tap[6]), .Y(tap[7]));
  BUFx2_ASAP7_75t_R tree8 (.A(tap[7]), .Y(tap[8]));

  INVx1_ASAP7_75t_R in_inverter (.A(din), .Y(in_d));
  DFFHQNx1_ASAP7_75t_R in_flop (.CLK(clk), .D(in_d), .QN(in_q));
  INVx1_ASAP7_75t_R middle_inverter (.A(in_q), .Y(middle_d));
  DFFHQNx1_ASAP7_75t_R middle_flop (.CLK(tap[4]), .D(middle_d), .QN(middle_q));
  INVx1_ASAP7_75t_R out_inverter (.A(middle_q), .Y(out_d));
  DFFHQNx1_ASAP7_75t_R out_flop (.CLK(tap[8]), .D(out_d), .QN(out_q));
  BUFx2_ASAP7_75t_R out_buffer (.A(out_q), .Y(dout));
endmodule
