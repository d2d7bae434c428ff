The late change in the reference model: a read sample counts 1 and a write sample 2.

--- a/tb/counter_model.sv
+++ b/tb/counter_model.sv
@@ -20,8 +20,8 @@
   // keep two bounds for every counter: low applies each sample as soon as it is
   // accepted and each halving as late as the sweep allows, high applies each
   // halving at the sweep start and each sample only when the bench has seen the
-  // engine go idle (settle). Both maps are monotonic and add at most 1 per
-  // sample, so every legal order ends between the two bounds. Without a sweep
+  // engine go idle (settle). Both maps are monotonic and add at most the
+  // sample's weight, so every legal order ends between the two bounds. Without a sweep
   // over unsettled samples the bounds are equal and the count is exact.
   class counter_model;
 
@@ -118,15 +118,17 @@
       end
     endfunction
 
-    function void sample(int unsigned page);
+    // A read counts 1 and a write counts 2.
+    function void sample(int unsigned page, bit write);
       int unsigned line = page >> 5;
+      int unsigned weight = write ? 2 : 1;
       touched[line] = 1;
-      low[page] = saturate(longint'(get_low(page)) + 1);
-      pending[page] = get_pending(page) + 1;
+      low[page] = saturate(longint'(get_low(page)) + weight);
+      pending[page] = get_pending(page) + weight;
       if (stale.exists(page))
-        stale[page] = saturate(longint'(stale[page]) + 1);
+        stale[page] = saturate(longint'(stale[page]) + weight);
       if (in_sweep(line))
-        during[page] = (during.exists(page) ? during[page] : 0) + 1;
+        during[page] = (during.exists(page) ? during[page] : 0) + weight;
       samples++;
     endfunction
 
