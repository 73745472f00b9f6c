diff --git a/model/sf_pipeline.m b/model/sf_pipeline.m
index 7d79fa6..20ac83a 100644
--- a/model/sf_pipeline.m
+++ b/model/sf_pipeline.m
@@ -343,7 +343,7 @@ begin
   -- new vector entry, free map, pool write planned for S2
   switch r.op
   case LOOKUP:
-    touch := hit;
+    -- From release 2.1 on only ADD and CLAIM touch the pseudo-LRU.
 
   case ADD, CLAIM:
     if hit then
@@ -474,7 +474,6 @@ begin
 
   case REMOVE:
     if hit then
-      touch := true;
       w := s1.read[h];
       if !w.coarse & w.cv[c] then
         next.pool_write := true;
@@ -502,7 +501,6 @@ begin
         end;
         clear_word(w);
       else
-        touch := true;
         if !w.coarse then
           next.pool_write := true;
           next.block := w.ptr;
