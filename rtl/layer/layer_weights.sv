// Weight tables: write queue, three SRAMs and the record fetch
// Word a of the linear table (345 x slot + 5 x group + word) is row a mod 256
// of SRAM a / 256. Records are read five words in a row into the staging
// registers, where the combiner picks each word up at its group's first
// element. A read always wins its SRAM, and the queue head is written in
// any cycle in which its SRAM is not being read.
module layer_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // weight-write pins
  input  logic        wq_valid,
  input  logic [9:0]  wq_addr,
  input  logic [63:0] wq_data,
  output logic        wq_credit,
  // taken bs_sos in the framing's pin register
  input  logic        symbol_start,
  input  logic        start_slot,
  input  logic [8:0]  prb_count,
  // record handshake with the combiner
  input  logic        group_started,
  input  logic        symbol_popped,
  output logic        record_ready,
  output logic [3:0][63:0] next_weights,
  output logic [11:0] next_gain,
  output logic [1:0]  next_mod
);

  localparam int DEPTH = demap_pkg::WQ_DEPTH;
  localparam int RECORD_WORDS = demap_pkg::WORDS_PER_GROUP;

  // Pin registers
  logic        word_valid;
  logic [9:0]  word_address;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= wq_valid;
  end

  always_ff @(posedge clk) begin
    word_address <= wq_addr;
    word_data <= wq_data;
  end

  // Write queue
  // The top sends a word only against a credit, so the queue always has room
  // for the word in the pin register.
  logic [73:0] queue [DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        head_valid;
  logic [9:0]  head_address;
  logic [63:0] head_data;
  logic        write;

  // Queue entries, one gated clock each
  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    logic        entry_write;
    logic        entry_clk;
    logic [73:0] entry;

    assign entry_write = word_valid && queue_write == 4'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write)
        entry <= {word_address, word_data};
    end

    assign queue[index] = entry;
  end

  assign head_valid = queue_count != 5'd0;
  assign {head_address, head_data} = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 5'd0;
      wq_credit <= 1'b0;
    end else begin
      queue_write <= queue_write + 4'(word_valid);
      queue_read <= queue_read + 4'(write);
      queue_count <= queue_count + 5'(word_valid) - 5'(write);
      wq_credit <= write;
    end
  end

  // Record fetch
  logic [9:0]  fetch_address;
  logic [2:0]  fetch_words;
  logic [2:0]  fetch_word;
  logic [6:0]  groups_left;
  logic [6:0]  symbol_groups;
  logic        read;
  logic        symbol_waiting;
  logic        waiting_slot;
  logic [6:0]  waiting_groups;
  logic [4:0]  writes_ahead;
  logic [4:0]  queued_now;
  logic        start_now;
  logic        start_waiting;

  assign read = fetch_words != 3'd0;
  assign symbol_groups = 7'((prb_count + 9'd3) >> 2);

  // Ordering: the first record of a symbol is read only after every word that
  // was queued or in the pin register when its bs_sos arrived is written.
  assign queued_now = queue_count + 5'(word_valid) - 5'(write);
  assign start_now = symbol_start && queue_count == 5'd0 && !word_valid && !read;
  assign start_waiting = symbol_waiting && writes_ahead == 5'd0 && !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_words <= 3'd0;
      symbol_waiting <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      if (start_now || start_waiting)
        fetch_words <= 3'(RECORD_WORDS);
      else if (read)
        fetch_words <= fetch_words - 3'd1;
      else if (group_started && groups_left != 7'd0)
        fetch_words <= 3'(RECORD_WORDS);

      if (symbol_start && !start_now)
        symbol_waiting <= 1'b1;
      else if (start_waiting)
        symbol_waiting <= 1'b0;

      if (start_now || start_waiting)
        record_ready <= 1'b1;
      else if (symbol_popped)
        record_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      waiting_slot <= start_slot;
      waiting_groups <= symbol_groups;
      writes_ahead <= queued_now;
    end else if (write && writes_ahead != 5'd0) begin
      writes_ahead <= writes_ahead - 5'd1;
    end

    if (start_now || start_waiting) begin
      fetch_address <= (start_now ? start_slot : waiting_slot) ? 10'(demap_pkg::WORDS_PER_SLOT) : 10'd0;
      fetch_word <= 3'd0;
      groups_left <= (start_now ? symbol_groups : waiting_groups) - 7'd1;
    end else if (read) begin
      fetch_address <= fetch_address + 10'd1;
      fetch_word <= fetch_word + 3'd1;
    end else if (group_started && groups_left != 7'd0) begin
      fetch_word <= 3'd0;
      groups_left <= groups_left - 7'd1;
    end
  end

  // SRAM ports
  logic [2:0]  bank_read;
  logic [2:0]  bank_write;
  logic [2:0]  bank_enable;
  logic [2:0][7:0]  bank_address;
  logic [2:0][63:0] bank_data;

  assign write = head_valid && !(read && fetch_address[9:8] == head_address[9:8]);

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_read[bank] = read && fetch_address[9:8] == 2'(bank);
      bank_write[bank] = write && head_address[9:8] == 2'(bank);
      bank_enable[bank] = bank_read[bank] || bank_write[bank];
      bank_address[bank] = bank_read[bank] ? fetch_address[7:0] : head_address[7:0];
    end
  end

  sram_256x64 u_wt0 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (head_data),
    .rdata (bank_data[0])
  );

  sram_256x64 u_wt1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (head_data),
    .rdata (bank_data[1])
  );

  sram_256x64 u_wt2 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (head_data),
    .rdata (bank_data[2])
  );

  // Staging registers
  logic        return_valid;
  logic [1:0]  return_bank;
  logic [2:0]  return_word;
  logic [63:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= read;
  end

  always_ff @(posedge clk) begin
    return_bank <= fetch_address[9:8];
    return_word <= fetch_word;
  end

  always_comb begin
    case (return_bank)
      2'd0: return_data = bank_data[0];
      2'd1: return_data = bank_data[1];
      default: return_data = bank_data[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (return_valid && return_word == 3'd4) begin
      next_gain <= return_data[11:0];
      next_mod <= return_data[17:16];
    end
  end

  // Staged weight words, one gated clock each
  for (genvar index = 0; index < 4; index++) begin : g_next_weights
    logic        word_load;
    logic        word_clk;
    logic [63:0] word;

    assign word_load = return_valid && return_word != 3'd4 && return_word[1:0] == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (test_mode),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_load)
        word <= return_data;
    end

    assign next_weights[index] = word;
  end

endmodule
