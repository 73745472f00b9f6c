// S1 of the slice, the one-cycle set-conflict loop from the tag and vector read data
// to their write data. Each way computes its own new entry beside the tag compare, so
// the compare only has to pick, way by way, between the old word, the hit way's new
// word and the allocated word. Everything S2 needs from the read is registered here.
module sf_lookup
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  sweep,
  input  logic                  s0_valid,
  input  logic                  s1_valid,
  input  logic [SET_W-1:0]      request_set,
  input  logic [TAG_W-1:0]      request_tag,
  input  logic [CORE_W-1:0]     request_core,
  input  logic [OP_W-1:0]       request_op,
  input  logic [PORT_W-1:0]     request_port,
  input  logic                  inject_tag,
  input  logic                  inject_vector,

  input  logic [WAYS-1:0]       plru_victim,
  input  logic [PTR_W-1:0]      candidate,
  input  logic                  candidate_valid,
  input  logic                  candidate_parity,

  input  logic [3:0][63:0]      tag_read,
  input  logic [1:0][127:0]     vector_read,
  output logic [3:0][63:0]      tag_write_data,
  output logic [1:0][127:0]     vector_write_data,
  output logic [SET_W-1:0]      pool_read_address,

  output logic                  s2_valid,
  output logic [SET_W-1:0]      s2_set,
  output logic [TAG_W-1:0]      s2_tag,
  output logic [CORE_W-1:0]     s2_core,
  output logic [OP_W-1:0]       s2_op,
  output logic [PORT_W-1:0]     s2_port,
  output logic                  s2_hit,
  output logic [CLUSTERS-1:0]   s2_clusters,
  output logic                  s2_coarse,
  output logic [TAG_W-1:0]      s2_victim_tag,
  output logic                  s2_evict,
  output logic                  s2_evict_released,
  output logic                  s2_use_block,
  output logic                  s2_read_macro,
  output logic                  s2_array_error,
  output logic                  s2_pool_write,
  output logic                  s2_pool_fresh,
  output logic [PTR_W-1:0]      s2_block,
  output logic                  s2_take,
  output logic                  s2_give,
  output logic                  s2_touch,
  output logic [2:0]            s2_touch_way
);

  localparam int TAG_STATE = 29;
  localparam int TAG_PARITY = 31;
  localparam int VECTOR_COARSE = 16;
  localparam int VECTOR_POINTER = 17;
  localparam int VECTOR_PARITY = 26;
  localparam logic [1:0] STATE_VALID = 2'b01;

  function automatic logic [4:0] count_ones(input logic [CLUSTERS-1:0] bits);
    count_ones = '0;
    for (int index = 0; index < CLUSTERS; index++) begin
      count_ones = count_ones + 5'(bits[index]);
    end
  endfunction

  logic [CLUSTERS-1:0]            cluster_bit;
  logic                           op_add;
  logic                           op_remove;
  logic                           op_remove_last;
  logic                           op_claim;
  logic                           op_flush;
  logic                           op_allocates;

  logic [WAYS-1:0][31:0]          tag_word;
  logic [WAYS-1:0][31:0]          vector_word;
  logic [WAYS-1:0]                way_valid;
  logic [WAYS-1:0]                way_hit;
  logic [WAYS-1:0]                tag_bad;
  logic [WAYS-1:0]                vector_bad;
  logic [WAYS-1:0][CLUSTERS-1:0]  clusters;
  logic [WAYS-1:0]                coarse;
  logic [WAYS-1:0][PTR_W-1:0]     pointer;
  logic [WAYS-1:0]                clusters_parity;
  logic [WAYS-1:0]                pointer_parity;
  logic [WAYS-1:0]                present;
  logic [WAYS-1:0]                only_cluster;
  logic [WAYS-1:0]                full;
  logic [WAYS-1:0]                goes_coarse;
  logic [WAYS-1:0]                frees;
  logic [WAYS-1:0]                stays;
  logic [WAYS-1:0]                gives;
  logic [WAYS-1:0]                modifies;
  logic [WAYS-1:0][CLUSTERS-1:0]  new_clusters;
  logic [WAYS-1:0]                new_coarse;
  logic [WAYS-1:0][PTR_W-1:0]     new_pointer;
  logic [WAYS-1:0]                new_parity;
  logic [WAYS-1:0][31:0]          hit_tag_word;
  logic [WAYS-1:0][31:0]          hit_vector_word;

  logic                           any_invalid;
  logic [WAYS-1:0]                lowest_invalid;
  logic [WAYS-1:0]                victim;
  logic                           victim_coarse;
  logic [PTR_W-1:0]               victim_pointer;
  logic                           victim_pointer_parity;
  logic [TAG_W-1:0]               victim_tag;
  logic                           takeover;
  logic                           block_found;
  logic [PTR_W-1:0]               allocated_pointer;
  logic                           allocated_parity;
  logic [31:0]                    allocated_tag_word;
  logic [31:0]                    allocated_vector_word;

  logic                           hit;
  logic                           allocate;
  logic [WAYS-1:0]                allocated_way;
  logic [WAYS-1:0]                hit_way;
  logic [WAYS-1:0][31:0]          tag_out;
  logic [WAYS-1:0][31:0]          vector_out;

  logic [WAYS-1:0]                target;
  logic [PTR_W-1:0]               target_pointer;
  logic [CLUSTERS-1:0]            target_clusters;
  logic                           target_coarse;
  logic [2:0]                     target_way;
  logic                           hit_fine;
  logic                           hit_coarse;
  logic                           evict;
  logic                           take;
  logic                           fresh;
  logic                           decode_clock;
  logic                           data_clock;

  // Request decode in S0. The cluster bit and the opcode reach every way, so they
  // come from flops of their own rather than through a decoder in S1.
  sf_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    cluster_bit <= CLUSTERS'(1) << request_core[CORE_W-1:3];
    op_add <= request_op == OP_ADD;
    op_remove <= request_op == OP_REMOVE;
    op_remove_last <= request_op == OP_REMOVE_LAST;
    op_claim <= request_op == OP_CLAIM;
    op_flush <= request_op == OP_FLUSH;
    op_allocates <= request_op == OP_ADD || request_op == OP_CLAIM;
    allocated_tag_word <= {~^request_tag ^ inject_tag, STATE_VALID, request_tag};
  end

  // Every way works out its entry as if it were the hit way, beside the compare.
  // The new parity is built from the parts of the old one so that it adds only a
  // gate or two. Opcodes not listed either free the entry or do not write.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_word[way] = tag_read[way / 2][32 * (way % 2) +: 32];
      vector_word[way] = vector_read[way / 4][32 * (way % 4) +: 32];
      way_valid[way] = tag_word[way][TAG_STATE +: 2] == STATE_VALID;
      way_hit[way] = way_valid[way] && tag_word[way][TAG_W-1:0] == request_tag;
      tag_bad[way] = ^tag_word[way];

      clusters[way] = vector_word[way][CLUSTERS-1:0];
      coarse[way] = vector_word[way][VECTOR_COARSE];
      pointer[way] = vector_word[way][VECTOR_POINTER +: PTR_W];
      clusters_parity[way] = ^clusters[way];
      pointer_parity[way] = ^pointer[way];
      vector_bad[way] = clusters_parity[way] ^ coarse[way] ^ pointer_parity[way] ^ vector_word[way][VECTOR_PARITY];

      present[way] = |(clusters[way] & cluster_bit);
      only_cluster[way] = ~|(clusters[way] & ~cluster_bit);
      full[way] = count_ones(clusters[way]) >= 5'(SLOTS);
      frees[way] = op_flush | (op_remove_last & only_cluster[way]);
      stays[way] = ~frees[way];
      goes_coarse[way] = op_add & ~present[way] & full[way];
      gives[way] = ~coarse[way] & (goes_coarse[way] | (op_remove_last & only_cluster[way]) | op_flush);
      modifies[way] = ~coarse[way] & ((op_add & ~goes_coarse[way]) | op_remove | (op_remove_last & ~only_cluster[way]));

      new_pointer[way] = pointer[way];
      if (op_add) begin
        new_clusters[way] = clusters[way] | cluster_bit;
        new_coarse[way] = coarse[way] | goes_coarse[way];
        new_parity[way] = clusters_parity[way] ^ ~present[way] ^ new_coarse[way] ^ pointer_parity[way];
      end else if (op_remove_last) begin
        new_clusters[way] = clusters[way] & ~cluster_bit;
        new_coarse[way] = coarse[way];
        new_parity[way] = clusters_parity[way] ^ present[way] ^ coarse[way] ^ pointer_parity[way];
      end else begin
        new_clusters[way] = cluster_bit;
        new_coarse[way] = coarse[way] & ~candidate_valid;
        if (coarse[way] & candidate_valid) begin
          new_pointer[way] = candidate;
          new_parity[way] = ~candidate_parity;
        end else begin
          new_parity[way] = ~(new_coarse[way] ^ pointer_parity[way]);
        end
      end

      if (frees[way]) begin
        hit_tag_word[way] = {inject_tag, 31'b0};
        hit_vector_word[way] = {5'b0, inject_vector, 26'b0};
      end else begin
        hit_tag_word[way] = {tag_word[way][TAG_PARITY] ^ inject_tag, tag_word[way][TAG_PARITY-1:0]};
        hit_vector_word[way] = {5'b0, new_parity[way] ^ inject_vector, new_pointer[way], new_coarse[way],
                                new_clusters[way]};
      end
    end
  end

  // victim choice
  always_comb begin
    lowest_invalid = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        lowest_invalid = WAYS'(1) << way;
      end
    end
  end

  assign any_invalid = ~&way_valid;
  assign victim = any_invalid ? lowest_invalid : plru_victim;

  always_comb begin
    victim_coarse = 1'b0;
    victim_pointer = '0;
    victim_pointer_parity = 1'b0;
    victim_tag = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (victim[way]) begin
        victim_coarse = victim_coarse | coarse[way];
        victim_pointer = victim_pointer | pointer[way];
        victim_pointer_parity = victim_pointer_parity | pointer_parity[way];
        victim_tag = victim_tag | tag_word[way][TAG_W-1:0];
      end
    end
  end

  // A new line takes over the block of a fine victim, so the free map changes at
  // most once. Its vector has one bit, so the parity is the inverse of the rest.
  assign takeover = ~any_invalid & ~victim_coarse;
  assign block_found = takeover | candidate_valid;
  assign allocated_pointer = takeover ? victim_pointer : candidate;
  assign allocated_parity = ~(~block_found ^ (takeover ? victim_pointer_parity : candidate_parity)) ^ inject_vector;
  assign allocated_vector_word = {5'b0, allocated_parity, allocated_pointer, ~block_found, cluster_bit};

  // write data, way by way
  assign hit = |way_hit;
  assign allocate = s1_valid & op_allocates & ~hit;
  assign allocated_way = allocate ? victim : '0;
  assign hit_way = s1_valid ? way_hit : '0;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (allocated_way[way]) begin
        tag_out[way] = allocated_tag_word;
        vector_out[way] = allocated_vector_word;
      end else if (hit_way[way]) begin
        tag_out[way] = hit_tag_word[way];
        vector_out[way] = hit_vector_word[way];
      end else begin
        tag_out[way] = sweep ? '0 : tag_word[way];
        vector_out[way] = sweep ? '0 : vector_word[way];
      end
    end

    for (int macro = 0; macro < 4; macro++) begin
      tag_write_data[macro] = {tag_out[2 * macro + 1], tag_out[2 * macro]};
    end
    for (int macro = 0; macro < 2; macro++) begin
      vector_write_data[macro] = {vector_out[4 * macro + 3], vector_out[4 * macro + 2],
                                  vector_out[4 * macro + 1], vector_out[4 * macro]};
    end
  end

  // The block read at the end of S1 is the hit way's, or on a miss the victim's.
  assign target = hit ? way_hit : victim;

  always_comb begin
    target_pointer = '0;
    target_clusters = '0;
    target_coarse = 1'b0;
    target_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (target[way]) begin
        target_pointer = target_pointer | pointer[way];
        target_clusters = target_clusters | clusters[way];
        target_coarse = target_coarse | coarse[way];
        target_way = target_way | 3'(way);
      end
    end
  end

  assign pool_read_address = target_pointer[SET_W-1:0];

  // S2 actions
  assign hit_fine = |(way_hit & ~coarse);
  assign hit_coarse = |(way_hit & coarse);
  assign evict = op_allocates & ~hit & ~any_invalid;
  assign take = candidate_valid & ((op_allocates & ~hit & ~takeover) | (op_claim & hit_coarse));
  assign fresh = (op_claim & (hit_fine | (hit_coarse & candidate_valid))) | (op_allocates & ~hit & block_found);

  // S2 control. These flops have no reset of their own, because s1_valid has one and
  // every reset lasts at least two cycles.
  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_evict <= s1_valid & evict;
    s2_evict_released <= s1_valid & op_allocates & ~evict;
    s2_array_error <= s1_valid & (|tag_bad | |vector_bad);
    s2_pool_write <= s1_valid & (|(way_hit & modifies) | fresh);
    s2_take <= s1_valid & take;
    s2_give <= s1_valid & |(way_hit & gives);
    // Only ADD and CLAIM touch the pseudo-LRU: a hit that leaves the entry
    // allocated, or an allocation.
    s2_touch <= s1_valid & op_allocates & (|(way_hit & stays) | ~hit);
  end

  // S2 data
  sf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    s2_set <= request_set;
    s2_tag <= request_tag;
    s2_core <= request_core;
    s2_op <= request_op;
    s2_port <= request_port;
    s2_hit <= hit;
    s2_clusters <= target_clusters;
    s2_coarse <= target_coarse;
    s2_victim_tag <= victim_tag;
    s2_use_block <= ~target_coarse & (hit | evict);
    s2_read_macro <= target_pointer[PTR_W-1];
    s2_pool_fresh <= fresh;
    s2_block <= take ? candidate : target_pointer;
    s2_touch_way <= target_way;
  end

endmodule
