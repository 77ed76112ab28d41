Match finder specification
==========================

The match finder is the history memory and match finder of one channel of the Nolina-LZ compressor. It takes one 64-bit word of link payload per cycle of ``clk`` (125 MHz), looks for earlier occurrences of the data in an 8 KB window, and emits literal and length-distance tokens. It is one flat level named ``match_finder`` on IHP SG13G2 with 14 two-port SRAM macros. The ports and registers are specified in the interface description (the document *Match finder interface*), the memory protocol in *Memory protocol*, and the review of this plan in *Design review*.

Every rule in this document is exact unless it says otherwise. The reference model of the testbench (``tb/mf_model.sv``) implements sections 2 to 5 and predicts the token stream of every error-free frame from its words alone.

1. Structure
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - stream input
     - ``mf_stream_in``
     - input buffer, ``s_tkeep`` check, byte positions, window write through port B
   * - lanes (``LANES``)
     - ``mf_lane``
     - lane *i* hashes the four bytes that start at byte *i* of the word into bank, index and tag
   * - bank arbiter and crossbars
     - ``mf_bank_arbiter``, ``mf_hash_banks``
     - lowest requesting lane wins each bank; request, return and insert crossbars
   * - hash bank (x ``LANES``)
     - ``mf_hash_banks``
     - one 512x32 two-port macro of entries under a (32,26) SEC-DED code; lookup, forwarding, insert
   * - window (2 banks)
     - ``mf_window``
     - rows of 8 bytes, row *r* in bank *r* mod 2; per bank two 512x32 data macros and one 512x16 check macro; (72,64) SEC-DED
   * - match selector
     - ``mf_selector``
     - one search-port read per word; extends the active match or starts one; forms tokens
   * - token packer and output
     - ``mf_packer``
     - packs up to nine new tokens a cycle into 8-slot beats; skid buffer for ``m_tready``
   * - scrubber
     - ``mf_scrubber``
     - visits every row of every macro; correction write-back; forced slots; init sweep
   * - rebuild engine
     - ``mf_rebuild``
     - queue of invalidated buckets; rescans the dictionary through the search port
   * - register file
     - ``mf_regs``
     - APB3 in the ``pclk`` domain; controls, counters, error injection, interrupt
   * - wrappers
     - ``mf_sram_*``, ``mf_clock_gate``, ``mf_sync``
     - SRAMs with BIST ports tied off and ``A_DLY``/``B_DLY`` tied to 1; ``sg13g2_slgcp_1``; two-stage synchronizer

``LANES`` is 8. The architecture accepts 4 to 8, but every lane, bank and macro of this implementation is built at 8 from the first synthesis.

2. Words, frames and positions
------------------------------

A word is one accepted beat of the stream input. Words are numbered from 0 after ``rst_n`` is released, modulo 8192. Byte *i* of word *n* (``s_tdata[8i+7:8i]``) has the position ``8n + i`` modulo 65536, so a position is 16 bits and its low three bits are the byte's lane. Every word fills one window row, row ``n mod 1024``, whatever its number of valid bytes.

The valid bytes of a word are the run of ones in ``s_tkeep`` that starts at bit 0. A frame is the sequence of words from the first word after reset, or after a frame's last word, up to and including its own last word. A word is its frame's last word when ``s_tlast`` is high or when it has fewer than 8 valid bytes. The frame end *F* is the position after the frame's last valid byte. Bytes above the run, and bytes of any other frame, are absent. A frame with no valid byte gives no token.

``s_tkeep`` is in error when it has a one above its first zero, or when a word has fewer than 8 valid bytes without ``s_tlast``. Such a word is taken as described above, and the keep-error counter and interrupt bit are set.

A word leaves the input stage only when the next word of its frame has been accepted, or when it is its frame's last word. It then carries its own 8 bytes, the next word's first 7 bytes (its lookahead) and their valid counts down the pipeline.

3. Hashing, lookup and insert
-----------------------------

Lane *i* of word *n* hashes the string that starts at position ``q = 8n + i``. The lane is active when the four bytes at ``q`` to ``q+3`` are present, that is ``q + 3 < F`` within the same frame. From the bytes ``b0`` (at ``q``) to ``b3`` form ``v = b0 | b1 << 8 | b2 << 16 | b3 << 24`` and apply one 32-bit xorshift step::

    v = v ^ (v << 13)
    v = v ^ (v >> 17)
    v = v ^ (v << 5)

The bank is ``v[2:0]``, the bucket index ``v[11:3]`` and the tag ``v[20:12]``. The hash is linear over GF(2), so each output bit is an exclusive OR of input bits and the lanes need no adders.

In each bank, the lowest-numbered active lane that addresses it wins. A lane that loses takes no candidate and inserts nothing for that word.

A hash entry is 26 bits: position ``[15:0]``, tag ``[24:16]`` and valid ``[25]``. It is stored with 6 check bits of a (32,26) SEC-DED code in bits ``[31:26]``. The winner of each bank reads its bucket and writes the new entry ``{1, tag, q}`` into the same bucket. A lookup sees the entry written by the last earlier word, and every other write to the bucket made before it, however close the words are (see *Memory protocol*).

The lane's candidate is eligible when the entry is valid, its tag equals the lane's tag, the read had no uncorrectable error, and its distance ``d = (q - position) mod 65536`` satisfies ``1 <= d <= min(D_max, age)``. The age of ``q`` is the number of bytes from the dictionary start *S* to ``q``, taken as 0 when *S* lies ahead of ``q`` and saturated at D_max. *S* is set to the frame's first position at every frame start and moves forward only by a truncation (section 6). The lookup takes a moved *S* a few cycles after the compare that moved it (section 4). The age is kept as a count that saturates, never computed from 16-bit positions, so it stays right in frames longer than 64 KB. Positions are compared modulo 65536, so an entry written 64 KB or more earlier can be eligible. Its compare then decides.

