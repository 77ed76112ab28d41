Design review
=============

The plan of the match finder was reviewed against its requirements by reading only, in two rounds, for three kinds of failure: ordinary operation; limits, errors and mode changes; and the budgets. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none), and the test or run that covers it. Bench runs are named by their ``+test=`` plusarg in the testbench (``tb/tb_match_finder.sv``). Where a row names a run that is not yet passing, the README lists it as open.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hold or forced slot while a search read is in flight: the window output changes before the capture register takes it, so the next compare uses the wrong row, and a distance-8 run of zeros followed by another word is extended over bytes never compared.
     - serious
     - A read in flight at a hold is parked in its capture register; scrub reads have capture registers of their own; a forced slot is a bubble made at the input stage and never holds the search loop.
     - ``stalls`` (random ``m_tready`` and ``s_tvalid`` gaps, a one-cycle gap swept over every word of a match) and ``forced`` (forced slots during matches with a full input buffer); the token stream must equal the model's.
   * - R2
     - A lockstep pipeline cannot drain frame A while frame B's first word waits for its second: either B's high lanes hash absent bytes, or A's last tokens wait for B without bound.
     - serious
     - Per-stage valid bits; a word leaves the input stage only with the next word of its frame or as the frame's last word, carrying its lookahead; bytes of another frame count as absent.
     - ``frames``: back-to-back frames with a gap after B's first word; A's ``m_tlast`` leaves within a fixed number of cycles and B's tokens equal the model's.
   * - R3
     - Port A (scrub or rebuild read) and port B (input write) of the window address one row in one cycle about once per scrub pass; the read data is undefined, so a false double error truncates the dictionary or a false single error writes mis-corrected data back. The same race exists on the hash banks.
     - serious
     - Changed in the second round (S2): a port-A read of the row that port B writes in the same cycle takes the data being written, with no error; write-backs are cancelled when the row was written in or after the scrub read's cycle; every write to a hash bank is forwarded to lookups by snooping.
     - Memory protocol models (pipeline model); ``collision`` with a bench SRAM model that corrupts a colliding read, at ``SCRUB_INTERVAL`` 1, with clean counters.
   * - R4
     - An uncorrectable window row is never rewritten, so the scrubber finds it every pass, and a later finding in a row older than the frame start moves the dictionary start backwards.
     - serious
     - The row is written back with a valid code; the dictionary start only moves forward; a row behind it moves nothing.
     - ``window_errors``: a window double error, then two idle scrub passes; the count rises once. ``frames`` checks that later frames never refer before their start.
   * - R5
     - A dictionary check on 16-bit positions accepts an entry from the previous frame when a frame starts within 8 KB after a position wrap.
     - serious
     - Eligibility is ``1 <= d <= min(D_max, age)``, with age counted from the dictionary start and saturating; absolute positions are never compared.
     - ``frames``: frames across the 64 KB wrap with repeated content between them; every distance lies within its own frame.
   * - R6
     - The search-loop budget took the best rising address setup at small slews and 0.9 mm of wire where the row gather and the address return take about 1.9 mm; built to 8.49 ns, the loop misses by about 1 ns.
     - serious
     - Budget restated at 7.96 ns for about 6.3 ns of logic and 1.9 mm of wire; macro clocks balanced with their capture flip-flops; decoders at the middle of the rows; ``MEN`` and ``REN`` from registered state.
     - Placed timing at the slow corner of the loop from the window capture registers through COMPARE to the window address pins, recorded in runs/.
   * - R7
     - Cutting a long match at the field maximum leaves a remainder below the minimum length, whose length field wraps.
     - serious
     - A match that outgrows the field (1,027 bytes) is cut at 1,020 bytes, leaving at least 8.
     - ``long_matches``: lengths 1,027 to 1,036 and 2,047 to 2,060 at distances below and above 4,096.
   * - R8
     - The plan gave this block the whole 3% of IR drop, but the chip grid's drop adds at the cells.
     - serious
     - This block takes 2% from its TopMetal1 pins fed at the chip grid's crossings, and the chip grid keeps 1%; the locked limit is 2%.
     - The sign-off IR check with sources at the assumed crossings (after routing).
   * - R9
     - CHECK held decode, forwarding, distance checks, 2.8 mm of return wire and the lane-side mux in one cycle: about 7.74 ns against 7.51 ns.
     - serious
     - A RETURN stage of its own carries the return crossbar and the eligibility check.
     - Placed timing at the slow corner of the lane-to-bank and bank-to-lane paths, recorded in runs/.
   * - R10
     - Fixed channel heights do not fit the die that 55% utilization gives below about 1.6 mm2 of cells.
     - minor
     - Channels share the height left by the macro rows in the ratio 37:40:37; the floorplan is redrawn below 250 um of channel or 150 um of west strip.
     - The floorplan check in CI.
   * - R11
     - A hold of PACK with ``m_tvalid`` and ``m_tready`` both high would offer a beat twice or drop ``m_tvalid``.
     - minor
     - The output register and skid buffer lie outside the hold.
     - AXI stability checks in every run; ``stalls``.
   * - R12
     - The SRAM capture margin was taken from the lightest table entry; at real slews and scan setup it is about 0.45 ns, and data pins need 1.03 ns of hold at the slow corner.
     - minor
     - Budgets restated.
     - Placed and routed timing of the macro output paths and hold at macro inputs at both corners.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the output stalled, a double error in a row written ahead of the compare is found by the scrubber; the row lies ahead of the dictionary, so nothing moves and it is rewritten with a valid code. A later word whose hash finds that row then matches the corrupted bytes and the decoder copies the original ones. A candidate that passed RETURN before the finding has the same fault.
     - serious
     - The dictionary start moves past any bad row, rows written ahead included (age is zero until words pass it), and the compare counts no source byte before the dictionary start, so candidates past RETURN are checked again.
     - ``window_errors``: a double error injected into a row written ahead of the compare; the output stays lossless.
   * - S2
     - Port A can read a row in the same cycle that port B writes it: a search read against a scrub write-back, or a hash lookup against the insert of the word two ahead (every word with an all-zero payload). The address is settled too late to make either access wait, and an SRAM model that returns old data hides the fault.
     - serious
     - A colliding port-A read takes the data being written and no error flags: forwarded in a hash bank, loaded into the capture register in the window. No read waits for the row rule.
     - ``collision`` with the bench's corrupting SRAM model; memory protocol models.
   * - S3
     - A frame's last word can have no token when the previous word's compare ends a match at the frame end; the beat before may have left without ``m_tlast``.
     - serious
     - The token that covers the frame's last byte carries the frame end, so its beat carries ``m_tlast``.
     - ``frames``: a frame whose last word is covered by the previous word's match.
   * - S4
     - A reset of one clock domain alone leaves the other domain's copy of the controls and half of a handshake inconsistent, and the plan gave no minimum reset length.
     - serious
     - Either reset, synchronized into the other domain, clears both halves of every handshake; the ``pclk`` side then sends every control to ``clk`` again while APB accesses wait. Each reset is held for at least 4 ``pclk`` periods.
     - ``resets`` (each reset alone mid-traffic and mid-access, at minimum length, together) and ``reset_sweep`` (a reset in each cycle of a control transfer).
   * - S5
     - A forced slot makes no bubble when the input buffer holds words: the input stage passes a buffered word in the slot, so the scrubber either collides with the datapath or waits another 1,024 cycles.
     - serious
     - In a forced slot the input stage neither accepts nor passes a word, whatever its buffer holds.
     - ``forced``: forced slots with a non-empty input buffer after an output stall; stall cycles equal forced slots.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At the trial area (0.91 mm2 of cells with scan) a 1.6:1 die at 55% is about 2,900 um wide, which leaves about 100 um west of the 2,802 um hash rows, under the plan's 150 um.
     - minor
     - None to the outline, which the requirements fix at 1.6:1. The channels meet west of the window rows, where more than 1,000 um is free, and the strip beside the hash rows carries no unit of its own. The strip is reported by the floorplan script and judged by routing.
     - Floorplan script output and the routed runs in runs/.
   * - L2
     - The age was defined as a signed 16-bit difference of positions, which turns negative 32 KB into a frame, so every candidate would be dropped.
     - serious
     - The age is a saturating count, and the selector keeps its dictionary start within 8 KB behind the words.
     - ``long_matches``: a 40 KB frame with exact tokens.
   * - L3
     - An insert lands between a hash scrub read and its invalidating write; the rebuild then skips the bucket and the newest entry is lost (memory protocol pipeline model).
     - serious
     - The bucket is queued for rebuild when its invalidating write is made, and the invalidation is cancelled by any write since the scrub read.
     - Pipeline model; phase ``collision_scrub_invalidate_insert`` of ``collision``: a scrub read and a lookup meet on a bucket with a double error, both count it, no rebuild is queued, and the bucket keeps the lookup's insert.
   * - L4
     - A scrub write-back overwrites a rebuild write, or an insert lands after the rebuild engine checks a bucket but before its write is granted (memory protocol messages model).
     - serious
     - Every writer counts for the cancel rules, and the datapath check for an insert is made when the rebuild write is granted.
     - Messages model; phase ``collision_rebuild_write_insert`` of ``hash_errors``: an insert drops a rebuild write that waits for a busy bank, with exact tokens after. Phase ``collision_scrub_writeback_rebuild`` of ``collision`` reaches only the start of the other case, a queued bucket read again by the scrubber a pass later. The ports cannot place the rebuild write between that read and its write-back, so that order is covered by the model alone (open).
   * - L5
     - The selector never yields the search port, and nothing forces a slot for the rebuild engine, so a queued rebuild can wait without bound (memory protocol messages model).
     - minor
     - None in this revision: a rebuild only waits for idle search-port cycles, which every frame end and every word without a candidate give. The late change that ranks rebuild above scrub does not bound it either.
     - Phase ``rebuild_starved_by_search`` of ``hash_errors``: a rebuild gets no read under 750 words of matches and needs at least its 504 scan reads once the search port is free, with exact tokens. The wait has no bound, and the specification gives what ends it (open).
   * - L6
     - The recode of a bad window row is written before the dictionary start moves, so a compare can read the recoded row (memory protocol messages model).
     - serious
     - The dictionary start moves before the recode is written.
     - Messages model; ``window_errors``.

