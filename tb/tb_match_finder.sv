// Match finder testbench

`timescale 1ns/1ps

module tb_match_finder;

  import mf_model_pkg::*;
  import mf_check_pkg::*;

  localparam int INIT_CYCLES = 512;
  localparam int FORCED_THRESHOLD = 1024;
  localparam int FRAME_END_LATENCY = 32;
  localparam int APB_TIMEOUT = 4000;

  // register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] SCRUB_INTERVAL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] HASH_CORRECTED = 12'h010;
  localparam bit [11:0] HASH_UNCORRECTABLE = 12'h014;
  localparam bit [11:0] WINDOW_CORRECTED = 12'h018;
  localparam bit [11:0] WINDOW_UNCORRECTABLE = 12'h01C;
  localparam bit [11:0] TRUNCATIONS = 12'h020;
  localparam bit [11:0] REBUILDS_DONE = 12'h024;
  localparam bit [11:0] REBUILDS_DROPPED = 12'h028;
  localparam bit [11:0] FORCED_SLOTS = 12'h02C;
  localparam bit [11:0] KEEP_ERRORS = 12'h030;
  localparam bit [11:0] INJECT_CTRL = 12'h040;
  localparam bit [11:0] INJECT_MASK = 12'h044;
  localparam bit [11:0] IRQ_STATUS = 12'h050;
  localparam bit [11:0] IRQ_ENABLE = 12'h054;

  // interrupt bits
  localparam int IRQ_HASH_CORRECTED = 0;
  localparam int IRQ_HASH_UNCORRECTABLE = 1;
  localparam int IRQ_WINDOW_CORRECTED = 2;
  localparam int IRQ_WINDOW_UNCORRECTABLE = 3;
  localparam int IRQ_TRUNCATION = 4;
  localparam int IRQ_REBUILD_DROPPED = 5;
  localparam int IRQ_KEEP_ERROR = 6;
  localparam int IRQ_INJECTION_DONE = 7;

  // clocks and resets
  real  clk_period = 8.0;
  real  pclk_period = 20.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic preset_n = 1;

  // stream input
  logic [63:0] s_tdata = '0;
  logic [7:0]  s_tkeep = '0;
  logic        s_tlast = 0;
  logic        s_tvalid = 0;
  logic        s_tready;

  // token output
  logic [191:0] m_tdata;
  logic [23:0]  m_tkeep;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready = 0;

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // test pins, held low in function
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  match_finder dut (
    .clk(clk), .rst_n(rst_n),
    .s_tdata(s_tdata), .s_tkeep(s_tkeep), .s_tlast(s_tlast), .s_tvalid(s_tvalid), .s_tready(s_tready),
    .m_tdata(m_tdata), .m_tkeep(m_tkeep), .m_tlast(m_tlast), .m_tvalid(m_tvalid), .m_tready(m_tready),
    .pclk(pclk), .preset_n(preset_n),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  mf_model   model = new();
  mf_checker scoreboard = new(model);

  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  bit     failed = 0;

  // run state seen by the monitors
  longint init_end_cycle = -1;
  longint stall_cycles = 0;
  longint last_stall_cycle = -1;
  longint min_stall_gap = 0;
  longint words_accepted = 0;
  longint words_since_reset = 0;
  longint last_accept_cycle = 0;
  longint beats_taken = 0;
  longint last_beat_cycle = 0;
  int     ready_percent = 100;
  bit     ready_hold = 0;
  bit     check_latency = 0;
  bit     stall_counting = 1;
  bit     show_stalls = 0;
  longint stall_count_from = 0;
  int     keep_errors_sent = 0;

  // Stimulus draws its own numbers, so that every simulator sees the same
  // data. The handshake and APB draws keep states of their own, because
  // processes that run in one time step may run in any order.
  bit [31:0] data_state;
  bit [31:0] ready_state;
  bit [31:0] apb_state;

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] draw();
    return next_random(data_state);
  endfunction

  function automatic int draw_range(int high, int low);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit [63:0] draw_word();
    bit [31:0] low = draw();
    return {draw(), low};
  endfunction

  // Report a failure once and end the run
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("[%0t] %s: %s", $time, test_name, text);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  // Generate the clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(pclk_period / 2.0) pclk = ~pclk;

  always @(posedge clk) cycle <= cycle + 1;

  // Take accepted words
  always @(posedge clk) begin
    if (rst_n && s_tvalid && s_tready === 1'b1) begin
      scoreboard.accept(s_tdata, s_tkeep, s_tlast, cycle);
      words_accepted++;
      words_since_reset++;
      last_accept_cycle = cycle;
      if (scoreboard.failed) fail(scoreboard.failure);
    end
  end

  // Count input stalls after the init sweep
  always @(posedge clk) begin
    if (rst_n && init_end_cycle >= 0 && stall_counting && cycle >= stall_count_from
        && s_tvalid && s_tready !== 1'b1) begin
      stall_cycles++;
      if (show_stalls && stall_cycles <= 40)
        note($sformatf("s_tready low at cycle %0d, %0d cycles after the previous stall, word %0d waiting",
                       cycle - init_end_cycle, last_stall_cycle < 0 ? 0 : cycle - last_stall_cycle, words_since_reset));
      if (last_stall_cycle >= 0 && (min_stall_gap == 0 || cycle - last_stall_cycle < min_stall_gap))
        min_stall_gap = cycle - last_stall_cycle;
      last_stall_cycle = cycle;
    end
  end

  // Take output beats
  always @(posedge clk) begin
    if (rst_n && m_tvalid === 1'b1 && m_tready) begin
      scoreboard.beat(m_tdata, m_tkeep, m_tlast);
      beats_taken++;
      last_beat_cycle = cycle;
      if (scoreboard.failed) fail(scoreboard.failure);
      if (m_tlast && check_latency && cycle - scoreboard.last_completed_cycle > FRAME_END_LATENCY)
        fail($sformatf("frame %0d ended %0d cycles after its last word, more than %0d",
                       scoreboard.frames_done, cycle - scoreboard.last_completed_cycle, FRAME_END_LATENCY));
    end
  end

  // Drive m_tready
  always @(posedge clk) begin
    if (ready_hold) m_tready <= 0;
    else if (ready_percent >= 100) m_tready <= 1;
    else m_tready <= (next_random(ready_state) % 100 < ready_percent);
  end

  // Check output stability while stalled
  logic         held_valid = 0;
  logic [191:0] held_data;
  logic [23:0]  held_keep;
  logic         held_last;
  always @(posedge clk) begin
    if (rst_n && held_valid && (m_tvalid !== 1'b1 || m_tdata !== held_data || m_tkeep !== held_keep || m_tlast !== held_last))
      fail("m_tvalid, m_tdata, m_tkeep or m_tlast changed while m_tready was low");
    held_valid <= rst_n && m_tvalid === 1'b1 && !m_tready;
    held_data <= m_tdata;
    held_keep <= m_tkeep;
    held_last <= m_tlast;
  end

  // Check input stability while stalled
  logic        input_held = 0;
  logic [63:0] input_data;
  logic [7:0]  input_keep;
  logic        input_last;
  always @(posedge clk) begin
    if (rst_n && input_held && (!s_tvalid || s_tdata !== input_data || s_tkeep !== input_keep || s_tlast !== input_last))
      fail("the stream driver changed a word before it was taken");
    input_held <= rst_n && s_tvalid && s_tready !== 1'b1;
    input_data <= s_tdata;
    input_keep <= s_tkeep;
    input_last <= s_tlast;
  end

  // Time the init sweep after each clk reset
  longint released_at = -1;
  longint init_length = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      released_at = -1;
      init_end_cycle = -1;
    end else begin
      if (released_at < 0) released_at = cycle;
      if (init_end_cycle < 0 && s_tready === 1'b1) begin
        init_end_cycle = cycle;
        init_length = cycle - released_at;
        if (init_length < INIT_CYCLES) fail($sformatf("s_tready rose %0d cycles after reset, inside the init sweep", init_length));
      end
      if (init_end_cycle < 0 && cycle - released_at > INIT_CYCLES + 64) fail("s_tready did not rise after the init sweep");
    end
  end

  // Check outputs held in reset
  int clk_reset_cycles = 0;
  always @(posedge clk) begin
    clk_reset_cycles <= rst_n ? 0 : clk_reset_cycles + 1;
    if (!rst_n && clk_reset_cycles > 0 && (s_tready !== 1'b0 || m_tvalid !== 1'b0))
      fail("s_tready or m_tvalid is not low in reset");
  end

  int pclk_reset_cycles = 0;
  always @(posedge pclk) begin
    pclk_reset_cycles <= preset_n ? 0 : pclk_reset_cycles + 1;
    if (!preset_n && pclk_reset_cycles > 0 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0 || irq !== 1'b0))
      fail("pready, pslverr, prdata or irq is not low in reset");
  end

  // Check the test outputs
  always @(posedge clk) if (rst_n && scan_out !== '0) fail("scan_out is not low");

  // ---------------------------------------------------------------- stream driver

  // Offer one word and wait until it is taken. Inputs change on the falling
  // edge so that no process at the rising edge can see them change.
  realtime driver_at = -1;
  task automatic send_word(bit [63:0] data, bit [7:0] keep, bit last, int gap_after = 0);
    if ($realtime != driver_at) @(negedge clk);
    s_tdata = data;
    s_tkeep = keep;
    s_tlast = last;
    s_tvalid = 1;
    @(posedge clk);
    while (s_tready !== 1'b1) begin
      @(posedge clk);
      if (!ready_hold && init_end_cycle >= 0 && cycle - last_accept_cycle > 40000 && cycle - last_beat_cycle > 40000)
        fail($sformatf("no word taken and no beat given for 40000 cycles (word %0d waiting)", words_since_reset));
    end
    @(negedge clk);
    s_tvalid = 0;
    repeat (gap_after) @(negedge clk);
    driver_at = $realtime;
  endtask

  // Send bytes as one frame; gap_percent gives idle cycles between words
  task automatic send_frame(const ref bit [7:0] bytes [$], input int gap_percent = 0, input int first_gap = 0);
    int words = (bytes.size() + 7) / 8;
    if (words == 0) words = 1;
    for (int word = 0; word < words; word++) begin
      bit [63:0] data = '0;
      bit [7:0]  keep = '0;
      int gap = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (word * 8 + lane < bytes.size()) begin
          data[8*lane +: 8] = bytes[word * 8 + lane];
          keep[lane] = 1;
        end else begin
          data[8*lane +: 8] = 8'(draw());
        end
      end
      if (word == 0) gap = first_gap;
      else if (gap_percent > 0 && draw_range(99, 0) < gap_percent) gap = draw_range(3, 1);
      if (word == words - 1) gap = 0;
      send_word(data, keep, word == words - 1, gap);
    end
  endtask

  // Send whole words of a frame from bytes; the frame stays open unless it ends here
  task automatic send_words(const ref bit [7:0] bytes [$], input int first, input int count, input bit ends = 0);
    for (int word = first; word < first + count; word++) begin
      bit [63:0] data;
      for (int lane = 0; lane < 8; lane++) data[8*lane +: 8] = bytes[8*word + lane];
      send_word(data, 8'hff, ends && word == first + count - 1);
    end
  endtask

  // Wait until every accepted word has come out
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!scoreboard.drained()) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("output not drained after %0d cycles (%0d frames open, %0d tokens expected)",
                                           limit, scoreboard.frames.size(), model.expected.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- data

  function automatic void random_bytes(ref bit [7:0] bytes [$], input int count, input int alphabet = 256);
    for (int k = 0; k < count; k++) bytes.push_back(8'(draw_range(alphabet - 1, 0)));
  endfunction

  function automatic void periodic_bytes(ref bit [7:0] bytes [$], input int count, input int period);
    bit [7:0] pattern [$];
    random_bytes(pattern, period);
    for (int k = 0; k < count; k++) bytes.push_back(pattern[k % period]);
  endfunction

  // Text-like data: random runs and copies from earlier in the frame
  function automatic void mixed_bytes(ref bit [7:0] bytes [$], input int count);
    int start = bytes.size();
    while (bytes.size() < start + count) begin
      int run = draw_range(40, 3);
      int have = bytes.size() - start;
      if (have > 16 && draw_range(99, 0) < 70) begin
        int distance = draw_range((have < 8000) ? have : 8000, 1);
        if (draw_range(3, 0) == 0) run = draw_range(300, 20);
        for (int k = 0; k < run && bytes.size() < start + count; k++) bytes.push_back(bytes[bytes.size() - distance]);
      end else begin
        for (int k = 0; k < run && bytes.size() < start + count; k++) bytes.push_back(8'(draw_range(255, 32)));
      end
    end
  endfunction

  // ---------------------------------------------------------------- APB master

  bit apb_aborted;

  // One APB3 transfer; a pclk reset abandons it
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data, output bit error);
    int waited = 0;
    apb_aborted = 0;
    read_data = '0;
    error = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : next_random(apb_state);
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    while (pready !== 1'b1 && preset_n) begin
      @(posedge pclk);
      if (++waited > APB_TIMEOUT) fail($sformatf("APB access to %03h waits over %0d cycles", address, APB_TIMEOUT));
    end
    if (!preset_n) apb_aborted = 1;
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 0;
    penable = 0;
    repeat (next_random(apb_state) % 3) @(negedge pclk);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    apb_transfer(1, address, data, ignored, error);
    if (error) fail($sformatf("write of %08h to %03h gave pslverr", data, address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(0, address, 0, data, error);
    if (error) fail($sformatf("read of %03h gave pslverr", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %03h%s reads %08h, expected %08h", address, what, data, expected));
  endtask

  // ---------------------------------------------------------------- run control

  // Pull both resets low, after time 0 so that every flip-flop sees the edge
  // of its asynchronous reset, even one behind a clock gate that starts closed
  task automatic power_on();
    #1;
    note($sformatf("ports before reset: s_tready %b, m_tvalid %b, m_tdata %h, pready %b, prdata %h, irq %b",
                   s_tready, m_tvalid, m_tdata[63:0], pready, prdata, irq));
    rst_n = 0;
    preset_n = 0;
    s_tvalid = 0;
    psel = 0;
    penable = 0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    scoreboard.flush();
    words_since_reset = 0;
    rst_n = 1;
    preset_n = 1;
  endtask

  // Reset both domains, then wait for the init sweep
  task automatic start_run();
    power_on();
    wait_init();
  endtask

  // Wait for the end of the init sweep
  task automatic wait_init();
    while (init_end_cycle < 0) @(posedge clk);
    note($sformatf("init sweep ended %0d cycles after reset", init_length));
  endtask

  // Check that error-free traffic left every error counter at zero
  task automatic expect_clean(int forced = -1);
    reg_expect(HASH_CORRECTED, 0, " (HASH_CORRECTED)");
    reg_expect(HASH_UNCORRECTABLE, 0, " (HASH_UNCORRECTABLE)");
    reg_expect(WINDOW_CORRECTED, 0, " (WINDOW_CORRECTED)");
    reg_expect(WINDOW_UNCORRECTABLE, 0, " (WINDOW_UNCORRECTABLE)");
    reg_expect(TRUNCATIONS, 0, " (TRUNCATIONS)");
    reg_expect(REBUILDS_DONE, 0, " (REBUILDS_DONE)");
    reg_expect(REBUILDS_DROPPED, 0, " (REBUILDS_DROPPED)");
    reg_expect(KEEP_ERRORS, keep_errors_sent, " (KEEP_ERRORS)");
    if (forced >= 0) reg_expect(FORCED_SLOTS, forced, " (FORCED_SLOTS)");
  endtask

  task automatic report_progress(string what);
    note($sformatf("%s: %0d words in, %0d beats, %0d tokens, %0d frames out", what,
                   words_accepted, beats_taken, scoreboard.tokens_seen, scoreboard.frames_done));
  endtask

  // ---------------------------------------------------------------- tests

  `include "tb_tests_stream.svh"
  `include "tb_tests_errors.svh"
  `include "tb_tests_protocol.svh"
  `include "tb_tests_control.svh"
  `include "tb_tests_rebuild.svh"

  // Watchdog and heartbeat
  localparam int WATCHDOG_CYCLES = 250_000;
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES));
    if (cycle % 20000 == 0 && cycle > 0)
      note($sformatf("cycle %0d: %0d words in, %0d beats out, s_tready %b, m_tvalid %b",
                     cycle, words_accepted, beats_taken, s_tready, m_tvalid));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
    ready_state = data_state ^ 32'h5bd1_e995;
    apb_state = data_state ^ 32'h68e3_1da4;
    $timeformat(-9, 1, " ns", 0);
    note($sformatf("seed %0d, clk %0.2f ns, pclk %0.2f ns", seed, clk_period, pclk_period));
    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "frames":        test_frames();
      "long_matches":  test_long_matches();
      "stalls":        test_stalls();
      "forced":        test_forced();
      "collision":     test_collision();
      "hash_errors":   test_hash_errors();
      "window_errors": test_window_errors();
      "registers":     test_registers();
      "resets":        test_resets();
      "reset_sweep":   test_reset_sweep();
      default:         fail($sformatf("no test named %s", test_name));
    endcase
    if (scoreboard.failed) fail(scoreboard.failure);
    report_progress("done");
    $display("BENCH PASS");
    $finish;
  end

endmodule
