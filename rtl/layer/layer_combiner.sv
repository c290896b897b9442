// Combiner: one complex multiply-accumulate a cycle over the eight beams
// Beats leave the FIFO into two delay stages and then the operand stage,
// where each beat picks the weight of its beam. At a group's first element
// each record word moves from the staging registers as its first beam
// arrives, which hides the record fetch behind the delay. Products are
// summed over the eight beams, rounded and saturated to 16 bits.
module layer_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_open,
  // FIFO head
  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic        head_symbol_first,
  input  logic        head_group_first,
  input  logic        head_block_first,
  input  logic        head_block_last,
  output logic        pop,
  // room in the symbol buffer
  input  logic        ring_room,
  input  logic        block_room,
  output logic        block_taken,
  // record handshake with the weight tables
  input  logic        record_ready,
  input  logic [3:0][63:0] next_weights,
  input  logic [11:0] next_gain,
  input  logic [1:0]  next_mod,
  output logic        symbol_popped,
  output logic        group_started,
  // combined elements
  output logic        element_valid,
  output logic [15:0] element_i,
  output logic [15:0] element_q,
  output logic [11:0] element_gain,
  output logic [1:0]  element_mod,
  output logic        element_symbol_first,
  output logic        element_group_first,
  output logic        element_block_first,
  output logic        element_block_last,
  output logic        busy
);

  // A symbol's first beat waits for its record fetch to start, and a block's
  // first beat waits for a free block descriptor.
  assign pop = gate_open && head_valid && ring_room
            && (!head_symbol_first || record_ready)
            && (!head_block_first || block_room);
  assign symbol_popped = pop && head_symbol_first;
  assign block_taken = pop && head_block_first;

  // Delay stages
  logic        delay1_valid;
  logic [31:0] delay1_data;
  logic [3:0]  delay1_flags;
  logic        delay2_valid;
  logic [31:0] delay2_data;
  logic [3:0]  delay2_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay1_valid <= 1'b0;
      delay1_flags <= 4'd0;
      delay2_valid <= 1'b0;
      delay2_flags <= 4'd0;
    end else begin
      delay1_valid <= pop;
      delay1_flags <= pop ? {head_block_last, head_block_first, head_group_first, head_symbol_first} : 4'd0;
      delay2_valid <= delay1_valid;
      delay2_flags <= delay1_flags;
    end
  end

  always_ff @(posedge clk) begin
    delay1_data <= head_data;
    delay2_data <= delay1_data;
  end

  // Beam count and record hand-over
  logic       group_first;
  logic       block_last;
  logic [2:0] beam;
  logic [2:0] beam_next;
  logic       first_element;
  logic       in_first;
  logic       swap;
  logic [63:0] weight_word;
  logic [3:0][63:0] weights;
  logic [11:0] gain;
  logic [1:0]  mod;
  logic [2:0]  element_flags;

  assign group_first = delay2_flags[1];
  assign block_last = delay2_flags[3];
  assign beam = group_first ? 3'd0 : beam_next;
  assign in_first = group_first || first_element;
  assign swap = delay2_valid && in_first && !beam[0];
  assign weight_word = swap ? next_weights[beam[2:1]] : weights[beam[2:1]];
  assign group_started = delay2_valid && in_first && beam == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_next <= 3'd0;
      first_element <= 1'b0;
    end else if (delay2_valid) begin
      beam_next <= beam + 3'd1;
      first_element <= in_first && beam != 3'd7;
    end
  end

  // Weight words, one gated clock each
  for (genvar index = 0; index < 4; index++) begin : g_weights
    logic        word_load;
    logic        word_clk;
    logic [63:0] word;

    assign word_load = swap && beam[2:1] == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (test_mode),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_load)
        word <= next_weights[index];
    end

    assign weights[index] = word;
  end

  always_ff @(posedge clk) begin
    if (group_started) begin
      gain <= next_gain;
      mod <= next_mod;
    end
  end

  // Element tag, taken at beam 0 and beam 7. Elements are at least eight
  // cycles apart and the tag is read four cycles after beam 7, so one
  // register serves without a pipeline copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_flags <= 3'd0;
      element_symbol_first <= 1'b0;
      element_group_first <= 1'b0;
      element_block_first <= 1'b0;
      element_block_last <= 1'b0;
    end else if (delay2_valid) begin
      if (beam == 3'd0)
        element_flags <= delay2_flags[2:0];
      if (beam == 3'd7) begin
        {element_block_first, element_group_first, element_symbol_first} <= element_flags;
        element_block_last <= block_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_started) begin
      element_gain <= next_gain;
      element_mod <= next_mod;
    end else if (delay2_valid && beam == 3'd7) begin
      element_gain <= gain;
      element_mod <= mod;
    end
  end

  // Operand stage
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [31:0] operand_weight;
  logic [31:0] operand_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= delay2_valid;
      operand_first <= delay2_valid && beam == 3'd0;
      operand_last <= delay2_valid && beam == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    operand_weight <= beam[0] ? weight_word[63:32] : weight_word[31:0];
    operand_data <= delay2_data;
  end

  // Partial products
  // Each 16x16 product is split on the sample into a signed high byte and an
  // unsigned low byte, and the halves are summed in the next stage, because
  // a whole product in one cycle misses the slow corner.
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [7:0]  data_i_high;
  logic signed [7:0]  data_q_high;
  logic signed [8:0]  data_i_low;
  logic signed [8:0]  data_q_low;

  assign weight_i = operand_weight[15:0];
  assign weight_q = operand_weight[31:16];
  assign data_i_high = operand_data[15:8];
  assign data_q_high = operand_data[31:24];
  assign data_i_low = {1'b0, operand_data[7:0]};
  assign data_q_low = {1'b0, operand_data[23:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    ii_high <= weight_i * data_i_high;
    ii_low <= weight_i * data_i_low;
    qq_high <= weight_q * data_q_high;
    qq_low <= weight_q * data_q_low;
    iq_high <= weight_i * data_q_high;
    iq_low <= weight_i * data_q_low;
    qi_high <= weight_q * data_i_high;
    qi_low <= weight_q * data_i_low;
  end

  // Beam terms
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [33:0] term_i;
  logic signed [33:0] term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= partial_valid;
      term_first <= partial_first;
      term_last <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    term_i <= ((34'(ii_high) - 34'(qq_high)) <<< 8) + 34'(ii_low) - 34'(qq_low);
    term_q <= ((34'(iq_high) + 34'(qi_high)) <<< 8) + 34'(iq_low) + 34'(qi_low);
  end

  // Accumulation over the beams
  logic               sum_done;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;

  assign base_i = term_first ? 36'sd0 : sum_i;
  assign base_q = term_first ? 36'sd0 : sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid && term_last;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum_i <= base_i + 36'(term_i);
      sum_q <= base_q + 36'(term_q);
    end
  end

  // Rounding and saturation
  function automatic logic [15:0] round_saturate(input logic signed [35:0] sum);
    logic signed [20:0] shifted;
    shifted = 21'((sum + 36'sd16384) >>> 15);
    if (shifted > 21'sd32767)
      return 16'sd32767;
    else if (shifted < -21'sd32767)
      return -16'sd32767;
    else
      return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_valid <= 1'b0;
    else
      element_valid <= sum_done;
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      element_i <= round_saturate(sum_i);
      element_q <= round_saturate(sum_q);
    end
  end

  assign busy = delay1_valid || delay2_valid || operand_valid || partial_valid || term_valid || sum_done
             || element_valid;

endmodule
