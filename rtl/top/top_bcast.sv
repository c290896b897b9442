// Beam-sample broadcast from the west port to the eight partitions.
//
// Accepted beats go through the port register into a three-entry skid FIFO,
// and from there to one spine register for each half of the die, which
// drives the four partitions of that half. LAYER_EN and PROFILE are sampled
// into the port register with every beat and travel with it, so each layer
// gets the values that were set when its bs_sos was accepted. The FIFO is
// read only while every partition has room, and bs_ready also needs room in
// the FIFO for the beats that the port can still accept.
module top_bcast (
  input  logic        clk,
  input  logic        rst_n,

  // west port
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  input  logic        bs_sos,
  input  logic        bs_wslot,
  input  logic [7:0]  bs_tag,
  output logic        bs_ready,

  input  logic [7:0]  layer_en,
  input  logic [15:0] profile,

  // accepted bs_sos, for the busy flags
  output logic        sos_valid,
  output logic        sos_slot,
  output logic [7:0]  sos_take,

  // taken bs_sos still on its way to a partition
  output logic [7:0]  sos_pending,

  // partition readies, by half
  input  logic [3:0]  west_ready,
  input  logic [3:0]  east_ready,

  // broadcast, by half
  output logic        west_valid,
  output logic [31:0] west_data,
  output logic        west_sos,
  output logic        west_wslot,
  output logic [7:0]  west_tag,
  output logic        east_valid,
  output logic [31:0] east_data,
  output logic        east_sos,
  output logic        east_wslot,
  output logic [7:0]  east_tag,
  output logic [7:0]  lane_take,
  output logic [15:0] lane_profile
);

  localparam int DEPTH = 3;
  localparam int WIDTH = 66;
  localparam logic [2:0] SETTLE = 3'd7;

  // Port register
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_sos;
  logic        port_wslot;
  logic [7:0]  port_tag;
  logic [7:0]  port_take;
  logic [15:0] port_profile;
  logic        room_q;

  // Skid FIFO
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_after;
  logic             read;
  logic [WIDTH-1:0] head;

  // Spine
  logic        west_ready_q;
  logic        east_ready_q;
  logic        lanes_ready;

  logic [7:0]  in_flight;
  logic [2:0]  settle [8];

  // Ready
  // The partitions' own flags come back through one register for each half,
  // which sits midway between its partitions and the west end. bs_ready is
  // the AND of those two registers and the FIFO's room register, cleared at
  // once by the synchronized reset. A port register behind the AND would add
  // a cycle to the six that bs_ready may take to rise after a reset.
  assign lanes_ready = west_ready_q && east_ready_q;
  assign bs_ready    = lanes_ready && room_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ready_q <= 1'b0;
      east_ready_q <= 1'b0;
      room_q       <= 1'b0;
    end else begin
      west_ready_q <= &west_ready;
      east_ready_q <= &east_ready;
      room_q       <= count_after <= 2'(DEPTH - 2);
    end
  end

  // FIFO room
  // Once room_q is set, the beat in the port register and one more accepted
  // beat can still arrive, with no read at all. Room therefore needs at most
  // DEPTH - 2 entries in use after this edge.
  //
  // Slack at the partitions
  // Say a partition's ready falls at edge t. Its half's register falls at
  // t+1, so the FIFO still reads at t and t+1. Those two beats reach the
  // partition's input register at t+1 and t+2, behind the beats read at t-2
  // and t-1 that are in that register and the spine register at t. At most 4
  // beats therefore reach the partition's FIFO after its ready fell, against
  // BS_SLACK = 8.

  // Port register
  // LAYER_EN and PROFILE are copied on every edge, so the copy that rides
  // with an accepted bs_sos is the one of its accepting edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= bs_valid && bs_ready;
  end

  always_ff @(posedge clk) begin
    port_data    <= bs_data;
    port_sos     <= bs_sos;
    port_wslot   <= bs_wslot;
    port_tag     <= bs_tag;
    port_take    <= layer_en;
    port_profile <= profile;
  end

  assign sos_valid = port_valid && port_sos;
  assign sos_slot  = port_wslot;
  assign sos_take  = port_take;

  // Skid FIFO
  assign read        = lanes_ready && entry_valid[read_pointer];
  assign count       = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign count_after = count + 2'(port_valid) - 2'(read);
  assign head        = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (port_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (read) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid)
      entry[write_pointer] <= {port_profile, port_take, port_tag, port_wslot, port_sos, port_data};
  end

  // Spine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= read;
      east_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    {west_tag, west_wslot, west_sos, west_data} <= head[41:0];
    {east_tag, east_wslot, east_sos, east_data} <= head[41:0];
    {lane_profile, lane_take} <= head[65:42];
  end

  // Taken bs_sos in flight
  // A taken symbol counts as pending from the port register until SETTLE
  // cycles after it left the spine, which covers the partition's input
  // register and the registered drained flag coming back. Without it a layer
  // disabled just after its bs_sos could show drained and drop its busy
  // flags while that symbol is still on its way.
  always_comb begin
    for (int layer = 0; layer < 8; layer++) begin
      in_flight[layer] = port_valid && port_sos && port_take[layer];
      for (int index = 0; index < DEPTH; index++)
        in_flight[layer] |= entry_valid[index] && entry[index][32] && entry[index][42 + layer];
      in_flight[layer] |= west_valid && west_sos && lane_take[layer];
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 8; layer++) begin
      if (!rst_n)
        settle[layer] <= 3'd0;
      else if (in_flight[layer])
        settle[layer] <= SETTLE;
      else if (settle[layer] != 3'd0)
        settle[layer] <= settle[layer] - 3'd1;
    end
  end

  always_comb begin
    for (int layer = 0; layer < 8; layer++)
      sos_pending[layer] = in_flight[layer] || settle[layer] != 3'd0;
  end

endmodule
