// Register and reset tests

  // Expect pslverr and no effect
  task automatic expect_error(bit write, bit [11:0] address);
    bit [31:0] ignored;
    bit error;
    apb_transfer(write, address, 32'hffff_ffff, ignored, error);
    if (!error) fail($sformatf("%s of %03h completed without pslverr", write ? "write" : "read", address));
  endtask

  // Expect the registers of the pclk side at their reset values
  task automatic expect_reset_values();
    reg_expect(CTRL, 1, " (CTRL)");
    reg_expect(SCRUB_INTERVAL, 4, " (SCRUB_INTERVAL)");
    reg_expect(INJECT_CTRL, 0, " (INJECT_CTRL)");
    reg_expect(INJECT_MASK, 0, " (INJECT_MASK)");
    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS)");
    reg_expect(IRQ_ENABLE, 0, " (IRQ_ENABLE)");
  endtask

  // Send one short frame and check its tokens
  task automatic short_frame(int size = 512);
    bit [7:0] bytes [$];
    mixed_bytes(bytes, size);
    send_frame(bytes);
    drain();
  endtask

  // Reset values, access types, pslverr and the interrupt
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped [$] = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h058, 12'h05C,
                                12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h043};
    bit [11:0] read_only [$] = '{STATUS, HASH_CORRECTED, HASH_UNCORRECTABLE, WINDOW_CORRECTED, WINDOW_UNCORRECTABLE,
                                 TRUNCATIONS, REBUILDS_DONE, REBUILDS_DROPPED, FORCED_SLOTS, KEEP_ERRORS};
    int rising;

    start_run();

    // reset values
    expect_reset_values();
    reg_expect(STATUS, 1, " (STATUS after the init sweep)");
    expect_clean(0);
    if (irq !== 1'b0) fail("irq is high after reset");
    report_progress("reset values");

    // read and write, unused bits read 0
    reg_write(CTRL, 32'hffff_fffe);
    reg_expect(CTRL, 0, " (CTRL)");
    reg_write(CTRL, 32'hffff_ffff);
    reg_expect(CTRL, 1, " (CTRL)");
    reg_write(SCRUB_INTERVAL, 32'habcd_1234);
    reg_expect(SCRUB_INTERVAL, 32'h1234, " (SCRUB_INTERVAL)");
    reg_write(SCRUB_INTERVAL, 0);
    reg_expect(SCRUB_INTERVAL, 0, " (SCRUB_INTERVAL)");
    reg_write(SCRUB_INTERVAL, 4);
    reg_write(INJECT_MASK, 32'ha5a5_5a5a);
    reg_expect(INJECT_MASK, 32'ha5a5_5a5a, " (INJECT_MASK)");
    reg_write(INJECT_CTRL, 32'h8000_000e);
    short_frame();
    reg_expect(INJECT_CTRL, 32'h8000_000e, " (INJECT_CTRL armed for a target that never matches)");
    reg_write(IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(IRQ_ENABLE, 32'hff, " (IRQ_ENABLE)");
    reg_write(IRQ_ENABLE, 0);
    report_progress("read and write");

    // pslverr on unmapped addresses and read-only registers
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k]);
      expect_error(1, unmapped[k]);
    end
    foreach (read_only[k]) expect_error(1, read_only[k]);
    reg_expect(STATUS, 1, " (STATUS after refused writes)");
    expect_clean(0);
    reg_expect(CTRL, 1, " (CTRL after refused writes)");
    reg_expect(SCRUB_INTERVAL, 4, " (SCRUB_INTERVAL after refused writes)");
    reg_expect(IRQ_ENABLE, 0, " (IRQ_ENABLE after refused writes)");
    report_progress("pslverr");

    // a keep error raises the status bit within 8 pclk cycles, and irq while enabled
    reg_write(IRQ_ENABLE, 1 << IRQ_KEEP_ERROR);
    fork
      send_word(draw_word(), 8'h0b, 1);
      begin
        while (!(s_tvalid && s_tready === 1'b1)) @(posedge clk);
        rising = 0;
        while (irq !== 1'b1) begin
          @(posedge pclk);
          if (++rising > 12) fail("irq did not rise within 12 pclk cycles of a keep error");
        end
      end
    join
    keep_errors_sent++;
    note($sformatf("irq rose %0d pclk cycles after the keep error", rising));
    reg_write(IRQ_STATUS, 32'h0000_00bf);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("writing 0 to the set bit cleared it");
    reg_write(IRQ_STATUS, 1 << IRQ_KEEP_ERROR);
    reg_expect(IRQ_STATUS, 0, " (IRQ_STATUS after clearing)");
    if (irq !== 1'b0) fail("irq stays high after clearing");

    // a masked bit sets the status but not irq, until it is enabled
    reg_write(IRQ_ENABLE, 0);
    send_word(draw_word(), 8'h00, 0);
    keep_errors_sent++;
    repeat (40) @(posedge clk);
    reg_expect(IRQ_STATUS, 1 << IRQ_KEEP_ERROR, " (IRQ_STATUS with the bit masked)");
    if (irq !== 1'b0) fail("irq is high with its bit masked");
    reg_write(IRQ_ENABLE, 1 << IRQ_KEEP_ERROR);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq did not rise when its bit was enabled");
    reg_write(IRQ_ENABLE, 0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq did not fall when its bit was disabled");
    reg_expect(KEEP_ERRORS, keep_errors_sent, " (KEEP_ERRORS)");
    report_progress("interrupt");

    // counters read while traffic runs
    fork
      short_frame(8000);
      for (int poll = 0; poll < 20; poll++) reg_expect(KEEP_ERRORS, keep_errors_sent, " (KEEP_ERRORS under traffic)");
    join
    expect_clean();
  endtask

  // Assert the clk reset for a number of cycles; what was in flight is lost
  task automatic clk_reset(int cycles);
    rst_n = 0;
    s_tvalid = 0;
    scoreboard.flush();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    words_since_reset = 0;
    rst_n = 1;
  endtask

  task automatic pclk_reset(int cycles);
    preset_n = 0;
    psel = 0;
    penable = 0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    preset_n = 1;
  endtask

  // Zero payload shows whether the clk side has scrubbing enabled
  task automatic expect_scrubbing(bit enabled);
    bit [7:0] bytes [$];
    longint stalls_before = stall_cycles;
    for (int k = 0; k < 1400 * 8; k++) bytes.push_back(8'h00);
    send_frame(bytes);
    drain();
    if (enabled && stall_cycles == stalls_before) fail("no forced slot came, but scrubbing should be enabled");
    if (!enabled && stall_cycles != stalls_before) fail("a forced slot came, but scrubbing should be disabled");
  endtask

  // Each reset alone and together, in traffic and in APB accesses
  task automatic test_resets();
    bit [7:0] bytes [$];
    bit [31:0] value;
    bit error;

    start_run();
    reg_write(SCRUB_INTERVAL, 6);
    reg_write(IRQ_ENABLE, 32'h40);

    // clk reset alone in mid-traffic: the frame is lost, the APB registers stay
    mixed_bytes(bytes, 6000);
    fork
      send_frame(bytes);
      begin
        while (words_since_reset < 300) @(posedge clk);
        #(clk_period * 0.37);
      end
    join_any
    disable fork;
    clk_reset(10);
    wait_init();
    reg_expect(SCRUB_INTERVAL, 6, " (SCRUB_INTERVAL after a clk reset)");
    reg_expect(IRQ_ENABLE, 32'h40, " (IRQ_ENABLE after a clk reset)");
    short_frame();
    expect_clean();
    report_progress("clk reset in traffic");

    // clk reset alone in an APB read that waits for the clk domain
    fork
      apb_transfer(0, KEEP_ERRORS, 0, value, error);
      begin
        repeat (3) @(posedge pclk);
        clk_reset(10);
      end
    join
    if (error) fail("an APB read cut by a clk reset ended with pslverr");
    wait_init();
    short_frame();
    report_progress("clk reset in an APB access");

    // an access in the first cycle after the clk reset must wait and take effect
    rst_n = 0;
    scoreboard.flush();
    repeat (10) @(posedge clk);
    @(posedge pclk);
    words_since_reset = 0;
    rst_n = 1;
    reg_write(SCRUB_INTERVAL, 9);
    reg_expect(SCRUB_INTERVAL, 9, " (written in the first cycle after a clk reset)");
    wait_init();
    short_frame();
    report_progress("access right after a clk reset");

    // pclk reset alone in mid-traffic: the stream goes on, the registers return to reset
    send_word(draw_word(), 8'h05, 0);
    keep_errors_sent++;
    bytes.delete();
    mixed_bytes(bytes, 6000);
    fork
      send_frame(bytes);
      begin
        repeat (200) @(posedge clk);
        pclk_reset(4);
      end
    join
    drain();
    expect_reset_values();
    reg_expect(KEEP_ERRORS, keep_errors_sent, " (KEEP_ERRORS kept through a pclk reset)");
    report_progress("pclk reset in traffic");

    // pclk reset alone in an APB write, then an access in its first cycle
    reg_write(CTRL, 0);
    fork
      apb_transfer(1, SCRUB_INTERVAL, 11, value, error);
      begin
        repeat (2) @(posedge pclk);
        preset_n = 0;
        psel = 0;
        penable = 0;
        repeat (4) @(posedge pclk);
        preset_n = 1;
      end
    join
    reg_expect(SCRUB_INTERVAL, 4, " (read in the first cycle after a pclk reset)");
    reg_expect(CTRL, 1, " (CTRL after a pclk reset)");
    expect_scrubbing(1);
    report_progress("pclk reset in an APB access");

    // both resets at their minimum length, together and overlapping
    reg_write(SCRUB_INTERVAL, 7);
    rst_n = 0;
    preset_n = 0;
    scoreboard.flush();
    repeat (4) @(posedge pclk);
    words_since_reset = 0;
    rst_n = 1;
    preset_n = 1;
    wait_init();
    keep_errors_sent = 0;
    expect_reset_values();
    short_frame();
    expect_clean();

    reg_write(CTRL, 0);
    preset_n = 0;
    repeat (2) @(posedge pclk);
    rst_n = 0;
    scoreboard.flush();
    repeat (2) @(posedge pclk);
    preset_n = 1;
    repeat (2) @(posedge pclk);
    words_since_reset = 0;
    rst_n = 1;
    wait_init();
    expect_reset_values();
    expect_scrubbing(1);
    expect_clean();
    report_progress("both resets");

    // clk reset alone at its minimum length keeps a disabled scrubber disabled
    reg_write(CTRL, 0);
    clk_reset(10);
    wait_init();
    reg_expect(CTRL, 0, " (CTRL after a clk reset)");
    expect_scrubbing(0);
    report_progress("minimum clk reset");
  endtask

  // A reset in each cycle of a control transfer between the clocks
  task automatic test_reset_sweep();
    bit [31:0] value;
    bit error;

    start_run();

    // clk reset at each clk cycle of a CTRL write
    for (int offset = 0; offset < 16; offset++) begin
      bit enable = offset % 2;
      fork
        apb_transfer(1, CTRL, enable, value, error);
        begin
          while (!psel) @(posedge clk);
          repeat (offset) @(posedge clk);
          clk_reset(10);
        end
      join
      if (error) fail($sformatf("CTRL write cut by a clk reset at offset %0d ended with pslverr", offset));
      reg_expect(CTRL, enable, $sformatf(" (CTRL written across a clk reset at offset %0d)", offset));
      wait_init();
      short_frame(256);
      note($sformatf("clk reset at cycle %0d of a CTRL write passed", offset));
    end
    expect_scrubbing(1);
    report_progress("clk reset sweep");

    // pclk reset at each pclk cycle of a CTRL write
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(SCRUB_INTERVAL, 5);
      fork
        apb_transfer(1, CTRL, 0, value, error);
        begin
          while (!psel) @(posedge pclk);
          repeat (offset) @(posedge pclk);
          pclk_reset(4);
        end
      join
      expect_reset_values();
      short_frame(256);
      note($sformatf("pclk reset at cycle %0d of a CTRL write passed", offset));
    end
    expect_scrubbing(1);
    report_progress("pclk reset sweep");

    // both at each offset of a counter read
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_transfer(0, FORCED_SLOTS, 0, value, error);
        begin
          while (!psel) @(posedge pclk);
          repeat (offset) @(posedge pclk);
          rst_n = 0;
          preset_n = 0;
          scoreboard.flush();
          repeat (4) @(posedge pclk);
          words_since_reset = 0;
          rst_n = 1;
          preset_n = 1;
        end
      join
      wait_init();
      expect_reset_values();
      short_frame(256);
      note($sformatf("both resets at cycle %0d of a counter read passed", offset));
    end
    reg_write(CTRL, 0);
    expect_scrubbing(0);
    expect_clean();
    report_progress("reset sweep of both");

    sweep_clk_reset_in_access();
  endtask

  localparam int ACCESS_SWEEP_POINTS = 301;
  localparam int ACCESS_SWEEP_MARGIN_NS = 100;

  // Count pready raised outside an access phase
  int stray_pready = 0;

  task automatic watch_pready();
    forever begin
      @(posedge pclk);
      if (preset_n && pready !== 1'b0 && !(psel && penable)) stray_pready++;
    end
  endtask

  // Assert rst_n alone for 4 pclk periods at an offset from psel rising
  // Offsets end in half a nanosecond, so that the reset never meets an edge of either clock in the same time step
  // and every simulator orders it alike. Stage 0 means the access had ended before the reset, 1 that it ended
  // while rst_n was low, 2 that it was still waiting when rst_n rose.
  task automatic clk_reset_in_access(bit write, bit [11:0] address, bit [31:0] data, realtime offset,
                                     output bit [31:0] read_data, output bit error, output int stage);
    bit [31:0] value;
    bit        refused;
    int        seen = 0;
    fork
      apb_transfer(write, address, data, value, refused);
      begin
        @(posedge psel);
        #(offset);
        if (psel) seen = 1;
        rst_n = 0;
        s_tvalid = 0;
        scoreboard.flush();
        #(4 * pclk_period);
        words_since_reset = 0;
        rst_n = 1;
        if (psel) seen = 2;
      end
    join
    read_data = value;
    error = refused;
    stage = seen;
  endtask

  // Report a wrong answer at a sweep point without ending the sweep
  function automatic bit point_missed(string phase, realtime offset, string what, bit [11:0] address,
                                      bit [31:0] data, bit error, bit check_data, bit [31:0] expected);
    if (error) begin
      note($sformatf("%s: offset %0.1f ns: %s of %03h ended with pslverr", phase, offset, what, address));
      return 1;
    end
    if (check_data && data !== expected) begin
      note($sformatf("%s: offset %0.1f ns: %s of %03h gave %08h, expected %08h",
                     phase, offset, what, address, data, expected));
      return 1;
    end
    return 0;
  endfunction

  // A clk reset at each nanosecond of a control read, then of a control write
  task automatic sweep_clk_reset_in_access();
    bit [31:0] kept [bit [11:0]];
    bit [31:0] value;
    bit        error;
    int        stage;
    int        stages [3];
    int        missed [2];
    realtime   start;
    realtime   length;
    realtime   last_offset = ACCESS_SWEEP_POINTS - 0.5;
    string     phase;

    kept[CTRL] = 0;
    kept[SCRUB_INTERVAL] = 16'h02c7;
    kept[INJECT_MASK] = 32'h5a0f_c3e1;
    foreach (kept[address]) reg_write(address, kept[address]);

    // measure a read that nothing cuts
    fork
      apb_transfer(0, CTRL, 0, value, error);
      begin
        @(posedge psel);
        start = $realtime;
        @(posedge pready);
        length = $realtime - start;
      end
    join
    note($sformatf("a CTRL read takes %0.1f ns from psel to pready", length));
    if (last_offset < length + ACCESS_SWEEP_MARGIN_NS)
      fail($sformatf("the access sweep ends less than %0d ns after pready", ACCESS_SWEEP_MARGIN_NS));

    fork
      watch_pready();
    join_none

    for (int write = 0; write < 2; write++) begin
      phase = write ? "clk_reset_in_write" : "clk_reset_in_read";
      stages = '{0, 0, 0};
      note($sformatf("%s: a clk reset at %0d offsets", phase, ACCESS_SWEEP_POINTS));
      if (write) reg_write(CTRL, 1);
      kept[CTRL] = write;

      // The next point starts as soon as the reads of the last have ended, without waiting for the init sweep,
      // in which the register file takes no part. Most resets therefore fall in the sweep of the one before.
      for (int point = 0; point < ACCESS_SWEEP_POINTS; point++) begin
        realtime   offset = point + 0.5;
        bit [11:0] address = point % 2 ? SCRUB_INTERVAL : CTRL;
        bit [11:0] other = point % 2 ? CTRL : SCRUB_INTERVAL;
        bit [31:0] data = point % 2 ? 32'h0100 + point : (point / 2) % 2;
        int        strays = stray_pready;
        bit        miss = 0;

        // cut the access
        clk_reset_in_access(write, address, data, offset, value, error, stage);
        stages[stage]++;
        if (write) kept[address] = data;
        miss |= point_missed(phase, offset, write ? "the cut write" : "the cut read", address, value, error,
                             !write, kept[address]);

        // read the controls back
        if (write) begin
          apb_transfer(0, address, 0, value, error);
          miss |= point_missed(phase, offset, "the read after the write", address, value, error, 1, kept[address]);
        end
        apb_transfer(0, other, 0, value, error);
        miss |= point_missed(phase, offset, "the next read", other, value, error, 1, kept[other]);

        if (stray_pready != strays) begin
          note($sformatf("%s: offset %0.1f ns: pready rose outside an access phase", phase, offset));
          miss = 1;
        end
        missed[write] += miss;
        if (point % 50 == 0) note($sformatf("%s: offset %0.1f ns done, %0d points missed", phase, offset, missed[write]));
      end

      note($sformatf("%s: %0d of %0d points missed; the access ended before the reset at %0d, in it at %0d, after it at %0d",
                     phase, missed[write], ACCESS_SWEEP_POINTS, stages[0], stages[1], stages[2]));

      // check that the kept controls act
      wait_init();
      foreach (kept[address]) reg_expect(address, kept[address], $sformatf(" (after %s)", phase));
      expect_scrubbing(0);
      report_progress(phase);
    end
    disable fork;

    if (missed[0] || missed[1] || stray_pready)
      fail($sformatf("a clk reset in an access missed at %0d read and %0d write points of %0d each (%0d stray pready)",
                     missed[0], missed[1], ACCESS_SWEEP_POINTS, stray_pready));
  endtask
