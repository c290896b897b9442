// Input side of the layer: pin registers, symbol framing and the beat FIFO
// Beats are framed on the free clock. A taken symbol runs for exactly
// N_PRB x 96 beats from its bs_sos, and every stored beat carries flags for
// the first beat of its symbol, group and block and the last beat of its
// block. Beats outside a taken symbol are never stored.
module layer_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // beam-sample pins
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  input  logic        bs_sos,
  input  logic        bs_wslot,
  input  logic [7:0]  bs_tag,
  input  logic        bs_take,
  input  logic [1:0]  bs_profile,
  output logic        bs_ready,
  output logic        sos_err,
  // carrier size from the config receiver
  input  logic [8:0]  prb_count,
  // taken bs_sos in the pin register, for the weight fetch
  output logic        symbol_start,
  output logic        start_slot,
  // settings of the latest taken symbol
  output logic        symbol_slot,
  output logic [7:0]  symbol_tag,
  output logic [1:0]  symbol_profile,
  output logic [8:0]  symbol_prbs,
  // FIFO head
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_symbol_first,
  output logic        head_group_first,
  output logic        head_block_first,
  output logic        head_block_last,
  input  logic        pop,
  output logic        busy
);

  localparam int DEPTH = 12;
  localparam int BEATS_PER_PRB = demap_pkg::RE_PER_PRB * demap_pkg::BEAMS;
  localparam int GROUP_LAST_BEAT = demap_pkg::PRB_PER_GROUP * BEATS_PER_PRB - 1;

  // Pin registers
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_sos;
  logic        beat_slot;
  logic [7:0]  beat_tag;
  logic        beat_take;
  logic [1:0]  beat_profile;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= bs_valid;
  end

  always_ff @(posedge clk) begin
    beat_data <= bs_data;
    beat_sos <= bs_sos;
    beat_slot <= bs_wslot;
    beat_tag <= bs_tag;
    beat_take <= bs_take;
    beat_profile <= bs_profile;
  end

  // Framing
  logic        in_symbol;
  logic        expect_sos;
  logic [14:0] beats_left;
  logic [8:0]  group_beat;
  logic [1:0]  block_group;
  logic        symbol_beat;
  logic        push;
  logic        symbol_last;
  logic        group_last;
  logic        group_first;
  logic        block_first;
  logic        block_last;
  logic [14:0] symbol_beats;

  assign symbol_start = beat_valid && !in_symbol && beat_sos && beat_take;
  assign start_slot = beat_slot;
  assign symbol_beat = beat_valid && in_symbol;
  assign push = symbol_start || symbol_beat;
  assign symbol_last = symbol_beat && beats_left == 15'd1;
  assign group_last = group_beat == 9'(GROUP_LAST_BEAT);
  assign group_first = symbol_start || group_beat == 9'd0;
  assign block_first = symbol_start || (group_beat == 9'd0 && block_group == 2'd0);
  assign block_last = symbol_last || (symbol_beat && group_last && block_group == 2'd3);
  assign symbol_beats = 15'(prb_count) * 15'(BEATS_PER_PRB);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      expect_sos <= 1'b0;
      sos_err <= 1'b0;
    end else begin
      if (symbol_start)
        in_symbol <= 1'b1;
      else if (symbol_last)
        in_symbol <= 1'b0;

      if (symbol_last)
        expect_sos <= 1'b1;
      else if (beat_valid && !in_symbol)
        expect_sos <= 1'b0;

      sos_err <= (symbol_beat && beat_sos) || (beat_valid && !in_symbol && expect_sos && !beat_sos);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      beats_left <= symbol_beats - 15'd1;
      group_beat <= 9'd1;
      block_group <= 2'd0;
    end else if (symbol_beat) begin
      beats_left <= beats_left - 15'd1;
      group_beat <= group_last ? 9'd0 : group_beat + 9'd1;
      if (group_last)
        block_group <= block_group + 2'd1;
    end
  end

  // Settings of the symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_slot <= 1'b0;
      symbol_tag <= 8'd0;
      symbol_profile <= 2'd0;
      symbol_prbs <= 9'(demap_pkg::PRB_MAX);
    end else if (symbol_start) begin
      symbol_slot <= beat_slot;
      symbol_tag <= beat_tag;
      symbol_profile <= beat_profile;
      symbol_prbs <= prb_count;
    end
  end

  // Beat FIFO
  logic [35:0] entry [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  count_next;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [35:0] value;

    assign entry_write = push && write_index == 4'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write)
        value <= {block_last, block_first, group_first, symbol_start, beat_data};
    end

    assign entry[index] = value;
  end

  assign count_next = count + 4'(push) - 4'(pop);

  // Ready is computed without a path from the pins, so it counts the beat that
  // may land in the pin register on the same edge as already stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 4'd0;
      bs_ready <= 1'b0;
    end else begin
      if (push)
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      if (pop)
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      count <= count_next;
      bs_ready <= count_next <= 4'(DEPTH - demap_pkg::BS_SLACK - 1);
    end
  end

  logic [35:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++)
      if (read_index == 4'(index))
        head = entry[index];
  end

  assign head_valid = count != 4'd0;
  assign {head_block_last, head_block_first, head_group_first, head_symbol_first, head_data} = head;

  assign busy = in_symbol || symbol_start || head_valid;

endmodule
