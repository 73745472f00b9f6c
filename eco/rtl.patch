diff --git a/rtl/sf_lookup.sv b/rtl/sf_lookup.sv
index 50976db..3cc0fb3 100644
--- a/rtl/sf_lookup.sv
+++ b/rtl/sf_lookup.sv
@@ -316,7 +316,9 @@ module sf_lookup
     s2_pool_write <= s1_valid & (|(way_hit & modifies) | fresh);
     s2_take <= s1_valid & take;
     s2_give <= s1_valid & |(way_hit & gives);
-    s2_touch <= s1_valid & (|(way_hit & stays) | (op_allocates & ~hit));
+    // Only ADD and CLAIM touch the pseudo-LRU. The AND is kept apart on the D input,
+    // where the metal ECO builds it from a spare gate.
+    s2_touch <= op_allocates & (s1_valid & (|(way_hit & stays) | (op_allocates & ~hit)));
   end
 
   // S2 data
diff --git a/rtl/sf_pkg.sv b/rtl/sf_pkg.sv
index 9f5f5f2..cf991b5 100644
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -53,7 +53,7 @@ package sf_pkg;
   localparam logic [OP_W-1:0] OP_FLUSH = 3'd5;
 
   // The low byte is the revision, read from tie cells (sf_tie_cell).
-  localparam logic [31:0] BLOCK_ID = 32'h5346_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5346_0002;
 
   // Address fold of the slice hash. The line address above the slice bits,
   // addr[39:3], is XORed three bits at a time, so the slice is addr[2:0] XOR
