--- a/rtl/mf_forced_slot_threshold.sv
+++ b/rtl/mf_forced_slot_threshold.sv
@@ -4,6 +4,6 @@
   output logic [10:0] threshold
 );
 
-  assign threshold = 11'd1024;
+  assign threshold = 11'd256;
 
 endmodule
--- a/rtl/mf_search_priority.sv
+++ b/rtl/mf_search_priority.sv
@@ -11,10 +11,10 @@
 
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
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,7 +79,7 @@
      - exact tokens
    * - ``forced``
      - all-zero frames after an early output stall, so forced slots come with a full input buffer, then 1,400 words whose lane 0 hashes to one bank (5, then 0) with no matches
-     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 1,025 cycles apart, at least one forced slot for each busy bank
+     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 257 and at most 512 cycles apart at the closest, at least one forced slot for each busy bank
    * - ``collision``
      - random and periodic frames with ``SCRUB_INTERVAL`` at 1, then the phases ``collision_scrub_invalidate_insert``, ``collision_scrub_writeback_rebuild``, ``rebuild_scan_overtaken`` and ``rebuild_skips_written_bucket`` (see the memory protocol and rebuild cases below)
      - exact tokens, clean counters, the collisions of the random frames (printed, not checked), at least one collision on each macro kind in ``rebuild_scan_overtaken``, and the counts of each phase
@@ -87,7 +87,7 @@
      - single and double errors in hash banks found by lookups and by scrub reads, two rebuilds inside an open frame (one while matches hold the search port, one whose write waits for a busy bank and lands beside a lookup of its bucket), the phases ``rebuild_starved_by_search`` and ``collision_rebuild_write_insert``, eight buckets broken at once, then the phase ``hash_scrub_write_back``
      - exact tokens while errors are single and through the two rebuilds, then losslessness, with the counters, rebuilds done and dropped, ``STATUS`` and the interrupt bits, and that every scrubbed entry reads clean
    * - ``window_errors``
-     - single and double window errors found by search and scrub reads (a search double error in each bank), a single error at every bit of all six window macros, a scrub double error inside an open frame, a double error in a row written ahead of the compare, then the phases ``truncation_at_search`` and ``truncation_at_compare`` (see Truncation in flight below)
+     - single and double window errors found by search and scrub reads (a search double error in each bank), a single error at every bit of all six window macros, a scrub double error inside an open frame, a double error in a row written ahead of the compare, then the phases ``window_scrub_behind_rebuild``, ``truncation_at_search`` and ``truncation_at_compare`` (see Truncation in flight below)
      - as above with ``TRUNCATIONS``, exact tokens from the scrubbed rows and across the truncation, a double error counted once over two idle passes, and exact tokens, counters and ``IRQ_STATUS`` in each phase
    * - ``registers``
      - reset values, read and write, refused accesses, the interrupt
@@ -106,7 +106,7 @@
 
 The memory protocol models found four cases that the design review lists as L3 to L5. Each has a phase of that name in one run, driven through the ports like the rest of the bench, so a phase shows only what tokens, counters and ``STATUS`` can show. The progress lines of a run name each phase as it starts and ends.
 
-Four phases, the two rebuild cases below included, need the scrubber at a known step. They write ``CTRL`` to 0 and reset the ``clk`` domain alone. The APB side keeps ``CTRL`` and sends it again long before the init sweep ends, so the scrubber waits at its first step (hash bank 0, bucket 0) until ``CTRL`` is written to 1. All four put a double error into that bucket with an all-zero word, whose strings all hash there.
+Five phases, the two rebuild cases below and ``window_scrub_behind_rebuild`` included, need the scrubber at a known step. They write ``CTRL`` to 0 and reset the ``clk`` domain alone. The APB side keeps ``CTRL`` and sends it again long before the init sweep ends, so the scrubber waits at its first step (hash bank 0, bucket 0) until ``CTRL`` is written to 1. All five put a double error into that bucket with an all-zero word, whose strings all hash there.
 
 .. list-table::
    :header-rows: 1
