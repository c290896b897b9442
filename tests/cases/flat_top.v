// Top of the flat timing case: a register feeding two partition copies in a row
module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire launched;
  wire between;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(din), .QN(launched));
  flat_block u_block0 (.clk(clk), .data_in(launched), .data_out(between));
  flat_block u_block1 (.clk(clk), .data_in(between), .data_out(dout));
endmodule
