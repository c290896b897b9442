// One MIMO layer: combiner, symbol buffer and statistics ahead of layer_back
// Beats are framed and queued on the free clock, combined with the weights of
// their group, stored in the symbol ring and read out block by block into
// layer_back. Everything behind the input FIFO and the weight tables runs on
// one gated clock, which stops once the layer is disabled and drained.
module demap_layer #(
  parameter int STEP_COUNT = demap_pkg::STEP_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [3:0]  scan_out,
  input  logic [2:0]  layer_id,
  // beam samples
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  input  logic        bs_sos,
  input  logic        bs_wslot,
  input  logic [7:0]  bs_tag,
  input  logic        bs_take,
  input  logic [1:0]  bs_profile,
  output logic        bs_ready,
  // weight writes
  input  logic        wq_valid,
  input  logic [9:0]  wq_addr,
  input  logic [63:0] wq_data,
  output logic        wq_credit,
  // config writes
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  // status
  output logic        sym_start,
  output logic        sym_slot,
  output logic        drained,
  output logic        sos_err,
  // block words
  output logic        ew_valid,
  output logic [63:0] ew_data,
  output logic        ew_first,
  output logic        ew_last,
  input  logic        ew_credit
);

  assign scan_out = 4'd0;

  // Pin registers
  // test_mode stays unregistered: a scan flop in its path would change the
  // clock-gate test enable during shift.
  logic        reset_n;
  logic [2:0]  layer;
  logic        config_valid;
  logic [9:0]  config_address;
  logic [15:0] config_data;
  logic        credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    layer <= layer_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
      credit <= ew_credit;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  // Config receiver
  logic       layer_enable;
  logic [8:0] prb_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_enable <= 1'b0;
      prb_count <= 9'(demap_pkg::PRB_MAX);
    end else if (config_valid) begin
      if (config_address == 10'd256 + 10'(layer))
        layer_enable <= config_data[0];
      if (config_address == 10'd511)
        prb_count <= config_data[8:0];
    end
  end

  // Datapath clock gate
  logic gate_open;
  logic gclk;
  logic busy;

  always_ff @(posedge clk) begin
    if (!reset_n)
      gate_open <= 1'b1;
    else
      gate_open <= layer_enable || busy;
  end

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_open),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Input FIFO
  logic        symbol_start;
  logic        start_slot;
  logic        symbol_slot;
  logic [7:0]  symbol_tag;
  logic [1:0]  symbol_profile;
  logic [8:0]  symbol_prbs;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_symbol_first;
  logic        head_group_first;
  logic        head_block_first;
  logic        head_block_last;
  logic        pop;
  logic        input_busy;

  layer_input u_input (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .bs_valid          (bs_valid),
    .bs_data           (bs_data),
    .bs_sos            (bs_sos),
    .bs_wslot          (bs_wslot),
    .bs_tag            (bs_tag),
    .bs_take           (bs_take),
    .bs_profile        (bs_profile),
    .bs_ready          (bs_ready),
    .sos_err           (sos_err),
    .prb_count         (prb_count),
    .symbol_start      (symbol_start),
    .start_slot        (start_slot),
    .symbol_slot       (symbol_slot),
    .symbol_tag        (symbol_tag),
    .symbol_profile    (symbol_profile),
    .symbol_prbs       (symbol_prbs),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_symbol_first (head_symbol_first),
    .head_group_first  (head_group_first),
    .head_block_first  (head_block_first),
    .head_block_last   (head_block_last),
    .pop               (pop),
    .busy              (input_busy)
  );

  // Weight tables
  logic             group_started;
  logic             symbol_popped;
  logic             record_ready;
  logic [3:0][63:0] next_weights;
  logic [11:0]      next_gain;
  logic [1:0]       next_mod;

  layer_weights u_weights (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .wq_valid      (wq_valid),
    .wq_addr       (wq_addr),
    .wq_data       (wq_data),
    .wq_credit     (wq_credit),
    .symbol_start  (symbol_start),
    .start_slot    (start_slot),
    .prb_count     (prb_count),
    .group_started (group_started),
    .symbol_popped (symbol_popped),
    .record_ready  (record_ready),
    .next_weights  (next_weights),
    .next_gain     (next_gain),
    .next_mod      (next_mod)
  );

  // Combiner
  logic        ring_room;
  logic        block_room;
  logic        block_taken;
  logic        element_valid;
  logic [15:0] element_i;
  logic [15:0] element_q;
  logic [11:0] element_gain;
  logic [1:0]  element_mod;
  logic        element_symbol_first;
  logic        element_group_first;
  logic        element_block_first;
  logic        element_block_last;
  logic        combiner_busy;

  layer_combiner u_combiner (
    .clk                  (gclk),
    .rst_n                (reset_n),
    .test_mode            (test_mode),
    .gate_open            (gate_open),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_symbol_first    (head_symbol_first),
    .head_group_first     (head_group_first),
    .head_block_first     (head_block_first),
    .head_block_last      (head_block_last),
    .pop                  (pop),
    .ring_room            (ring_room),
    .block_room           (block_room),
    .block_taken          (block_taken),
    .record_ready         (record_ready),
    .next_weights         (next_weights),
    .next_gain            (next_gain),
    .next_mod             (next_mod),
    .symbol_popped        (symbol_popped),
    .group_started        (group_started),
    .element_valid        (element_valid),
    .element_i            (element_i),
    .element_q            (element_q),
    .element_gain         (element_gain),
    .element_mod          (element_mod),
    .element_symbol_first (element_symbol_first),
    .element_group_first  (element_group_first),
    .element_block_first  (element_block_first),
    .element_block_last   (element_block_last),
    .busy                 (combiner_busy)
  );

  // Block statistics
  logic       start_valid;
  logic [4:0] start_step;
  logic       stats_busy;

  layer_stats #(
    .STEP_COUNT (STEP_COUNT)
  ) u_stats (
    .clk                 (gclk),
    .rst_n               (reset_n),
    .element_valid       (element_valid),
    .element_i           (element_i),
    .element_q           (element_q),
    .element_gain        (element_gain),
    .element_block_first (element_block_first),
    .element_block_last  (element_block_last),
    .start_valid         (start_valid),
    .start_step          (start_step),
    .busy                (stats_busy)
  );

  // Symbol buffer
  logic        re_valid;
  logic        re_ready;
  logic [15:0] re_i;
  logic [15:0] re_q;
  logic [11:0] re_gain;
  logic [1:0]  re_mod;
  logic        re_first;
  logic        re_last;
  logic [7:0]  blk_tag;
  logic [4:0]  blk_index;
  logic [1:0]  blk_profile;
  logic [7:0]  blk_mods;
  logic [4:0]  blk_prbs;
  logic [4:0]  blk_start;
  logic [10:0] blk_llrs;
  logic        symbuf_busy;

  layer_symbuf u_symbuf (
    .clk                  (gclk),
    .rst_n                (reset_n),
    .test_mode            (test_mode),
    .element_valid        (element_valid),
    .element_i            (element_i),
    .element_q            (element_q),
    .element_gain         (element_gain),
    .element_mod          (element_mod),
    .element_symbol_first (element_symbol_first),
    .element_group_first  (element_group_first),
    .element_block_first  (element_block_first),
    .element_block_last   (element_block_last),
    .symbol_tag           (symbol_tag),
    .symbol_profile       (symbol_profile),
    .symbol_prbs          (symbol_prbs),
    .start_valid          (start_valid),
    .start_step           (start_step),
    .block_taken          (block_taken),
    .ring_room            (ring_room),
    .block_room           (block_room),
    .re_valid             (re_valid),
    .re_ready             (re_ready),
    .re_i                 (re_i),
    .re_q                 (re_q),
    .re_gain              (re_gain),
    .re_mod               (re_mod),
    .re_first             (re_first),
    .re_last              (re_last),
    .blk_tag              (blk_tag),
    .blk_index            (blk_index),
    .blk_profile          (blk_profile),
    .blk_mods             (blk_mods),
    .blk_prbs             (blk_prbs),
    .blk_start            (blk_start),
    .blk_llrs             (blk_llrs),
    .busy                 (symbuf_busy)
  );

  // Back end
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        back_idle;

  layer_back #(
    .STEP_COUNT (STEP_COUNT)
  ) u_back (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .layer_id    (layer),
    .cfg_valid   (config_valid),
    .cfg_addr    (config_address),
    .cfg_data    (config_data),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_i        (re_i),
    .re_q        (re_q),
    .re_gain     (re_gain),
    .re_mod      (re_mod),
    .re_first    (re_first),
    .re_last     (re_last),
    .blk_tag     (blk_tag),
    .blk_index   (blk_index),
    .blk_profile (blk_profile),
    .blk_mods    (blk_mods),
    .blk_prbs    (blk_prbs),
    .blk_start   (blk_start),
    .blk_llrs    (blk_llrs),
    .ew_valid    (word_valid),
    .ew_data     (word_data),
    .ew_first    (word_first),
    .ew_last     (word_last),
    .ew_credit   (credit),
    .idle        (back_idle)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ew_valid <= 1'b0;
      ew_first <= 1'b0;
      ew_last <= 1'b0;
    end else begin
      ew_valid <= word_valid;
      ew_first <= word_first;
      ew_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    ew_data <= word_data;
  end

  // Status
  // layer_back stays busy until every credit is back, so the gate never
  // closes on a credit pulse that its counter still has to see. drained says
  // that the layer holds no symbol that it took and no block word, whatever
  // its enable; the top adds the enable for STATUS.
  assign busy = input_busy || combiner_busy || stats_busy || symbuf_busy || !back_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_start <= 1'b0;
      sym_slot <= 1'b0;
      drained <= 1'b1;
    end else begin
      sym_start <= symbol_popped;
      if (symbol_popped)
        sym_slot <= symbol_slot;
      drained <= !busy && !ew_valid;
    end
  end

endmodule