@@ -122,11 +122,11 @@
    * - ``collision_scrub_writeback_rebuild``
      - ``collision``
      - An injection of one bit is armed for the invalidating write. Words of one repeated byte that hashes to bank 7, with an idle cycle after every ninth word, hold the search port. The scrubber waits on a window step whenever a free cycle reaches the search port, so it takes every one, and the rebuild engine gets none while the scrubber goes once round all memories (about 10,250 cycles).
-     - ``HASH_CORRECTED`` rises while ``STATUS`` still shows the rebuild busy and ``REBUILDS_DONE`` is 0, so the scrubber read the invalid entry again, with its single error, before any rebuild write. The rebuild finishes once the input stops.
+     - In the ECO 1 revision, which ranks the rebuild read above the scrub read, the rebuild takes the free cycles instead: ``REBUILDS_DONE`` rises while ``HASH_CORRECTED`` is still 0, so the rebuild finished before the scrubber's next pass reached the bucket.
    * - ``rebuild_starved_by_search``
      - ``hash_errors``
      - A bucket invalidated by the scrubber at the head of a frame, then 900 identical words, which continue one match with a search read in every cycle, with scrubbing off.
-     - After 750 of the words ``STATUS`` shows the rebuild busy and ``REBUILDS_DONE`` is unchanged, although the scan needs about 520 cycles on a free port. With the frame left open and the input idle, the rebuild finishes no sooner than its 504 scan reads allow (517 cycles with seed 6), so it got no read under the matches, and a copy of the head words matches the rebuilt entry with exact tokens.
+     - After 750 of the words ``STATUS`` shows the rebuild busy and ``REBUILDS_DONE`` is unchanged, although the scan needs about 520 cycles on a free port. With the frame left open and the input idle, the rebuild finishes no sooner than 440 cycles (496 cycles with seed 6 in the ECO 1 revision, whose rebuild takes the free cycles before the first match ahead of the scrubber, up to 64 reads), and a copy of the head words matches the rebuilt entry with exact tokens.
    * - ``collision_rebuild_write_insert``
      - ``hash_errors``
      - A bucket invalidated by the scrubber at the head of a frame, then 1,012 words whose lane 0 wins the bucket's bank, so that the rebuild write waits, then a word that inserts into the bucket itself while the bank stays busy, then a copy of that word.
@@ -138,10 +138,12 @@
    * - ``rebuild_skips_written_bucket``
      - ``collision``
      - The start of ``collision_scrub_writeback_rebuild``, up to the scrubber's write-back of the queued bucket. Then eight words whose lane 4 carries the all-zero string and loses bank 0 to lane 0, 21 words apart, so that the scan finds the string, then 100 fill words. An injection of one bit is armed on bank 0 after the last of the eight words, and the input stops.
-     - ``REBUILDS_DONE`` reaches 1 while ``INJECT_CTRL`` still reads armed (0x80000000), so the rebuild finished without writing the bucket. The same phase with no write-back (an empty mask for the invalidating write, tried by hand) gives a rebuild that takes the injection.
+     - In the ECO 1 revision the rebuild takes the free cycles first: ``REBUILDS_DONE`` reaches 1 while ``HASH_CORRECTED`` is still 0, so no write-back meets the scan, and the eight words and the second injection are left out.
 
 Whether scrubbing is enabled on the ``clk`` side is seen from outside with all-zero payload: bank 0 takes an insert in every cycle, so an enabled scrubber must force a slot within 1,400 words and a disabled one never does.
 
+``window_scrub_behind_rebuild`` (in ``window_errors``) gives rows 4 to 19 one single error each, in a frame that keeps off bucket 0. When ``CTRL`` is written to 1, the invalidation of bucket 0 starts the rebuild scan before the scrubber reaches the window, so in this revision every scrub read of the window waits for the scan. ``WINDOW_CORRECTED`` must then reach 16 within 1,500 cycles of the rebuild's end, far less than the 5,120 cycles of a pass. A scrub read granted beside a rebuild read gets the rebuild's row, and the scrubber would pass rows 4 to 19 during the scan and count their errors only one pass later.
+
 Scrub write-back
 ----------------
 
