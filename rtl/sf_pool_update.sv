// S2 of the slice. The pool block read at the end of S1 gives the fine sharers of the
// hit or victim entry, is checked, updated for the request and written back at the end
// of S2. The result and the eviction record are put together here for the queues, and
// a parity error makes them report all cores from this request on.
module sf_pool_update
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  inject_pool,
  input  logic                  s2_valid,
  input  logic [CORE_W-1:0]     s2_core,
  input  logic [OP_W-1:0]       s2_op,
  input  logic                  s2_hit,
  input  logic [CLUSTERS-1:0]   s2_clusters,
  input  logic                  s2_coarse,
  input  logic                  s2_use_block,
  input  logic                  s2_read_macro,
  input  logic                  s2_array_error,
  input  logic                  s2_pool_fresh,
  input  logic                  pending_match,
  input  logic [CLUSTERS-1:0]   pending_clusters,

  input  logic [1:0][63:0]      pool_read,
  output logic [63:0]           pool_write_data,

  output logic                  result_hit,
  output logic [SHARERS_W-1:0]  result_sharers,
  output logic [SHARERS_W-1:0]  evict_sharers,

  output logic                  parity_error,
  output logic                  parity_flag
);

  localparam int SLOT_W = 13;
  localparam int SLOT_CLUSTER = 8;
  localparam int SLOT_VALID = 12;
  localparam int BLOCK_PARITY = SLOTS * SLOT_W;
  localparam logic [SHARERS_W-1:0] ALL_CORES = SHARERS_W'({1'b1, 16'hFFFF});

  logic [63:0]                block;
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0][3:0]      slot_cluster;
  logic [SLOTS-1:0][7:0]      slot_cores;
  logic [SLOTS-1:0]           slot_match;
  logic [SLOTS-1:0]           slot_parity;
  logic [SLOTS-1:0]           has_core;
  logic                       cluster_parity;
  logic                       parity_change;
  logic                       new_parity;
  logic [SLOTS-1:0]           slot_free;
  logic [SLOTS-1:0]           first_free;
  logic [3:0]                 cluster;
  logic [7:0]                 core_bit;
  logic [SLOT_W-1:0]          new_slot;
  logic [SLOTS*SLOT_W-1:0]    slots_out;
  logic                       block_bad;
  logic                       error_seen;
  logic                       all_cores;
  logic [SHARERS_W-1:0]       entry_sharers;

  assign block = s2_read_macro ? pool_read[1] : pool_read[0];
  assign cluster = s2_core[CORE_W-1:3];
  assign core_bit = 8'(1) << s2_core[2:0];
  assign new_slot = {1'b1, cluster, core_bit};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = block[SLOT_W * slot + SLOT_VALID];
      slot_cluster[slot] = block[SLOT_W * slot + SLOT_CLUSTER +: 4];
      slot_cores[slot] = block[SLOT_W * slot +: 8];
      slot_match[slot] = slot_valid[slot] && slot_cluster[slot] == cluster;
      slot_parity[slot] = ^block[SLOT_W * slot +: SLOT_W];
      has_core[slot] = |(slot_cores[slot] & core_bit);
    end
  end

  assign slot_free = ~slot_valid;
  assign first_free = slot_free & ~(slot_free - 1'b1);

  // new block
  always_comb begin
    slots_out = block[SLOTS*SLOT_W-1:0];
    if (s2_pool_fresh) begin
      slots_out = {{(SLOTS - 1) * SLOT_W{1'b0}}, new_slot};
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (s2_op)
          OP_ADD: begin
            if (slot_match[slot]) begin
              slots_out[SLOT_W * slot +: 8] = slot_cores[slot] | core_bit;
            end else if (~|slot_match && first_free[slot]) begin
              slots_out[SLOT_W * slot +: SLOT_W] = new_slot;
            end
          end
          OP_REMOVE: begin
            if (slot_match[slot]) begin
              slots_out[SLOT_W * slot +: 8] = slot_cores[slot] & ~core_bit;
            end
          end
          // REMOVE_LAST
          default: begin
            if (slot_match[slot]) begin
              slots_out[SLOT_W * slot +: SLOT_W] = '0;
            end
          end
        endcase
      end
    end
  end

  // The new parity follows from the old one and the one slot that changes, so no
  // parity tree of the whole block stands between the read data and the write data.
  assign cluster_parity = ^cluster;

  always_comb begin
    case (s2_op)
      OP_ADD: begin
        if (|slot_match) begin
          parity_change = |(slot_match & ~has_core);
        end else begin
          parity_change = |slot_free & (|(first_free & slot_parity) ^ cluster_parity);
        end
      end
      OP_REMOVE: parity_change = |(slot_match & has_core);
      default: parity_change = |(slot_match & slot_parity);
    endcase
  end

  assign new_parity = s2_pool_fresh ? cluster_parity : block[BLOCK_PARITY] ^ parity_change;
  assign pool_write_data = {11'b0, new_parity ^ inject_pool, slots_out};

  // parity
  assign block_bad = s2_use_block & (^slot_parity ^ block[BLOCK_PARITY]);
  assign error_seen = s2_valid & (s2_array_error | block_bad);
  assign all_cores = error_seen | parity_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      parity_flag <= 1'b0;
    end else begin
      parity_error <= error_seen;
      parity_flag <= parity_flag | error_seen;
    end
  end

  // sharers of the hit or victim entry before the request
  always_comb begin
    entry_sharers = '0;
    entry_sharers[SH_CV +: CLUSTERS] = s2_clusters;
    entry_sharers[SH_COARSE] = s2_coarse;
    if (!s2_coarse) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_sharers[SH_VALID + slot] = slot_valid[slot];
        entry_sharers[SH_CLUSTER + 4 * slot +: 4] = slot_cluster[slot];
        entry_sharers[SH_CORES + 8 * slot +: 8] = slot_cores[slot];
      end
    end
  end

  // result, in coarse form when a pending eviction matches
  always_comb begin
    result_hit = 1'b1;
    result_sharers = '0;
    result_sharers[SH_COARSE] = 1'b1;
    if (all_cores) begin
      result_sharers = ALL_CORES;
    end else if (pending_match) begin
      result_sharers[SH_CV +: CLUSTERS] = pending_clusters | (s2_hit ? s2_clusters : '0);
    end else if (s2_hit) begin
      result_sharers = entry_sharers;
    end else begin
      result_hit = 1'b0;
      result_sharers = '0;
    end
  end

  assign evict_sharers = all_cores ? ALL_CORES : entry_sharers;

endmodule
