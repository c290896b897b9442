// APB bridge between pclk and the clk-side register file.
//
// The pclk side holds only the APB slave and a request register. It raises
// req_q with the access in the request register, and the clk side answers by
// raising ack_q once it has done the access and loaded its answer registers.
// Both levels cross through sync_2ff, and each side lowers its level only
// after seeing the other's high, so the handshake is four-phase. The answer
// is copied into the APB output registers once ack has crossed. While the
// core is in reset, as seen through core_up, an access ends at once with
// pslverr.
module top_apb (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        reg_hold
);

  logic        req_q;
  logic        ack_q;
  logic        ack_seen;
  logic        req_seen;
  logic        core_up;
  logic        armed_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;
  logic        write_q;
  logic [31:0] rdata_q;
  logic        err_q;

  // Synchronizers
  // None of the three is reset. Each must show the other side's real level
  // right after its own reset, because that is what the four-phase restart
  // waits for; a reset value of 0 would look like a finished handshake.
  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_seen)
  );

  sync_2ff u_core_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_seen)
  );

  // APB slave
  assign start = psel && !pready_q && !req_q && core_up && !ack_seen;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else if (pready_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (req_q) begin
      // an answer that has crossed is used even if the reset flag arrives with it
      if (ack_seen) begin
        req_q     <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= err_q;
        prdata_q  <= rdata_q;
      end else if (!core_up) begin
        req_q     <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= 32'd0;
      end
    end else if (psel && !core_up) begin
      pready_q  <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q  <= 32'd0;
    end else if (start) begin
      req_q <= 1'b1;
    end
  end

  // Request register
  always_ff @(posedge pclk) begin
    if (start) begin
      addr_q  <= paddr;
      wdata_q <= pwdata[15:0];
      write_q <= pwrite;
    end
  end

  // APB outputs
  assign pready  = pready_q && prst_n;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // Core side
  // armed_q stays low after a core reset until the request has been seen low,
  // so a request raised before the reset is never taken after it.
  assign reg_access = armed_q && req_seen && !ack_q && !reg_hold;
  assign reg_write  = write_q;
  assign reg_addr   = addr_q;
  assign reg_wdata  = wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      if (!req_seen)
        armed_q <= 1'b1;
      if (reg_access)
        ack_q <= 1'b1;
      else if (!req_seen)
        ack_q <= 1'b0;
    end
  end

  // Answer registers
  // Not reset, so an access answered just before a core reset still returns
  // its data. They change only when a new request is taken.
  always_ff @(posedge clk) begin
    if (reg_access) begin
      rdata_q <= reg_rdata;
      err_q   <= reg_error;
    end
  end

  logic unused_pwdata;
  assign unused_pwdata = ^{penable, pwdata[31:16]};

endmodule