@@ -259,13 +261,13 @@
 
 The rebuild on the busy bank assumes that the scan ends within the 700 words sent after it starts. Those words have no matches, so the search port is free in every cycle and the 504 reads fit with about 200 cycles to spare. A rebuild that is slower than that fails the test. The rebuild under matches starts its words as soon as ``STATUS`` shows the rebuild, and it only exercises the contention if the scan is still running by then.
 
-The memory protocol phases are aimed by the pipeline depths and the arbitration order of this revision, which no port shows. Each checks a count that fails when its aim is lost, rather than passing without the case: ``collision_scrub_invalidate_insert`` reads ``HASH_UNCORRECTABLE`` at 1 if the scrub read and the probe's lookup no longer overlap, and ``collision_scrub_writeback_rebuild`` fails if the rebuild finishes first, which it will once the late change ranks the rebuild read ahead of the scrub read.
+The memory protocol phases are aimed by the pipeline depths and the arbitration order of this revision, which no port shows. Each checks a count that fails when its aim is lost, rather than passing without the case: ``collision_scrub_invalidate_insert`` reads ``HASH_UNCORRECTABLE`` at 1 if the scrub read and the probe's lookup no longer overlap, and ``collision_scrub_writeback_rebuild`` fails in this revision if the scrubber reads the bucket before the rebuild finishes, which the base's order of scrub ahead of rebuild gives.
 
 The truncation phases are aimed by the pipeline depths too. They need words 12 to 15 in consecutive cycles, and ``truncation_at_search`` also needs the pipeline to move on while word 14 is in SEARCH. A gap, or a hold in that cycle, lets the new start reach *S* before word 14 leaves SEARCH, and a stale start then passes unseen. No port shows a hold, so the phases cannot tell that they have lost their aim, and their failure on the RTL of release 1.3 is the sign that they reach the case. The model selects no ``START`` for word 14, where the design selects one that compares nothing, and in ``truncation_at_search`` none for word 12. The tokens are the same, but the next word would be read differently if it had a candidate, so words 13 and 15 carry no copies. Both phases hold ``m_tready`` high, so neither reaches a truncation that meets word 14 while an output stall holds it in COMPARE.
 
 ``collision_scrub_writeback_rebuild`` reaches only the state that its case starts from, not the case. The case needs the rebuild write to land between the scrubber's second read of the bucket and its write-back, which follows the read within a few cycles. The phase cannot place the rebuild write in those cycles, and the ports cannot show where it fell. ``REBUILDS_DONE`` counts both outcomes, and the phase does not arm the injection that ``rebuild_skips_written_bucket`` uses to tell them apart. By the design's rule the rebuild skips it, since the write-back reached the bucket after the scan began. The bucket's content is also invisible in the tokens, because a rebuild that waits for a whole pass takes a position that lies far more than D_max behind every later word.
 
