Match finder interface
======================

This document gives what is seen at the ports and registers of ``match_finder``, fully enough to verify the block from them. The token format and the match rules are in the *Match finder specification*, sections 2 to 5.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - domain
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - main clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``s_tdata``
     - in
     - 64
     - ``clk``
     - west
     - stream input data, byte *i* in bits ``8i+7:8i``
   * - ``s_tkeep``
     - in
     - 8
     - ``clk``
     - west
     - valid bytes, a run of ones from bit 0
   * - ``s_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last word of a frame
   * - ``s_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - AXI4-Stream valid
   * - ``s_tready``
     - out
     - 1
     - ``clk``
     - west
     - AXI4-Stream ready, from registered state
   * - ``m_tdata``
     - out
     - 192
     - ``clk``
     - east
     - eight 24-bit token slots
   * - ``m_tkeep``
     - out
     - 24
     - ``clk``
     - east
     - three bits per filled slot
   * - ``m_tlast``
     - out
     - 1
     - ``clk``
     - east
     - the beat holds the frame's last token
   * - ``m_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - AXI4-Stream valid
   * - ``m_tready``
     - in
     - 1
     - ``clk``
     - east
     - AXI4-Stream ready
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - ``pclk``
     - south
     - reset of the ``pclk`` domain, active low, asynchronous assertion
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - south
     - APB3 byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - APB3 read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - APB3 ready; low for wait states
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - APB3 error, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - south
     - scan shift enable and test mode; held low in function
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs, low until the chains are stitched

Both streams follow AXI4-Stream. A beat is taken in a cycle in which valid and ready are both high. ``s_tready`` may be low in any cycle. ``m_tvalid``, ``m_tdata``, ``m_tkeep`` and ``m_tlast`` never change while ``m_tvalid`` is high and ``m_tready`` is low.

Throughput
----------

After the init sweep the block takes one word per cycle while ``s_tvalid`` is high and ``m_tready`` keeps up, less exactly one cycle for each forced slot. ``s_tready`` is low in a cycle after the init sweep only for a forced slot, a full input buffer (which needs the output to have been held), or a reset.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Reads of unused bits return 0. An access to an address that is not listed or not word-aligned, or a write to a read-only register, completes at once with ``pslverr`` high and changes nothing. Every access that needs the ``clk`` domain (all but ``IRQ_STATUS`` and ``IRQ_ENABLE``) waits with ``pready`` low until the ``clk`` domain has answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x1
     - [0] ``scrub_enable``: the scrubber takes steps; the init sweep runs regardless
   * - 0x004
     - ``SCRUB_INTERVAL``
     - rw
     - 0x4
     - [15:0] cycles between scrub steps; 0 counts as 1
   * - 0x008
     - ``STATUS``
     - ro
     - 0x0
     - [0] ``init_done``, [1] ``rebuild_busy``, [2] ``rebuild_queued`` (the queue is not empty)
   * - 0x010
     - ``HASH_CORRECTED``
     - ro
     - 0
     - [15:0] single errors found in hash banks (lookups and scrub reads)
   * - 0x014
     - ``HASH_UNCORRECTABLE``
     - ro
     - 0
     - [15:0] double errors found in hash banks
   * - 0x018
     - ``WINDOW_CORRECTED``
     - ro
     - 0
     - [15:0] single errors found in the window (search and scrub reads)
   * - 0x01C
     - ``WINDOW_UNCORRECTABLE``
     - ro
     - 0
     - [15:0] double errors found in the window
   * - 0x020
     - ``TRUNCATIONS``
     - ro
     - 0
     - [15:0] times the dictionary start moved because of a window double error
   * - 0x024
     - ``REBUILDS_DONE``
     - ro
     - 0
     - [15:0] queued buckets that a rebuild has finished, whether written, skipped because a write reached them after the rebuild began, or left invalid with no string found
   * - 0x028
     - ``REBUILDS_DROPPED``
     - ro
     - 0
     - [15:0] buckets not queued because the queue was full
   * - 0x02C
     - ``FORCED_SLOTS``
     - ro
     - 0
     - [15:0] forced scrub slots taken
   * - 0x030
     - ``KEEP_ERRORS``
     - ro
     - 0
     - [15:0] words with ``s_tkeep`` in error
   * - 0x040
     - ``INJECT_CTRL``
     - rw
     - 0x0
     - [3:0] target macro; [31] ``armed``: write 1 to arm, reads 1 until the injection has happened
   * - 0x044
     - ``INJECT_MASK``
     - rw
     - 0x0
     - [31:0] bits to flip in the target's next write
   * - 0x050
     - ``IRQ_STATUS``
     - rw1c
     - 0x0
     - event bits, set by the block, cleared by writing 1
   * - 0x054
     - ``IRQ_ENABLE``
     - rw
     - 0x0
     - same bits; ``irq`` is high while any enabled status bit is set

The counters are 16 bits, saturate at 0xFFFF, and are cleared only by ``rst_n``. The ``IRQ_STATUS`` bits are: [0] hash corrected, [1] hash uncorrectable, [2] window corrected, [3] window uncorrectable, [4] truncation, [5] rebuild dropped, [6] keep error, [7] injection done. An event sets its bit within 9 ``pclk`` cycles.

