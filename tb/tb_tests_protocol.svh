// Memory protocol cases

  // Find a byte whose run of four hashes to a bank, away from one bucket
  function automatic bit [7:0] run_byte(int bank, int avoid_index);
    for (int value = 1; value < 256; value++) begin
      bit [31:0] hashed = xorshift({4{8'(value)}});
      if (bank_of(hashed) == bank && index_of(hashed) != avoid_index) return 8'(value);
    end
    fail($sformatf("no byte repeated four times hashes to bank %0d", bank));
    return 0;
  endfunction

  function automatic bit [63:0] word_of(const ref bit [7:0] bytes [$], input int word);
    bit [63:0] data;
    for (int lane = 0; lane < 8; lane++) data[8*lane +: 8] = bytes[8*word + lane];
    return data;
  endfunction

  // Reset the clk domain alone with scrubbing off. The APB side keeps CTRL at
  // 0 and sends it again long before the init sweep ends, so the scrubber
  // waits at its first step: bank 0, bucket 0.
  task automatic hold_scrubber_at_start();
    reg_write(CTRL, 0);
    clk_reset(12);
    wait_init();
    reg_expect(CTRL, 0, " (CTRL after a clk reset)");
    expect_clean();
  endtask

  // A hash scrub read and a lookup of one bucket meet, and the lookup's insert
  // lands before the invalidating write, which must be dropped
  task automatic collision_scrub_invalidate_insert();
    bit [7:0] fill = run_byte(0, 0);
    bit [63:0] fill_word = {8{fill}};
    bit [7:0] breaks [$];
    bit released = 0;
    bit [31:0] value;

    note("collision_scrub_invalidate_insert: the scrubber waits at bank 0 bucket 0");
    hold_scrubber_at_start();

    // an all-zero string hashes to bank 0 bucket 0; give that bucket a double error
    arm(0, 32'h0000_0003);
    send_word(64'd0, 8'hff, 1);
    wait_injected();

    // two random words end the fill match, so that the second probe can start one
    do begin
      breaks.delete();
      random_bytes(breaks, 16);
      for (int k = 0; k < 8; k++) breaks.push_back(8'h00);
    end while (hits_bucket(breaks, 0, 0, 0, 16));

    // Fill words insert into bank 0 in every cycle, so the enabled scrubber is
    // refused. A word leaves the input stage only with its successor, so the
    // idle cycle puts a bubble ahead of the last fill word. The scrub read takes
    // port B in the bubble, in the cycle in which the probe behind that word
    // reads the bucket through port A.
    fork
      begin
        for (int k = 0; k < 40 || !released; k++) send_word(fill_word, 8'hff, 0);
        send_word(fill_word, 8'hff, 0, 1);
        send_word(64'd0, 8'hff, 0);
        repeat (20) send_word(fill_word, 8'hff, 0);
        for (int word = 0; word < 2; word++) send_word(word_of(breaks, word), 8'hff, 0);
        send_word(64'd0, 8'hff, 0);
        repeat (10) send_word(fill_word, 8'hff, 0);
        send_word(fill_word, 8'hff, 1);
      end
      begin
        while (words_since_reset < 20) @(posedge clk);
        reg_write(CTRL, 1);
        released = 1;
      end
    join
    drain();

    // both reads saw the double error, and the dropped invalidation queued nothing
    reg_read(HASH_UNCORRECTABLE, value);
    note($sformatf("HASH_UNCORRECTABLE %0d after the probe", value));
    if (value == 1) fail("only one read saw the double error: the scrub read did not meet the probe's lookup");
    if (value != 2) fail($sformatf("HASH_UNCORRECTABLE is %0d after one double error, expected 2", value));
    reg_expect(REBUILDS_DONE, 0, " (REBUILDS_DONE: the invalidation after the insert must be dropped)");
    reg_expect(STATUS, 1, " (STATUS: no rebuild queued)");
    reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED)");
    report_progress("collision_scrub_invalidate_insert");
  endtask

  // Give a bucket a double error at the head of a new frame and let the scrubber
  // invalidate it, with the input idle, so that the rebuild engine takes it
  task automatic queue_rebuild(int bank, const ref bit [7:0] bytes [$]);
    arm(bank, 32'h0000_0300);
    send_words(bytes, 0, 4);
    wait_injected();
    reg_write(CTRL, 1);
    wait_rebuild_start();
  endtask

  // A queued rebuild waits while matches hold the search port, and finishes
  // once the port is free. The revision bounds this wait by nothing, so the
  // phase checks that the rebuild is still busy after twice the time that its
  // scan takes on a free port, then frees the port and looks the bucket up.
  task automatic rebuild_starved_by_search(int bank, int index, int done_expected);
    localparam int HOLD = 900;
    localparam int CHECK_BEFORE_END = 150;
    bit [7:0] bytes [$];
    bit [7:0] pattern [$];
    bit [31:0] value = string_for(bank, index);
    bit [31:0] status;
    bit [31:0] done;
    longint first;
    longint freed;
    int probe;

    do begin
      bytes.delete();
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      random_bytes(bytes, 4);
      clean_words(bytes, 3, bank, index);
      do begin
        pattern.delete();
        random_bytes(pattern, 8);
        for (int k = 0; k < 8; k++) pattern.push_back(pattern[k]);
      end while (hits_bucket(pattern, bank, index, 0, 16));
      for (int k = 0; k < 8 * HOLD; k++) bytes.push_back(pattern[k % 8]);
      clean_words(bytes, 3, bank, index);
      probe = bytes.size();
      copy_words(bytes, 0, 4);
    end while (hits_bucket(bytes, bank, index, 1, probe) || hits_bucket(bytes, bank, index, probe + 1, bytes.size()));

    note($sformatf("rebuild_starved_by_search: bank %0d bucket %0d", bank, index));
    first = words_since_reset;
    queue_rebuild(bank, bytes);

    // identical words continue one match, so the selector reads in every cycle
    fork
      reg_write(CTRL, 0);
      send_words(bytes, 4, HOLD);
      begin
        while (words_since_reset < first + 4 + HOLD - CHECK_BEFORE_END) @(posedge clk);
        reg_read(STATUS, status);
        reg_read(REBUILDS_DONE, done);
        if (words_since_reset >= first + 4 + HOLD) fail("the registers were read after the matches ended");
        note($sformatf("after %0d words of matches: STATUS %08h, REBUILDS_DONE %0d",
                       words_since_reset - first - 4, status, done));
        if (status[2:1] == 0 || done != done_expected - 1)
          fail("the rebuild finished while matches held the search port");
      end
    join

    // The frame stays open with the input idle, so the search port is free.
    // A scan that got no read under the matches needs all its reads now.
    freed = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - freed > 4000) fail("the rebuild did not finish within 4,000 cycles of a free search port");
    end while (status[2:1] != 0);
    note($sformatf("rebuild done %0d cycles after the search port became free, for %0d scan reads",
                   cycle - freed, D_MAX / 16));
    if (cycle - freed < D_MAX / 16) fail("the scan made reads while matches held the search port");
    wait_rebuild_idle(done_expected);
    send_words(bytes, 4 + HOLD, bytes.size() / 8 - 4 - HOLD, 1);
    drain();
    report_progress("rebuild_starved_by_search");
  endtask

  // The rebuild write of a bucket waits behind inserts to its bank, and an
  // insert to the bucket itself comes first, so the write must be dropped.
  // The first probe comes after the head has left the dictionary, so its
  // lookup finds nothing in the model either. The second probe then shows
  // which entry the bucket holds: the first probe's, or the older head's,
  // which is out of reach and would give literals.
  task automatic collision_rebuild_write_insert(int bank, int index, int done_expected);
    localparam int BUSY = 1012;
    localparam int AFTER = 200;
    localparam int CHECK_BEFORE_PROBE = 150;
    bit [7:0] bytes [$];
    bit [31:0] value = string_for(bank, index);
    bit [31:0] done;
    longint first;
    int first_probe;
    int second_probe;

    do begin
      bytes.delete();
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      random_bytes(bytes, 4);
      clean_words(bytes, 3, bank, index);
      clean_words(bytes, BUSY, bank, index, bank);
      first_probe = bytes.size();
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      random_bytes(bytes, 4);
      clean_words(bytes, AFTER, bank, index, bank);
      clean_words(bytes, 3, bank, index);
      second_probe = bytes.size();
      copy_words(bytes, first_probe / 8, 4);
    end while (hits_bucket(bytes, bank, index, 1, first_probe) || hits_bucket(bytes, bank, index, first_probe + 1, second_probe)
               || hits_bucket(bytes, bank, index, second_probe + 1, bytes.size()));

    note($sformatf("collision_rebuild_write_insert: bank %0d bucket %0d", bank, index));
    first = words_since_reset;
    queue_rebuild(bank, bytes);

    // every word wins the bank with lane 0, so the rebuild write can only wait
    fork
      reg_write(CTRL, 0);
      send_words(bytes, 4, bytes.size() / 8 - 4, 1);
      begin
        while (words_since_reset < first + first_probe / 8 - CHECK_BEFORE_PROBE) @(posedge clk);
        reg_expect(REBUILDS_DONE, done_expected - 1, " (REBUILDS_DONE before the first probe: the write must wait for the bank)");
        if (words_since_reset > first + first_probe / 8) fail("REBUILDS_DONE was read after the first probe");

        // the probe's insert drops the waiting write while the bank is still busy
        while (words_since_reset <= first + first_probe / 8) @(posedge clk);
        do begin
          reg_read(REBUILDS_DONE, done);
          if (words_since_reset >= first + first_probe / 8 + AFTER)
            fail("the rebuild was not done before its bank became free: the waiting write was not dropped");
        end while (done != done_expected);
        note($sformatf("rebuild done %0d words after the first probe, with its bank still busy",
                       words_since_reset - first - first_probe / 8));
      end
    join
    drain();
    wait_rebuild_idle(done_expected);
    report_progress("collision_rebuild_write_insert");
  endtask

  // A queued bucket with a single error in its invalid entry is read again by
  // the scrubber a whole pass later, while its rebuild still waits.
  // Identical words keep the search port busy, and an idle cycle after every
  // ninth word gives a free cycle on each port. Only bank 7 takes inserts, so
  // the scrubber is waiting on its next window step whenever the free cycle
  // reaches the search port, and the rebuild engine, which ranks behind it,
  // gets no read. The order of the case itself, a rebuild write between the
  // second read and its write-back, is not reached.
  task automatic collision_scrub_writeback_rebuild();
    localparam int FRAME_WORDS = 6000;
    localparam int RUN = 9;
    bit [7:0] fill = run_byte(7, -1);
    bit [63:0] fill_word = {8{fill}};
    bit reread = 0;
    bit [31:0] value;
    bit [31:0] status;
    longint from;

    note("collision_scrub_writeback_rebuild: the scrubber waits at bank 0 bucket 0");
    hold_scrubber_at_start();
    arm(0, 32'h0000_0003);
    send_word(64'd0, 8'hff, 1);
    wait_injected();

    // the invalidating write takes a single error
    arm(0, 32'h0000_0100);

    fork
      while (!reread) begin
        for (int word = 0; word < FRAME_WORDS && !reread; word++)
          send_word(fill_word, 8'hff, 0, word % RUN == RUN - 1);
        send_word(fill_word, 8'hff, 1);
      end
      begin
        while (words_since_reset < 40) @(posedge clk);
        reg_write(CTRL, 1);
        wait_injected();
        wait_rebuild_start();
        reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE after the invalidation)");
        from = cycle;
        do begin
          repeat (200) @(posedge clk);
          reg_read(REBUILDS_DONE, value);
          if (value != 0) fail("the rebuild finished before the scrubber read its bucket again");
          reg_read(HASH_CORRECTED, value);
          if (cycle - from > 2 * PASS_WAIT) fail("the scrubber did not read the invalidated bucket again");
        end while (value == 0);
        reg_read(STATUS, status);
        note($sformatf("single error in the invalid entry found %0d cycles after the invalidation, STATUS %08h",
                       cycle - from, status));
        if (status[2:1] == 0) fail("the rebuild engine was idle when the scrubber read its bucket again");
        reread = 1;
      end
    join
    drain();

    wait_rebuild_idle(1);
    reg_expect(HASH_CORRECTED, 1, " (HASH_CORRECTED)");
    reg_expect(HASH_UNCORRECTABLE, 1, " (HASH_UNCORRECTABLE)");
    report_progress("collision_scrub_writeback_rebuild");
  endtask
