// Block statistics: peak gain-scaled magnitude and the block's starting step
module layer_stats #(
  parameter int STEP_COUNT = demap_pkg::STEP_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  // combined elements with their group's gain
  input  logic        element_valid,
  input  logic [15:0] element_i,
  input  logic [15:0] element_q,
  input  logic [11:0] element_gain,
  input  logic        element_block_first,
  input  logic        element_block_last,
  // starting step, one pulse for each block
  output logic        start_valid,
  output logic [4:0]  start_step,
  output logic        busy
);

  // Larger magnitude of I and Q
  // The combiner saturates to +-32767, so 15 bits hold either magnitude.
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [14:0] magnitude;
  logic [11:0] magnitude_gain;
  logic [14:0] abs_i;
  logic [14:0] abs_q;

  assign abs_i = element_i[15] ? 15'(-element_i) : element_i[14:0];
  assign abs_q = element_q[15] ? 15'(-element_q) : element_q[14:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= element_valid;
      magnitude_first <= element_valid && element_block_first;
      magnitude_last <= element_valid && element_block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      magnitude <= (abs_i > abs_q) ? abs_i : abs_q;
      magnitude_gain <= element_gain;
    end
  end

  // Gain and rounding
  logic        peak_valid;
  logic        peak_first;
  logic        peak_last;
  logic [10:0] peak_wide;
  logic [8:0]  peak;
  logic [26:0] scaled;
  logic [10:0] rounded;

  assign scaled = 27'(magnitude) * 27'(magnitude_gain);
  assign rounded = 11'((28'(scaled) + 28'd32768) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_first <= 1'b0;
      peak_last <= 1'b0;
    end else begin
      peak_valid <= magnitude_valid;
      peak_first <= magnitude_first;
      peak_last <= magnitude_last;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid)
      peak_wide <= rounded;
  end

  // Running maximum and starting step
  logic [8:0] block_peak;
  logic [8:0] peak_now;

  assign peak = (peak_wide[10:9] != 2'd0) ? 9'd511 : peak_wide[8:0];
  assign peak_now = (peak_first || peak > block_peak) ? peak : block_peak;

  function automatic logic [4:0] bit_length(input logic [8:0] value);
    bit_length = 5'd0;
    for (int position = 0; position < 9; position++)
      if (value[position])
        bit_length = 5'(position + 1);
  endfunction

  always_ff @(posedge clk) begin
    if (peak_valid)
      block_peak <= peak_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else
      start_valid <= peak_valid && peak_last;
  end

  always_ff @(posedge clk) begin
    if (peak_valid && peak_last)
      start_step <= (bit_length(peak_now) > 5'(STEP_COUNT - 1)) ? 5'(STEP_COUNT - 1) : bit_length(peak_now);
  end

  assign busy = magnitude_valid || peak_valid || start_valid;

endmodule
