// Input stage of one request port. A head register and a skid register sit
// behind the pins, and ready comes from a flop that is high while the skid
// register will be empty, so one request can still land after the head
// stalls. The slice number is hashed from the address on its way in, and the
// head moves into the dispatch buffer whenever that buffer has a free entry.
module sf_ingress
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  init_done,
  input  logic                  port_valid,
  output logic                  port_ready,
  input  logic [ADDR_W-1:0]     port_addr,
  input  logic [CORE_W-1:0]     port_core,
  input  logic [OP_W-1:0]       port_op,
  input  logic                  dispatch_room,
  output logic                  write_valid,
  output logic [SLICE_W-1:0]    write_slice,
  output logic [NUM_SLICES-1:0] write_slice_onehot,
  output logic [SET_W-1:0]      write_set,
  output logic [TAG_W-1:0]      write_tag,
  output logic [CORE_W-1:0]     write_core,
  output logic [OP_W-1:0]       write_op,
  output logic                  opcode_error
);

  localparam int LINE_W = SET_W + TAG_W;
  localparam int REQUEST_W = NUM_SLICES + SLICE_W + LINE_W + CORE_W + OP_W;
  localparam int FIELD_OP = 0;
  localparam int FIELD_CORE = FIELD_OP + OP_W;
  localparam int FIELD_LINE = FIELD_CORE + CORE_W;
  localparam int FIELD_SLICE = FIELD_LINE + LINE_W;
  localparam int FIELD_ONEHOT = FIELD_SLICE + SLICE_W;

  logic                 accept;
  logic                 head_move;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_q;
  logic                 skid_valid_q;
  logic                 head_valid_next;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;
  logic [REQUEST_W-1:0] port_request;
  logic [REQUEST_W-1:0] head_q;
  logic [REQUEST_W-1:0] skid_q;
  logic [LINE_W-1:0]    head_line;
  logic [SLICE_W-1:0]   port_slice;

  // Slice hash on the way in. The slice is also kept one-hot, because the
  // dispatch buffer decodes it on its critical path.
  assign port_slice = port_addr[SLICE_W-1:0] ^ address_fold(port_addr[ADDR_W-1:SLICE_W]);
  assign port_request = {
    NUM_SLICES'(1) << port_slice,
    port_slice,
    port_addr[ADDR_W-1:SLICE_W],
    port_core,
    port_op
  };

  assign accept = port_valid && port_ready;
  assign head_move = head_valid_q && dispatch_room;

  // head takes the skid entry first, else the port
  assign head_load = (!head_valid_q || head_move) && (skid_valid_q || accept);
  assign skid_load = accept && (skid_valid_q || (head_valid_q && !head_move));
  assign head_valid_next = head_load || (head_valid_q && !head_move);
  assign skid_valid_next = skid_load || (skid_valid_q && !head_load);

  sf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  sf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : port_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= port_request;
  end

  // ready is held low until every slice has initialized
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      port_ready <= init_done && !skid_valid_next;
    end
  end

  // dispatch write
  assign head_line = head_q[FIELD_LINE +: LINE_W];
  assign write_valid = head_move;
  assign write_slice = head_q[FIELD_SLICE +: SLICE_W];
  assign write_slice_onehot = head_q[FIELD_ONEHOT +: NUM_SLICES];
  assign write_set = head_line[0 +: SET_W];
  assign write_tag = head_line[SET_W +: TAG_W];
  assign write_core = head_q[FIELD_CORE +: CORE_W];
  assign write_op = head_q[FIELD_OP +: OP_W];

  // Opcodes 6 and 7 are reserved. One is counted at its transfer on the
  // port, from a flop beside the port's input registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode_error <= 1'b0;
    end else begin
      opcode_error <= accept && port_op[2] && port_op[1];
    end
  end

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) && (skid_load) |-> (!skid_valid_q || head_load));

endmodule
