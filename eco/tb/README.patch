The late change in the bench's description of how counts are checked.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,7 +57,8 @@
 
 The model is fed only by what crosses the ports: every sample accepted, every
 sweep started (and seen to end when ``STATUS.BUSY`` reads 0), every write-back
-and every hot report. Counters saturate at 65,535 and each sample counts 1.
+and every hot report. Counters saturate at 65,535. A read sample counts 1 and
+a write sample counts 2.
 
 The interface lets a sample and a sweep of its line meet in either order, and a
 sample accepted at a lane may wait inside the engine for a long time. The model
@@ -66,12 +67,14 @@
 bound applies each halving when the sweep starts and each sample only at the
 next settle point, when the bench has seen the engine idle (no sample waiting,
 no fill outstanding and nothing on the north edge for 200 cycles). Both maps
-are monotonic and add at most 1 for each sample, so every legal order ends
+are monotonic and add at most the sample's weight, so every legal order ends
 between the two bounds. Without a halving sweep over a line with unsettled
 samples the bounds are equal, and the tests are arranged so that this holds
 everywhere except in the random runs. For example, a counter at 5 that takes
 one sample during its halving sweep is bounded by 6 / 2 = 3 and 5 / 2 + 1 = 3,
 so an odd count makes even that case exact; the case for R15 relies on it.
+A write sample in the same place gives 7 / 2 = 3 and 5 / 2 + 2 = 4, so the
+samples of that case are reads.
 
 When the bench has seen the sweep act on a line (its record on ``wb_*`` after a
 sweep hit, or its fill request after a sweep miss), every later sample of that
