// Tree pseudo-LRU state of the 256 sets, one 7-bit row of flops a set. S0 reads the
// row of its set, and S1 turns it into the victim way. The touched way is known only
// late in S1, so the row is written back at the end of S2, and a request in S0 beside
// that S2 takes the new row from it when the sets are equal.
module sf_plru
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  input  logic             sweep,
  input  logic [SET_W-1:0] sweep_set,

  input  logic             s0_valid,
  input  logic [SET_W-1:0] request_set,
  output logic [WAYS-1:0]  victim,

  input  logic             touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [2:0]       touch_way
);

  logic [WAYS-2:0]  rows [SETS];
  logic [SETS-1:0]  row_clock;
  logic [WAYS-2:0]  read_row;
  logic             forward;
  logic [WAYS-2:0]  forward_row;
  logic [WAYS-2:0]  row;
  logic [WAYS-2:0]  next_row;
  logic [2:0]       victim_way;
  logic             write;
  logic [SET_W-1:0] write_set;
  logic [WAYS-2:0]  write_row;

  // S0 read. These registers hold until the next request's S0 ends, which is also
  // the end of this request's S2, so the update in S2 still finds its row here.
  always_ff @(posedge clk) begin
    if (s0_valid) begin
      read_row <= rows[request_set];
      forward <= touch && touch_set == request_set;
      forward_row <= next_row;
    end
  end

  assign row = forward ? forward_row : read_row;

  // Bit 0 is the root, bits 1 and 2 choose within ways 0-3 and 4-7, and bits 3 to 6
  // within the pairs. A bit names the half that holds the victim, 0 for the lower.
  always_comb begin
    victim_way[2] = row[0];
    victim_way[1] = row[1 + victim_way[2]];
    victim_way[0] = row[3 + {victim_way[2], victim_way[1]}];
  end

  assign victim = WAYS'(1) << victim_way;

  // touched way made most recent
  always_comb begin
    next_row = row;
    next_row[0] = ~touch_way[2];
    next_row[1 + touch_way[2]] = ~touch_way[1];
    next_row[3 + {touch_way[2], touch_way[1]}] = ~touch_way[0];
  end

  // row write, also clearing by the initialization sweep
  assign write = sweep | touch;
  assign write_set = sweep ? sweep_set : touch_set;
  assign write_row = sweep ? '0 : next_row;

  for (genvar set = 0; set < SETS; set++) begin : g_row
    logic [WAYS-2:0] stored;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_set == SET_W'(set))),
      .scan_en   (scan_en),
      .gated_clk (row_clock[set])
    );

    always_ff @(posedge row_clock[set]) begin
      stored <= write_row;
    end

    assign rows[set] = stored;
  end

endmodule
