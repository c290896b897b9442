// Quantizer threshold table of one layer, written from the config bus
module layer_thresholds #(
  parameter int STEP_COUNT = demap_pkg::STEP_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STEP_COUNT-1:0][demap_pkg::THRESHOLDS-1:0][demap_pkg::THRESHOLD_BITS-1:0] threshold
);

  localparam int COLUMNS = demap_pkg::THRESHOLDS;
  localparam int WIDTH = demap_pkg::THRESHOLD_BITS;
  localparam int BANK_BITS = 2;
  localparam int BANK_ROWS = 1 << BANK_BITS;
  localparam int BANKS = (STEP_COUNT + BANK_ROWS - 1) / BANK_ROWS;

  // Address decode
  logic [4:0] write_row;
  logic [2:0] write_column;
  logic       write;

  assign write_row = cfg_addr[7:3];
  assign write_column = cfg_addr[2:0];
  assign write = cfg_valid && cfg_addr[9:8] == 2'd0;

  // One gated clock for each bank of rows. A write to column 7, or to a row
  // past the table in the last bank, opens a bank's clock but changes nothing.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    logic bank_clk;

    assign bank_write = write && write_row[4:BANK_BITS] == (5 - BANK_BITS)'(bank);

    clock_gate u_gate (
      .clk     (clk),
      .en      (bank_write || !rst_n),
      .test_en (test_mode),
      .gclk    (bank_clk)
    );

    for (genvar row = bank * BANK_ROWS; row < (bank + 1) * BANK_ROWS && row < STEP_COUNT; row++) begin : g_row
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int PRODUCT = 4 * (column + 1) * (row + 1);
        localparam logic [WIDTH-1:0] RESET_VALUE = WIDTH'((PRODUCT > 511) ? 511 : PRODUCT);

        logic [WIDTH-1:0] value;

        always_ff @(posedge bank_clk) begin
          if (!rst_n)
            value <= RESET_VALUE;
          else if (write && write_row == 5'(row) && write_column == 3'(column))
            value <= cfg_data[WIDTH-1:0];
        end

        assign threshold[row][column] = value;
      end
    end
  end

endmodule
