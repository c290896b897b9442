// Top level: APB register file, beam-sample broadcast, weight-load steering
// and egress merge around the eight layer partitions.
//
// The top is a spine between two rows of four partitions. Beam samples and
// weight words enter at the west end and run along the spine, and egress
// beats leave at the east end. Every bus that runs the length of the spine
// is registered once for each half of the die, and layers 0, 1, 4 and 5 sit
// in the west half, layers 2, 3, 6 and 7 in the east half.
module demap_top (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out,

  // beam samples
  input  logic         bs_valid,
  input  logic [31:0]  bs_data,
  input  logic         bs_sos,
  input  logic         bs_wslot,
  input  logic [7:0]   bs_tag,
  output logic         bs_ready,

  // weight load
  input  logic         wl_valid,
  input  logic [63:0]  wl_data,
  input  logic         wl_first,
  input  logic         wl_last,
  output logic         wl_ready,

  // egress
  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic [2:0]   eg_layer,
  output logic         eg_first,
  output logic         eg_last,
  input  logic         eg_ready,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  logic             core_rst_n;
  logic             apb_rst_n;
  logic [7:0]       layer_rst_n;

  // register file
  logic             reg_access;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [15:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic [7:0]       layer_en;
  logic [15:0]      profile;
  logic [7:0]       idle;
  logic [7:0]       drained;
  logic [1:0]       wl_err_count;

  // config bus
  logic             cfg_write;
  logic [9:0]       cfg_write_addr;
  logic [8:0]       cfg_write_data;
  logic             en_write;
  logic             cfg_busy;
  logic             west_cfg_valid;
  logic [9:0]       west_cfg_addr;
  logic [15:0]      west_cfg_data;
  logic             east_cfg_valid;
  logic [9:0]       east_cfg_addr;
  logic [15:0]      east_cfg_data;

  // beam broadcast
  logic             sos_valid;
  logic             sos_slot;
  logic [7:0]       sos_take;
  logic [7:0]       sos_pending;
  logic             west_bs_valid;
  logic [31:0]      west_bs_data;
  logic             west_bs_sos;
  logic             west_bs_wslot;
  logic [7:0]       west_bs_tag;
  logic             east_bs_valid;
  logic [31:0]      east_bs_data;
  logic             east_bs_sos;
  logic             east_bs_wslot;
  logic [7:0]       east_bs_tag;
  logic [7:0]       lane_take;
  logic [15:0]      lane_profile;

  // weight bus
  logic [7:0]       wq_valid;
  logic [9:0]       west_wq_addr;
  logic [63:0]      west_wq_data;
  logic [9:0]       east_wq_addr;
  logic [63:0]      east_wq_data;
  logic [7:0]       busy0;
  logic [7:0]       busy1;

  // partition outputs
  logic [7:0]       part_ready;
  logic [7:0]       wq_credit;
  logic [7:0]       sym_start;
  logic [7:0]       sym_slot;
  logic [7:0]       part_drained;
  logic [7:0]       part_sos_err;
  logic [7:0]       ew_valid;
  logic [7:0][63:0] ew_data;
  logic [7:0]       ew_first;
  logic [7:0]       ew_last;
  logic [7:0]       ew_credit;
  logic [7:0]       egress_idle;

  // Resets
  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // One register for each partition, so that it can sit beside it
  always_ff @(posedge clk) begin
    layer_rst_n <= {8{core_rst_n}};
  end

  // APB bridge and register file
  top_apb u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_rst_n (core_rst_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .reg_hold   (cfg_busy)
  );

  top_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .layer_en       (layer_en),
    .profile        (profile),
    .cfg_write      (cfg_write),
    .cfg_write_addr (cfg_write_addr),
    .cfg_write_data (cfg_write_data),
    .en_write       (en_write),
    .part_drained   (part_drained),
    .part_sos_err   (part_sos_err),
    .egress_idle    (egress_idle),
    .sos_pending    (sos_pending),
    .busy0          (busy0),
    .busy1          (busy1),
    .wl_err_count   (wl_err_count),
    .idle           (idle),
    .drained        (drained)
  );

  top_cfg u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_write      (cfg_write),
    .cfg_write_addr (cfg_write_addr),
    .cfg_write_data (cfg_write_data),
    .en_write       (en_write),
    .layer_en       (layer_en),
    .busy           (cfg_busy),
    .west_valid     (west_cfg_valid),
    .west_addr      (west_cfg_addr),
    .west_data      (west_cfg_data),
    .east_valid     (east_cfg_valid),
    .east_addr      (east_cfg_addr),
    .east_data      (east_cfg_data)
  );

  // Beam samples
  top_bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bs_valid     (bs_valid),
    .bs_data      (bs_data),
    .bs_sos       (bs_sos),
    .bs_wslot     (bs_wslot),
    .bs_tag       (bs_tag),
    .bs_ready     (bs_ready),
    .layer_en     (layer_en),
    .profile      (profile),
    .sos_valid    (sos_valid),
    .sos_slot     (sos_slot),
    .sos_take     (sos_take),
    .sos_pending  (sos_pending),
    .west_ready   ({part_ready[5], part_ready[4], part_ready[1], part_ready[0]}),
    .east_ready   ({part_ready[7], part_ready[6], part_ready[3], part_ready[2]}),
    .west_valid   (west_bs_valid),
    .west_data    (west_bs_data),
    .west_sos     (west_bs_sos),
    .west_wslot   (west_bs_wslot),
    .west_tag     (west_bs_tag),
    .east_valid   (east_bs_valid),
    .east_data    (east_bs_data),
    .east_sos     (east_bs_sos),
    .east_wslot   (east_bs_wslot),
    .east_tag     (east_bs_tag),
    .lane_take    (lane_take),
    .lane_profile (lane_profile)
  );

  // Weight load
  top_wl_steer u_wl_steer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wl_valid     (wl_valid),
    .wl_data      (wl_data),
    .wl_first     (wl_first),
    .wl_last      (wl_last),
    .wl_ready     (wl_ready),
    .sos_valid    (sos_valid),
    .sos_slot     (sos_slot),
    .sos_take     (sos_take),
    .sym_start    (sym_start),
    .sym_slot     (sym_slot),
    .idle         (idle),
    .wq_credit    (wq_credit),
    .busy0        (busy0),
    .busy1        (busy1),
    .wl_err_count (wl_err_count),
    .wq_valid     (wq_valid),
    .west_addr    (west_wq_addr),
    .west_data    (west_wq_data),
    .east_addr    (east_wq_addr),
    .east_data    (east_wq_data)
  );

  // Egress
  top_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .ew_valid    (ew_valid),
    .ew_data     (ew_data),
    .ew_first    (ew_first),
    .ew_last     (ew_last),
    .ew_credit   (ew_credit),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_layer    (eg_layer),
    .eg_first    (eg_first),
    .eg_last     (eg_last),
    .eg_ready    (eg_ready),
    .egress_idle (egress_idle)
  );

  // Partitions
  demap_layer u_layer0 (
    .clk        (clk),
    .rst_n      (layer_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .layer_id   (3'd0),
    .bs_valid   (west_bs_valid),
    .bs_data    (west_bs_data),
    .bs_sos     (west_bs_sos),
    .bs_wslot   (west_bs_wslot),
    .bs_tag     (west_bs_tag),
    .bs_take    (lane_take[0]),
    .bs_profile (lane_profile[1:0]),
    .bs_ready   (part_ready[0]),
    .wq_valid   (wq_valid[0]),
    .wq_addr    (west_wq_addr),
    .wq_data    (west_wq_data),
    .wq_credit  (wq_credit[0]),
    .cfg_valid  (west_cfg_valid),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .sym_start  (sym_start[0]),
    .sym_slot   (sym_slot[0]),
    .drained    (part_drained[0]),
    .sos_err    (part_sos_err[0]),
    .ew_valid   (ew_valid[0]),
    .ew_data    (ew_data[0]),
    .ew_first   (ew_first[0]),
    .ew_last    (ew_last[0]),
    .ew_credit  (ew_credit[0])
  );

  demap_layer u_layer1 (
    .clk        (clk),
    .rst_n      (layer_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .layer_id   (3'd1),
    .bs_valid   (west_bs_valid),
    .bs_data    (west_bs_data),
    .bs_sos     (west_bs_sos),
    .bs_wslot   (west_bs_wslot),
    .bs_tag     (west_bs_tag),
    .bs_take    (lane_take[1]),
    .bs_profile (lane_profile[3:2]),
    .bs_ready   (part_ready[1]),
    .wq_valid   (wq_valid[1]),
    .wq_addr    (west_wq_addr),
    .wq_data    (west_wq_data),
    .wq_credit  (wq_credit[1]),
    .cfg_valid  (west_cfg_valid),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .sym_start  (sym_start[1]),
    .sym_slot   (sym_slot[1]),
    .drained    (part_drained[1]),
    .sos_err    (part_sos_err[1]),
    .ew_valid   (ew_valid[1]),
    .ew_data    (ew_data[1]),
    .ew_first   (ew_first[1]),
    .ew_last    (ew_last[1]),
    .ew_credit  (ew_credit[1])
  );

  demap_layer u_layer2 (
    .clk        (clk),
    .rst_n      (layer_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .layer_id   (3'd2),
    .bs_valid   (east_bs_valid),
    .bs_data    (east_bs_data),
    .bs_sos     (east_bs_sos),
    .bs_wslot   (east_bs_wslot),
    .bs_tag     (east_bs_tag),
    .bs_take    (lane_take[2]),
    .bs_profile (lane_profile[5:4]),
    .bs_ready   (part_ready[2]),
    .wq_valid   (wq_valid[2]),
    .wq_addr    (east_wq_addr),
    .wq_data    (east_wq_data),
    .wq_credit  (wq_credit[2]),
    .cfg_valid  (east_cfg_valid),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .sym_start  (sym_start[2]),
    .sym_slot   (sym_slot[2]),
    .drained    (part_drained[2]),
    .sos_err    (part_sos_err[2]),
    .ew_valid   (ew_valid[2]),
    .ew_data    (ew_data[2]),
    .ew_first   (ew_first[2]),
    .ew_last    (ew_last[2]),
    .ew_credit  (ew_credit[2])
  );

  demap_layer u_layer3 (
    .clk        (clk),
    .rst_n      (layer_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .layer_id   (3'd3),
    .bs_valid   (east_bs_valid),
    .bs_data    (east_bs_data),
    .bs_sos     (east_bs_sos),
    .bs_wslot   (east_bs_wslot),
    .bs_tag     (east_bs_tag),
    .bs_take    (lane_take[3]),
    .bs_profile (lane_profile[7:6]),
    .bs_ready   (part_ready[3]),
    .wq_valid   (wq_valid[3]),
    .wq_addr    (east_wq_addr),
    .wq_data    (east_wq_data),
    .wq_credit  (wq_credit[3]),
    .cfg_valid  (east_cfg_valid),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .sym_start  (sym_start[3]),
    .sym_slot   (sym_slot[3]),
    .drained    (part_drained[3]),
    .sos_err    (part_sos_err[3]),
    .ew_valid   (ew_valid[3]),
    .ew_data    (ew_data[3]),
    .ew_first   (ew_first[3]),
    .ew_last    (ew_last[3]),
    .ew_credit  (ew_credit[3])
  );

  demap_layer u_layer4 (
    .clk        (clk),
    .rst_n      (layer_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .layer_id   (3'd4),
    .bs_valid   (west_bs_valid),
    .bs_data    (west_bs_data),
    .bs_sos     (west_bs_sos),
    .bs_wslot   (west_bs_wslot),
    .bs_tag     (west_bs_tag),
    .bs_take    (lane_take[4]),
    .bs_profile (lane_profile[9:8]),
    .bs_ready   (part_ready[4]),
    .wq_valid   (wq_valid[4]),
    .wq_addr    (west_wq_addr),
    .wq_data    (west_wq_data),
    .wq_credit  (wq_credit[4]),
    .cfg_valid  (west_cfg_valid),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .sym_start  (sym_start[4]),
    .sym_slot   (sym_slot[4]),
    .drained    (part_drained[4]),
    .sos_err    (part_sos_err[4]),
    .ew_valid   (ew_valid[4]),
    .ew_data    (ew_data[4]),
    .ew_first   (ew_first[4]),
    .ew_last    (ew_last[4]),
    .ew_credit  (ew_credit[4])
  );

  demap_layer u_layer5 (
    .clk        (clk),
    .rst_n      (layer_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .layer_id   (3'd5),
    .bs_valid   (west_bs_valid),
    .bs_data    (west_bs_data),
    .bs_sos     (west_bs_sos),
    .bs_wslot   (west_bs_wslot),
    .bs_tag     (west_bs_tag),
    .bs_take    (lane_take[5]),
    .bs_profile (lane_profile[11:10]),
    .bs_ready   (part_ready[5]),
    .wq_valid   (wq_valid[5]),
    .wq_addr    (west_wq_addr),
    .wq_data    (west_wq_data),
    .wq_credit  (wq_credit[5]),
    .cfg_valid  (west_cfg_valid),
    .cfg_addr   (west_cfg_addr),
    .cfg_data   (west_cfg_data),
    .sym_start  (sym_start[5]),
    .sym_slot   (sym_slot[5]),
    .drained    (part_drained[5]),
    .sos_err    (part_sos_err[5]),
    .ew_valid   (ew_valid[5]),
    .ew_data    (ew_data[5]),
    .ew_first   (ew_first[5]),
    .ew_last    (ew_last[5]),
    .ew_credit  (ew_credit[5])
  );

  demap_layer u_layer6 (
    .clk        (clk),
    .rst_n      (layer_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .layer_id   (3'd6),
    .bs_valid   (east_bs_valid),
    .bs_data    (east_bs_data),
    .bs_sos     (east_bs_sos),
    .bs_wslot   (east_bs_wslot),
    .bs_tag     (east_bs_tag),
    .bs_take    (lane_take[6]),
    .bs_profile (lane_profile[13:12]),
    .bs_ready   (part_ready[6]),
    .wq_valid   (wq_valid[6]),
    .wq_addr    (east_wq_addr),
    .wq_data    (east_wq_data),
    .wq_credit  (wq_credit[6]),
    .cfg_valid  (east_cfg_valid),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .sym_start  (sym_start[6]),
    .sym_slot   (sym_slot[6]),
    .drained    (part_drained[6]),
    .sos_err    (part_sos_err[6]),
    .ew_valid   (ew_valid[6]),
    .ew_data    (ew_data[6]),
    .ew_first   (ew_first[6]),
    .ew_last    (ew_last[6]),
    .ew_credit  (ew_credit[6])
  );

  demap_layer u_layer7 (
    .clk        (clk),
    .rst_n      (layer_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .layer_id   (3'd7),
    .bs_valid   (east_bs_valid),
    .bs_data    (east_bs_data),
    .bs_sos     (east_bs_sos),
    .bs_wslot   (east_bs_wslot),
    .bs_tag     (east_bs_tag),
    .bs_take    (lane_take[7]),
    .bs_profile (lane_profile[15:14]),
    .bs_ready   (part_ready[7]),
    .wq_valid   (wq_valid[7]),
    .wq_addr    (east_wq_addr),
    .wq_data    (east_wq_data),
    .wq_credit  (wq_credit[7]),
    .cfg_valid  (east_cfg_valid),
    .cfg_addr   (east_cfg_addr),
    .cfg_data   (east_cfg_data),
    .sym_start  (sym_start[7]),
    .sym_slot   (sym_slot[7]),
    .drained    (part_drained[7]),
    .sos_err    (part_sos_err[7]),
    .ew_valid   (ew_valid[7]),
    .ew_data    (ew_data[7]),
    .ew_first   (ew_first[7]),
    .ew_last    (ew_last[7]),
    .ew_credit  (ew_credit[7])
  );

  // The top's own chains are stitched in layout
  assign scan_out[34:32] = 3'b000;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[34:32];

endmodule
