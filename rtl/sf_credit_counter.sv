// Credit counter for one slice input FIFO, kept in the hub
module sf_credit_counter #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic give,
  input  logic take,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] count_q;
  logic               nonzero_q;
  logic [COUNT_W-1:0] count_given;
  logic [COUNT_W-1:0] count_taken;

  // A credit returning this cycle may be spent at once.
  assign available = nonzero_q || give;

  // The take comes late from the allocator, so both next counts are formed
  // beside it and the take only picks one.
  assign count_given = count_q + COUNT_W'(give);
  assign count_taken = count_given - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= COUNT_W'(CREDITS);
      nonzero_q <= 1'b1;
    end else begin
      count_q <= take ? count_taken : count_given;
      nonzero_q <= take ? (count_taken != '0) : (count_given != '0);
    end
  end

  // Checks wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> (count_q <= COUNT_W'(CREDITS)));
  credit_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> (nonzero_q == (count_q != '0)));
  credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (take) |-> available);
  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 8) && ((give && !take)) |-> (count_q < COUNT_W'(CREDITS)));

endmodule