The injection targets are 0 to 7 for hash banks 0 to 7, and 8 + 3b + k for window bank *b*, where *k* is 0 for the data-low macro (row bytes 0 to 3), 1 for data high (bytes 4 to 7) and 2 for the check macro (mask bits 7:0 act on the check bits). Targets 14 and 15 never match a write. Writing ``INJECT_CTRL`` with bit 31 low leaves an armed injection armed, and a new target or mask written while armed takes effect for the same injection. A reset of either domain disarms it. A write that a reset of ``clk`` alone cuts takes effect once the resend ends, including an arm of ``INJECT_CTRL``, whose injection can take a write of the init sweep. A write through port B to the target (an insert, an input word, a scrub write-back, an invalidation, a rebuild write or the init sweep) takes the mask, exclusive-ORed into its data, and disarms the injection. One bit flipped gives a single error at the next read of that row, two bits a double error. A lookup that takes the injected write by forwarding gets its data without the mask, so only a later read of the macro sees the error.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two lanes on one bank
     - the lower lane wins; the other takes no candidate and inserts nothing
   * - lookup and any write on one bucket
     - a lookup returns the entry as left by every write made before its read and by every write made from its read until its CHECK cycle, the newest winning; a lookup never sees a write made after its CHECK cycle
   * - writes on one hash bank's port B in one cycle
     - one per cycle, in this order of priority: insert, scrub write-back or invalidation, rebuild write, init sweep; the scrub read comes last
   * - scrub write-back or invalidation and a newer write on one bucket
     - the write-back or invalidation is cancelled if any write reached the row in or after the cycle of the scrub read
   * - rebuild write and a newer write on one bucket
     - the rebuild write is cancelled if any write reached the bucket after the rebuild began, the scrubber's write-back of the invalid entry included; the bucket still counts in ``REBUILDS_DONE``
   * - port A read and port B write on one window row in one cycle
     - the read takes the data being written, with no error; no read waits for the write
   * - search, scrub and rebuild on the search port
     - the datapath first, then the scrubber, then the rebuild engine
   * - input word and scrub write-back on the window's port B
     - the input word first; the write-back waits, and a forced slot frees the port
   * - an APB read of a counter as it counts
     - the value of the counter at one ``clk`` edge between the first cycle of the access and ``pready``
   * - an error injection and the write it targets
     - the injection applies to the first write to the target at or after the ``clk`` edge at which the arm arrives; the arm arrives before ``pready`` of the APB write that set it, so for a write during that access the order is free
   * - a frame end and the next frame's first word
     - the first word of a frame starts no match and its lanes never take a candidate from an earlier frame

Resets
------

While ``rst_n`` is low, ``s_tready`` and ``m_tvalid`` are low. After it rises, two ``clk`` edges release the synchronizer and the init sweep runs for 512 cycles, with ``s_tready`` low. A reset of the ``clk`` domain alone clears the pipeline, the macros' contents (through the sweep), the counters and the ``clk`` copy of the controls. The APB registers keep their values. Once the ``clk`` domain leaves reset, the ``pclk`` side sends every control register to it again, and APB accesses to registers of the ``clk`` domain wait with ``pready`` low until that has ended. A write that the reset cuts takes effect once the resend ends. ``IRQ_STATUS``, ``IRQ_ENABLE`` and error responses answer at once, during the reset too, and the interrupt bits keep their values across it. A token stream cut by the reset is lost, and the next word starts a new frame.

While ``preset_n`` is low, ``pready``, ``pslverr``, ``prdata`` and ``irq`` are low and no APB access is accepted. A reset of the ``pclk`` domain alone returns the APB registers and ``IRQ_STATUS`` to their reset values. The ``clk`` domain goes on running, and after ``preset_n`` rises the ``pclk`` side sends the reset values of the controls to it.

Either reset, synchronized into the other domain, clears both halves of every request-acknowledge handshake, so a transfer that a reset cuts is dropped on both sides and never completes half. The next transfer starts only after both domains are out of reset.

Each reset must be held low for at least 4 ``pclk`` periods (80 ns, 10 ``clk`` periods) with both clocks running. That covers the two-stage release synchronizers of both domains and the synchronizer that carries each reset into the other domain. Both resets may be asserted together, in any order and at any time.

Test
----

``scan_en``, ``test_mode`` and ``scan_in`` must be held low in function. In ``shift`` both clocks run at 40 ns from one tester cycle and ``test_mode`` is high. Chain *i* shifts from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is high, and the flip-flops capture their functional inputs at 40 ns while it is low. ``scan_en`` must settle within 10 ns of a clock edge at the port, against either clock, for the next edge to shift or capture. With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and ``preset_n`` act directly. Because the bypass selects between the raw and the synchronized reset, ``test_mode`` must change only while ``rst_n`` and ``preset_n`` are both asserted, or the selected reset can pulse.

Revisions
---------

Neither revision changes a port, a register or the token format.

In ECO 1, the scrubber forces a slot after 256 refused cycles, so ``s_tready`` is low for a forced slot at most once in 256 cycles, and ``FORCED_SLOTS`` can count up to four times as fast as in the base while a port is kept busy. On the search port the datapath is served first, then the rebuild engine, then the scrubber. A forced slot can come while the input is idle, when a rebuild scan keeps a window scrub read waiting for 256 cycles.

In ECO 2, a match token whose distance field is 4096 or more (a distance over 4096) has a length field of at least 1, that is 5 bytes or more. Matches at shorter distances keep their minimum of 4 bytes.
