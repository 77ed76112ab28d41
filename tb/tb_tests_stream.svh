// Stream tests

  // Sustained mixed traffic with both handshakes always high
  task automatic test_workload();
    int frames = 10;
    bit [31:0] forced;
    longint span;
    real rate;

    ready_percent = 100;
    show_stalls = 1;
    power_on();

    // offer the first word during the sweep, so the window starts at its end
    fork
      for (int frame = 0; frame < frames; frame++) begin
        bit [7:0] bytes [$];
        mixed_bytes(bytes, 4096);
        periodic_bytes(bytes, 12288, draw_range(4, 1) * 2);
        send_frame(bytes);
        report_progress($sformatf("frame %0d of %0d sent", frame + 1, frames));
      end
      wait_init();
    join

    span = last_accept_cycle - init_end_cycle + 1;
    drain();
    reg_read(FORCED_SLOTS, forced);
    expect_clean(forced);
    rate = real'(scoreboard.bytes_in) / real'(span);
    $display("FIGURE bytes_per_cycle %0.4f", rate);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE forced_slots %0d", forced);
    $display("FIGURE cycles %0d", span);
    note($sformatf("%0d match tokens, %0d literals, %0d cut pieces, %0d forced slots",
                   model.match_tokens, model.literal_tokens, model.cut_tokens, forced));
  endtask

  // Input idle at the default scrub interval
  task automatic test_idle();
    bit [7:0] bytes [$];
    start_run();
    mixed_bytes(bytes, 2048);
    send_frame(bytes);
    drain();
    report_progress("first frame out");

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (6000) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    bytes.delete();
    mixed_bytes(bytes, 2048);
    send_frame(bytes);
    drain();
    expect_clean();
  endtask

  // Find a frame whose last word is covered by the match ended in the word before
  function automatic void covered_frame(ref bit [7:0] bytes [$]);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      mf_model probe = new();
      bit [7:0] pattern [$];
      int period = draw_range(12, 1);
      int words = draw_range(8, 3);
      int tail = draw_range(7, 1);
      bytes.delete();
      random_bytes(bytes, draw_range(7, 1));
      random_bytes(pattern, period);
      while (bytes.size() < words * 8 + tail) bytes.push_back(pattern[bytes.size() % period]);
      for (int word = 0; word <= words; word++) begin
        bit [63:0] data = '0;
        bit [7:0] keep = '0;
        for (int lane = 0; lane < 8; lane++)
          if (word * 8 + lane < bytes.size()) begin
            data[8*lane +: 8] = bytes[word * 8 + lane];
            keep[lane] = 1;
          end
        probe.push_word(data, keep, word == words);
      end
      if (probe.last_token_word == probe.last_frame_word - 1) return;
    end
    fail("found no frame whose last word is covered by the previous compare");
  endfunction

  // Partial words, gaps, back-to-back frames, keep errors and the position wrap
  task automatic test_frames();
    bit [7:0] bytes [$];
    bit [31:0] value;
    int sizes [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 16, 17, 23, 31, 32, 33, 63, 64, 65, 100, 129};

    start_run();
    check_latency = 1;
    reg_write(IRQ_ENABLE, 32'h40);

    // partial last words, back to back
    foreach (sizes[k]) begin
      bytes.delete();
      if (k % 2) random_bytes(bytes, sizes[k], 4);
      else periodic_bytes(bytes, sizes[k], draw_range(5, 1));
      send_frame(bytes);
    end
    report_progress("partial last words");

    // gaps after the first word and inside frames
    for (int gap = 1; gap <= 24; gap += 3) begin
      bytes.delete();
      periodic_bytes(bytes, 8 * draw_range(20, 2) + draw_range(7, 0), draw_range(9, 1));
      send_frame(bytes, 30, gap);
    end
    report_progress("gaps");

    // back-to-back frames of mixed sizes
    for (int frame = 0; frame < 30; frame++) begin
      bytes.delete();
      mixed_bytes(bytes, draw_range(400, 8));
      send_frame(bytes);
    end
    report_progress("back-to-back frames");

    // frames with no valid byte and a last word with none
    send_word(draw_word(), 8'h00, 1);
    bytes.delete();
    periodic_bytes(bytes, 24, 3);
    for (int word = 0; word < 3; word++) send_word({bytes[8*word+7], bytes[8*word+6], bytes[8*word+5], bytes[8*word+4],
                                                   bytes[8*word+3], bytes[8*word+2], bytes[8*word+1], bytes[8*word]}, 8'hff, 0);
    send_word(draw_word(), 8'h00, 1);
    report_progress("empty words");

    // keep errors: a short word without s_tlast, a hole, a zero below ones
    send_word(draw_word(), 8'hff, 0);
    send_word(draw_word(), 8'h07, 0);
    send_word(draw_word(), 8'hff, 0);
    send_word(draw_word(), 8'hd7, 1);
    send_word(draw_word(), 8'hf0, 0);
    keep_errors_sent += 3;
    report_progress("keep errors");

    // last word covered by the compare before it
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      covered_frame(bytes);
      send_frame(bytes);
      drain();
      if (model.last_token_word != model.last_frame_word - 1)
        fail("the covered-last-word frame did not end in its second-to-last word");
    end
    report_progress("last word covered");

    // repeated content across the 64 KB position wrap
    bytes.delete();
    mixed_bytes(bytes, 3000);
    while (words_since_reset < 8192 + 400) send_frame(bytes, 5);
    drain();
    report_progress("position wrap");

    reg_read(IRQ_STATUS, value);
    if (!value[IRQ_KEEP_ERROR]) fail("IRQ_STATUS does not show the keep errors");
    if (irq !== 1'b1) fail("irq is not high with the keep error bit enabled");
    expect_clean();
  endtask

  // Frames of long matches at one distance, cut at planned places
  function automatic void long_match_frame(ref bit [7:0] bytes [$], input int distance, input int lengths [$]);
    int region = distance;
    bytes.delete();
    random_bytes(bytes, distance);
    foreach (lengths[k]) begin
      mf_model probe = new();
      longint position = 0;
      longint start = -1;
      while (bytes.size() < region + lengths[k] + 256) bytes.push_back(bytes[bytes.size() - distance]);
      for (int word = 0; word * 8 < bytes.size(); word++) begin
        bit [63:0] data = '0;
        bit [7:0] keep = '0;
        for (int lane = 0; lane < 8; lane++)
          if (word * 8 + lane < bytes.size()) begin
            data[8*lane +: 8] = bytes[word * 8 + lane];
            keep[lane] = 1;
          end
        probe.push_word(data, keep, (word + 1) * 8 >= bytes.size());
      end
      foreach (probe.expected[t]) begin
        bit [23:0] token = probe.expected[t].token;
        if (token[23] && position >= region && int'(token[12:0]) + 1 == distance) begin
          start = position;
          break;
        end
        position += token[23] ? int'(token[22:13]) + 4 : 1;
      end
      if (start < 0) begin
        fail($sformatf("planning found no match at distance %0d after byte %0d", distance, region));
        return;
      end
      while (bytes.size() > start + lengths[k]) void'(bytes.pop_back());
      bytes.push_back(bytes[bytes.size() - distance] ^ 8'h5a);
      region = bytes.size();
    end
    while (bytes.size() < region + 64) bytes.push_back(bytes[bytes.size() - distance]);
  endfunction

  // Matches of 1,027 to 1,036 and 2,047 to 2,060 bytes, near and far
  task automatic test_long_matches();
    int distances [2] = '{3000, 5000};
    int groups [3][$] = '{'{1027, 1028, 1029, 1030, 1031, 1032, 1033, 1034, 1035, 1036},
                          '{2047, 2048, 2049, 2050, 2051, 2052, 2053},
                          '{2054, 2055, 2056, 2057, 2058, 2059, 2060}};
    start_run();
    check_latency = 1;
    foreach (distances[k]) begin
      for (int g = 0; g < 3; g++) begin
        bit [7:0] bytes [$];
        long_match_frame(bytes, distances[k], groups[g]);
        send_frame(bytes);
        report_progress($sformatf("distance %0d, lengths %0d to %0d", distances[k], groups[g][0], groups[g][$]));
      end
    end
    drain();

    // every planned total must have come out of the model
    foreach (distances[k])
      for (int g = 0; g < 3; g++)
        for (int t = 0; t < groups[g].size(); t++) begin
          bit seen = (distances[k] > 4096) ? model.totals_far.exists(groups[g][t]) : model.totals_near.exists(groups[g][t]);
          if (!seen) fail($sformatf("no match of %0d bytes at distance %0d was made", groups[g][t], distances[k]));
        end
    note($sformatf("%0d cut pieces, longest token %0d", model.cut_tokens, scoreboard.longest));

    // Send a frame past 32 KB, where the 16-bit lead from the frame start turns
    // negative while the age must stay saturated
    begin
      bit [7:0] bytes [$];
      int matches_before = model.match_tokens;
      mixed_bytes(bytes, 40 * 1024);
      send_frame(bytes);
      drain();
      report_progress($sformatf("40 KB frame, %0d match tokens", model.match_tokens - matches_before));
    end
    expect_clean();
  endtask

  // Random handshakes, then single-cycle gaps swept over a match
  task automatic test_stalls();
    bit [7:0] bytes [$];
    start_run();

    // random gaps on both streams
    ready_percent = 55;
    for (int frame = 0; frame < 12; frame++) begin
      bytes.delete();
      if (frame % 3 == 2) periodic_bytes(bytes, draw_range(3000, 500), draw_range(16, 1));
      else mixed_bytes(bytes, draw_range(4000, 500));
      send_frame(bytes, 30, draw_range(3, 0));
    end
    drain();
    report_progress("random handshakes");

    // one lost cycle at each word of a match
    ready_percent = 100;
    bytes.delete();
    periodic_bytes(bytes, 8 * 48, 8);
    for (int offset = 0; offset < 24; offset++) begin
      longint first_word = words_accepted;
      fork
        for (int word = 0; word < 48; word++)
          send_word({bytes[8*word+7], bytes[8*word+6], bytes[8*word+5], bytes[8*word+4],
                     bytes[8*word+3], bytes[8*word+2], bytes[8*word+1], bytes[8*word]},
                    8'hff, word == 47, (word == offset) ? 1 : 0);
        begin
          while (words_accepted == first_word) @(posedge clk);
          repeat (offset) @(posedge clk);
          ready_hold = 1;
          @(posedge clk);
          ready_hold = 0;
        end
      join
    end
    drain();
    report_progress("single-cycle gaps");

    // a long output stall that fills the input buffer
    bytes.delete();
    mixed_bytes(bytes, 6000);
    fork
      send_frame(bytes);
      begin
        repeat (200) @(posedge clk);
        ready_hold = 1;
        repeat (300) @(posedge clk);
        ready_hold = 0;
      end
    join
    drain();
    report_progress("long output stall");
    expect_clean();
  endtask

  // All-zero payload keeps bank 0's port B busy, so the scrubber must force slots
  task automatic test_forced();
    bit [31:0] forced;
    bit [7:0] bytes [$];
    int busy_banks [2] = '{5, 0};
    start_run();
    stall_counting = 0;

    // stall the output early so the input buffer is full when the slots come
    for (int k = 0; k < 3000 * 8; k++) bytes.push_back(8'h00);
    fork
      for (int frame = 0; frame < 3; frame++) send_frame(bytes);
      begin
        while (words_accepted < 100) @(posedge clk);
        ready_hold = 1;
        repeat (300) @(posedge clk);
        ready_hold = 0;
        repeat (64) @(posedge clk);
        stall_cycles = 0;
        last_stall_cycle = -1;
        min_stall_gap = 0;
        stall_counting = 1;
        note("output stall over, counting stalls");
      end
    join
    drain();
    reg_read(FORCED_SLOTS, forced);
    note($sformatf("%0d stall cycles, %0d forced slots, closest %0d cycles apart", stall_cycles, forced, min_stall_gap));
    if (forced < 2) fail($sformatf("only %0d forced slots in 9,000 busy cycles", forced));
    if (stall_cycles != forced) fail($sformatf("%0d stall cycles but %0d forced slots", stall_cycles, forced));
    if (min_stall_gap != 0 && min_stall_gap < FORCED_THRESHOLD + 1)
      fail($sformatf("forced slots only %0d cycles apart", min_stall_gap));
    expect_clean(forced);

    // Keep one hash bank busy with inserts while the other ports stay mostly free.
    // Random strings give no matches, so only that bank's scrub reads are refused.
    foreach (busy_banks[k]) begin
      bit [31:0] forced_before = forced;
      longint stalls_before = stall_cycles;
      busy_bank_frame(busy_banks[k], 1400);
      drain();
      reg_read(FORCED_SLOTS, forced);
      note($sformatf("bank %0d busy: %0d forced slots, %0d stall cycles", busy_banks[k],
                     forced - forced_before, stall_cycles - stalls_before));
      if (forced == forced_before) fail($sformatf("no forced slot while bank %0d took an insert in every cycle", busy_banks[k]));
      if (stall_cycles - stalls_before != forced - forced_before)
        fail($sformatf("%0d stall cycles but %0d forced slots with bank %0d busy",
                       stall_cycles - stalls_before, forced - forced_before, busy_banks[k]));
    end
    expect_clean(forced);
  endtask

  // Send a frame whose lane 0 hashes to one bank in every word
  task automatic busy_bank_frame(int bank, int words);
    bit [7:0] bytes [$];
    for (int word = 0; word < words; word++) begin
      bit [31:0] value;
      do value = draw(); while (bank_of(xorshift(value)) != bank);
      for (int k = 0; k < 4; k++) bytes.push_back(value[8*k +: 8]);
      random_bytes(bytes, 4);
    end
    send_frame(bytes);
  endtask

  // Scrub reads meet input writes on one row, and lookups meet inserts. Gaps
  // of a few cycles before each frame move the input against the scrubber, so
  // that its window reads land on the row being written.
  task automatic test_collision();
    bit [7:0] bytes [$];
    int frame = 0;
    start_run();
    reg_write(SCRUB_INTERVAL, 1);
    periodic_bytes(bytes, 2048, 8);
    send_frame(bytes);
    while (frame < 4 || frame < 40 && (tb_sram_pkg::collisions_narrow == 0 || tb_sram_pkg::collisions_wide == 0)) begin
      bytes.delete();
      random_bytes(bytes, 4096);
      repeat (frame % 8 + 1) @(posedge clk);
      send_frame(bytes);
      frame++;
    end
    drain();
    note($sformatf("%0d frames, %0d collisions on 512x16 macros, %0d on 512x32 macros", frame + 1,
                   tb_sram_pkg::collisions_narrow, tb_sram_pkg::collisions_wide));
    expect_clean();

    collision_scrub_invalidate_insert();
    collision_scrub_writeback_rebuild();
    rebuild_scan_overtaken();
    rebuild_skips_written_bucket();
  endtask
