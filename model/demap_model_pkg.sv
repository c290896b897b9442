// Bit-exact reference model of one layer and the DU-side block decoder
package demap_model_pkg;

  localparam int MAX_STEPS = 24;
  localparam int TABLE_WORDS = 690;

  typedef logic [63:0] word_t;

  // one layer as the design codes it
  class layer_ref;
    int      step_count;
    bit      eco;
    int      thr [MAX_STEPS][7];
    word_t   wtab [TABLE_WORDS];
    word_t   out_words [$];
    int      out_llrs [$];
    int      out_steps [$];

    function new(int step_count, bit eco);
      this.step_count = step_count;
      this.eco = eco;
      reset_thresholds();
      foreach (wtab[i]) wtab[i] = '0;
    endfunction

    function void reset_thresholds();
    endfunction

    function void write_threshold(int s, int k, int value);
    endfunction

    function void write_weight(int addr, word_t data);
    endfunction

    function void encode_symbol(int layer, int n_prb, int wslot, int tag, int profile_sampled,
                                logic [31:0] beats [$]);
      out_words.delete();
      out_llrs.delete();
      out_steps.delete();
    endfunction
  endclass

  // the DU's decoder
  class du_decoder;
    int      step_count;
    bit      eco;
    int      thr [MAX_STEPS][7];
    int      dec_sign [$];
    int      dec_level [$];
    int      dec_step [$];
    int      dec_recon [$];
    int      hdr_layer, hdr_tag, hdr_block, hdr_profile, hdr_prbs, hdr_start, hdr_llrs;
    int      hdr_mods [4];

    function new(int step_count, bit eco);
      this.step_count = step_count;
      this.eco = eco;
    endfunction

    function bit decode_block(word_t words [$]);
      return 1'b0;
    endfunction
  endclass

  function automatic int combine_i(logic [31:0] beats [8], logic [31:0] weights [8]);
    return 0;
  endfunction

  function automatic int combine_q(logic [31:0] beats [8], logic [31:0] weights [8]);
    return 0;
  endfunction

  function automatic int demap_llr(int v, int j, int gain);
    return 0;
  endfunction

  function automatic int start_step(int peak, int step_count);
    return 0;
  endfunction

endpackage
