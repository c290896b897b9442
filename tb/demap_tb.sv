// Self-checking top-level testbench of demap_top
module demap_tb;

  import demap_model_pkg::*;

  localparam int LAYERS = 8;
  localparam int SLOT_WORDS = 345;
  localparam int GROUPS = 69;
  localparam int BEATS_PER_PRB = 96;
  localparam int STEPS = demap_pkg::STEP_COUNT;

  // register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_LAYER_EN = 12'h004;
  localparam logic [11:0] ADDR_PROFILE  = 12'h008;
  localparam logic [11:0] ADDR_N_PRB    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_WL_ERR   = 12'h014;
  localparam logic [11:0] ADDR_STEPS    = 12'h018;
  localparam logic [11:0] ADDR_SOS_ERR  = 12'h040;
  localparam logic [11:0] ADDR_THRESH   = 12'h400;

  // run settings
  string   test_name = "workload";
  int      seed = 1;
  int      max_errors = 1;
  bit      eco = 1'b0;
  bit      metal = 1'b0;
  real     clk_period_ns = 1.0;
  realtime clk_half = 0.5ns;
  longint  watchdog_cycles = 400000;
  longint  trace_from = 0;
  longint  trace_to = 0;

  //--------------------------------------------------------------------------
  // Clocks and ports
  //--------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic        bs_valid = 1'b0;
  logic [31:0] bs_data = '0;
  logic        bs_sos = 1'b0;
  logic        bs_wslot = 1'b0;
  logic [7:0]  bs_tag = '0;
  wire         bs_ready;

  logic        wl_valid = 1'b0;
  logic [63:0] wl_data = '0;
  logic        wl_first = 1'b0;
  logic        wl_last = 1'b0;
  wire         wl_ready;

  wire         eg_valid;
  wire [127:0] eg_data;
  wire [2:0]   eg_layer;
  wire         eg_first;
  wire         eg_last;
  logic        eg_ready = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  wire  [34:0] scan_out;

  demap_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .bs_valid  (bs_valid),
    .bs_data   (bs_data),
    .bs_sos    (bs_sos),
    .bs_wslot  (bs_wslot),
    .bs_tag    (bs_tag),
    .bs_ready  (bs_ready),
    .wl_valid  (wl_valid),
    .wl_data   (wl_data),
    .wl_first  (wl_first),
    .wl_last   (wl_last),
    .wl_ready  (wl_ready),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_layer  (eg_layer),
    .eg_first  (eg_first),
    .eg_last   (eg_last),
    .eg_ready  (eg_ready),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    clk_half = clk_period_ns * 1ns / 2.0;
    fork
      forever #(clk_half) clk = ~clk;
      begin
        // pclk edges fall between clk edges
        #(2.3ns);
        forever begin
          pclk = ~pclk;
          #(5ns);
        end
      end
    join_none
  end

  //--------------------------------------------------------------------------
  // Failure reporting
  //--------------------------------------------------------------------------

  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors)
      $finish;
  endfunction

  // Pure helpers as static methods: the simulator compiles class methods once,
  // where it would copy a module function into every process that calls it.
  class bench_util;

    // pslverr that a lone access must give, outside reset
    static function bit access_refused(bit write, logic [11:0] addr, logic [31:0] data);
      if (addr[1:0] != 2'b00)
        return 1'b1;
      if (addr >= ADDR_THRESH) begin
        int offset = int'(addr - ADDR_THRESH);
        return !((offset / 32) < STEPS && (offset % 32) / 4 < 7);
      end
      if (addr >= ADDR_SOS_ERR && addr < ADDR_SOS_ERR + 12'h020)
        return 1'b0;
      case (addr)
        ADDR_ID, ADDR_STATUS, ADDR_STEPS: return write;
        ADDR_LAYER_EN, ADDR_PROFILE, ADDR_WL_ERR: return 1'b0;
        ADDR_N_PRB: return write && (data[8:0] == 0 || data[8:0] > 273);
        default: return 1'b1;
      endcase
    endfunction

    static function logic [15:0] random_value(int bits);
      int span = 1 << bits;
      if (bits >= 16)
        return 16'($urandom);
      return 16'($urandom_range(span - 1) - span / 2);
    endfunction

    static function logic [31:0] random_sample(int bits);
      return {random_value(bits), random_value(bits)};
    endfunction

    // records of count groups: eight weights, then gain and modulation with junk in
    // the ignored bits; modulation 0 to 3, or -1 for a random one per group
    static function void group_words(int count, int modulation, int gain_low, int gain_high,
                                     int weight_bits, output word_t words [$]);
      words.delete();
      for (int g = 0; g < count; g++) begin
        word_t side;
        for (int w = 0; w < 4; w++)
          words.push_back({random_value(weight_bits), random_value(weight_bits),
                           random_value(weight_bits), random_value(weight_bits)});
        side = {$urandom, 32'($urandom)};
        side[11:0] = 12'($urandom_range(gain_high, gain_low));
        side[17:16] = 2'((modulation < 0) ? $urandom_range(3) : modulation);
        words.push_back(side);
      end
    endfunction

    static function void samples(int count, int bits, output logic [31:0] values [$]);
      values.delete();
      for (int i = 0; i < count; i++)
        values.push_back(random_sample(bits));
    endfunction

  endclass

  //--------------------------------------------------------------------------
  // Expected state of the registers
  //--------------------------------------------------------------------------

  logic [7:0]  layer_en = '0;
  logic [15:0] profiles = '0;
  int          n_prb = 273;
  int          thresholds [STEPS][7];
  int          wl_err_count = 0;
  int          sos_err_count [LAYERS];

  // slot of the last symbol a layer took: -1 none since drained or reset, -2 not known
  int          last_slot [LAYERS];

  function automatic int reset_threshold(int s, int k);
    return (4 * (k + 1) * (s + 1) > 511) ? 511 : 4 * (k + 1) * (s + 1);
  endfunction

  function automatic void count_wl_error();
    if (wl_err_count < 16'hFFFF)
      wl_err_count++;
  endfunction

  function automatic void count_sos_error(int layer);
    if (sos_err_count[layer] < 16'hFFFF)
      sos_err_count[layer]++;
  endfunction

  function automatic logic [11:0] thresh_addr(int s, int k);
    return ADDR_THRESH + 12'(32 * s + 4 * k);
  endfunction

  // The pure helpers below are kept out of line in Verilator, because inlined
  // into every timed caller they made the bench's C++ too large to compile
  // in reasonable time.

  // read value of every register but STATUS
  function automatic logic [31:0] expected_read(logic [11:0] addr);
    if (addr >= ADDR_THRESH) begin
      int offset = int'(addr - ADDR_THRESH);
      return 32'(thresholds[offset / 32][(offset % 32) / 4]);
    end
    if (addr >= ADDR_SOS_ERR && addr < ADDR_SOS_ERR + 12'h020)
      return 32'(sos_err_count[(addr - ADDR_SOS_ERR) / 4]);
    case (addr)
      ADDR_ID:       return revision_id(metal);
      ADDR_LAYER_EN: return {24'h0, layer_en};
      ADDR_PROFILE:  return {16'h0, profiles};
      ADDR_N_PRB:    return 32'(n_prb);
      ADDR_WL_ERR:   return 32'(wl_err_count);
      ADDR_STEPS:    return 32'(STEPS);
      default:       return '0;
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Reference model of every layer
  //--------------------------------------------------------------------------

  class symbol_record;
    int          layer;
    int          prbs;
    int          slot;
    int          tag;
    int          profile;
    longint      start_cycle;
    bit          tentative;
    logic [31:0] beats [$];
    word_t       weights [SLOT_WORDS];
  endclass

  class block_record;
    int     tag;
    int     index;
    int     sequence_number;
    int     profile;
    int     prbs;
    int     start;
    int     llr_count;
    int     llrs [$];
    int     steps [$];
  endclass

  typedef struct packed {
    logic [63:0] word;
    logic        header;
    logic        last;
  } expected_word_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    longint       cycle;
  } egress_beat_t;

  layer_ref       models [LAYERS];
  du_decoder      decoders [LAYERS];
  symbol_record   current [LAYERS];
  bit             after_symbol [LAYERS];
  expected_word_t expected_words [LAYERS][$];
  egress_beat_t   received [LAYERS][$];
  block_record    expected_blocks [LAYERS][$];
  word_t          block_words [LAYERS][$];
  longint         block_end_cycle [LAYERS][$];
  int             block_llrs [LAYERS][$];
  int             symbols_taken [LAYERS];
  int             blocks_checked [LAYERS];

  // A bs_sos accepted while a LAYER_EN write is under way may or may not be taken.
  // The layer's blocks settle it: they appear, or the layer stays silent.
  bit             take_unknown [LAYERS];
  bit             tentative_pending [LAYERS];

  // weight-load steering
  bit     packet_open = 1'b0;
  bit     packet_dropped = 1'b0;
  bit     packet_clipped = 1'b0;
  int     packet_layer = 0;
  int     packet_slot = 0;
  int     packet_group = 0;
  int     packet_index = 0;
  longint weight_words_accepted = 0;
  longint last_weight_cycle = 0;
  int     packet_words_accepted [int];
  longint packet_data_cycle [int];

  // weight tables as loaded; a word is unknown until written and after a reset caught it in flight
  word_t          weights [LAYERS][2 * SLOT_WORDS];
  bit             weight_known [LAYERS][2 * SLOT_WORDS];
  longint         weight_cycle [LAYERS][2 * SLOT_WORDS];

  function automatic void build_models();
    for (int l = 0; l < LAYERS; l++) begin
      models[l] = new(STEPS, eco, metal);
      decoders[l] = new(STEPS, eco, metal);
      current[l] = null;
      after_symbol[l] = 1'b0;
      sos_err_count[l] = 0;
      last_slot[l] = -1;
      symbols_taken[l] = 0;
      blocks_checked[l] = 0;
      take_unknown[l] = 1'b0;
      tentative_pending[l] = 1'b0;
      for (int a = 0; a < 2 * SLOT_WORDS; a++) begin
        weights[l][a] = '0;
        weight_known[l][a] = 1'b0;
        weight_cycle[l][a] = 0;
      end
    end
    for (int s = 0; s < STEPS; s++)
      for (int k = 0; k < 7; k++)
        thresholds[s][k] = reset_threshold(s, k);
  endfunction

  function automatic void write_threshold(int s, int k, int value);
    thresholds[s][k] = value & 'h1FF;
    for (int l = 0; l < LAYERS; l++)
      models[l].write_threshold(s, k, value);
  endfunction

  // Words that reached the port this close to a core reset may be lost in flight.
  localparam int WEIGHT_FLIGHT_CYCLES = 100;

  function automatic void core_reset_state();
    layer_en = '0;
    profiles = '0;
    n_prb = 273;
    wl_err_count = 0;
    for (int s = 0; s < STEPS; s++)
      for (int k = 0; k < 7; k++)
        thresholds[s][k] = reset_threshold(s, k);
    for (int l = 0; l < LAYERS; l++) begin
      models[l].reset_thresholds();
      models[l].reset_sequence();
      decoders[l].restart();
      current[l] = null;
      after_symbol[l] = 1'b0;
      expected_words[l].delete();
      received[l].delete();
      expected_blocks[l].delete();
      block_words[l].delete();
      tentative_pending[l] = 1'b0;
      sos_err_count[l] = 0;
      last_slot[l] = -1;
      for (int a = 0; a < 2 * SLOT_WORDS; a++)
        if (weight_cycle[l][a] > cycle - WEIGHT_FLIGHT_CYCLES)
          weight_known[l][a] = 1'b0;
    end
    packet_open = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Symbols through the model
  //--------------------------------------------------------------------------

  function automatic void start_symbol(int layer, logic [31:0] data, logic slot, logic [7:0] tag);
    symbol_record symbol = new;
    int groups = (n_prb + 3) / 4;
    symbol.layer = layer;
    symbol.prbs = n_prb;
    symbol.slot = int'(slot);
    symbol.tag = int'(tag);
    symbol.profile = int'(profiles[2 * layer +: 2]);
    symbol.start_cycle = cycle;
    symbol.tentative = take_unknown[layer];
    for (int i = 0; i < SLOT_WORDS; i++)
      symbol.weights[i] = weights[layer][SLOT_WORDS * symbol.slot + i];
    for (int i = 0; i < 5 * groups; i++)
      if (!weight_known[layer][SLOT_WORDS * symbol.slot + i]) begin
        fail($sformatf("bench: layer %0d symbol %02h uses slot %0d word %0d, which is not known",
                       layer, tag, slot, i));
        break;
      end
    symbol.beats.push_back(data);
    current[layer] = symbol;
    last_slot[layer] = symbol.slot;
    symbols_taken[layer]++;
  endfunction

  function automatic int code_width_of(int profile);
    return (profile == 0) ? 2 : (profile == 1) ? 3 : 4;
  endfunction

  function automatic void finish_symbol(int layer);
    symbol_record symbol = current[layer];
    layer_ref model = models[layer];
    int position = 0;
    int llr_position = 0;

    for (int i = 0; i < SLOT_WORDS; i++)
      model.wtab[SLOT_WORDS * symbol.slot + i] = symbol.weights[i];
    model.encode_symbol(layer, symbol.prbs, symbol.slot, symbol.tag, symbol.profile, symbol.beats);
    if (model.out_words.size() == 0)
      fail($sformatf("bench: the model gave no words for layer %0d symbol %02h", layer, symbol.tag));

    // split into blocks
    while (position < model.out_words.size()) begin
      word_t header = model.out_words[position];
      block_record block = new;
      int width;
      int data_words;
      int total;
      block.tag = symbol.tag;
      block.index = int'(header[15:11]);
      block.sequence_number = int'(header[50:47]);
      block.profile = int'(header[17:16]);
      block.prbs = int'(header[30:26]);
      block.start = int'(header[35:31]);
      block.llr_count = int'(header[46:36]);
      width = code_width_of(block.profile);
      data_words = (block.llr_count * width + 63) / 64;
      total = 1 + data_words + ((data_words % 2 == 0) ? 1 : 0);
      for (int i = 0; i < total; i++) begin
        expected_word_t entry;
        entry.word = model.out_words[position + i];
        entry.header = (i == 0);
        entry.last = (i == total - 1);
        expected_words[layer].push_back(entry);
      end
      for (int i = 0; i < block.llr_count; i++) begin
        block.llrs.push_back(model.out_llrs[llr_position + i]);
        block.steps.push_back(model.out_steps[llr_position + i]);
      end
      expected_blocks[layer].push_back(block);
      position += total;
      llr_position += block.llr_count;
    end

    tentative_pending[layer] = symbol.tentative;
    current[layer] = null;
    after_symbol[layer] = 1'b1;
    compare_layer(layer);
  endfunction

  // a beat that the port accepted, as each layer sees it
  longint beats_accepted = 0;
  longint last_sos_beat = 0;
  longint last_sos_cycle = 0;

  function automatic void accept_beat(logic [31:0] data, logic sos, logic slot, logic [7:0] tag);
    beats_accepted++;
    if (sos) begin
      last_sos_beat = beats_accepted;
      last_sos_cycle = cycle;
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (current[l] != null) begin
        if (sos)
          count_sos_error(l);
        current[l].beats.push_back(data);
        if (current[l].beats.size() == current[l].prbs * BEATS_PER_PRB)
          finish_symbol(l);
      end else begin
        if (after_symbol[l] && !sos)
          count_sos_error(l);
        after_symbol[l] = 1'b0;
        if (sos && (layer_en[l] || take_unknown[l]))
          start_symbol(l, data, slot, tag);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Weight-load steering as the port sees it
  //--------------------------------------------------------------------------

  function automatic void store_weight(int layer, int address, word_t data);
    weights[layer][address] = data;
    weight_known[layer][address] = 1'b1;
    weight_cycle[layer][address] = cycle;
  endfunction

  function automatic void accept_weight(logic [63:0] data, logic first, logic last, int packet);
    weight_words_accepted++;
    last_weight_cycle = cycle;
    if (packet_words_accepted.exists(packet))
      packet_words_accepted[packet]++;
    else
      packet_words_accepted[packet] = 1;
    if (!first && packet >= 0 && !packet_data_cycle.exists(packet))
      packet_data_cycle[packet] = cycle;

    if (first) begin
      if (packet_open)
        count_wl_error();
      packet_layer = int'(data[2:0]);
      packet_slot = int'(data[3]);
      packet_group = int'(data[10:4]);
      packet_index = 0;
      packet_clipped = 1'b0;
      packet_dropped = (packet_group > GROUPS - 1);
      if (packet_dropped)
        count_wl_error();
      packet_open = !last;
    end else if (!packet_open) begin
      count_wl_error();
    end else begin
      if (!packet_dropped) begin
        int word = 5 * packet_group + packet_index;
        if (word < SLOT_WORDS)
          store_weight(packet_layer, SLOT_WORDS * packet_slot + word, data);
        else if (!packet_clipped) begin
          packet_clipped = 1'b1;
          count_wl_error();
        end
      end
      packet_index++;
      if (last)
        packet_open = 1'b0;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Egress checks
  //--------------------------------------------------------------------------

  longint egress_beats = 0;
  longint last_egress_cycle = 0;

  function automatic void egress_beat(logic [127:0] data, logic [2:0] layer, logic first, logic last);
    egress_beat_t beat;
    int l = int'(layer);
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.cycle = cycle;
    egress_beats++;
    last_egress_cycle = cycle;
    if (current[l] == null && expected_words[l].size() == 0) begin
      fail($sformatf("egress beat for layer %0d, which has no symbol in progress or pending", l));
      return;
    end
    if (current[l] != null)
      current[l].tentative = 1'b0;
    tentative_pending[l] = 1'b0;
    received[l].push_back(beat);
    compare_layer(l);
  endfunction

  function automatic void compare_layer(int layer);
    while (received[layer].size() > 0 && expected_words[layer].size() >= 2) begin
      egress_beat_t beat = received[layer].pop_front();
      expected_word_t low = expected_words[layer].pop_front();
      expected_word_t high = expected_words[layer].pop_front();
      block_record block = expected_blocks[layer][0];

      if (beat.data[63:0] !== low.word || beat.data[127:64] !== high.word)
        fail($sformatf("layer %0d tag %02h block %0d word %0d: got %h_%h, expected %h_%h",
                       layer, block.tag, block.index, block_words[layer].size(),
                       beat.data[127:64], beat.data[63:0], high.word, low.word));
      if (beat.first !== low.header)
        fail($sformatf("layer %0d tag %02h block %0d word %0d: eg_first %b, expected %b",
                       layer, block.tag, block.index, block_words[layer].size(), beat.first, low.header));
      if (beat.last !== high.last)
        fail($sformatf("layer %0d tag %02h block %0d word %0d: eg_last %b, expected %b",
                       layer, block.tag, block.index, block_words[layer].size(), beat.last, high.last));

      block_words[layer].push_back(beat.data[63:0]);
      block_words[layer].push_back(beat.data[127:64]);
      if (high.last) begin
        check_decoded_block(layer, block);
        void'(expected_blocks[layer].pop_front());
        block_words[layer].delete();
        block_end_cycle[layer].push_back(beat.cycle);
        block_llrs[layer].push_back(block.llr_count);
        blocks_checked[layer]++;
      end
    end
  endfunction

  // The DU's decoder replays the block from the words that left the port.
  function automatic void check_decoded_block(int layer, block_record block);
    du_decoder decoder = decoders[layer];
    layer_ref model = models[layer];
    for (int s = 0; s < STEPS; s++)
      for (int k = 0; k < 7; k++)
        decoder.thr[s][k] = model.thr[s][k];
    if (!decoder.decode_block(block_words[layer])) begin
      fail($sformatf("layer %0d tag %02h block %0d: the decoder finds the block malformed",
                     layer, block.tag, block.index));
      return;
    end
    if (decoder.hdr_layer != layer || decoder.hdr_tag != block.tag || decoder.hdr_block != block.index
        || decoder.hdr_profile != block.profile || decoder.hdr_prbs != block.prbs
        || decoder.hdr_start != block.start || decoder.hdr_llrs != block.llr_count)
      fail($sformatf("layer %0d tag %02h block %0d: decoded header %0d/%02h/%0d/p%0d/%0d PRB/s%0d/%0d LLR",
                     layer, block.tag, block.index, decoder.hdr_layer, decoder.hdr_tag, decoder.hdr_block,
                     decoder.hdr_profile, decoder.hdr_prbs, decoder.hdr_start, decoder.hdr_llrs));
    if (metal && (decoder.blocks_lost != 0 || decoder.hdr_sequence != block.sequence_number))
      fail($sformatf("layer %0d tag %02h block %0d: sequence number %0d, expected %0d (%0d blocks missing for the DU)",
                     layer, block.tag, block.index, decoder.hdr_sequence, block.sequence_number, decoder.blocks_lost));
    if (decoder.dec_step.size() != block.llr_count) begin
      fail($sformatf("layer %0d tag %02h block %0d: decoder gave %0d LLRs of %0d",
                     layer, block.tag, block.index, decoder.dec_step.size(), block.llr_count));
      return;
    end
    for (int i = 0; i < block.llr_count; i++) begin
      int llr = block.llrs[i];
      int magnitude = (llr < 0) ? -llr : llr;
      int level = model.level_of(block.steps[i], magnitude, block.profile);
      if (decoder.dec_step[i] != block.steps[i] || decoder.dec_sign[i] != (llr < 0)
          || decoder.dec_level[i] != level) begin
        fail($sformatf("layer %0d tag %02h block %0d LLR %0d: decoded step %0d sign %0d level %0d, coded %0d %0d %0d",
                       layer, block.tag, block.index, i, decoder.dec_step[i], decoder.dec_sign[i],
                       decoder.dec_level[i], block.steps[i], llr < 0, level));
        break;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus queues
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic        sos;
    logic        slot;
    logic [7:0]  tag;
  } beam_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    int          packet;
  } weight_word_t;

  beam_beat_t   beam_queue [$];
  weight_word_t weight_queue [$];
  weight_word_t armed_packet [$];
  int           packet_count = 0;
  int           beam_gap_percent = 0;
  int           beam_burst = 0;
  int           beam_pause = 0;
  int           burst_sent = 0;
  longint       burst_after = 0;
  int           pause_left = 0;
  int           weight_gap_percent = 0;
  int           egress_ready_percent = 100;
  bit           egress_hold = 1'b0;
  bit           flush_streams = 1'b0;
  bit           beams_follow_weights = 1'b0;
  int           current_packet = -1;

  // checks switched on by the tests
  bit           checking = 1'b0;
  bit           expect_bs_ready = 1'b0;
  longint       bs_ready_low_cycles = 0;

  //--------------------------------------------------------------------------
  // Port process: sample, check, then drive the next cycle
  //--------------------------------------------------------------------------

  bit           core_reset_seen = 1'b0;
  bit           stall_pending = 1'b0;
  logic [127:0] stall_data = '0;
  logic [2:0]   stall_layer = '0;
  logic         stall_first = 1'b0;
  logic         stall_last = 1'b0;
  bit           round_robin_armed = 1'b0;
  int           round_robin_left = 0;
  int           last_egress_layer = -1;

  always @(posedge clk) begin : port_process
    bit reset_now;
    bit beam_moved;
    bit weight_moved;
    cycle++;
    reset_now = !rst_n;

    // reset behaviour
    if (checking && reset_now) begin
      if (bs_ready !== 1'b0)
        fail("bs_ready is not low in core reset");
      if (wl_ready !== 1'b0)
        fail("wl_ready is not low in core reset");
      if (core_reset_seen && eg_valid !== 1'b0)
        fail("eg_valid is not low after the first clock edge in core reset");
    end
    if (checking && !reset_now) begin
      if ($isunknown(bs_ready) || $isunknown(wl_ready) || $isunknown(eg_valid))
        fail("a ready or valid output is unknown");
    end

    // egress beat held under back-pressure
    if (checking && !reset_now && !core_reset_seen && stall_pending) begin
      if (eg_valid !== 1'b1 || eg_data !== stall_data || eg_layer !== stall_layer
          || eg_first !== stall_first || eg_last !== stall_last)
        fail("egress beat changed or was withdrawn while eg_ready was low");
    end
    stall_pending = checking && !reset_now && eg_valid === 1'b1 && !eg_ready;
    stall_data = eg_data;
    stall_layer = eg_layer;
    stall_first = eg_first;
    stall_last = eg_last;

    if (cycle >= trace_from && cycle < trace_to)
      $display("%0d: rst %b bs %b%b sos %b | wl %b%b f%b l%b %h | eg %b%b L%0d f%b l%b | p %b%b%b%b",
               cycle, rst_n, bs_valid, bs_ready, bs_sos, wl_valid, wl_ready, wl_first, wl_last, wl_data,
               eg_valid, eg_ready, eg_layer, eg_first, eg_last, psel, penable, pready, pslverr);

    // transfers
    beam_moved = !reset_now && bs_valid && bs_ready === 1'b1;
    weight_moved = !reset_now && wl_valid && wl_ready === 1'b1;
    if (checking && beam_moved)
      accept_beat(bs_data, bs_sos, bs_wslot, bs_tag);
    if (checking && weight_moved)
      accept_weight(wl_data, wl_first, wl_last, current_packet);
    if (checking && !reset_now && eg_valid === 1'b1 && eg_ready) begin
      if (round_robin_armed) begin
        if (last_egress_layer >= 0 && int'(eg_layer) != (last_egress_layer + 1) % LAYERS)
          fail($sformatf("egress after a long stall went from layer %0d to %0d, not round robin",
                         last_egress_layer, eg_layer));
        round_robin_left--;
        if (round_robin_left == 0)
          round_robin_armed = 1'b0;
      end
      last_egress_layer = int'(eg_layer);
      egress_beat(eg_data, eg_layer, eg_first, eg_last);
    end
    if (checking && expect_bs_ready && !reset_now && bs_valid && bs_ready !== 1'b1) begin
      bs_ready_low_cycles++;
      fail("bs_ready fell with samples offered every cycle, the egress ready and no weight packet");
    end
    core_reset_seen = reset_now;

    // next beam beat
    if (flush_streams) begin
      beam_queue.delete();
      weight_queue.delete();
      armed_packet.delete();
      bs_valid <= 1'b0;
      wl_valid <= 1'b0;
      flush_streams = 1'b0;
    end else begin
      // bursts of beam_burst beats with beam_pause idle cycles after each
      if (beam_moved && beam_burst > 0 && beats_accepted > burst_after) begin
        burst_sent++;
        if (burst_sent == beam_burst) begin
          burst_sent = 0;
          pause_left = beam_pause;
        end
      end

      // With beams_follow_weights set, a beat waits for the last queued weight
      // word, so a bs_sos can be accepted in the cycle after it.
      if (!bs_valid || beam_moved) begin
        if (pause_left == 0 && beam_queue.size() > 0 && !(beam_gap_percent > 0 && $urandom_range(99) < beam_gap_percent)
            && !(beams_follow_weights && (weight_queue.size() > 0 || (wl_valid && !weight_moved)))) begin
          beam_beat_t beat;
          beat = beam_queue.pop_front();
          bs_valid <= 1'b1;
          bs_data <= beat.data;
          bs_sos <= beat.sos;
          bs_wslot <= beat.slot;
          bs_tag <= beat.tag;
        end else begin
          bs_valid <= 1'b0;
          bs_data <= 32'($urandom);
          bs_sos <= 1'($urandom);
        end
      end

      if (pause_left > 0)
        pause_left--;

      // a packet kept back until the cycle after a bs_sos is accepted
      if (beam_moved && bs_sos && armed_packet.size() > 0) begin
        while (armed_packet.size() > 0)
          weight_queue.push_front(armed_packet.pop_back());
      end

      // next weight word
      if (!wl_valid || weight_moved) begin
        if (weight_queue.size() > 0
            && !(weight_gap_percent > 0 && $urandom_range(99) < weight_gap_percent)) begin
          weight_word_t word;
          word = weight_queue.pop_front();
          wl_valid <= 1'b1;
          wl_data <= word.data;
          wl_first <= word.first;
          wl_last <= word.last;
          current_packet = word.packet;
        end else begin
          wl_valid <= 1'b0;
          wl_data <= {$urandom, $urandom};
          wl_first <= 1'($urandom);
          wl_last <= 1'($urandom);
          current_packet = -1;
        end
      end
    end

    // egress ready
    if (egress_hold)
      eg_ready <= 1'b0;
    else if (egress_ready_percent >= 100)
      eg_ready <= 1'b1;
    else
      eg_ready <= ($urandom_range(99) < egress_ready_percent);
  end

  // pready stays low in APB reset
  bit presetn_seen_low = 1'b0;

  always @(posedge pclk) begin : apb_reset_check
    if (checking && !presetn && presetn_seen_low && pready !== 1'b0)
      fail("pready is not low in APB reset");
    presetn_seen_low = !presetn;
  end

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  // access outcome
  logic [31:0] apb_rdata = '0;
  logic        apb_error = 1'b0;
  bit          apb_aborted = 1'b0;
  longint      apb_start_cycle = 0;
  longint      apb_end_cycle = 0;
  int          apb_wait_cycles = 0;

  // The tests hand each access to one process that runs it, which keeps every
  // call of apb_access small after Verilator inlines the tasks into the tests.
  bit          apb_request = 1'b0;
  bit          apb_done = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  bit          request_now = 1'b0;

  // One access. With now set, the setup phase starts at once rather than at the next pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input bit now = 1'b0);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_now = now;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
  endtask

  initial begin : apb_master
    forever begin
      int waited;
      wait (apb_request && !apb_done);
      waited = 0;
      apb_aborted = 1'b0;
      if (!request_now)
        @(posedge pclk);
      apb_start_cycle = cycle;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request_write;
      paddr <= request_addr;
      pwdata <= request_write ? request_data : 32'($urandom);
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
      end else begin
        penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_aborted = 1'b1;
            break;
          end
          if (pready === 1'b1)
            break;
          if (pready !== 1'b0)
            fail("pready is unknown during an access");
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB access to %03h never ended", request_addr));
            break;
          end
        end
      end
      apb_wait_cycles = waited;
      apb_end_cycle = cycle;
      apb_rdata = prdata;
      apb_error = pslverr;
      psel <= 1'b0;
      penable <= 1'b0;
      pwdata <= 32'($urandom);
      if (!apb_aborted) begin
        if ($isunknown(pslverr))
          fail($sformatf("pslverr is unknown at the end of an access to %03h", request_addr));
        if (!request_write && $isunknown(prdata))
          fail($sformatf("prdata is unknown at the end of a read of %03h", request_addr));
        if (!request_write && pslverr === 1'b1 && prdata !== 32'h0)
          fail($sformatf("read of %03h ended with pslverr and data %h, not 0", request_addr, prdata));
      end
      apb_done = 1'b1;
    end
  end

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (addr >= ADDR_THRESH) begin
      int offset = int'(addr - ADDR_THRESH);
      write_threshold(offset / 32, (offset % 32) / 4, int'(data[8:0]));
    end else if (addr >= ADDR_SOS_ERR && addr < ADDR_SOS_ERR + 12'h020) begin
      sos_err_count[(addr - ADDR_SOS_ERR) / 4] = 0;
    end else begin
      case (addr)
        ADDR_LAYER_EN: begin
          for (int l = 0; l < LAYERS; l++)
            if (data[l] && !layer_en[l] && last_slot[l] >= 0)
              last_slot[l] = -2;
          layer_en = data[7:0];
        end
        ADDR_PROFILE: profiles = data[15:0];
        ADDR_N_PRB:   n_prb = int'(data[8:0]);
        ADDR_WL_ERR:  wl_err_count = 0;
        default: ;
      endcase
    end
  endfunction

  // access that must succeed or be refused as the register map says
  // Tasks are compiled inline wherever they are called, so the tasks below only
  // wait and leave the checking to functions.
  function automatic void after_write(logic [11:0] addr, logic [31:0] data);
    bit refused = bench_util::access_refused(1'b1, addr, data);
    if (apb_aborted)
      fail($sformatf("write of %03h was cut by an APB reset", addr));
    else if (apb_error !== refused)
      fail($sformatf("write of %h to %03h gave pslverr %b, expected %b", data, addr, apb_error, refused));
    else if (!refused)
      apply_write(addr, data);
  endfunction

  function automatic logic [31:0] after_read(logic [11:0] addr);
    bit refused = bench_util::access_refused(1'b0, addr, '0);
    if (apb_aborted)
      fail($sformatf("read of %03h was cut by an APB reset", addr));
    else if (apb_error !== refused)
      fail($sformatf("read of %03h gave pslverr %b, expected %b", addr, apb_error, refused));
    else if (addr == ADDR_STATUS)
      check_drained_bits(apb_rdata);
    return apb_rdata;
  endfunction

  function automatic void after_check(logic [11:0] addr);
    logic [31:0] data = after_read(addr);
    logic [31:0] expected = bench_util::access_refused(1'b0, addr, '0) ? 32'h0 : expected_read(addr);
    if (data !== expected)
      fail($sformatf("register %03h reads %h, expected %h", addr, data, expected));
  endfunction

  // A layer shown drained has no symbol open and every word of its blocks out.
  function automatic void check_drained_bits(logic [31:0] status);
    for (int l = 0; l < LAYERS; l++)
      if (status[l] === 1'b1 && !tentative_pending[l] && !(current[l] != null && current[l].tentative)
          && (current[l] != null || expected_words[l].size() > 0))
        fail($sformatf("STATUS %h shows layer %0d drained with %s", status, l,
                       (current[l] != null) ? "a symbol still open" : "words still to leave"));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb_access(1'b1, addr, data);
    after_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0);
    data = after_read(addr);
  endtask

  task automatic reg_check(logic [11:0] addr);
    apb_access(1'b0, addr, '0);
    after_check(addr);
  endtask

  //--------------------------------------------------------------------------
  // Waiting
  //--------------------------------------------------------------------------

  typedef enum int {
    UNTIL_CYCLE,
    UNTIL_BEAMS_SENT,
    UNTIL_WEIGHTS_SENT,
    UNTIL_SETTLED,
    UNTIL_BEATS,
    UNTIL_PORT_STALLED,
    UNTIL_SOS_TAKEN
  } wait_kind_t;

  wait_kind_t wait_kind = UNTIL_CYCLE;
  longint     wait_argument = 0;
  longint     wait_limit = 0;
  longint     wait_start = 0;
  bit         wait_request = 1'b0;
  bit         wait_done = 1'b0;
  longint     stall_seen = 0;
  longint     stall_still = 0;

  function automatic bit egress_settled();
    for (int l = 0; l < LAYERS; l++)
      if (!(tentative_pending[l] && received[l].size() == 0 && current[l] == null)
          && (current[l] != null || expected_words[l].size() > 0 || received[l].size() > 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit wait_met();
    case (wait_kind)
      UNTIL_CYCLE:        return cycle >= wait_argument;
      UNTIL_BEAMS_SENT:   return beam_queue.size() == 0 && !bs_valid;
      UNTIL_WEIGHTS_SENT: return weight_queue.size() == 0 && armed_packet.size() == 0 && !wl_valid;
      UNTIL_SETTLED:      return egress_settled() && cycle - last_egress_cycle >= 64;
      UNTIL_BEATS:        return beats_accepted >= wait_argument;
      UNTIL_SOS_TAKEN:    return !sos_offered();
      UNTIL_PORT_STALLED: begin
        if (beats_accepted != stall_seen) begin
          stall_seen = beats_accepted;
          stall_still = 0;
        end else begin
          stall_still++;
        end
        return stall_still >= wait_argument;
      end
      default:            return 1'b1;
    endcase
  endfunction

  function automatic void wait_timed_out();
    case (wait_kind)
      UNTIL_BEAMS_SENT:
        fail($sformatf("beam samples not taken after %0d cycles (%0d left)", wait_limit, beam_queue.size()));
      UNTIL_WEIGHTS_SENT:
        fail($sformatf("weight words not taken after %0d cycles (%0d left)", wait_limit, weight_queue.size()));
      UNTIL_SETTLED: begin
        for (int l = 0; l < LAYERS; l++)
          if (current[l] != null || expected_words[l].size() > 0 || received[l].size() > 0)
            fail($sformatf("layer %0d not settled: symbol open %0d, %0d words expected, %0d beats unmatched",
                           l, current[l] != null, expected_words[l].size(), received[l].size()));
        fail($sformatf("egress did not settle within %0d cycles", wait_limit));
      end
      UNTIL_BEATS:
        fail($sformatf("port took no more beats for %0d cycles", wait_limit));
      UNTIL_PORT_STALLED:
        fail("beam port did not stall");
      default:
        fail("bench: wait timed out");
    endcase
  endfunction

  task automatic wait_until(wait_kind_t kind, longint argument, longint limit);
    wait_kind = kind;
    wait_argument = argument;
    wait_limit = limit;
    stall_seen = beats_accepted;
    stall_still = 0;
    wait_done = 1'b0;
    wait_request = 1'b1;
    wait (wait_done);
    wait_request = 1'b0;
  endtask

  initial begin : waiter
    forever begin
      wait (wait_request && !wait_done);
      wait_start = cycle;
      while (!wait_met()) begin
        @(posedge clk);
        if (cycle - wait_start > wait_limit) begin
          wait_timed_out();
          break;
        end
      end
      wait_done = 1'b1;
    end
  end

  function automatic bit sos_offered();
    if (bs_valid && bs_sos)
      return 1'b1;
    foreach (beam_queue[i])
      if (beam_queue[i].sos)
        return 1'b1;
    return 1'b0;
  endfunction

  // wait until the port has taken every bs_sos queued so far
  task automatic wait_sos_taken(int limit = 200000);
    wait_until(UNTIL_SOS_TAKEN, 0, limit);
  endtask

  task automatic wait_cycles(int count);
    wait_until(UNTIL_CYCLE, cycle + count, count + 1);
  endtask

  task automatic wait_beams_sent(int limit = 200000);
    wait_until(UNTIL_BEAMS_SENT, 0, limit);
  endtask

  task automatic wait_weights_sent(int limit = 100000);
    wait_until(UNTIL_WEIGHTS_SENT, 0, limit);
  endtask

  // wait until the port has taken this many more beats
  task automatic wait_beats(longint count, int limit = 200000);
    wait_until(UNTIL_BEATS, beats_accepted + count, limit);
  endtask

  // wait until the port has taken nothing for a while
  task automatic wait_port_stalled(int idle, int limit = 100000);
    wait_until(UNTIL_PORT_STALLED, idle, limit);
  endtask

  // a tentative symbol whose layer stayed silent was not taken
  function automatic void drop_untaken();
    for (int l = 0; l < LAYERS; l++)
      if (tentative_pending[l]) begin
        models[l].block_sequence = (models[l].block_sequence - expected_blocks[l].size() + SEQUENCE_MODULUS)
                                   % SEQUENCE_MODULUS;
        expected_words[l].delete();
        expected_blocks[l].delete();
        tentative_pending[l] = 1'b0;
        after_symbol[l] = 1'b0;
        symbols_taken[l]--;
        last_slot[l] = -2;
      end
  endfunction

  // every stream idle and every expected word out
  task automatic wait_quiet(int limit = 200000);
    wait_until(UNTIL_BEAMS_SENT, 0, limit);
    wait_until(UNTIL_WEIGHTS_SENT, 0, limit);
    wait_until(UNTIL_SETTLED, 0, limit);
    drop_untaken();
  endtask

  // Every layer is idle when the traffic is quiet, enabled or not, so no slot
  // may show busy.
  function automatic void compare_status(logic [31:0] status);
    logic [31:0] expected = '0;
    for (int l = 0; l < LAYERS; l++)
      if (!layer_en[l]) begin
        expected[l] = 1'b1;
        last_slot[l] = -1;
      end
    if (status !== expected)
      fail($sformatf("STATUS reads %h, expected %h", status, expected));
  endfunction

  task automatic check_status_quiet();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    compare_status(status);
  endtask

  task automatic check_counters();
    for (int i = 0; i <= LAYERS; i++)
      reg_check((i == LAYERS) ? ADDR_WL_ERR : ADDR_SOS_ERR + 12'(4 * i));
  endtask

  // The flags of a drained, disabled layer are cleared after its drained bit is
  // set, so one read may show both; the read after it must show them clear.
  function automatic bit drained_seen(logic [7:0] mask, logic [31:0] status, bit final_read);
    if ((status[7:0] & mask) != mask)
      return 1'b0;
    for (int l = 0; l < LAYERS; l++)
      if (mask[l] && (status[8 + l] || status[16 + l])) begin
        if (final_read)
          fail($sformatf("layer %0d is drained and disabled but STATUS %h shows a busy slot", l, status));
        else
          return 1'b0;
      end
    for (int l = 0; l < LAYERS; l++)
      if (mask[l])
        last_slot[l] = -1;
    return 1'b1;
  endfunction

  // poll STATUS until the layers in mask are drained; returns the cycles taken
  task automatic wait_drained(logic [7:0] mask, int limit, output longint taken);
    logic [31:0] status = '0;
    longint start = cycle;
    bit seen_once = 1'b0;
    taken = -1;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (drained_seen(mask, status, seen_once)) begin
        taken = cycle - start;
        break;
      end
      seen_once = (status[7:0] & mask) == mask;
      if (cycle - start > limit) begin
        fail($sformatf("layers %b not drained after %0d cycles (STATUS %h)", mask, limit, status));
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  function automatic longint core_reset_cycles();
    longint by_time = longint'($ceil(50.0 / clk_period_ns));
    return (by_time > 50) ? by_time : 50;
  endfunction

  // Asserted a quarter period after a clk edge, so that exactly the minimum count of edges falls inside.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    #(1ps);
    if (bs_ready !== 1'b0 || wl_ready !== 1'b0)
      fail("bs_ready or wl_ready still high just after rst_n fell");
    core_reset_state();
  endtask

  task automatic pulse_core_reset(longint length = 0);
    if (length == 0)
      length = core_reset_cycles();
    @(posedge clk);
    #(clk_half / 2);
    assert_core_reset();
    repeat (length) @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length = 4);
    @(posedge pclk);
    #(1ns);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(1ns);
    presetn = 1'b1;
  endtask

  // readies rise within six cycles of the core reset's end
  task automatic check_ready_after_reset();
    repeat (7) @(posedge clk);
    #(1ps);
    if (bs_ready !== 1'b1 || wl_ready !== 1'b1)
      fail($sformatf("bs_ready %b wl_ready %b seven cycles after the core reset ended", bs_ready, wl_ready));
  endtask

  // The APB side sees the end of a core reset within four pclk cycles, and an access
  // that starts before then may end with pslverr.
  task automatic apb_settle();
    wait (rst_n === 1'b1);
    repeat (4) @(posedge pclk);
  endtask

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  function automatic void queue_packet(int layer, int slot, int first_group, word_t words [$]);
    weight_word_t entry;
    entry.data = {$urandom, $urandom};
    entry.data[2:0] = 3'(layer);
    entry.data[3] = 1'(slot);
    entry.data[10:4] = 7'(first_group);
    entry.first = 1'b1;
    entry.last = (words.size() == 0);
    entry.packet = packet_count;
    weight_queue.push_back(entry);
    foreach (words[i]) begin
      entry.data = words[i];
      entry.first = 1'b0;
      entry.last = (i == words.size() - 1);
      weight_queue.push_back(entry);
    end
    packet_count++;
  endfunction

  // modulation 0 to 3, or -1 for a random one per group
  function automatic void queue_groups(int layer, int slot, int first_group, int count, int modulation,
                                       int gain_low, int gain_high, int weight_bits);
    word_t words [$];
    bench_util::group_words(count, modulation, gain_low, gain_high, weight_bits, words);
    queue_packet(layer, slot, first_group, words);
  endfunction

  function automatic logic [31:0] random_sample(int bits);
    return bench_util::random_sample(bits);
  endfunction

  function automatic void queue_beats(int count, int bits);
    logic [31:0] values [$];
    beam_beat_t beat;
    bench_util::samples(count, bits, values);
    foreach (values[i]) begin
      beat.data = values[i];
      beat.sos = 1'b0;
      beat.slot = 1'($urandom);
      beat.tag = 8'($urandom);
      beam_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_symbol(int prbs, int slot, int tag, int bits);
    beam_beat_t beat;
    beat.data = random_sample(bits);
    beat.sos = 1'b1;
    beat.slot = 1'(slot);
    beat.tag = 8'(tag);
    beam_queue.push_back(beat);
    queue_beats(prbs * BEATS_PER_PRB - 1, bits);
  endfunction

  //--------------------------------------------------------------------------
  // Start and end of a run
  //--------------------------------------------------------------------------

  task automatic start_up();
    // Both resets fall from a known high, so a random start state has an edge to act on.
    #(1.3ns);
    checking = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_state();
    #(100ns);
    presetn = 1'b1;
    @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;
    check_ready_after_reset();
    apb_settle();
    reg_check(ADDR_ID);
    reg_check(ADDR_STEPS);
    check_status_quiet();
  endtask

  task automatic set_layers(logic [7:0] enables, logic [15:0] profile_bits);
    reg_write(ADDR_PROFILE, {16'($urandom), profile_bits});
    reg_write(ADDR_LAYER_EN, {24'($urandom), enables});
  endtask

  task automatic finish_run();
    wait_quiet();
    check_status_quiet();
    check_counters();
    for (int l = 0; l < LAYERS; l++)
      $display("layer %0d: %0d symbols, %0d blocks checked", l, symbols_taken[l], blocks_checked[l]);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  //--------------------------------------------------------------------------
  // Helpers of the tests
  //--------------------------------------------------------------------------

  function automatic int groups_of(int prbs);
    return (prbs + 3) / 4;
  endfunction

  // profile of layer l is (l + shift) mod 4
  function automatic logic [15:0] rotated_profiles(int shift);
    logic [15:0] bits = '0;
    for (int l = 0; l < LAYERS; l++)
      bits[2 * l +: 2] = 2'((l + shift) % 4);
    return bits;
  endfunction

  function automatic logic [15:0] random_profiles();
    return 16'($urandom);
  endfunction

  // disable every layer, wait for the drain, then set N_PRB and enable again
  task automatic change_prbs(int prbs, logic [7:0] enables, logic [15:0] profile_bits);
    longint taken;
    wait_quiet();
    reg_write(ADDR_LAYER_EN, 32'h0);
    wait_drained(8'hFF, 20000, taken);
    check_status_quiet();
    reg_write(ADDR_N_PRB, prbs);
    reg_check(ADDR_N_PRB);
    set_layers(enables, profile_bits);
  endtask

  task automatic load_all_layers(int slot, int first_group, int count, int modulation,
                                 int gain_low, int gain_high, int weight_bits);
    for (int l = 0; l < LAYERS; l++)
      queue_groups(l, slot, first_group, count, modulation, gain_low, gain_high, weight_bits);
    wait_weights_sent();
  endtask

  function automatic int throughput_of(int layer);
    int count = block_end_cycle[layer].size();
    longint llrs = 0;
    if (count < 4)
      return 0;
    for (int b = 2; b < count; b++)
      llrs += block_llrs[layer][b];
    return int'(1000.0 * real'(llrs) / real'(block_end_cycle[layer][count - 1] - block_end_cycle[layer][1]));
  endfunction

  //--------------------------------------------------------------------------
  // Sustained 256QAM on every layer
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int prbs = 64;
    int lowest = 1 << 30;
    start_up();
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), 3, 700, 1300, 14);
    set_layers(8'hFF, rotated_profiles(0));
    wait_cycles(40);

    expect_bs_ready = 1'b1;
    for (int s = 0; s < 3; s++)
      queue_symbol(prbs, 0, 8'h40 + s, 13);
    wait_beams_sent();
    expect_bs_ready = 1'b0;
    wait_quiet();

    for (int l = 0; l < LAYERS; l++) begin
      int rate = throughput_of(l);
      $display("layer %0d: %0d LLRs per thousand cycles", l, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE llr_per_kcycle %0d", lowest);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Mixed modulation, gain and profile, every block decoded
  //--------------------------------------------------------------------------

  // one-group record that passes beam 0 straight through
  function automatic void queue_gain_record(int layer, int slot, int gain);
    word_t words [$];
    word_t side = {$urandom, 32'($urandom)};
    side[11:0] = 12'(gain);
    side[17:16] = 2'd3;
    words = '{{32'h0, 16'h0, 16'h7FFF}, 64'h0, 64'h0, 64'h0, side};
    queue_packet(layer, slot, 0, words);
  endfunction

  // Gain set so that a peak in [1.5, 2) x 2^bit gives a starting step one
  // above what the same peak without that bit would give.
  function automatic void queue_peak_record(int layer, int slot, int bit_index);
    queue_gain_record(layer, slot, (bit_index >= 6) ? (4 * 65536) >> (bit_index + 1) : 4095);
  endfunction

  localparam int EDGE_GAIN = 2500;

  // smallest magnitude whose rounded peak at this gain reaches 2^level
  function automatic int step_edge(int gain, int level);
    return ((1 << level) * 65536 - 32768 + gain - 1) / gain;
  endfunction

  // one 4-PRB symbol whose block peak is minus magnitude on one element
  function automatic void queue_edge_symbol(int slot, int tag, int magnitude, bit on_q);
    int peak_element = $urandom_range(47);
    beam_beat_t beat;
    for (int e = 0; e < 48; e++) begin
      for (int b = 0; b < 8; b++) begin
        beat.data = $urandom;
        if (b == 0) begin
          int small_i = $urandom_range(magnitude / 2);
          int small_q = $urandom_range(magnitude / 2);
          beat.data[15:0] = 16'($urandom_range(1) ? small_i : -small_i);
          beat.data[31:16] = 16'($urandom_range(1) ? small_q : -small_q);
          if (e == peak_element && on_q)
            beat.data[31:16] = 16'(-magnitude);
          if (e == peak_element && !on_q)
            beat.data[15:0] = 16'(-magnitude);
        end
        beat.sos = (e == 0 && b == 0);
        beat.slot = 1'(slot);
        beat.tag = 8'(tag);
        beam_queue.push_back(beat);
      end
    end
  endfunction

  // one 4-PRB symbol whose block peak sits on one element, in I or in Q
  function automatic void queue_peak_symbol(int slot, int tag, int bit_index, bit on_q);
    int peak_element = $urandom_range(47);
    beam_beat_t beat;
    for (int e = 0; e < 48; e++) begin
      for (int b = 0; b < 8; b++) begin
        beat.data = $urandom;
        if (b == 0) begin
          int small_i = $urandom_range((1 << (bit_index - 1)) - 1);
          int small_q = $urandom_range((1 << (bit_index - 1)) - 1);
          int peak_value = $urandom_range((1 << (bit_index + 1)) - 1, 3 << (bit_index - 1));
          int i_value = (e == peak_element && !on_q) ? peak_value : small_i;
          int q_value = (e == peak_element && on_q) ? peak_value : small_q;
          beat.data[15:0] = 16'($urandom_range(1) ? i_value : -i_value);
          beat.data[31:16] = 16'($urandom_range(1) ? q_value : -q_value);
        end
        beat.sos = (e == 0 && b == 0);
        beat.slot = 1'(slot);
        beat.tag = 8'(tag);
        beam_queue.push_back(beat);
      end
    end
  endfunction

  // One symbol whose samples swing between 7 and 14 bits every four
  // elements. Each strong run starts from a low step, so profile 3 sees
  // single and repeated outer levels well below the top rows.
  function automatic void queue_swing_symbol(int prbs, int slot, int tag);
    beam_beat_t beat;
    for (int e = 0; e < prbs * BEATS_PER_PRB / 8; e++) begin
      int bits = ((e / 4) % 2 == 1) ? 14 : 7;
      for (int b = 0; b < 8; b++) begin
        beat.data = random_sample(bits);
        beat.sos = (e == 0 && b == 0);
        beat.slot = 1'(slot);
        beat.tag = 8'(tag);
        beam_queue.push_back(beat);
      end
    end
  endfunction

  task automatic test_mixed();
    int shapes [3] = '{37, 7, 1};
    int tag = 8'h80;
    start_up();
    egress_ready_percent = 70;

    foreach (shapes[p]) begin
      int prbs = shapes[p];
      if (p == 0) begin
        reg_write(ADDR_N_PRB, prbs);
        set_layers(8'hFF, rotated_profiles(0));
      end else begin
        change_prbs(prbs, 8'hFF, rotated_profiles(0));
      end
      for (int slot = 0; slot < 2; slot++)
        for (int l = 0; l < LAYERS; l++)
          queue_groups(l, slot, 0, groups_of(prbs), -1, 0, 4095, 12 + $urandom_range(4));
      wait_weights_sent();

      for (int s = 0; s < 4; s++) begin
        int slot = s % 2;
        reg_write(ADDR_PROFILE, {16'($urandom), rotated_profiles(s + p)});
        queue_symbol(prbs, slot, tag, (s == 0) ? 4 : 9 + 2 * s);
        tag = (tag + 37) % 256;
        wait_sos_taken();

        // reload the other slot while this one is in use
        if (s == 1) begin
          for (int l = 0; l < LAYERS; l++)
            queue_groups(l, 0, 0, groups_of(prbs), -1, 0, 4095, 16);
        end
        wait_beams_sent();
        wait_weights_sent();
      end
    end

    // block peaks near every power of two from 2^3, in I and in Q
    change_prbs(4, 8'hFF, rotated_profiles(1));
    for (int l = 0; l < LAYERS; l++)
      queue_peak_record(l, 0, 3);
    wait_weights_sent();
    for (int round = 0; round < 24; round++) begin
      int bit_index = 3 + round / 2;
      int slot = round % 2;
      queue_peak_symbol(slot, 8'hB0 + round, bit_index, round % 2);
      wait_sos_taken();
      if (round < 23) begin
        for (int l = 0; l < LAYERS; l++)
          queue_peak_record(l, 1 - slot, 3 + (round + 1) / 2);
        wait_weights_sent();
      end
    end

    // Negative peaks on the edge of starting steps 2 to 9 and one below it,
    // in Q and then in I. At this gain the edges fall on magnitudes from 40
    // to 6698, none a power of two, where an error of a few units in |y.Q| or
    // |y.I| moves the step.
    for (int l = 0; l < LAYERS; l++)
      queue_gain_record(l, 0, EDGE_GAIN);
    wait_weights_sent();
    for (int round = 0; round < 32; round++) begin
      int level = 1 + round / 4;
      int magnitude = step_edge(EDGE_GAIN, level) - ((round % 2 == 0) ? 1 : 0);
      int slot = round % 2;
      queue_edge_symbol(slot, 8'hD0 + round, magnitude, round % 4 < 2);
      wait_sos_taken();
      if (round < 31) begin
        for (int l = 0; l < LAYERS; l++)
          queue_gain_record(l, 1 - slot, EDGE_GAIN);
        wait_weights_sent();
      end
    end
    wait_beams_sent();

    // Profile 3 on every layer under heavy back-pressure
    // The egress is ready in 15% of cycles, so every layer's back end stops
    // often, and outer levels are held in the quantizer across those stops.
    change_prbs(16, 8'hFF, 16'hFFFF);
    for (int slot = 0; slot < 2; slot++)
      for (int l = 0; l < LAYERS; l++)
        queue_groups(l, slot, 0, groups_of(16), (slot == 0) ? 3 : -1, 1000, 4095, 14);
    wait_weights_sent();
    egress_ready_percent = 15;
    for (int s = 0; s < 4; s++) begin
      queue_swing_symbol(16, s % 2, 8'hF0 + s);
      wait_sos_taken();
    end
    wait_beams_sent();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Next-slot load into the SRAM that both slots share (R1)
  //--------------------------------------------------------------------------

  task automatic test_shared_sram();
    int narrow = 32;
    start_up();

    // slot 1 groups 0 to 7 and 34 to 68, slot 0 groups 0 to 50 first
    reg_write(ADDR_N_PRB, narrow);
    load_all_layers(1, 0, groups_of(narrow), -1, 200, 3000, 15);
    load_all_layers(1, 34, 35, -1, 200, 3000, 15);
    load_all_layers(0, 0, 51, -1, 200, 3000, 15);
    set_layers(8'hFF, random_profiles());

    // slot 0 groups 51 to 68 while the combiner reads slot 1 groups 0 to 7
    queue_symbol(narrow, 1, 8'h11, 14);
    wait_sos_taken();
    while (beam_queue.size() > 8 * 91) begin
      for (int l = 0; l < LAYERS; l++)
        queue_groups(l, 0, 51, 18, -1, 200, 3000, 15);
      wait_weights_sent();
    end
    wait_beams_sent();

    // slot 1 groups 0 to 33 while the combiner reads slot 0 groups 51 to 68
    change_prbs(273, 8'hFF, random_profiles());
    queue_symbol(273, 0, 8'h12, 14);
    wait_beats(51 * 384);
    while (beam_queue.size() > 8 * 171) begin
      for (int l = 0; l < LAYERS; l++)
        queue_groups(l, 1, 0, 34, -1, 200, 3000, 15);
      wait_weights_sent();
    end
    wait_beams_sent();

    // the slot-1 load in use, over all three weight SRAMs
    wait_weights_sent();
    reg_write(ADDR_PROFILE, random_profiles());
    queue_symbol(273, 1, 8'h13, 14);
    wait_beams_sent();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Slot reload under egress back-pressure (R3)
  //--------------------------------------------------------------------------

  task automatic test_reload();
    int prbs = 20;
    int packet;
    logic [31:0] status;
    int length;
    longint target;
    longint base;
    longint stall_at;
    bit reached = 1'b0;
    start_up();

    // header offered in the cycle after the bs_sos that names its slot
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());
    egress_ready_percent = 40;
    for (int round = 0; round < 2; round++) begin
      int layer = 3 + round;
      packet = packet_count;
      queue_groups(layer, 0, 0, groups_of(prbs), -1, 300, 3000, 15);
      while (weight_queue.size() > 0)
        armed_packet.push_back(weight_queue.pop_front());
      queue_symbol(prbs, 0, 8'h20 + round, 14);
      wait_beams_sent();
      wait_cycles(20);
      if (packet_words_accepted.exists(packet) && packet_words_accepted[packet] > 1)
        fail($sformatf("%0d words of a packet for a busy slot were taken", packet_words_accepted[packet]));
      reg_read(ADDR_STATUS, status);
      if (status[15:8] !== 8'hFF)
        fail($sformatf("STATUS %h: slot 0 not busy in every layer while its symbol runs", status));
      queue_symbol(prbs, 1, 8'h30 + round, 14);
      wait_beams_sent();
      wait_weights_sent();
      queue_symbol(prbs, 0, 8'h40 + round, 14);
      wait_beams_sent();
    end
    wait_quiet();

    // bs_sos right behind the last word loaded into the slot it names
    egress_ready_percent = 100;
    beams_follow_weights = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int slot = 1 - round % 2;
      for (int l = 0; l < LAYERS; l++)
        queue_groups(l, slot, 0, groups_of(prbs), -1, 300, 3000, 15);
      queue_symbol(prbs, slot, 8'h48 + round, 14);
      wait_beams_sent();
    end
    beams_follow_weights = 1'b0;
    wait_quiet();

    // symbol tail held in the input FIFO while the next symbol's bs_sos is taken
    egress_ready_percent = 100;
    prbs = 48;
    length = prbs * BEATS_PER_PRB;
    change_prbs(prbs, 8'hFF, rotated_profiles(2));
    load_all_layers(0, 0, groups_of(prbs), 3, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), 3, 300, 3000, 15);
    // The stall point moves in steps as the hold moves, so we search for a hold that
    // leaves the port just past the next bs_sos. Nothing moves while the port is
    // stalled, so STATUS then shows whether the combiner is still short of it.
    target = 2000;
    for (int attempt = 0; attempt < 4; attempt++) begin
      base = beats_accepted;
      queue_symbol(prbs, 0, 8'h50 + attempt, 14);
      queue_symbol(prbs, 1, 8'h60 + attempt, 14);
      wait_beats(target);
      egress_hold = 1'b1;
      wait_port_stalled(300);
      stall_at = beats_accepted - base;
      reg_read(ADDR_STATUS, status);
      $display("egress held at beat %0d, port stalled at beat %0d of %0d, STATUS %h",
               target, stall_at, length, status);
      if (stall_at <= length) begin
        if (status[23:8] !== 16'h00FF)
          fail($sformatf("STATUS %h in the slot-0 symbol, expected slot 0 busy alone", status));
        target = target + length + 1 - stall_at;
      end else begin
        if (status[23:16] !== 8'hFF)
          fail($sformatf("STATUS %h after the slot-1 bs_sos, expected slot 1 busy", status));
        reached = (status[15:8] === 8'hFF);
        packet = packet_count;
        for (int l = 0; l < LAYERS; l++)
          queue_groups(l, 0, 0, groups_of(prbs), 3, 300, 3000, 15);
        wait_cycles(500);
        if (reached && (!packet_words_accepted.exists(packet) || packet_words_accepted[packet] != 1))
          fail($sformatf("%0d words of a packet for a busy slot were taken, expected the header alone",
                         packet_words_accepted.exists(packet) ? packet_words_accepted[packet] : 0));
      end
      round_robin_armed = 1'b1;
      round_robin_left = LAYERS;
      last_egress_layer = -1;
      egress_hold = 1'b0;
      wait_beams_sent();
      wait_weights_sent();
      wait_quiet();
      if (stall_at > length)
        break;
    end
    $display("tail of the slot-0 symbol %s the input FIFO behind the slot-1 bs_sos",
             reached ? "held in" : "not held in");
    queue_symbol(prbs, 0, 8'h70, 14);
    wait_beams_sent();

    stale_slot();
    early_slot();
    empty_packet();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Layer disabled and enabled again in mid-symbol (R2)
  //--------------------------------------------------------------------------

  task automatic test_disable();
    int prbs = 24;
    int layer = 5;
    int words;
    int taken_count;
    longint taken;
    longint start;
    start_up();
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());

    // disable in mid-symbol under back-pressure
    egress_ready_percent = 30;
    queue_symbol(prbs, 0, 8'hA1, 14);
    queue_symbol(prbs, 1, 8'hA2, 14);
    wait_beats(prbs * BEATS_PER_PRB + 1000);
    reg_write(ADDR_LAYER_EN, 32'hFF & ~(32'h1 << layer));
    wait_beams_sent();

    // drained with no further bs_sos
    wait_drained(8'h1 << layer, 40000, taken);
    $display("layer %0d drained %0d cycles after its bit was read back", layer, taken);

    // weights for the disabled layer, both slots, then slot 0 of the others
    egress_ready_percent = 100;
    start = cycle;
    words = 0;
    for (int slot = 0; slot < 2; slot++) begin
      queue_groups(layer, slot, 0, groups_of(prbs), -1, 300, 3000, 15);
      words += 1 + 5 * groups_of(prbs);
    end
    for (int l = 0; l < LAYERS; l++)
      if (l != layer) begin
        queue_groups(l, 0, 0, groups_of(prbs), -1, 300, 3000, 15);
        words += 1 + 5 * groups_of(prbs);
      end
    wait_weights_sent();
    if (cycle - start > words + 64)
      fail($sformatf("%0d weight words took %0d cycles with one layer disabled", words, cycle - start));

    // the others go on at full rate
    wait_cycles(64);
    expect_bs_ready = 1'b1;
    queue_symbol(prbs, 0, 8'hA3, 14);
    queue_symbol(prbs, 1, 8'hA4, 14);
    wait_beats(prbs * BEATS_PER_PRB + 700);
    expect_bs_ready = 1'b0;
    reg_write(ADDR_LAYER_EN, 32'hFF);
    wait_beams_sent();

    // matches again from its next symbol, under back-pressure
    egress_ready_percent = 50;
    queue_symbol(prbs, 1, 8'hA5, 14);
    queue_symbol(prbs, 0, 8'hA6, 14);
    wait_beams_sent();
    if (symbols_taken[layer] != 4)
      fail($sformatf("bench: layer %0d took %0d symbols, expected 4", layer, symbols_taken[layer]));

    // Disable written across a bs_sos for every layer, with a header for the
    // symbol's slot right behind it. A layer that took the symbol shows slot 0
    // busy while the symbol runs, and the header must wait until it drains.
    egress_ready_percent = 100;
    prbs = 8;
    change_prbs(prbs, 8'hFF, random_profiles());
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    taken_count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      int taken_before [LAYERS];
      logic [31:0] status;
      if (offset > 0)
        reg_write(ADDR_LAYER_EN, 32'hFF);
      queue_groups(offset % LAYERS, 0, 1, 1, -1, 300, 3000, 15);
      while (weight_queue.size() > 0)
        armed_packet.push_back(weight_queue.pop_front());
      foreach (taken_before[l]) begin
        taken_before[l] = symbols_taken[l];
        take_unknown[l] = 1'b1;
      end
      fork
        begin
          reg_write(ADDR_LAYER_EN, 32'h0);
          foreach (take_unknown[l])
            take_unknown[l] = 1'b0;
        end
        begin
          wait (psel === 1'b1);
          repeat (offset) @(posedge clk);
          queue_symbol(prbs, 0, offset, 14);
        end
      join
      wait_sos_taken();
      reg_read(ADDR_STATUS, status);
      wait_quiet();
      foreach (taken_before[l]) begin
        bit took = symbols_taken[l] > taken_before[l];
        if (status[8 + l] !== took)
          fail($sformatf("STATUS %h while the symbol ran: layer %0d %s the symbol but slot 0 busy is %b",
                         status, l, took ? "took" : "dropped", status[8 + l]));
        if (took && l == 0)
          taken_count++;
      end
      wait_drained(8'hFF, 20000, taken);
    end
    $display("disable across a bs_sos: taken in %0d of 64 offsets", taken_count);
    if (taken_count == 0 || taken_count == 64)
      fail("the disable sweep did not reach both outcomes");

    // bs_sos held in the top
    // Layer 0 alone takes a long symbol with the egress held, so the port stalls
    // with the last beats it took still in the top. Pass 0 finds that point, and
    // each later pass puts an early bs_sos on one of the last three beats before
    // it. Layers 1 to 7 take that bs_sos and are disabled while it waits, so
    // they have a symbol open and STATUS must show them busy and not drained.
    prbs = 64;
    change_prbs(prbs, 8'h00, random_profiles());
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    begin
      int symbol_beats = prbs * BEATS_PER_PRB;
      int stall_point = 0;
      for (int pass = 0; pass < 4; pass++) begin
        logic [31:0] status;
        longint first_beat;
        longint stalled_after;
        int position;
        position = stall_point - pass;
        reg_write(ADDR_LAYER_EN, 32'h01);
        egress_hold = 1'b1;
        first_beat = beats_accepted;
        queue_symbol(prbs, 0, 8'hC0 + pass, 14);
        if (pass > 0) begin
          beam_queue[position].sos = 1'b1;
          beam_queue[position].slot = 1'b0;
          beam_queue[position].tag = 8'hD0 + 8'(pass);
          queue_beats(position + 1, 14);
        end
        wait_beats(64);
        reg_write(ADDR_LAYER_EN, 32'hFF);
        wait_port_stalled(200);
        stalled_after = beats_accepted - first_beat;
        if (pass == 0) begin
          stall_point = int'(stalled_after);
          $display("held egress: the port stalled after %0d beats of a %0d-beat symbol", stall_point, symbol_beats);
          if (stall_point < 512 || stall_point >= symbol_beats) begin
            fail($sformatf("bench: the port stalled after %0d beats, outside the symbol's middle", stall_point));
            break;
          end
        end else if (stalled_after != stall_point) begin
          $display("held egress, pass %0d: the port stalled after %0d beats", pass, stalled_after);
        end
        reg_write(ADDR_LAYER_EN, 32'h01);
        wait_cycles(32);
        reg_read(ADDR_STATUS, status);
        if (pass > 0 && stalled_after > position)
          for (int l = 1; l < LAYERS; l++)
            if (status[l] !== 1'b0 || status[8 + l] !== 1'b1)
              fail($sformatf("STATUS %h with a taken bs_sos still waiting in the port: layer %0d drained %b, slot 0 busy %b",
                             status, l, status[l], status[8 + l]));
        egress_hold = 1'b0;
        wait_quiet();
      end
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Resets (R4, R7)
  //--------------------------------------------------------------------------

  // expected WL_ERR after a reset ends, as far as the bench can know it
  task automatic strays(int count);
    weight_word_t word;
    for (int i = 0; i < count; i++) begin
      word.data = {$urandom, $urandom};
      word.first = 1'b0;
      word.last = 1'($urandom);
      word.packet = -1;
      weight_queue.push_back(word);
    end
    wait_weights_sent();
  endtask

  // clk cycles of one APB access from its setup phase to pready
  task automatic measure_access(output longint length, output int pclk_cycles);
    reg_check(ADDR_N_PRB);
    length = apb_end_cycle - apb_start_cycle;
    pclk_cycles = apb_wait_cycles + 2;
  endtask

  // core reset in mid-traffic, with a packet streaming, and what follows it
  task automatic core_reset_in_traffic(int prbs, int tag);
    logic [31:0] value;
    queue_symbol(prbs, 0, tag, 14);
    queue_symbol(prbs, 1, tag + 1, 14);
    wait_beats(prbs * BEATS_PER_PRB + 300);
    queue_groups(2, 0, 0, groups_of(prbs), -1, 300, 3000, 15);
    wait_cycles(6);

    @(posedge clk);
    #(clk_half / 2);
    assert_core_reset();
    beam_queue.delete();
    queue_beats(60, 14);
    repeat (core_reset_cycles()) @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;

    // an access in the first pclk cycle after the reset ends
    fork
      check_ready_after_reset();
      apb_access(1'b1, ADDR_LAYER_EN, 32'h0000_00FF, 1'b1);
    join
    if (!apb_error)
      apply_write(ADDR_LAYER_EN, 32'hFF);
    apb_settle();
    reg_check(ADDR_LAYER_EN);
    queue_groups(2, 0, 0, groups_of(prbs), -1, 300, 3000, 15);
    wait_weights_sent();
    wait_beams_sent();

    // every register back at its reset value
    reg_check(ADDR_PROFILE);
    reg_check(ADDR_N_PRB);
    reg_check(thresh_addr(0, 0));
    reg_check(thresh_addr(STEPS - 1, 6));
    check_counters();
    wait_quiet();
    check_status_quiet();
    change_prbs(prbs, 8'hFF, random_profiles());
  endtask

  task automatic test_reset();
    int prbs = 12;
    longint access_length;
    int access_cycles;
    logic [31:0] value;
    int outcomes [2];
    start_up();
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());
    egress_ready_percent = 70;

    // rst_n alone in mid-traffic, then tags carried on after it
    core_reset_in_traffic(prbs, 8'h01);
    queue_symbol(prbs, 0, 8'hC5, 14);
    queue_symbol(prbs, 1, 8'hC6, 14);
    wait_beams_sent();
    egress_ready_percent = 100;
    core_reset_in_traffic(prbs, 8'h03);
    queue_symbol(prbs, 1, 8'hD7, 14);
    wait_beams_sent();

    // presetn alone, swept over each pclk cycle of a write and a read, with traffic running
    measure_access(access_length, access_cycles);
    $display("an APB access takes %0d clk cycles, %0d pclk cycles", access_length, access_cycles);
    egress_ready_percent = 60;
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase <= access_cycles; phase++) begin
        int count_before;
        bit cleared;
        bit cut;
        queue_symbol(prbs, phase % 2, 8'h90 + phase, 14);
        strays(3);
        count_before = wl_err_count;
        fork
          apb_access(kind == 0, ADDR_WL_ERR, 32'($urandom));
          begin
            wait (psel === 1'b1);
            repeat (phase) @(posedge pclk);
            #(1ns);
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #(1ns);
            presetn = 1'b1;
          end
        join
        if (!apb_aborted && !apb_error && kind == 0)
          apply_write(ADDR_WL_ERR, 0);
        if (!apb_aborted && apb_error)
          fail("access count_before an APB reset ended with pslverr");

        // the first access after it, then a check that nothing is done twice
        cleared = (kind == 0 && !apb_aborted);
        cut = (kind == 0 && apb_aborted);
        apb_access(1'b0, ADDR_WL_ERR, '0, 1'b1);
        if (apb_aborted || apb_error)
          fail($sformatf("first read after an APB reset failed (pslverr %b)", apb_error));
        else if (apb_rdata == 0 && (cleared || cut))
          wl_err_count = 0;
        else if (apb_rdata != count_before || cleared)
          fail($sformatf("WL_ERR reads %0d after an APB reset, expected %0d%s", apb_rdata,
                         cleared ? 0 : count_before, cut ? " or 0" : ""));
        strays(2);
        reg_check(ADDR_WL_ERR);
        wait_beams_sent();
      end
    end

    // rst_n swept over each cycle of an APB read and write
    wait_quiet();
    egress_ready_percent = 100;
    outcomes = '{0, 0};
    for (int offset = 0; offset < access_length + 12; offset += 3) begin
      for (int kind = 0; kind < 2; kind++) begin
        int value_before = 100 + offset;
        bit access_done = 1'b0;
        reg_write(ADDR_N_PRB, value_before);
        fork
          begin
            apb_access(kind == 1, ADDR_N_PRB, 32'd200);
            access_done = 1'b1;
          end
          begin
            wait (psel === 1'b1);
            repeat (offset) @(posedge clk);
            #(clk_half / 2);
            assert_core_reset();
            repeat (core_reset_cycles()) @(posedge clk);
            #(clk_half / 2);
            rst_n = 1'b1;
          end
        join
        if (apb_aborted)
          fail("bench: APB access aborted without an APB reset");
        if (kind == 0 && !apb_error && apb_rdata !== 32'(value_before))
          fail($sformatf("read across a core reset at offset %0d gave %0d without pslverr, expected %0d",
                         offset, apb_rdata, value_before));
        outcomes[apb_error]++;

        // first access after the reset: pslverr with no effect, or the reset value
        apb_access(1'b0, ADDR_N_PRB, '0, 1'b1);
        if (!apb_error && apb_rdata !== 32'd273)
          fail($sformatf("N_PRB reads %0d just after a core reset at offset %0d", apb_rdata, offset));
        apb_settle();
        reg_check(ADDR_N_PRB);
      end
    end
    $display("accesses across a core reset: %0d answered, %0d with pslverr", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the core-reset sweep did not reach both outcomes");

    // accesses well inside a core reset end at once with pslverr
    reg_write(ADDR_N_PRB, prbs);
    @(posedge clk);
    #(clk_half / 2);
    assert_core_reset();
    repeat (4) @(posedge pclk);
    apb_access(1'b0, ADDR_N_PRB, '0);
    if (!apb_error || apb_wait_cycles > 1)
      fail($sformatf("read in core reset: pslverr %b after %0d wait cycles", apb_error, apb_wait_cycles));
    apb_access(1'b1, ADDR_LAYER_EN, 32'hFF);
    if (!apb_error || apb_wait_cycles > 1)
      fail($sformatf("write in core reset: pslverr %b after %0d wait cycles", apb_error, apb_wait_cycles));
    @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;
    check_ready_after_reset();
    apb_settle();
    reg_check(ADDR_LAYER_EN);
    reg_check(ADDR_N_PRB);

    // both resets together, in mid-traffic and mid-access
    change_prbs(prbs, 8'hFF, random_profiles());
    egress_ready_percent = 70;
    queue_symbol(prbs, 0, 8'hE1, 14);
    wait_beats(600);
    fork
      apb_access(1'b1, ADDR_PROFILE, 32'h5555);
      begin
        wait (psel === 1'b1);
        repeat (2) @(posedge pclk);
        #(1ns);
        presetn = 1'b0;
        assert_core_reset();
        beam_queue.delete();
        queue_beats(40, 14);
        queue_groups(1, 1, 0, groups_of(prbs), -1, 300, 3000, 15);
        fork
          #(40ns - 1ps) presetn = 1'b1;
          #(core_reset_cycles() * clk_period_ns * 1ns - 1ps) rst_n = 1'b1;
        join
      end
    join
    fork
      check_ready_after_reset();
      apb_access(1'b0, ADDR_PROFILE, '0, 1'b1);
    join
    if (!apb_error && apb_rdata !== 32'h0)
      fail($sformatf("PROFILE reads %h after both resets", apb_rdata));
    apb_settle();
    reg_check(ADDR_PROFILE);
    reg_check(ADDR_LAYER_EN);
    wait_quiet();
    check_counters();
    check_status_quiet();

    // still working after all that
    change_prbs(prbs, 8'hFF, random_profiles());
    queue_symbol(prbs, 0, 8'hF1, 14);
    queue_symbol(prbs, 1, 8'hF2, 14);
    wait_beams_sent();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Registers and their error paths
  //--------------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0] unmapped [] = '{12'h01C, 12'h020, 12'h024, 12'h03C, 12'h060, 12'h064, 12'h080,
                                 12'h100, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
    logic [11:0] misaligned [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00D,
                                   12'h041, 12'h402, 12'h403, 12'h015};
    logic [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_STEPS};
    int prbs_values [] = '{1, 273, 100, 0, 274, 300, 511, 37};
    int outcomes [2];
    longint access_length;
    int access_cycles;
    logic [31:0] value;
    start_up();

    // reset values
    reg_check(ADDR_LAYER_EN);
    reg_check(ADDR_PROFILE);
    reg_check(ADDR_N_PRB);
    check_counters();
    for (int s = 0; s < STEPS; s++)
      for (int k = 0; k < 7; k++)
        reg_check(thresh_addr(s, k));

    // read and write
    foreach (prbs_values[i]) begin
      reg_write(ADDR_N_PRB, prbs_values[i]);
      reg_check(ADDR_N_PRB);
    end
    reg_write(ADDR_LAYER_EN, 32'hFFFF_FFFF);
    reg_check(ADDR_LAYER_EN);
    reg_write(ADDR_LAYER_EN, 32'h1234_565A);
    reg_check(ADDR_LAYER_EN);
    reg_write(ADDR_PROFILE, 32'hFFFF_FFFF);
    reg_check(ADDR_PROFILE);
    reg_write(ADDR_PROFILE, 32'h8765_B4C3);
    reg_check(ADDR_PROFILE);
    for (int i = 0; i < 24; i++) begin
      int s = $urandom_range(STEPS - 1);
      int k = $urandom_range(6);
      reg_write(thresh_addr(s, k), $urandom);
      reg_check(thresh_addr(s, k));
    end
    reg_write(thresh_addr(STEPS - 1, 6), 32'h0);
    reg_write(thresh_addr(0, 0), 32'h1FF);
    reg_check(thresh_addr(STEPS - 1, 6));
    reg_check(thresh_addr(0, 0));

    // refused accesses leave every register as it was
    for (int s = STEPS; s < 32; s++) begin
      reg_write(thresh_addr(s, s % 7), 32'h0AA);
      reg_check(thresh_addr(s, s % 7));
    end
    for (int s = 0; s < STEPS; s += 5) begin
      reg_write(thresh_addr(s, 7), 32'h0AA);
      reg_check(thresh_addr(s, 7));
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h0);
      reg_write(read_only[i], 32'hFFFF_FFFF);
    end
    reg_check(ADDR_ID);
    reg_check(ADDR_STEPS);
    check_status_quiet();
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    foreach (misaligned[i]) begin
      reg_write(misaligned[i], 32'h0000_0077);
      reg_check(misaligned[i]);
    end
    reg_check(ADDR_LAYER_EN);
    reg_check(ADDR_PROFILE);
    reg_check(ADDR_N_PRB);
    reg_check(ADDR_WL_ERR);

    // counters count, saturate and clear
    strays(5);
    reg_check(ADDR_WL_ERR);
    reg_write(ADDR_WL_ERR, 32'h0);
    reg_check(ADDR_WL_ERR);
    reg_write(ADDR_N_PRB, 1);
    reg_write(ADDR_LAYER_EN, 32'h0);
    load_all_layers(0, 0, 1, -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());
    queue_symbol(1, 0, 8'h01, 14);
    queue_beats(5, 14);
    queue_symbol(1, 0, 8'h02, 14);
    queue_beats(7, 14);
    queue_symbol(1, 0, 8'h03, 14);
    wait_beams_sent();
    check_counters();
    reg_write(ADDR_SOS_ERR + 12'h8, 32'hFFFF_FFFF);
    check_counters();
    for (int l = 0; l < LAYERS; l++)
      reg_write(ADDR_SOS_ERR + 12'(4 * l), 32'($urandom));
    check_counters();

    // a clear against a counted event in the same cycle: 1 or 0, never more
    measure_access(access_length, access_cycles);
    outcomes = '{0, 0};
    for (int offset = 0; offset < access_length + 10; offset++) begin
      weight_word_t word;
      reg_write(ADDR_WL_ERR, 32'h0);
      word.data = '1;
      word.first = 1'b0;
      word.last = 1'b0;
      word.packet = -1;
      fork
        apb_access(1'b1, ADDR_WL_ERR, 32'h0);
        begin
          wait (psel === 1'b1);
          repeat (offset) @(posedge clk);
          weight_queue.push_back(word);
        end
      join
      wait_weights_sent();
      if (apb_error)
        fail("WL_ERR clear refused");
      reg_read(ADDR_WL_ERR, value);
      if (value > 1)
        fail($sformatf("WL_ERR reads %0d after a clear and one error", value));
      else
        outcomes[value[0]]++;
      wl_err_count = int'(value);
    end
    $display("clear against one error: %0d read 0, %0d read 1", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the clear sweep did not reach both outcomes");

    // saturation
    strays(65540);
    reg_check(ADDR_WL_ERR);
    reg_write(ADDR_WL_ERR, 32'h1);
    reg_check(ADDR_WL_ERR);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Framing and weight-load errors
  //--------------------------------------------------------------------------

  function automatic void queue_custom_packet(int layer, int slot, int first_group, int count, bit close);
    word_t words [$];
    for (int i = 0; i < count; i++)
      words.push_back({$urandom, $urandom});
    queue_packet(layer, slot, first_group, words);
    if (!close && count > 0)
      weight_queue[weight_queue.size() - 1].last = 1'b0;
  endfunction

  task automatic test_framing();
    int prbs = 6;
    int length = prbs * BEATS_PER_PRB;
    beam_beat_t beat;
    longint taken;
    start_up();
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 3000, 15);
    set_layers(8'h7F, random_profiles());
    beam_gap_percent = 20;
    egress_ready_percent = 60;

    // a whole symbol, then one with an early bs_sos that the layer enabled meanwhile takes as its start
    queue_symbol(prbs, 0, 8'h01, 14);
    for (int i = 0; i < length; i++) begin
      beat.data = random_sample(14);
      beat.sos = (i == 0 || i == 100);
      beat.slot = 1'b0;
      beat.tag = (i == 0) ? 8'h02 : 8'hEE;
      beam_queue.push_back(beat);
      if (i == 99) begin
        wait_beams_sent();
        reg_write(ADDR_LAYER_EN, 32'hFF);
      end
    end

    // beats with no bs_sos after the end of a symbol, then more symbols
    queue_beats(40, 14);
    queue_symbol(prbs, 1, 8'h03, 14);
    queue_symbol(prbs, 0, 8'h04, 14);
    queue_beats(1, 14);
    queue_symbol(prbs, 1, 8'h05, 14);
    wait_beams_sent();
    wait_quiet();
    check_counters();

    // weight-load errors, with every slot free
    reg_write(ADDR_LAYER_EN, 32'h0);
    wait_drained(8'hFF, 20000, taken);
    queue_custom_packet(1, 0, 66, 30, 1'b1);
    queue_custom_packet(1, 1, 68, 10, 1'b1);
    queue_custom_packet(4, 0, 69, 10, 1'b1);
    queue_custom_packet(4, 1, 127, 5, 1'b1);
    queue_custom_packet(0, 0, 0, 5, 1'b1);
    wait_weights_sent();
    strays(3);
    queue_custom_packet(6, 1, 0, 3, 1'b0);
    queue_custom_packet(6, 1, 1, 5, 1'b1);
    queue_custom_packet(3, 1, 0, 0, 1'b1);
    wait_weights_sent();
    check_counters();

    // the tables hold exactly what was taken
    set_layers(8'hFF, random_profiles());
    beam_gap_percent = 0;
    queue_symbol(prbs, 1, 8'h06, 14);
    queue_symbol(prbs, 0, 8'h07, 14);
    wait_beams_sent();
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Thresholds rewritten while drained
  //--------------------------------------------------------------------------

  task automatic test_thresholds();
    int prbs = 10;
    longint taken;
    start_up();
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 4095, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 4095, 15);
    set_layers(8'hFF, rotated_profiles(0));
    egress_ready_percent = 80;
    queue_symbol(prbs, 0, 8'h01, 13);
    queue_symbol(prbs, 1, 8'h02, 16);
    wait_beams_sent();

    for (int pass = 0; pass < 3; pass++) begin
      beam_beat_t coming [$];
      int magnitudes [$];
      wait_quiet();
      reg_write(ADDR_LAYER_EN, 32'h0);
      wait_drained(8'hFF, 20000, taken);

      // The last pass places each row on the LLR magnitudes of the coming symbol,
      // scaled by a factor of its own, so that inner and outer levels are about
      // as likely and the step wanders over every row.
      if (pass == 2) begin
        layer_ref scratch = new(STEPS, eco);
        logic [31:0] samples [$];
        queue_symbol(prbs, 0, 8'h40, 14);
        coming = beam_queue;
        beam_queue.delete();
        foreach (coming[i])
          samples.push_back(coming[i].data);
        for (int i = 0; i < SLOT_WORDS; i++)
          scratch.wtab[i] = weights[0][i];
        scratch.encode_symbol(0, prbs, 0, 0, 2, samples);
        foreach (scratch.out_llrs[i])
          magnitudes.push_back((scratch.out_llrs[i] < 0) ? -scratch.out_llrs[i] : scratch.out_llrs[i]);
        magnitudes.sort();
      end
      for (int s = 0; s < STEPS; s++) begin
        int row [7];
        real scale = 0.7 + 0.6 * real'($urandom_range(1000)) / 1000.0;
        for (int k = 0; k < 7; k++) begin
          if (pass == 0)
            row[k] = $urandom_range(511);
          else if (pass == 1)
            row[k] = $urandom_range(40 + 8 * s);
          else begin
            int rank = int'((0.3 + 0.4 * k / 6.0) * real'(magnitudes.size() - 1));
            int magnitude = magnitudes[rank];
            row[k] = int'(scale * real'(magnitude));
          end
          if (row[k] > 511)
            row[k] = 511;
        end
        if (pass > 0)
          row.sort();
        for (int k = 0; k < 7; k++)
          reg_write(thresh_addr(s, k), {$urandom_range(255, 0), 23'h0, 9'(row[k])});
      end
      for (int s = 0; s < STEPS; s++)
        for (int k = 0; k < 7; k++)
          if (pass == 0 || (s + k) % 5 == 0)
            reg_check(thresh_addr(s, k));
      if (pass == 2) begin
        set_layers(8'hFF, 16'hAAAA);
        foreach (coming[i])
          beam_queue.push_back(coming[i]);
        wait_beams_sent();
        reg_write(ADDR_PROFILE, rotated_profiles(0));
        queue_symbol(prbs, 0, 8'h41, 14);
      end else begin
        set_layers(8'hFF, rotated_profiles(pass + 1));
        queue_symbol(prbs, 0, 8'h10 + pass, 11);
        queue_symbol(prbs, 1, 8'h20 + pass, 14);
        queue_symbol(prbs, 0, 8'h30 + pass, 16);
      end
      wait_beams_sent();
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Random traffic, back-pressure and settings
  //--------------------------------------------------------------------------

  task automatic test_random();
    int ready_choices [4] = '{100, 80, 50, 30};
    int gap_choices [3] = '{0, 10, 40};
    int tag = 0;
    longint taken;
    start_up();
    egress_ready_percent = 100;
    for (int slot = 0; slot < 2; slot++)
      load_all_layers(slot, 0, 10, -1, 0, 4095, 12 + $urandom_range(4));

    for (int phase = 0; phase < 6; phase++) begin
      int prbs = (phase == 0) ? 40 : $urandom_range(40, 1);
      logic [7:0] enables = 8'($urandom_range(255, 1));

      // thresholds and N_PRB only while every layer is drained
      wait_quiet();
      reg_write(ADDR_LAYER_EN, 32'h0);
      wait_drained(8'hFF, 40000, taken);
      if (phase % 2 == 1)
        for (int i = 0; i < 24; i++)
          reg_write(thresh_addr($urandom_range(STEPS - 1), $urandom_range(6)), $urandom);
      reg_write(ADDR_N_PRB, prbs);
      set_layers(enables, random_profiles());
      egress_ready_percent = ready_choices[$urandom_range(3)];
      beam_gap_percent = gap_choices[$urandom_range(2)];
      $display("phase %0d: %0d PRBs, layers %b, egress ready %0d%%, beam gaps %0d%%",
               phase, prbs, enables, egress_ready_percent, beam_gap_percent);

      // Settings written inside a symbol take effect at the next bs_sos, which
      // follows at once unless the writes take longer than the symbol.
      for (int symbol = 0; symbol < 5; symbol++) begin
        int slot = $urandom_range(1);
        queue_symbol(prbs, slot, tag, $urandom_range(16, 3));
        tag = (tag + 1 + $urandom_range(40)) % 256;
        wait_sos_taken();
        if ($urandom_range(1) == 0)
          reg_write(ADDR_PROFILE, $urandom);
        if ($urandom_range(3) == 0)
          reg_write(ADDR_LAYER_EN, $urandom);

        // reload the other slot of layers whose last symbol named this one
        for (int l = 0; l < LAYERS; l++)
          if (last_slot[l] == slot && $urandom_range(1)) begin
            int first = $urandom_range(9);
            queue_groups(l, 1 - slot, first, $urandom_range(10 - first, 1), -1, 0, 4095, 12 + $urandom_range(4));
          end
        wait_weights_sent();
      end
      wait_beams_sent();
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Block sequence numbers
  //--------------------------------------------------------------------------

  // symbols of one PRB, one block each, alternating slots
  task automatic one_block_symbols(int count, ref int tag);
    for (int s = 0; s < count; s++) begin
      queue_symbol(1, s % 2, tag, 14);
      tag = (tag + 1) % 256;
    end
  endtask

  function automatic void report_blocks(string when);
    $display("%s: blocks checked %0d %0d %0d %0d %0d %0d %0d %0d, next sequence numbers %0d %0d %0d %0d %0d %0d %0d %0d",
             when, blocks_checked[0], blocks_checked[1], blocks_checked[2], blocks_checked[3],
             blocks_checked[4], blocks_checked[5], blocks_checked[6], blocks_checked[7],
             models[0].block_sequence, models[1].block_sequence, models[2].block_sequence,
             models[3].block_sequence, models[4].block_sequence, models[5].block_sequence,
             models[6].block_sequence, models[7].block_sequence);
  endfunction

  task automatic test_sequence();
    int tag = 0;
    longint taken;
    logic [7:0] paused = 8'h84;
    start_up();
    reg_write(ADDR_N_PRB, 1);
    load_all_layers(0, 0, 9, -1, 300, 3000, 15);
    load_all_layers(1, 0, 9, -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());
    egress_ready_percent = 60;

    // two wraps on every layer, with one-, two- and three-block symbols
    one_block_symbols(14, tag);
    wait_beams_sent();
    change_prbs(33, 8'hFF, random_profiles());
    for (int s = 0; s < 4; s++) begin
      queue_symbol(33, s % 2, tag, 14);
      tag = (tag + 1) % 256;
    end
    wait_beams_sent();
    change_prbs(17, 8'hFF, random_profiles());
    for (int s = 0; s < 3; s++) begin
      queue_symbol(17, s % 2, tag, 14);
      tag = (tag + 1) % 256;
    end
    wait_beams_sent();
    change_prbs(1, 8'hFF, random_profiles());
    one_block_symbols(3, tag);
    wait_quiet();
    report_blocks("after two wraps");
    for (int l = 0; l < LAYERS; l++)
      if (blocks_checked[l] < 33)
        fail($sformatf("bench: layer %0d sent %0d blocks, fewer than two wraps", l, blocks_checked[l]));

    // layers 2 and 7 off while the others send 19 blocks
    reg_write(ADDR_LAYER_EN, ~paused);
    wait_drained(paused, 40000, taken);
    one_block_symbols(19, tag);
    wait_beams_sent();
    reg_write(ADDR_LAYER_EN, 8'hFF);
    one_block_symbols(5, tag);
    wait_beams_sent();

    // an APB reset alone leaves the count
    queue_symbol(1, 0, tag, 14);
    tag = (tag + 1) % 256;
    one_block_symbols(4, tag);
    wait_beats(BEATS_PER_PRB + 20);
    pulse_apb_reset();
    wait_beams_sent();
    wait_quiet();
    reg_check(ADDR_LAYER_EN);
    report_blocks("before the core reset");

    // core reset with blocks still leaving
    egress_ready_percent = 30;
    one_block_symbols(8, tag);
    wait_beats(5 * BEATS_PER_PRB + 30);
    @(posedge clk);
    #(clk_half / 2);
    assert_core_reset();
    beam_queue.delete();
    repeat (core_reset_cycles()) @(posedge clk);
    #(clk_half / 2);
    rst_n = 1'b1;
    check_ready_after_reset();
    apb_settle();
    reg_check(ADDR_ID);
    reg_check(ADDR_N_PRB);

    // layer 5 enabled six blocks after the others
    reg_write(ADDR_N_PRB, 1);
    set_layers(8'hDF, random_profiles());
    egress_ready_percent = 60;
    one_block_symbols(6, tag);
    wait_beams_sent();
    reg_write(ADDR_LAYER_EN, 8'hFF);
    one_block_symbols(3, tag);
    wait_beams_sent();
    change_prbs(17, 8'hFF, random_profiles());
    queue_symbol(17, 0, tag, 14);
    wait_beams_sent();
    wait_quiet();
    report_blocks("at the end");
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Weight queue and symbol ring under pressure
  //--------------------------------------------------------------------------

  task automatic test_pressure();
    int tag = 0;
    start_up();
    reg_write(ADDR_N_PRB, 1);
    load_all_layers(0, 0, GROUPS, -1, 300, 3000, 15);
    load_all_layers(1, 0, 1, -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());

    // Weights streamed into the SRAM that the symbols read
    // One-PRB symbols in slot 1 read words 345 to 349 every 96 beats, while
    // each layer in turn takes back-to-back packets for slot 0 groups 52 to
    // 68 (words 260 to 344) in the same SRAM. Every read holds the queue
    // head, so the queue fills and wl_ready falls while its credits are out.
    // A 273-PRB symbol then reads every word written.
    for (int l = 0; l < LAYERS; l++) begin
      for (int p = 0; p < 9; p++)
        queue_groups(l, 0, 52, 17, -1, 300, 3000, 15);
      for (int n = 0; n < 10; n++) begin
        queue_symbol(1, 1, tag, 14);
        tag = (tag + 1) % 256;
      end
      wait_beams_sent();
      wait_weights_sent();
    end
    change_prbs(273, 8'hFF, random_profiles());
    queue_symbol(273, 0, tag, 14);
    tag = (tag + 1) % 256;
    wait_beams_sent();

    // Symbol ring full with the input FIFO empty
    // With the egress held, the ring of the one layer that codes profile 2
    // fills first, since its back end holds the fewest elements. From beat
    // 3008 on the beats come in bursts of two elements with 40 idle cycles
    // after each, so the ring runs out of room while the input FIFO is
    // empty, and the next burst waits in the FIFO until the egress is let
    // go. Every layer takes its turn at profile 2.
    change_prbs(48, 8'hFF, 16'h0000);
    for (int l = 0; l < LAYERS; l++)
      queue_groups(l, 0, 0, 12, 3, 300, 3000, 15);
    wait_weights_sent();
    beam_burst = 16;
    beam_pause = 40;
    for (int l = 0; l < LAYERS; l++) begin
      reg_write(ADDR_PROFILE, 32'h2 << (2 * l));
      egress_hold = 1'b1;
      burst_sent = 0;
      burst_after = beats_accepted + 3008;
      queue_symbol(48, 0, tag, 14);
      tag = (tag + 1) % 256;
      wait_beats(3008);
      wait_port_stalled(200);
      $display("layer %0d: port stalled at beat %0d of the symbol", l, beats_accepted - burst_after + 3008);
      egress_hold = 1'b0;
      burst_after = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_beams_sent();
      wait_quiet();
    end
    beam_burst = 0;
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Busy flags cleared by an idle layer
  //--------------------------------------------------------------------------

  // A load of two full slots takes about 700 cycles, and a held header is let
  // go a few cycles after its layer's last egress beat.
  localparam int LOAD_LIMIT_CYCLES = 2000;
  localparam int IDLE_RELEASE_CYCLES = 32;

  function automatic int words_taken(int packet);
    return packet_words_accepted.exists(packet) ? packet_words_accepted[packet] : 0;
  endfunction

  // wait until a packet has had count words taken; waited is -1 on a timeout
  task automatic wait_packet_words(int packet, int count, int limit, output longint waited);
    longint start = cycle;
    waited = -1;
    while (cycle - start <= limit) begin
      if (words_taken(packet) >= count) begin
        waited = cycle - start;
        break;
      end
      @(posedge clk);
    end
  endtask

  // A held header goes once its layer is idle: the first data word is taken
  // after the layer's last egress beat and soon after it.
  function automatic void check_release(string what, int layer, int packet);
    longint last_beat = block_end_cycle[layer][block_end_cycle[layer].size() - 1];
    longint released = packet_data_cycle[packet];
    if (released <= last_beat)
      fail($sformatf("%s: a data word was taken in cycle %0d, not after layer %0d's last egress beat in cycle %0d",
                     what, released, layer, last_beat));
    else if (released - last_beat > IDLE_RELEASE_CYCLES)
      fail($sformatf("%s: the first data word was taken %0d cycles after layer %0d's last egress beat",
                     what, released - last_beat, layer));
    else
      $display("%s: first data word %0d cycles after layer %0d's last egress beat", what, released - last_beat, layer);
  endfunction

  // N_PRB changes only while every layer is drained.
  task automatic setup_both_slots(int prbs);
    longint taken;
    wait_quiet();
    set_layers(8'h00, random_profiles());
    wait_drained(8'hFF, 40000, taken);
    reg_write(ADDR_N_PRB, prbs);
    load_all_layers(0, 0, groups_of(prbs), -1, 300, 3000, 15);
    load_all_layers(1, 0, groups_of(prbs), -1, 300, 3000, 15);
    set_layers(8'hFF, random_profiles());
    egress_ready_percent = 100;
  endtask

  task automatic stale_slot();
    int prbs = 4;
    int refresh;
    longint start;
    longint waited;
    logic [31:0] status;
    setup_both_slots(prbs);

    // one slot-0 symbol through egress, and no beat after it
    queue_symbol(prbs, 0, 8'h31, 14);
    wait_quiet();

    // refresh of layer 0 slot 0, and the next symbol's slot-1 load behind it
    start = cycle;
    refresh = packet_count;
    queue_groups(0, 0, 0, GROUPS, -1, 300, 3000, 15);
    queue_groups(1, 1, 0, GROUPS, -1, 300, 3000, 15);
    wait_packet_words(refresh, 2, 16, waited);
    if (waited < 0)
      fail("the slot-0 refresh was held with no symbol left to read slot 0");
    wait_weights_sent(LOAD_LIMIT_CYCLES);
    $display("refresh of layer 0 slot 0 and load of layer 1 slot 1: %0d cycles", cycle - start);
    check_status_quiet();

    queue_symbol(prbs, 1, 8'h32, 14);
    queue_symbol(prbs, 0, 8'h33, 14);
    wait_quiet();

    // The same refresh offered right behind a slot-0 bs_sos waits for that
    // symbol to leave, and for nothing else.
    refresh = packet_count;
    queue_groups(0, 0, 0, GROUPS, -1, 300, 3000, 15);
    while (weight_queue.size() > 0)
      armed_packet.push_back(weight_queue.pop_front());
    queue_symbol(prbs, 0, 8'h34, 14);
    wait_beats(300);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0000_FF00)
      fail($sformatf("STATUS %h while a slot-0 symbol runs, expected 0000ff00", status));
    if (words_taken(refresh) != 1)
      fail($sformatf("%0d words of the slot-0 refresh taken while slot 0 is busy", words_taken(refresh)));
    wait_packet_words(refresh, 2, LOAD_LIMIT_CYCLES, waited);
    if (waited < 0)
      fail("the slot-0 refresh was still held after the symbol had left");
    wait_quiet();
    check_release("slot-0 refresh", 0, refresh);
    check_status_quiet();

    queue_symbol(prbs, 1, 8'h35, 14);
    queue_symbol(prbs, 0, 8'h36, 14);
    wait_quiet();
    check_status_quiet();
  endtask

  task automatic early_slot();
    int prbs = 4;
    int first;
    longint waited;
    logic [31:0] status;
    setup_both_slots(prbs);

    // slot-0 symbol with an early bs_sos naming slot 1 on beat 150
    queue_symbol(prbs, 0, 8'h41, 14);
    beam_queue[150].sos = 1'b1;
    beam_queue[150].slot = 1'b1;
    beam_queue[150].tag = 8'hE1;
    wait_beats(200);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h00FF_FF00)
      fail($sformatf("STATUS %h after an early slot-1 bs_sos, expected 00ffff00", status));

    // slot-1 loads held while the symbol runs, then let go once it has left
    first = packet_count;
    for (int l = 0; l < LAYERS; l++)
      queue_groups(l, 1, 0, groups_of(prbs), -1, 300, 3000, 15);
    wait_beams_sent();
    if (words_taken(first) != 1)
      fail($sformatf("%0d words of a slot-1 load taken while slot 1 is busy", words_taken(first)));
    wait_packet_words(first, 2, LOAD_LIMIT_CYCLES, waited);
    if (waited < 0)
      fail("the slot-1 load was still held after the symbol had left");
    wait_weights_sent(LOAD_LIMIT_CYCLES);
    wait_quiet();
    check_release("slot-1 load", 0, first);
    check_status_quiet();

    // the next symbol on slot 1, with the new weights
    queue_symbol(prbs, 1, 8'h42, 14);
    queue_symbol(prbs, 0, 8'h43, 14);
    wait_quiet();
    check_status_quiet();
  endtask

  task automatic empty_packet();
    int prbs = 4;
    int refresh;
    int held;
    longint waited;
    logic [31:0] status;
    word_t none [$];
    setup_both_slots(prbs);

    // slot-1 symbols back to back keep slot 1 busy in every layer
    for (int s = 0; s < 8; s++)
      queue_symbol(prbs, 1, 8'h60 + s, 14);
    wait_beats(100);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h00FF_0000)
      fail($sformatf("STATUS %h with slot-1 symbols running, expected 00ff0000", status));

    // one-word packet for the busy slot, then a slot-0 load that must start at once
    queue_packet(7, 1, 43, none);
    refresh = packet_count;
    queue_groups(0, 0, 0, GROUPS, -1, 300, 3000, 15);
    wait_packet_words(refresh, 1, 16, waited);
    if (waited < 0)
      fail("the slot-0 load behind a one-word packet for busy slot 1 did not start within 16 cycles");
    else
      $display("slot-0 load behind a one-word packet: header taken %0d cycles after it was queued", waited);
    wait_weights_sent(LOAD_LIMIT_CYCLES);
    if (beam_queue.size() == 0)
      fail("bench: the slot-1 symbols ended before the slot-0 load");

    // a first group above 68 for the busy slot drops the packet at once
    queue_custom_packet(3, 1, 100, 6, 1'b1);
    refresh = packet_count;
    queue_groups(2, 0, 0, groups_of(prbs), -1, 300, 3000, 15);
    wait_packet_words(refresh, 1, 32, waited);
    if (waited < 0)
      fail("the slot-0 load behind a dropped packet for busy slot 1 did not start within 32 cycles");
    else
      $display("slot-0 load behind a dropped packet: header taken %0d cycles after it was queued", waited);
    wait_weights_sent(200);

    // a packet with words for the busy slot still waits for the symbols
    held = packet_count;
    queue_groups(5, 1, 0, groups_of(prbs), -1, 300, 3000, 15);
    wait_cycles(200);
    if (beam_queue.size() == 0)
      fail("bench: the slot-1 symbols ended before the held packet was checked");
    if (words_taken(held) != 1)
      fail($sformatf("%0d words of a slot-1 load taken while slot-1 symbols run", words_taken(held)));
    wait_beams_sent();
    wait_packet_words(held, 2, LOAD_LIMIT_CYCLES, waited);
    if (waited < 0)
      fail("the slot-1 load was still held after the symbols had left");
    wait_quiet();
    check_release("slot-1 load", 5, held);
    check_status_quiet();

    // the new weights in use
    queue_symbol(prbs, 0, 8'h70, 14);
    queue_symbol(prbs, 1, 8'h71, 14);
    wait_quiet();
    check_status_quiet();
  endtask

  bit setup_done = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($test$plusargs("eco"))
      eco = 1'b1;
    if ($test$plusargs("metal"))
      metal = 1'b1;
    void'($urandom(seed));
    build_models();
    $display("test %s, seed %0d, clk %0.3f ns, %s revision", test_name, seed, clk_period_ns,
             metal ? "metal" : eco ? "profile-3" : "base");
    if (!(test_name inside {"workload", "mixed", "shared_sram", "reload", "disable", "reset", "registers", "framing",
                            "thresholds", "random", "sequence", "pressure"})) begin
      fail($sformatf("no test named %s", test_name));
      $finish;
    end
    setup_done = 1'b1;
  end

  // Each test runs in a process of its own, which keeps the simulator's code for
  // any one process small enough to compile quickly.
  initial begin
    wait (setup_done);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (setup_done);
    if (test_name == "mixed")
      test_mixed();
  end

  initial begin
    wait (setup_done);
    if (test_name == "shared_sram")
      test_shared_sram();
  end

  initial begin
    wait (setup_done);
    if (test_name == "reload")
      test_reload();
  end

  initial begin
    wait (setup_done);
    if (test_name == "disable")
      test_disable();
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset")
      test_reset();
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers")
      test_registers();
  end

  initial begin
    wait (setup_done);
    if (test_name == "framing")
      test_framing();
  end

  initial begin
    wait (setup_done);
    if (test_name == "thresholds")
      test_thresholds();
  end

  initial begin
    wait (setup_done);
    if (test_name == "random")
      test_random();
  end

  initial begin
    wait (setup_done);
    if (test_name == "sequence")
      test_sequence();
  end

  initial begin
    wait (setup_done);
    if (test_name == "pressure")
      test_pressure();
  end

  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $finish;
  end

endmodule
