// Resets from an unknown start and checks that every control output is known
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PCLK_PERIOD = 10ns;
  localparam int CHECK_CYCLES = 400;

  // The interface specification holds rst_n for 50 ns and at least 50 clk
  // cycles, and presetn for four pclk cycles. A plusarg can shorten them to
  // show what a short reset leaves behind.
  real clk_period_ns = 1.0;
  realtime clk_period;
  int core_minimum_cycles;
  int core_reset_cycles;
  int apb_reset_cycles = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  int unknown_count = 0;
  string last_unknown [string];

  // The clk period is read from +period_ns at time 0, so the blocks below
  // use it only after their first 0.2 ns.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period = clk_period_ns * 1ns;
    core_minimum_cycles = int'($ceil(50.0 / clk_period_ns));
    if (core_minimum_cycles < 50)
      core_minimum_cycles = 50;
    forever #(clk_period / 2) clk = ~clk;
  end

  // pclk starts off the clk grid, as an asynchronous clock would
  initial begin
    #3.37ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  task automatic expect_known(string name, logic [127:0] value, int width);
    string bits;
    bits = "";
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i]))
        bits = {bits, $sformatf(" %0d", i)};
    end
    // A report is printed whenever the unknown bits of an output change.
    if (bits != "")
      unknown_count++;
    if (!last_unknown.exists(name))
      last_unknown[name] = "";
    if (bits != last_unknown[name]) begin
      if (bits != "")
        $display("%s unknown at %t, bits%s", name, $realtime, bits);
      else
        $display("%s known from %t", name, $realtime);
      last_unknown[name] = bits;
    end
  endtask

`ifdef XCHECK_LAYER

  logic [3:0] scan_out;
  logic bs_ready;
  logic wq_credit;
  logic sym_start;
  logic sym_slot;
  logic drained;
  logic sos_err;
  logic ew_valid;
  logic [63:0] ew_data;
  logic ew_first;
  logic ew_last;

  demap_layer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .layer_id   (3'd5),
    .bs_valid   (1'b0),
    .bs_data    (32'd0),
    .bs_sos     (1'b0),
    .bs_wslot   (1'b0),
    .bs_tag     (8'd0),
    .bs_take    (1'b0),
    .bs_profile (2'd0),
    .bs_ready   (bs_ready),
    .wq_valid   (1'b0),
    .wq_addr    (10'd0),
    .wq_data    (64'd0),
    .wq_credit  (wq_credit),
    .cfg_valid  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_data   (16'd0),
    .sym_start  (sym_start),
    .sym_slot   (sym_slot),
    .drained    (drained),
    .sos_err    (sos_err),
    .ew_valid   (ew_valid),
    .ew_data    (ew_data),
    .ew_first   (ew_first),
    .ew_last    (ew_last),
    .ew_credit  (1'b0)
  );

  // Every output but the block words and the scan outputs
  task automatic check_outputs();
    expect_known("bs_ready", bs_ready, 1);
    expect_known("wq_credit", wq_credit, 1);
    expect_known("sym_start", sym_start, 1);
    expect_known("sym_slot", sym_slot, 1);
    expect_known("drained", drained, 1);
    expect_known("sos_err", sos_err, 1);
    expect_known("ew_valid", ew_valid, 1);
    expect_known("ew_first", ew_first, 1);
    expect_known("ew_last", ew_last, 1);
  endtask

  // The partition has one clock and takes its reset registered from the top,
  // so it gets the core reset length alone.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #0.2ns;
    core_reset_cycles = core_minimum_cycles;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    rst_n = 1'b0;
    #(core_reset_cycles * clk_period);
    rst_n = 1'b1;
  end

`else

  logic [34:0] scan_out;
  logic bs_ready;
  logic wl_ready;
  logic eg_valid;
  logic [127:0] eg_data;
  logic [2:0] eg_layer;
  logic eg_first;
  logic eg_last;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  demap_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (35'd0),
    .scan_out  (scan_out),
    .bs_valid  (1'b0),
    .bs_data   (32'd0),
    .bs_sos    (1'b0),
    .bs_wslot  (1'b0),
    .bs_tag    (8'd0),
    .bs_ready  (bs_ready),
    .wl_valid  (1'b0),
    .wl_data   (64'd0),
    .wl_first  (1'b0),
    .wl_last   (1'b0),
    .wl_ready  (wl_ready),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_layer  (eg_layer),
    .eg_first  (eg_first),
    .eg_last   (eg_last),
    .eg_ready  (1'b1),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  // Every output but the egress data, the APB read data and the scan outputs.
  // In functional mode a scan output shows the last flop of its chain, which
  // is a data flop with no reset, so it carries data, not control.
  task automatic check_outputs();
    expect_known("bs_ready", bs_ready, 1);
    expect_known("wl_ready", wl_ready, 1);
    expect_known("eg_valid", eg_valid, 1);
    expect_known("eg_layer", eg_layer, 3);
    expect_known("eg_first", eg_first, 1);
    expect_known("eg_last", eg_last, 1);
    expect_known("pready", pready, 1);
    expect_known("pslverr", pslverr, 1);
  endtask

  // Both resets are asserted together, and each is held for its own minimum.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #0.2ns;
    core_reset_cycles = core_minimum_cycles;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_reset_cycles * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_cycles * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
  end

`endif

  // Check
  // Outputs are read at every falling clk edge from the end of the
  // specified reset, which leaves every register half a cycle to settle.
  initial begin
    #0.2ns;
    #(core_minimum_cycles * clk_period);
    @(negedge clk);
    repeat (CHECK_CYCLES) begin
      check_outputs();
      @(negedge clk);
    end
    if (unknown_count != 0)
      $error("XCHECK FAIL: %0d samples with unknown control outputs after reset", unknown_count);
    else
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
