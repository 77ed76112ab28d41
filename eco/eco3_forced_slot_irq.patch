--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -261,7 +261,7 @@
      - 0x0
      - same bits; ``irq`` is high while any enabled status bit is set
 
-The counters are 16 bits, saturate at 0xFFFF, and are cleared only by ``rst_n``. The ``IRQ_STATUS`` bits are: [0] hash corrected, [1] hash uncorrectable, [2] window corrected, [3] window uncorrectable, [4] truncation, [5] rebuild dropped, [6] keep error, [7] injection done. An event sets its bit within 9 ``pclk`` cycles.
+The counters are 16 bits, saturate at 0xFFFF, and are cleared only by ``rst_n``. The ``IRQ_STATUS`` bits are: [0] hash corrected, [1] hash uncorrectable, [2] window corrected, [3] window uncorrectable, [4] truncation, [5] rebuild dropped, [6] keep error, [7] injection done, [8] forced scrub slot. An event sets its bit within 9 ``pclk`` cycles.
 
 The injection targets are 0 to 7 for hash banks 0 to 7, and 8 + 3b + k for window bank *b*, where *k* is 0 for the data-low macro (row bytes 0 to 3), 1 for data high (bytes 4 to 7) and 2 for the check macro (mask bits 7:0 act on the check bits). Targets 14 and 15 never match a write. Writing ``INJECT_CTRL`` with bit 31 low leaves an armed injection armed, and a new target or mask written while armed takes effect for the same injection. A reset of either domain disarms it. A write that a reset of ``clk`` alone cuts takes effect once the resend ends, including an arm of ``INJECT_CTRL``, whose injection can take a write of the init sweep. A write through port B to the target (an insert, an input word, a scrub write-back, an invalidation, a rebuild write or the init sweep) takes the mask, exclusive-ORed into its data, and disarms the injection. One bit flipped gives a single error at the next read of that row, two bits a double error. A lookup that takes the injected write by forwarding gets its data without the mask, so only a later read of the macro sees the error.
 
@@ -315,8 +315,10 @@
 Revisions
 ---------
 
-Neither revision changes a port, a register or the token format.
+ECO 1 and ECO 2 change no port, register or token format. ECO 3 adds bit 8 to ``IRQ_STATUS`` and ``IRQ_ENABLE`` and changes no port.
 
 In ECO 1, the scrubber forces a slot after 256 refused cycles, so ``s_tready`` is low for a forced slot at most once in 256 cycles, and ``FORCED_SLOTS`` can count up to four times as fast as in the base while a port is kept busy. On the search port the datapath is served first, then the rebuild engine, then the scrubber. A forced slot can come while the input is idle, when a rebuild scan keeps a window scrub read waiting for 256 cycles.
 
 In ECO 2, a match token whose distance field is 4096 or more (a distance over 4096) has a length field of at least 1, that is 5 bytes or more. Matches at shorter distances keep their minimum of 4 bytes.
+
+In ECO 3, made on the revision with ECO 1 and ECO 2, each forced scrub slot sets ``IRQ_STATUS`` bit 8 (forced scrub slot), enabled by ``IRQ_ENABLE`` bit 8, so that software can see when traffic has starved the scrubber. The bit behaves as bits 0 to 7: it is set within 9 ``pclk`` cycles of the slot, cleared by writing 1, reset by ``preset_n``, and ``irq`` is high while it and its enable are set. Forced slots are at least 256 ``clk`` cycles apart, far more than the crossing's round trip, so each one sets the bit, and a slot that reaches the bit in the cycle of a write that clears it leaves it set. A reset of either domain, or its release, can drop a slot that is crossing, and ``FORCED_SLOTS`` still counts it. A reset of the ``clk`` domain alone keeps the bit, and a reset of the ``pclk`` domain clears it.
--- a/rtl/match_finder.sv
+++ b/rtl/match_finder.sv
@@ -611,6 +611,7 @@
     .rebuild_busy(rebuild_busy),
     .rebuild_queued(rebuild_queued),
     .inject_hit(hash_inject_hit || window_inject_hit),
+    .forced_slot(forced_slot),
     .scrub_enable(scrub_enable),
     .scrub_interval(scrub_interval),
     .inject_armed(inject_armed),
--- a/rtl/mf_regs.sv
+++ b/rtl/mf_regs.sv
@@ -23,6 +23,7 @@
   input  logic             rebuild_busy,
   input  logic             rebuild_queued,
   input  logic             inject_hit,
+  input  logic             forced_slot,
   output logic             scrub_enable,
   output logic [15:0]      scrub_interval,
   output logic             inject_armed,
@@ -93,11 +94,11 @@
   logic [31:0] prdata_q;
   logic        irq_q;
   logic        interrupt_write;
-  logic [7:0]  irq_status;
-  logic [7:0]  irq_enable;
-  logic [7:0]  irq_status_next;
-  logic [7:0]  irq_enable_next;
-  logic [7:0]  irq_events;
+  logic [8:0]  irq_status;
+  logic [8:0]  irq_enable;
+  logic [8:0]  irq_status_next;
+  logic [8:0]  irq_enable_next;
+  logic [8:0]  irq_events;
 
   command_t    received;
   logic        received_valid;
@@ -235,7 +236,7 @@
         pready_q <= 1'b1;
         pslverr_q <= error;
         if (!error && !pwrite) begin
