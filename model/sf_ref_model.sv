// Reference model of the snoop filter, written from the specification
`timescale 1ns/1ps
package sf_ref_model;

  import sf_pkg::*;

  typedef bit [SHARERS_W-1:0] sharers_t;

  // matching records a request can see at once, far above any real case
  localparam int MATCH_LIMIT = 8;

  typedef struct {
    bit [7:0]  set;
    bit [28:0] tag;
    sharers_t  sharers;
    int        serial;
  } record_t;

  // The result is given twice: as the model sees it with every record that
  // is pending when the request is taken, and as its parts, because a record
  // whose handshake comes while the request is inside the filter may or may
  // not still be seen.
  typedef struct {
    bit        hit;
    sharers_t  sharers;
    bit        evicted;
    record_t   victim;
    bit        parity_seen;
    bit        all_cores;
    bit        entry_hit;
    sharers_t  entry_sharers;
    bit [15:0] entry_cv;
    int        match_count;
    int        match_serial [MATCH_LIMIT];
    bit [15:0] match_cv [MATCH_LIMIT];
  } outcome_t;

  // address hash
  function automatic bit [2:0] fold(bit [36:0] line);
    bit [2:0] folded;
    folded = {2'b00, line[36]};
    for (int group = 0; group < 12; group++) begin
      folded ^= line[3*group +: 3];
    end
    return folded;
  endfunction

  function automatic bit [2:0] slice_of(bit [39:0] addr);
    return addr[2:0] ^ fold(addr[39:3]);
  endfunction

  function automatic bit [7:0] set_of(bit [39:0] addr);
    return addr[10:3];
  endfunction

  function automatic bit [28:0] tag_of(bit [39:0] addr);
    return addr[39:11];
  endfunction

  function automatic bit [39:0] line_address(bit [2:0] slice, bit [7:0] set, bit [28:0] tag);
    return {tag, set, slice ^ fold({tag, set})};
  endfunction

  // sharer records
  function automatic sharers_t coarse_sharers(bit [15:0] cv);
    sharers_t sharers;
    sharers = '0;
    sharers[SH_CV +: 16] = cv;
    sharers[SH_COARSE] = 1'b1;
    return sharers;
  endfunction

  function automatic sharers_t all_cores();
    return coarse_sharers(16'hFFFF);
  endfunction

  function automatic bit [127:0] expand(sharers_t sharers);
    bit [127:0] mask;
    bit [3:0]   cluster;
    mask = '0;
    if (sharers[SH_COARSE]) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (sharers[SH_CV + c]) mask[8*c +: 8] = 8'hFF;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (sharers[SH_VALID + slot]) begin
          cluster = sharers[SH_CLUSTER + 4*slot +: 4];
          mask[8*cluster +: 8] |= sharers[SH_CORES + 8*slot +: 8];
        end
      end
    end
    return mask;
  endfunction

  function automatic int count_ones16(bit [15:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 16; i++) ones += value[i];
    return ones;
  endfunction

  // One slice: arrays, pseudo-LRU, free map, eviction records and parity state
  class slice_model;

    bit        way_valid [SETS][WAYS];
    bit [28:0] way_tag [SETS][WAYS];
    bit [15:0] way_cv [SETS][WAYS];
    bit        way_coarse [SETS][WAYS];
    bit [8:0]  way_block [SETS][WAYS];

    bit        slot_valid [POOL_BLOCKS][SLOTS];
    bit [3:0]  slot_cluster [POOL_BLOCKS][SLOTS];
    bit [7:0]  slot_cores [POOL_BLOCKS][SLOTS];

    bit [6:0]  plru [SETS];
    bit        block_free [POOL_BLOCKS];
    int        free_count;

    record_t   records [$];

    // Record numbers run on across resets, so that none is used twice.
    int        record_serial = 0;

    bit        parity_flag;
    int        parity_events;
    bit [2:0]  inject;
    bit        tag_bad [SETS][WAYS];
    bit        vector_bad [SETS][WAYS];
    bit        block_bad [POOL_BLOCKS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int set = 0; set < SETS; set++) begin
        plru[set] = '0;
        for (int way = 0; way < WAYS; way++) begin
          way_valid[set][way] = 1'b0;
          way_tag[set][way] = '0;
          way_cv[set][way] = '0;
          way_coarse[set][way] = 1'b0;
          way_block[set][way] = '0;
          tag_bad[set][way] = 1'b0;
          vector_bad[set][way] = 1'b0;
        end
      end
      for (int block = 0; block < POOL_BLOCKS; block++) begin
        block_free[block] = 1'b1;
        block_bad[block] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_valid[block][slot] = 1'b0;
          slot_cluster[block][slot] = '0;
          slot_cores[block][slot] = '0;
        end
      end
      free_count = POOL_BLOCKS;
      records.delete();
      parity_flag = 1'b0;
      parity_events = 0;
      inject = '0;
    endfunction

    // Tree pseudo-LRU: node 0 is the root, nodes 1 and 2 pick a pair of
    // pairs, nodes 3 to 6 a way of a pair. A node at 0 points the victim to
    // its lower half, and a touch points every node on the path away. Only
    // ADD and CLAIM touch, on a hit or an allocation.
    function void touch(int set, int way);
      plru[set][0] = (way < 4);
      if (way < 4) begin
        plru[set][1] = (way < 2);
      end else begin
        plru[set][2] = (way < 6);
      end
      plru[set][3 + way/2] = (way % 2 == 0);
    endfunction

    function int plru_victim(int set);
      int pair;
      int way;
      if (plru[set][0]) begin
        pair = plru[set][2] ? 3 : 2;
      end else begin
        pair = plru[set][1] ? 1 : 0;
      end
      way = 2*pair + plru[set][3 + pair];
      return way;
    endfunction

    function int lowest_free();
      for (int block = 0; block < POOL_BLOCKS; block++) begin
        if (block_free[block]) return block;
      end
      return -1;
    endfunction

    function void take_block(int block);
      block_free[block] = 1'b0;
      free_count--;
    endfunction

    function void release_block(int block);
      block_free[block] = 1'b1;
      free_count++;
    endfunction

    // array writes, marked bad while injection is on
    function void write_tag(int set, int way);
      tag_bad[set][way] = inject[0];
    endfunction

    function void write_vector(int set, int way);
      vector_bad[set][way] = inject[1];
    endfunction

    function void write_block(int block);
      block_bad[block] = inject[2];
    endfunction

    function sharers_t entry_sharers(int set, int way);
      sharers_t sharers;
      int block;
      if (way_coarse[set][way]) return coarse_sharers(way_cv[set][way]);
      sharers = '0;
      sharers[SH_CV +: 16] = way_cv[set][way];
      block = way_block[set][way];
      for (int slot = 0; slot < SLOTS; slot++) begin
        sharers[SH_VALID + slot] = slot_valid[block][slot];
        sharers[SH_CLUSTER + 4*slot +: 4] = slot_cluster[block][slot];
        sharers[SH_CORES + 8*slot +: 8] = slot_cores[block][slot];
      end
      return sharers;
    endfunction

    function void fine_single(int set, int way, int block, bit [6:0] core);
      way_coarse[set][way] = 1'b0;
      way_block[set][way] = block;
      way_cv[set][way] = 16'b1 << core[6:3];
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[block][slot] = (slot == 0);
        slot_cluster[block][slot] = (slot == 0) ? core[6:3] : 4'd0;
        slot_cores[block][slot] = (slot == 0) ? (8'b1 << core[2:0]) : 8'd0;
      end
    endfunction

    // A freed way is written as all zeros in both arrays.
    function void free_entry(int set, int way);
      if (!way_coarse[set][way]) release_block(way_block[set][way]);
      way_valid[set][way] = 1'b0;
      way_cv[set][way] = '0;
      way_coarse[set][way] = 1'b0;
      way_block[set][way] = '0;
      write_tag(set, way);
      write_vector(set, way);
    endfunction

    function int cluster_slot(int block, bit [3:0] cluster);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[block][slot] && slot_cluster[block][slot] == cluster) return slot;
      end
      return -1;
    endfunction

    function outcome_t process(bit [2:0] op, bit [7:0] set, bit [28:0] tag, bit [6:0] core);
      outcome_t  outcome;
      int        hit_way;
      int        victim;
      int        block;
      int        slot;
      bit        error;
      bit        matched;
      bit [15:0] matched_cv;
      bit [3:0]  cluster;
      bit [7:0]  core_bit;
      bit [15:0] cluster_bit;
      sharers_t  entry;
      sharers_t  victim_sharers;

      cluster = core[6:3];
      core_bit = 8'b1 << core[2:0];
      cluster_bit = 16'b1 << cluster;
      outcome.hit = 1'b0;
      outcome.sharers = '0;
      outcome.evicted = 1'b0;
      outcome.victim.set = set;
      outcome.victim.tag = '0;
      outcome.victim.sharers = '0;
      outcome.victim.serial = 0;
      outcome.all_cores = 1'b0;
      outcome.entry_hit = 1'b0;
      outcome.entry_sharers = '0;
      outcome.entry_cv = '0;
      outcome.match_count = 0;
      for (int i = 0; i < MATCH_LIMIT; i++) begin
        outcome.match_serial[i] = 0;
        outcome.match_cv[i] = '0;
      end

      // lookup and parity
      error = 1'b0;
      hit_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (tag_bad[set][way] || vector_bad[set][way]) error = 1'b1;
        if (way_valid[set][way] && way_tag[set][way] == tag) hit_way = way;
      end
      entry = '0;
      if (hit_way >= 0) begin
        entry = entry_sharers(set, hit_way);
        if (!way_coarse[set][hit_way] && block_bad[way_block[set][hit_way]]) error = 1'b1;
      end

      // pending evictions
      matched = 1'b0;
      matched_cv = '0;
      foreach (records[i]) begin
        if (records[i].set == set && records[i].tag == tag) begin
          matched = 1'b1;
          matched_cv |= records[i].sharers[SH_CV +: 16];
          if (outcome.match_count < MATCH_LIMIT) begin
            outcome.match_serial[outcome.match_count] = records[i].serial;
            outcome.match_cv[outcome.match_count] = records[i].sharers[SH_CV +: 16];
          end
          outcome.match_count++;
        end
      end

      // victim of an allocation
      victim = -1;
      if (hit_way < 0 && (op == OP_ADD || op == OP_CLAIM)) begin
        for (int way = WAYS - 1; way >= 0; way--) begin
          if (!way_valid[set][way]) victim = way;
        end
        if (victim < 0) begin
          victim = plru_victim(set);
          victim_sharers = entry_sharers(set, victim);
          if (!way_coarse[set][victim] && block_bad[way_block[set][victim]]) error = 1'b1;
          outcome.evicted = 1'b1;
          outcome.victim.tag = way_tag[set][victim];
          outcome.victim.sharers = victim_sharers;
        end
      end

      // result
      outcome.entry_hit = (hit_way >= 0);
      outcome.entry_sharers = entry;
      outcome.entry_cv = (hit_way >= 0) ? way_cv[set][hit_way] : 16'd0;
      outcome.all_cores = parity_flag || error;
      if (parity_flag || error) begin
        outcome.hit = 1'b1;
        outcome.sharers = all_cores();
        if (outcome.evicted) outcome.victim.sharers = all_cores();
      end else if (matched) begin
        outcome.hit = 1'b1;
        outcome.sharers = coarse_sharers(matched_cv | ((hit_way >= 0) ? way_cv[set][hit_way] : 16'd0));
      end else begin
        outcome.hit = (hit_way >= 0);
        outcome.sharers = entry;
      end
      outcome.parity_seen = error;
      if (error) begin
        parity_flag = 1'b1;
        parity_events++;
      end

      // state update
      if (hit_way >= 0) begin
        block = way_block[set][hit_way];

        // Every fine hit of these opcodes rewrites its pool block.
        if (!way_coarse[set][hit_way] &&
            (op == OP_ADD || op == OP_REMOVE || op == OP_REMOVE_LAST || op == OP_CLAIM)) begin
          write_block(block);
        end
        case (op)
          OP_ADD: begin
            if (way_coarse[set][hit_way]) begin
              way_cv[set][hit_way] |= cluster_bit;
            end else begin
              slot = cluster_slot(block, cluster);
              if (slot >= 0) begin
                slot_cores[block][slot] |= core_bit;
              end else if (count_ones16(way_cv[set][hit_way]) < SLOTS) begin
                slot = -1;
                for (int s = SLOTS - 1; s >= 0; s--) begin
                  if (!slot_valid[block][s]) slot = s;
                end
                slot_valid[block][slot] = 1'b1;
                slot_cluster[block][slot] = cluster;
                slot_cores[block][slot] = core_bit;
                way_cv[set][hit_way] |= cluster_bit;
              end else begin
                way_coarse[set][hit_way] = 1'b1;
                way_cv[set][hit_way] |= cluster_bit;
                release_block(block);
              end
            end
            write_tag(set, hit_way);
            write_vector(set, hit_way);
            touch(set, hit_way);
          end
          OP_REMOVE: begin
            if (!way_coarse[set][hit_way]) begin
              slot = cluster_slot(block, cluster);
              if (slot >= 0) slot_cores[block][slot] &= ~core_bit;
            end
          end
          OP_REMOVE_LAST: begin
            if (!way_coarse[set][hit_way]) begin
              slot = cluster_slot(block, cluster);
              if (slot >= 0) slot_valid[block][slot] = 1'b0;
            end
            way_cv[set][hit_way] &= ~cluster_bit;
            if (way_cv[set][hit_way] == '0) begin
              free_entry(set, hit_way);
            end else begin
              write_tag(set, hit_way);
              write_vector(set, hit_way);
            end
          end
          OP_CLAIM: begin
            if (!way_coarse[set][hit_way]) begin
              fine_single(set, hit_way, block, core);
            end else begin
              block = lowest_free();
              if (block >= 0) begin
                take_block(block);
                fine_single(set, hit_way, block, core);
                write_block(block);
              end else begin
                way_cv[set][hit_way] = cluster_bit;
              end
            end
            write_tag(set, hit_way);
            write_vector(set, hit_way);
            touch(set, hit_way);
          end
          OP_FLUSH: begin
            free_entry(set, hit_way);
          end
          default: ;
        endcase
      end else if (victim >= 0) begin
        // allocation by ADD or CLAIM
        if (outcome.evicted && !way_coarse[set][victim]) begin
          block = way_block[set][victim];
        end else begin
          block = lowest_free();
          if (block >= 0) take_block(block);
        end
        way_valid[set][victim] = 1'b1;
        way_tag[set][victim] = tag;
        if (block >= 0) begin
          fine_single(set, victim, block, core);
          write_block(block);
        end else begin
          way_coarse[set][victim] = 1'b1;
          way_cv[set][victim] = cluster_bit;
        end
        write_tag(set, victim);
        write_vector(set, victim);
        touch(set, victim);
        if (outcome.evicted) begin
          outcome.victim.serial = record_serial;
          record_serial++;
          records.push_back(outcome.victim);
        end
      end

      return outcome;
    endfunction

    function int find_way(int set, bit [28:0] tag);
      for (int way = 0; way < WAYS; way++) begin
        if (way_valid[set][way] && way_tag[set][way] == tag) return way;
      end
      return -1;
    endfunction

    function int used_blocks();
      int used;
      used = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_valid[set][way] && !way_coarse[set][way]) used++;
        end
      end
      return used;
    endfunction

    // Each block belongs to one fine entry or to the free map, never both.
    function string check_pool();
      int owner [POOL_BLOCKS];
      int free_seen;
      foreach (owner[block]) owner[block] = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_valid[set][way] && !way_coarse[set][way]) owner[way_block[set][way]]++;
        end
      end
      free_seen = 0;
      foreach (owner[block]) begin
        if (block_free[block]) free_seen++;
        if (owner[block] + block_free[block] != 1) begin
          return $sformatf("block %0d has %0d owners and free %0d", block, owner[block], block_free[block]);
        end
      end
      if (free_seen != free_count || free_count + used_blocks() != POOL_BLOCKS) begin
        return $sformatf("free %0d (map %0d) and used %0d", free_count, free_seen, used_blocks());
      end
      return "";
    endfunction

  endclass

  // The whole filter: eight slices and the reserved-opcode count
  class filter_model;

    slice_model slices [NUM_SLICES];
    int         opcode_errors;

    function new();
      foreach (slices[s]) slices[s] = new();
      opcode_errors = 0;
    endfunction

    function void reset();
      foreach (slices[s]) slices[s].reset();
      opcode_errors = 0;
    endfunction

    function void set_inject(bit [2:0] inject);
      foreach (slices[s]) slices[s].inject = inject;
    endfunction

    function outcome_t request(bit [39:0] addr, bit [6:0] core, bit [2:0] op);
      if (op > OP_FLUSH) opcode_errors++;
      return slices[slice_of(addr)].process(op, set_of(addr), tag_of(addr), core);
    endfunction

    function int pending_records();
      int total;
      total = 0;
      foreach (slices[s]) total += slices[s].records.size();
      return total;
    endfunction

    // Takes the oldest record of the address's slice, which must be this line.
    function bit take_record(bit [39:0] addr, output bit [127:0] mask, output int serial);
      record_t record;
      int      slice;
      slice = slice_of(addr);
      mask = '0;
      serial = -1;
      if (slices[slice].records.size() == 0) return 1'b0;
      record = slices[slice].records[0];
      if (line_address(slice, record.set, record.tag) != addr) return 1'b0;
      mask = expand(record.sharers);
      serial = record.serial;
      void'(slices[slice].records.pop_front());
      return 1'b1;
    endfunction

    function bit [39:0] oldest_record(int slice);
      record_t record;
      if (slices[slice].records.size() == 0) return '0;
      record = slices[slice].records[0];
      return line_address(slice, record.set, record.tag);
    endfunction

    function int parity_events();
      int total;
      total = 0;
      foreach (slices[s]) total += slices[s].parity_events;
      return total;
    endfunction

    function bit [7:0] parity_flags();
      bit [7:0] flags;
      foreach (slices[s]) flags[s] = slices[s].parity_flag;
      return flags;
    endfunction

  endclass

endpackage
