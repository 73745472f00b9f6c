// Register file and error counters on clk. The address decode and the event
// counts are registered, so an access strobe must come at least one cycle
// after its address settles.
module sf_regs
  import sf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               access,
  input  logic                               write,
  input  logic [15:0]                        addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                        rdata,
  output logic                               error,
  input  logic                               init_done,
  input  logic [NUM_SLICES-1:0]              parity_flag,
  input  logic [NUM_SLICES-1:0][PTR_W:0]     pool_free,
  input  logic [NUM_PORTS-1:0]               opcode_error,
  input  logic [NUM_SLICES-1:0]              parity_error,
  output logic                               track_en,
  output logic [2:0]                         inject
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_OPCODE_ERRORS = 16'h000C;
  localparam logic [15:0] ADDR_PARITY_ERRORS = 16'h0010;
  localparam logic [10:0] ADDR_POOL_FREE = 11'h001;

  // A counter adds from its own flops, and a clearing write, which comes late
  // from the register port, only picks the result.
  function automatic logic [31:0] add_events(input logic [31:0] count, input logic [3:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(events);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [2:0] count_ports(input logic [NUM_PORTS-1:0] pulses);
    logic [2:0] count;
    count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      count = count + 3'(pulses[p]);
    end
    return count;
  endfunction

  function automatic logic [3:0] count_slices(input logic [NUM_SLICES-1:0] pulses);
    logic [3:0] count;
    count = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      count = count + 4'(pulses[s]);
    end
    return count;
  endfunction

  logic [3:0]  ctrl_q;
  logic [31:0] opcode_errors_q;
  logic [31:0] parity_errors_q;
  logic        clear_opcode_errors;
  logic        clear_parity_errors;
  logic [2:0]  opcode_events_q;
  logic [3:0]  parity_events_q;
  logic        select_id_q;
  logic        select_ctrl_q;
  logic        select_status_q;
  logic        select_opcode_errors_q;
  logic        select_parity_errors_q;
  logic        select_pool_free_q;
  logic [2:0]  pool_index_q;
  logic        known;
  logic        read_only;
  logic [31:0] value;
  logic [7:0]  revision;

  // decode
  always_ff @(posedge clk) begin
    select_id_q <= addr == ADDR_ID;
    select_ctrl_q <= addr == ADDR_CTRL;
    select_status_q <= addr == ADDR_STATUS;
    select_opcode_errors_q <= addr == ADDR_OPCODE_ERRORS;
    select_parity_errors_q <= addr == ADDR_PARITY_ERRORS;
    select_pool_free_q <= (addr[15:5] == ADDR_POOL_FREE) && (addr[1:0] == 2'b00);
    pool_index_q <= addr[4:2];
  end

  assign known = select_id_q || select_ctrl_q || select_status_q || select_opcode_errors_q
              || select_parity_errors_q || select_pool_free_q;
  assign read_only = select_id_q || select_status_q || select_pool_free_q;
  assign error = !known || (write && read_only);

  // revision field
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    sf_tie_cell #(
      .VALUE (BLOCK_ID[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  // read data
  always_comb begin
    value = '0;
    if (select_id_q) begin
      value = {BLOCK_ID[31:8], revision};
    end
    if (select_ctrl_q) begin
      value[3:0] = ctrl_q;
    end
    if (select_status_q) begin
      value[0] = init_done;
      value[8 +: NUM_SLICES] = parity_flag;
    end
    if (select_opcode_errors_q) begin
      value = opcode_errors_q;
    end
    if (select_parity_errors_q) begin
      value = parity_errors_q;
    end
    if (select_pool_free_q) begin
      value[PTR_W:0] = pool_free[pool_index_q];
    end
  end

  assign rdata = (write || !known) ? '0 : value;

  // A write clears a counter. Events counted in the same cycle are kept.
  assign clear_opcode_errors = access && write && select_opcode_errors_q;
  assign clear_parity_errors = access && write && select_parity_errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      opcode_events_q <= '0;
      parity_events_q <= '0;
      opcode_errors_q <= '0;
      parity_errors_q <= '0;
    end else begin
      if (access && write && select_ctrl_q) begin
        ctrl_q <= wdata[3:0];
      end
      opcode_events_q <= count_ports(opcode_error);
      parity_events_q <= count_slices(parity_error);
      opcode_errors_q <= clear_opcode_errors ? 32'(opcode_events_q) : add_events(opcode_errors_q, 4'(opcode_events_q));
      parity_errors_q <= clear_parity_errors ? 32'(parity_events_q) : add_events(parity_errors_q, parity_events_q);
    end
  end

  assign track_en = ctrl_q[0];
  assign inject = ctrl_q[3:1];

endmodule
