// Eviction queue of a slice. A record is sent to the hub once, on a landing credit,
// but stays in its entry, visible to the pending compare, until the top reports its
// back-invalidation handshake. Records are sent and completed in push order.
module sf_evict_queue
  import sf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  push,
  input  logic [SET_W-1:0]                      push_set,
  input  logic [TAG_W-1:0]                      push_tag,
  input  logic [SHARERS_W-1:0]                  push_sharers,
  output logic                                  freed,

  output logic [EVICT_DEPTH-1:0]                record_valid,
  output logic [EVICT_DEPTH-1:0][SET_W-1:0]     record_set,
  output logic [EVICT_DEPTH-1:0][TAG_W-1:0]     record_tag,
  output logic [EVICT_DEPTH-1:0][CLUSTERS-1:0]  record_clusters,

  output logic                                  ev_valid,
  output logic [SET_W-1:0]                      ev_set,
  output logic [TAG_W-1:0]                      ev_tag,
  output logic [SHARERS_W-1:0]                  ev_sharers,
  input  logic                                  ev_credit,
  input  logic                                  ev_done
);

  localparam int INDEX_W = $clog2(EVICT_DEPTH);
  localparam int COUNT_W = $clog2(EVICT_DEPTH + 1);
  localparam int CREDIT_W = $clog2(EVICT_LANDING + 1);

  logic [EVICT_DEPTH-1:0][SHARERS_W-1:0] record_sharers;
  logic [EVICT_DEPTH-1:0] entry_clock;
  logic [INDEX_W-1:0]     tail;
  logic [INDEX_W-1:0]     send_index;
  logic [INDEX_W-1:0]     head;
  logic [COUNT_W-1:0]     unsent;
  logic [CREDIT_W-1:0]    credits;
  logic                   credit_return;
  logic                   send;
  logic                   send_pushed;
  logic                   output_clock;

  for (genvar index = 0; index < EVICT_DEPTH; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == INDEX_W'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [SET_W-1:0]     stored_set;
    logic [TAG_W-1:0]     stored_tag;
    logic [SHARERS_W-1:0] stored_sharers;

    always_ff @(posedge entry_clock[index]) begin
      stored_set <= push_set;
      stored_tag <= push_tag;
      stored_sharers <= push_sharers;
    end

    assign record_set[index] = stored_set;
    assign record_tag[index] = stored_tag;
    assign record_sharers[index] = stored_sharers;

    assign record_clusters[index] = record_sharers[index][SH_CV +: CLUSTERS];
  end

  // A record goes onto the link in the cycle that it is pushed, and a
  // returned credit is spent in the cycle that it arrives. Each saves a
  // cycle of the loops that hold an entry and a landing credit, so four
  // entries and two credits keep up with one evicting request every two
  // cycles.
  assign send_pushed = unsent == '0;
  assign send = (!send_pushed | push) & ((credits != '0) | credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      tail <= '0;
      send_index <= '0;
      head <= '0;
      unsent <= '0;
      credits <= CREDIT_W'(EVICT_LANDING);
      credit_return <= 1'b0;
      freed <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      if (push) begin
        record_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
      if (freed) begin
        record_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (send) begin
        send_index <= send_index + 1'b1;
      end
      unsent <= unsent + COUNT_W'(push) - COUNT_W'(send);
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
      credit_return <= ev_credit;
      freed <= ev_done;
      ev_valid <= send;
    end
  end

  // link register
  sf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ev_set <= send_pushed ? push_set : record_set[send_index];
    ev_tag <= send_pushed ? push_tag : record_tag[send_index];
    ev_sharers <= send_pushed ? push_sharers : record_sharers[send_index];
  end

  // checks
  // They wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  no_record_dropped : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (push) |-> !record_valid[tail])
    else $error("eviction record pushed into a full queue");

  done_for_held_record : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (freed) |-> record_valid[head])
    else $error("back-invalidation reported with no record held");

  credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) && (credit_return) |-> credits != CREDIT_W'(EVICT_LANDING))
    else $error("more eviction credits returned than sent");

endmodule
