// Single-port 256x64 SRAM; read data is valid in the cycle after a read only
module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // Clocked only when selected
  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_mode),
    .gclk    (sram_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
