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

  // A credit returning this cycle may be spent at once.
  assign available = (count_q != '0) || give;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= COUNT_W'(CREDITS);
    end else begin
      count_q <= count_q + COUNT_W'(give) - COUNT_W'(take);
    end
  end

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q <= COUNT_W'(CREDITS));
  credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> available);
  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (give && !take) |-> (count_q < COUNT_W'(CREDITS)));

endmodule
