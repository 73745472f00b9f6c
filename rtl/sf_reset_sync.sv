// Reset synchronizer with an asynchronously asserted port gate
module sf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n,
  output logic gate_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    rst_n <= meta;
  end

  // The pin closes the port gates at once, before any clock edge, and the
  // synchronized reset keeps them closed until the flops have been reset.
  assign gate_n = rst_pin_n & rst_n;

endmodule
