diff --git a/rtl/mf_forced_slot_threshold.sv b/rtl/mf_forced_slot_threshold.sv
index 59d70d7..dd42c4e 100644
--- a/rtl/mf_forced_slot_threshold.sv
+++ b/rtl/mf_forced_slot_threshold.sv
@@ -4,6 +4,6 @@ module mf_forced_slot_threshold (
   output logic [10:0] threshold
 );
 
-  assign threshold = 11'd1024;
+  assign threshold = 11'd256;
 
 endmodule
diff --git a/rtl/mf_search_priority.sv b/rtl/mf_search_priority.sv
index 93999e2..b09a978 100644
--- a/rtl/mf_search_priority.sv
+++ b/rtl/mf_search_priority.sv
@@ -11,10 +11,10 @@ module mf_search_priority (
 
   // Pick the maintenance reader apart from the search loop
   // The choice between scrub and rebuild depends on registered requests only, so the loop drives just the last select.
-  assign scrub_selected = scrub_request;
+  assign scrub_selected = scrub_request && !rebuild_request;
 
-  // Grant what the datapath leaves
-  assign scrub_grant = scrub_request && !datapath_read;
-  assign rebuild_grant = rebuild_request && !scrub_request && !datapath_read;
+  // Grant what the datapath leaves, rebuild first
+  assign scrub_grant = scrub_request && !rebuild_request && !datapath_read;
+  assign rebuild_grant = rebuild_request && !datapath_read;
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index eba163a..24f5e03 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,7 +63,7 @@ Runs
      - exact tokens
    * - ``forced``
      - all-zero frames after an early output stall, so forced slots come with a full input buffer, then 1,400 words whose lane 0 hashes to one bank (5, then 0) with no matches
-     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 1,025 cycles apart, at least one forced slot for each busy bank
+     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 257 and at most 512 cycles apart at the closest, at least one forced slot for each busy bank
    * - ``collision``
      - random and periodic frames with ``SCRUB_INTERVAL`` at 1
      - exact tokens, clean counters, at least one collision on each macro size
diff --git a/tb/tb_match_finder.sv b/tb/tb_match_finder.sv
index c208948..539a258 100644
--- a/tb/tb_match_finder.sv
+++ b/tb/tb_match_finder.sv
@@ -8,7 +8,7 @@ module tb_match_finder;
   import mf_check_pkg::*;
 
   localparam int INIT_CYCLES = 512;
-  localparam int FORCED_THRESHOLD = 1024;
+  localparam int FORCED_THRESHOLD = 256;
   localparam int FRAME_END_LATENCY = 32;
   localparam int APB_TIMEOUT = 4000;
 
diff --git a/tb/tb_tests_stream.svh b/tb/tb_tests_stream.svh
index 0fb8993..7fafd28 100644
--- a/tb/tb_tests_stream.svh
+++ b/tb/tb_tests_stream.svh
@@ -297,6 +297,7 @@
   // All-zero payload keeps bank 0's port B busy, so the scrubber must force slots
   task automatic test_forced();
     bit [31:0] forced;
+    bit [31:0] forced_start;
     bit [7:0] bytes [$];
     int busy_banks [2] = '{5, 0};
     start_run();
@@ -317,15 +318,25 @@
         min_stall_gap = 0;
         stall_counting = 1;
         note("output stall over, counting stalls");
+
+        // Read the count just after the first counted slot
+        // Slots also come while the output is held, where no stall is counted. The next slot is at least
+        // 257 cycles away, far more than one register read takes.
+        wait (stall_cycles > 0);
+        reg_read(FORCED_SLOTS, forced_start);
       end
     join
     drain();
     reg_read(FORCED_SLOTS, forced);
-    note($sformatf("%0d stall cycles, %0d forced slots, closest %0d cycles apart", stall_cycles, forced, min_stall_gap));
+    note($sformatf("%0d stall cycles, %0d forced slots (%0d from the first counted one), closest %0d cycles apart",
+                   stall_cycles, forced, forced - forced_start + 1, min_stall_gap));
     if (forced < 2) fail($sformatf("only %0d forced slots in 9,000 busy cycles", forced));
-    if (stall_cycles != forced) fail($sformatf("%0d stall cycles but %0d forced slots", stall_cycles, forced));
+    if (stall_cycles != forced - forced_start + 1)
+      fail($sformatf("%0d stall cycles but %0d forced slots", stall_cycles, forced - forced_start + 1));
     if (min_stall_gap != 0 && min_stall_gap < FORCED_THRESHOLD + 1)
       fail($sformatf("forced slots only %0d cycles apart", min_stall_gap));
+    if (min_stall_gap > 2 * FORCED_THRESHOLD)
+      fail($sformatf("forced slots at least %0d cycles apart, for a threshold of %0d", min_stall_gap, FORCED_THRESHOLD));
     expect_clean(forced);
 
     // Keep one hash bank busy with inserts while the other ports stay mostly free.
