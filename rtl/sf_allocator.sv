// Two-pass separable allocator between the four dispatch buffers and the
// eight slice links, run twice in one cycle. In the first round every
// initialized slice that holds an input credit grants one of the ports
// offering it an entry, round robin, and every port accepts, among the slices
// that granted it, the one whose offered entry is oldest. In the second round
// the slices left unmatched grant among the ports that had no grant, and each
// such port takes its lowest-numbered granting slice. Pointers move on
// first-round accepts only.
module sf_allocator
  import sf_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                       offered,
  input  logic [NUM_PORTS-1:0][NUM_SLICES-1:0][DISPATCH_DEPTH-1:0]     offer,
  input  logic [NUM_PORTS-1:0][DISPATCH_DEPTH-1:0][DISPATCH_DEPTH-1:0] older,
  input  logic [NUM_SLICES-1:0]                                      slice_ready,
  input  logic [NUM_SLICES-1:0]                                      credit_return,
  output logic [NUM_PORTS-1:0][DISPATCH_DEPTH-1:0]                   pick,
  output logic [NUM_PORTS-1:0][NUM_SLICES-1:0]                       port_issue,
  output logic [NUM_SLICES-1:0][NUM_PORTS-1:0]                       issue
);

  localparam int DEPTH = DISPATCH_DEPTH;

  function automatic logic [NUM_PORTS-1:0] round_robin(input logic [NUM_PORTS-1:0] request,
                                                       input logic [NUM_PORTS-1:0] priority_mask);
    logic [NUM_PORTS-1:0] masked;
    masked = request & priority_mask;
    if (|masked) begin
      return masked & (~masked + NUM_PORTS'(1));
    end
    return request & (~request + NUM_PORTS'(1));
  endfunction

  logic [NUM_SLICES-1:0]                credit_available;
  logic [NUM_SLICES-1:0]                slice_open;
  logic [NUM_SLICES-1:0]                slice_taken;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] priority_q;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] first_grant;
  logic [NUM_PORTS-1:0][DEPTH-1:0]      first_candidate;
  logic [NUM_PORTS-1:0][DEPTH-1:0]      first_accept;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] first_issue;
  logic [NUM_PORTS-1:0]                 port_left;
  logic [NUM_SLICES-1:0]                slice_left;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] second_offer;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] second_grant;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] second_issue;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] granted_lower;

  // input credits
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_credit
    assign slice_taken[s] = |issue[s];

    sf_credit_counter #(
      .CREDITS (INPUT_DEPTH)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .give      (credit_return[s]),
      .take      (slice_taken[s]),
      .available (credit_available[s])
    );
  end

  assign slice_open = credit_available & slice_ready;

  // first round, slices grant
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [NUM_PORTS-1:0] request;
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[p] = offered[p][s] && slice_open[s];
      end
      first_grant[s] = round_robin(request, priority_q[s]);
    end
  end

  // first round, ports accept their oldest granted entry
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_candidate[p] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (first_grant[s][p]) begin
          first_candidate[p] = first_candidate[p] | offer[p][s];
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        first_accept[p][e] = first_candidate[p][e];
        for (int f = 0; f < DEPTH; f++) begin
          if (first_candidate[p][f] && older[p][f][e]) begin
            first_accept[p][e] = 1'b0;
          end
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        first_issue[s][p] = first_grant[s][p] && (|(offer[p][s] & first_accept[p]));
      end
    end
  end

  // Second round. A port that had no grant is known early, so the grants
  // are formed beside the first accept and only enabled by its outcome.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_left[p] = 1'b1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (first_grant[s][p]) begin
          port_left[p] = 1'b0;
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [NUM_PORTS-1:0] request;
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[p] = offered[p][s] && slice_open[s] && port_left[p];
      end
      second_offer[s] = round_robin(request, priority_q[s]);
      slice_left[s] = (|first_grant[s]) && !(|first_issue[s]);
      second_grant[s] = slice_left[s] ? second_offer[s] : '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        granted_lower[p][s] = 1'b0;
        for (int t = 0; t < s; t++) begin
          if (second_grant[t][p]) begin
            granted_lower[p][s] = 1'b1;
          end
        end
        second_issue[p][s] = second_grant[s][p] && !granted_lower[p][s];
      end
    end
  end

  // both rounds
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick[p] = first_accept[p];
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (second_issue[p][s]) begin
          pick[p] = pick[p] | offer[p][s];
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        issue[s][p] = first_issue[s][p] || second_issue[p][s];
        port_issue[p][s] = issue[s][p];
      end
    end
  end

  // round-robin start moves past the port served in the first round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '1;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (|first_issue[s]) begin
          priority_q[s] <= ~((first_issue[s] << 1) - NUM_PORTS'(1));
        end
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_check
    // Checks wait eight edges from time zero, because flops start at random values in
    // simulation and the reset reaches this unit's register a few edges later.
    one_issue_per_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ($onehot0(port_issue[p])));
    one_entry_per_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ($onehot0(pick[p])));
    issue_matches_pick: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ((|port_issue[p]) == (|pick[p])));
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_check
    one_issue_per_slice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> ($onehot0(issue[s])));
    issue_needs_slice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (slice_taken[s]) |-> slice_ready[s]);
  end

endmodule