D_max is 8064 bytes. The window holds 1024 rows. A compare reads source rows from ``floor((q - d) / 8)`` on, while the input stage goes on writing rows ahead of the compare: the input buffer of four words, one lookahead word, and the seven stages from HASH to SEARCH make 12 rows at most. D_max keeps 16 rows (128 bytes) clear, ``8 x (1024 - 16) = 8064``, so a source row is never overwritten before it is compared. The distance field holds 8192.

4. Match selection
------------------

The selector makes one window read per word, decided in order of words and, but for the words around a truncation, never by timing. Each word *n* gets one read ``R(n)``, which is one of:

* ``START``: start a match at the lowest lane *i* with an eligible candidate, source position ``8n + i - d``;
* ``CONT``: continue the match of the previous word, source position eight bytes on from the previous read;
* ``NONE``: no read; the port is yielded to the scrubber or the rebuild engine.

The outcome of the compare of word *n* is ``GOING`` when the word compared an active match and the match continues past it, ``ENDED`` when the word compared an active match that ended in it, and ``NONE`` otherwise. The search loop is two cycles, so ``R(n)`` is chosen while the compare of word ``n - 1`` is still pending, from the outcome of word ``n - 2``:

1. The first word of a frame gets ``NONE``.
2. If ``R(n-1)`` is ``START``, ``R(n)`` is ``CONT``.
3. If ``R(n-1)`` is ``CONT`` and the outcome of word ``n - 2`` is ``GOING``, ``R(n)`` is ``CONT``.
4. Otherwise ``R(n)`` is ``START`` if some lane of word *n* has an eligible candidate, else ``NONE``.

A ``CONT`` read is lost when the outcome of word ``n - 1`` is not ``GOING``: the word then compares nothing and starts no match, even where a gap in the input would have allowed it. A ``START`` always follows a word whose outcome is not ``GOING``.

The compare of an active match covers the eight input bytes from the match cursor ``c`` against the eight window bytes from the source cursor ``c - d``. For a ``START`` at lane *i*, ``c = 8n + i``, so the compare reaches into the lookahead bytes. A match advances eight bytes per word, so the cursor keeps its lane. The match count *m* is the number of leading bytes ``j`` (0 to 7) for which the input byte at ``c + j`` equals the window byte at ``c - d + j``, ``c + j < F``, and ``c - d + j >= S``.

After a truncation, a word checked against the old start can still START on a candidate that the new start excludes. It then compares nothing and the next CONT is lost, so the reads of those few words depend on timing.

Tokens are emitted in position order. *E* is the first position not yet covered by a token. It is set to the frame's first position at the frame start. Each compare of word *n* does exactly one of the following, with ``W = min(8n + 8, F)``:

* ``START`` with ``m < 4``: literals from *E* to ``W - 1``. Outcome ``NONE``.
* ``START`` with ``m >= 4``: literals from *E* to ``c - 1`` (the bytes of lanes 0 to ``i - 1``), then the match with length ``L = m``.
* valid ``CONT``: the match with length ``L = L + m``.
* lost ``CONT`` or ``NONE``: literals from *E* to ``W - 1``. Outcome ``NONE``.

For a match, after adding *m*:

* If ``L > 1027``, a token of length 1020 at distance *d* is emitted and ``L = L - 1020``. The remainder is then at least 8.
* If ``m = 8`` and ``c + 8 < F``, the outcome is ``GOING`` and ``E = c + 8``.
* Otherwise the outcome is ``ENDED``: the match token ``(L, d)`` is emitted, ``E = c + m``, and literals follow from *E* to ``W - 1``.

Literals are emitted for every position from *E* to ``W - 1`` that is less than *F*, and *E* ends at ``max(E, W)``. A word therefore gives at most nine tokens (one match and eight literals, or a cut piece, a match and seven literals).

The window byte at a position is the byte of the word most recently written to that position's row. Every source byte of a compare lies in the frame, at or after *S*, and before ``c + 7``. The input stage writes a word into the window before the word before it leaves the input stage (section 2), so every source byte is written before it is read.

The token that covers the frame's last byte (position ``F - 1``) carries the frame end. When the compare of the second-to-last word ends a match at *F*, its match token carries it, and the last word gives no token.

5. Tokens and beats
-------------------

A token is 24 bits. Bit 23 is 1 for a match. A literal carries its byte in bits 7:0 and zeros in bits 22:8. A match carries its length minus 4 in bits 22:13 and its distance minus 1 in bits 12:0. Matches are at least 4 bytes and at most 1027 bytes long.