Clock-gating review
-------------------

Five gates were added to bring the idle power under its limit (Clocks, resets and test in the specification). The change was reviewed against the requirements and the specification alone, by working each gate's enable against every load of the registers behind it, a lockstep simulation of the gated window against the ungated one (four seeds of 200,000 cycles, collision-heavy addresses, 0 mismatches, and a broken park flag caught at cycle 641), the routed timing of the gate enables, and the scan controls.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The window's capture gate drives 952 flip-flops from one point near the root. On the layout of the change alone its subtree made the ``clk`` tree 2.690 ns deep with 0.723 ns of skew, over the limits of 2.5 and 0.35 ns.
     - serious
     - The tree is fed into each channel through a buffer at the channel's mouth for every clock net, gated ones included, so no tree net crosses a macro row (run record 007). The layout with both measures 2.123 ns and 0.160 ns.
     - ``make check-clock-tree`` in ``make signoff``; run record 008.
   * - G2
     - The input buffer's gate opens whenever ``s_tvalid`` is high, also while the buffer is full or a forced slot refuses the word, so it clocks 280 flip-flops that cannot load.
     - minor
     - None. The gate saves its power where it matters, with the input idle. An enable of ``s_tvalid && s_tready`` would take the ready logic onto the gate's enable path for no gain in the idle figure.
     - ``make check-power`` (idle ratio).
   * - G3
     - The banks' port B captures share one gate, so a capture of bank X reloads after a read of bank X+1. If an insert wrote bank X in between and the real macro did not hold its output through a write with REN low, a waiting scrub step of bank X would see the write's data. The kit's model holds the output, and its datasheet shows a hold through idle cycles but no diagram of a read after a plain write.
     - minor
     - None. The waiting step has its conflict flag set by the insert, so its data is never written back, and only the scrub error counters could count a false error. The ungated design relied on the same hold in every cycle.
     - Kit model; no bench case can reach a real macro's behaviour.
   * - G4
     - Neither mode times ``scan_en`` to the gates' test pins, because function mode holds it at 0 and shift mode at 1; the change into and out of shift is not timed.
     - minor
     - Shift mode leaves ``scan_en`` free with the shift port budget against each clock, keeping ``test_mode`` high and both resets inactive, so setup and hold at 40 ns cover the scan-enable tree, the shift paths and the capture paths together.
     - Sign-off's timing group in shift mode: 7,431 scan-enable pins timed, worst setup +25.47 ns at the slow corner and hold +0.28 ns at the fast corner (run record on scan-enable timing).

