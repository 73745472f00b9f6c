// Widths, opcodes and sizes shared by the slice and the top
package sf_pkg;

  localparam int ADDR_W = 40;
  localparam int CORE_W = 7;
  localparam int OP_W = 3;
  localparam int SET_W = 8;
  localparam int TAG_W = 29;
  localparam int SLICE_W = 3;
  localparam int PORT_W = 2;
  localparam int CLUSTERS = 16;
  localparam int CORES = 128;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int SLOTS = 4;
  localparam int PTR_W = 9;
  localparam int POOL_BLOCKS = 512;
  localparam int NUM_SLICES = 8;
  localparam int NUM_PORTS = 4;

  // hierarchical sharers record
  localparam int SH_CV = 0;
  localparam int SH_COARSE = 16;
  localparam int SH_VALID = 17;
  localparam int SH_CLUSTER = 21;
  localparam int SH_CORES = 37;
  localparam int SHARERS_W = 69;

  // queue and buffer sizes
`ifndef SF_RESULT_DEPTH
`define SF_RESULT_DEPTH 12
`endif
  localparam int RESULT_DEPTH = `SF_RESULT_DEPTH;
  localparam int EVICT_DEPTH = 4;
  localparam int INPUT_DEPTH = 4;
  localparam int DISPATCH_DEPTH = 16;
  localparam int RESULT_LANDING = 4;
  localparam int EVICT_LANDING = 2;

  // scan chains, set from the synthesized flop counts with 15% margin
  localparam int SLICE_SCAN_CHAINS = 13;
  localparam int TOP_SCAN_CHAINS = 34;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // opcodes, LOOKUP named though no logic tests for it
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [OP_W-1:0] OP_LOOKUP = 3'd0;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [OP_W-1:0] OP_ADD = 3'd1;
  localparam logic [OP_W-1:0] OP_REMOVE = 3'd2;
  localparam logic [OP_W-1:0] OP_REMOVE_LAST = 3'd3;
  localparam logic [OP_W-1:0] OP_CLAIM = 3'd4;
  localparam logic [OP_W-1:0] OP_FLUSH = 3'd5;

  // The low byte is the revision, read from tie cells (sf_tie_cell).
  localparam logic [31:0] BLOCK_ID = 32'h5346_0002;

  // Address fold of the slice hash. The line address above the slice bits,
  // addr[39:3], is XORed three bits at a time, so the slice is addr[2:0] XOR
  // the fold, and addr[2:0] is the slice XOR the fold of {tag, set}.
  function automatic logic [SLICE_W-1:0] address_fold(input logic [ADDR_W-SLICE_W-1:0] line);
    logic [SLICE_W-1:0] folded;
    folded = '0;
    for (int i = 0; i < ADDR_W - SLICE_W; i++) begin
      folded[i % SLICE_W] = folded[i % SLICE_W] ^ line[i];
    end
    return folded;
  endfunction

endpackage
