// One small buffer clocks 32 flops, so every clock pin sees a slow edge
module clock_slew_weak (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire leaf;
  wire [32:1] chain;

  BUFx2_ASAP7_75t_R leaf_buffer (.A(clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(leaf), .D(din), .QN(chain[1]));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(leaf), .D(chain[1]), .QN(chain[2]));
  DFFHQNx1_ASAP7_75t_R flop2 (.CLK(leaf), .D(chain[2]), .QN(chain[3]));
  DFFHQNx1_ASAP7_75t_R flop3 (.CLK(leaf), .D(chain[3]), .QN(chain[4]));
  DFFHQNx1_ASAP7_75t_R flop4 (.CLK(leaf), .D(chain[4]), .QN(chain[5]));
  DFFHQNx1_ASAP7_75t_R flop5 (.CLK(leaf), .D(chain[5]), .QN(chain[6]));
  DFFHQNx1_ASAP7_75t_R flop6 (.CLK(leaf), .D(chain[6]), .QN(chain[7]));
  DFFHQNx1_ASAP7_75t_R flop7 (.CLK(leaf), .D(chain[7]), .QN(chain[8]));
  DFFHQNx1_ASAP7_75t_R flop8 (.CLK(leaf), .D(chain[8]), .QN(chain[9]));
  DFFHQNx1_ASAP7_75t_R flop9 (.CLK(leaf), .D(chain[9]), .QN(chain[10]));
  DFFHQNx1_ASAP7_75t_R flop10 (.CLK(leaf), .D(chain[10]), .QN(chain[11]));
  DFFHQNx1_ASAP7_75t_R flop11 (.CLK(leaf), .D(chain[11]), .QN(chain[12]));
  DFFHQNx1_ASAP7_75t_R flop12 (.CLK(leaf), .D(chain[12]), .QN(chain[13]));
  DFFHQNx1_ASAP7_75t_R flop13 (.CLK(leaf), .D(chain[13]), .QN(chain[14]));
  DFFHQNx1_ASAP7_75t_R flop14 (.CLK(leaf), .D(chain[14]), .QN(chain[15]));
  DFFHQNx1_ASAP7_75t_R flop15 (.CLK(leaf), .D(chain[15]), .QN(chain[16]));
  DFFHQNx1_ASAP7_75t_R flop16 (.CLK(leaf), .D(chain[16]), .QN(chain[17]));
  DFFHQNx1_ASAP7_75t_R flop17 (.CLK(leaf), .D(chain[17]), .QN(chain[18]));
  DFFHQNx1_ASAP7_75t_R flop18 (.CLK(leaf), .D(chain[18]), .QN(chain[19]));
  DFFHQNx1_ASAP7_75t_R flop19 (.CLK(leaf), .D(chain[19]), .QN(chain[20]));
  DFFHQNx1_ASAP7_75t_R flop20 (.CLK(leaf), .D(chain[20]), .QN(chain[21]));
  DFFHQNx1_ASAP7_75t_R flop21 (.CLK(leaf), .D(chain[21]), .QN(chain[22]));
  DFFHQNx1_ASAP7_75t_R flop22 (.CLK(leaf), .D(chain[22]), .QN(chain[23]));
  DFFHQNx1_ASAP7_75t_R flop23 (.CLK(leaf), .D(chain[23]), .QN(chain[24]));
  DFFHQNx1_ASAP7_75t_R flop24 (.CLK(leaf), .D(chain[24]), .QN(chain[25]));
  DFFHQNx1_ASAP7_75t_R flop25 (.CLK(leaf), .D(chain[25]), .QN(chain[26]));
  DFFHQNx1_ASAP7_75t_R flop26 (.CLK(leaf), .D(chain[26]), .QN(chain[27]));
  DFFHQNx1_ASAP7_75t_R flop27 (.CLK(leaf), .D(chain[27]), .QN(chain[28]));
  DFFHQNx1_ASAP7_75t_R flop28 (.CLK(leaf), .D(chain[28]), .QN(chain[29]));
  DFFHQNx1_ASAP7_75t_R flop29 (.CLK(leaf), .D(chain[29]), .QN(chain[30]));
  DFFHQNx1_ASAP7_75t_R flop30 (.CLK(leaf), .D(chain[30]), .QN(chain[31]));
  DFFHQNx1_ASAP7_75t_R flop31 (.CLK(leaf), .D(chain[31]), .QN(chain[32]));
  BUFx2_ASAP7_75t_R out_buffer (.A(chain[32]), .Y(dout));
endmodule
