The late change in the bench: the monitor passes each sample's write bit to the model, and two cases keep their aim with writes counting twice.

--- a/tb/counter_engine_tb.sv
+++ b/tb/counter_engine_tb.sv
@@ -337,7 +337,7 @@
     if (rst_n) begin
       for (int lane = 0; lane < 4; lane++)
         if (sample_valid[lane] && sample_ready[lane]) begin
-          model.sample(sample_page[lane]);
+          model.sample(sample_page[lane], sample_write[lane]);
           samples_accepted++;
         end
       if (fill_req_valid === 1'b1 && fill_req_ready) begin
@@ -1048,6 +1048,7 @@
 
   // R15: every counter of cached dirty lines takes one sample around
   // their sweep hits. The counts are odd, so both orders give (count + 1) / 2.
+  // The samples are reads, because a write adds 2 and then the order shows.
   task automatic increments_during_sweep_hits();
     int unsigned base = 'h50000;
 
@@ -1063,7 +1064,7 @@
       begin
         wait_cycles(150);
         for (int i = 0; i < 16 * 32; i++) begin
-          u_samples.push(i % 4, (base + i / 32) * 32 + i % 32, i[3]);
+          u_samples.push(i % 4, (base + i / 32) * 32 + i % 32);
           if (i % 4 == 3)
             wait_cycles(4);
         end
@@ -1921,8 +1922,10 @@
   endfunction
 
   // Twelve missing lines of one slice take every merge entry while their
-  // fills are held, with samples on every counter (15 each, one counter 200),
-  // and two more wait for a free entry.
+  // fills are held, with samples on every counter (15 each, one counter 136),
+  // and two more wait for a free entry. Half of the samples are writes, so
+  // the large counter reaches 204 of the 210 that a partial count takes.
+  // More would wait for the held fill.
   task automatic fill_merge_entries(int unsigned slice, int unsigned tag);
     int unsigned spare = line_of(slice ^ 1, 24, tag);
     $display("every_way: merge entries from cycle %0d", cycle);
@@ -1932,7 +1935,7 @@
     for (int entry = 0; entry < 14; entry++) begin
       int unsigned line = line_of(slice, 24 + entry, tag);
       for (int i = 0; i < 32; i++)
-        push_together(line * 32 + i, (i == (7 * entry) % 32) ? 200 : 15, spare);
+        push_together(line * 32 + i, (i == (7 * entry) % 32) ? 136 : 15, spare);
       if (entry == 11) begin
         while (!u_samples.idle())
           @(posedge clk);
