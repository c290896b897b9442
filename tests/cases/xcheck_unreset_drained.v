// A partition netlist whose drained flag holds its value until loaded and
// is never reset, so it stays unknown after any reset
module demap_layer (clk, rst_n, scan_en, test_mode, scan_in, layer_id, bs_valid, bs_data, bs_sos, bs_wslot, bs_tag, bs_take, bs_profile, wq_valid, wq_addr, wq_data, cfg_valid, cfg_addr, cfg_data, ew_credit, scan_out, bs_ready, wq_credit, sym_start, sym_slot, drained, sos_err, ew_valid, ew_data, ew_first, ew_last);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  input [2:0] layer_id;
  input bs_valid;
  input [31:0] bs_data;
  input bs_sos;
  input bs_wslot;
  input [7:0] bs_tag;
  input bs_take;
  input [1:0] bs_profile;
  input wq_valid;
  input [9:0] wq_addr;
  input [63:0] wq_data;
  input cfg_valid;
  input [9:0] cfg_addr;
  input [15:0] cfg_data;
  input ew_credit;
  output [3:0] scan_out;
  output bs_ready;
  output wq_credit;
  output sym_start;
  output sym_slot;
  output drained;
  output sos_err;
  output ew_valid;
  output [63:0] ew_data;
  output ew_first;
  output ew_last;

  wire drained_q;
  wire drained_hold;

  DFFHQNx1_ASAP7_75t_R drained_flop (.CLK(clk), .D(drained_hold), .QN(drained_q));
  INVx1_ASAP7_75t_R drained_inverter (.A(drained_q), .Y(drained_hold));
  BUFx2_ASAP7_75t_R drained_buffer (.A(drained_hold), .Y(drained));

  assign scan_out = 4'b0000;
  assign bs_ready = 1'b0;
  assign wq_credit = 1'b0;
  assign sym_start = 1'b0;
  assign sym_slot = 1'b0;
  assign sos_err = 1'b0;
  assign ew_valid = 1'b0;
  assign ew_data = 64'd0;
  assign ew_first = 1'b0;
  assign ew_last = 1'b0;
endmodule
