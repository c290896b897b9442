// Back end of the layer: demapper, quantizer, packer and output FIFO
// Elements come in one at a time and leave as coded block words against
// egress credits. The whole chain advances on one registered enable (flow)
// from the output FIFO, so a full FIFO holds every stage at once and nothing
// is lost or reordered. Only the threshold table runs on the free clock.
module layer_back #(
  parameter int STEP_COUNT = demap_pkg::STEP_COUNT
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  layer_id,
  // config writes
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  // elements from the symbol buffer
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [11:0] re_gain,
  input  logic [1:0]  re_mod,
  input  logic        re_first,
  input  logic        re_last,
  // block descriptor, valid with re_first
  input  logic [7:0]  blk_tag,
  input  logic [4:0]  blk_index,
  input  logic [1:0]  blk_profile,
  input  logic [7:0]  blk_mods,
  input  logic [4:0]  blk_prbs,
  input  logic [4:0]  blk_start,
  input  logic [10:0] blk_llrs,
  // block words to the egress port
  output logic        ew_valid,
  output logic [63:0] ew_data,
  output logic        ew_first,
  output logic        ew_last,
  input  logic        ew_credit,
  output logic        idle
);

  // Profile 3 is reserved in this revision and coded as profile 2
  logic [1:0] profile_coded;

  assign profile_coded = (blk_profile == 2'd3) ? 2'd2 : blk_profile;

  // Block descriptor
  logic        accept;
  logic        block_open;
  logic [7:0]  block_tag;
  logic [4:0]  block_index;
  logic [1:0]  block_profile;
  logic [7:0]  block_mods;
  logic [4:0]  block_prbs;
  logic [4:0]  block_start;
  logic [10:0] block_llrs;
  logic [63:0] header;

  assign accept = re_valid && re_ready;

  // The descriptor is loaded with a block's first element and used until that
  // block's header has left the packer. A block has at least 24 LLRs, more
  // than the stages from the element register to the packer, so the next
  // block's descriptor never arrives too early.
  always_ff @(posedge gclk) begin
    if (accept && re_first) begin
      block_tag <= blk_tag;
      block_index <= blk_index;
      block_profile <= profile_coded;
      block_mods <= blk_mods;
      block_prbs <= blk_prbs;
      block_start <= blk_start;
      block_llrs <= blk_llrs;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n)
      block_open <= 1'b0;
    else if (accept && re_last)
      block_open <= 1'b0;
    else if (accept && re_first)
      block_open <= 1'b1;
  end

  assign header = {17'd0, block_llrs, block_start, block_prbs, block_mods, block_profile, block_index, block_tag, layer_id};

  // Threshold table
  logic [STEP_COUNT-1:0][demap_pkg::THRESHOLDS-1:0][demap_pkg::THRESHOLD_BITS-1:0] threshold;

  layer_thresholds #(
    .STEP_COUNT (STEP_COUNT)
  ) u_thresholds (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .threshold (threshold)
  );

  // Demapper
  logic       flow;
  logic       llr_valid;
  logic       llr_sign;
  logic [8:0] llr_magnitude;
  logic       llr_first;
  logic       llr_last;
  logic [1:0] llr_profile;
  logic       demapper_busy;

  layer_demapper u_demapper (
    .clk           (gclk),
    .rst_n         (rst_n),
    .flow          (flow),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_i          (re_i),
    .re_q          (re_q),
    .re_gain       (re_gain),
    .re_mod        (re_mod),
    .re_first      (re_first),
    .re_last       (re_last),
    .profile       (block_profile),
    .llr_valid     (llr_valid),
    .llr_sign      (llr_sign),
    .llr_magnitude (llr_magnitude),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_profile   (llr_profile),
    .busy          (demapper_busy)
  );

  // Quantizer
  logic       code_valid;
  logic [3:0] code;
  logic [1:0] code_profile;
  logic       code_first;
  logic       code_last;
  logic       quantizer_busy;

  layer_quantizer #(
    .STEP_COUNT (STEP_COUNT)
  ) u_quantizer (
    .clk           (gclk),
    .rst_n         (rst_n),
    .flow          (flow),
    .threshold     (threshold),
    .start_step    (block_start),
    .llr_valid     (llr_valid),
    .llr_sign      (llr_sign),
    .llr_magnitude (llr_magnitude),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_profile   (llr_profile),
    .code_valid    (code_valid),
    .code          (code),
    .code_profile  (code_profile),
    .code_first    (code_first),
    .code_last     (code_last),
    .busy          (quantizer_busy)
  );

  // Packer
  logic        word_valid;
  logic [63:0] word;
  logic        word_first;
  logic        word_last;
  logic        packer_busy;

  layer_packer u_packer (
    .clk          (gclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .flow         (flow),
    .code_valid   (code_valid),
    .code         (code),
    .code_profile (code_profile),
    .code_first   (code_first),
    .code_last    (code_last),
    .header       (header),
    .word_valid   (word_valid),
    .word         (word),
    .word_first   (word_first),
    .word_last    (word_last),
    .busy         (packer_busy)
  );

  // Output FIFO
  logic fifo_idle;

  layer_out_fifo u_out_fifo (
    .clk        (gclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word       (word),
    .word_first (word_first),
    .word_last  (word_last),
    .flow       (flow),
    .ew_valid   (ew_valid),
    .ew_data    (ew_data),
    .ew_first   (ew_first),
    .ew_last    (ew_last),
    .ew_credit  (ew_credit),
    .idle       (fifo_idle)
  );

  assign idle = !block_open && !demapper_busy && !quantizer_busy && !packer_busy && fifo_idle;

endmodule
