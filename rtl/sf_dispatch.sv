// Dispatch buffer of one request port. Requests wait here until the
// allocator moves them onto their slice's link, and an age matrix orders the
// entries. For every slice the buffer offers its oldest entry for that slice
// from flops, updated each cycle from the second-oldest entry, so the
// allocator starts from registers. One port's requests to one slice leave in
// order while requests to other slices may pass them.
module sf_dispatch
  import sf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  output logic                                          room,
  input  logic                                          write_valid,
  input  logic [SLICE_W-1:0]                            write_slice,
  input  logic [NUM_SLICES-1:0]                         write_slice_onehot,
  input  logic [SET_W-1:0]                              write_set,
  input  logic [TAG_W-1:0]                              write_tag,
  input  logic [CORE_W-1:0]                             write_core,
  input  logic [OP_W-1:0]                               write_op,
  output logic [NUM_SLICES-1:0]                         offered,
  output logic [NUM_SLICES-1:0][DISPATCH_DEPTH-1:0]     offer,
  output logic [DISPATCH_DEPTH-1:0][DISPATCH_DEPTH-1:0] older,
  input  logic [DISPATCH_DEPTH-1:0]                     pick,
  input  logic [NUM_SLICES-1:0]                         pick_slice,
  output logic [SET_W-1:0]                              issue_set,
  output logic [TAG_W-1:0]                              issue_tag,
  output logic [CORE_W-1:0]                             issue_core,
  output logic [OP_W-1:0]                               issue_op
);

  localparam int DEPTH = DISPATCH_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int ENTRY_W = SET_W + TAG_W + CORE_W + OP_W;
  localparam int FIELD_OP = 0;
  localparam int FIELD_CORE = FIELD_OP + OP_W;
  localparam int FIELD_TAG = FIELD_CORE + CORE_W;
  localparam int FIELD_SET = FIELD_TAG + TAG_W;

  // position of the pair (i, j), i < j, in the upper triangle
  function automatic int pair(input int i, input int j);
    return i * DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic [DEPTH-1:0] offered_anywhere(input logic [NUM_SLICES-1:0][DEPTH-1:0] offers);
    offered_anywhere = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      offered_anywhere = offered_anywhere | offers[s];
    end
  endfunction

  logic [DEPTH-1:0]                 valid_q;
  logic [PAIRS-1:0]                 age_q;
  logic [DEPTH-1:0][SLICE_W-1:0]    slice_q;
  logic [DEPTH-1:0][ENTRY_W-1:0]    entry_q;
  logic [DEPTH-1:0]                 free_first;
  logic [DEPTH-1:0]                 load;
  logic [DEPTH-1:0]                 entry_clk;
  logic [ENTRY_W-1:0]               write_entry;
  logic [ENTRY_W-1:0]               issue_entry;
  logic [DEPTH-1:0]                 pick_q;
  logic [NUM_SLICES-1:0]            offered_q;
  logic [NUM_SLICES-1:0][DEPTH-1:0] offer_q;
  logic [NUM_SLICES-1:0][DEPTH-1:0] member;
  logic [DEPTH-1:0]                 waiting;
  logic [DEPTH-1:0]                 offered_entry_q;
  logic [DEPTH-1:0]                 offered_entry_next;
  logic [DEPTH-1:0]                 slice_picked;
  logic                             write_offered;
  logic [DEPTH-1:0]                 next_oldest;
  logic [NUM_SLICES-1:0][DEPTH-1:0] second;
  logic [NUM_SLICES-1:0]            write_to;
  logic [NUM_SLICES-1:0][DEPTH-1:0] offer_kept;
  logic [NUM_SLICES-1:0][DEPTH-1:0] offer_moved;
  logic [NUM_SLICES-1:0]            offered_kept;
  logic [NUM_SLICES-1:0]            offered_moved;
  logic [NUM_SLICES-1:0][DEPTH-1:0] oldest;
  logic [NUM_SLICES-1:0]            oldest_any;

  assign room = !(&valid_q);

  // lowest free entry takes the write
  assign free_first = ~valid_q & (valid_q + DEPTH'(1));
  assign load = write_valid ? free_first : '0;
  assign write_entry = {write_set, write_tag, write_core, write_op};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ENTRY_W-1:0] data_q;
    logic [SLICE_W-1:0] entry_slice_q;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= write_entry;
      entry_slice_q <= write_slice;
    end

    assign entry_q[e] = data_q;
    assign slice_q[e] = entry_slice_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~pick) | load;
    end
  end

  // A new entry is younger than every entry held. Bits of free entries are
  // never read, so the matrix needs no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (load[i]) begin
          age_q[pair(i, j)] <= 1'b0;
        end else if (load[j]) begin
          age_q[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // older[f][e]: entry f came before entry e
  always_comb begin
    older = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        older[i][j] = age_q[pair(i, j)];
        older[j][i] = !age_q[pair(i, j)];
      end
    end
  end

  // Second-oldest entry of each slice, ready before the allocator decides.
  // It is the oldest of the entries that are not offered now, compared
  // within their own slice only.
  always_comb begin
    waiting = valid_q & ~offered_entry_q;
    for (int e = 0; e < DEPTH; e++) begin
      next_oldest[e] = waiting[e];
      for (int f = 0; f < DEPTH; f++) begin
        if (f != e && waiting[f] && (slice_q[f] == slice_q[e]) && older[f][e]) begin
          next_oldest[e] = 1'b0;
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        second[s][e] = next_oldest[e] && (slice_q[e] == SLICE_W'(s));
      end
    end
    write_to = write_valid ? write_slice_onehot : '0;
  end

  // next offers, with the entry leaving now or without
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_kept[s] = offer_q[s];
      offered_kept[s] = offered_q[s] || write_to[s];
      if (write_to[s] && !offered_q[s]) begin
        offer_kept[s] = load;
      end
      offer_moved[s] = second[s];
      offered_moved[s] = (|second[s]) || write_to[s];
      if (write_to[s] && !(|second[s])) begin
        offer_moved[s] = load;
      end
    end
  end

  // Entries offered next, as a flop of its own so that the second-oldest
  // search starts from a register. The allocator's outcome enters last: an
  // offered entry stays until it is picked, the second-oldest entry of the
  // picked slice moves up, and a new entry is offered at once when its slice
  // has no other.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      slice_picked[e] = pick_slice[slice_q[e]];
    end
    write_offered = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_offered = write_offered | (write_slice_onehot[s] & (pick_slice[s] ? !(|second[s]) : !offered_q[s]));
    end
    offered_entry_next = (offered_entry_q & ~pick) | (next_oldest & slice_picked) | (write_offered ? load : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= '0;
      offered_q <= '0;
      offered_entry_q <= '0;
      pick_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_q[s] <= pick_slice[s] ? offer_moved[s] : offer_kept[s];
        offered_q[s] <= pick_slice[s] ? offered_moved[s] : offered_kept[s];
      end
      offered_entry_q <= offered_entry_next;
      pick_q <= pick;
    end
  end

  assign offer = offer_q;
  assign offered = offered_q;

  // Payload of the entry picked last cycle. Its slot was freed at that edge
  // but cannot be written again before the next one.
  always_comb begin
    issue_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pick_q[e]) begin
        issue_entry = issue_entry | entry_q[e];
      end
    end
  end

  assign issue_set = issue_entry[FIELD_SET +: SET_W];
  assign issue_tag = issue_entry[FIELD_TAG +: TAG_W];
  assign issue_core = issue_entry[FIELD_CORE +: CORE_W];
  assign issue_op = issue_entry[FIELD_OP +: OP_W];

  // registered offers against the oldest entry of each slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        member[s][e] = valid_q[e] && (slice_q[e] == SLICE_W'(s));
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      oldest_any[s] = |member[s];
      for (int e = 0; e < DEPTH; e++) begin
        oldest[s][e] = member[s][e];
        for (int f = 0; f < DEPTH; f++) begin
          if (member[s][f] && older[f][e]) begin
            oldest[s][e] = 1'b0;
          end
        end
      end
    end
  end

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  dispatch_offer_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> (offer_q == oldest));
  dispatch_offered_entries: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) |-> (offered_entry_q == offered_anywhere(offer_q)));
  dispatch_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> (offered_q == oldest_any));
  dispatch_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (write_valid) |-> room);
  dispatch_pick_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) |-> ($onehot0(pick) && ((pick & ~valid_q) == '0)));
  dispatch_pick_slice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) |-> ((|pick) == (|pick_slice) && $onehot0(pick_slice)));

endmodule
