// Max-log demapper, one LLR a cycle
// An element is held for 2n cycles, and its I and Q values take turns in two
// registers: the one being sent moves out while the other is replaced by its
// next level, 2^(14-j) - |raw|. The multiplier therefore always starts from a
// register. The 16x12 product is split on the gain into two 16x6 products,
// which are summed and rounded in the next stage and saturated in the last.
module layer_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flow,
  // elements
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [11:0] re_gain,
  input  logic [1:0]  re_mod,
  input  logic        re_first,
  input  logic        re_last,
  input  logic [1:0]  profile,
  // LLRs in sign and magnitude
  output logic        llr_valid,
  output logic        llr_sign,
  output logic [8:0]  llr_magnitude,
  output logic        llr_first,
  output logic        llr_last,
  output logic [1:0]  llr_profile,
  output logic        busy
);

  // Element register
  logic        element_valid;
  logic [15:0] lead;
  logic [15:0] other;
  logic [11:0] gain;
  logic [2:0]  count;
  logic [1:0]  mod;
  logic        element_first;
  logic        element_last;
  logic        element_done;
  logic        accept;
  logic [15:0] level_base;
  logic [15:0] next_level;

  assign element_done = count == {mod, 1'b1};
  assign re_ready = flow && (!element_valid || element_done);
  assign accept = re_valid && re_ready;

  assign level_base = 16'h2000 >> count[2:1];
  assign next_level = lead[15] ? level_base + lead : level_base - lead;

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_valid <= 1'b0;
    else if (flow)
      element_valid <= accept || (element_valid && !element_done);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lead <= re_i;
      other <= re_q;
      gain <= re_gain;
      count <= 3'd0;
      mod <= re_mod;
      element_first <= re_first;
      element_last <= re_last;
    end else if (flow && element_valid) begin
      lead <= other;
      other <= next_level;
      count <= count + 3'd1;
    end
  end

  // Partial products
  logic               product_valid;
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;
  logic               product_first;
  logic               product_last;
  logic [1:0]         product_profile;
  logic signed [21:0] lead_wide;

  assign lead_wide = 22'(signed'(lead));

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else if (flow)
      product_valid <= element_valid;
  end

  // The profile input belongs to the block whose element is held here, since
  // the descriptor and the block's first element are loaded on the same edge.
  always_ff @(posedge clk) begin
    if (flow) begin
      product_low <= lead_wide * signed'({16'd0, gain[5:0]});
      product_high <= lead_wide * signed'({16'd0, gain[11:6]});
      product_first <= element_first && count == 3'd0;
      product_last <= element_last && element_done;
      product_profile <= profile;
    end
  end

  // Sum and rounding
  logic               scaled_valid;
  logic signed [11:0] scaled;
  logic               scaled_first;
  logic               scaled_last;
  logic [1:0]         scaled_profile;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {product_high, 6'd0} + 28'(product_low) + 28'sd32768;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else if (flow)
      scaled_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      scaled <= sum[27:16];
      scaled_first <= product_first;
      scaled_last <= product_last;
      scaled_profile <= product_profile;
    end
  end

  // Saturation to 511
  logic [11:0] scaled_magnitude;

  assign scaled_magnitude = scaled[11] ? 12'(-scaled) : 12'(scaled);

  always_ff @(posedge clk) begin
    if (!rst_n)
      llr_valid <= 1'b0;
    else if (flow)
      llr_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      llr_sign <= scaled[11];
      llr_magnitude <= (scaled_magnitude[11:9] != 3'd0) ? 9'd511 : scaled_magnitude[8:0];
      llr_first <= scaled_first;
      llr_last <= scaled_last;
      llr_profile <= scaled_profile;
    end
  end

  assign busy = element_valid || product_valid || scaled_valid || llr_valid;

endmodule