Tokens are packed in order into beats of eight slots, from slot 0. Slot *s* is ``m_tdata[24s+23:24s]`` and ``m_tkeep[3s+2:3s]`` is ``3'b111`` for a filled slot and ``3'b000`` for an empty one, whose data is zero. A beat is offered when it holds eight tokens, when it holds the token with the frame end (``m_tlast`` high, and that token is its last), or when no word was in the stages from HASH to COMPARE in the cycle before (the stages' valid bits lie across the die, so the packer takes them through a register). A beat never holds tokens of two frames and is never empty. Where a beat ends, other than at eight tokens and at a frame end, depends on timing, so the testbench compares the token stream and the beats' rules, not the beats.

The output register and its skid buffer lie outside the pipeline hold, so a beat once offered stays unchanged until ``m_tready`` takes it.

6. Errors, scrubbing and rebuild
--------------------------------

The window row holds the row's 8 bytes as 64 data bits (byte *j* in bits ``8j+7:8j``), bits 31:0 in the data-low macro, bits 63:32 in the data-high macro, and 8 check bits of a (72,64) SEC-DED code in bits 7:0 of the check macro (bits 15:8 are written 0 and not read).

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - single error, any read
     - data corrected for use; counted. After a scrub read the scrubber writes the row back, unless any write reached the row in or after the cycle of the scrub read. After a search read the row is left to the scrubber's next pass.
   * - double error, hash lookup
     - candidate dropped; counted; the winner's insert rewrites the bucket
   * - double error, hash scrub
     - bucket written invalid with a correct code and queued for rebuild, unless a write reached it since the scrub read; counted
   * - double error, window search or scrub
     - counted; after a scrub read the row is written back with a valid code; *S* moves to the position after the row if that is ahead of *S* (rows written ahead of the compare included, so later words can never take the bad bytes as a source); a match whose source reaches the row ends at its last verified byte. The move applies from the next word's compare on, so the read that finds the error still counts its verified bytes before the bad row
   * - rebuild
     - rescans the dictionary through the search port and writes each queued bucket with the newest position that selects it, unless a write reached the bucket since the rebuild began

The scrubber takes one step every ``SCRUB_INTERVAL`` cycles (a register, default 4, where 0 counts as 1). Step *k* reads address ``(k div (LANES + 2)) mod 512`` of target ``k mod (LANES + 2)``: targets 0 to 7 are the hash banks, 8 and 9 the window banks (all three macros of a bank at once). A pass takes ``10 x 512 = 5120`` steps, 20,480 cycles at the default interval. A step becomes due ``SCRUB_INTERVAL`` cycles after the previous step's read was served. Hash banks are read through port B in a cycle that has no other write to that bank, and the window through the search port in a cycle that the selector yields. A write-back waits for a free cycle of its port B, and no new step is read while a write-back waits, so a step can come later than ``SCRUB_INTERVAL`` cycles, bounded by the forced slot.

A port refuses the scrubber in a cycle when the scrubber has a read or write-back pending on it and does not get it. When any pending operation has been refused for 1,024 consecutive cycles (the forced-slot threshold), the scrubber takes a forced slot: for one cycle the input stage neither accepts a word (``s_tready`` low) nor passes one down the pipeline, whatever its buffer holds. The bubble frees each datapath port as it passes, and the scrubber serves every operation that it has pending in the bubble's cycle at that port. All refusal counts then restart in the forced cycle, which is itself a refused cycle for an operation that the bubble does not serve (a hash-bank scrub read when a rebuild write takes that bank's bubble cycle), so forced slots come at least 1,024 cycles apart and each costs exactly one input cycle. The forced-slot counter counts them.

The rebuild engine queues up to four buckets, and a fifth is dropped and counted. A bucket keeps its place in the queue until its rebuild ends. It takes the queued buckets together, reads the last 1,008 rows (D_max / 8) up to the last row written when it began, two rows at a time through the search port in cycles that the selector and the scrubber yield, hashes every string of four bytes that lies wholly in them, and keeps for each queued bucket the newest position that selects it. Rows before the dictionary start are read too, because the age check of every lookup drops what they give, and a string that crosses a frame end can be written, which costs compression only, since every match is compared. At the end it writes each bucket that no write has reached since it began, and counts each bucket as done.

Any write to a queued bucket after the rebuild began makes the rebuild skip it, whatever its source: an insert, a scrub write-back, an invalidation or another rebuild's write. The scrubber's own write-back of the invalid entry therefore leaves the bucket invalid until inserts fill it again, which costs compression only. ``REBUILDS_DONE`` counts every bucket that a rebuild finishes, whether it was written, skipped for a write, or left invalid because no string in the scanned rows selects it.

The rows to scan are fixed when the rebuild begins, and each row is paired with the word number that it held then. The input goes on writing rows during the scan, and only 16 rows lie between the last row written and the first row of the range. If the scan is held back for more than 16 words, it reads rows that have been overwritten since and pairs their strings with word numbers 1,024 words too old. Such a position lies more than D_max behind every later word, so the lookup never finds it eligible and no token is built from it. The bucket loses its entry, as it would with no string found, which costs compression only.

A queued rebuild waits for idle cycles of the search port without bound. The selector reads in every cycle in which a word continues a match, and a match continues for as long as the input and the output take a word per cycle and the data repeats, across 1,020-byte cuts and the 64 KB position wrap, since a frame has no length limit. The run of reads ends only at an input cycle without a word, the first word of a frame, a word that starts no match after one ends, an output stall that holds the pipeline or, with scrubbing enabled, a forced slot, which comes after at most 1,024 refused cycles. The scrubber ranks above the rebuild engine for each of these cycles, so with scrubbing enabled a rebuild gets a cycle only when the scrubber has no window read waiting. Once the port is free, a scan takes 504 reads of two rows each, and a few cycles more to hash the last rows and write its buckets.

After ``rst_n`` is released, the init sweep writes every address of every macro with a valid code in 512 cycles (hash entries invalid, window rows zero), and ``s_tready`` stays low until it ends.

An error-injection register flips chosen bits of the next port-B write to a chosen macro, so that every error path can be reached through the ports (see the interface description).

