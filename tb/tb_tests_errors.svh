// Error injection tests

  localparam int PASS_WAIT = 14000;

  // Find four bytes that hash to a bank and bucket
  function automatic bit [31:0] string_for(int bank, int index);
    for (int attempt = 0; attempt < 1_000_000; attempt++) begin
      bit [31:0] value = draw();
      bit [31:0] hashed = xorshift(value);
      if (bank_of(hashed) == bank && index_of(hashed) == index) return value;
    end
    fail($sformatf("no string found for bank %0d bucket %0d", bank, index));
    return 0;
  endfunction

  // Arm an injection and wait until the APB write is done
  task automatic arm(int target, bit [31:0] mask);
    reg_write(INJECT_MASK, mask);
    reg_write(INJECT_CTRL, 32'h8000_0000 | target);
  endtask

  task automatic wait_injected();
    bit [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(INJECT_CTRL, value);
      if (!value[31]) return;
      repeat (20) @(posedge clk);
    end
    fail("the armed injection never happened");
  endtask

  // Poll a counter until it reaches a value
  task automatic wait_count(bit [11:0] address, int expected, string name, int limit = PASS_WAIT);
    bit [31:0] value;
    longint from = cycle;
    while (1) begin
      reg_read(address, value);
      if (value == expected) begin
        note($sformatf("%s reached %0d after %0d cycles", name, expected, cycle - from));
        return;
      end
      if (value > expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
      if (cycle - from > limit) fail($sformatf("%s is still %0d after %0d cycles, expected %0d", name, value, limit, expected));
      repeat (100) @(posedge clk);
    end
  endtask

  // Check that a counter holds over a time
  task automatic hold_count(bit [11:0] address, int expected, string name, int cycles = PASS_WAIT);
    repeat (cycles) @(posedge clk);
    reg_expect(address, expected, $sformatf(" (%s after another pass)", name));
  endtask

  // Send a string, filler that keeps off its bucket, and the string again
  task automatic gap_frame(bit [31:0] value, int index, int words);
    bit [7:0] bytes [$];
    bit [31:0] upper = draw();
    do begin
      bytes.delete();
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      for (int k = 0; k < 4; k++) bytes.push_back(upper[8*k +: 8]);
      random_bytes(bytes, 8 * words);
      for (int k = 0; k < 8; k++) bytes.push_back(bytes[k]);
    end while (touches_between(bytes, index, 1, bytes.size() - 8));
    send_frame(bytes);
    drain();
  endtask

  // Whether strings starting from first to before last hash to a bucket index in any bank
  function automatic bit touches_between(const ref bit [7:0] bytes [$], input int index, input int first, input int last);
    for (int k = first; k < last && k + 3 < bytes.size(); k++)
      if (index_of(xorshift({bytes[k+3], bytes[k+2], bytes[k+1], bytes[k]})) == index) return 1;
    return 0;
  endfunction

  task automatic send_bytes_word(bit [31:0] value);
    send_word({draw(), value}, 8'h0f, 1);
  endtask

  task automatic expect_irq(int bits [$]);
    bit [31:0] value;
    reg_read(IRQ_STATUS, value);
    foreach (bits[k])
      if (!value[bits[k]]) fail($sformatf("IRQ_STATUS %02h lacks bit %0d", value, bits[k]));
    if (irq !== 1'b1) fail("irq is low with enabled status bits set");
  endtask

  task automatic go_lossless();
    drain();
    scoreboard.exact = 0;
    note("from here on only losslessness, rules and counts are checked");
  endtask

  // Poll STATUS until the rebuild engine holds a bucket
  task automatic wait_rebuild_start();
    bit [31:0] value;
    longint from = cycle;
    do begin
      reg_read(STATUS, value);
      if (cycle - from > PASS_WAIT) fail("the scrubber queued no rebuild within a pass");
    end while (value[2:1] == 0);
    note($sformatf("rebuild started after %0d cycles", cycle - from));
  endtask

  // Wait until the rebuild engine is idle with its queue empty
  task automatic wait_rebuild_idle(int done_expected);
    bit [31:0] value;
    wait_count(REBUILDS_DONE, done_expected, "REBUILDS_DONE", 4000);
    reg_read(STATUS, value);
    if (value[2:1] != 0) fail($sformatf("STATUS %08h shows the rebuild engine busy after its bucket was done", value));
  endtask

  function automatic void copy_words(ref bit [7:0] bytes [$], input int first, input int words);
    for (int k = 8 * first; k < 8 * (first + words); k++) bytes.push_back(bytes[k]);
  endfunction

  // Whether a string that starts from first to before last hashes to a bucket
  function automatic bit hits_bucket(const ref bit [7:0] bytes [$], input int bank, input int index,
                                     input int first, input int last);
    for (int k = first; k < last && k + 3 < bytes.size(); k++) begin
      bit [31:0] hashed = xorshift({bytes[k+3], bytes[k+2], bytes[k+1], bytes[k]});
      if (bank_of(hashed) == bank && index_of(hashed) == index) return 1;
    end
    return 0;
  endfunction

  // Append random words that put no string on a bucket; lead_bank >= 0 makes lane 0 hash
  // to that bank, and avoid_bank >= 0 keeps lanes 0 to 4 off that bank
  function automatic void clean_words(ref bit [7:0] bytes [$], input int words, input int bank, input int index,
                                      input int lead_bank = -1, input int avoid_bank = -1);
    for (int word = 0; word < words; word++) begin
      bit retry;
      do begin
        bit [31:0] lead = draw();
        if (lead_bank >= 0) while (bank_of(xorshift(lead)) != lead_bank) lead = draw();
        for (int k = 0; k < 4; k++) bytes.push_back(lead[8*k +: 8]);
        random_bytes(bytes, 4);
        retry = hits_bucket(bytes, bank, index, bytes.size() - 11, bytes.size());
        if (avoid_bank >= 0)
          for (int lane = 0; lane < 5; lane++) begin
            int k = bytes.size() - 8 + lane;
            if (bank_of(xorshift({bytes[k+3], bytes[k+2], bytes[k+1], bytes[k]})) == avoid_bank) retry = 1;
          end
        if (retry) repeat (8) void'(bytes.pop_back());
      end while (retry);
    end
  endfunction

  // Whether any lane of a word hashes to a bank
  function automatic bit word_hits_bank(const ref bit [7:0] bytes [$], input int word, input int bank);
    for (int lane = 0; lane < 8; lane++) begin
      int k = 8 * word + lane;
      if (bank_of(xorshift({bytes[k+3], bytes[k+2], bytes[k+1], bytes[k]})) == bank) return 1;
    end
    return 0;
  endfunction

  // Rebuild a bucket while the frame that holds its string is open, then look
  // it up again. The head string is the newest for its bucket, so the rebuilt
  // entry equals the model's and the tokens stay exact.
  task automatic rebuilt_lookup(int bank, int index, bit busy, int done_expected);
    bit [7:0] bytes [$];
    bit [31:0] value = string_for(bank, index);
    int middle = busy ? 700 : 520;
    int probe;

    do begin
      bytes.delete();
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      random_bytes(bytes, 4);
      clean_words(bytes, 3, bank, index);
      if (busy) begin
        // every word wins the bank with lane 0, and the last word before the
        // probe leaves it free, so the waiting rebuild write meets the probe's lookup
        clean_words(bytes, middle, bank, index, bank);
        clean_words(bytes, 1, bank, index, -1, bank);
      end else begin
        // identical words, so matches hold the search port in every cycle
        bit [7:0] pattern [$];
        do begin
          pattern.delete();
          random_bytes(pattern, 8);
          for (int k = 0; k < 8; k++) pattern.push_back(pattern[k]);
        end while (hits_bucket(pattern, bank, index, 0, 16));
        for (int k = 0; k < 8 * middle; k++) bytes.push_back(pattern[k % 8]);
        clean_words(bytes, 3, bank, index);
      end
      probe = bytes.size();
      copy_words(bytes, 0, 4);
    end while (hits_bucket(bytes, bank, index, 1, probe) || hits_bucket(bytes, bank, index, probe + 1, bytes.size())
               || (busy && word_hits_bank(bytes, probe / 8 - 1, bank)));

    arm(bank, 32'h0000_0300);
    send_words(bytes, 0, 4);
    wait_injected();
    reg_write(CTRL, 1);
    wait_rebuild_start();

    fork
      reg_write(CTRL, 0);
      if (busy) send_words(bytes, 4, bytes.size() / 8 - 4, 1);
      else send_words(bytes, 4, middle);
    join
    if (!busy) begin
      wait_rebuild_idle(done_expected);
      send_words(bytes, 4 + middle, bytes.size() / 8 - 4 - middle, 1);
    end
    drain();
    if (busy) wait_rebuild_idle(done_expected);
  endtask

  // Single errors in bucket 1 of every bank, scrubbed once, then looked up.
  // At an interval of 1 the scrubber's read address has moved on to bucket 2
  // when the write-back of banks 5 to 7 goes out, so a write-back that takes
  // the read address misses its bucket. A missed write-back shows as the
  // error counted again by the lookup. It cannot show as a double error,
  // because every write replaces the whole codeword.
  task automatic hash_scrub_write_back();
    localparam int BUCKET = 1;
    bit [31:0] strings [8];

    note("hash_scrub_write_back: the scrubber waits at bank 0 bucket 0");
    reg_write(SCRUB_INTERVAL, 1);
    hold_scrubber_at_start();

    // The clk reset starts a new dictionary, so the tokens are exact again.
    scoreboard.exact = 1;

    // give bucket 1 of every bank a single error in a bit of its own
    foreach (strings[bank]) begin
      strings[bank] = string_for(bank, BUCKET);
      arm(bank, 32'h1 << (4 * bank));
      send_bytes_word(strings[bank]);
      wait_injected();
    end
    drain();
    reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED before scrubbing)");

    // scrub bucket 1 of every bank once
    reg_write(CTRL, 1);
    wait_count(HASH_CORRECTED, 8, "HASH_CORRECTED", 1000);
    reg_write(CTRL, 0);

    // look the buckets up again: each must read clean
    foreach (strings[bank]) send_bytes_word(strings[bank]);
    drain();
    reg_expect(HASH_CORRECTED, 8, " (HASH_CORRECTED after looking up the scrubbed buckets)");
    reg_expect(HASH_UNCORRECTABLE, 0, " (HASH_UNCORRECTABLE)");
    report_progress("hash_scrub_write_back");
  endtask

  // Hash bank errors through lookups and scrub reads, and the rebuild engine
  task automatic test_hash_errors();
    bit [7:0] bytes [$];
    bit [31:0] value;
    bit [31:0] done;
    bit [31:0] dropped;
    int hash_corrected = 0;
    int hash_uncorrectable = 0;
    int rebuilds_done = 0;

    start_run();
    reg_write(IRQ_ENABLE, 32'hff);
    reg_write(CTRL, 0);
    reg_write(SCRUB_INTERVAL, 1);

    // single error found by a lookup 20 words later; the tokens stay exact
    value = string_for(3, 100);
    arm(3, 32'h1);
    gap_frame(value, 100, 20);
    wait_injected();
    wait_count(HASH_CORRECTED, ++hash_corrected, "HASH_CORRECTED", 200);
    expect_irq('{IRQ_HASH_CORRECTED, IRQ_INJECTION_DONE});
    reg_write(IRQ_STATUS, 32'hff);
    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after clearing)");
    if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
    report_progress("hash single error by lookup");

    // single error found by a scrub read, written back once
    value = string_for(5, 200);
    arm(5, 32'h80);
    send_bytes_word(value);
    wait_injected();
    reg_write(CTRL, 1);
    wait_count(HASH_CORRECTED, ++hash_corrected, "HASH_CORRECTED");
    hold_count(HASH_CORRECTED, hash_corrected, "HASH_CORRECTED");
    reg_write(CTRL, 0);
    report_progress("hash single error by scrub");

    // double error found by a scrub read, rebuilt while matches hold the search port
    rebuilt_lookup(5, 60, 0, ++rebuilds_done);
    reg_expect(HASH_UNCORRECTABLE, ++hash_uncorrectable, " (HASH_UNCORRECTABLE after a rebuild under matches)");
    report_progress("rebuild under matches");

    // the rebuild write waits for a busy bank and lands beside a lookup of its bucket
    rebuilt_lookup(2, 70, 1, ++rebuilds_done);
    reg_expect(HASH_UNCORRECTABLE, ++hash_uncorrectable, " (HASH_UNCORRECTABLE after a rebuild on a busy bank)");
    reg_expect(HASH_CORRECTED, hash_corrected, " (HASH_CORRECTED after the rebuilds)");
    report_progress("rebuild beside a lookup");

    // memory protocol cases of the rebuild engine
    rebuild_starved_by_search(4, 80, ++rebuilds_done);
    reg_expect(HASH_UNCORRECTABLE, ++hash_uncorrectable, " (HASH_UNCORRECTABLE after a starved rebuild)");
    collision_rebuild_write_insert(1, 90, ++rebuilds_done);
    reg_expect(HASH_UNCORRECTABLE, ++hash_uncorrectable, " (HASH_UNCORRECTABLE after a dropped rebuild write)");
    reg_expect(HASH_CORRECTED, hash_corrected, " (HASH_CORRECTED after the rebuild cases)");

    go_lossless();

    // double error found by a lookup: the candidate is dropped
    value = string_for(2, 300);
    arm(2, 32'h3);
    gap_frame(value, 300, 20);
    wait_injected();
    wait_count(HASH_UNCORRECTABLE, ++hash_uncorrectable, "HASH_UNCORRECTABLE", 200);
    report_progress("hash double error by lookup");

    // double error found by a scrub read: invalidated and rebuilt
    value = string_for(6, 50);
    arm(6, 32'h30000);
    send_bytes_word(value);
    wait_injected();
    do begin
      bytes.delete();
      mixed_bytes(bytes, 1024);
    end while (touches_between(bytes, 50, 0, bytes.size()));
    send_frame(bytes);
    drain();
    reg_write(CTRL, 1);
    wait_count(HASH_UNCORRECTABLE, ++hash_uncorrectable, "HASH_UNCORRECTABLE");
    wait_count(REBUILDS_DONE, ++rebuilds_done, "REBUILDS_DONE", 4000);
    reg_write(CTRL, 0);
    report_progress("hash double error by scrub, rebuilt");

    // one bucket index broken in all eight banks: the queue overflows
    for (int bank = 0; bank < 8; bank++) begin
      value = string_for(bank, 400);
      arm(bank, 32'h11);
      send_bytes_word(value);
      wait_injected();
    end
    do begin
      bytes.delete();
      periodic_bytes(bytes, 4096, 8);
    end while (touches_between(bytes, 400, 0, bytes.size()));
    send_frame(bytes);
    drain();
    reg_write(CTRL, 1);
    hash_uncorrectable += 8;
    wait_count(HASH_UNCORRECTABLE, hash_uncorrectable, "HASH_UNCORRECTABLE");
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REBUILDS_DONE, done);
      reg_read(REBUILDS_DROPPED, dropped);
      reg_read(STATUS, value);
      if (done + dropped == rebuilds_done + 8 && value[2:1] == 0) break;
      repeat (100) @(posedge clk);
    end
    note($sformatf("rebuilds done %0d, dropped %0d, status %08h", done, dropped, value));
    if (done + dropped != rebuilds_done + 8)
      fail($sformatf("%0d rebuilds done and %0d dropped, expected %0d in all", done, dropped, rebuilds_done + 8));
    if (dropped == 0) fail("no rebuild was dropped with eight buckets found at once");
    if (value[2:1] != 0) fail($sformatf("STATUS %08h still shows the rebuild engine busy", value));
    report_progress("rebuild queue overflow");

    // the block still compresses losslessly
    bytes.delete();
    mixed_bytes(bytes, 4000);
    send_frame(bytes);
    drain();
    expect_irq('{IRQ_HASH_CORRECTED, IRQ_HASH_UNCORRECTABLE, IRQ_REBUILD_DROPPED, IRQ_INJECTION_DONE});
    reg_expect(WINDOW_CORRECTED, 0, " (WINDOW_CORRECTED)");
    reg_expect(WINDOW_UNCORRECTABLE, 0, " (WINDOW_UNCORRECTABLE)");
    reg_expect(TRUNCATIONS, 0, " (TRUNCATIONS)");

    hash_scrub_write_back();
  endtask

  // Window target of the macro that the next word's row goes to
  function automatic int window_target(int part);
    return 8 + 3 * int'(words_since_reset % 2) + part;
  endfunction

  // Hash of the string that starts at a position
  function automatic bit [31:0] hash_at(const ref bit [7:0] bytes [$], input int position);
    return xorshift({bytes[position+3], bytes[position+2], bytes[position+1], bytes[position]});
  endfunction

  // Whether no later string before a limit takes the bucket of the string at a position
  function automatic bit bucket_kept(const ref bit [7:0] bytes [$], input int position, input int limit);
    bit [31:0] hashed = hash_at(bytes, position);
    return !hits_bucket(bytes, bank_of(hashed), index_of(hashed), position + 1, limit);
  endfunction

  // Append the first five bytes of a word, a byte that ends the match and two random bytes
  function automatic void copy_five(ref bit [7:0] bytes [$], input int word);
    bit [7:0] value;
    for (int k = 0; k < 5; k++) bytes.push_back(bytes[8 * word + k]);
    do value = 8'(draw()); while (value == bytes[8 * word + 5]);
    bytes.push_back(value);
    random_bytes(bytes, 2);
  endfunction

  // A search read finds a double error in row 8 while the words behind it are
  // already selected. Word 14 starts a match on word 2, which lies before the
  // new start, so it must give literals. The truncation is registered as word
  // 14 enters SEARCH (truncation_at_search, found by the START of word 12) or
  // COMPARE (truncation_at_compare, found by the lost CONT of word 13).
  task automatic truncation_in_flight(bit at_compare);
    localparam int NEW_START = 72;
    string name = at_compare ? "truncation_at_compare" : "truncation_at_search";
    bit [7:0] bytes [$];
    int model_start_after;
    int words;
    int literals = 0;

    // draw the frame until words 12 and 14 find their sources in the hash table
    do begin
      bytes.delete();
      random_bytes(bytes, 8 * 12);
      if (at_compare) copy_five(bytes, 6);
      else copy_words(bytes, 8, 1);
      random_bytes(bytes, 8);
      copy_five(bytes, 2);
      random_bytes(bytes, 8 * 5);
    end while (!bucket_kept(bytes, 16, 112) || !bucket_kept(bytes, at_compare ? 48 : 64, 96));
    words = bytes.size() / 8;

    note($sformatf("%s: new run, scrubbing off", name));
    start_run();
    scoreboard.exact = 1;
    reg_write(IRQ_ENABLE, 32'hff);
    reg_write(CTRL, 0);

    // give row 8 a double error in bytes 0 and 1
    send_words(bytes, 0, 8);
    arm(window_target(0), 32'h0000_0101);
    send_words(bytes, 8, 1);
    wait_injected();

    // Send words 9 to 19 back to back. A gap between words 12 and 15 lets the
    // new start settle before word 14 is compared, and a stale start goes unseen.
    // The model takes the new start after word 13, the word whose read finds the
    // error. In truncation_at_search it takes it before word 12, because that
    // read compares only bytes of row 8, none of them verified, and the design
    // gives literals where the model without the new start expects a match.
    model_start_after = at_compare ? 14 : 12;
    send_words(bytes, 9, model_start_after - 8);
    model.truncate(NEW_START);
    send_words(bytes, model_start_after + 1, 15 - model_start_after);

    // check that the model has only literals for word 14
    foreach (model.expected[k])
      if (model.expected[k].word == 14) begin
        if (model.expected[k].token[23])
          fail($sformatf("%s: the model expects %s for word 14", name, token_text(model.expected[k].token)));
        literals++;
      end
    note($sformatf("%s: the model expects %0d literals for word 14", name, literals));

    // end the frame with a word of five bytes
    send_words(bytes, 16, words - 17);
    send_word(word_of(bytes, words - 1), 8'h1f, 1);
    drain();

    // check the counters and the interrupt bits
    wait_count(WINDOW_UNCORRECTABLE, 1, "WINDOW_UNCORRECTABLE", 200);
    reg_expect(TRUNCATIONS, 1, " (TRUNCATIONS)");
    reg_expect(WINDOW_CORRECTED, 0, " (WINDOW_CORRECTED)");
    reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED)");
    reg_expect(HASH_UNCORRECTABLE, 0, " (HASH_UNCORRECTABLE)");
    expect_irq('{IRQ_WINDOW_UNCORRECTABLE, IRQ_TRUNCATION, IRQ_INJECTION_DONE});
    reg_expect(IRQ_STATUS, (1 << IRQ_WINDOW_UNCORRECTABLE) | (1 << IRQ_TRUNCATION) | (1 << IRQ_INJECTION_DONE),
               " (IRQ_STATUS)");
    report_progress(name);
  endtask

  // Window errors through search and scrub reads, and truncation
  task automatic test_window_errors();
    bit [7:0] bytes [$];
    bit [31:0] value;
    int window_corrected = 0;
    int window_uncorrectable = 0;
    int truncations = 0;
    int injected;
    int words;
    longint bad_word;

    start_run();
    reg_write(IRQ_ENABLE, 32'hff);
    reg_write(CTRL, 0);
    reg_write(SCRUB_INTERVAL, 1);

    // single error found by a search read; the tokens stay exact
    arm(window_target(0), 32'h8);
    periodic_bytes(bytes, 8 * 24, 8);
    send_frame(bytes);
    drain();
    wait_injected();
    reg_read(WINDOW_CORRECTED, value);
    if (value < 1 || value > 2) fail($sformatf("WINDOW_CORRECTED is %0d after one search-read error", value));
    window_corrected = value;
    report_progress("window single error by search");

    // the row is left to the scrubber, which writes it back once
    reg_write(CTRL, 1);
    wait_count(WINDOW_CORRECTED, ++window_corrected, "WINDOW_CORRECTED");
    hold_count(WINDOW_CORRECTED, window_corrected, "WINDOW_CORRECTED");
    reg_write(CTRL, 0);
    report_progress("search-read error scrubbed");

    // single error found by a scrub read
    arm(window_target(1), 32'h10_0000);
    send_word(draw_word(), 8'hff, 1);
    wait_injected();
    reg_write(CTRL, 1);
    wait_count(WINDOW_CORRECTED, ++window_corrected, "WINDOW_CORRECTED");
    reg_write(CTRL, 0);
    report_progress("window single error by scrub");

    // single errors at every bit of all six macros, scrubbed, then compared as match sources
    bytes.delete();
    random_bytes(bytes, 8 * 16);
    send_words(bytes, 0, 16);
    injected = 0;
    for (int part = 0; part < 3; part++) begin
      for (int position = 0; position < (part == 2 ? 8 : 32); position++) begin
        reg_write(INJECT_MASK, 32'h1 << position);
        repeat (2) begin
          reg_write(INJECT_CTRL, 32'h8000_0000 | window_target(part));
          random_bytes(bytes, 8);
          send_words(bytes, bytes.size() / 8 - 1, 1);
          wait_injected();
          injected++;
        end
      end
      report_progress($sformatf("single errors in every bit of part %0d", part));
    end
    reg_write(CTRL, 1);
    window_corrected += injected;
    wait_count(WINDOW_CORRECTED, window_corrected, "WINDOW_CORRECTED");
    reg_write(CTRL, 0);
    words = bytes.size() / 8;
    copy_words(bytes, 0, words);
    send_words(bytes, words, words, 1);
    drain();
    reg_expect(WINDOW_CORRECTED, window_corrected, " (WINDOW_CORRECTED after comparing the scrubbed rows)");
    report_progress("scrubbed rows compared");

    // double error found by a scrub read in an open frame: no candidate behind the row may start a match
    bytes.delete();
    random_bytes(bytes, 8 * 40);
    send_words(bytes, 0, 20);
    bad_word = model.word_number;
    arm(window_target(0), 32'h0000_0101);
    send_words(bytes, 20, 20);
    wait_injected();
    reg_write(CTRL, 1);
    wait_count(WINDOW_UNCORRECTABLE, ++window_uncorrectable, "WINDOW_UNCORRECTABLE");
    reg_write(CTRL, 0);
    reg_expect(TRUNCATIONS, ++truncations, " (TRUNCATIONS after a scrub double error in an open frame)");
    model.truncate(8 * (bad_word + 1));

    // follow a copy of an early row with copies of later rows, three times
    for (int k = 0; k < 3; k++) begin
      copy_words(bytes, 2 + 3 * k, 1);
      copy_words(bytes, 24 + 4 * k, 3);
    end
    copy_words(bytes, 38, 1);
    send_words(bytes, 40, bytes.size() / 8 - 40, 1);
    drain();
    reg_expect(WINDOW_UNCORRECTABLE, window_uncorrectable, " (WINDOW_UNCORRECTABLE after the frame)");
    reg_expect(TRUNCATIONS, truncations, " (TRUNCATIONS after the frame)");
    report_progress("truncation in an open frame");

    go_lossless();

    // double error in the check bits, then two idle passes: counted once
    arm(window_target(2), 32'h3);
    send_word(draw_word(), 8'hff, 1);
    wait_injected();
    reg_write(CTRL, 1);
    wait_count(WINDOW_UNCORRECTABLE, ++window_uncorrectable, "WINDOW_UNCORRECTABLE");
    hold_count(WINDOW_UNCORRECTABLE, window_uncorrectable, "WINDOW_UNCORRECTABLE");
    reg_write(CTRL, 0);
    reg_expect(TRUNCATIONS, ++truncations, " (TRUNCATIONS after a scrub double error)");
    report_progress("window double error by scrub");

    // double error found by a search read cuts the match and the dictionary, in each bank
    for (int bank = 0; bank < 2; bank++) begin
      arm(8 + 3 * bank, 32'h101);
      bytes.delete();
      periodic_bytes(bytes, 8 * 40, 24);
      send_frame(bytes);
      drain();
      wait_injected();
      reg_read(WINDOW_UNCORRECTABLE, value);
      if (value <= window_uncorrectable) fail($sformatf("the search read's double error in bank %0d was not counted", bank));
      window_uncorrectable = value;
      reg_read(TRUNCATIONS, value);
      if (value <= truncations) fail($sformatf("the search read's double error in bank %0d did not move the dictionary start", bank));
      truncations = value;
      report_progress($sformatf("window double error by search in bank %0d", bank));
    end

    // let the scrubber meet the row left behind, then take new counts
    reg_write(CTRL, 1);
    repeat (PASS_WAIT) @(posedge clk);
    reg_write(CTRL, 0);
    reg_read(WINDOW_UNCORRECTABLE, value);
    window_uncorrectable = value;
    reg_read(TRUNCATIONS, value);
    truncations = value;
    report_progress("search-read double error scrubbed");

    // double error in a row written ahead of the compare, found while the output is held
    bytes.delete();
    random_bytes(bytes, 8 * 64);
    for (int k = 0; k < 8 * 128; k++) bytes.push_back(bytes[k]);
    ready_hold = 1;
    fork
      send_frame(bytes);
      begin
        int blocked = 0;
        while (blocked < 16) begin
          @(posedge clk);
          blocked = (s_tvalid && s_tready !== 1'b1) ? blocked + 1 : 0;
        end
        note($sformatf("input full at word %0d, arming", words_since_reset));
        arm(window_target(1), 32'h8000_0001);
        ready_hold = 0;
        repeat (2) @(posedge clk);
        ready_hold = 1;
        wait_injected();
        reg_write(CTRL, 1);
        wait_count(WINDOW_UNCORRECTABLE, ++window_uncorrectable, "WINDOW_UNCORRECTABLE");
        reg_write(CTRL, 0);
        ready_hold = 0;
      end
    join
    drain();
    reg_read(TRUNCATIONS, value);
    if (value <= truncations) fail("the double error ahead of the compare did not move the dictionary start");
    report_progress("window double error ahead of the compare");

    bytes.delete();
    mixed_bytes(bytes, 4000);
    send_frame(bytes);
    drain();
    expect_irq('{IRQ_WINDOW_CORRECTED, IRQ_WINDOW_UNCORRECTABLE, IRQ_TRUNCATION, IRQ_INJECTION_DONE});
    reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED)");
    reg_expect(HASH_UNCORRECTABLE, 0, " (HASH_UNCORRECTABLE)");

    // truncations that reach words already selected, each in a run of its own
    truncation_in_flight(0);
    truncation_in_flight(1);
  endtask
