// Output FIFO of block words, sent against egress credits
module layer_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // words from the packer
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_first,
  input  logic        word_last,
  output logic        flow,
  // egress
  output logic        ew_valid,
  output logic [63:0] ew_data,
  output logic        ew_first,
  output logic        ew_last,
  input  logic        ew_credit,
  output logic        idle
);

  localparam int DEPTH = 4;
  localparam int CREDITS = demap_pkg::EGRESS_CREDITS;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [65:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_left;
  logic [CREDIT_BITS-1:0] credits;
  logic        send;
  logic        head_first;
  logic        head_last;

  // Head of the queue
  assign send = count != 3'd0 && credits != '0;
  assign {head_last, head_first, ew_data} = entry[read_pointer];
  assign ew_valid = send;
  assign ew_first = send && head_first;
  assign ew_last = send && head_last;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [65:0] value;

    assign entry_write = word_valid && write_pointer == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write)
        value <= {word_last, word_first, word};
    end

    assign entry[index] = value;
  end

  // Flow is registered, and the packer may write a word in the cycle that
  // computes it as well as in the next, so flow needs room for two words.
  assign count_left = count - 3'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credits <= CREDIT_BITS'(CREDITS);
      flow <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(word_valid);
      read_pointer <= read_pointer + 2'(send);
      count <= count_left + 3'(word_valid);
      credits <= credits + CREDIT_BITS'(ew_credit) - CREDIT_BITS'(send);
      flow <= count_left <= 3'(DEPTH - 2);
    end
  end

  // Words sent but not yet credited back are still in the top's egress buffer
  assign idle = count == 3'd0 && credits == CREDIT_BITS'(CREDITS);

endmodule
