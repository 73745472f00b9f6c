// Initialization sweep, which clears one set of the tag and vector arrays and its PLRU row a cycle
module sf_init_sweep
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             sweep,
  output logic [SET_W-1:0] sweep_set,
  output logic             init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweep) begin
      sweep_set <= sweep_set + 1'b1;
      init_done <= &sweep_set;
    end
  end

  assign sweep = ~init_done;

endmodule
