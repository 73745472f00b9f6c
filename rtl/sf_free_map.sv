// Free map of the 512 pool blocks with its count and the registered lowest free
// block. A request takes exactly that block or gives one back, at the end of its S2.
// The lowest free block behind the candidate is searched a cycle ahead, so the
// candidate after a take is ready at once and the S2 cycle only picks and compares.
module sf_free_map
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             take,
  input  logic             give,
  input  logic [PTR_W-1:0] block,

  output logic [PTR_W-1:0] candidate,
  output logic             candidate_valid,
  output logic             candidate_parity,
  output logic [PTR_W:0]   free_count
);

  localparam int GROUPS = POOL_BLOCKS / 8;
  localparam int PARTS = GROUPS / 8;

  logic [POOL_BLOCKS-1:0] free_blocks;
  logic [POOL_BLOCKS-1:0] block_bit;
  logic [POOL_BLOCKS-1:0] others;
  logic [GROUPS-1:0]      group_any;
  logic [2:0]             group_lowest [GROUPS];
  logic [PARTS-1:0]       part_any;
  logic [2:0]             part_group [PARTS];
  logic [2:0]             part_lowest [PARTS];
  logic [2:0]             top_part;
  logic [PTR_W-1:0]       runner_up;
  logic                   runner_up_valid;
  logic [PTR_W-1:0]       next_candidate;
  logic                   next_valid;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        lowest_of_eight = 3'(bit_index);
      end
    end
  endfunction

  // Free blocks other than the candidate. A take always takes the candidate, so this
  // is also the map after a take. Without a candidate no block is free, so the mask
  // needs no valid term.
  assign others = free_blocks & ~(POOL_BLOCKS'(1) << candidate);

  // lowest of them, eight at a time in three levels
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |others[8 * group +: 8];
      group_lowest[group] = lowest_of_eight(others[8 * group +: 8]);
    end
    for (int part = 0; part < PARTS; part++) begin
      part_any[part] = |group_any[8 * part +: 8];
      part_group[part] = lowest_of_eight(group_any[8 * part +: 8]);
      part_lowest[part] = group_lowest[8 * part + int'(part_group[part])];
    end
    top_part = lowest_of_eight(part_any);
  end

  // The map changes only at the end of an S2 cycle, and never in two cycles running,
  // so the runner-up found in the cycle before a take still holds.
  always_ff @(posedge clk) begin
    runner_up <= {top_part, part_group[top_part], part_lowest[top_part]};
    runner_up_valid <= |part_any;
  end

  // candidate after the change
  always_comb begin
    if (take) begin
      next_candidate = runner_up;
      next_valid = runner_up_valid;
    end else if (give && !(candidate_valid && candidate < block)) begin
      next_candidate = block;
      next_valid = 1'b1;
    end else begin
      next_candidate = candidate;
      next_valid = candidate_valid;
    end
  end

  assign block_bit = POOL_BLOCKS'(1) << block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_blocks <= '1;
      free_count <= (PTR_W + 1)'(POOL_BLOCKS);
      candidate <= '0;
      candidate_valid <= 1'b1;
      candidate_parity <= 1'b0;
    end else begin
      if (take) begin
        free_blocks <= others;
      end else if (give) begin
        free_blocks <= free_blocks | block_bit;
      end
      free_count <= free_count - (PTR_W + 1)'(take) + (PTR_W + 1)'(give);
      candidate <= next_candidate;
      candidate_valid <= next_valid;
      candidate_parity <= ^next_candidate;
    end
  end

  // checks
  // They wait eight edges from time zero, because flops start at random values in
  // simulation and the reset reaches this unit's register a few edges later.
  one_change : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) |-> (!(take && give)))
    else $error("a request both takes and gives a pool block");

  take_candidate : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) && (take) |-> candidate_valid && block == candidate)
    else $error("a request took a block other than the candidate");

  give_used_block : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, 8) && (give) |-> !free_blocks[block])
    else $error("a free pool block was given back");

  candidate_lowest : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) |-> (candidate_valid == |free_blocks && (!candidate_valid || (free_blocks[candidate]
      && (free_blocks & ((POOL_BLOCKS'(1) << candidate) - 1'b1)) == '0))))
    else $error("candidate %0d is not the lowest free block", candidate);

  count_matches_map : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) |-> (free_count == (PTR_W + 1)'($countones(free_blocks))))
    else $error("free count %0d differs from the map", free_count);

  count_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 8) && ($past(rst_n)) |-> (free_count == $past(free_count) || free_count == $past(free_count) + 1'b1
                        || free_count == $past(free_count) - 1'b1))
    else $error("free count changed by more than one block in a cycle");

endmodule
