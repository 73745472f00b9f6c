diff --git a/model/sf_ref_model.sv b/model/sf_ref_model.sv
index d2d8b8e..249c30b 100644
--- a/model/sf_ref_model.sv
+++ b/model/sf_ref_model.sv
@@ -164,7 +164,8 @@ package sf_ref_model;
 
     // Tree pseudo-LRU: node 0 is the root, nodes 1 and 2 pick a pair of
     // pairs, nodes 3 to 6 a way of a pair. A node at 0 points the victim to
-    // its lower half, and a touch points every node on the path away.
+    // its lower half, and a touch points every node on the path away. Only
+    // ADD and CLAIM touch, on a hit or an allocation.
     function void touch(int set, int way);
       plru[set][0] = (way < 4);
       if (way < 4) begin
@@ -403,7 +404,6 @@ package sf_ref_model;
               slot = cluster_slot(block, cluster);
               if (slot >= 0) slot_cores[block][slot] &= ~core_bit;
             end
-            touch(set, hit_way);
           end
           OP_REMOVE_LAST: begin
             if (!way_coarse[set][hit_way]) begin
@@ -416,7 +416,6 @@ package sf_ref_model;
             end else begin
               write_tag(set, hit_way);
               write_vector(set, hit_way);
-              touch(set, hit_way);
             end
           end
           OP_CLAIM: begin
@@ -439,9 +438,7 @@ package sf_ref_model;
           OP_FLUSH: begin
             free_entry(set, hit_way);
           end
-          default: begin
-            touch(set, hit_way);
-          end
+          default: ;
         endcase
       end else if (victim >= 0) begin
         // allocation by ADD or CLAIM
diff --git a/tb/sf_tb.sv b/tb/sf_tb.sv
index 270f0ae..59d18d2 100644
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -1680,6 +1680,10 @@ module sf_tb;
     wait_init_done();
     reg_expect(REG_STATUS, 32'h1, "STATUS after initialization");
     reg_expect(REG_ID, BLOCK_ID, "ID");
+
+    // The release is read as a literal, because BLOCK_ID comes from the
+    // package that the RTL reads.
+    reg_expect(REG_ID, 32'h5346_0002, "ID of release 2.1");
     reg_expect(REG_CTRL, 32'h0, "CTRL reset value");
     reg_expect(REG_OPCODE_ERRORS, 32'h0, "OPCODE_ERRORS reset value");
     reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS reset value");
@@ -1848,6 +1852,16 @@ module sf_tb;
     reg_expect(REG_OPCODE_ERRORS, 32'(model.opcode_errors), "OPCODE_ERRORS after the opcode table");
     if (model.opcode_errors != reserved) fail("model count of reserved opcodes in the opcode table");
 
+    // Only ADD and CLAIM touch the pseudo-LRU, each case in a slice of its
+    // own. The line that REMOVE leaves with no core must be the next victim.
+    plru_case(0, OP_ADD, 7'd6, core_mask(7'd5) | core_mask(7'd6), 1'b1);
+    plru_case(1, OP_CLAIM, 7'd20, core_mask(7'd20), 1'b1);
+    plru_case(2, OP_REMOVE, 7'd5, '0, 1'b0);
+    plru_case(4, OP_LOOKUP, 7'd1, core_mask(7'd5), 1'b0);
+    plru_case(6, 3'd6, 7'd1, core_mask(7'd5), 1'b0);
+    plru_case(7, OP_REMOVE_LAST, 7'd13, core_mask(7'd5), 1'b0);
+    set_rsp_ready(READY_RANDOM);
+
     // a set filling and evicting by pseudo-LRU, with touches between
     for (int round = 0; round < 6; round++) begin
       for (int i = 0; i < 12; i++) set_lines[i] = line_address(3'd2, 8'(40 + round), 29'(300 + i));
@@ -2123,6 +2137,40 @@ module sf_tb;
     held_since.delete();
   endfunction
 
+  // Line X in way 0 of set 17 of a slice, which fill_ways completes, held by
+  // core 5 (and core 13 for REMOVE_LAST), then one request of op on X and
+  // two ADD misses. If op touches X, they evict ways 4 and 2, else X, now
+  // held by the cores in held_after, and way 4.
+  task automatic plru_case(int slice, bit [2:0] op, bit [6:0] core, bit [127:0] held_after, bit touches);
+    bit [39:0]  x;
+    bit [127:0] held_before;
+    begin_case($sformatf("pseudo-LRU %s", op_name(op)),
+               $sformatf("%s hit in slice %0d set 17, then two ADD misses", op_name(op), slice));
+    x = fresh_line(slice, 17);
+    held_before = core_mask(7'd5);
+    send_stated(0, x, 7'd5, OP_ADD, 1'b0, '0);
+    if (op == OP_REMOVE_LAST) begin
+      send_stated(0, x, 7'd13, OP_ADD, 1'b1, held_before);
+      held_before |= core_mask(7'd13);
+    end
+    fill_ways(0, slice, 17, 1, 8'h00);
+    send_stated(0, x, core, op, 1'b1, held_before);
+    send_stated(0, fresh_line(slice, 17), 7'd8, OP_ADD, 1'b0, '0);
+    send_stated(0, fresh_line(slice, 17), 7'd9, OP_ADD, 1'b0, '0);
+    sync("pseudo-LRU case");
+    if (touches) begin
+      stated_binv[way_line[4]] = filler_mask(4, 1'b0);
+      stated_binv[way_line[2]] = filler_mask(2, 1'b0);
+    end else begin
+      stated_binv[x] = held_after;
+      stated_binv[way_line[4]] = filler_mask(4, 1'b0);
+    end
+    drain_binv("pseudo-LRU case");
+    send_stated(0, x, 7'd1, OP_LOOKUP, touches, touches ? held_after : '0);
+    sync("pseudo-LRU case after the handshakes");
+    end_case();
+  endtask
+
   task automatic case_protocol_1();
     bit [39:0] x;
     begin_case("protocol 1.0", "CLAIM of a line the filter does not hold keeps the claimer (also protocol 1.1 and 1.2)");
