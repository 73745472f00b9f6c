// Four-phase register port between cfg_clk and the register file on clk.
// The request crosses through a synchronizer, and the address, write flag and
// write data cross beside it as held data, because they are captured when the
// request rises and stay still while it is high. The acknowledge returns the
// same way with the read data and error held. The clk side resets from
// cfg_rst_n only, so a reset of rst_n alone never breaks a handshake, and an
// access that finds the register file in reset is refused with an error.
module sf_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        logic_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_q;
  logic        write_hold_q;
  logic [15:0] addr_hold_q;
  logic [31:0] wdata_hold_q;
  logic        request_seen;
  logic        start;
  logic        busy_q;
  logic        settle_q;
  logic        strobe;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        ack_seen;
  logic        ack_out_q;

  // cfg_clk side, request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!request_q) begin
      write_hold_q <= reg_write;
      addr_hold_q <= reg_addr;
      wdata_hold_q <= reg_wdata;
    end
  end

  // clk side
  sf_sync u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  assign start = request_seen && !busy_q && !ack_q;

  // The register file decodes the held address one cycle before the access,
  // so the strobe comes two cycles after the start.
  //
  // Refusal is judged in the strobe cycle. Say rst_n rises between clk edges
  // E0 and E1. Its synchronizer releases at E2, or at E3 if its first stage
  // goes metastable, and the register file's own reset flop one edge later,
  // so logic_rst_n is high from E4 on at the latest. A reg_req that rises
  // after rst_n is captured on cfg_clk after rst_n has risen too, so the
  // request synchronizer shows it at E2 at the earliest: start in the cycle
  // after E2, settle after E3, strobe after E4. Such an access is always
  // performed.
  assign strobe = busy_q && !settle_q;
  assign access = strobe && logic_rst_n;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= write_hold_q;
      access_addr <= addr_hold_q;
      access_wdata <= wdata_hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      busy_q <= 1'b0;
      settle_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
    end else begin
      settle_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end
      if (strobe) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
        rdata_q <= logic_rst_n ? access_rdata : '0;
        error_q <= !logic_rst_n || access_error;
      end
      if (ack_q && !request_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // cfg_clk side, acknowledge
  sf_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_out_q <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      ack_out_q <= ack_seen;
      if (ack_seen && !ack_out_q) begin
        reg_rdata <= rdata_q;
        reg_error <= error_q;
      end
    end
  end

  assign reg_ack = ack_out_q;

endmodule
