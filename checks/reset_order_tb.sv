// Releases the west ports' reset clamp a cycle off the core reset and checks the ports against it
`timescale 1ns/1ps

module reset_order_tb;

  localparam int TRAFFIC_CYCLES = 60;
  localparam int READY_LIMIT = 6;

  real clk_period_ns = 1.0;
  realtime clk_period;
  int reset_cycles;
  int west_offset = 0;
  bit clamp_open = 0;
  int errors = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_late = 1'b0;

  logic         bs_ready;
  logic         wl_ready;
  logic [34:0]  scan_out;
  logic         eg_valid;
  logic [127:0] eg_data;
  logic [2:0]   eg_layer;
  logic         eg_first;
  logic         eg_last;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Both ports offer a transfer on every cycle
  demap_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .bs_valid  (1'b1),
    .bs_data   (32'h0),
    .bs_sos    (1'b0),
    .bs_wslot  (1'b0),
    .bs_tag    (8'h0),
    .bs_ready  (bs_ready),
    .wl_valid  (1'b1),
    .wl_data   (64'h0),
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
    .paddr     (12'h0),
    .pwdata    (32'h0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("west_offset=%d", west_offset));
    clamp_open = $test$plusargs("clamp_open");
    clk_period = clk_period_ns * 1ns;
    reset_cycles = int'($ceil(50.0 / clk_period_ns));
    if (reset_cycles < 50)
      reset_cycles = 50;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #3.37ns;
    forever #5ns pclk = ~pclk;
  end

  // West clamp a cycle after the core's synchronizer (+1), a cycle ahead of
  // it (-1, its first stage), or held open (the bad case)
  always @(posedge clk)
    core_late <= dut.core_rst_n;

  initial begin
    #0.1ns;
    if (clamp_open)
      force dut.port_rst_n = 1'b1;
    else if (west_offset > 0)
      force dut.port_rst_n = core_late && rst_n;
    else if (west_offset < 0)
      force dut.port_rst_n = dut.u_rst_core.meta && rst_n;
  end

  // No port may take a transfer while the core is in reset
  always @(posedge clk) begin
    if (bs_ready === 1'b1 && dut.core_rst_n !== 1'b1) begin
      $display("ORDER FAIL: bs_ready high at %t with the core in reset", $realtime);
      errors++;
    end
    if (wl_ready === 1'b1 && dut.core_rst_n !== 1'b1) begin
      $display("ORDER FAIL: wl_ready high at %t with the core in reset", $realtime);
      errors++;
    end
  end

  task automatic release_and_count(string label);
    int bs_cycles;
    int wl_cycles;
    int core_cycles;
    int west_cycles;
    bs_cycles = -1;
    wl_cycles = -1;
    core_cycles = -1;
    west_cycles = -1;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= 20; cycle++) begin
      @(posedge clk);
      #0.01ns;
      if (core_cycles < 0 && dut.core_rst_n === 1'b1)
        core_cycles = cycle;
      if (west_cycles < 0 && dut.port_rst_n === 1'b1)
        west_cycles = cycle;
      if (bs_cycles < 0 && bs_ready === 1'b1)
        bs_cycles = cycle;
      if (wl_cycles < 0 && wl_ready === 1'b1)
        wl_cycles = cycle;
    end
    $display("%s: core reset released after %0d cycles, west clamp after %0d, bs_ready after %0d, wl_ready after %0d",
             label, core_cycles, west_cycles, bs_cycles, wl_cycles);
    if (bs_cycles < 0 || bs_cycles > READY_LIMIT || wl_cycles < 0 || wl_cycles > READY_LIMIT) begin
      $display("ORDER FAIL: a ready did not rise within %0d cycles", READY_LIMIT);
      errors++;
    end
  endtask

  // A reset asserted between edges must clear both readies at once
  task automatic assert_mid_cycle(string label);
    @(posedge clk);
    #(clk_period / 3);
    rst_n = 1'b0;
    #0.01ns;
    if (bs_ready !== 1'b0 || wl_ready !== 1'b0) begin
      $display("ORDER FAIL: %s: readies %b %b just after rst_n fell", label, bs_ready, wl_ready);
      errors++;
    end
    repeat (reset_cycles) @(posedge clk);
  endtask

  initial begin
    repeat (reset_cycles) @(posedge clk);
    presetn = 1'b1;
    release_and_count("first release");
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    assert_mid_cycle("reset in traffic");
    release_and_count("second release");
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    assert_mid_cycle("second reset in traffic");
    if (errors == 0)
      $display("ORDER PASS: west offset %0d, %0d cycles each of two resets", west_offset, reset_cycles);
    else
      $error("ORDER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
