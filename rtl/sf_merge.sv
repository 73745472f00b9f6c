// Result merge of one result port. Each cycle it takes, round robin, one
// slice whose result landing head is for this port, expands the sharers to the
// core mask, rebuilds the line address and applies the tracking override.
// Results leave through a two-entry output stage. The merge pushes only while
// the second entry is empty, which it knows from a flop, and the port's ready
// only moves the two entries.
module sf_merge
  import sf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 track_en,
  input  logic [NUM_SLICES-1:0]                head_valid,
  input  logic [NUM_SLICES-1:0][PORT_W-1:0]    head_port,
  input  logic [NUM_SLICES-1:0]                head_hit,
  input  logic [NUM_SLICES-1:0][SHARERS_W-1:0] head_sharers,
  input  logic [NUM_SLICES-1:0][SET_W-1:0]     head_set,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]     head_tag,
  input  logic [NUM_SLICES-1:0][CORE_W-1:0]    head_core,
  input  logic [NUM_SLICES-1:0][OP_W-1:0]      head_op,
  output logic [NUM_SLICES-1:0]                pop,
  output logic                                 rsp_valid,
  input  logic                                 rsp_ready,
  output logic [CORES-1:0]                     rsp_mask,
  output logic                                 rsp_hit,
  output logic [ADDR_W-1:0]                    rsp_addr,
  output logic [CORE_W-1:0]                    rsp_core,
  output logic [OP_W-1:0]                      rsp_op
);

  localparam int RESULT_W = CORES + 1 + ADDR_W + CORE_W + OP_W;
  localparam int LINE_W = TAG_W + SET_W;
  localparam int SELECT_COPIES = 8;

  function automatic logic [NUM_SLICES-1:0] lowest(input logic [NUM_SLICES-1:0] bits);
    return bits & (~bits + NUM_SLICES'(1));
  endfunction

  logic [NUM_SLICES-1:0]    candidate;
  logic [NUM_SLICES-1:0]    chosen;
  logic [NUM_SLICES-1:0]    priority_q;
  logic                     push;
  logic                     chosen_hit;
  logic [SHARERS_W-1:0]     chosen_sharers;
  logic [SET_W-1:0]         chosen_set;
  logic [TAG_W-1:0]         chosen_tag;
  logic [CORE_W-1:0]        chosen_core;
  logic [OP_W-1:0]          chosen_op;
  logic [SLICE_W-1:0]       chosen_slice;
  logic [LINE_W-1:0]        chosen_line;
  logic [CORES-1:0]         expanded;
  logic [RESULT_W-1:0]      result;
  logic                     out_valid_q;
  logic                     skid_valid_q;
  logic                     taken;
  logic                     out_load;
  logic                     skid_load;
  logic                     out_clk;
  logic                     skid_clk;
  logic                     skid_valid_next;
  logic [SELECT_COPIES-1:0] skid_select_q;
  logic [RESULT_W-1:0]      out_next;
  logic [RESULT_W-1:0]      out_q;
  logic [RESULT_W-1:0]      skid_q;

  // round robin over landing heads for this port
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidate[s] = head_valid[s] && (head_port[s] == PORT_W'(PORT));
    end
    if (|(candidate & priority_q)) begin
      chosen = lowest(candidate & priority_q);
    end else begin
      chosen = lowest(candidate);
    end
  end

  // A full skid entry holds the merge back at the push and the pops only, so
  // that it stays out of the choice that selects the result word.
  assign push = (|candidate) && !skid_valid_q;
  assign pop = skid_valid_q ? '0 : chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '1;
    end else if (push) begin
      priority_q <= ~((chosen << 1) - NUM_SLICES'(1));
    end
  end

  // chosen head
  always_comb begin
    chosen_hit = 1'b0;
    chosen_sharers = '0;
    chosen_set = '0;
    chosen_tag = '0;
    chosen_core = '0;
    chosen_op = '0;
    chosen_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (chosen[s]) begin
        chosen_hit = chosen_hit | head_hit[s];
        chosen_sharers = chosen_sharers | head_sharers[s];
        chosen_set = chosen_set | head_set[s];
        chosen_tag = chosen_tag | head_tag[s];
        chosen_core = chosen_core | head_core[s];
        chosen_op = chosen_op | head_op[s];
        chosen_slice = chosen_slice | SLICE_W'(s);
      end
    end
  end

  sf_expand u_expand (
    .sharers (chosen_sharers),
    .mask    (expanded)
  );

  // While tracking is off every result names all cores.
  assign chosen_line = {chosen_tag, chosen_set};
  assign result = {
    track_en ? expanded : {CORES{1'b1}},
    chosen_hit || !track_en,
    chosen_line,
    chosen_slice ^ address_fold(chosen_line),
    chosen_core,
    chosen_op
  };

  // output stage
  assign taken = out_valid_q && rsp_ready;
  assign out_load = (taken || !out_valid_q) && (skid_valid_q || push);
  assign skid_load = push && out_valid_q && !taken;

  sf_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  sf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // The skid flag has copies that select the output word a few bits each.
  always_comb begin
    for (int b = 0; b < RESULT_W; b++) begin
      out_next[b] = skid_select_q[b * SELECT_COPIES / RESULT_W] ? skid_q[b] : result[b];
    end
  end

  always_ff @(posedge out_clk) begin
    out_q <= out_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= result;
  end

  assign skid_valid_next = skid_load || (skid_valid_q && !taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_select_q <= '0;
    end else begin
      out_valid_q <= out_load || (out_valid_q && !taken);
      skid_valid_q <= skid_valid_next;
      skid_select_q <= {SELECT_COPIES{skid_valid_next}};
    end
  end

  assign rsp_valid = out_valid_q;
  assign {rsp_mask, rsp_hit, rsp_addr, rsp_core, rsp_op} = out_q;

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  merge_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ((pop & ~head_valid) == '0));
  merge_skid_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (skid_load) |-> !skid_valid_q);
  merge_skid_copies: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) |-> (skid_select_q == {SELECT_COPIES{skid_valid_q}}));

endmodule
