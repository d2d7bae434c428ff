The late change: the amount of a request is reads plus twice the writes, six bits wide.

--- a/rtl/slice/counter_update.v
+++ b/rtl/slice/counter_update.v
@@ -45,8 +45,8 @@
 
     localparam COUNT_BITS = 256 * MERGE_ENTRIES;
 
-    // Amount of a request
-    wire [4:0] amount = {1'b0, lookup_reads} + {1'b0, lookup_writes};
+    // Amount of a request. Writes count twice.
+    wire [5:0] amount = {2'b00, lookup_reads} + {1'b0, lookup_writes, 1'b0};
 
     // Partial counts, 32 of 8 bits for every merge entry
     wire [COUNT_BITS-1:0] partial;
@@ -82,7 +82,7 @@
             selected = selected | (partial[256 * i + 8 * lookup_index +: 8] & {8{match[i]}});
     end
 
-    wire [8:0] partial_sum = {1'b0, selected} + {4'd0, amount};
+    wire [8:0] partial_sum = {1'b0, selected} + {3'd0, amount};
 
     // The limit leaves room for the largest amount that any rule of counting
     // can form (45), so the lookup does not depend on the amount.
@@ -90,8 +90,8 @@
 
     // Read and write stages. An allocation matches no entry, so its sum is
     // the amount alone.
-    reg [4:0] read_amount;
-    reg [4:0] write_amount;
+    reg [5:0] read_amount;
+    reg [5:0] write_amount;
     reg       write_hit;
     reg [1:0] write_way;
     reg [5:0] write_set;
@@ -145,7 +145,7 @@
     // Hit: one counter of the sub-line raised
     wire [127:0] hit_read = read_data[128 * write_way +: 128];
     wire [15:0]  old_counter = hit_read[16 * write_index[2:0] +: 16];
-    wire [16:0]  raised = {1'b0, old_counter} + {12'd0, write_amount};
+    wire [16:0]  raised = {1'b0, old_counter} + {11'd0, write_amount};
     wire [15:0]  new_counter = raised[16] ? 16'hffff : raised[15:0];
 
     genvar slot;
