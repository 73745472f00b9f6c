// Back-invalidation arbiter. Round robin over the eviction landing heads of
// the eight slices, it rebuilds the victim's line address and expands its
// sharers into a two-entry output stage, which works as the merge's does. A
// landing entry is freed when it moves into the output stage, and each
// handshake on binv_ is reported to the record's slice, which then drops its
// copy.
module sf_binv
  import sf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [NUM_SLICES-1:0]                head_valid,
  input  logic [NUM_SLICES-1:0][SET_W-1:0]     head_set,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]     head_tag,
  input  logic [NUM_SLICES-1:0][SHARERS_W-1:0] head_sharers,
  output logic [NUM_SLICES-1:0]                pop,
  output logic [NUM_SLICES-1:0]                done,
  output logic                                 binv_valid,
  input  logic                                 binv_ready,
  output logic [ADDR_W-1:0]                    binv_addr,
  output logic [CORES-1:0]                     binv_mask
);

  localparam int RECORD_W = SLICE_W + ADDR_W + CORES;
  localparam int LINE_W = TAG_W + SET_W;
  localparam int SELECT_COPIES = 8;

  function automatic logic [NUM_SLICES-1:0] lowest(input logic [NUM_SLICES-1:0] bits);
    return bits & (~bits + NUM_SLICES'(1));
  endfunction

  logic [NUM_SLICES-1:0]    candidate;
  logic [NUM_SLICES-1:0]    chosen;
  logic [NUM_SLICES-1:0]    priority_q;
  logic                     push;
  logic [SHARERS_W-1:0]     chosen_sharers;
  logic [SET_W-1:0]         chosen_set;
  logic [TAG_W-1:0]         chosen_tag;
  logic [SLICE_W-1:0]       chosen_slice;
  logic [LINE_W-1:0]        chosen_line;
  logic [CORES-1:0]         expanded;
  logic [RECORD_W-1:0]      record;
  logic                     out_valid_q;
  logic                     skid_valid_q;
  logic                     taken;
  logic                     out_load;
  logic                     skid_load;
  logic                     out_clk;
  logic                     skid_clk;
  logic                     skid_valid_next;
  logic [SELECT_COPIES-1:0] skid_select_q;
  logic [RECORD_W-1:0]      out_next;
  logic [RECORD_W-1:0]      out_q;
  logic [RECORD_W-1:0]      skid_q;
  logic [SLICE_W-1:0]       out_slice;

  // round robin over the eviction landing heads
  always_comb begin
    candidate = head_valid;
    if (|(candidate & priority_q)) begin
      chosen = lowest(candidate & priority_q);
    end else begin
      chosen = lowest(candidate);
    end
  end

  // A full skid entry holds the arbiter back at the push and the pops only,
  // so that it stays out of the choice that selects the record.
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
    chosen_sharers = '0;
    chosen_set = '0;
    chosen_tag = '0;
    chosen_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (chosen[s]) begin
        chosen_sharers = chosen_sharers | head_sharers[s];
        chosen_set = chosen_set | head_set[s];
        chosen_tag = chosen_tag | head_tag[s];
        chosen_slice = chosen_slice | SLICE_W'(s);
      end
    end
  end

  sf_expand u_expand (
    .sharers (chosen_sharers),
    .mask    (expanded)
  );

  assign chosen_line = {chosen_tag, chosen_set};
  assign record = {chosen_slice, chosen_line, chosen_slice ^ address_fold(chosen_line), expanded};

  // output stage
  assign taken = out_valid_q && binv_ready;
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
    for (int b = 0; b < RECORD_W; b++) begin
      out_next[b] = skid_select_q[b * SELECT_COPIES / RECORD_W] ? skid_q[b] : record[b];
    end
  end

  always_ff @(posedge out_clk) begin
    out_q <= out_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= record;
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

  assign binv_valid = out_valid_q;
  assign {out_slice, binv_addr, binv_mask} = out_q;

  // handshake reported to the record's slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      done[s] = taken && (out_slice == SLICE_W'(s));
    end
  end

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  binv_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ((pop & ~head_valid) == '0));
  binv_skid_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (skid_load) |-> !skid_valid_q);
  binv_skid_copies: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) |-> (skid_select_q == {SELECT_COPIES{skid_valid_q}}));

endmodule