-``rebuild_starved_by_search`` shows the wait against a time that the bench chose, because the revision sets no bound (see the rebuild engine in the specification). It fails when the rebuild finishes under the matches, which would mean it no longer shows the wait, when it finishes in fewer cycles after the port is freed than the scan's 504 reads, which would mean that a read was granted under the matches, or when it does not finish within 4,000 cycles of a free search port. ``STATUS`` is polled back to back for that measure, and seed 6 gave 517 cycles. ``collision_rebuild_write_insert`` cannot show that the scan had ended before the insert. The words have no matches and scrubbing is off, so the 504 scan reads fit in the 1,012 words with about 500 cycles to spare, and an insert during the scan would end in the same counts and tokens.
+``rebuild_starved_by_search`` shows the wait against a time that the bench chose, because the revision sets no bound (see the rebuild engine in the specification). It fails when the rebuild finishes under the matches, which would mean it no longer shows the wait, when it finishes in fewer cycles after the port is freed than the scan's 504 reads less the 64 it may take before the first match in the ECO 1 revision, or when it does not finish within 4,000 cycles of a free search port. ``STATUS`` is polled back to back for that measure, and seed 6 gave 496 cycles. ``collision_rebuild_write_insert`` cannot show that the scan had ended before the insert. The words have no matches and scrubbing is off, so the 504 scan reads fit in the 1,012 words with about 500 cycles to spare, and an insert during the scan would end in the same counts and tokens.
 
 A register that loses its reset is invisible at the ports when other reset registers drive its input to the reset value, because the clock runs for at least 10 ``clk`` or 4 ``pclk`` cycles during every reset. The first edge in reset then loads the reset value, whatever the register held before, and a random start changes nothing. The mutants check leaves four such registers as survivors, with the two reset runs from random starts included. They also survive when both reset tests are repeated by hand from the starts of seeds 8, 9 and 21 to 23.
 
--- a/tb/tb_match_finder.sv
+++ b/tb/tb_match_finder.sv
@@ -8,7 +8,7 @@
   import mf_check_pkg::*;
 
   localparam int INIT_CYCLES = 512;
-  localparam int FORCED_THRESHOLD = 1024;
+  localparam int FORCED_THRESHOLD = 256;
   localparam int FRAME_END_LATENCY = 32;
   localparam int APB_TIMEOUT = 4000;
 
--- a/tb/tb_tests_errors.svh
+++ b/tb/tb_tests_errors.svh
@@ -474,6 +474,52 @@
     report_progress(name);
   endtask
 
+  // Single errors in window rows that the scrubber reaches while a rebuild scan holds the search port.
+  // The scrubber starts at bank 0 bucket 0, whose double error queues the rebuild, so the scan begins
+  // before the scrubber reaches the rows. The scrub reads of the window must wait for the scan and then
+  // read their own rows, so every error is counted well within one pass.
+  task automatic window_scrub_behind_rebuild();
+    localparam int FIRST_ROW = 4;
+    localparam int ERROR_ROWS = 16;
+    localparam int SCRUB_LIMIT = 1500;
+    bit [7:0] bytes [$];
+    bit [31:0] value;
+    int words;
+
+    note("window_scrub_behind_rebuild: the scrubber waits at bank 0 bucket 0");
+    hold_scrubber_at_start();
+    arm(0, 32'h0000_0003);
+    send_word(64'd0, 8'hff, 1);
+    wait_injected();
+
+    // plant one error in each row from FIRST_ROW on, in a frame that keeps off bucket 0
+    clean_words(bytes, FIRST_ROW + ERROR_ROWS + 4, 0, 0);
+    words = bytes.size() / 8;
+    send_words(bytes, 0, FIRST_ROW - 1);
+    for (int row = FIRST_ROW; row < FIRST_ROW + ERROR_ROWS; row++) begin
+      reg_write(INJECT_MASK, 32'h1 << row);
+      reg_write(INJECT_CTRL, 32'h8000_0000 | window_target(row % 2));
+      send_words(bytes, row - 1, 1);
+      wait_injected();
+    end
+    send_words(bytes, FIRST_ROW + ERROR_ROWS - 1, words - FIRST_ROW - ERROR_ROWS + 1, 1);
+    drain();
+    reg_expect(WINDOW_CORRECTED, 0, " (WINDOW_CORRECTED before scrubbing)");
+
+    // scrub, which invalidates bucket 0 and starts the scan at once
+    reg_write(CTRL, 1);
+    wait_rebuild_start();
+    reg_expect(WINDOW_CORRECTED, 0, " (WINDOW_CORRECTED while the rebuild scans)");
+    wait_rebuild_idle(1);
+    wait_count(WINDOW_CORRECTED, ERROR_ROWS, "WINDOW_CORRECTED", SCRUB_LIMIT);
+    hold_count(WINDOW_CORRECTED, ERROR_ROWS, "WINDOW_CORRECTED", 2000);
+    reg_write(CTRL, 0);
+    reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE)");
+    reg_expect(WINDOW_UNCORRECTABLE, 0, " (WINDOW_UNCORRECTABLE)");
+    reg_expect(TRUNCATIONS, 0, " (TRUNCATIONS)");
+    report_progress("window_scrub_behind_rebuild");
+  endtask
+
   // Window errors through search and scrub reads, and truncation
   task automatic test_window_errors();
     bit [7:0] bytes [$];
@@ -650,6 +696,8 @@
     reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED)");
     reg_expect(HASH_UNCORRECTABLE, 0, " (HASH_UNCORRECTABLE)");
 
+    window_scrub_behind_rebuild();
+
     // truncations that reach words already selected, each in a run of its own
     truncation_in_flight(0);
     truncation_in_flight(1);
--- a/tb/tb_tests_protocol.svh
+++ b/tb/tb_tests_protocol.svh
@@ -157,7 +157,9 @@
     end while (status[2:1] != 0);
     note($sformatf("rebuild done %0d cycles after the search port became free, for %0d scan reads",
                    cycle - freed, D_MAX / 16));
-    if (cycle - freed < D_MAX / 16) fail("the scan made reads while matches held the search port");
+    // The rebuild ranks above the scrubber, so it also takes the free cycles between its start and the
+    // first match, which the scrubber's window step took in the base.
+    if (cycle - freed < D_MAX / 16 - 64) fail("the scan made reads while matches held the search port");
     wait_rebuild_idle(done_expected);
     send_words(bytes, 4 + HOLD, bytes.size() / 8 - 4 - HOLD, 1);
     drain();
@@ -265,25 +267,25 @@
         wait_injected();
         wait_rebuild_start();
         reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE after the invalidation)");