7. Pipeline and timing
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IN
     - input buffer of four words; ``s_tready`` from its registered fill; each word encoded and written into its window row through port B in the cycle after it is accepted
   * - HASH
     - eight hashes from the word and its lookahead
   * - ARB
     - per-bank arbitration; request crossbar; the winner's index into the hash macro's port A
   * - READ
     - hash macro read, captured in flip-flops beside the macro's pins
   * - CHECK
     - (32,26) decode, tag compare, forwarding; the winner's new entry is written through port B
   * - RETURN
     - return crossbar back to the lanes; distance and eligibility
   * - SELECT
     - choice of this word's search read; address into the window's port A
   * - SEARCH
     - window read of rows *r* and *r+1* (one from each bank), captured beside the macros
   * - COMPARE
     - (72,64) correction, byte alignment, compare, decision, tokens
   * - PACK
     - token packer into the output buffer

Each stage carries a valid bit. When the output buffer cannot take a word's tokens, the stages from HASH to PACK hold and the input stage goes on filling its buffer. A macro read in flight at a hold is parked in a register, so the port is free for the scrubber during the hold. The advance of each stage is computed from registered state and fanned out by a buffer tree.

The search loop is two cycles. SEARCH reads rows registered at the macro. In the next cycle COMPARE decides whether the read after the one in flight continues the match, starts a new one, or yields, and drives that address back to the six window macros. ``MEN`` and ``REN`` of the window come from registered state, so the loop only chooses the address.

.. list-table:: Timing budgets at the slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - path
     - budget
   * - SRAM read into its capture flip-flop
     - 8.0 - 0.25 (uncertainty) - 6.62 x 1.05 (clock to output with 5% derate) - 0.35 (scan flip-flop setup) = 0.45 ns for wire and skew, so capture flip-flops stand within 30 um of the output pins and the macro clock is balanced with them
   * - search loop, second cycle
     - 8.0 - 0.25 + 0.46 (worst address setup, falling) - 0.25 (variation on unshared clock latency) = 7.96 ns for about 6.3 ns of decode, alignment, compare and decision and 1.9 mm of wire; the decoders stand at the middle of the window rows
   * - request and return crossbars
     - a stage each (ARB and RETURN) for up to 2.8 mm of wire
   * - hold at SRAM inputs
     - address 0.85 ns slow and 0.34 ns fast, data 1.03 and 0.40; about 1,200 pins need one or two delay cells
   * - ports
     - ``s_*`` 3.2 ns and ``m_*`` 4.0 ns against ``clk``; APB and ``irq`` 9 ns against ``pclk``; 10 ns of 40 in ``shift``; the same budget applies to the handshake in the other direction (``s_tready`` out, ``m_tready`` in)

8. Clocks, resets and test
--------------------------

``clk`` enters on the west edge. Clock gates (``sg13g2_slgcp_1``) hang off the root, 61 in all, one per gated group, and each opens in the cycles in which its registers can change and in few others. The clock-tree stage places a gate whose registers lie in one channel amid them, and one whose registers span channels at the channel mouths. The first eight gates take large groups:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open when
   * - ``u_gate_input``
     - HASH stage and lanes
     - a word is hashed
   * - ``u_gate_lookup``
     - the banks' lookup ports, CHECK and RETURN
     - a lookup or a truncation is in flight
   * - ``u_gate_select``
     - selector and packer
     - a word, a token or a held beat is in the search side, or the output stalls
   * - ``u_gate_rebuild``
     - rebuild engine
     - a bucket is queued or rebuilt
   * - ``u_gate_capture``
     - the window's capture, collision and parking registers
     - a window read was made in the cycle before, a window port B write or a collision is pending, or a parked row moves
   * - ``u_gate_maintenance``
     - the hash banks' port B capture registers
     - a port B read was made in the cycle before
   * - ``u_gate_scrub_data``
     - the scrubber's capture, result and write-back words
     - one of them loads
   * - ``u_gate_count``
     - the nine event counters
     - a counter has an increment

Register groups that hold their value in most cycles of the sustained workload have gates of their own. Each opens exactly when the RTL loads its registers, so no register and no port changes in any cycle against an ungated design. A group whose registers sat behind one of the gates above takes that gate's enable with its own and hangs off the root clock, so no register sits behind two gates and the insertion delay stays that of one gate. The registers of these groups have no hold multiplexer, because the gate is their enable. The last column gives the share of workload cycles in which each gate is open, from the activity of the sign-off power run of release 1.1.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flip-flops
     - open when
     - open in workload
   * - ``u_stream_in.g_slot[0..3].u_gate``
     - one entry of the input buffer each
     - 4 x 70
     - ``s_tvalid`` is high and the entry is the free one
     - 24 to 26% each
   * - ``u_hash.u_banks.g_bank[0..7].u_gate_capture``
     - one bank's port A capture each
     - 8 x 32
     - the lookup clock runs, in the cycle after a port A read
     - 30 to 66%
   * - ``u_hash.u_banks.g_bank[0..7].u_gate_forward``
     - one bank's forwarded codeword of the READ stage each
     - 8 x 32
     - the lookup clock runs and a port B write hits the bucket being read
     - 16 to 52%
   * - ``u_window.g_collision[0..1].u_gate``
     - one window bank's late collision codeword and check bits each
     - 2 x 80
     - the capture clock runs and that bank had a collision
     - never (no collision in the workload)
   * - ``u_window.u_gate_search_park``
     - the search park
     - 144
     - the capture clock runs, a fresh search row arrives and the loop holds
     - never
   * - ``u_window.u_gate_compare_park``
     - the compare park
     - 144
     - the capture clock runs and a fresh row arrives, or the loop advances with no read in flight and the parks differ
     - 0.9%
   * - ``u_window.u_gate_scrub_park``, ``u_window.u_gate_rebuild_park``
     - the scrub and rebuild parks
     - 72, 144
     - the capture clock runs and a scrub or rebuild read lands
     - 0.5% and never
   * - ``u_packer.g_slot[0..23].u_gate``
     - one held token slot each
     - 24 x 24
     - the select clock runs, and a beat leaves (slots below the kept count), the slot takes the arriving word (the nine slots above the kept count), or the slot holds a token to clear (above those)
     - 0 to 96% (slots 7 and 8 most, slots 17 to 23 never)
   * - ``u_packer.u_gate_output``
     - ``m_tdata``, ``m_tkeep`` and ``m_tlast``
     - 217
     - the select clock runs and a beat moves into the free output register
     - 9.9%
   * - ``u_packer.u_gate_skid``
     - the output skid buffer's data
     - 217
     - the select clock runs and a beat moves while the output stalls
     - never (no beat waits for ``m_tready``)
   * - ``u_regs.u_gate_controls``
     - the ``clk`` copy of the control registers
     - 53
     - a control update arrives from ``pclk``
     - 0.05%

