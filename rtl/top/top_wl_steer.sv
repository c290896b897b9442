// Weight-load steering from the west port to the partitions' write queues.
//
// The port register is also the decode stage. A header opens a packet for
// one layer and slot, and each data word then goes out on the shared weight
// bus with its table address and the valid of that layer, against a credit
// of the layer's 16-word write queue. wl_ready drops for one cycle after every
// header so that the header can be checked against the slot's busy flag, and
// stays low while that slot is busy and the header opens a packet with words
// to write; a data word is accepted only when it can leave at once. The busy
// flags of all layers and slots are kept here.
module top_wl_steer (
  input  logic        clk,
  input  logic        rst_n,

  // west port
  input  logic        wl_valid,
  input  logic [63:0] wl_data,
  input  logic        wl_first,
  input  logic        wl_last,
  output logic        wl_ready,

  // accepted bs_sos
  input  logic        sos_valid,
  input  logic        sos_slot,
  input  logic [7:0]  sos_take,

  // partition status
  input  logic [7:0]  sym_start,
  input  logic [7:0]  sym_slot,
  input  logic [7:0]  idle,
  input  logic [7:0]  wq_credit,
  output logic [7:0]  busy0,
  output logic [7:0]  busy1,
  output logic [1:0]  wl_err_count,

  // weight bus, by half
  output logic [7:0]  wq_valid,
  output logic [9:0]  west_addr,
  output logic [63:0] west_data,
  output logic [9:0]  east_addr,
  output logic [63:0] east_data
);

  localparam int         LAYERS      = demap_pkg::LAYERS;
  localparam int         WQ_DEPTH    = demap_pkg::WQ_DEPTH;
  localparam int         CREDIT_BITS = $clog2(WQ_DEPTH + 1);
  localparam logic [9:0] SLOT_WORDS  = 10'(demap_pkg::WORDS_PER_SLOT);
  localparam logic [9:0] TABLE_WORDS = 10'(2 * demap_pkg::WORDS_PER_SLOT);
  localparam logic [6:0] GROUP_LAST  = 7'(demap_pkg::GROUP_MAX - 1);

  // Port register
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_first;
  logic        port_last;
  logic        ready_q;

  // Packet state
  logic        open_q;
  logic        drop_q;
  logic        clipped_q;
  logic [2:0]  layer_q;
  logic        slot_q;
  logic [9:0]  addr_q;

  // Returned status
  logic [7:0]  sym_start_q;
  logic [7:0]  sym_slot_q;
  logic [7:0]  wq_credit_q;
  logic [CREDIT_BITS-1:0] credit [LAYERS];
  logic [CREDIT_BITS-1:0] credit_after [LAYERS];
  logic [7:0]  credit_two;

  // Steering register
  logic [7:0]  steer_valid;
  logic [9:0]  steer_addr;
  logic [63:0] steer_data;

  // Decode
  logic        header;
  logic        word;
  logic [2:0]  header_layer;
  logic        header_slot;
  logic [6:0]  header_group;
  logic        header_busy;
  logic        writes;
  logic        hold;
  logic        take_header;
  logic        bad_group;
  logic [9:0]  header_addr;
  logic        at_end;
  logic        issue;
  logic        header_in;
  logic        open_next;
  logic        drop_next;
  logic        clipped_next;
  logic [2:0]  layer_next;
  logic        need_credit;

  assign header       = port_valid && port_first;
  assign word         = port_valid && !port_first;
  assign header_layer = port_data[2:0];
  assign header_slot  = port_data[3];
  assign header_group = port_data[10:4];
  assign bad_group    = header_group > GROUP_LAST;

  // A bs_sos in the beam port register sets its busy flag on the next edge;
  // it is looked at here as well, so that a header accepted in the same cycle
  // as that bs_sos already finds the slot busy.
  assign header_busy = (header_slot ? busy1[header_layer] : busy0[header_layer])
                       || (sos_valid && sos_take[header_layer] && sos_slot == header_slot);

  // Only a header whose packet has words to write waits for its slot. A
  // header with wl_last high, or with a first group above 68, opens a packet
  // that writes nothing, and is taken at once.
  assign writes      = !port_last && !bad_group;
  assign hold        = header && header_busy && writes;
  assign take_header = header && !hold;

  // Table address of the first word: 345 x slot + 5 x group
  assign header_addr = (header_slot ? SLOT_WORDS : 10'd0) + {1'b0, header_group, 2'b00}
                       + {3'b000, header_group};

  assign at_end = addr_q == (slot_q ? TABLE_WORDS : SLOT_WORDS);
  assign issue  = word && open_q && !drop_q && !at_end;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q    <= 1'b0;
      drop_q    <= 1'b0;
      clipped_q <= 1'b0;
      layer_q   <= 3'd0;
      slot_q    <= 1'b0;
      addr_q    <= 10'd0;
    end else begin
      open_q    <= open_next;
      drop_q    <= drop_next;
      clipped_q <= clipped_next;
      layer_q   <= layer_next;
      if (take_header) begin
        slot_q <= header_slot;
        addr_q <= header_addr;
      end else if (issue) begin
        addr_q <= addr_q + 10'd1;
      end
    end
  end

  always_comb begin
    open_next    = open_q;
    drop_next    = drop_q;
    clipped_next = clipped_q;
    layer_next   = layer_q;
    if (take_header) begin
      open_next    = !port_last;
      drop_next    = bad_group;
      clipped_next = 1'b0;
      layer_next   = header_layer;
    end else if (word && open_q) begin
      open_next = !port_last;
      if (at_end && !drop_q)
        clipped_next = 1'b1;
    end
  end

  // Errors
  // A header inside an open packet and a first group above 68 are two
  // errors, so one header word can count two.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wl_err_count <= 2'd0;
    else if (take_header)
      wl_err_count <= 2'(open_q) + 2'(bad_group);
    else if (word)
      wl_err_count <= 2'(!open_q || (!drop_q && at_end && !clipped_q));
    else
      wl_err_count <= 2'd0;
  end

  // Credits
  // credit_two tells whether two credits are left after this edge. It is
  // taken from compares on the register rather than from the sum, because it
  // sits on the path to ready_q.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic spend;
      spend = issue && 32'(layer_q) == layer;
      credit_after[layer] = credit[layer] + CREDIT_BITS'(wq_credit_q[layer]) - CREDIT_BITS'(spend);
      case ({wq_credit_q[layer], spend})
        2'b10:   credit_two[layer] = credit[layer] >= CREDIT_BITS'(1);
        2'b01:   credit_two[layer] = credit[layer] >= CREDIT_BITS'(3);
        default: credit_two[layer] = credit[layer] >= CREDIT_BITS'(2);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_credit_q <= 8'd0;
      for (int layer = 0; layer < LAYERS; layer++)
        credit[layer] <= CREDIT_BITS'(WQ_DEPTH);
    end else begin
      wq_credit_q <= wq_credit;
      for (int layer = 0; layer < LAYERS; layer++)
        credit[layer] <= credit_after[layer];
    end
  end

  // Ready
  // Computed on the edge that may accept a word into the port register, and
  // used for the word after it. Both can be data words of the open packet,
  // so a writing packet needs two credits beyond the word that leaves on this
  // edge. A header arriving on this edge clears ready for one cycle while it
  // is checked, which is the one input-port term here.
  assign header_in   = wl_valid && wl_ready && wl_first;
  assign need_credit = open_next && !drop_next && !clipped_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !header_in && !hold
                 && (!need_credit || credit_two[layer_next]);
  end

  assign wl_ready = ready_q && rst_n;

  // Port register
  // A held header stays here; nothing else arrives while it does.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else if (!hold)
      port_valid <= wl_valid && wl_ready;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      port_data  <= wl_data;
      port_first <= wl_first;
      port_last  <= wl_last;
    end
  end

  // Steering register and spine copies
  // A data word reaches its partition's input register three edges after the
  // port accepted it, the same as the shortest beam path (port register,
  // skid FIFO, spine register). A weight word therefore never arrives after a
  // beat that the beam port accepted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= 8'd0;
      wq_valid    <= 8'd0;
    end else begin
      steer_valid <= issue ? 8'(1) << layer_q : 8'd0;
      wq_valid    <= steer_valid;
    end
  end

  always_ff @(posedge clk) begin
    steer_addr <= addr_q;
    steer_data <= port_data;
    west_addr  <= steer_addr;
    west_data  <= steer_data;
    east_addr  <= steer_addr;
    east_data  <= steer_data;
  end

  // Busy flags
  // Set by an accepted bs_sos that a layer takes, cleared by the layer's
  // start of a symbol in the other slot, or while the layer is idle: no
  // symbol that it took is in it, in the egress path or on its way to it.
  // A set wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_start_q <= 8'd0;
      sym_slot_q  <= 8'd0;
      busy0       <= 8'd0;
      busy1       <= 8'd0;
    end else begin
      sym_start_q <= sym_start;
      sym_slot_q  <= sym_slot;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (sos_valid && sos_take[layer] && !sos_slot)
          busy0[layer] <= 1'b1;
        else if ((sym_start_q[layer] && sym_slot_q[layer]) || idle[layer])
          busy0[layer] <= 1'b0;
        if (sos_valid && sos_take[layer] && sos_slot)
          busy1[layer] <= 1'b1;
        else if ((sym_start_q[layer] && !sym_slot_q[layer]) || idle[layer])
          busy1[layer] <= 1'b0;
      end
    end
  end

endmodule
