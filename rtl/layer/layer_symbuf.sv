// Symbol buffer: a 256-word ring on one single-port SRAM
// A group is stored as one side word (gain and modulation) followed by its
// elements two to a word. A block is read only after its last word is written
// and its starting step has come back, so its descriptor is complete before
// layer_back sees its first element. Writes win the SRAM port, and the reader
// keeps up to three words ahead of layer_back, so a group or block boundary
// costs layer_back no cycle.
module layer_symbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // combined elements
  input  logic        element_valid,
  input  logic [15:0] element_i,
  input  logic [15:0] element_q,
  input  logic [11:0] element_gain,
  input  logic [1:0]  element_mod,
  input  logic        element_symbol_first,
  input  logic        element_group_first,
  input  logic        element_block_first,
  input  logic        element_block_last,
  // settings of the latest taken symbol
  input  logic [7:0]  symbol_tag,
  input  logic [1:0]  symbol_profile,
  input  logic [8:0]  symbol_prbs,
  // starting step of the latest block
  input  logic        start_valid,
  input  logic [4:0]  start_step,
  // room for the combiner
  input  logic        block_taken,
  output logic        ring_room,
  output logic        block_room,
  // elements to layer_back
  output logic        re_valid,
  input  logic        re_ready,
  output logic [15:0] re_i,
  output logic [15:0] re_q,
  output logic [11:0] re_gain,
  output logic [1:0]  re_mod,
  output logic        re_first,
  output logic        re_last,
  output logic [7:0]  blk_tag,
  output logic [4:0]  blk_index,
  output logic [1:0]  blk_profile,
  output logic [7:0]  blk_mods,
  output logic [4:0]  blk_prbs,
  output logic [4:0]  blk_start,
  output logic [10:0] blk_llrs,
  output logic        busy
);

  localparam int RING_WORDS = 256;
  localparam int RING_MARGIN = 8;
  localparam int DESCRIPTORS = 4;
  localparam int READ_AHEAD = 3;
  localparam int WORDS_PER_PRB = demap_pkg::RE_PER_PRB / 2;

  typedef struct packed {
    logic [7:0]  tag;
    logic [4:0]  index;
    logic [1:0]  profile;
    logic [7:0]  mods;
    logic [4:0]  prbs;
    logic [4:0]  start;
    logic [10:0] llrs;
  } descriptor_t;

  // Writer
  logic        pair_open;
  logic [31:0] pair_low;
  logic [7:0]  write_pointer;
  logic        word_write;
  logic [7:0]  word_address;
  logic [63:0] word_data;
  logic        writes_word;
  logic [31:0] element;

  assign element = {element_q, element_i};
  assign writes_word = element_group_first || pair_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      write_pointer <= 8'd0;
      word_write <= 1'b0;
    end else begin
      word_write <= element_valid && writes_word;
      if (element_valid) begin
        pair_open <= element_group_first || !pair_open;
        if (writes_word)
          write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  logic writer_clk;

  clock_gate u_writer_gate (
    .clk     (clk),
    .en      (element_valid),
    .test_en (test_mode),
    .gclk    (writer_clk)
  );

  always_ff @(posedge writer_clk) begin
    if (element_valid) begin
      pair_low <= element;
      word_address <= write_pointer;
      if (element_group_first)
        word_data <= {46'd0, element_mod, 4'd0, element_gain};
      else
        word_data <= {element, pair_low};
    end
  end

  // Ring occupancy
  logic       read_issue;
  logic [8:0] ring_count;
  logic [8:0] ring_next;

  assign ring_next = ring_count + 9'(word_write) - 9'(read_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= 9'd0;
      ring_room <= 1'b1;
    end else begin
      ring_count <= ring_next;
      ring_room <= ring_next <= 9'(RING_WORDS - RING_MARGIN);
    end
  end

  // Block descriptor
  logic [7:0]  symbol_tag_held;
  logic [1:0]  symbol_profile_held;
  logic [8:0]  symbol_prbs_held;
  logic [4:0]  block_index;
  logic [1:0]  block_group;
  logic [7:0]  block_mods;
  logic [10:0] block_llrs;
  logic [7:0]  tag_now;
  logic [1:0]  profile_now;
  logic [8:0]  prbs_now;
  logic [4:0]  index_now;
  logic [1:0]  group_now;
  logic [7:0]  mods_now;
  logic [10:0] llrs_now;
  logic [8:0]  prbs_rest;
  logic [7:0]  pending_tag;
  logic [4:0]  pending_index;
  logic [1:0]  pending_profile;
  logic [7:0]  pending_mods;
  logic [4:0]  pending_prbs;
  logic [10:0] pending_llrs;

  assign tag_now = element_symbol_first ? symbol_tag : symbol_tag_held;
  assign profile_now = element_symbol_first ? symbol_profile : symbol_profile_held;
  assign prbs_now = element_symbol_first ? symbol_prbs : symbol_prbs_held;
  assign index_now = element_symbol_first ? 5'd0 : element_block_first ? block_index + 5'd1 : block_index;
  assign group_now = element_block_first ? 2'd0 : element_group_first ? block_group + 2'd1 : block_group;
  assign mods_now = (element_block_first ? 8'd0 : block_mods)
                  | (element_group_first ? 8'(element_mod) << {group_now, 1'b0} : 8'd0);
  assign llrs_now = (element_block_first ? 11'd0 : block_llrs) + 11'({element_mod, 1'b0}) + 11'd2;
  assign prbs_rest = prbs_now - {index_now, 4'd0};

  // The symbol settings are copied at the symbol's first element. The next
  // taken bs_sos is at least 96 beats behind it, and the FIFO and pipeline
  // hold fewer, so the framing has not overwritten them yet.
  always_ff @(posedge clk) begin
    if (element_valid) begin
      symbol_tag_held <= tag_now;
      symbol_profile_held <= profile_now;
      symbol_prbs_held <= prbs_now;
      block_index <= index_now;
      block_group <= group_now;
      block_mods <= mods_now;
      block_llrs <= llrs_now;
    end
    if (element_valid && element_block_last) begin
      pending_tag <= tag_now;
      pending_index <= index_now;
      pending_profile <= profile_now;
      pending_mods <= mods_now;
      pending_prbs <= (prbs_rest > 9'd16) ? 5'd16 : prbs_rest[4:0];
      pending_llrs <= llrs_now;
    end
  end

  // Descriptor queue
  // A block holds a descriptor from its first beat at the combiner until its
  // first element reaches layer_back, so the queue cannot overflow. The
  // release waits one cycle to keep layer_back's ready off the counter's
  // adder, which is the partition's longest path otherwise.
  descriptor_t descriptor [DESCRIPTORS];
  descriptor_t out_descriptor;
  logic [1:0]  descriptor_write;
  logic [1:0]  descriptor_fetch;
  logic [1:0]  descriptor_out;
  logic [2:0]  descriptors_ready;
  logic [2:0]  blocks_open;
  logic        engine_start;
  logic        transfer;
  logic        block_sent;
  logic        block_gone;

  for (genvar index = 0; index < DESCRIPTORS; index++) begin : g_descriptor
    logic        descriptor_load;
    logic        descriptor_clk;
    descriptor_t value;

    assign descriptor_load = start_valid && descriptor_write == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (descriptor_load),
      .test_en (test_mode),
      .gclk    (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (descriptor_load)
        value <= '{tag: pending_tag, index: pending_index, profile: pending_profile,
                   mods: pending_mods, prbs: pending_prbs, start: start_step,
                   llrs: pending_llrs};
    end

    assign descriptor[index] = value;
  end

  assign block_sent = transfer && re_first;
  assign block_room = blocks_open != 3'(DESCRIPTORS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 2'd0;
      descriptor_fetch <= 2'd0;
      descriptor_out <= 2'd0;
      descriptors_ready <= 3'd0;
      block_gone <= 1'b0;
      blocks_open <= 3'd0;
    end else begin
      descriptor_write <= descriptor_write + 2'(start_valid);
      descriptor_fetch <= descriptor_fetch + 2'(engine_start);
      descriptor_out <= descriptor_out + 2'(block_sent);
      descriptors_ready <= descriptors_ready + 3'(start_valid) - 3'(engine_start);
      block_gone <= block_sent;
      blocks_open <= blocks_open + 3'(block_taken) - 3'(block_gone);
    end
  end

  assign out_descriptor = descriptor[descriptor_out];
  assign blk_tag = out_descriptor.tag;
  assign blk_index = out_descriptor.index;
  assign blk_profile = out_descriptor.profile;
  assign blk_mods = out_descriptor.mods;
  assign blk_prbs = out_descriptor.prbs;
  assign blk_start = out_descriptor.start;
  assign blk_llrs = out_descriptor.llrs;

  // Read engine
  logic       engine_busy;
  logic       side_next;
  logic       first_next;
  logic [4:0] prbs_left;
  logic [4:0] group_words;
  logic [2:0] group_prbs;
  logic [7:0] read_pointer;
  logic       block_end;
  logic       return_valid;
  logic       return_side;
  logic       return_first;
  logic       return_last;
  logic [1:0] word_count;
  logic       want_read;

  assign engine_start = !engine_busy && descriptors_ready != 3'd0;
  assign group_prbs = (prbs_left > 5'd4) ? 3'd4 : prbs_left[2:0];
  assign block_end = !side_next && group_words == 5'd1 && prbs_left == 5'd0;
  assign want_read = engine_busy
                  && (side_next || 3'(word_count) + 3'(return_valid && !return_side) < 3'(READ_AHEAD));
  assign read_issue = want_read && !word_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      read_pointer <= 8'd0;
      return_valid <= 1'b0;
    end else begin
      if (engine_start)
        engine_busy <= 1'b1;
      else if (read_issue && block_end)
        engine_busy <= 1'b0;
      if (read_issue)
        read_pointer <= read_pointer + 8'd1;
      return_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      prbs_left <= descriptor[descriptor_fetch].prbs;
      side_next <= 1'b1;
      first_next <= 1'b1;
    end else if (read_issue) begin
      if (side_next) begin
        group_words <= 5'(group_prbs) * 5'(WORDS_PER_PRB);
        prbs_left <= prbs_left - 5'(group_prbs);
        side_next <= 1'b0;
      end else begin
        group_words <= group_words - 5'd1;
        first_next <= 1'b0;
        side_next <= group_words == 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      return_side <= side_next;
      return_first <= first_next;
      return_last <= block_end;
    end
  end

  logic [63:0] read_data;

  sram_256x64 u_sym (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (word_write || read_issue),
    .we    (word_write),
    .addr  (word_write ? word_address : read_pointer),
    .wdata (word_data),
    .rdata (read_data)
  );

  // Read-ahead words
  logic [11:0] read_gain;
  logic [1:0]  read_mod;
  logic [79:0] words [READ_AHEAD];
  logic [1:0]  word_in;
  logic [1:0]  word_out;
  logic        word_push;
  logic        word_pop;
  logic        half;
  logic [63:0] head_data;
  logic [11:0] head_gain;
  logic [1:0]  head_mod;
  logic        head_first;
  logic        head_last;

  assign word_push = return_valid && !return_side;

  always_ff @(posedge clk) begin
    if (return_valid && return_side) begin
      read_gain <= read_data[11:0];
      read_mod <= read_data[17:16];
    end
  end

  for (genvar index = 0; index < READ_AHEAD; index++) begin : g_words
    logic        word_load;
    logic        word_clk;
    logic [79:0] value;

    assign word_load = word_push && word_in == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (test_mode),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_load)
        value <= {return_last, return_first, read_mod, read_gain, read_data};
    end

    assign words[index] = value;
  end

  logic [79:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < READ_AHEAD; index++)
      if (word_out == 2'(index))
        head = words[index];
  end

  assign {head_last, head_first, head_mod, head_gain, head_data} = head;
  assign re_valid = word_count != 2'd0;
  assign transfer = re_valid && re_ready;
  assign word_pop = transfer && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_in <= 2'd0;
      word_out <= 2'd0;
      word_count <= 2'd0;
      half <= 1'b0;
    end else begin
      if (word_push)
        word_in <= (word_in == 2'(READ_AHEAD - 1)) ? 2'd0 : word_in + 2'd1;
      if (word_pop)
        word_out <= (word_out == 2'(READ_AHEAD - 1)) ? 2'd0 : word_out + 2'd1;
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
      if (transfer)
        half <= !half;
    end
  end

  assign re_i = half ? head_data[47:32] : head_data[15:0];
  assign re_q = half ? head_data[63:48] : head_data[31:16];
  assign re_gain = head_gain;
  assign re_mod = head_mod;
  assign re_first = head_first && !half;
  assign re_last = head_last && half;

  assign busy = word_write || pair_open || ring_count != 9'd0 || blocks_open != 3'd0 || descriptors_ready != 3'd0
             || engine_busy || return_valid || word_count != 2'd0;

endmodule