Spare flip-flop and ECO 3 review
--------------------------------

The plan of release 1.3 places each spare flip-flop by the clock and gate of its site, adds two register-file islands, and builds ECO 3 (bit 8 of ``IRQ_STATUS`` and ``IRQ_ENABLE``) on spares of those islands. It was reviewed against the requirements, the specification (section 8, Spare cells in section 9, ECO 3 in section 10), the interface description and the ECO 3 RTL, by working cases through by hand, through the first base built from the plan (run A of run record 018), and through a short simulation of the ECO 3 register file. The fixes are in the specification and the flow, and the last column gives the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first base read 14.3% of the workload in idle, over the 14.0% of this release. Its root ``clk`` tree had 247 cells against 216 in release 1.1, and three gated spares sat on gates that open in idle for the scrubber.
     - serious
     - A gated spare takes the gate of the registers within 60 um of its island, so that it falls into one of that gate's clusters, and gates that open in idle are passed over. A closed spare clock gate ahead of the free-running spares, which the review also proposed, was not needed and not tried.
     - ``make check-power``: 13.9% in the base (5.529 of 39.653 mW) and 13.9% with all three ECOs (run record 018); root tree 238 cells.
   * - S2
     - The own idle check still took 15%, so a base at 14.3% printed PASS.
     - minor
     - The check's limit was 14.0% (``POWER_MAX_RATIO``) in release 1.3. It is the specification's 15% since the repaired base of release 1.4, whose trees hold about 180 more buffers.
     - ``make check-power`` and ``check-power-case`` in ``make signoff``.
   * - S3
     - Moving a spare's clock pin to the other clock leaves it in a chain of its old clock without a lockup latch (shift hold fails by 0.35 to 0.7 ns), and a leaf with 8 sinks breaks the fanout limit.
     - serious
     - The specification allows a move only to a leaf of the same clock with fewer than 8 sinks, and says that the frozen ``clock_tree`` check refuses it, so the spare must be listed under ``except``. No change in this release moves a clock pin.
     - ``make spare-clock-move``: sign-off's frozen check fails on ``clock_tree`` alone (run record 018). The shift-hold and fanout cases were worked by hand, not run.
   * - S4
     - Moving a used spare's reset pin onto its bit-0 twin's reset branch takes that branch to 11 or 12 loads, over the fanout limit of 8.
     - minor
     - The ECO stage splits every changed net over 8 loads with spare buffers. In ECO 3 four spare buffers split the two reset branches.
     - Sign-off's electrical and slack checks (recovery and removal included) on the ECO 3 revision.
   * - S5
     - The text left open which reset the crossing's registers take. Wired to the ``clk`` domain's own reset, a ``preset_n`` pulse after an odd number of slots sets bit 8 with no slot.
     - minor
     - The specification names the crossing's own resets, released in each domain from both resets together, and ECO 3 takes each register's reset net from its bit-0 twin.
     - ``make equivalence-eco3`` (every register's reset compared with the RTL); ECO 3's ``irq_resets_in_crossing`` phase in ``resets``, which fails a break that lets the crossing's ``clk`` half ignore ``preset_n`` (a bit set with no slot).
   * - S6
     - A slot in the release window of a reset is lost while ``FORCED_SLOTS`` counts it, against "never lost while both domains are out of reset".
     - minor
     - The specification and the interface say that a slot during a reset or its release can be lost.
     - Text only.
   * - S7
     - "Slots closer together than the round trip set the bit once" is wrong: two slots give two events.
     - minor
     - The text gives the real rule: forced slots are at least 256 ``clk`` cycles apart, far more than the round trip, so each crosses as its own toggle.
     - Text only.
   * - S8
     - The interface said that every APB access waits after a ``clk`` reset; the interrupt registers answer at once.
     - minor
     - The interface says so for every revision.
     - ECO 3's ``resets`` run reads ``IRQ_STATUS`` or ``IRQ_ENABLE`` in the first ``pclk`` cycle after each reset. A read during ``rst_n`` itself is not tested.
   * - S9
     - A ``clk`` reset whose clear reaches the crossing's event register in the ``pclk`` edge that takes a slot can leave ``irq`` high for one cycle with no bit set, as for bits 0 to 7.
     - minor
     - The crossing's ``pclk`` half takes the ``clk`` reset at a ``pclk`` edge, as bits 0 to 7 do, so the status bit and ``irq`` take the same event (R4).
     - As for R4.
   * - S10
     - Sign-off's crossing check reads names from the netlist alone, so a spare that kept its chain net's name would match no crossing entry.
     - minor
     - A used spare's output net takes its register's name.
     - Sign-off's crossings check on the ECO 3 revision, which lists the new synchronizers under the existing entries.
   * - S11
     - The gate mix's reasons quoted ECO 2's first mapping (11 gates, four 4-input NORs) in place of the released one.
     - minor
     - The specification quotes the released mappings of ECO 1 to ECO 3.
     - Text only.
   * - S12
     - The text cited a run record and integration notes for ECO 3 that did not exist yet.
     - minor
     - Run record 018 and the Revisions section of the integration notes.
     - Text only.

The review found these points sound: the counts of spares per clock and island, and that the register-file islands hold ECO 3's flip-flops; every ECO 3 register has a spare of its own clock, so no clock pin moves; a clearing write and an event in the same ``pclk`` edge leave bit 8 set; either reset alone drops a crossing slot, ``rst_n`` keeps the bit and ``preset_n`` clears it; the first read after each reset; the round trip of about 4 ``clk`` and 3 ``pclk`` cycles; the synchronizer and chain-end rules against sign-off's synchronizer scheme; and the margins of the 700 um path from the forced-slot register. Whether ECO 3's logic fits the ``pclk`` island's gates was left to the ECO run, which took 46 gates from islands 07, 08, 09 and 12.

Faults found after release 1.3
------------------------------

Three faults were found in release 1.3 by working cases against the specification and the interface description. Each is repaired in every revision, and the last column gives the test that fails on release 1.3 and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The selector formed each compare's dictionary limit in SEARCH from the start of that cycle, and the start takes a truncation one edge after it is registered, so the words then in SEARCH and in COMPARE counted bytes before the new start. A search read that finds a window double error in row 8 let word 14 start a match of 5 bytes at distance 96, from before the bad row.
     - serious
     - A truncation registered in a cycle cuts the compares of the words in SEARCH and in COMPARE in that cycle too, and a word held in COMPARE by a stall keeps the cut. The read that finds the error keeps its verified bytes (specification, section 6).
     - Phases ``truncation_at_search`` and ``truncation_at_compare`` of ``window_errors``: exact tokens, eight literals for word 14. A cut kept through an output stall is not exercised.
   * - R2
     - A reset of ``clk`` alone clears the ``pclk`` half of each crossing at once, and its registers clear a little apart. ``IRQ_STATUS`` and ``irq`` took the difference of two of them, so an odd number of events of one kind left a status bit set with no event. ``pready``, the read data and the pending access took the AND of two, so a reset in the cycle of a completion could end a transfer that was then sent again from whatever the bus held.
     - serious
     - The event crossing ends in a register of its own and the completion of a ``clk``-domain access is taken into one, and the APB copies of the controls take a write when it is accepted. Events and ``clk``-domain answers take one ``pclk`` cycle more. ECO 3's bit 8 goes through the same register. The ``clk`` reset still cleared both registers at once, which R4 repairs.
     - ``make check-reset-crossing``: the routed netlist with its delays, ``rst_n`` alone swept across a ``pclk`` edge after events and across the completion of an access.
   * - R3
     - The own clock-tree check judged the slow corner on nominal wires, while the flow, the views and sign-off scale wire capacitance by 1.12 there. Release 1.3 read 0.337 ns of ``clk`` skew, and 0.354 ns with the scale, over the 0.35 ns target.
     - minor
     - The check scales the extracted wires by each corner's capacitance scale. The routed tree repair aims at the slow corner's skew, and a weak tree buffer on a long trunk takes the next size.
     - ``make check-clock-tree``, which fails on the release 1.3 layout (0.354 ns).


Faults found after release 1.4
------------------------------

One fault was found in release 1.4 by working a reset of ``clk`` alone against the interface description's rule that either reset, synchronized into the other domain, clears both halves of every handshake and that no transfer completes in half. It is repaired in every revision, and the last column gives the tests that fail on release 1.4 and pass now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R4
     - The link reset that cleared the crossings' ``pclk`` halves was asserted at once by ``rst_n``, so a reset of ``clk`` alone cleared ``access_done`` and ``destination_event`` at any point of a ``pclk`` cycle, while ``access_pending``, ``pready_q``, ``prdata_q``, ``irq_status`` and ``irq_q``, which only ``preset_n`` resets, took them along paths of their own. A clear that reached them at a ``pclk`` edge could end a read with wrong data, raise ``pready`` and keep the access pending, drop the access with ``pready`` low, or leave ``irq`` high for a cycle with no bit set. The specification listed this as the one case left.
     - serious
     - The ``clk`` reset reaches ``pclk`` only as data. A synchronizer of ``pclk`` (``u_link_clear_pclk``) takes it and clears the ``pclk`` halves at a ``pclk`` edge, and its output asserts the link reset of the ``clk`` halves one ``pclk`` cycle before that edge, whose clear wins over their changes. A reply that the ``clk`` side gives while ``rst_n`` is low is marked, and the access is issued again after the resend. ECO 3's bit 8 takes the same clear (specification, section 8).
     - ``make check-reset-domains`` (135 findings on release 1.4, 136 on its ECO 3, none now); ``make check-reset-crossing`` with an arrival point of an event and the split of a completion as a fault (307 of 1,511 points fail on release 1.4, none now); sign-off's crossings check, whose link entry now names only the ``clk`` halves' reset synchronizer (on release 1.4 it lists the synchronized ``clk`` reset reaching ``u_link_reset_pclk`` instead of the five registers, because it does not judge reset-domain crossings). The bench phases ``clk_reset_in_read`` and ``clk_reset_in_write`` pass on both RTLs, because without delays the clear always comes in time.
