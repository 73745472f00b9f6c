// Request side of a slice. Requests land in the port register and wait in a small
// FIFO, or go straight on while it is empty. A request issues only in the cycle
// before a tag and vector read slot, and only when it can reserve a result queue
// entry and, for ADD and CLAIM, an eviction queue entry.
module sf_slice_input
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [SET_W-1:0]  in_set,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [CORE_W-1:0] in_core,
  input  logic [OP_W-1:0]   in_op,
  input  logic [PORT_W-1:0] in_port,
  output logic              in_credit,

  input  logic              init_done,
  input  logic              result_sent,
  input  logic              evict_released,
  input  logic              evict_freed,

  output logic              s0_valid,
  output logic              s1_valid,
  output logic              s1_write,
  output logic [SET_W-1:0]  request_set,
  output logic [TAG_W-1:0]  request_tag,
  output logic [CORE_W-1:0] request_core,
  output logic [OP_W-1:0]   request_op,
  output logic [PORT_W-1:0] request_port
);

  localparam int FIELD_SET = 0;
  localparam int FIELD_TAG = FIELD_SET + SET_W;
  localparam int FIELD_CORE = FIELD_TAG + TAG_W;
  localparam int FIELD_OP = FIELD_CORE + CORE_W;
  localparam int FIELD_PORT = FIELD_OP + OP_W;
  localparam int REQUEST_W = FIELD_PORT + PORT_W;
  localparam int INDEX_W = $clog2(INPUT_DEPTH);
  localparam int RESULT_COUNT_W = $clog2(RESULT_DEPTH + 1);
  localparam int EVICT_COUNT_W = $clog2(EVICT_DEPTH + 1);

  logic                      phase;
  logic                      link_valid;
  logic [REQUEST_W-1:0]      link_request;
  logic [REQUEST_W-1:0]      fifo_entry [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0]    entry_clock;
  logic [INDEX_W-1:0]        write_index;
  logic [INDEX_W-1:0]        read_index;
  logic [INDEX_W:0]          fifo_count;
  logic                      fifo_empty;
  logic [REQUEST_W-1:0]      head;
  logic                      head_valid;
  logic [OP_W-1:0]           head_op;
  logic                      head_allocates;
  logic [RESULT_COUNT_W-1:0] result_used;
  logic [EVICT_COUNT_W-1:0]  evict_used;
  logic                      result_room;
  logic                      evict_room;
  logic                      issue;
  logic                      push;
  logic                      pop;
  logic                      request_clock;

  // The phase is high in the cycles that end with a tag and vector read edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_request <= {in_port, in_op, in_core, in_tag, in_set};
  end

  // issue decision
  assign fifo_empty = fifo_count == '0;
  assign head = fifo_empty ? link_request : fifo_entry[read_index];
  assign head_valid = link_valid | ~fifo_empty;
  assign head_op = head[FIELD_OP +: OP_W];
  assign head_allocates = (head_op == OP_ADD) | (head_op == OP_CLAIM);
  assign result_room = result_used < RESULT_COUNT_W'(RESULT_DEPTH);
  // An entry that the top frees in this cycle can be reserved again at once.
  assign evict_room = (evict_used < EVICT_COUNT_W'(EVICT_DEPTH)) | evict_freed;
  assign issue = ~phase & head_valid & result_room & (evict_room | ~head_allocates);

  assign push = link_valid & ~(issue & fifo_empty);
  assign pop = issue & ~fifo_empty;

  // FIFO
  for (genvar entry = 0; entry < INPUT_DEPTH; entry++) begin : g_entry
    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_index == INDEX_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    logic [REQUEST_W-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= link_request;
    end

    assign fifo_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fifo_count <= fifo_count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  // request register, held through S0 and S1
  sf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_set <= head[FIELD_SET +: SET_W];
    request_tag <= head[FIELD_TAG +: TAG_W];
    request_core <= head[FIELD_CORE +: CORE_W];
    request_op <= head_op;
    request_port <= head[FIELD_PORT +: PORT_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
      s1_write <= s0_valid & (request_op == OP_ADD || request_op == OP_CLAIM || request_op == OP_REMOVE_LAST
                              || request_op == OP_FLUSH);
      in_credit <= issue;
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_used <= '0;
      evict_used <= '0;
    end else begin
      result_used <= result_used + RESULT_COUNT_W'(issue) - RESULT_COUNT_W'(result_sent);
      evict_used <= evict_used + EVICT_COUNT_W'(issue & head_allocates)
                    - EVICT_COUNT_W'(evict_released) - EVICT_COUNT_W'(evict_freed);
    end
  end

  // checks
  // They wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  no_request_before_init : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (in_valid) |-> init_done)
    else $error("request arrived before initialization finished");

  issue_every_other_cycle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (issue) |=> !issue)
    else $error("two issues in consecutive cycles");

  fifo_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) && (push) |-> fifo_count < (INDEX_W + 1)'(INPUT_DEPTH))
    else $error("input FIFO overflow");

  result_reservation_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) |-> (result_used <= RESULT_COUNT_W'(RESULT_DEPTH)))
    else $error("result reservations exceed the queue");

  evict_reservation_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) |-> (evict_used <= EVICT_COUNT_W'(EVICT_DEPTH)))
    else $error("eviction reservations exceed the queue");

endmodule
