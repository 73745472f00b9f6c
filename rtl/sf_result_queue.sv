// Result queue of a slice. S2 writes one entry per request, and the head goes to the
// hub's landing buffer whenever the slice holds a landing credit. An entry is free
// again as soon as it is sent, because the issue reservation counts from there.
module sf_result_queue
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic                  push_hit,
  input  logic [SHARERS_W-1:0]  push_sharers,
  input  logic [SET_W-1:0]      push_set,
  input  logic [TAG_W-1:0]      push_tag,
  input  logic [CORE_W-1:0]     push_core,
  input  logic [OP_W-1:0]       push_op,
  input  logic [PORT_W-1:0]     push_port,
  output logic                  sent,

  output logic                  rsp_valid,
  output logic                  rsp_hit,
  output logic [SHARERS_W-1:0]  rsp_sharers,
  output logic [SET_W-1:0]      rsp_set,
  output logic [TAG_W-1:0]      rsp_tag,
  output logic [CORE_W-1:0]     rsp_core,
  output logic [OP_W-1:0]       rsp_op,
  output logic [PORT_W-1:0]     rsp_port,
  input  logic                  rsp_credit
);

  localparam int ENTRY_W = 1 + SHARERS_W + SET_W + TAG_W + CORE_W + OP_W + PORT_W;
  localparam int INDEX_W = $clog2(RESULT_DEPTH);
  localparam int COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RESULT_LANDING + 1);

  logic [ENTRY_W-1:0]  entry [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0]    entry_clock;
  logic [INDEX_W-1:0]  tail;
  logic [INDEX_W-1:0]  head;
  logic [COUNT_W-1:0]  count;
  logic [CREDIT_W-1:0] credits;
  logic                credit_return;
  logic                output_clock;

  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == INDEX_W'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= {push_port, push_op, push_core, push_tag, push_set, push_sharers, push_hit};
    end

    assign entry[index] = stored;
  end

  assign sent = (count != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      credits <= CREDIT_W'(RESULT_LANDING);
      credit_return <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_W'(RESULT_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (sent) begin
        head <= (head == INDEX_W'(RESULT_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(sent);
      credits <= credits - CREDIT_W'(sent) + CREDIT_W'(credit_return);
      credit_return <= rsp_credit;
      rsp_valid <= sent;
    end
  end

  // link register
  sf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sent),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {rsp_port, rsp_op, rsp_core, rsp_tag, rsp_set, rsp_sharers, rsp_hit} <= entry[head];
  end

  // checks
  // They wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (push) |-> count < COUNT_W'(RESULT_DEPTH))
    else $error("result queue overflow");

  credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) && (credit_return) |-> credits != CREDIT_W'(RESULT_LANDING))
    else $error("more result credits returned than sent");

endmodule