-          prdata_q <= {24'd0, word == IRQ_STATUS ? irq_status : irq_enable};
+          prdata_q <= {23'd0, word == IRQ_STATUS ? irq_status : irq_enable};
         end
       end
       if (access_done) begin
@@ -259,10 +260,10 @@
     irq_status_next = irq_status | irq_events;
     irq_enable_next = irq_enable;
     if (interrupt_write && word == IRQ_STATUS) begin
-      irq_status_next = (irq_status & ~pwdata[7:0]) | irq_events;
+      irq_status_next = (irq_status & ~pwdata[8:0]) | irq_events;
     end
     if (interrupt_write && word == IRQ_ENABLE) begin
-      irq_enable_next = pwdata[7:0];
+      irq_enable_next = pwdata[8:0];
     end
   end
 
@@ -281,11 +282,11 @@
   assign irq = irq_q;
 
   mf_handshake_events #(
-    .WIDTH(8)
+    .WIDTH(9)
   ) u_event_handshake (
     .source_clk(clk),
     .source_rst_n(link_rst_n_clk),
-    .source_event({inject_hit, count_events}),
+    .source_event({forced_slot, inject_hit, count_events}),
     .destination_clk(pclk),
     .destination_rst_n(link_rst_n_pclk),
     .destination_event(irq_events)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,7 +22,7 @@
    * - ``tb_tests_*.svh``
      - the tests, included by the top level
    * - ``tb_gate_checks.sv``
-     - assertions on the clock gates whose enables are derived, bound into the design's modules and run by ``make check-gates`` (see Clock gate checks)
+     - assertions on the clock gates whose enables are derived, and one on ``IRQ_STATUS`` bit 8, bound into the design's modules and run by ``make check-gates`` (see Clock gate checks and Forced slot interrupt)
 
 The shortest match length is given once, by ``min_match`` in the model, and the checker uses the same function. The model keeps the dictionary start as an absolute position and the age as a count that saturates at D_max. A test that moves the dictionary start with a window double error while the input is idle, or at a known word of a stream sent back to back, passes the new start to the model (``truncate``), so the tokens stay exact across it.
 
@@ -76,8 +76,8 @@
      - random ``m_tready`` and ``s_tvalid`` gaps, a one-cycle gap swept over every word of a match, a long output stall
      - exact tokens
    * - ``forced``
-     - all-zero frames after an early output stall, so forced slots come with a full input buffer, then 1,400 words whose lane 0 hashes to one bank (5, then 0) with no matches
-     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 257 and at most 512 cycles apart at the closest, at least one forced slot for each busy bank
+     - all-zero frames after an early output stall, so forced slots come with a full input buffer, then 1,400 words whose lane 0 hashes to one bank (5, then 0) with no matches, then the phases ``irq_slot_mask_and_clear`` and ``irq_clear_sweep`` (see Forced slot interrupt)
+     - exact tokens, stall cycles equal to ``FORCED_SLOTS``, slots at least 257 and at most 512 cycles apart at the closest, at least one forced slot for each busy bank, ``IRQ_STATUS`` bit 8 and ``irq`` at each ``pclk`` edge after a slot
    * - ``collision``
      - random and periodic frames with ``SCRUB_INTERVAL`` at 1, then the phases ``collision_scrub_invalidate_insert``, ``collision_scrub_writeback_rebuild``, ``rebuild_scan_overtaken`` and ``rebuild_skips_written_bucket`` (see the memory protocol and rebuild cases below)
      - exact tokens, clean counters, the collisions of the random frames (printed, not checked), at least one collision on each macro kind in ``rebuild_scan_overtaken``, and the counts of each phase
@@ -89,10 +89,10 @@
      - as above with ``TRUNCATIONS``, exact tokens from the scrubbed rows and across the truncation, a double error counted once over two idle passes, and exact tokens, counters and ``IRQ_STATUS`` in each phase
    * - ``registers``
      - reset values, read and write, refused accesses, the interrupt
-     - values, ``pslverr``, ``irq`` level, counters read under traffic
+     - values (``IRQ_ENABLE`` written all ones reads 0x1FF), ``pslverr``, ``irq`` level, counters read under traffic
    * - ``resets``
-     - from a random start (``+verilator+seed+8``), each reset alone in traffic and in an APB access, accesses right after each reset, both at their minimum length
-     - tokens after the reset, kept and reset register values, scrubbing state seen through forced slots
+     - from a random start (``+verilator+seed+8``), each reset alone in traffic and in an APB access, accesses right after each reset, both at their minimum length, then the phase ``irq_resets_in_crossing``
+     - tokens after the reset, kept and reset register values, scrubbing state seen through forced slots, ``IRQ_STATUS`` bit 8 through each reset alone in a slot's crossing, ``IRQ_STATUS`` and ``IRQ_ENABLE`` read in the first ``pclk`` cycle after each reset
    * - ``reset_sweep``
      - from a random start (``+verilator+seed+9``), ``rst_n`` at each of 16 ``clk`` cycles of a ``CTRL`` write, ``preset_n`` at each of 8 ``pclk`` cycles, both during a counter read
      - the access completes, register values, tokens, scrubbing state
@@ -173,6 +173,79 @@
 
 On the RTL of release 1.3 both phases fail at word 14, which gets a match of length 5 at distance 96 in place of its first five literals. That RTL cut the compare at *S* as it stood when the word entered SEARCH, and *S* takes a truncation one cycle after it is registered. The counters and interrupt bits read the same on both RTLs.
 
+Forced slot interrupt
+---------------------
+
+ECO 3 adds bit 8 (forced scrub slot) to ``IRQ_STATUS`` and ``IRQ_ENABLE``. Its phases are in ``tb_tests_interrupt.svh`` and run in ``forced`` and ``resets``, with no run of their own. All-zero words (``zero_stream``) insert into hash bank 0 in every cycle, so the scrubber forces slots while the words flow, a few hundred cycles apart once the first has come (mostly 262 to 291 in the all-zero frames at the start of ``forced``), and none once they stop, since no rebuild runs. The first slot can take a few thousand words, depending on where the scrubber stands, and ``wait_slot`` allows 16,000 cycles. The bench sees a slot at the ports, as ``s_tready`` low for one cycle while a word waits and the output is taken (the stall monitor), and with bit 8 alone enabled ``irq`` shows the bit after every ``pclk`` edge. ``trace_irq`` records ``irq`` at each ``pclk`` edge from the ``clk`` edge that ends the slot, and the edge at which an APB write to ``IRQ_STATUS`` completes (``psel``, ``penable``, ``pready`` and ``pwrite`` high), so the phases place writes and resets against the slot's event in ``pclk`` edges without reaching inside the design. The delay from the bit to ``irq`` is measured on a clear (0 edges in this revision) and taken off.
+
+.. list-table::
+   :header-rows: 1
+
+   * - phase
+     - run
+     - stimulus
+     - checks
+   * - ``irq_slot_mask_and_clear``
+     - ``forced``
+     - One slot with ``IRQ_ENABLE`` at 0x0FF, every bit but 8, and the words stop after it. Then ``IRQ_ENABLE`` at 0x100, 0x0FF and 0x1FF, then 0x0FF and 0x100 written to ``IRQ_STATUS``.
+     - ``irq`` stays low for 24 ``pclk`` cycles after the slot, and ``IRQ_STATUS`` reads 0x100. ``irq`` follows each enable within 2 ``pclk`` cycles. Writing 0 to bit 8, and 1 to every other bit, leaves it set and ``irq`` high, writing 1 clears it and ``irq``. ``FORCED_SLOTS`` does not move during the checks, so no later slot set the bit again.
+   * - ``irq_clear_sweep``
+     - ``forced``
+     - A slot that finds the bit clear, and a clear long after it. Then seven slots that find the bit set, with a write of 1 to bit 8 started 2, 3, 3, 3, 4, 6 and 8 ``clk`` cycles after each. A slot that finds the bit clear after a trial sets it again before the next trial.
+     - Every slot that finds the bit clear sets it at the same ``pclk`` edge after it (edge 4 in this revision), and within 8 ``pclk`` cycles. Each trial must agree with that edge: a clear that completes before it is followed by the bit again at that edge, the clear at that edge leaves the bit set, a clear after it leaves the bit clear, and the bit never falls without a clear. At least one clear must meet the edge and one come after it. ``FORCED_SLOTS`` counts the slots seen at ``s_tready``.
+   * - ``irq_resets_in_crossing``
+     - ``resets``
+     - The edge of a slot's event with no reset, then a reset asserted after the first ``pclk`` edge of a slot (half way to that edge): ``rst_n`` alone for 10 ``clk`` cycles with the bit set, then in two slots in a row with it clear, and ``preset_n`` alone for 4 ``pclk`` cycles in two slots in a row (the first with the bit set). Then ``preset_n`` alone twice with the bit set and enabled and no slot crossing, with one slot between. Each reset rises at a ``pclk`` edge, and ``IRQ_STATUS`` or ``IRQ_ENABLE`` is read in the first ``pclk`` cycle after it.
+     - ``rst_n`` keeps a set bit: ``irq`` stays high for 24 ``pclk`` cycles and the first read returns it. A slot cut by ``rst_n`` with the bit clear either leaves it clear or sets it within 8 ``pclk`` cycles of the slot and keeps it set, and ``IRQ_ENABLE`` keeps its value. After ``preset_n`` the first read returns 0, and 16 ``pclk`` cycles later ``IRQ_STATUS`` reads 0 or 0x100. After each cut the bench clears the bit, which must then stay clear for 24 ``pclk`` cycles, and the next slot must set it at the usual edge, so a slot sets the bit once at most. ``FORCED_SLOTS`` counts the slots cut by ``preset_n``. After ``preset_n`` with no slot crossing, ``IRQ_STATUS`` still reads 0 16 ``pclk`` cycles later. Each reset on two slots in a row makes the crossing's toggle go each way, and the bench prints whether each cut slot was dropped.
+
+The sweep with seed 1 completes its clears at edge 3 once (the bit set again at edge 4), at edge 4 four times (the bit kept) and at edge 5 twice (the bit cleared). The bench starts a clear only once it has seen the slot, so which edge a clear meets depends on the phase of its slot against ``pclk``. The sweep does not require a clear before the event's edge, only one at it and one after it.
+
+``tb_gate_checks.sv`` also binds ``tb_irq_checks`` into ``mf_regs``: a write of 1 to bit 8 in the cycle in which the bit's event arrives must leave the bit set, and the run prints how many writes met the event. ``make check-gates`` runs it with the clock gate checks. In a Verilator build of the sign-off bench with the file added, by hand, every entry passed with no assertion failing, and ``forced`` printed 3, the three clears at the event's edge. That run was made on release 1.3's ECO 3, whose event came one ``pclk`` edge earlier. In ``make check-gates`` on this revision ``forced`` prints 4, the four clears at edge 4.
+
+``registers`` reads ``IRQ_ENABLE`` as 0x1FF after a write of all ones, and ``IRQ_STATUS`` as 0 after a write of all ones with no bit set, and its keep error phase writes 0x1BF, 1 to every bit but 6. ``hash_errors`` clears ``IRQ_STATUS`` with 0x1FF. ``resets`` reads ``IRQ_STATUS`` in the first ``pclk`` cycle after both resets at their minimum length. The other tests leave bit 8 masked. Neither the model nor the checker models the interrupt bits.
+
+Slots closer together than the crossing's round trip cannot be made at the ports. The specification puts slots at least 256 ``clk`` cycles apart (the scrubber clears both of its refusal counts at each one), against a round trip of about 4 ``clk`` and 3 ``pclk`` cycles, and the merging of events in the crossing is never exercised for bit 8. The bench shows what the ports allow: each slot sets the bit once. A slot that finds the bit set leaves it set until the clear (the trials cleared after the event), every slot that finds the bit clear sets it, no bit comes back within 24 ``pclk`` cycles of a clear or before the next slot, and ``FORCED_SLOTS`` equals the slots seen.
+
+The specification lets a reset of either domain, or its release, drop a slot that is crossing, and this revision drops every cut slot in the runs. The bench takes either outcome, so it cannot tell a design that drops the slot from one that lets it through on time: a crossing whose ``pclk`` half ignores ``rst_n`` passes it, the slot setting the bit at edge 3 through the reset. It still fails a bit that comes back after the bench has cleared it with no new slot, a bit set later than 8 ``pclk`` cycles after its slot through ``rst_n``, and a bit set after ``preset_n`` with no slot crossing. A bit set after ``preset_n`` by the cut slot itself is taken whenever it comes, because the first reads after the reset come before ``IRQ_ENABLE`` can be written again, and the ports do not show when within those cycles the bit was set. Each reset is asserted at one place in the crossing, after the first ``pclk`` edge of the slot, where the toggle is between the synchronizer's stages in this revision, and not swept over the crossing's cycles. ``irq`` is taken to follow the bit with no delay in ``resets``, as ``forced`` measures.
+
+Each check was seen to fail on a break of a copy of this revision's RTL (``mf_regs.sv``), run by hand with the sign-off bench check on a copy of ``design.json``. The table gives the first failure of each run that failed. The breaks were run on release 1.3's ECO 3, whose event came one ``pclk`` edge earlier, and the edges in the table are that revision's.
+
+.. list-table::
+   :header-rows: 1
+
+   * - break
+     - fails in
+   * - bit 8 of the event crossing tied to 0
+     - ``forced`` (``IRQ_STATUS`` after the masked slot), ``resets`` (no bit within 24 ``pclk`` cycles)
+   * - a clear that removes the event of its own cycle, ``(status | events) & ~pwdata``
+     - ``forced`` (``irq_clear_sweep``: the clear at edge 3 left the bit clear); with ``tb_gate_checks.sv`` added, ``tb_irq_checks`` fails first
+   * - ``irq`` from bits 7:0 alone
+     - ``forced`` (``irq`` did not follow the enable), ``resets`` (``irq`` low with the bit set)
+   * - bit 8 raises ``irq`` whatever its enable
+     - ``forced`` (``irq`` rose with bit 8 masked)
+   * - any write of a 1 to ``IRQ_STATUS`` clears bit 8
+     - ``forced`` (writing 0 to bit 8 cleared it)
+   * - writing 1 to bit 8 does not clear it
+     - ``forced`` and ``resets`` (bit 8 still set after the clear that starts each phase)
+   * - bit 8 held clear while the crossings' ``pclk`` reset is low, so ``rst_n`` clears it
+     - ``resets`` (first read after ``rst_n`` with the bit set)
+   * - ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 while the crossings' ``pclk`` reset is low
+     - ``resets`` (first read after ``rst_n``)
+   * - bit 8's event 6 ``pclk`` cycles later (9 after the slot)
+     - ``forced`` and ``resets`` (more than 8 ``pclk`` cycles)
+   * - bit 8 toggled by its event
+     - ``forced`` (the bit fell before the clear)
+   * - each event of bit 8 given again 10 ``pclk`` cycles later
+     - ``forced`` (the bit came back after a clear at edge 4)
+   * - bit 8 crossing alone, its ``clk`` half reset by ``preset_n`` alone
+     - ``resets`` (the second slot cut by ``rst_n`` set the bit 11 ``pclk`` cycles after it; the first was dropped)
+   * - bit 8 crossing alone, its ``clk`` half reset by ``rst_n`` alone
+     - ``resets`` (the second ``preset_n`` with no slot crossing set the bit; the second cut slot set it after the reset, which the bench takes), ``reset_sweep``
+   * - the whole crossing's ``clk`` half reset by ``rst_n`` alone
+     - ``resets`` (bit 6 after the older ``preset_n`` in traffic, before any new phase), ``reset_sweep``
+   * - the crossing's ``pclk`` half reset by ``preset_n`` alone
+     - passes: each slot cut by ``rst_n`` sets the bit at edge 3, which the specification allows
+
 Clock gate checks
 -----------------
 
@@ -230,8 +303,6 @@
      - the rebuild park's gate never opens (``rebuild_fresh`` stuck at 0 in its enable)
      - ``collision``, ``hash_errors``
 
-``tests/faults/stream_in_fill_reset.patch`` takes the reset off the input buffer's fill count. Its ``[[fault]]`` entry expects the bench to fail, and in the full sign-off of release 1.3 the ``resets`` run (``+seed=8``, started from random values) failed on it, with a literal token that the model did not expect after reset (run record 018).
-
 Limits of the bench
 -------------------
 
--- a/tb/tb_gate_checks.sv
+++ b/tb/tb_gate_checks.sv
@@ -81,6 +81,35 @@
 
 endmodule
 
+// Interrupt status bit 8 (forced scrub slot, ECO 3)
+module tb_irq_checks (
+  input logic        pclk,
+  input logic        preset_n,
+  input logic        interrupt_write,
+  input logic [4:0]  word,
+  input logic [31:0] pwdata,
+  input logic [8:0]  irq_events,
+  input logic [8:0]  irq_status
+);
+
+  localparam logic [4:0] IRQ_STATUS = 5'h14;
+  logic clear_meets_event;
+  int   clear_meets_event_count = 0;
+
+  // A write of 1 to bit 8 in the cycle in which the bit's event arrives
+  assign clear_meets_event = interrupt_write && word == IRQ_STATUS && pwdata[8] && irq_events[8];
+
+  // Check that the event wins over the clear of its own cycle
+  assert property (@(posedge pclk) disable iff (!preset_n) clear_meets_event |=> irq_status[8])
+    else $error("irq check: a write of 1 to IRQ_STATUS bit 8 removed the event of its own cycle");
+
+  // Count the cases, so that a run shows whether its clears met the event
+  always @(posedge pclk) if (preset_n && clear_meets_event) clear_meets_event_count++;
+  final if (clear_meets_event_count > 0)
+    $display("irq check: %0d writes of 1 to IRQ_STATUS bit 8 met the bit's event", clear_meets_event_count);
+
+endmodule
+
 // Bind the checks into the design
 // The sign-off bench may not reach inside the design, so this file stays out of design.json's bench. The own
 // check check-gates compiles it with the bench and runs every bench entry.
@@ -131,3 +160,13 @@
   .rebuild_fresh(rebuild_fresh),
   .rebuild_read_codeword(rebuild_read_codeword)
 );
+
+bind mf_regs tb_irq_checks u_irq_checks (
+  .pclk(pclk),
+  .preset_n(preset_n),
+  .interrupt_write(interrupt_write),
+  .word(word),
+  .pwdata(pwdata),
+  .irq_events(irq_events),
+  .irq_status(irq_status)
+);
--- a/tb/tb_match_finder.sv
+++ b/tb/tb_match_finder.sv
@@ -39,6 +39,7 @@
   localparam int IRQ_REBUILD_DROPPED = 5;
   localparam int IRQ_KEEP_ERROR = 6;
   localparam int IRQ_INJECTION_DONE = 7;
+  localparam int IRQ_FORCED_SLOT = 8;
 
   // clocks and resets
   real  clk_period = 8.0;
@@ -479,6 +480,7 @@
   `include "tb_tests_protocol.svh"
   `include "tb_tests_control.svh"
   `include "tb_tests_rebuild.svh"
+  `include "tb_tests_interrupt.svh"
 
   // Watchdog and heartbeat
   localparam int WATCHDOG_CYCLES = 250_000;
--- a/tb/tb_tests_control.svh
+++ b/tb/tb_tests_control.svh
@@ -60,8 +60,10 @@
     short_frame();
     reg_expect(INJECT_CTRL, 32'h8000_000e, " (INJECT_CTRL armed for a target that never matches)");
     reg_write(IRQ_ENABLE, 32'hffff_ffff);
-    reg_expect(IRQ_ENABLE, 32'hff, " (IRQ_ENABLE)");
+    reg_expect(IRQ_ENABLE, 32'h1ff, " (IRQ_ENABLE)");
     reg_write(IRQ_ENABLE, 0);
+    reg_write(IRQ_STATUS, 32'hffff_ffff);
+    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after writing ones with no bit set)");
     report_progress("read and write");
 
     // pslverr on unmapped addresses and read-only registers
@@ -92,7 +94,7 @@
     join
     keep_errors_sent++;
     note($sformatf("irq rose %0d pclk cycles after the keep error", rising));
-    reg_write(IRQ_STATUS, 32'h0000_00bf);
+    reg_write(IRQ_STATUS, 32'h0000_01bf);
     repeat (2) @(posedge pclk);
     if (irq !== 1'b1) fail("writing 0 to the set bit cleared it");
     reg_write(IRQ_STATUS, 1 << IRQ_KEEP_ERROR);
@@ -252,6 +254,7 @@
     words_since_reset = 0;
     rst_n = 1;
     preset_n = 1;
+    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS read in the first pclk cycle after both resets)");
     wait_init();
     keep_errors_sent = 0;
     expect_reset_values();
@@ -281,6 +284,9 @@
     reg_expect(CTRL, 0, " (CTRL after a clk reset)");
     expect_scrubbing(0);
     report_progress("minimum clk reset");
+
+    // each reset alone in the crossing of a forced slot's interrupt event
+    irq_resets_in_crossing();
   endtask
 
   // A reset in each cycle of a control transfer between the clocks
--- a/tb/tb_tests_errors.svh
+++ b/tb/tb_tests_errors.svh
@@ -81,7 +81,7 @@
     bit [31:0] value;
     reg_read(IRQ_STATUS, value);
     foreach (bits[k])
-      if (!value[bits[k]]) fail($sformatf("IRQ_STATUS %02h lacks bit %0d", value, bits[k]));
+      if (!value[bits[k]]) fail($sformatf("IRQ_STATUS %03h lacks bit %0d", value, bits[k]));
     if (irq !== 1'b1) fail("irq is low with enabled status bits set");
   endtask
 
@@ -271,7 +271,7 @@
     wait_injected();
     wait_count(HASH_CORRECTED, ++hash_corrected, "HASH_CORRECTED", 200);
     expect_irq('{IRQ_HASH_CORRECTED, IRQ_INJECTION_DONE});
-    reg_write(IRQ_STATUS, 32'hff);
+    reg_write(IRQ_STATUS, 32'h1ff);
     reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after clearing)");
     if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
     report_progress("hash single error by lookup");
--- a/tb/tb_tests_interrupt.svh
+++ b/tb/tb_tests_interrupt.svh
@@ -0,0 +1,460 @@
+// Forced scrub slot interrupt: IRQ_STATUS and IRQ_ENABLE bit 8 (ECO 3)
+//
+// A forced slot shows at the ports as s_tready low for one cycle while a word waits and the output is
+// taken, which the stall monitor counts. With bit 8 alone enabled, irq shows the bit at each pclk edge,
+// so the phases place the slot's event, the APB writes and the resets in pclk edges after the slot and
+// read the outcome from irq and the registers alone.
+
+  localparam bit [31:0] IRQ_ALL = 32'h0000_01ff;
+  localparam bit [31:0] IRQ_SLOT = 32'h1 << IRQ_FORCED_SLOT;
+  localparam int SLOT_EVENT_LIMIT = 8;    // pclk cycles from a forced slot to its bit, from the specification
+  localparam int TRACE_EDGES = 24;
+  localparam int ZERO_FRAME_WORDS = 2048;
+
+  // outcomes of a clear written after a slot
+  localparam int CLEAR_KEPT = 0;          // the bit stayed set at the clear's edge
+  localparam int CLEAR_BEFORE = 1;        // the bit fell at the clear and rose again with the slot's event
+  localparam int CLEAR_AFTER = 2;         // the bit fell at the clear and stayed clear
+
+  // irq after each pclk edge of a trace: irq_trace[i] is irq after the i-th pclk edge from the start of the
+  // trace (sampled at the edge that follows), so irq_trace[0] is irq as the trace starts. trace_write is the
+  // edge at which an APB write to IRQ_STATUS completed, 0 if none did.
+  bit     irq_trace [$];
+  int     trace_write;
+  int     irq_lag = 0;      // pclk edges from a change of the bit to irq, measured on a clear
+  bit     zero_stop;
+  int     cut_edge;
+  longint slots_waited = 0;
+
+  task automatic trace_irq(int edges = TRACE_EDGES);
+    irq_trace.delete();
+    trace_write = 0;
+    for (int k = 1; k <= edges; k++) begin
+      @(posedge pclk);
+      irq_trace.push_back(irq === 1'b1);
+      if (trace_write == 0 && psel && penable && pready === 1'b1 && pwrite && paddr == IRQ_STATUS) trace_write = k;
+    end
+  endtask
+
+  // Bit 8 after edge i of the last trace, as irq shows it
+  function automatic bit slot_bit(int i);
+    if (i + irq_lag >= irq_trace.size()) return irq_trace[irq_trace.size() - 1];
+    return irq_trace[i + irq_lag];
+  endfunction
+
+  function automatic string trace_text();
+    string text = "";
+    foreach (irq_trace[i]) text = {text, irq_trace[i] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // All-zero words, whose strings all insert into hash bank 0, so the scrubber forces a slot every few
+  // hundred cycles. Frames of ZERO_FRAME_WORDS words, until zero_stop.
+  task automatic zero_stream();
+    int words = 0;
+    while (!zero_stop) begin
+      words++;
+      send_word(64'd0, 8'hff, words % ZERO_FRAME_WORDS == 0);
+    end
+    if (words % ZERO_FRAME_WORDS != 0) send_word(64'd0, 8'hff, 1);
+  endtask
+
+  // Wait for the next forced slot; returns in the time step of the clk edge that ends it
+  task automatic wait_slot(string what, int limit = 16000);
+    longint seen = stall_cycles;
+    longint from = cycle;
+    while (stall_cycles == seen) begin
+      @(stall_cycles or posedge clk);
+      if (cycle - from > limit) fail($sformatf("%s: no forced slot within %0d cycles of all-zero words", what, limit));
+    end
+    slots_waited++;
+  endtask
+
+  // With bit 8 clear and enabled, trace irq from the next slot and return the pclk edge after the slot at
+  // which the bit was set
+  task automatic slot_arrival(string what, output int arrival);
+    wait_slot(what);
+    trace_irq();
+    arrival = 0;
+    if (slot_bit(0)) fail($sformatf("%s: IRQ_STATUS bit 8 was set before the forced slot (irq %s)", what, trace_text()));
+    for (int i = 1; i < irq_trace.size() && arrival == 0; i++) if (slot_bit(i)) arrival = i;
+    if (arrival == 0) begin
+      bit [31:0] value;
+      reg_read(IRQ_STATUS, value);
+      if (value[IRQ_FORCED_SLOT])
+        fail($sformatf("%s: irq did not rise within %0d pclk cycles of a forced slot, with IRQ_STATUS %03h and bit 8 enabled",
+                       what, TRACE_EDGES, value));
+      fail($sformatf("%s: a forced slot did not set IRQ_STATUS bit 8 within %0d pclk cycles (irq %s, IRQ_STATUS %03h)",
+                     what, TRACE_EDGES, trace_text(), value));
+    end
+    for (int i = arrival; i < irq_trace.size(); i++)
+      if (!slot_bit(i)) fail($sformatf("%s: IRQ_STATUS bit 8 fell with no clear written (irq %s)", what, trace_text()));
+  endtask
+
+  // ---------------------------------------------------------------- masked, enabled, cleared
+
+  // One forced slot with bit 8 masked, then enabled, then written 0 and 1. The input stops after the slot,
+  // so no other slot comes during the checks, which FORCED_SLOTS confirms.
+  task automatic irq_slot_mask_and_clear();
+    bit [31:0] forced_before;
+    bit [31:0] forced_after;
+
+    note("irq_slot_mask_and_clear: a forced slot with bit 8 masked and every other bit enabled");
+    reg_write(IRQ_STATUS, IRQ_ALL);
+    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS before the forced slot)");
+    reg_write(IRQ_ENABLE, IRQ_ALL & ~IRQ_SLOT);
+    zero_stop = 0;
+    fork
+      zero_stream();
+      begin
+        wait_slot("irq_slot_mask_and_clear");
+        zero_stop = 1;
+        trace_irq();
+        foreach (irq_trace[i])
+          if (irq_trace[i]) fail($sformatf("irq rose after a forced slot with bit 8 masked (irq %s)", trace_text()));
+      end
+    join
+    drain();
+    reg_read(FORCED_SLOTS, forced_before);
+    reg_expect(IRQ_STATUS, IRQ_SLOT, " (IRQ_STATUS after a forced slot, bit 8 masked)");
+    if (irq !== 1'b0) fail("irq is high with bit 8 set and masked");
+
+    // enabled, masked and enabled again
+    reg_write(IRQ_ENABLE, IRQ_SLOT);
+    repeat (2) @(posedge pclk);
+    if (irq !== 1'b1) fail("irq did not rise when bit 8 was enabled with the bit set");
+    reg_write(IRQ_ENABLE, IRQ_ALL & ~IRQ_SLOT);
+    repeat (2) @(posedge pclk);
+    if (irq !== 1'b0) fail("irq did not fall when bit 8 was masked again");
+    reg_write(IRQ_ENABLE, IRQ_ALL);
+    repeat (2) @(posedge pclk);
+    if (irq !== 1'b1) fail("irq did not rise with every bit enabled and bit 8 set");
+
+    // writing 0 to the bit leaves it set, writing 1 clears it
+    reg_write(IRQ_STATUS, IRQ_ALL & ~IRQ_SLOT);
+    repeat (2) @(posedge pclk);
+    if (irq !== 1'b1) fail("writing 0 to IRQ_STATUS bit 8 (and 1 to every other bit) cleared it");
+    reg_expect(IRQ_STATUS, IRQ_SLOT, " (IRQ_STATUS after writing 0 to bit 8)");
+    reg_write(IRQ_STATUS, IRQ_SLOT);
+    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after writing 1 to bit 8)");
+    if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS bit 8 was cleared");
+    reg_expect(IRQ_ENABLE, IRQ_ALL, " (IRQ_ENABLE)");
+    reg_read(FORCED_SLOTS, forced_after);
+    if (forced_after != forced_before) fail("planning: a forced slot came during the checks of bit 8");
+    reg_write(IRQ_ENABLE, 0);
+    report_progress("irq_slot_mask_and_clear");
+  endtask
+
+  // ---------------------------------------------------------------- event time and the clear sweep
+
+  // With the bit set from an earlier slot, write 1 to bit 8 `delay` clk cycles after the next slot, and
+  // classify what irq shows around the clear
+  task automatic clear_after_slot(int delay, output int clear_edge, output int outcome, output int event_edge);
+    wait_slot("irq_clear_sweep");
+    fork
+      trace_irq();
+      begin
+        repeat (delay) @(posedge clk);
+        reg_write(IRQ_STATUS, IRQ_SLOT);
+      end
+    join
+    clear_edge = trace_write;
+    event_edge = 0;
+    if (clear_edge == 0) fail("irq_clear_sweep: the clear did not complete within the trace");
+    for (int i = 0; i < clear_edge; i++)
+      if (!slot_bit(i)) fail($sformatf("irq_clear_sweep: bit 8 was clear before the clear at edge %0d (irq %s)",
+                                       clear_edge, trace_text()));
+    if (slot_bit(clear_edge)) begin
+      outcome = CLEAR_KEPT;
+    end else begin
+      for (int i = clear_edge + 1; i < irq_trace.size() && event_edge == 0; i++) if (slot_bit(i)) event_edge = i;
+      outcome = event_edge > 0 ? CLEAR_BEFORE : CLEAR_AFTER;
+    end
+    if (outcome != CLEAR_AFTER)
+      for (int i = event_edge > 0 ? event_edge : clear_edge; i < irq_trace.size(); i++)
+        if (!slot_bit(i)) fail($sformatf("irq_clear_sweep: bit 8 fell again with no clear written (irq %s)", trace_text()));
+  endtask
+
+  // The time from a slot to its bit, then clears swept against the slot's event. The event sets the bit at
+  // one pclk edge, measured from slots that find the bit clear. A clear that completes at an earlier edge is
+  // followed by the event, a clear at a later edge leaves the bit clear, and the clear at the event's own
+  // edge must leave the bit set.
+  task automatic irq_clear_sweep();
+    int delays [$] = '{2, 3, 3, 3, 4, 6, 8};
+    int arrival;
+    int kept = 0;
+    int early = 0;
+    int late = 0;
+    bit [31:0] forced_start;
+    bit [31:0] forced;
+    longint stalls_start = stall_cycles;
+    string names [3] = '{"kept", "before the event", "after the event"};
+
+    note("irq_clear_sweep: forced slots with bit 8 alone enabled");
+    reg_read(FORCED_SLOTS, forced_start);
+    reg_write(IRQ_STATUS, IRQ_ALL);
+    reg_write(IRQ_ENABLE, IRQ_SLOT);
+    if (irq !== 1'b0) fail("irq is high with IRQ_STATUS cleared");
+    zero_stop = 0;
+    fork
+      zero_stream();
+      begin
+        // the event's edge, then the delay from the change of the bit to irq, on a clear long after the slot
+        slot_arrival("irq_clear_sweep", arrival);
+        fork
+          trace_irq();
+          reg_write(IRQ_STATUS, IRQ_SLOT);
+        join
+        if (trace_write == 0) fail("irq_clear_sweep: the clear did not complete within the trace");
+        for (int i = trace_write; i < irq_trace.size(); i++)
+          if (!irq_trace[i]) begin
+            irq_lag = i - trace_write;
+            break;
+          end
+        if (irq_trace[irq_trace.size() - 1] || irq_lag > 2)
+          fail($sformatf("irq_clear_sweep: irq did not fall within 2 pclk edges of a clear (irq %s, clear at %0d)",
+                         trace_text(), trace_write));
+        arrival -= irq_lag;
+        note($sformatf("irq_clear_sweep: a slot sets bit 8 at pclk edge %0d after it, irq follows %0d edges later",
+                       arrival, irq_lag));
+        if (arrival > SLOT_EVENT_LIMIT)
+          fail($sformatf("IRQ_STATUS bit 8 set %0d pclk cycles after a forced slot, more than %0d", arrival, SLOT_EVENT_LIMIT));
+
+        foreach (delays[k]) begin
+          int clear_edge;
+          int outcome;
+          int event_edge;
+          int expected;
+          if (irq !== 1'b1) begin
+            int again;
+            slot_arrival("irq_clear_sweep", again);
+            if (again - irq_lag != arrival)
+              fail($sformatf("irq_clear_sweep: bit 8 set at pclk edge %0d after a slot, and at %0d before",
+                             again - irq_lag, arrival));
+          end
+          clear_after_slot(delays[k], clear_edge, outcome, event_edge);
+          expected = clear_edge == arrival ? CLEAR_KEPT : clear_edge < arrival ? CLEAR_BEFORE : CLEAR_AFTER;
+          note($sformatf("irq_clear_sweep: clear %0d clk cycles after a slot, at pclk edge %0d: %s%s", delays[k],
+                         clear_edge, names[outcome], event_edge > 0 ? $sformatf(", set again at edge %0d", event_edge) : ""));
+          if (outcome != expected || (outcome == CLEAR_BEFORE && event_edge != arrival))
+            fail($sformatf("a clear of IRQ_STATUS bit 8 at pclk edge %0d after a forced slot whose event comes at edge %0d: %s, expected %s (irq %s)",
+                           clear_edge, arrival, names[outcome], names[expected], trace_text()));
+          case (outcome)
+            CLEAR_KEPT: kept++;
+            CLEAR_BEFORE: early++;
+            default: late++;
+          endcase
+        end
+        zero_stop = 1;
+      end
+    join
+    drain();
+    note($sformatf("irq_clear_sweep: %0d clears before the event, %0d at its edge, %0d after it", early, kept, late));
+    if (kept == 0 || late == 0)
+      fail($sformatf("irq_clear_sweep: no clear met the event's edge (%0d at it, %0d after it)", kept, late));
+
+    // every slot was seen at the port and counted once
+    reg_read(FORCED_SLOTS, forced);
+    if (forced - forced_start != stall_cycles - stalls_start)
+      fail($sformatf("%0d forced slots counted, %0d seen at s_tready", forced - forced_start, stall_cycles - stalls_start));
+    reg_write(IRQ_STATUS, IRQ_ALL);
+    reg_write(IRQ_ENABLE, 0);
+    report_progress("irq_clear_sweep");
+  endtask
+
+  // ---------------------------------------------------------------- resets: each alone in a crossing
+
+  // A reset of either domain may drop a slot whose event is crossing (interface, ECO 3), so the bench takes
+  // either outcome. A slot sets the bit at most once, though: once the bench has cleared what it found, the
+  // bit stays clear for TRACE_EDGES pclk cycles with no slot, and the next slot sets it as usual.
+  task automatic expect_no_second_event(string what);
+    longint stalls = stall_cycles;
+    reg_write(IRQ_STATUS, IRQ_SLOT);
+    trace_irq();
+    if (stall_cycles != stalls) fail($sformatf("planning: %s: a forced slot came during the check for a second event", what));
+    foreach (irq_trace[i])
+      if (irq_trace[i]) fail($sformatf("%s: IRQ_STATUS bit 8 set again after its clear, with no forced slot (irq %s)", what, trace_text()));
+  endtask
+
+  // rst_n alone, asserted between a slot and its bit's edge. A set bit must stay set through the reset. A
+  // clear bit may stay clear (the slot dropped) or be set within SLOT_EVENT_LIMIT pclk cycles of the slot,
+  // once. `first` is read in the first pclk cycle after rst_n rises.
+  task automatic clk_reset_in_crossing(int arrival, bit bit_set, bit [11:0] first, bit [31:0] first_value, string first_name);
+    bit [31:0] value;
+    int cut = arrival / 2 > 0 ? arrival / 2 : 1;
+    int set_at = 0;
+    // the branches of a join_any use module variables alone, which keeps the bench's processes static
+    cut_edge = cut;
+    zero_stop = 0;
+    fork
+      begin
+        fork
+          zero_stream();
+          begin
+            wait_slot("irq_resets_in_crossing");
+            repeat (cut_edge) @(posedge pclk);
+            @(negedge pclk);
+          end
+        join_any
+        disable fork;
+      end
+    join
+    rst_n = 0;
+    s_tvalid = 0;
+    scoreboard.flush();
+    fork
+      trace_irq();
+      begin
+        repeat (10) @(posedge clk);
+        @(posedge pclk);
+        words_since_reset = 0;
+        rst_n = 1;
+        reg_read(first, value);
+        if (value !== first_value)
+          fail($sformatf("%s reads %08h in the first pclk cycle after rst_n, expected %08h", first_name, value, first_value));
+      end
+    join
+    // irq_trace[i] is the bit after pclk edge cut + i from the slot
+    if (bit_set) begin
+      foreach (irq_trace[i])
+        if (!irq_trace[i]) fail($sformatf("rst_n asserted %0d pclk edges after a forced slot cleared IRQ_STATUS bit 8 (irq %s from edge %0d)",
+                                          cut, trace_text(), cut));
+    end else begin
+      for (int i = 0; i < irq_trace.size() && set_at == 0; i++) if (irq_trace[i]) set_at = cut + i;
+      if (set_at > SLOT_EVENT_LIMIT)
+        fail($sformatf("rst_n asserted %0d pclk edges after a forced slot: bit 8 set %0d pclk cycles after the slot, more than %0d (irq %s from edge %0d)",
+                       cut, set_at, SLOT_EVENT_LIMIT, trace_text(), cut));
+      for (int i = set_at > 0 ? set_at - cut : irq_trace.size(); i < irq_trace.size(); i++)
+        if (!irq_trace[i]) fail($sformatf("IRQ_STATUS bit 8 fell with no clear written (irq %s from edge %0d)", trace_text(), cut));
+      note($sformatf("irq_resets_in_crossing: rst_n asserted %0d pclk edges after a slot %s", cut,
+                     set_at > 0 ? $sformatf("let its event set bit 8 at edge %0d", set_at) : "dropped its event"));
+    end
+    reg_expect(IRQ_STATUS, bit_set || set_at > 0 ? IRQ_SLOT : 0, " (IRQ_STATUS after rst_n in a crossing)");
+    reg_expect(IRQ_ENABLE, IRQ_SLOT, " (IRQ_ENABLE after rst_n in a crossing)");
+    if (!bit_set) expect_no_second_event("rst_n in a crossing");
+    wait_init();
+  endtask
+
+  // Each reset alone in the crossing of a forced slot's event, and IRQ_STATUS and IRQ_ENABLE read in the
+  // first pclk cycle after each reset
+  task automatic irq_resets_in_crossing();
+    int arrival;
+    int again;
+    int cut;
+    bit [31:0] value;
+    bit [31:0] forced_before;
+    longint stalls;
+    longint stalls_before;
+
+    note("irq_resets_in_crossing: the edge of a slot's event with no reset");
+    reg_write(CTRL, 1);
+    reg_write(IRQ_STATUS, IRQ_ALL);
+    reg_write(IRQ_ENABLE, IRQ_SLOT);
+    zero_stop = 0;
+    fork
+      zero_stream();
+      begin
+        slot_arrival("irq_resets_in_crossing", arrival);
+        zero_stop = 1;
+      end
+    join
+    drain();
+    cut = arrival / 2 > 0 ? arrival / 2 : 1;
+    if (cut >= arrival) fail($sformatf("planning: bit 8 is set %0d pclk edges after a slot, too soon to cut its crossing", arrival));
+    if (arrival > SLOT_EVENT_LIMIT)
+      fail($sformatf("IRQ_STATUS bit 8 set %0d pclk cycles after a forced slot, more than %0d", arrival, SLOT_EVENT_LIMIT));
+    note($sformatf("irq_resets_in_crossing: bit 8 set %0d pclk edges after a slot, resets asserted after edge %0d", arrival, cut));
+
+    // rst_n alone with the bit set: the bit stays, read in the first cycle
+    clk_reset_in_crossing(arrival, 1, IRQ_STATUS, IRQ_SLOT, "IRQ_STATUS");
+    report_progress("rst_n in a crossing with bit 8 set");
+
+    // rst_n alone with the bit clear, in two slots in a row, so that the crossing's toggle goes each way;
+    // IRQ_ENABLE read in the first cycle
+    reg_write(IRQ_STATUS, IRQ_SLOT);
+    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS cleared)");
+    for (int k = 0; k < 2; k++) clk_reset_in_crossing(arrival, 0, IRQ_ENABLE, IRQ_SLOT, "IRQ_ENABLE");
+    report_progress("rst_n in a crossing with bit 8 clear");
+
+    // preset_n alone in the crossings of two slots in a row, the first with the bit set, so that the crossing's
+    // toggle goes each way: both registers return to 0, the slot may set the bit once, and FORCED_SLOTS
+    // counts it
+    zero_stop = 0;
+    fork
+      zero_stream();
+      begin
+        slot_arrival("irq_resets_in_crossing", again);
+        if (again != arrival) fail($sformatf("after rst_n, bit 8 set %0d pclk edges after a slot, %0d before", again, arrival));
+        stalls_before = stall_cycles;
+        reg_read(FORCED_SLOTS, forced_before);
+        for (int k = 0; k < 2; k++) begin
+          wait_slot("irq_resets_in_crossing");
+          stalls = stall_cycles;
+          repeat (cut) @(posedge pclk);
+          @(negedge pclk);
+          preset_n = 0;
+          psel = 0;
+          penable = 0;
+          repeat (4) @(posedge pclk);
+          preset_n = 1;
+          reg_read(IRQ_STATUS, value);
+          if (value !== 0) fail($sformatf("IRQ_STATUS reads %08h in the first pclk cycle after preset_n, expected 0", value));
+          reg_expect(IRQ_ENABLE, 0, " (IRQ_ENABLE after preset_n in a crossing)");
+          repeat (16) @(posedge pclk);
+          reg_read(IRQ_STATUS, value);
+          if (value !== 0 && value !== IRQ_SLOT)
+            fail($sformatf("IRQ_STATUS reads %08h after preset_n in the crossing of a slot, expected 0 or %08h", value, IRQ_SLOT));
+          note($sformatf("irq_resets_in_crossing: preset_n asserted %0d pclk edges after slot %0d of 2 %s", cut, k + 1,
+                         value == 0 ? string'("dropped its event") : string'("let its event set bit 8 after the reset")));
+          if (stall_cycles != stalls) fail("planning: another forced slot came before the check of the cut slot");
+          reg_write(IRQ_ENABLE, IRQ_SLOT);
+          expect_no_second_event("preset_n in a crossing");
+        end
+
+        // the crossing works after preset_n, and FORCED_SLOTS counted the cut slots
+        slot_arrival("irq_resets_in_crossing", again);
+        if (again != arrival) fail($sformatf("after preset_n, bit 8 set %0d pclk edges after a slot, %0d before", again, arrival));
+        reg_read(FORCED_SLOTS, value);
+        if (value - forced_before != stall_cycles - stalls_before)
+          fail($sformatf("FORCED_SLOTS rose by %0d over %0d forced slots, two of them cut by preset_n",
+                         value - forced_before, stall_cycles - stalls_before));
+        zero_stop = 1;
+      end
+    join
+    drain();
+    report_progress("preset_n in a crossing");
+
+    // preset_n alone with the bit set and enabled and no slot crossing: nothing may set the bit after it.
+    // Twice, with one slot between, so that the crossing's toggle has gone each way.
+    for (int k = 0; k < 2; k++) begin
+      if (k == 1) begin
+        reg_write(IRQ_ENABLE, IRQ_SLOT);
+        zero_stop = 0;
+        fork
+          zero_stream();
+          begin
+            slot_arrival("irq_resets_in_crossing", again);
+            zero_stop = 1;
+          end
+        join
+        drain();
+      end
+      if (irq !== 1'b1) fail("irq is low with bit 8 set and enabled");
+      @(negedge pclk);
+      preset_n = 0;
+      psel = 0;
+      penable = 0;
+      repeat (4) @(posedge pclk);
+      preset_n = 1;
+      reg_read(k == 0 ? IRQ_ENABLE : IRQ_STATUS, value);
+      if (value !== 0)
+        fail($sformatf("%s reads %08h in the first pclk cycle after preset_n, expected 0", k == 0 ? "IRQ_ENABLE" : "IRQ_STATUS", value));
+      reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after preset_n with bit 8 set)");
+      reg_expect(IRQ_ENABLE, 0, " (IRQ_ENABLE after preset_n)");
+      if (irq !== 1'b0) fail("irq is high after preset_n");
+      repeat (16) @(posedge pclk);
+      reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS 16 pclk cycles after preset_n, with no forced slot)");
+    end
+    expect_reset_values();
+    report_progress("irq_resets_in_crossing");
+  endtask
--- a/tb/tb_tests_stream.svh
+++ b/tb/tb_tests_stream.svh
@@ -432,6 +432,12 @@
                        stall_cycles - stalls_before, forced - forced_before, busy_banks[k]));
     end
     expect_clean(forced);
+
+    // the interrupt bit of the forced slots
+    irq_slot_mask_and_clear();
+    irq_clear_sweep();
+    reg_read(FORCED_SLOTS, forced);
+    expect_clean(forced);
   endtask
 
   // Send a frame whose lane 0 hashes to one bank in every word
