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
@@ -92,11 +93,11 @@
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
@@ -231,7 +232,7 @@
         pready_q <= 1'b1;
         pslverr_q <= error;
         if (!error && !pwrite) begin
-          prdata_q <= {24'd0, word == IRQ_STATUS ? irq_status : irq_enable};
+          prdata_q <= {23'd0, word == IRQ_STATUS ? irq_status : irq_enable};
         end
       end
       if (link_done && access_issued) begin
@@ -255,10 +256,10 @@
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
 
@@ -277,11 +278,11 @@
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
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -261,7 +261,7 @@
      - 0x0
      - same bits; ``irq`` is high while any enabled status bit is set
 
-The counters are 16 bits, saturate at 0xFFFF, and are cleared only by ``rst_n``. The ``IRQ_STATUS`` bits are: [0] hash corrected, [1] hash uncorrectable, [2] window corrected, [3] window uncorrectable, [4] truncation, [5] rebuild dropped, [6] keep error, [7] injection done. An event sets its bit within 8 ``pclk`` cycles.
+The counters are 16 bits, saturate at 0xFFFF, and are cleared only by ``rst_n``. The ``IRQ_STATUS`` bits are: [0] hash corrected, [1] hash uncorrectable, [2] window corrected, [3] window uncorrectable, [4] truncation, [5] rebuild dropped, [6] keep error, [7] injection done, [8] forced scrub slot. An event sets its bit within 8 ``pclk`` cycles.
 
 The injection targets are 0 to 7 for hash banks 0 to 7, and 8 + 3b + k for window bank *b*, where *k* is 0 for the data-low macro (row bytes 0 to 3), 1 for data high (bytes 4 to 7) and 2 for the check macro (mask bits 7:0 act on the check bits). Targets 14 and 15 never match a write. Writing ``INJECT_CTRL`` with bit 31 low leaves an armed injection armed, and a new target or mask written while armed takes effect for the same injection. A reset of either domain disarms it. A write through port B to the target (an insert, an input word, a scrub write-back, an invalidation, a rebuild write or the init sweep) takes the mask, exclusive-ORed into its data, and disarms the injection. One bit flipped gives a single error at the next read of that row, two bits a double error.
 
@@ -315,8 +315,10 @@
 Revisions
 ---------
 
-Neither revision changes a port, a register or the token format.
+ECO 1 and ECO 2 change no port, register or token format. ECO 3 adds bit 8 to ``IRQ_STATUS`` and ``IRQ_ENABLE`` and changes no port.
 
 In ECO 1, the scrubber forces a slot after 256 refused cycles, so ``s_tready`` is low for a forced slot at most once in 257 cycles, and ``FORCED_SLOTS`` can count up to four times as fast as in the base while a port is kept busy. On the search port the datapath is served first, then the rebuild engine, then the scrubber. A forced slot can come while the input is idle, when a rebuild scan keeps a window scrub read waiting for 256 cycles.
 
 In ECO 2, a match token whose distance field is 4096 or more (a distance over 4096) has a length field of at least 1, that is 5 bytes or more. Matches at shorter distances keep their minimum of 4 bytes.
+
+In ECO 3, made on the revision with ECO 1 and ECO 2, each forced scrub slot sets ``IRQ_STATUS`` bit 8 (forced scrub slot), enabled by ``IRQ_ENABLE`` bit 8, so that software can see when traffic has starved the scrubber. The bit behaves as bits 0 to 7: it is set within 8 ``pclk`` cycles of the slot, cleared by writing 1, reset by ``preset_n``, and ``irq`` is high while it and its enable are set. Forced slots closer together than the crossing's round trip (about 4 ``clk`` and 3 ``pclk`` cycles) set the bit once, and a slot in the cycle of a write that clears the bit leaves it set. A reset of either domain drops a slot whose crossing it cuts; the ``clk`` domain's reset clears the bit's crossing but not the bit.
