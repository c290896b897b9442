// Packer of codes into 64-bit block words
// Each code is ORed into the open word at the current fill, and a full word
// leaves at once, with the bits that ran over starting the next one. The last
// code of a block sends the open word, and a padding word, if one is needed,
// follows in the next cycle. The next block's header goes out after it, long
// before that block can fill a data word (16 codes or more).
module layer_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flow,
  // codes, right-aligned
  input  logic        code_valid,
  input  logic [3:0]  code,
  input  logic [1:0]  code_profile,
  input  logic        code_first,
  input  logic        code_last,
  input  logic [63:0] header,
  // words
  output logic        word_valid,
  output logic [63:0] word,
  output logic        word_first,
  output logic        word_last,
  output logic        busy
);

  logic [63:0] open_word;
  logic [5:0]  fill;
  logic        odd_words;
  logic        pad_pending;
  logic        header_pending;

  // Placement of the code
  logic [6:0]  width;
  logic [63:0] base_word;
  logic [5:0]  base_fill;
  logic        base_odd;
  logic [66:0] placed;
  logic [66:0] merged;
  logic [6:0]  filled;
  logic        word_full;

  assign width = code_profile[1] ? 7'd4 : (code_profile[0] ? 7'd3 : 7'd2);
  assign base_word = code_first ? 64'd0 : open_word;
  assign base_fill = code_first ? 6'd0 : fill;
  assign base_odd = code_first ? 1'b0 : odd_words;
  assign placed = {63'd0, code} << base_fill;
  assign merged = {3'd0, base_word} | placed;
  assign filled = {1'b0, base_fill} + width;
  assign word_full = filled[6];

  // Word selection
  logic send_data;
  logic send_pad;
  logic header_request;
  logic send_header;

  assign send_data = code_valid && (word_full || code_last);
  assign send_pad = !send_data && pad_pending;
  assign header_request = header_pending || (code_valid && code_first);
  assign send_header = !send_data && !pad_pending && header_request;

  assign word_valid = flow && (send_data || send_pad || send_header);
  assign word_first = send_header;

  // A block holds 24 LLRs for each PRB, so its codes end on a multiple of
  // eight bits and the last code never runs over into another word. A padding
  // word is then needed when an odd number of data words went before the last.
  always_comb begin
    if (send_data) begin
      word = merged[63:0];
      word_last = code_last && !base_odd;
    end else if (send_pad) begin
      word = 64'd0;
      word_last = 1'b1;
    end else begin
      word = header;
      word_last = 1'b0;
    end
  end

  // Open word
  logic code_load;
  logic open_clk;

  assign code_load = flow && code_valid;

  clock_gate u_open_gate (
    .clk     (clk),
    .en      (code_load),
    .test_en (test_mode),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (code_load) begin
      open_word <= word_full ? {61'd0, merged[66:64]} : merged[63:0];
      fill <= filled[5:0];
      odd_words <= base_odd ^ word_full;
    end
  end

  // Pending words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_pending <= 1'b0;
      header_pending <= 1'b0;
    end else if (flow) begin
      pad_pending <= (code_valid && code_last && base_odd) || (pad_pending && !send_pad);
      header_pending <= header_request && !send_header;
    end
  end

  assign busy = pad_pending || header_pending;

endmodule