The held token slots take a superset of their changes as enable: a slot in the arriving word's range loads in every cycle the select clock runs, even when the token it takes is the one it holds. The compare park's gate stays closed for a copy of an equal search park, which the capture clock's enable already relies on (``parks_equal``). The input buffer's entries, which had one gate of their own on ``s_tvalid``, now have a gate each, and the register file's handshake registers (92 flip-flops on ``clk``, about 0.5 mW) stay ungated, to keep the qualified crossings in the form that the crossing check was run on.

Where an enable is a condition derived for the gate rather than the load condition of its registers, a closed gate is safe only because of a property of the design. With the gate closed, the registers either already hold what they would load, or hold a value that is not read before their next load. The clock gate checks of the testbench (``make check-gates``) assert each of these properties in every bench run:

- An input buffer entry's gate is open in every cycle in which a word is accepted into that entry, so a closed entry keeps its word, or is free and is read only after the accept that loads it.
- While the select clock runs, a held token slot whose gate is closed already holds the token it would load, so every slot equals an ungated one.
- In a cycle in which the output is free, the output gate is closed only when no beat is ready, so ``m_tvalid`` falls and the old beat is not offered again.
- The skid buffer's gate is open whenever a beat enters it, and its data are read only while ``skid_valid`` is high.
- A hash bank's capture is read only by CHECK, in its first cycle and without a forwarded codeword, and then equals the bank's port A output of the cycle before, as a capture clocked on every lookup edge would.
- The scrub and rebuild parks keep a landed row on their read data until the next row lands.

The capture registers of the macros need no enable of their own, because a macro holds its output between reads, so a capture clocked only after a read holds exactly what an ungated one would. The window's captures run on ``u_gate_capture`` and each hash bank's on its own gate, both opened in the cycle after a read. The scrubber's control, its interval count, the reset and crossing synchronizers, the register file's ``clk`` side and the clock pins of all macro ports that the scrubber uses (hash port B, window ports A and B) stay on the ungated branch, so scrubbing goes on while the input is idle. 395 of the 7,197 ``clk`` flip-flops stay ungated. ``pclk`` has its own small tree. The ``clk`` tree is held to at most 2.5 ns of insertion delay and 0.35 ns of skew at the slow corner, over the registers and the SRAM clock pins together: the search-loop budget counts 0.25 ns of variation on about 2.4 ns of unshared latency, and the SRAM capture budget leaves 0.45 ns for wire and skew between a macro and its capture flip-flops. The project's own clock-tree script measures both. The modes are ``func`` (``clk`` 8 ns, ``pclk`` 20 ns) and ``shift`` (both 40 ns).

Each reset is asserted asynchronously and released through a two-stage synchronizer in its domain. Crossings between ``clk`` and ``pclk`` use synchronizers for single bits and a request-acknowledge handshake for words, each bounded by ``set_max_delay`` of 8 ns.

The ``pclk`` halves of the crossings take the ``pclk`` domain's synchronized reset at once and the ``clk`` reset at a ``pclk`` edge. A two-stage synchronizer of ``pclk`` (``u_link_clear_pclk``), which only the ``pclk`` reset clears, takes the ``clk`` domain's synchronized reset as data, and while its output is low the ``pclk`` halves are cleared synchronously. That output also asserts the link reset of the ``clk`` halves (``link_rst_n_clk``), which is released through a synchronizer of ``clk``. A reset of ``pclk`` alone therefore clears both halves at once. For a reset of ``clk`` alone, the synchronizer's output falls at the second ``pclk`` edge after ``rst_n`` falls (the third where it takes the reset one edge later), the ``clk`` halves clear at once after that edge, and the ``pclk`` halves clear at the next edge, which their clear takes before any change of the ``clk`` halves. Every ``pclk`` register therefore sees the crossings' registers change at its own edges, and no toggle that the clear of the ``clk`` halves changes is taken as an event or an acknowledge. After the reset the ``pclk`` halves leave their clear two ``pclk`` edges after the ``clk`` domain's synchronized reset rises, and the ``clk`` halves two ``clk`` edges later. The event crossing ends in a register of its own (``destination_event``), the completion of a ``clk``-domain access is taken into one register (``access_done``), and the APB copies of the controls take a write from the bus when it is accepted, so ``irq`` and each status bit, and ``pready`` and the read data, always take the same event or completion. Until the clear reaches it, the ``clk`` half can still answer a command while ``rst_n`` is low. It marks such a reply in the reply's top bit, and the ``pclk`` side then leaves the access pending, to be issued again after the resend. On the ``clk`` side the command's valid bit is a register too, and every command register that a ``pclk`` reset leaves alone (the ``clk`` copy of the controls and the injection arm) is written again by the resend that follows every link reset. The handshake's held words on the ``clk`` side (``request_data`` and ``reply_hold``) have no reset, and each is read only after the next command or reply loads it, so a ``pclk`` reset that loads one while its clear lands leaves nothing that is read. What a reset of one domain alone does, and the minimum reset lengths, are given in the interface description.

