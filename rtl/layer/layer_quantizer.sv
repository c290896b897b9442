// Adaptive quantizer with a one-cycle step loop
// |LLR| is compared with every row of the threshold table, and the next stage
// turns each row's compares into its level and its outer and inner flags. The
// loop then holds only the one-hot step, an AND-OR pick of the current row's
// flags and a shift of the step by one place, so it closes in one cycle and
// gives the same codes as comparing against the current row alone.
module layer_quantizer #(
  parameter int STEP_COUNT = demap_pkg::STEP_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flow,
  input  logic [STEP_COUNT-1:0][demap_pkg::THRESHOLDS-1:0][demap_pkg::THRESHOLD_BITS-1:0] threshold,
  input  logic [4:0]  start_step,
  // LLRs
  input  logic        llr_valid,
  input  logic        llr_sign,
  input  logic [8:0]  llr_magnitude,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [1:0]  llr_profile,
  // codes, right-aligned
  output logic        code_valid,
  output logic [3:0]  code,
  output logic [1:0]  code_profile,
  output logic        code_first,
  output logic        code_last,
  output logic        busy
);

  localparam int COLUMNS = demap_pkg::THRESHOLDS;

  // Thresholds that each profile compares
  function automatic logic [COLUMNS-1:0] used_columns(input logic [1:0] profile);
    if (profile[1])
      return 7'b1111111;
    else if (profile[0])
      return 7'b0101010;
    else
      return 7'b0001000;
  endfunction

  // Seven-input ones counter from full adders
  function automatic logic [2:0] count_ones(input logic [6:0] bits);
    logic sum_a;
    logic carry_a;
    logic sum_b;
    logic carry_b;
    logic carry_c;

    sum_a = bits[0] ^ bits[1] ^ bits[2];
    carry_a = (bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1]));
    sum_b = bits[3] ^ bits[4] ^ bits[5];
    carry_b = (bits[3] & bits[4]) | (bits[5] & (bits[3] ^ bits[4]));
    carry_c = (sum_a & sum_b) | (bits[6] & (sum_a ^ sum_b));
    count_ones[0] = sum_a ^ sum_b ^ bits[6];
    count_ones[1] = carry_a ^ carry_b ^ carry_c;
    count_ones[2] = (carry_a & carry_b) | (carry_c & (carry_a ^ carry_b));
  endfunction

  // Compare with every row
  logic                              compare_valid;
  logic [STEP_COUNT-1:0][COLUMNS-1:0] compare;
  logic                              compare_sign;
  logic                              compare_first;
  logic                              compare_last;
  logic [1:0]                        compare_profile;
  logic [COLUMNS-1:0]                llr_columns;

  assign llr_columns = used_columns(llr_profile);

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else if (flow)
      compare_valid <= llr_valid;
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      for (int row = 0; row < STEP_COUNT; row++)
        for (int column = 0; column < COLUMNS; column++)
          compare[row][column] <= llr_columns[column] && llr_magnitude >= threshold[row][column];
      compare_sign <= llr_sign;
      compare_first <= llr_first;
      compare_last <= llr_last;
      compare_profile <= llr_profile;
    end
  end

  // Level and flags of every row
  logic                             row_valid;
  logic [STEP_COUNT-1:0][2:0]       row_level;
  logic [STEP_COUNT-1:0]            row_outer;
  logic [STEP_COUNT-1:0]            row_inner;
  logic                             row_sign;
  logic                             row_first;
  logic                             row_last;
  logic [1:0]                       row_profile;
  logic [COLUMNS-1:0]               compare_columns;

  assign compare_columns = used_columns(compare_profile);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else if (flow)
      row_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      for (int row = 0; row < STEP_COUNT; row++) begin
        row_level[row] <= count_ones(compare[row]);
        row_outer[row] <= &(compare[row] | ~compare_columns);
        row_inner[row] <= ~|compare[row];
      end
      row_sign <= compare_sign;
      row_first <= compare_first;
      row_last <= compare_last;
      row_profile <= compare_profile;
    end
  end

  // Step loop
  logic [STEP_COUNT-1:0] step;
  logic [STEP_COUNT-1:0] step_up;
  logic [STEP_COUNT-1:0] step_down;
  logic [STEP_COUNT-1:0] start_hot;
  logic [2:0]            level;
  logic                  outer;
  logic                  inner;

  always_comb begin
    level = 3'd0;
    for (int row = 0; row < STEP_COUNT; row++)
      level = level | (row_level[row] & {3{step[row]}});
  end

  assign outer = |(step & row_outer);
  assign inner = |(step & row_inner);

  assign step_up = {step[STEP_COUNT-2:0], 1'b0} | {step[STEP_COUNT-1], {(STEP_COUNT-1){1'b0}}};
  assign step_down = {1'b0, step[STEP_COUNT-1:1]} | {{(STEP_COUNT-1){1'b0}}, step[0]};

  always_comb begin
    for (int row = 0; row < STEP_COUNT; row++)
      start_hot[row] = start_step == 5'(row);
  end

  // The start of a block is loaded as its first LLR enters the row stage, so
  // the load is selected by a register and stays off the loop's path.
  always_ff @(posedge clk) begin
    if (flow) begin
      if (compare_valid && compare_first)
        step <= start_hot;
      else if (row_valid && outer)
        step <= step_up;
      else if (row_valid && inner)
        step <= step_down;
    end
  end

  // Code
  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else if (flow)
      code_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      if (row_profile[1])
        code <= {row_sign, level};
      else if (row_profile[0])
        code <= {1'b0, row_sign, level[1:0]};
      else
        code <= {2'b00, row_sign, level[0]};
      code_profile <= row_profile;
      code_first <= row_first;
      code_last <= row_last;
    end
  end

  assign busy = compare_valid || row_valid || code_valid;

endmodule
