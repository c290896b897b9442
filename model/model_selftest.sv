// Self-checking test of the reference model and the DU decoder
module model_selftest;
  import demap_model_pkg::*;

  int passed = 0;
  int failed = 0;

  // Our own generator, so that both simulators draw the same symbols.
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned random32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endfunction

  function automatic void check_equal(int actual, int expected, string what);
    check(actual == expected, $sformatf("%s: got %0d, expected %0d", what, actual, expected));
  endfunction

  function automatic void check_word(word_t actual, word_t expected, string what);
    check(actual == expected, $sformatf("%s: got %h, expected %h", what, actual, expected));
  endfunction

  // test stimulus helpers

  // Weight of beam 0 is 0.5 and every other weight is 0, so y = x/2 for even x.
  function automatic void load_pass_group(layer_ref model, int slot, int group, int gain, int modulation);
    int base = 345 * slot + 5 * group;
    model.write_weight(base, 64'h0000_0000_0000_4000);
    for (int w = 1; w < 4; w++) model.write_weight(base + w, '0);
    model.write_weight(base + 4, {46'h3FFF_FFFF_FFFF, 2'(modulation), 4'hF, 12'(gain)});
  endfunction

  // With the pass weights and gain 2048 every QPSK level-0 LLR equals the value given.
  function automatic void push_element(ref logic [31:0] beats [$], input int value_i, input int value_q);
    beats.push_back({16'(64 * value_q), 16'(64 * value_i)});
    for (int b = 1; b < 8; b++) beats.push_back(random32());
  endfunction

  function automatic void push_raw_element(ref logic [31:0] beats [$], input int x_i, input int x_q);
    beats.push_back({16'(x_q), 16'(x_i)});
    for (int b = 1; b < 8; b++) beats.push_back(random32());
  endfunction

  function automatic void copy_thresholds(layer_ref model, du_decoder decoder);
    for (int s = 0; s < MAX_STEPS; s++)
      for (int k = 0; k < 7; k++)
        decoder.thr[s][k] = model.thr[s][k];
  endfunction

  function automatic void slice(input word_t words [$], input int first, input int count, ref word_t part [$]);
    part.delete();
    for (int i = first; i < first + count; i++) part.push_back(words[i]);
  endfunction

  function automatic int block_word_count(word_t header);
    int width = (header[17:16] == 0) ? 2 : (header[17:16] == 1) ? 3 : 4;
    int data = (int'(header[46:36]) * width + 63) / 64;
    return (data % 2 == 0) ? data + 2 : data + 1;
  endfunction

  function automatic int block_position(word_t words [$], int index);
    int position = 0;
    for (int i = 0; i < index; i++) position += block_word_count(words[position]);
    return position;
  endfunction

  // primitives

  task automatic test_primitives();
    logic [31:0] beats [8];
    logic [31:0] weights [8];

    foreach (beats[b]) begin
      beats[b] = '0;
      weights[b] = '0;
    end
    beats[0] = {16'(-2000), 16'(1000)};
    weights[0] = {16'(0), 16'(16384)};
    check_equal(combine_i(beats, weights), 500, "combiner I rounds half up");
    check_equal(combine_q(beats, weights), -1000, "combiner Q rounds half towards plus");

    beats[1] = {16'(200), 16'(100)};
    weights[1] = {16'(32767), 16'(0)};
    check_equal(combine_i(beats, weights), 300, "combiner I with a complex weight");
    check_equal(combine_q(beats, weights), -900, "combiner Q with a complex weight");

    foreach (beats[b]) begin
      beats[b] = {16'(0), 16'(32767)};
      weights[b] = {16'(0), 16'(32767)};
    end
    check_equal(combine_i(beats, weights), 32767, "combiner saturates high");
    foreach (beats[b]) beats[b] = {16'(0), 16'(-32768)};
    check_equal(combine_i(beats, weights), -32767, "combiner saturates at -32767");

    check_equal(demap_llr(1000, 0, 2048), 31, "demapper level 0");
    check_equal(demap_llr(1000, 1, 2048), 225, "demapper level 1");
    check_equal(demap_llr(1000, 2, 2048), -97, "demapper level 2");
    check_equal(demap_llr(1000, 3, 2048), -33, "demapper level 3");
    check_equal(demap_llr(-30000, 0, 4095), -511, "demapper saturates");
    check_equal(demap_llr(30000, 0, 0), 0, "demapper with zero gain");

    check_equal(start_step(0, 16), 0, "start step of 0");
    check_equal(start_step(1, 16), 1, "start step of 1");
    check_equal(start_step(255, 16), 8, "start step of 255");
    check_equal(start_step(256, 16), 9, "start step of 256");
    check_equal(start_step(511, 16), 9, "start step of 511");
    check_equal(start_step(256, 8), 7, "start step clamped to the table");
  endtask

  // profile 0, one PRB of QPSK, worked through by hand

  task automatic test_profile0_block();
    layer_ref model = new(16, 1'b0);
    du_decoder decoder = new(16, 1'b0);
    logic [31:0] beats [$];
    int values [24] = '{40, -3, 100, -100, -100, 0, 0, 0, 0, 0, 0, 0,
                        0, 0, 0, 16, 16, -17, 0, 0, 0, 0, 0, 0};
    int steps [24] = '{7, 6, 5, 6, 5, 6, 5, 4, 3, 2, 1, 0,
                       0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0};
    int recon [5] = '{64, -56, 144, -56, -144};
    bit ok = 1;

    load_pass_group(model, 1, 0, 2048, 0);
    model.write_weight(0, 64'h0000_0000_0000_7FFF);
    model.write_weight(4, 64'h0000_0000_0003_0FFF);
    for (int e = 0; e < 12; e++) push_element(beats, values[2 * e], values[2 * e + 1]);
    model.encode_symbol(3, 1, 1, 'h5A, 0, beats);

    check_equal(model.out_words.size(), 2, "profile 0 block size");
    check_word(model.out_words[0], 64'h0000_0183_8400_02D3, "profile 0 header");
    check_word(model.out_words[1], 64'h0000_000C_4000_0398, "profile 0 data");
    foreach (values[i]) begin
      check_equal(model.out_llrs[i], values[i], $sformatf("profile 0 LLR %0d", i));
      check_equal(model.out_steps[i], steps[i], $sformatf("profile 0 step %0d", i));
    end

    ok = decoder.decode_block(model.out_words);
    check(ok, "profile 0 block decodes");
    check_equal(decoder.hdr_layer, 3, "decoded layer");
    check_equal(decoder.hdr_tag, 'h5A, "decoded tag");
    check_equal(decoder.hdr_start, 7, "decoded start step");
    check_equal(decoder.hdr_llrs, 24, "decoded LLR count");
    foreach (steps[i]) check_equal(decoder.dec_step[i], steps[i], $sformatf("decoded step %0d", i));
    foreach (recon[i]) check_equal(decoder.dec_recon[i], recon[i], $sformatf("reconstruction %0d", i));
  endtask

  // profile 1, one PRB of QPSK, with a code that spans two words

  task automatic test_profile1_block();
    layer_ref model = new(16, 1'b0);
    du_decoder decoder = new(16, 1'b0);
    logic [31:0] beats [$];
    int steps [24] = '{8, 7, 6, 7, 7, 7, 6, 5, 4, 3, 2, 1,
                       0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    int levels [24] = '{0, 0, 3, 2, 1, 0, 0, 0, 0, 0, 0, 0,
                        0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 3, 0};

    load_pass_group(model, 0, 0, 2048, 0);
    push_element(beats, -60, 30);
    push_element(beats, 200, -130);
    push_element(beats, 64, 0);
    for (int e = 3; e < 10; e++) push_element(beats, 0, 0);
    push_element(beats, 0, -8);
    push_element(beats, 24, 0);
    model.encode_symbol(7, 1, 0, 'hFF, 1, beats);

    check_equal(model.out_words.size(), 4, "profile 1 block size");
    check_word(model.out_words[0], 64'h0000_0184_0401_07FF, "profile 1 header");
    check_word(model.out_words[1], 64'h8000_0000_0000_1CC4, "profile 1 data word 0");
    check_word(model.out_words[2], 64'h0000_0000_0000_000E, "profile 1 data word 1");
    check_word(model.out_words[3], '0, "profile 1 padding");
    foreach (steps[i]) check_equal(model.out_steps[i], steps[i], $sformatf("profile 1 step %0d", i));

    check(decoder.decode_block(model.out_words), "profile 1 block decodes");
    foreach (levels[i]) check_equal(decoder.dec_level[i], levels[i], $sformatf("profile 1 level %0d", i));
    check_equal(decoder.dec_sign[21], 1, "sign of the code across the word boundary");
    check_equal(decoder.dec_recon[2], 196, "profile 1 outer reconstruction");
    check_equal(decoder.dec_recon[3], -160, "profile 1 middle-level reconstruction");
  endtask

  // profile 3, three outer levels in a row, in both revisions

  task automatic test_profile3_run();
    layer_ref eco_model = new(16, 1'b1);
    layer_ref base_model = new(16, 1'b0);
    du_decoder eco_decoder = new(16, 1'b1);
    du_decoder base_decoder = new(16, 1'b0);
    logic [31:0] beats [$];
    int eco_steps [24] = '{9, 10, 12, 14, 13, 14, 15, 15, 14, 13, 12, 11,
                           10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 0};
    int base_steps [24] = '{9, 10, 11, 12, 11, 12, 13, 14, 13, 12, 11, 10,
                            9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 0, 0};

    load_pass_group(eco_model, 0, 0, 2048, 0);
    load_pass_group(base_model, 0, 0, 2048, 0);
    push_element(beats, 500, 500);
    push_element(beats, -500, 0);
    push_element(beats, 511, 511);
    push_element(beats, 511, 0);
    for (int e = 4; e < 12; e++) push_element(beats, 0, 0);

    eco_model.encode_symbol(5, 1, 0, 'hC3, 3, beats);
    check_equal(eco_model.out_words.size(), 4, "profile 3 block size");
    check_word(eco_model.out_words[0], 64'h0000_0184_8403_061D, "profile 3 header");
    check_word(eco_model.out_words[1], 64'h0000_0000_0777_0F77, "profile 3 data");
    check_word(eco_model.out_words[2], '0, "profile 3 last data word");
    check_word(eco_model.out_words[3], '0, "profile 3 padding");
    foreach (eco_steps[i]) check_equal(eco_model.out_steps[i], eco_steps[i], $sformatf("profile 3 step %0d", i));

    base_model.encode_symbol(5, 1, 0, 'hC3, 3, beats);
    check_equal(base_model.out_words.size(), 4, "base profile 3 block size");
    check_word(base_model.out_words[0], 64'h0000_0184_8402_061D, "base codes profile 3 with header 2");
    check_word(base_model.out_words[1], 64'h0000_0000_0777_0F77, "base profile 3 data");
    foreach (base_steps[i]) check_equal(base_model.out_steps[i], base_steps[i], $sformatf("base profile 3 step %0d", i));

    check(eco_decoder.decode_block(eco_model.out_words), "profile 3 block decodes");
    foreach (eco_steps[i]) check_equal(eco_decoder.dec_step[i], eco_steps[i], $sformatf("decoded profile 3 step %0d", i));
    check(!base_decoder.decode_block(eco_model.out_words), "base decoder refuses header profile 3");
    check(base_decoder.decode_block(base_model.out_words), "base block decodes");
    foreach (base_steps[i]) check_equal(base_decoder.dec_step[i], base_steps[i], $sformatf("decoded base step %0d", i));
  endtask

  // outer at the end of block 0 and at the start of block 1

  task automatic test_history_clears();
    layer_ref model = new(16, 1'b1);
    du_decoder decoder = new(16, 1'b1);
    logic [31:0] beats [$];
    word_t part [$];
    int first_steps [5] = '{9, 10, 12, 14, 15};

    for (int g = 0; g < 5; g++) load_pass_group(model, 0, g, 2048, 0);
    for (int e = 0; e < 192; e++) push_element(beats, 511, 511);
    push_element(beats, 511, 0);
    for (int e = 193; e < 204; e++) push_element(beats, 0, 0);
    model.encode_symbol(1, 17, 0, 'h01, 3, beats);

    check_equal(model.out_llrs.size(), 408, "two-block LLR count");
    check_equal(model.out_words.size(), 30, "two-block word count");
    foreach (first_steps[i]) check_equal(model.out_steps[i], first_steps[i], $sformatf("block 0 step %0d", i));
    check_equal(model.out_steps[383], 15, "last step of block 0");
    check_equal(model.out_steps[384], 9, "block 1 starts from its statistics");
    check_equal(model.out_steps[385], 10, "history clears at a block start");
    check_equal(model.out_steps[386], 9, "inner level lowers the step");

    slice(model.out_words, block_position(model.out_words, 1), 4, part);
    check(decoder.decode_block(part), "block 1 decodes alone");
    check_equal(decoder.hdr_block, 1, "block 1 index");
    check_equal(decoder.hdr_prbs, 1, "block 1 PRBs");
    check_equal(decoder.dec_step[1], 10, "decoder clears history at a block start");
  endtask

  // two groups of one block with their own gain and modulation

  task automatic test_mixed_groups();
    layer_ref model = new(16, 1'b0);
    logic [31:0] beats [$];

    load_pass_group(model, 0, 0, 2048, 0);
    load_pass_group(model, 0, 1, 1024, 1);
    push_raw_element(beats, 6400, 0);
    for (int e = 1; e < 48; e++) push_raw_element(beats, 0, 0);
    push_raw_element(beats, 25600, 0);
    for (int e = 49; e < 96; e++) push_raw_element(beats, 0, 0);
    model.encode_symbol(0, 8, 0, 0, 1, beats);

    check_word(model.out_words[0], 64'h0000_1204_2011_0000, "mixed-gain header");
    check_equal(model.out_llrs.size(), 288, "mixed-modulation LLR count");
    check_equal(model.out_llrs[0], 100, "group 0 LLR");
    check_equal(model.out_llrs[96], 200, "group 1 LLR 0");
    check_equal(model.out_llrs[97], 0, "group 1 LLR 1");
    check_equal(model.out_llrs[98], -72, "group 1 LLR 2");
    check_equal(model.out_llrs[99], 128, "group 1 LLR 3");
  endtask

  // random symbols, coded and decoded

  function automatic void randomize_thresholds(layer_ref model, int style);
    for (int s = 0; s < MAX_STEPS; s++) begin
      int row [7];
      for (int k = 0; k < 7; k++) row[k] = random_range(0, 511);
      if (style == 0) row.sort();
      if (style == 1) for (int k = 0; k < 7; k++) row[k] = (s + 1) * (k + 1) * random_range(1, 5);
      for (int k = 0; k < 7; k++) model.write_threshold(s, k, row[k]);
    end
  endfunction

  function automatic void randomize_slot(layer_ref model, int slot, int modulation, int scale);
    for (int g = 0; g < 69; g++) begin
      int base = 345 * slot + 5 * g;
      int mod = (modulation < 0) ? random_range(0, 3) : modulation;
      for (int w = 0; w < 4; w++) begin
        word_t word;
        word[31:0] = random32();
        word[63:32] = random32();
        word[15:0] = 16'($signed(word[15:0]) >>> scale);
        word[31:16] = 16'($signed(word[31:16]) >>> scale);
        word[47:32] = 16'($signed(word[47:32]) >>> scale);
        word[63:48] = 16'($signed(word[63:48]) >>> scale);
        model.write_weight(base + w, word);
      end
      model.write_weight(base + 4, {random32(), random32()} & ~64'h3_0000 | (64'(mod) << 16));
    end
  endfunction

  // Decode every block of the last symbol and hold it against the coder.
  function automatic void check_symbol(layer_ref model, du_decoder decoder, int layer, int n_prb,
                                       int slot, int tag, int profile, string name);
    word_t part [$];
    int position = 0;
    int llr_index = 0;
    int blocks = (n_prb + 15) / 16;
    int coded_profile = (profile == 3 && !model.eco) ? 2 : profile;
    int width = (coded_profile == 0) ? 2 : (coded_profile == 1) ? 3 : 4;
    int count = (1 << (width - 1)) - 1;
    int bad_steps = 0;
    int bad_codes = 0;
    int bad_recon = 0;

    copy_thresholds(model, decoder);
    for (int blk = 0; blk < blocks; blk++) begin
      int prbs = (n_prb - 16 * blk < 16) ? n_prb - 16 * blk : 16;
      int expected_llrs = 0;
      int step;
      bit history = 0;

      if (position >= model.out_words.size()) begin
        check(0, $sformatf("%s: words end before block %0d", name, blk));
        return;
      end
      slice(model.out_words, position, block_word_count(model.out_words[position]), part);
      position += part.size();

      if (!decoder.decode_block(part)) begin
        check(0, $sformatf("%s: block %0d does not decode", name, blk));
        return;
      end
      if (model.metal)
        check_equal(decoder.blocks_lost, 0, $sformatf("%s: blocks lost ahead of block %0d", name, blk));

      // header against the stimulus
      for (int i = 0; i < 4; i++) begin
        int group = 4 * blk + i;
        int group_prbs = (prbs - 4 * i > 4) ? 4 : prbs - 4 * i;
        int mod = (group_prbs > 0) ? int'(model.wtab[345 * slot + 5 * group + 4][17:16]) : 0;
        if (group_prbs > 0) expected_llrs += group_prbs * 24 * (mod + 1);
        check_equal(decoder.hdr_mods[i], mod, $sformatf("%s: block %0d modulation %0d", name, blk, i));
      end
      check_equal(decoder.hdr_layer, layer, $sformatf("%s: block %0d layer", name, blk));
      check_equal(decoder.hdr_tag, tag, $sformatf("%s: block %0d tag", name, blk));
      check_equal(decoder.hdr_block, blk, $sformatf("%s: block %0d index", name, blk));
      check_equal(decoder.hdr_profile, coded_profile, $sformatf("%s: block %0d profile", name, blk));
      check_equal(decoder.hdr_prbs, prbs, $sformatf("%s: block %0d PRBs", name, blk));
      check_equal(decoder.hdr_llrs, expected_llrs, $sformatf("%s: block %0d LLR count", name, blk));

      // every code against its LLR, and the step rule replayed once more here
      step = decoder.hdr_start;
      for (int n = 0; n < decoder.hdr_llrs; n++) begin
        int llr = model.out_llrs[llr_index + n];
        int mag = (llr < 0) ? -llr : llr;
        int level = decoder.dec_level[n];
        int recon = decoder.dec_recon[n];
        int sorted [$] = {};
        int recon_mag = (recon < 0) ? -recon : recon;
        int low;
        int high;

        for (int i = 0; i < count; i++)
          sorted.push_back(model.thr[decoder.dec_step[n]][(coded_profile == 0) ? 3 : (coded_profile == 1) ? 2 * i + 1 : i]);
        sorted.sort();
        low = (level == 0) ? 0 : sorted[level - 1];
        high = (level == count) ? 512 : sorted[level];

        if (decoder.dec_step[n] != model.out_steps[llr_index + n] || decoder.dec_step[n] != step) bad_steps++;
        if (decoder.dec_sign[n] != int'(llr < 0) || mag < low || mag >= high) bad_codes++;
        if (recon != 0 && (recon < 0) != (decoder.dec_sign[n] == 1)) bad_recon++;
        else if (low < high && (recon_mag < low || recon_mag >= high)) bad_recon++;

        if (level == count) step += (coded_profile == 3 && history) ? 2 : 1;
        else if (level == 0) step -= 1;
        if (step < 0) step = 0;
        if (step >= model.step_count) step = model.step_count - 1;
        history = (level == count);
      end
      llr_index += decoder.hdr_llrs;
    end

    check_equal(position, model.out_words.size(), {name, ": words used"});
    check_equal(llr_index, model.out_llrs.size(), {name, ": LLRs decoded"});
    check_equal(bad_steps, 0, {name, ": steps that differ"});
    check_equal(bad_codes, 0, {name, ": codes outside their interval"});
    check_equal(bad_recon, 0, {name, ": reconstructions outside their interval"});
  endfunction

  function automatic void random_symbol(layer_ref model, int n_prb, ref logic [31:0] beats [$]);
    int scale = random_range(0, 9);
    beats.delete();
    for (int i = 0; i < n_prb * 96; i++) begin
      logic [31:0] x = random32();
      beats.push_back({16'($signed(x[31:16]) >>> scale), 16'($signed(x[15:0]) >>> scale)});
    end
  endfunction

  task automatic test_round_trips();
    int step_counts [3] = '{12, 16, 24};
    int runs = 0;

    for (int eco = 0; eco < 2; eco++)
      for (int profile = 0; profile < 4; profile++)
        for (int modulation = -1; modulation < 4; modulation++) begin
          int step_count = step_counts[random_range(0, 2)];
          bit metal = !eco[0] && runs % 2 == 1;
          layer_ref model = new(step_count, eco[0], metal);
          du_decoder decoder = new(step_count, eco[0], metal);
          logic [31:0] beats [$];
          int n_prb = (modulation == -1) ? 273 : random_range(1, 273);
          int slot = random_range(0, 1);
          int layer = random_range(0, 7);
          int tag = random_range(0, 255);

          randomize_thresholds(model, runs % 3);
          randomize_slot(model, slot, modulation, random_range(0, 3));
          randomize_slot(model, 1 - slot, random_range(-1, 3), 0);
          random_symbol(model, n_prb, beats);
          model.encode_symbol(layer, n_prb, slot, tag, profile, beats);
          check_symbol(model, decoder, layer, n_prb, slot, tag, profile,
                       $sformatf("round trip eco %0d metal %0d profile %0d modulation %0d PRBs %0d", eco, metal, profile, modulation, n_prb));
          runs++;
        end
  endtask

  // short last block and the two 960-LLR blocks that only the modulation fields tell apart

  task automatic test_block_shapes();
    layer_ref model = new(16, 1'b1);
    du_decoder decoder = new(16, 1'b1);
    logic [31:0] beats [$];
    word_t part [$];
    int last;
    int mods_a [4] = '{0, 0, 3, 3};
    int mods_b [4] = '{1, 1, 2, 2};

    randomize_slot(model, 0, -1, 1);
    random_symbol(model, 273, beats);
    model.encode_symbol(6, 273, 0, 'h7E, 2, beats);
    check_symbol(model, decoder, 6, 273, 0, 'h7E, 2, "full carrier");

    last = block_position(model.out_words, 17);
    slice(model.out_words, last, model.out_words.size() - last, part);
    check(decoder.decode_block(part), "last block decodes alone");
    check_equal(decoder.hdr_block, 17, "last block index");
    check_equal(decoder.hdr_prbs, 1, "last block holds one PRB");
    check_equal(decoder.hdr_llrs, 24 * (int'(model.wtab[5 * 68 + 4][17:16]) + 1), "last block LLR count");
    check_equal(decoder.hdr_mods[1] + decoder.hdr_mods[2] + decoder.hdr_mods[3], 0, "missing groups read 0");

    for (int g = 0; g < 4; g++) load_pass_group(model, 1, g, 2048, mods_a[g]);
    random_symbol(model, 16, beats);
    model.encode_symbol(2, 16, 1, 'h10, 1, beats);
    check(decoder.decode_block(model.out_words), "mix A decodes");
    check_equal(decoder.hdr_llrs, 960, "mix A LLR count");
    check_equal(int'(model.out_words[0][25:18]), 'hF0, "mix A modulation field");

    for (int g = 0; g < 4; g++) load_pass_group(model, 1, g, 2048, mods_b[g]);
    model.encode_symbol(2, 16, 1, 'h10, 1, beats);
    check(decoder.decode_block(model.out_words), "mix B decodes");
    check_equal(decoder.hdr_llrs, 960, "mix B LLR count");
    check_equal(int'(model.out_words[0][25:18]), 'hA5, "mix B modulation field");
    check_symbol(model, decoder, 2, 16, 1, 'h10, 1, "mix B");
  endtask

  // the decoder must refuse broken blocks, and a flipped code must be seen

  task automatic test_malformed();
    layer_ref model = new(16, 1'b0);
    du_decoder decoder = new(16, 1'b0);
    logic [31:0] beats [$];
    word_t padded [$];
    word_t good [$];
    word_t bad [$];
    int good_levels [$];
    int good_signs [$];
    int differences = 0;

    // 20 PRBs of QPSK at profile 1. Block 0 has 1152 bits of codes, so 18 data
    // words and a padding word. Block 1 has 288 bits, so its fifth data word is half empty.
    randomize_slot(model, 0, 0, 1);
    random_symbol(model, 20, beats);
    model.encode_symbol(4, 20, 0, 'h33, 1, beats);
    slice(model.out_words, 0, 20, padded);
    slice(model.out_words, 20, 6, good);
    check_equal(model.out_words.size(), 26, "20-PRB word count");
    check(decoder.decode_block(padded), "padded block decodes");
    check(decoder.decode_block(good), "unpadded block decodes");

    bad = padded;
    bad[19][63] = 1'b1;
    check(!decoder.decode_block(bad), "refuses a non-zero padding word");
    bad = good;
    bad[5][32] = 1'b1;
    check(!decoder.decode_block(bad), "refuses bits after the last code");
    bad = good;
    void'(bad.pop_back());
    check(!decoder.decode_block(bad), "refuses a missing word");
    bad = good;
    bad.push_back('0);
    bad.push_back('0);
    check(!decoder.decode_block(bad), "refuses two extra words");
    bad = good;
    bad[0][47] = 1'b1;
    check(!decoder.decode_block(bad), "refuses reserved header bit 47");
    bad = good;
    bad[0][63] = 1'b1;
    check(!decoder.decode_block(bad), "refuses reserved header bit 63");
    bad = good;
    bad[0][30:26] = 5'd0;
    check(!decoder.decode_block(bad), "refuses zero PRBs");
    bad = good;
    bad[0][25:24] = 2'd1;
    check(!decoder.decode_block(bad), "refuses a modulation for a missing group");
    bad = good;
    bad[0][46:36] = 11'd95;
    check(!decoder.decode_block(bad), "refuses a wrong LLR count");
    bad = good;
    bad[0][35:31] = 5'd16;
    check(!decoder.decode_block(bad), "refuses a start step outside the table");

    bad = good;
    bad[2][7] = ~bad[2][7];
    void'(decoder.decode_block(good));
    good_levels = decoder.dec_level;
    good_signs = decoder.dec_sign;
    check(decoder.decode_block(bad), "flipped code still decodes");
    foreach (good_levels[i])
      if (good_levels[i] != decoder.dec_level[i] || good_signs[i] != decoder.dec_sign[i]) differences++;
    check(differences > 0, "flipped code is seen");
  endtask

  // block sequence numbers of the metal revision

  task automatic test_metal_sequence();
    layer_ref metal_model = new(19, 1'b0, 1'b1);
    layer_ref base_model = new(19, 1'b0);
    du_decoder metal_decoder = new(19, 1'b0, 1'b1);
    du_decoder base_decoder = new(19, 1'b0);
    logic [31:0] beats [$];
    word_t part [$];
    int sizes [5] = '{273, 17, 1, 33, 16};
    int count = 0;
    int wrong_fields = 0;
    int wrong_words = 0;
    int lost = 0;

    check_word(64'(revision_id(1'b0)), 64'h444D_0100, "ID of the base and profile-3 revisions");
    check_word(64'(revision_id(1'b1)), 64'h444D_0101, "ID of the metal revision");

    randomize_slot(metal_model, 0, -1, 1);
    for (int i = 0; i < 690; i++) base_model.wtab[i] = metal_model.wtab[i];

    // 18 + 2 + 1 + 3 + 1 blocks, then as many again: the count wraps three times
    for (int round = 0; round < 2; round++)
      foreach (sizes[n]) begin
        int blocks = (sizes[n] + 15) / 16;
        int position = 0;
        random_symbol(metal_model, sizes[n], beats);
        metal_model.encode_symbol(2, sizes[n], 0, n, n % 4, beats);
        base_model.encode_symbol(2, sizes[n], 0, n, n % 4, beats);
        if (metal_model.out_words.size() != base_model.out_words.size()) begin
          check(0, "metal and base revisions give different word counts");
          continue;
        end
        copy_thresholds(metal_model, metal_decoder);
        for (int blk = 0; blk < blocks; blk++) begin
          word_t header = metal_model.out_words[position];
          int size = block_word_count(header);
          if (int'(header[50:47]) != count % 16 || header[63:51] != '0) wrong_fields++;
          header[50:47] = 4'd0;
          if (header != base_model.out_words[position]) wrong_words++;
          for (int i = 1; i < size; i++)
            if (metal_model.out_words[position + i] != base_model.out_words[position + i]) wrong_words++;
          slice(metal_model.out_words, position, size, part);
          if (!metal_decoder.decode_block(part) || metal_decoder.blocks_lost != 0
              || metal_decoder.hdr_sequence != count % 16) lost++;
          position += size;
          count++;
        end
      end
    check_equal(count, 50, "blocks coded in the metal revision");
    check_equal(wrong_fields, 0, "headers whose bits 63 to 47 are not the count modulo 16");
    check_equal(wrong_words, 0, "words that differ from the base revision but for bits 50 to 47");
    check_equal(lost, 0, "blocks that the metal decoder refuses or finds out of sequence");

    // a block left out, a core reset, and the base decoder on a metal header
    random_symbol(metal_model, 33, beats);
    metal_model.encode_symbol(2, 33, 0, 'h44, 1, beats);
    slice(metal_model.out_words, block_position(metal_model.out_words, 2),
          block_word_count(metal_model.out_words[block_position(metal_model.out_words, 2)]), part);
    check_equal(int'(part[0][50:47]), 4, "third block of the next symbol carries 50 + 2 modulo 16");
    check(metal_decoder.decode_block(part), "block after two lost ones decodes");
    check_equal(metal_decoder.blocks_lost, 2, "two blocks lost");
    check(!base_decoder.decode_block(part), "base decoder refuses header bits 50 to 47");

    metal_model.reset_sequence();
    metal_decoder.restart();
    metal_model.encode_symbol(2, 33, 0, 'h45, 1, beats);
    check_equal(int'(metal_model.out_words[0][50:47]), 0, "first block after a core reset");
    slice(metal_model.out_words, 0, block_word_count(metal_model.out_words[0]), part);
    check(metal_decoder.decode_block(part), "first block after a core reset decodes");
    check_equal(metal_decoder.blocks_lost, 0, "nothing lost across a core reset");

    part[0][51] = 1'b1;
    check(!metal_decoder.decode_block(part), "metal decoder refuses header bit 51");
    part[0][51] = 1'b0;
    part[0][63] = 1'b1;
    check(!metal_decoder.decode_block(part), "metal decoder refuses header bit 63");
    part[0][63] = 1'b0;
    part[0][50:47] = 4'd15;
    check(metal_decoder.decode_block(part), "metal decoder takes any sequence number");
    check_equal(metal_decoder.blocks_lost, 14, "a step back reads as 14 blocks lost");
  endtask

  initial begin
    test_primitives();
    test_profile0_block();
    test_profile1_block();
    test_profile3_run();
    test_history_clears();
    test_mixed_groups();
    test_block_shapes();
    test_malformed();
    test_metal_sequence();
    test_round_trips();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
