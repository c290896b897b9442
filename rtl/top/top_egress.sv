// Egress merge of the eight layers' block words into 128-bit beats.
//
// Each layer's words pass one spine register and land in a buffer of four
// words, two beats, which is exactly the partition's egress credit. Blocks
// have an even number of words, so each beat holds words 2i and 2i+1 of a
// block. A round-robin arbiter picks the next layer after the last one sent
// among those with a whole beat, and the beat goes into the east port
// register. Every word that leaves returns one credit pulse to its layer.
module top_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // block words from the partitions
  input  logic [7:0]       ew_valid,
  input  logic [7:0][63:0] ew_data,
  input  logic [7:0]       ew_first,
  input  logic [7:0]       ew_last,
  output logic [7:0]       ew_credit,

  // east port
  output logic             eg_valid,
  output logic [127:0]     eg_data,
  output logic [2:0]       eg_layer,
  output logic             eg_first,
  output logic             eg_last,
  input  logic             eg_ready,

  output logic [7:0]       egress_idle
);

  localparam int LAYERS = demap_pkg::LAYERS;
  localparam int WORDS  = demap_pkg::EGRESS_CREDITS;

  // Spine register
  logic [7:0]       word_valid;
  logic [7:0][63:0] word_data;
  logic [7:0]       word_first;
  logic [7:0]       word_last;

  // Buffers
  logic [63:0] buffer      [LAYERS][WORDS];
  logic        beat_first  [LAYERS][2];
  logic        beat_last   [LAYERS][2];
  logic [1:0]  write_index [LAYERS];
  logic        read_beat   [LAYERS];
  logic [2:0]  count       [LAYERS];
  logic [2:0]  owed        [LAYERS];
  logic [2:0]  count_stay  [LAYERS];
  logic [2:0]  count_pop   [LAYERS];
  logic [2:0]  owed_stay   [LAYERS];
  logic [2:0]  owed_pop    [LAYERS];
  logic [7:0]  has_beat;
  logic [7:0]  pick;

  // Arbiter
  logic [2:0]  last_q;
  logic [2:0]  grant;
  logic        found;
  logic        load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 8'd0;
    else
      word_valid <= ew_valid;
  end

  always_ff @(posedge clk) begin
    word_data  <= ew_data;
    word_first <= ew_first;
    word_last  <= ew_last;
  end

  // Buffer writes
  // Each buffer word loads in about 1% of cycles on the sustained workload,
  // so each has a clock gate of its own, with the test enable on test_mode.
  // The word keeps its own enable, so it loads exactly as before.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic        word_write;
      logic        word_clk;
      logic [63:0] value;

      assign word_write = word_valid[layer] && write_index[layer] == 2'(word);

      clock_gate u_gate (
        .clk     (clk),
        .en      (word_write),
        .test_en (test_mode),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (word_write)
          value <= word_data[layer];
      end

      assign buffer[layer][word] = value;
    end
  end

  // Only the first flag of an even word and the last flag of an odd word can
  // be set, so each beat keeps one of each.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (word_valid[layer]) begin
        if (write_index[layer][0])
          beat_last[layer][write_index[layer][1]] <= word_last[layer];
        else
          beat_first[layer][write_index[layer][1]] <= word_first[layer];
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++)
      has_beat[layer] = count[layer] >= 3'd2;
  end

  // Round robin
  always_comb begin
    found = 1'b0;
    grant = last_q;
    for (int step = 1; step <= LAYERS; step++) begin
      if (!found && has_beat[3'(last_q + 3'(step))]) begin
        found = 1'b1;
        grant = 3'(last_q + 3'(step));
      end
    end
  end

  // eg_ready goes straight to the load of the port register, so a beat can
  // leave on every cycle. It arrives late, so every state update below is
  // worked out for both outcomes first and eg_ready only picks one.
  assign load = !eg_valid || eg_ready;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++)
      pick[layer] = found && grant == 3'(layer);
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      last_q   <= 3'(LAYERS - 1);
    end else if (load) begin
      eg_valid <= found;
      last_q   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      eg_data  <= {buffer[grant][{read_beat[grant], 1'b1}], buffer[grant][{read_beat[grant], 1'b0}]};
      eg_layer <= grant;
      eg_first <= found && beat_first[grant][read_beat[grant]];
      eg_last  <= found && beat_last[grant][read_beat[grant]];
    end
  end

  // Pointers and credits
  // A beat frees two words at once, and ew_credit carries one a cycle, so
  // the second pulse waits in owed.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      count_stay[layer] = count[layer] + 3'(word_valid[layer]);
      count_pop[layer]  = count_stay[layer] - 3'd2;
      owed_stay[layer]  = owed[layer] - 3'(owed[layer] != 3'd0);
      owed_pop[layer]   = owed_stay[layer] + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!rst_n) begin
        write_index[layer] <= 2'd0;
        read_beat[layer]   <= 1'b0;
        count[layer]       <= 3'd0;
        owed[layer]        <= 3'd0;
        ew_credit[layer]   <= 1'b0;
      end else begin
        write_index[layer] <= write_index[layer] + 2'(word_valid[layer]);
        ew_credit[layer]   <= owed[layer] != 3'd0;
        if (load && pick[layer]) begin
          read_beat[layer] <= !read_beat[layer];
          count[layer]     <= count_pop[layer];
          owed[layer]      <= owed_pop[layer];
        end else begin
          count[layer]     <= count_stay[layer];
          owed[layer]      <= owed_stay[layer];
        end
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++)
      egress_idle[layer] = !word_valid[layer] && count[layer] == 3'd0
                           && !(eg_valid && eg_layer == 3'(layer));
  end

endmodule
