// Config bus from the register file to the partitions.
//
// A threshold or N_PRB write goes out as one config write. A LAYER_EN write
// goes out as eight, one for each layer (address 256 + l), on the eight
// cycles after the register changes. The source register is followed by one
// copy for each half of the spine.
module top_cfg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_write,
  input  logic [9:0]  cfg_write_addr,
  input  logic [8:0]  cfg_write_data,
  input  logic        en_write,
  input  logic [7:0]  layer_en,
  output logic        busy,

  output logic        west_valid,
  output logic [9:0]  west_addr,
  output logic [15:0] west_data,
  output logic        east_valid,
  output logic [9:0]  east_addr,
  output logic [15:0] east_data
);

  logic       enable_run;
  logic [2:0] enable_layer;
  logic       source_valid;
  logic [9:0] source_addr;
  logic [8:0] source_data;
  logic [8:0] west_value;
  logic [8:0] east_value;

  // The bridge takes no new access while busy, so a second write never
  // meets a running enable sequence.
  assign busy = enable_run;

  // Enable sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_run   <= 1'b0;
      enable_layer <= 3'd0;
    end else if (en_write) begin
      enable_run   <= 1'b1;
      enable_layer <= 3'd0;
    end else if (enable_run) begin
      enable_run   <= enable_layer != 3'd7;
      enable_layer <= enable_layer + 3'd1;
    end
  end

  // Source register
  always_ff @(posedge clk) begin
    if (!rst_n)
      source_valid <= 1'b0;
    else
      source_valid <= cfg_write || enable_run;
  end

  // Address and data come from the APB request register in pclk, so they are
  // loaded only with a write, never on an idle cycle.
  always_ff @(posedge clk) begin
    if (enable_run) begin
      source_addr <= {7'b0100000, enable_layer};
      source_data <= {8'd0, layer_en[enable_layer]};
    end else if (cfg_write) begin
      source_addr <= cfg_write_addr;
      source_data <= cfg_write_data;
    end
  end

  // Spine copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= source_valid;
      east_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_addr  <= source_addr;
    west_value <= source_data;
    east_addr  <= source_addr;
    east_value <= source_data;
  end

  assign west_data = {7'd0, west_value};
  assign east_data = {7'd0, east_value};

endmodule