With ``test_mode`` high the synchronizers are bypassed and every clock gate is open while ``scan_en`` is high. Scan is mux-D, inserted after synthesis: flip-flops are swapped after the floorplan and stitched by location after global placement into sixteen chains, each holding the flip-flops of one clock domain with lengths balanced within the domain, so no chain needs a lockup latch. The scan ports stand in the RTL with outputs tied low. The ``shift`` mode times ``scan_en`` as a port with 10 ns of the 40 ns period outside the block, against both clocks, with ``test_mode`` high and both resets inactive, so it covers the scan-enable tree, the shift paths and the capture paths at 40 ns.

9. Floorplan
------------

The die is 2929.25 x 1830.78 um (1.6:1, 5.363 mm2), frozen with the RTL, and its area must stay within 5.365 mm2. It was sized by 55% starting utilization, macros included, which counts the synthesized cells with scan flip-flops and the macros against the core. At ``LANES = 8`` the cells take 0.906 mm2 with scan flip-flops, and the macros 1.985 mm2 (12 x 0.1507 mm2 of 512x32 macros and 2 x 0.0885 mm2 of 512x16 macros), so the core is 2908.80 x 1806.84 um (5.256 mm2), with the die's edge 10.08 um outside it on the west and east and 11.34 um on the south and north.

The SRAMs have all their pins on one long edge (685 um for the 512x32 macro), on Metal2 at the bottom in orientation R0. Every macro faces its pins to a channel of logic. From north to south:

1. hash banks 0 to 3 along the north edge, R0, pins facing south;
2. north channel, holding the logic of banks 0 to 3;
3. window bank 0 (data low, check, data high), R0, pins facing south;
4. search channel, holding the search-port registers, the correction, alignment and compare logic, the packer and the output;
5. window bank 1 (data low, check, data high), MX, pins facing north;
6. south channel, holding the logic of banks 4 to 7;
7. hash banks 4 to 7 along the south edge, MX, pins facing north.

The channels share the height left by the four macro rows (879 um) in the ratio 37:40:37, which gives 301.1, 325.5 and 301.1 um in the frozen layout. The hash rows are pushed to the east edge, which leaves a west strip, and the window rows are pushed east too, so the search channel opens onto the east edge where the token pins stand. The three channels meet in the open region west of the window rows, which holds the input stage, lanes, arbiters, scrubber and rebuild engine. The APB register file sits in the south-west corner beside its pins. Gaps between macros in a row are at least 20 um, and each channel must be at least 250 um high.

The west strip between the core's edge and the hash rows is 106.5 um, under the 150 um that the plan asked for. It stands, because the requirements fix the outline at 1.6:1 and its size by 55% starting utilization, so a wider strip would need another aspect ratio (1.648:1 gave 150 um) or a larger die. The strip carries no unit of its own, since the channels meet west of the window rows, where more than 1,000 um is free (design review L1). The routed layout has no overflow and no router DRC marker there. The floorplan stage prints the channels and the strip, and the floorplan check fails on a channel under 250 um or a macro gap under 20 um.

Signals are routed on Metal1 to Metal5. Metal5 and TopMetal1 carry the block's grid, with Metal5 straps crossing the SRAMs' Metal4 supply pins. TopMetal2 belongs to the chip grid and the block draws nothing on it.

Static IR drop is held within 3% per rail at the cells, of which this block takes 2% from its TopMetal1 pins, fed at the chip grid's TopMetal2 crossings (assumed every 200 um), and the chip grid keeps 1%, because the two drops add at the cells.

With the input idle and the scrubber at its default interval, standard-cell power must be at most 15% of the sustained workload's in the base and in every revision (see Clock cost under Spare cells). The gated groups stop, and only the scrubber's branch, the macro port clocks it uses and the ``pclk`` domain toggle.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that a late change can be made in the metal and via layers alone, after the front-end masks are ordered. They stand in 34 islands: 32 islands of one flip-flop and one gate mix each, and two islands at the register file that hold the flip-flops of a change at the interrupt registers. They are counted and reported apart from the function's cells, and none of them counts toward a size or utilization figure.

.. list-table:: Contents of one gate mix
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - inversions, and a buffer pair
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input function with the inverters
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - wide tests of a count or a distance (ECO 2 takes four 4-input NORs)
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - grants and selects in one stage
   * - ``sg13g2_mux2_1``
     - 1
     - a choice between two words' bits, or a register's hold loop
   * - ``sg13g2_xnor2_1``
     - 1
     - compares, parity and toggles
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - splitting a net over the fanout limit of 8, and repair of a long net

