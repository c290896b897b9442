// Bit-exact reference model of one layer and the DU-side block decoder
package demap_model_pkg;

  localparam int MAX_STEPS = 24;
  localparam int TABLE_WORDS = 690;

  localparam int WORDS_PER_SLOT = 345;
  localparam int ELEMENTS_PER_PRB = 12;
  localparam int ELEMENTS_PER_GROUP = 48;
  localparam int PRB_PER_BLOCK = 16;
  localparam int BEAMS = 8;
  localparam int SEQUENCE_MODULUS = 16;

  typedef logic [63:0] word_t;

  // ID of each revision
  function automatic logic [31:0] revision_id(bit metal);
    return metal ? 32'h444D_0101 : 32'h444D_0100;
  endfunction

  // arithmetic helpers

  function automatic longint sat(longint v, longint m);
    if (v > m) return m;
    if (v < -m) return -m;
    return v;
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int bitlength(int v);
    int n = 0;
    while (v > 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  // quantizer rules shared by the coder and the decoder

  function automatic int code_width(int profile);
    case (profile)
      0: return 2;
      1: return 3;
      default: return 4;
    endcase
  endfunction

  // column of the row that compare i of the profile reads
  function automatic int threshold_column(int profile, int i);
    case (profile)
      0: return 3;
      1: return 2 * i + 1;
      default: return i;
    endcase
  endfunction

  function automatic int next_step(int step, bit outer, bit inner, bit history, bit profile3, int step_count);
    int s = step;
    if (outer)
      s = s + ((profile3 && history) ? 2 : 1);
    else if (inner)
      s = s - 1;
    if (s < 0) s = 0;
    if (s > step_count - 1) s = step_count - 1;
    return s;
  endfunction

  // primitives

  function automatic int combine_i(logic [31:0] beats [8], logic [31:0] weights [8]);
    longint acc = 0;
    for (int b = 0; b < BEAMS; b++) begin
      longint wi = longint'($signed(weights[b][15:0]));
      longint wq = longint'($signed(weights[b][31:16]));
      longint xi = longint'($signed(beats[b][15:0]));
      longint xq = longint'($signed(beats[b][31:16]));
      acc += wi * xi - wq * xq;
    end
    return int'(sat((acc + 64'sd16384) >>> 15, 32767));
  endfunction

  function automatic int combine_q(logic [31:0] beats [8], logic [31:0] weights [8]);
    longint acc = 0;
    for (int b = 0; b < BEAMS; b++) begin
      longint wi = longint'($signed(weights[b][15:0]));
      longint wq = longint'($signed(weights[b][31:16]));
      longint xi = longint'($signed(beats[b][15:0]));
      longint xq = longint'($signed(beats[b][31:16]));
      acc += wi * xq + wq * xi;
    end
    return int'(sat((acc + 64'sd16384) >>> 15, 32767));
  endfunction

  function automatic int demap_llr(int v, int j, int gain);
    longint raw = longint'(v);
    for (int i = 1; i <= j; i++)
      raw = (64'sd1 <<< (14 - i)) - magnitude(raw);
    return int'(sat((raw * gain + 64'sd32768) >>> 16, 511));
  endfunction

  function automatic int element_peak(int yi, int yq, int gain);
    longint m = magnitude(longint'(yi));
    longint p;
    if (magnitude(longint'(yq)) > m) m = magnitude(longint'(yq));
    p = (m * gain + 64'sd32768) >>> 16;
    return (p > 511) ? 511 : int'(p);
  endfunction

  function automatic int start_step(int peak, int step_count);
    int n = bitlength(peak);
    return (n > step_count - 1) ? step_count - 1 : n;
  endfunction

  // one layer as the design codes it
  class layer_ref;
    int      step_count;
    bit      eco;
    bit      metal;
    int      block_sequence;
    int      thr [MAX_STEPS][7];
    word_t   wtab [TABLE_WORDS];
    word_t   out_words [$];
    int      out_llrs [$];
    int      out_steps [$];

    function new(int step_count, bit eco, bit metal = 1'b0);
      this.step_count = step_count;
      this.eco = eco;
      this.metal = metal;
      this.block_sequence = 0;
      reset_thresholds();
      foreach (wtab[i]) wtab[i] = '0;
    endfunction

    // block sequence number after a core reset
    function void reset_sequence();
      block_sequence = 0;
    endfunction

    function void reset_thresholds();
      for (int s = 0; s < MAX_STEPS; s++)
        for (int k = 0; k < 7; k++)
          thr[s][k] = (4 * (k + 1) * (s + 1) > 511) ? 511 : 4 * (k + 1) * (s + 1);
    endfunction

    function void write_threshold(int s, int k, int value);
      thr[s][k] = value & 'h1FF;
    endfunction

    function void write_weight(int addr, word_t data);
      wtab[addr] = data;
    endfunction

    function int level_of(int step, int mag, int profile);
      int width = code_width(profile);
      int level = 0;
      for (int i = 0; i < (1 << (width - 1)) - 1; i++)
        if (mag >= thr[step][threshold_column(profile, i)]) level++;
      return level;
    endfunction

    // beats holds n_prb*96 samples in beam order; the three result queues are cleared first
    function void encode_symbol(int layer, int n_prb, int wslot, int tag, int profile_sampled,
                                logic [31:0] beats [$]);
      int elements = n_prb * ELEMENTS_PER_PRB;
      int blocks = (n_prb + PRB_PER_BLOCK - 1) / PRB_PER_BLOCK;
      int profile = (profile_sampled == 3 && !eco) ? 2 : profile_sampled;
      int width = code_width(profile);
      int top_level = (1 << (width - 1)) - 1;
      int base = WORDS_PER_SLOT * wslot;
      int y_i [];
      int y_q [];

      out_words.delete();
      out_llrs.delete();
      out_steps.delete();
      if (n_prb < 1 || n_prb > 273 || wslot < 0 || wslot > 1 || profile_sampled < 0 || profile_sampled > 3) begin
        $error("encode_symbol: N_PRB %0d, slot %0d, profile %0d out of range", n_prb, wslot, profile_sampled);
        return;
      end
      if (beats.size() != elements * BEAMS) begin
        $error("encode_symbol: %0d beats given for %0d PRBs", beats.size(), n_prb);
        return;
      end

      // combiner
      y_i = new[elements];
      y_q = new[elements];
      for (int e = 0; e < elements; e++) begin
        logic [31:0] x [8];
        logic [31:0] w [8];
        int g = e / ELEMENTS_PER_GROUP;
        for (int b = 0; b < BEAMS; b++) begin
          word_t word = wtab[base + 5 * g + b / 2];
          x[b] = beats[BEAMS * e + b];
          w[b] = (b % 2 == 0) ? word[31:0] : word[63:32];
        end
        y_i[e] = combine_i(x, w);
        y_q[e] = combine_q(x, w);
      end

      for (int blk = 0; blk < blocks; blk++) begin
        int first_prb = PRB_PER_BLOCK * blk;
        int prbs = (n_prb - first_prb < PRB_PER_BLOCK) ? n_prb - first_prb : PRB_PER_BLOCK;
        int first = first_prb * ELEMENTS_PER_PRB;
        int last = first + prbs * ELEMENTS_PER_PRB;
        int groups = (prbs + 3) / 4;
        int peak = 0;
        int start;
        int step;
        bit history = 0;
        int llrs = 0;
        word_t header = '0;
        word_t data = '0;
        int fill = 0;
        word_t block_words [$] = {};

        // block statistics
        for (int e = first; e < last; e++) begin
          int gain = int'(wtab[base + 5 * (e / ELEMENTS_PER_GROUP) + 4][11:0]);
          int p = element_peak(y_i[e], y_q[e], gain);
          if (p > peak) peak = p;
        end
        start = start_step(peak, step_count);
        step = start;

        // demapper, quantizer and packer
        for (int e = first; e < last; e++) begin
          word_t record = wtab[base + 5 * (e / ELEMENTS_PER_GROUP) + 4];
          int gain = int'(record[11:0]);
          int bits = int'(record[17:16]) + 1;
          for (int k = 0; k < 2 * bits; k++) begin
            int llr = demap_llr((k % 2 == 0) ? y_i[e] : y_q[e], k / 2, gain);
            int mag = (llr < 0) ? -llr : llr;
            int level = level_of(step, mag, profile);
            int code = ((llr < 0) ? (1 << (width - 1)) : 0) + level;
            bit outer = (level == top_level);
            bit inner = (level == 0);

            out_llrs.push_back(llr);
            out_steps.push_back(step);
            llrs++;

            for (int i = 0; i < width; i++) begin
              data[fill] = code[i];
              fill++;
              if (fill == 64) begin
                block_words.push_back(data);
                data = '0;
                fill = 0;
              end
            end

            step = next_step(step, outer, inner, history, profile == 3, step_count);
            history = outer;
          end
        end
        if (fill > 0) block_words.push_back(data);

        // header
        header[2:0] = layer[2:0];
        header[10:3] = tag[7:0];
        header[15:11] = blk[4:0];
        header[17:16] = profile[1:0];
        for (int i = 0; i < groups; i++)
          header[18 + 2 * i +: 2] = wtab[base + 5 * (4 * blk + i) + 4][17:16];
        header[30:26] = prbs[4:0];
        header[35:31] = start[4:0];
        header[46:36] = llrs[10:0];
        if (metal)
          header[50:47] = block_sequence[3:0];
        block_sequence = (block_sequence + 1) % SEQUENCE_MODULUS;

        out_words.push_back(header);
        foreach (block_words[i]) out_words.push_back(block_words[i]);
        if (block_words.size() % 2 == 0) out_words.push_back('0);
      end
    endfunction
  endclass

  // the DU's decoder
  class du_decoder;
    int      step_count;
    bit      eco;
    bit      metal;
    int      thr [MAX_STEPS][7];
    int      dec_sign [$];
    int      dec_level [$];
    int      dec_step [$];
    int      dec_recon [$];
    int      hdr_layer, hdr_tag, hdr_block, hdr_profile, hdr_prbs, hdr_start, hdr_llrs;
    int      hdr_mods [4];
    int      hdr_sequence;

    // Sequence number that the next block of the layer should carry, and the
    // blocks missing ahead of the last one decoded (modulo 16)
    int      next_sequence;
    int      blocks_lost;

    function new(int step_count, bit eco, bit metal = 1'b0);
      this.step_count = step_count;
      this.eco = eco;
      this.metal = metal;
      restart();
      for (int s = 0; s < MAX_STEPS; s++)
        for (int k = 0; k < 7; k++)
          thr[s][k] = (4 * (k + 1) * (s + 1) > 511) ? 511 : 4 * (k + 1) * (s + 1);
    endfunction

    // the layer's core reset
    function void restart();
      next_sequence = 0;
      blocks_lost = 0;
      hdr_sequence = 0;
    endfunction

    // Midpoint of the level's interval among the row's thresholds, sorted so that
    // a row written out of order still gives an interval. The outer level gets
    // the top threshold plus half the interval below it.
    function int reconstruct(int step, int profile, int sign, int level);
      int count = (1 << (code_width(profile) - 1)) - 1;
      int sorted [$];
      int mag;

      for (int i = 0; i < count; i++)
        sorted.push_back(thr[step][threshold_column(profile, i)]);
      sorted.sort();

      if (level == 0)
        mag = sorted[0] / 2;
      else if (level < count)
        mag = (sorted[level - 1] + sorted[level]) / 2;
      else if (count == 1)
        mag = sorted[0] + sorted[0] / 2;
      else
        mag = sorted[count - 1] + (sorted[count - 1] - sorted[count - 2]) / 2;

      if (mag > 511) mag = 511;
      return (sign != 0) ? -mag : mag;
    endfunction

    // One block, header first. The dec_ queues are cleared first and hold this
    // block only. Returns 0 on a malformed block.
    function bit decode_block(word_t words [$]);
      word_t header;
      int groups;
      int expected_llrs = 0;
      int width;
      int data_words;
      int total_words;
      int top_level;
      int step;
      bit history = 0;

      dec_sign.delete();
      dec_level.delete();
      dec_step.delete();
      dec_recon.delete();
      if (words.size() < 2) return 0;

      // header fields
      header = words[0];
      hdr_layer = int'(header[2:0]);
      hdr_tag = int'(header[10:3]);
      hdr_block = int'(header[15:11]);
      hdr_profile = int'(header[17:16]);
      for (int i = 0; i < 4; i++) hdr_mods[i] = int'(header[18 + 2 * i +: 2]);
      hdr_prbs = int'(header[30:26]);
      hdr_start = int'(header[35:31]);
      hdr_llrs = int'(header[46:36]);
      hdr_sequence = metal ? int'(header[50:47]) : 0;

      if (metal ? header[63:51] != '0 : header[63:47] != '0) return 0;
      if (hdr_profile == 3 && !eco) return 0;
      if (hdr_prbs < 1 || hdr_prbs > PRB_PER_BLOCK) return 0;
      if (hdr_start > step_count - 1) return 0;

      // the LLR count must follow from the PRBs and the modulations
      groups = (hdr_prbs + 3) / 4;
      for (int i = 0; i < 4; i++) begin
        int prbs = hdr_prbs - 4 * i;
        if (prbs > 4) prbs = 4;
        if (i < groups)
          expected_llrs += prbs * ELEMENTS_PER_PRB * 2 * (hdr_mods[i] + 1);
        else if (hdr_mods[i] != 0)
          return 0;
      end
      if (hdr_llrs != expected_llrs) return 0;

      width = code_width(hdr_profile);
      data_words = (hdr_llrs * width + 63) / 64;
      total_words = 1 + data_words + ((data_words % 2 == 0) ? 1 : 0);
      if (words.size() != total_words) return 0;
      if (total_words > 1 + data_words && words[total_words - 1] != '0) return 0;
      if ((hdr_llrs * width) % 64 != 0 && (words[data_words] >> ((hdr_llrs * width) % 64)) != '0)
        return 0;

      // blocks missing ahead of this one, then the count goes on from it
      if (metal) begin
        blocks_lost = (hdr_sequence - next_sequence + SEQUENCE_MODULUS) % SEQUENCE_MODULUS;
        next_sequence = (hdr_sequence + 1) % SEQUENCE_MODULUS;
      end

      // replay the step state code by code
      top_level = (1 << (width - 1)) - 1;
      step = hdr_start;
      for (int n = 0; n < hdr_llrs; n++) begin
        int code = 0;
        int sign;
        int level;
        for (int i = 0; i < width; i++) begin
          int position = n * width + i;
          code |= int'(words[1 + position / 64][position % 64]) << i;
        end
        sign = code >> (width - 1);
        level = code & top_level;

        dec_sign.push_back(sign);
        dec_level.push_back(level);
        dec_step.push_back(step);
        dec_recon.push_back(reconstruct(step, hdr_profile, sign, level));

        step = next_step(step, level == top_level, level == 0, history, hdr_profile == 3, step_count);
        history = (level == top_level);
      end
      return 1;
    endfunction
  endclass

endpackage
