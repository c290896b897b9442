// Register file on clk with the master copy of the threshold table.
//
// The APB bridge hands over one access at a time on reg_access, and the
// answer (read data and error) is produced in the same cycle. Writes of a
// threshold, LAYER_EN or N_PRB are passed to the config bus as well. The
// threshold entries sit behind one clock gate each, which replaces an enable
// mux on every flop of the table.
module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // access from the APB bridge
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // settings
  output logic [7:0]  layer_en,
  output logic [15:0] profile,

  // config writes
  output logic        cfg_write,
  output logic [9:0]  cfg_write_addr,
  output logic [8:0]  cfg_write_data,
  output logic        en_write,

  // status and events
  input  logic [7:0]  part_drained,
  input  logic [7:0]  part_sos_err,
  input  logic [7:0]  egress_idle,
  input  logic [7:0]  sos_pending,
  input  logic [7:0]  busy0,
  input  logic [7:0]  busy1,
  input  logic [1:0]  wl_err_count,
  output logic [7:0]  idle,
  output logic [7:0]  drained
);

  localparam int STEP_COUNT     = demap_pkg::STEP_COUNT;
  localparam int THRESHOLDS     = demap_pkg::THRESHOLDS;
  localparam int THRESHOLD_BITS = demap_pkg::THRESHOLD_BITS;
  localparam int LAYERS         = demap_pkg::LAYERS;

  localparam logic [31:0] ID_VALUE = 32'h444D_0100;
  localparam logic [9:0]  N_PRB_RESET = 10'(demap_pkg::PRB_MAX);
  localparam logic [9:0]  CFG_N_PRB = 10'd511;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_LAYER_EN = 12'h004;
  localparam logic [11:0] ADDR_PROFILE  = 12'h008;
  localparam logic [11:0] ADDR_N_PRB    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_WL_ERR   = 12'h014;
  localparam logic [11:0] ADDR_STEPS    = 12'h018;

  function automatic logic [THRESHOLD_BITS-1:0] thresh_reset(int row, int column);
    int value;
    value = 4 * (column + 1) * (row + 1);
    return THRESHOLD_BITS'(value > 511 ? 511 : value);
  endfunction

  // Saturating event counter; a clear that meets an event leaves 1
  function automatic logic [15:0] count_next(logic [15:0] value, logic clear, logic [1:0] events);
    logic [16:0] sum;
    if (clear)
      return (events != 2'd0) ? 16'd1 : 16'd0;
    sum = {1'b0, value} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [8:0]  n_prb;
  logic [15:0] wl_err;
  logic [15:0] sos_err [LAYERS];
  logic [THRESHOLD_BITS-1:0] thresh [STEP_COUNT][THRESHOLDS];
  logic [7:0]  part_drained_q;
  logic [7:0]  part_sos_err_q;

  // Address decode
  logic        aligned;
  logic [4:0]  thresh_row;
  logic [2:0]  thresh_column;
  logic [2:0]  sos_layer;
  logic        is_thresh;
  logic        is_sos;
  logic        hit;
  logic        read_only;
  logic        refused;
  logic [31:0] read_value;
  logic        write_ok;
  logic        thresh_write;

  assign aligned       = reg_addr[1:0] == 2'b00;
  assign thresh_row    = reg_addr[9:5];
  assign thresh_column = reg_addr[4:2];
  assign sos_layer     = reg_addr[4:2];
  assign is_thresh     = aligned && reg_addr[11:10] == 2'b01 && 32'(thresh_row) < STEP_COUNT
                         && thresh_column != 3'd7;
  assign is_sos        = aligned && reg_addr[11:5] == 7'b0000010;

  // Revision field
  // Bits 7:0 of ID come from tie cells that synthesis and layout keep, so a
  // later revision can change them in metal.
  logic [7:0] revision;

  for (genvar index = 0; index < 8; index++) begin : g_revision
    revision_tie #(.VALUE(ID_VALUE[index])) u_tie (
      .value (revision[index])
    );
  end

  // Read mux and checks
  always_comb begin
    hit        = 1'b1;
    read_only  = 1'b0;
    refused    = 1'b0;
    read_value = 32'd0;
    if (is_thresh) begin
      read_value = 32'(thresh[thresh_row[$clog2(STEP_COUNT)-1:0]][thresh_column]);
    end else if (is_sos) begin
      read_value = 32'(sos_err[sos_layer]);
    end else begin
      case (reg_addr)
        ADDR_ID: begin
          read_value = {ID_VALUE[31:8], revision};
          read_only  = 1'b1;
        end
        ADDR_LAYER_EN: read_value = 32'(layer_en);
        ADDR_PROFILE:  read_value = 32'(profile);
        ADDR_N_PRB: begin
          read_value = 32'(n_prb);
          refused    = reg_wdata[8:0] == 9'd0 || 10'(reg_wdata[8:0]) > N_PRB_RESET;
        end
        ADDR_STATUS: begin
          read_value = {8'd0, busy1, busy0, drained};
          read_only  = 1'b1;
        end
        ADDR_WL_ERR: read_value = 32'(wl_err);
        ADDR_STEPS: begin
          read_value = 32'(STEP_COUNT);
          read_only  = 1'b1;
        end
        default: hit = 1'b0;
      endcase
    end
  end

  assign reg_error = !hit || (reg_write && (read_only || refused));
  assign reg_rdata = (reg_error || reg_write) ? 32'd0 : read_value;
  assign write_ok  = reg_access && reg_write && !reg_error;

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_en <= 8'd0;
      profile  <= 16'd0;
      n_prb    <= N_PRB_RESET[8:0];
    end else if (write_ok) begin
      case (reg_addr)
        ADDR_LAYER_EN: layer_en <= reg_wdata[7:0];
        ADDR_PROFILE:  profile <= reg_wdata;
        ADDR_N_PRB:    n_prb <= reg_wdata[8:0];
        default: ;
      endcase
    end
  end

  // Threshold table
  assign thresh_write = write_ok && is_thresh;

  for (genvar row = 0; row < STEP_COUNT; row++) begin : g_row
    for (genvar column = 0; column < THRESHOLDS; column++) begin : g_column
      logic                      entry_clk;
      logic [THRESHOLD_BITS-1:0] value;

      clock_gate u_gate (
        .clk     (clk),
        .en      (!rst_n || (thresh_write && 32'(thresh_row) == row && 32'(thresh_column) == column)),
        .test_en (test_mode),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n)
          value <= thresh_reset(row, column);
        else
          value <= reg_wdata[THRESHOLD_BITS-1:0];
      end

      assign thresh[row][column] = value;
    end
  end

  // Config writes
  always_comb begin
    cfg_write      = write_ok && (is_thresh || reg_addr == ADDR_N_PRB);
    cfg_write_addr = is_thresh ? {2'b00, thresh_row, thresh_column} : CFG_N_PRB;
    cfg_write_data = reg_wdata[8:0];
    en_write       = write_ok && reg_addr == ADDR_LAYER_EN;
  end

  // Partition status
  // idle rises only when the partition, the egress path and the beam path
  // all agree, so that neither STATUS nor the busy flags take a layer for
  // idle while a symbol it took is still on its way to it. A layer is
  // drained when it is idle and disabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_drained_q <= 8'hFF;
      part_sos_err_q <= 8'd0;
    end else begin
      part_drained_q <= part_drained;
      part_sos_err_q <= part_sos_err;
    end
  end

  assign idle    = part_drained_q & egress_idle & ~sos_pending;
  assign drained = idle & ~layer_en;

  // Error counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wl_err <= 16'd0;
      for (int layer = 0; layer < LAYERS; layer++)
        sos_err[layer] <= 16'd0;
    end else begin
      wl_err <= count_next(wl_err, write_ok && reg_addr == ADDR_WL_ERR, wl_err_count);
      for (int layer = 0; layer < LAYERS; layer++)
        sos_err[layer] <= count_next(sos_err[layer], write_ok && is_sos && 32'(sos_layer) == layer,
                                     {1'b0, part_sos_err_q[layer]});
    end
  end

endmodule
