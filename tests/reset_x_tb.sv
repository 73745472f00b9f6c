// Reset of a netlist from an unknown state, and its control outputs after it
`timescale 1ns / 1ps

module reset_x_tb;

  `include "harness.svh"

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int  CFG_RESET_CYCLES = 3;
  localparam int  RESET_CYCLES = 4;
  localparam int  HOLD_CYCLES = 32;
  localparam int  READY_LIMIT = 2000;

  int edge_number;
  int ready_edge;
  int first_checked;
  int misses;
  int unknown_edges [CONTROL_BITS];
  int first_unknown [CONTROL_BITS];

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  // cfg_clk is asynchronous to clk, so it starts off the clk edges.
  initial begin
    cfg_clk = 1'b0;
    #(0.3);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quiet_inputs();
    misses = 0;
    ready_edge = 0;
    for (int bit_number = 0; bit_number < CONTROL_BITS; bit_number++) begin
      unknown_edges[bit_number] = 0;
      first_unknown[bit_number] = 0;
    end
    $display("checked outputs: %s", CONTROL_OUTPUTS);

    // Both resets start together. By default cfg_rst_n is released first,
    // so that the register side has left reset by the time rst_n does;
    // +rst_n_first releases rst_n first and cfg_rst_n three cfg_clk cycles
    // later, while the slices initialize.
    if ($test$plusargs("rst_n_first")) begin
      $display("reset order: rst_n, then cfg_rst_n");
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      fork
        begin
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join_none
    end else begin
      $display("reset order: cfg_rst_n, then rst_n");
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end

    // Edge 1 is the first rising clk edge after rst_n rises. The value of an
    // output at edge N is the one it holds half a cycle before that edge.
    edge_number = 1;
    // Outputs are checked from the first edge at which both resets are
    // released.
    first_checked = 0;
    while (edge_number <= READY_LIMIT && (ready_edge == 0 || edge_number < ready_edge + HOLD_CYCLES)) begin
      if (first_checked == 0 && rst_n === 1'b1 && cfg_rst_n === 1'b1) first_checked = edge_number;
      for (int bit_number = 0; bit_number < CONTROL_BITS && first_checked != 0; bit_number++) begin
        if ($isunknown(control[bit_number])) begin
          if (unknown_edges[bit_number] == 0) first_unknown[bit_number] = edge_number;
          unknown_edges[bit_number]++;
        end
      end
      if (level_ready_any === 1'b1 && ready_edge == 0) begin
        ready_edge = edge_number;
        if (level_ready !== 1'b1) begin
          misses++;
          $display("ready at edge %0d for some of %s only", edge_number, READY_OUTPUTS);
        end
      end
      @(posedge clk);
      @(negedge clk);
      edge_number++;
    end

    for (int bit_number = 0; bit_number < CONTROL_BITS; bit_number++) begin
      if (unknown_edges[bit_number] != 0) begin
        misses++;
        $display("unknown %s at %0d edges, first at edge %0d", CONTROL_NAME[bit_number], unknown_edges[bit_number],
                 first_unknown[bit_number]);
      end
    end

    if (ready_edge == 0) begin
      misses++;
      $display("ready never rose: %s, %0d edges after rst_n", READY_OUTPUTS, READY_LIMIT);
    end else if (READY_EDGE != 0 && ready_edge != READY_EDGE) begin
      misses++;
      $display("ready at edge %0d: %s, the interface specification gives edge %0d", ready_edge, READY_OUTPUTS,
               READY_EDGE);
    end else begin
      $display("ready at edge %0d: %s", ready_edge, READY_OUTPUTS);
    end

    if (first_checked == 0) begin
      misses++;
      $display("the resets were never both released");
    end

    if (misses == 0) begin
      $display("RESET X PASS: %0d control output bits known from edge %0d to edge %0d", CONTROL_BITS,
               first_checked, edge_number - 1);
    end else begin
      $display("RESET X FAIL: %0d misses", misses);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