.. list-table:: Islands
   :header-rows: 1

   * - Site
     - Islands
     - Flip-flops (``sg13g2_sdfrbpq_1``) each
     - Clock of the flip-flops
     - Gate mixes each
   * - scrubber and maintenance arbiter (one at the forced-slot register)
     - 2
     - 1
     - ``clk``, ungated
     - 1
   * - selector's match-length registers; pin edges of hash banks 2, 3, 6 and 7
     - 5
     - 1
     - the clock gate of the registers around the island
     - 1
   * - 250 um bins by placed standard-cell area
     - 25
     - 1
     - the clock gate of the registers around the island
     - 1
   * - register file, ``clk`` side (the event crossing's request registers)
     - 1
     - 8
     - ``clk``, ungated
     - 1
   * - register file, ``pclk`` side (the interrupt registers)
     - 1
     - 10
     - ``pclk``
     - 3

That comes to 50 flip-flops (30 behind clock gates, 10 on the free ``clk`` and 10 on ``pclk``), 540 gates in 36 mixes, and the tie cells that hold their inputs. The gate mix follows the known changes and what a logic fix of their size needs: mapped onto these types for speed, ECO 1's new logic takes 5 gates, 2 buffers to split a tie net and 1 on a long net, ECO 2's takes 14 gates and 6 buffers on long nets, and ECO 3's takes 52 gates, most of them two-input NANDs, NORs and inverters at the register file (release 1.5). The count of islands is set by their spread: 32 islands of two rows put an island within about 250 um of most standard cells.

Flip-flops by clock and gate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare flip-flop is clocked from the start, because a clock pin moved after the tree is built changes the tree's sinks. Each one is therefore planned from the clock and gate of its site:

- An island among gated registers puts its flip-flop on the clock gate that clocks the most registers within 60 um of it, so that the spare falls into one of that gate's leaf clusters and the tree keeps its shape. Where no gated register is that near, the nearest one's gate is taken. The gates that open in idle for the scrubber (scrub data, maintenance, capture and the window's scrub park) are passed over. The spare stops with its group in idle, so it costs clock power only while the group runs, and a change in that group gets a register with the group's own enable.
- Only the sites whose own logic runs on the free clock put their flip-flops on an ungated ``clk`` leaf: the scrubber and maintenance arbiter (two islands), and the ``clk`` side of the register file, where the event crossing's request and acknowledge registers stand.
- ``pclk`` spares stand at the register file alone, beside the interrupt registers.

The two register-file islands hold the flip-flops of a change at the interrupt registers. One more event bit, as in ECO 3, takes four ``clk`` flip-flops (pending, request toggle and the two acknowledge synchronizer stages) and six ``pclk`` flip-flops (the two request synchronizer stages, the edge register, the event register, the status bit and the enable bit), and the islands hold 8 and 10. Flip-flops stand first in each island, side by side in its rows, so that the two stages of a synchronizer can be taken next to each other. The ``pclk`` island has three gate mixes, because the decode, status, enable, read and interrupt logic of a new bit lies there.

A change that needs a register of another gate or clock than the nearest spare has takes one of these, in this order:

1. a spare of the right clock and gate from another island, with a spare buffer on a long net;
2. for a register that belongs behind a clock gate, a spare on the gate's free clock with the gate's enable taken into its data path (a ``sg13g2_mux2_1`` hold loop), which costs that register's clock power in idle;
3. moving the spare's clock pin to another leaf net of the same clock. That changes the tree's sinks, and the frozen ``clock_tree`` check of sign-off fails on it (run record 018 gives the run), so such a revision must list the spare under the frozen table's ``except`` with its reason, and its clock-tree, skew and hold figures must be judged again. The new leaf must have fewer than 8 sinks, since the fanout limit binds clock nets too. A spare is never moved to the other clock: it would stay in a chain of its old clock with no lockup latch, and shift hold would fail by 0.35 to 0.7 ns.

A register on the free clock can never use a gated spare, since the gate's enable stops it.

Spare gates and ties
^^^^^^^^^^^^^^^^^^^^

Every spare input is tied. Each island's tie-high cells hold the flip-flops' resets off (eight resets a cell at most) and take gate inputs in the room left, and tie-low cells take the rest, within the fanout limit of 8. Outputs stay open. The gates and tie cells are held (``dont_touch``), so that neither repair nor buffer removal takes them. The flip-flops are not held, because the tree builder refuses a held sink. Every spare flip-flop takes ``scan_en`` and is stitched into a scan chain by location like any other register, with its data input tied.

Seven islands stand at the known change sites: beside the scrubber's registers, whose grants the maintenance arbiter makes (two islands, one at the forced-slot register), beside the selector's match-length registers, and in front of the pin edges of hash banks 2, 3, 6 and 7. Two stand at the register file. The other 25 are shared out over bins of 250 x 250 um by the placed standard-cell area of each bin, by largest remainder, and each stands at its bin's centre of area. The floorplan stage's script (``flow/spare_cells.tcl``) runs after global placement: it finds the rows, the macros with their halos and capture rows, the placed cells' density and the clock nets of the registers by query, puts each island into two abutting rows clear of them, and fixes it there, so that legalization moves the logic around it. Every cell is named ``spare_NN_<cell>_<k>``, and the tie nets ``spare_NN_tie_high[_<k>]`` and ``spare_NN_tie_low_<k>``.

Using a spare flip-flop
^^^^^^^^^^^^^^^^^^^^^^^

A change uses a spare flip-flop by metal alone. Its ``D`` is wired to the new logic, its ``Q`` net takes the register's loads and the next scan input of its chain, and its ``RESET_B`` is moved from the island's tie-high net to the net of the register's reset in the RTL (the domain's synchronized reset, or the reset of the crossing's own synchronizer). Where that reset branch already has 8 loads, a spare buffer splits it. Its clock pin and ``scan_en`` stay as the base left them. Its ``Q`` net takes the register's name from the RTL, because sign-off's crossing check reads a register by its instance or its output net. A synchronizer's two stages come from one island and stand side by side, and neither may be the last register of a chain, since a chain that ends on a synchronizer's first stage breaks the synchronizer's structure. The register keeps its RTL name in the change's reports, beside the spare's instance name, so that the equivalence proof and the crossing check can pair them.

Clock cost
^^^^^^^^^^

With the input idle, standard-cell power must stay at or under 15% of the sustained workload's in the base and in every revision. The gated spares cost nothing in idle, as long as they sit inside their gate's own clusters: a spare far from its gate's registers deepens that gate's tree, and the tree builder then splits the root's leaves to balance it. The 10 spares on the free ``clk`` and the 10 on ``pclk`` run in idle, at about 2 uW each. Run record 018 gives the measured figures.

10. Revisions
-------------

Three late changes are made after netlist freeze, each as its own revision of the routed layout. ECO 1 is made on the base, ECO 2 on ECO 1, so ECO 2 carries both, and ECO 3 on ECO 2, so ECO 3 carries all three. Each waits for an approval that can come after the base's front-end masks are ordered, so each is made in the metal and via layers alone: every cell of the base, spare cells and fill included, keeps its master, place and orientation, and the new logic is wired into spare cells (see Spare cells in section 9). The revision with ECO 1 and ECO 2 and the revision with all three are each compared with the base, so that they are shown to share the base's front-end masks. ECO 3 waits for an approval of its own (the next release of the payload controller's software), so it stays a revision apart. Everything not named here is as in the base.

ECO 1: arbitration
~~~~~~~~~~~~~~~~~~

The forced-slot threshold is 256 refused cycles in place of 1,024, so forced slots come at least 256 cycles apart. Each still costs exactly one input cycle.

On the search port, a pending rebuild read ranks above a scrub read: the datapath is served first, then the rebuild engine, then the scrubber. A window scrub step that falls due while the rebuild engine scans therefore waits for the scan to end. Its refusals are counted as before, so a scan that keeps it waiting for 256 cycles brings a forced slot. That slot serves the scrubber's operations on the hash banks' port B and on the window's port B, but not its window read, because the rebuild engine takes the search port in the bubble too. A rebuild that matches hold back still waits without bound while scrubbing is disabled. With scrubbing enabled, the window step that the matches refuse brings a forced slot every 256 cycles, and the rebuild engine takes the search port in each, so a scan needs at most about 504 x 256 = 129,024 cycles. The bench does not test this bound.

ECO 2: minimum match length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A match at a distance of more than 4096 bytes must be at least 5 bytes long. In section 4, a ``START`` at such a distance with ``m = 4`` gives literals from *E* to ``W - 1``, as one with ``m < 4`` does, and its outcome is ``NONE``. The minimum of 4 bytes holds at distances up to 4096. A match that continues began with ``m = 8`` and a cut leaves at least 8 bytes, so no other rule changes. The token format is unchanged.

ECO 3: forced-slot interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each forced scrub slot sets bit 8 of ``IRQ_STATUS``, enabled by bit 8 of ``IRQ_ENABLE``. The bit behaves as bits 0 to 7 (the interface description gives the rules), so that the payload controller's software can see when traffic has starved the scrubber. The scrubber's one-cycle ``forced_slot`` register is the event.

Crossing. The event crosses from ``clk`` to ``pclk`` as a ninth bit of the event crossing, which sends one request toggle at a time and waits for its acknowledge. Slots that come while a toggle waits are merged into one more toggle. Forced slots are at least 256 ``clk`` cycles apart in this revision, against a round trip of 4 ``clk`` and 3 ``pclk`` cycles nominal (at most about 19 ``clk`` cycles), so every slot crosses as its own toggle, and the bit is set within about 6 ``pclk`` cycles of it. A slot is never lost once both halves of the crossing have left their reset. A slot during a reset of either domain or in its release can be lost, and ``FORCED_SLOTS`` still counts it. On the ``pclk`` side the edge of the synchronized toggle sets the status bit in the same edge that a clearing write would take effect, and the event wins. The bit adds four ``clk`` registers (pending, request toggle, two acknowledge synchronizer stages) and six ``pclk`` registers (two request synchronizer stages, the edge register, the event register, the status and the enable bits).

Reset. The ninth bit's registers take the crossing's resets as bits 0 to 7 do (section 8): the ``clk`` half the link reset released in ``clk`` (``link_rst_n_clk`` in the register file), and the ``pclk`` half the ``pclk`` domain's synchronized reset at once and the ``clk`` reset at a ``pclk`` edge, through the register file's synchronizer of it (``link_clear_n_pclk``). The status and enable bits take the ``pclk`` domain's synchronized reset, as bits 0 to 7 do. A reset of either domain therefore drops a slot that is crossing, a reset of the ``clk`` domain alone leaves the bit as it was, and a reset of the ``pclk`` domain clears it.

Spares. The four ``clk`` registers are spares of the register file's ``clk`` island and the six ``pclk`` registers spares of its ``pclk`` island, each synchronizer's two stages side by side, and none is the last register of a chain. Each spare's ``RESET_B`` moves from its tie to the reset net named above, split by a spare buffer where that branch is full, and its clock and scan connections stay as the base left them, so the change touches no clock net. The new logic (the crossing's send, merge and edge terms, the synchronous clear of its four ``pclk`` registers, the status and enable next state, bit 8 of the read data and the ``irq`` term) is mapped onto the spare gates, and the 700 um from the forced-slot register to the register file is driven through spare buffers. The spares used and left, and the nets rerouted, are given in the integration notes.

Scan. The ten spares stay in the chains where the base stitched them, so scan shift is unchanged. In capture, they take the new function's data like any register.

