// Partition of the flat timing case: one input inverter into a register
module flat_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire inverted;
  wire captured;

  INVx1_ASAP7_75t_R input_inverter (.A(data_in), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(inverted), .QN(captured));
  BUFx2_ASAP7_75t_R output_buffer (.A(captured), .Y(data_out));
endmodule