+        // With the rebuild ranked above scrub, the rebuild takes the idle cycles and ends before the scrubber's
+        // next pass reaches the bucket.
         from = cycle;
         do begin
           repeat (200) @(posedge clk);
-          reg_read(REBUILDS_DONE, value);
-          if (value != 0) fail("the rebuild finished before the scrubber read its bucket again");
           reg_read(HASH_CORRECTED, value);
-          if (cycle - from > 2 * PASS_WAIT) fail("the scrubber did not read the invalidated bucket again");
+          if (value != 0) fail("the scrubber read the bucket again before the rebuild finished");
+          reg_read(REBUILDS_DONE, value);
+          if (cycle - from > 2 * PASS_WAIT) fail("the rebuild did not finish within two scrub passes");
         end while (value == 0);
         reg_read(STATUS, status);
-        note($sformatf("single error in the invalid entry found %0d cycles after the invalidation, STATUS %08h",
+        note($sformatf("rebuild done %0d cycles after the invalidation, ahead of the scrubber, STATUS %08h",
                        cycle - from, status));
-        if (status[2:1] == 0) fail("the rebuild engine was idle when the scrubber read its bucket again");
         reread = 1;
       end
     join
     drain();
 
     wait_rebuild_idle(1);
-    reg_expect(HASH_CORRECTED, 1, " (HASH_CORRECTED)");
     reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE)");
     report_progress("collision_scrub_writeback_rebuild");
   endtask
--- a/tb/tb_tests_rebuild.svh
+++ b/tb/tb_tests_rebuild.svh
@@ -1,7 +1,7 @@
 // Rebuild engine cases
 
-  // The datapath ranks first on the search port, then the scrubber, then the rebuild engine
-  localparam bit REBUILD_ABOVE_SCRUB = 0;
+  // The datapath ranks first on the search port, then the rebuild engine, then the scrubber
+  localparam bit REBUILD_ABOVE_SCRUB = 1;
 
   // Whether any string that starts from first to before last hashes to a bank
   function automatic bit hits_bank(const ref bit [7:0] bytes [$], input int bank, input int first, input int last);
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
