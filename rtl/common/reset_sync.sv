// Reset synchronizer: asserts at once, releases after two clock edges.
// In test mode the port reset passes straight through, so scan controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The bypass is one AND-OR cell, rst_out_n = test_mode & rst_in_n |
  // !test_mode & sync, so that the port reset enters only the term that
  // test_mode blocks in functional mode. Written as a multiplexer, synthesis
  // built an OR-AND cell with the consensus term (rst_in_n | !sync), which
  // the port reset reaches without test_mode.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (sync),
    .Y  (rst_out_n)
  );

endmodule
