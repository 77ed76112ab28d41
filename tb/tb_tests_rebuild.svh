// Rebuild engine cases

  // The datapath ranks first on the search port, then the scrubber, then the rebuild engine
  localparam bit REBUILD_ABOVE_SCRUB = 0;

  // Whether any string that starts from first to before last hashes to a bank
  function automatic bit hits_bank(const ref bit [7:0] bytes [$], input int bank, input int first, input int last);
    for (int k = (first < 0 ? 0 : first); k < last && k + 3 < bytes.size(); k++)
      if (bank_of(xorshift({bytes[k+3], bytes[k+2], bytes[k+1], bytes[k]})) == bank) return 1;
    return 0;
  endfunction

  // Append random words none of whose strings hash to a bank, the strings
  // that reach back into the words before included. The bank depends on
  // bytes 0 and 2 of a string alone, so a string that starts in byte 5 of
  // a word has its bank fixed by that word, which must then be drawn again.
  function automatic void words_off_bank(ref bit [7:0] bytes [$], input int words, input int bank);
    for (int word = 0; word < words; word++) begin
      int tries = 0;
      forever begin
        random_bytes(bytes, 8);
        if (!hits_bank(bytes, bank, bytes.size() - 11, bytes.size())) break;
        repeat (8) void'(bytes.pop_back());
        tries++;
        if (tries == 64 && word > 0) begin
          repeat (8) void'(bytes.pop_back());
          word--;
          tries = 0;
        end
      end
    end
  endfunction

  // A word whose lane 4 holds the all-zero string of bank 0 bucket 0, while
  // lane 0 wins bank 0 for another bucket, so the word inserts nothing into
  // bucket 0. With a fill byte given, the fill words around it must not put a
  // winning string on bank 0 either.
  function automatic bit [63:0] losing_zero_word(int fill = -1);
    bit [7:0] bytes [$];
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      bit [31:0] lead = draw();
      bit [31:0] hashed = xorshift(lead);
      if (bank_of(hashed) != 0 || index_of(hashed) == 0) continue;
      if (fill < 0) return {32'd0, lead};
      bytes.delete();
      repeat (8) bytes.push_back(8'(fill));
      for (int k = 0; k < 4; k++) bytes.push_back(lead[8*k +: 8]);
      repeat (4) bytes.push_back(8'h00);
      repeat (8) bytes.push_back(8'(fill));
      if (!hits_bank(bytes, 0, 5, 8) && !hits_bank(bytes, 0, 16, 24)) return {32'd0, lead};
    end
    fail("no word found that loses bucket 0 to its own lane 0");
    return 0;
  endfunction

  function automatic int collisions(int kind);
    case (kind)
      0: return tb_sram_pkg::collisions_hash;
      1: return tb_sram_pkg::collisions_data;
      default: return tb_sram_pkg::collisions_check;
    endcase
  endfunction

  // A rebuild scan held back by matches while the input overwrites the first
  // rows of its range. Two alternating words hold the search port, and each
  // word's lookups meet the inserts of the same word two cycles before on the
  // hash macros. The first word's lane 4 carries the string of the
  // queued bucket but loses the bank, so only the scan finds it. Random words
  // off bank 0 then free the port: the scan catches up with the input at two
  // rows a read, which puts its read on the row that the input writes, and
  // its write takes an armed injection. A probe of the bucket finds the
  // rebuilt entry, whose position lies 1,024 words too far back.
  task automatic rebuild_scan_overtaken();
    localparam int FILLER = 1016;
    localparam int LEAD = 40;
    localparam int STARVE = 200;
    localparam int TAIL = 400;
    bit [7:0] bytes [$];
    bit [7:0] pair [$];
    bit [63:0] first_word;
    bit [63:0] second_word;
    bit [63:0] lead_word;
    int counted [3];
    int run_first;
    longint starve_until = -1;
    longint started;
    bit [31:0] value;

    note("rebuild_scan_overtaken: the scrubber waits at bank 0 bucket 0");
    hold_scrubber_at_start();

    // double error in bucket 0, then filler that takes its string out of the scan range
    arm(0, 32'h0000_0003);
    send_word(64'd0, 8'hff, 1);
    wait_injected();
    do begin
      bytes.delete();
      random_bytes(bytes, 8);
    end while (hits_bucket(bytes, 0, 0, 0, 8));
    clean_words(bytes, FILLER - 1, 0, 0);
    send_words(bytes, 0, FILLER, 1);

    // the pair: lane 0 of the first word wins bank 0, the second word stays off it
    first_word = losing_zero_word();
    do begin
      pair.delete();
      for (int lane = 0; lane < 8; lane++) pair.push_back(first_word[8*lane +: 8]);
      random_bytes(pair, 8);
      for (int lane = 0; lane < 8; lane++) pair.push_back(first_word[8*lane +: 8]);
    end while (hits_bank(pair, 0, 8, 16));
    second_word = word_of(pair, 1);

    // Until the rebuild starts, the first word carries random bytes in place of
    // the zeros, so no row ahead of the scan's start holds the bucket's string.
    do begin
      for (int k = 4; k < 8; k++) pair[k] = 8'(draw());
    end while (hits_bucket(pair, 0, 0, 0, 8) || hits_bank(pair, 0, 8, 16));
    lead_word = word_of(pair, 0);

    bytes.delete();
    words_off_bank(bytes, TAIL, 0);
    foreach (counted[kind]) counted[kind] = collisions(kind);
    run_first = words_since_reset;

    fork
      begin
        for (int word = 0; starve_until < 0 || words_since_reset < starve_until; word++) begin
          send_word(word % 2 ? second_word : starve_until < 0 ? lead_word : first_word, 8'hff, 0);
          if (word > 5000) fail("the scrubber did not queue the bucket within 5,000 words");
        end
        send_words(bytes, 0, TAIL);
      end
      begin
        while (words_since_reset < run_first + LEAD) @(posedge clk);
        reg_write(CTRL, 1);
        wait_rebuild_start();
        started = words_since_reset;
        starve_until = started + STARVE;
        reg_write(CTRL, 0);

        // arm once the last pair word has inserted
        while (words_since_reset < starve_until + 10) @(posedge clk);
        arm(0, 32'h0000_0001);
      end
    join
    note($sformatf("rebuild queued at word %0d of the pairs, %0d words of pairs after it",
                   started - run_first, starve_until - started));

    // the rebuild write is the only write to bank 0 from the arm on
    wait_injected();
    wait_rebuild_idle(1);
    note($sformatf("collisions in the phase: %0d on hash banks, %0d on window data, %0d on window check macros",
                   collisions(0) - counted[0], collisions(1) - counted[1], collisions(2) - counted[2]));
    if (collisions(0) == counted[0]) fail("no lookup met an insert on a hash macro");
    if (collisions(1) == counted[1]) fail("no scan read met an input write on a window data macro");
    if (collisions(2) == counted[2]) fail("no scan read met an input write on a window check macro");

    // the probe's lane 0 looks up bucket 0 and finds the rebuilt entry, out of reach
    send_word({second_word[31:0], 32'd0}, 8'hff, 1);
    drain();
    reg_expect(HASH_CORRECTED, 1, " (HASH_CORRECTED: the probe must read the rebuilt entry)");
    reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE)");
    reg_expect(REBUILDS_DONE, 1, " (REBUILDS_DONE after a rebuild that wrote its bucket)");
    reg_read(STATUS, value);
    note($sformatf("REBUILDS_DONE 1, STATUS %08h, tokens exact through the probe", value));
    report_progress("rebuild_scan_overtaken");
  endtask

  // A write-back by the scrubber to a queued bucket while its scan waits.
  // The case starts as collision_scrub_writeback_rebuild does, with a single
  // error in the invalid entry. Once the scrubber has read the bucket again
  // and written it back, words whose lane 4 carries the bucket's string and
  // loses the bank give the scan a string to write, and an injection is
  // armed on bank 0, where nothing else writes. The rebuild then finishes
  // with the injection still armed, so it skipped the bucket.
  task automatic rebuild_skips_written_bucket();
    localparam int FRAME_WORDS = 6000;
    localparam int RUN = 9;
    localparam int COPIES = 8;
    localparam int SPACING = 21;
    bit [7:0] fill = run_byte(7, -1);
    bit [63:0] fill_word = {8{fill}};
    bit [63:0] losing_word = losing_zero_word(fill);
    bit reread = 0;
    bit copies_sent = 0;
    bit [31:0] value;
    bit [31:0] status;
    longint from;

    note("rebuild_skips_written_bucket: the scrubber waits at bank 0 bucket 0");
    hold_scrubber_at_start();
    arm(0, 32'h0000_0003);
    send_word(64'd0, 8'hff, 1);
    wait_injected();
    arm(0, 32'h0000_0100);

    fork
      begin
        while (!reread) begin
          for (int word = 0; word < FRAME_WORDS && !reread; word++)
            send_word(fill_word, 8'hff, 0, word % RUN == RUN - 1);
          if (!reread) send_word(fill_word, 8'hff, 1);
        end
        if (!REBUILD_ABOVE_SCRUB) begin
          for (int copy = 0; copy < COPIES; copy++) begin
            send_word(losing_word, 8'hff, 0);
            for (int word = 0; word < SPACING; word++) send_word(fill_word, 8'hff, 0, word % RUN == RUN - 1);
          end
          copies_sent = 1;
          for (int word = 0; word < 100; word++) send_word(fill_word, 8'hff, 0, word % RUN == RUN - 1);
        end
        send_word(fill_word, 8'hff, 1);
      end
      begin
        while (words_since_reset < 40) @(posedge clk);
        reg_write(CTRL, 1);
        wait_injected();
        wait_rebuild_start();
        from = cycle;
        if (REBUILD_ABOVE_SCRUB) begin
          // the scan takes the idle cycles first and ends before the scrubber is back
          do begin
            repeat (200) @(posedge clk);
            reg_read(HASH_CORRECTED, value);
            if (value != 0) fail("the scrubber read the bucket again before the rebuild finished");
            reg_read(REBUILDS_DONE, value);
            if (cycle - from > 2 * PASS_WAIT) fail("the rebuild did not finish within two scrub passes");
          end while (value == 0);
          note($sformatf("rebuild done %0d cycles after the invalidation, before any write-back", cycle - from));
          reread = 1;
        end else begin
          do begin
            repeat (200) @(posedge clk);
            reg_read(REBUILDS_DONE, value);
            if (value != 0) fail("the rebuild finished before the scrubber read its bucket again");
            reg_read(HASH_CORRECTED, value);
            if (cycle - from > 2 * PASS_WAIT) fail("the scrubber did not read the invalidated bucket again");
          end while (value == 0);
          reg_read(STATUS, status);
          note($sformatf("bucket read again and written back %0d cycles after the invalidation, STATUS %08h",
                         cycle - from, status));
          if (status[2:1] == 0) fail("the rebuild engine was idle when the scrubber read its bucket again");
          reread = 1;
          while (!copies_sent) @(posedge clk);
          repeat (10) @(posedge clk);
          arm(0, 32'h0000_0001);
        end
      end
    join
    drain();

    wait_rebuild_idle(1);
    reg_read(INJECT_CTRL, value);
    if (REBUILD_ABOVE_SCRUB) begin
      reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED: no write-back before the rebuild ended)");
      note("REBUILDS_DONE 1 before the scrubber came back, so no write-back met the scan");
    end else begin
      note($sformatf("REBUILDS_DONE 1, INJECT_CTRL %08h after the rebuild", value));
      if (!value[31]) fail("the rebuild wrote the bucket after the scrubber's write-back");
      reg_expect(HASH_CORRECTED, 1, " (HASH_CORRECTED)");

      // spend the armed injection with an empty mask
      reg_write(INJECT_MASK, 0);
      send_word(64'd0, 8'hff, 1);
      drain();
      wait_injected();
    end
    reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE)");
    reg_expect(REBUILDS_DONE, 1, " (REBUILDS_DONE after a rebuild that skipped its bucket)");
    report_progress("rebuild_skips_written_bucket");
  endtask
