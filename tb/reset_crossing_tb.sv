// Clock reset across the clk-pclk crossings

`timescale 1ns/1ps

module reset_crossing_tb;

  import mf_model_pkg::xorshift;
  import mf_model_pkg::bank_of;
  import mf_model_pkg::index_of;

  localparam real CLK_PERIOD = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real FRAME = 40.0;
  localparam int RESET_CYCLES = 12;
  localparam int APB_LIMIT = 600;
  localparam int INIT_LIMIT = 2000;
  localparam int POLL_LIMIT = 60;
  localparam int KINDS_LIMIT = 400;
  localparam int SETTLE_CYCLES = 16;
  localparam real ARM_AFTER_RELEASE = 200.0;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] SCRUB_INTERVAL = 12'h004;
  localparam bit [11:0] HASH_CORRECTED = 12'h010;
  localparam bit [11:0] HASH_UNCORRECTABLE = 12'h014;
  localparam bit [11:0] WINDOW_CORRECTED = 12'h018;
  localparam bit [11:0] WINDOW_UNCORRECTABLE = 12'h01C;
  localparam bit [11:0] TRUNCATIONS = 12'h020;
  localparam bit [11:0] REBUILDS_DROPPED = 12'h028;
  localparam bit [11:0] KEEP_ERRORS = 12'h030;
  localparam bit [11:0] INJECT_CTRL = 12'h040;
  localparam bit [11:0] INJECT_MASK = 12'h044;
  localparam bit [11:0] IRQ_STATUS = 12'h050;
  localparam bit [11:0] IRQ_ENABLE = 12'h054;

  localparam bit [7:0] ALL_KINDS = 8'hff;
  localparam bit [7:0] INJECTION_ONLY = 8'h80;
  localparam bit [15:0] KINDS_INTERVAL = 16'd32;
  localparam bit [31:0] ACCESS_MASK = 32'h5a5a_0ff0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic preset_n = 1;

  logic [63:0] s_tdata = '0;
  logic [7:0] s_tkeep = '0;
  logic s_tlast = 0;
  logic s_tvalid = 0;
  logic s_tready;
  logic [191:0] m_tdata;
  logic [23:0] m_tkeep;
  logic m_tlast;
  logic m_tvalid;

  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  match_finder dut (
    .clk(clk), .rst_n(rst_n),
    .s_tdata(s_tdata), .s_tkeep(s_tkeep), .s_tlast(s_tlast), .s_tvalid(s_tvalid), .s_tready(s_tready),
    .m_tdata(m_tdata), .m_tkeep(m_tkeep), .m_tlast(m_tlast), .m_tvalid(m_tvalid), .m_tready(1'b1),
    .pclk(pclk), .preset_n(preset_n),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Run both clocks in one phase, which repeats every FRAME
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Read the two flip-flops of each event bit
  // They are only read, to tell whether a point had an odd number of toggles behind it. Both hold 1 after one.
  wire [7:0] event_seen = {
    dut.\u_regs.u_event_handshake.request_seen[7] , dut.\u_regs.u_event_handshake.request_seen[6] ,
    dut.\u_regs.u_event_handshake.request_seen[5] , dut.\u_regs.u_event_handshake.request_seen[4] ,
    dut.\u_regs.u_event_handshake.request_seen[3] , dut.\u_regs.u_event_handshake.request_seen[2] ,
    dut.\u_regs.u_event_handshake.request_seen[1] , dut.\u_regs.u_event_handshake.request_seen[0] };
  wire [7:0] event_synchronized = {
    dut.\u_regs.u_event_handshake.g_bit[7].u_request_sync.stage2 , dut.\u_regs.u_event_handshake.g_bit[6].u_request_sync.stage2 ,
    dut.\u_regs.u_event_handshake.g_bit[5].u_request_sync.stage2 , dut.\u_regs.u_event_handshake.g_bit[4].u_request_sync.stage2 ,
    dut.\u_regs.u_event_handshake.g_bit[3].u_request_sync.stage2 , dut.\u_regs.u_event_handshake.g_bit[2].u_request_sync.stage2 ,
    dut.\u_regs.u_event_handshake.g_bit[1].u_request_sync.stage2 , dut.\u_regs.u_event_handshake.g_bit[0].u_request_sync.stage2 };

  // Read the two registers that an access's completion sets and clears
  wire completion_ready = dut.\u_regs.pready_q$_DFF_PP0_ .Q;
  wire completion_pending = dut.\u_regs.access_pending$_DFFE_PP0P_ .Q;

  // Read the injection's toggle and status bit
  // The toggle shows when the event leaves clk, and irq must follow the status bit while the event arrives.
  wire injection_toggle = dut.\u_regs.u_event_handshake.request_toggle[7] ;
  wire injection_status = dut.\u_regs.irq_status[7] ;

  function automatic bit [7:0] armed_bits();
    for (int i = 0; i < 8; i++) armed_bits[i] = event_seen[i] === 1'b1 && event_synchronized[i] === 1'b1;
  endfunction

  // ---------------------------------------------------------------- results

  string part = "events";
  string point = "power-on";
  int points = 0;
  int failed_points = 0;
  int failures = 0;
  int point_failures = 0;
  bit watch_irq = 0;
  bit watch_pready = 0;
  bit watch_arrival = 0;
  real irq_rose = 0;
  real toggled_at = 0;

  function automatic void fault(string text);
    failures++;
    point_failures++;
    $display("reset_crossing: %s: FAIL %s", point, text);
  endfunction

  function automatic void start_point(string name);
    point = name;
    point_failures = 0;
    points++;
  endfunction

  function automatic void end_point(string outcome);
    if (point_failures) failed_points++;
    $display("reset_crossing: %s: %s, %s", point, point_failures ? "FAIL" : "pass", outcome);
  endfunction

  always @(irq) if (watch_irq && irq !== 1'b0) fault($sformatf("irq went to %b at %0.3f ns", irq, $realtime));
  always @(posedge irq) irq_rose = $realtime;
  always @(posedge injection_toggle) if (toggled_at == 0) toggled_at = $realtime;

  always @(negedge pclk) begin
    if (watch_arrival && irq !== injection_status) begin
      fault($sformatf("irq is %b and irq_status[7] %b at %0.3f ns", irq, injection_status, $realtime));
      watch_arrival = 0;
    end
  end

  always @(posedge pclk) begin
    if (watch_pready && $isunknown({pready, pslverr, prdata})) fault("pready, pslverr or prdata unknown");
    else if (watch_pready && pready && !(psel && penable)) fault($sformatf("pready at %0.3f ns without a transfer", $realtime));
  end

  // ---------------------------------------------------------------- time

  function automatic real frame_phase();
    return $realtime - FRAME * $floor($realtime / FRAME);
  endfunction

  // Wait for the start of the next frame, a falling edge of both clocks
  task automatic to_frame_start();
    #(FRAME - frame_phase());
  endtask

  real released_at = 0;

  // Release the resets at a frame start, 4 ns from every clk edge and 10 ns from every pclk edge
  task automatic release_resets();
    to_frame_start();
    rst_n = 1;
    preset_n = 1;
    released_at = $realtime;
  endtask

  // Wait for a fixed time after the last release, a frame start
  // An injection armed there finds the resend and the init sweep at the same step in every point.
  task automatic to_arm_time();
    if ($realtime > released_at + ARM_AFTER_RELEASE) fault($sformatf("an injection is late, %0.1f ns after the release", $realtime - released_at));
    else #(released_at + ARM_AFTER_RELEASE - $realtime);
  endtask

  // Assert rst_n alone an offset before a pclk edge, hold it and release it
  task automatic clk_reset_before_edge(real offset, output real asserted);
    real edge_time = FRAME * ($floor(($realtime + offset) / FRAME) + 2.0) + PCLK_PERIOD / 2.0;
    #(edge_time - offset - $realtime);
    rst_n = 0;
    asserted = $realtime;
    repeat (RESET_CYCLES) @(posedge clk);
    release_resets();
  endtask

  // ---------------------------------------------------------------- APB

  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Drive a write of INJECT_MASK with new data onto the idle bus
  // A command built from the bus after the transfer has ended would write it into the controls.
  function automatic void idle_bus();
    psel = 0;
    penable = 0;
    paddr = INJECT_MASK;
    pwrite = 1;
    pwdata = draw();
  endfunction

  // One APB3 transfer, started at the next falling pclk edge, or at once where the caller stands on one
  task automatic apb(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                     output bit answered, input bit now = 0);
    int waited = 0;
    if (!now) @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < APB_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    answered = pready === 1'b1;
    read_data = prdata;
    if (!answered) fault($sformatf("%s of %03h not answered in %0d pclk cycles", write ? "write" : "read", address, APB_LIMIT));
    else if (pslverr) fault($sformatf("%s of %03h gave pslverr", write ? "write" : "read", address));
    @(negedge pclk);
    idle_bus();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit answered;
    apb(1, address, data, ignored, answered);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit answered;
    apb(0, address, 0, data, answered);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fault($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // Poll IRQ_STATUS until every bit of a set is high
  task automatic wait_status(bit [7:0] bits, int limit, output bit [31:0] status);
    int polls = 0;
    do begin
      if (polls) repeat (8) @(posedge pclk);
      reg_read(IRQ_STATUS, status);
    end while ((status[7:0] & bits) != bits && ++polls < limit);
    if ((status[7:0] & bits) != bits) fault($sformatf("IRQ_STATUS %02h lacks bits %02h of the events made", status[7:0], bits));
  endtask

  // ---------------------------------------------------------------- stream and injections

  task automatic wait_init();
    int waited = 0;
    while (s_tready !== 1'b1 && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (s_tready !== 1'b1) fault($sformatf("s_tready not high %0d cycles after reset", INIT_LIMIT));
  endtask

  task automatic send_word(bit [63:0] data, bit [7:0] keep, bit last);
    int waited = 0;
    @(negedge clk);
    s_tdata = data;
    s_tkeep = keep;
    s_tlast = last;
    s_tvalid = 1;
    @(posedge clk);
    while (s_tready !== 1'b1 && waited < INIT_LIMIT) begin
      waited++;
      @(posedge clk);
    end
    if (s_tready !== 1'b1) fault("a word was not taken");
    @(negedge clk);
    s_tvalid = 0;
    s_tlast = 0;
  endtask

  task automatic arm(int target, bit [31:0] mask);
    reg_write(INJECT_MASK, mask);
    reg_write(INJECT_CTRL, 32'h8000_0000 | target);
  endtask

  task automatic wait_injected();
    bit [31:0] value;
    int polls = 0;
    do reg_read(INJECT_CTRL, value);
    while (value[31] && ++polls < POLL_LIMIT);
    if (value[31]) fault("an armed injection never happened");
  endtask

  // Buckets that the strings of one pass have taken
  bit [511:0] taken [8];

  function automatic void take_string(bit [31:0] value);
    bit [31:0] hashed = xorshift(value);
    taken[bank_of(hashed)][index_of(hashed)] = 1;
  endfunction

  // A string of a bank and bucket
  function automatic bit [31:0] string_for(int bank, int index);
    bit [31:0] value;
    bit [31:0] hashed;
    do begin
      value = draw();
      hashed = xorshift(value);
    end while (bank_of(hashed) != bank || index_of(hashed) != index);
    take_string(value);
    return value;
  endfunction

  // Words whose strings keep off bucket 0 and off every bucket taken, so that no lookup of the pass finds a
  // candidate and no write reaches a bucket with an injected error
  function automatic void clean_frame(output bit [63:0] words [4]);
    bit [7:0] bytes [32];
    bit clean;
    do begin
      bit [511:0] kept [8] = taken;
      clean = 1;
      foreach (bytes[k]) bytes[k] = 8'(draw());
      for (int k = 0; k + 3 < 32 && clean; k++) begin
        bit [31:0] hashed = xorshift({bytes[k + 3], bytes[k + 2], bytes[k + 1], bytes[k]});
        clean = index_of(hashed) != 0 && !kept[bank_of(hashed)][index_of(hashed)];
        kept[bank_of(hashed)][index_of(hashed)] = 1;
      end
      if (clean) taken = kept;
    end while (!clean);
    foreach (words[w]) for (int k = 0; k < 8; k++) words[w][8*k +: 8] = bytes[8*w + k];
  endfunction

  // A four-byte frame, whose only string goes to one bucket
  task automatic send_string(bit [31:0] value);
    send_word({draw(), value}, 8'h0f, 1);
  endtask

  // ---------------------------------------------------------------- events

  localparam bit [11:0] COUNTER_ADDRESSES [7] = '{HASH_CORRECTED, HASH_UNCORRECTABLE, WINDOW_CORRECTED,
                                                  WINDOW_UNCORRECTABLE, TRUNCATIONS, REBUILDS_DROPPED, KEEP_ERRORS};
  localparam string COUNTER_NAMES [7] = '{"HASH_CORRECTED", "HASH_UNCORRECTABLE", "WINDOW_CORRECTED",
                                          "WINDOW_UNCORRECTABLE", "TRUNCATIONS", "REBUILDS_DROPPED", "KEEP_ERRORS"};

  // Make every kind of event after a clk reset, each an odd number of times
  // Six four-byte frames put a single error into bucket 0 of hash bank 0 and double errors into bucket 0 of
  // banks 1 to 5. Words 6 to 9 form the last frame: word 6 takes a single error in row 3 of window bank 0, word 7
  // a double error in row 3 of bank 1, word 8 an injection without an error, and word 9 has a hole in its keep.
  // The truncation counts only while the double error's frame is the newest, so no frame may follow it. The
  // scrubber waits at its first step until CTRL is written, and then steps KINDS_INTERVAL cycles apart, so each
  // error gets a toggle of its own. The double errors fill the four rebuild slots and the fifth is dropped.
  // The nine injections give bit 7 an odd count.
  task automatic make_all_kinds(bit show_counts);
    bit [63:0] words [4];
    bit [31:0] status;
    bit [31:0] value;
    foreach (taken[bank]) taken[bank] = '0;
    wait_init();

    for (int bank = 0; bank < 6; bank++) begin
      arm(bank, bank == 0 ? 32'h0000_0001 : 32'h0000_0011);
      send_string(string_for(bank, 0));
      wait_injected();
    end

    clean_frame(words);
    arm(8, 32'h0000_0001);
    send_word(words[0], 8'hff, 0);
    wait_injected();
    arm(11, 32'h0000_0003);
    send_word(words[1], 8'hff, 0);
    wait_injected();
    arm(9, 32'h0000_0000);
    send_word(words[2], 8'hff, 0);
    wait_injected();
    send_word(words[3], 8'h0b, 1);

    reg_write(CTRL, 1);
    wait_status(ALL_KINDS, KINDS_LIMIT, status);
    reg_write(CTRL, 0);

    if (show_counts) begin
      string counts = "";
      foreach (COUNTER_ADDRESSES[k]) begin
        reg_read(COUNTER_ADDRESSES[k], value);
        counts = {counts, $sformatf(" %s %0d", COUNTER_NAMES[k], value)};
      end
      $display("reset_crossing: %s: counters%s", point, counts);
    end
  endtask

  // Arm an injection, which the init sweep takes at once
  task automatic make_injection();
    bit [31:0] status;
    reg_write(INJECT_CTRL, 32'h8000_0000);
    wait_status(INJECTION_ONLY, POLL_LIMIT, status);
  endtask

  // Clear the status and the crossing's toggles, the latter with a reset of clk alone
  task automatic clear_events();
    reg_write(IRQ_STATUS, 32'h0000_00ff);
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fault("irq is high after IRQ_STATUS was cleared");
    watch_irq = 1;
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    release_resets();
  endtask

  real event_sent;
  real event_done;

  // Time from an injection armed after a clk reset to the pclk edge at which IRQ_STATUS takes it
  task automatic time_event(output real done);
    bit [31:0] ignored;
    bit answered;
    real started;
    int waited = 0;
    to_arm_time();
    started = $realtime;
    irq_rose = 0;
    toggled_at = 0;
    watch_arrival = 1;
    apb(1, INJECT_CTRL, 32'h8000_0000, ignored, answered, 1);
    while (irq_rose == 0 && waited++ < POLL_LIMIT) @(posedge pclk);
    watch_arrival = 0;
    if (irq_rose == 0 || toggled_at == 0) fault($sformatf("no irq within %0d pclk cycles of an injection", POLL_LIMIT));
    event_sent = toggled_at - started;
    done = PCLK_PERIOD * $floor((irq_rose - PCLK_PERIOD / 2.0) / PCLK_PERIOD) + PCLK_PERIOD / 2.0 - started;
    $display("reset_crossing: an injection's event leaves clk %0.3f ns and reaches IRQ_STATUS %0.1f ns after its write starts",
             event_sent, done);
    clear_events();
  endtask

  // Arm an injection and assert rst_n alone an offset before the edge at which IRQ_STATUS takes its event
  // The reset may drop the event, and a write that it cuts arms the injection again, but irq must follow the
  // status bit in every cycle.
  task automatic arrival_point(real offset);
    bit [31:0] ignored;
    bit [31:0] status;
    bit answered;
    real started;
    real asserted;
    real sent;

    watch_irq = 0;
    to_arm_time();
    started = $realtime;
    irq_rose = 0;
    toggled_at = 0;
    watch_arrival = 1;
    fork
      apb(1, INJECT_CTRL, 32'h8000_0000, ignored, answered, 1);
      begin
        #(event_done - offset);
        rst_n = 0;
        asserted = $realtime;
        repeat (RESET_CYCLES) @(posedge clk);
        release_resets();
      end
    join
    repeat (SETTLE_CYCLES) @(posedge pclk);
    watch_arrival = 0;
    sent = toggled_at - started;
    if (toggled_at != 0 && toggled_at < asserted && (sent > event_sent + 0.001 || sent < event_sent - 0.001))
      fault($sformatf("the event left clk %0.3f ns after the write started, %0.3f ns in the timed run", sent, event_sent));

    reg_read(IRQ_STATUS, status);
    if (status[7:0] & ~INJECTION_ONLY) fault($sformatf("IRQ_STATUS reads %02h after an injection", status[7:0]));
    if (irq !== status[7]) fault($sformatf("irq is %b with IRQ_STATUS %02h", irq, status[7:0]));
    clear_events();
    end_point($sformatf("rst_n at %0.3f ns, %s, IRQ_STATUS %02h after", asserted,
                        irq_rose == 0 ? "irq stayed low" : $sformatf("irq rose at %0.3f ns", irq_rose), status[7:0]));
  endtask

  // Clear the status, then assert rst_n alone an offset before a pclk edge
  task automatic reset_point(real offset, bit [7:0] expected, bit make_all);
    bit [31:0] status;
    bit [7:0] armed;
    real asserted;

    watch_irq = 0;
    if (make_all) make_all_kinds(points == 1);
    else make_injection();

    reg_write(IRQ_STATUS, 32'h0000_00ff);
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fault("irq is high after IRQ_STATUS was cleared");
    armed = armed_bits();
    if (armed != expected) fault($sformatf("bits %02h hold an odd number of toggles, expected %02h", armed, expected));

    watch_irq = 1;
    clk_reset_before_edge(offset, asserted);
    reg_read(IRQ_STATUS, status);
    if (status[7:0] != 0) fault($sformatf("IRQ_STATUS reads %02h after the reset", status[7:0]));
    end_point($sformatf("rst_n at %0.3f ns, bits %02h held their toggles, IRQ_STATUS %02h after", asserted, armed, status[7:0]));
  endtask

  // ---------------------------------------------------------------- accesses

  real write_done;
  real read_done;

  // Time from the start of an access at a frame start to the pclk edge at which it completes
  task automatic time_access(bit write, bit [15:0] value, output real done);
    bit [31:0] data;
    bit answered;
    real started;
    reg_expect(CTRL, 0, "CTRL");
    to_frame_start();
    started = $realtime;
    apb(write, SCRUB_INTERVAL, value, data, answered, 1);
    done = $realtime - PCLK_PERIOD / 2.0 - PCLK_PERIOD - started;
    $display("reset_crossing: %s of SCRUB_INTERVAL completes %0.1f ns after its start", write ? "write" : "read", done);
  endtask

  // Start an access at a frame start and assert rst_n alone an offset before the edge at which it completes
  task automatic access_point(real offset, bit write, bit [15:0] value, ref bit [15:0] interval);
    bit [31:0] data;
    bit answered;
    real started;
    real asserted;
    real answered_at;
    string outcome;
    bit took_ready;
    bit took_pending;

    reg_expect(CTRL, 0, "CTRL");
    to_frame_start();
    started = $realtime;
    fork
      begin
        apb(write, SCRUB_INTERVAL, value, data, answered, 1);
        answered_at = $realtime - PCLK_PERIOD / 2.0 - PCLK_PERIOD - started;
      end
      begin
        #((write ? write_done : read_done) - offset);
        rst_n = 0;
        asserted = $realtime;
        repeat (RESET_CYCLES) @(posedge clk);
        release_resets();
      end
      begin
        #((write ? write_done : read_done) + 5.0);
        took_ready = completion_ready === 1'b1;
        took_pending = completion_pending === 1'b0;
      end
    join

    if (write) interval = value;
    else if (answered && data[15:0] !== interval) fault($sformatf("SCRUB_INTERVAL read %04h, expected %04h", data[15:0], interval));
    if (took_ready != took_pending) fault($sformatf("the completion split, pready_q took it %0d, access_pending %0d", took_ready, took_pending));
    outcome = answered_at <= (write ? write_done : read_done) ? "completed before the reset" : "issued again after the resend";

    reg_expect(CTRL, 0, "CTRL");
    reg_expect(SCRUB_INTERVAL, interval, "SCRUB_INTERVAL");
    reg_expect(INJECT_MASK, ACCESS_MASK, "INJECT_MASK");
    if (point_failures) begin
      reg_write(SCRUB_INTERVAL, interval);
      reg_write(INJECT_MASK, ACCESS_MASK);
    end
    end_point($sformatf("rst_n at %0.3f ns, %s, completion taken by pready_q %0d, by access_pending %0d",
                        asserted, outcome, took_ready, took_pending));
  endtask

  // ---------------------------------------------------------------- run

  // Windows of the sweep, in ps before a pclk edge
  real window_from [$];
  real window_to [$];
  string windows_shown = "";

  // Read the windows from a list FROM:TO[,FROM:TO...]
  function automatic bit read_windows(string text);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        real from;
        real to;
        if ($sscanf(text.substr(start, i - 1), "%f:%f", from, to) != 2 || to < from) return 0;
        window_from.push_back(from);
        window_to.push_back(to);
        windows_shown = {windows_shown, windows_shown == "" ? "" : " and ", $sformatf("%0.0f to %0.0f", from, to)};
        start = i + 1;
      end
    end
    return 1;
  endfunction

  initial begin
    static string windows = "";
    static real step_ps = 25;
    static int limit_us = 20000;
    static int slice = 0;
    static int slices = 1;
    static int step = 0;
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("windows_ps=%s", windows));
    void'($value$plusargs("step_ps=%f", step_ps));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("slice=%d", slice));
    void'($value$plusargs("slices=%d", slices));
    fork
      begin
        #(limit_us * 1000.0);
        fault($sformatf("the run did not end within %0d us", limit_us));
        $display("RESET CROSSING FAIL");
        $finish;
      end
    join_none

    if (!read_windows(windows)) begin
      fault($sformatf("no sweep windows in +windows_ps=%s", windows));
      $display("RESET CROSSING FAIL");
      $finish;
    end
    $display("reset_crossing: %s part, rst_n at %s ps before a pclk edge in steps of %0.0f ps, slice %0d of %0d",
             part, windows_shown, step_ps, slice + 1, slices);
    if (!(part inside {"events", "kinds", "access"})) begin
      fault($sformatf("no part %s", part));
      $display("RESET CROSSING FAIL");
      $finish;
    end

    // Bring the block up through its init sweep
    #1;
    rst_n = 0;
    preset_n = 0;
    idle_bus();
    repeat (RESET_CYCLES) @(posedge clk);
    release_resets();
    wait_init();
    $display("reset_crossing: init sweep done, checks from %0.1f ns", $realtime);
    watch_pready = 1;
    reg_write(IRQ_ENABLE, 32'h0000_00ff);
    reg_write(CTRL, 0);
    reg_write(SCRUB_INTERVAL, KINDS_INTERVAL);
    reg_write(INJECT_MASK, part == "access" ? ACCESS_MASK : 32'h0);
    if (failures) begin
      $display("RESET CROSSING FAIL");
      $finish;
    end

    // Start from the first scrub step
    // The scrubber took steps at the reset values, and the events part needs an init sweep to take its injection.
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    release_resets();

    // Time an injection's event without a reset
    if (part == "events") begin
      time_event(event_done);
      if (failures) begin
        $display("RESET CROSSING FAIL");
        $finish;
      end
    end

    // Sweep rst_n across a pclk edge, in the events part also across the arrival of an event
    if (part == "events" || part == "kinds") begin
      foreach (window_from[w]) begin
        for (real offset = window_from[w]; offset <= window_to[w] + 0.001; offset += step_ps) begin
          if (step++ % slices != slice) continue;
          if (part == "events") begin
            start_point($sformatf("events arrival %0.3f ns", offset / 1000.0));
            arrival_point(offset / 1000.0);
          end
          start_point($sformatf("%s %0.3f ns", part, offset / 1000.0));
          reset_point(offset / 1000.0, part == "kinds" ? ALL_KINDS : INJECTION_ONLY, part == "kinds");
        end
      end
    end

    // Sweep rst_n across the completion of a write and a read
    if (part == "access") begin
      bit [15:0] interval;
      time_access(1, 16'h0100, write_done);
      interval = 16'h0100;
      time_access(0, 0, read_done);
      foreach (window_from[w]) begin
        for (real offset = window_from[w]; offset <= window_to[w] + 0.001; offset += step_ps) begin
          if (step++ % slices != slice) continue;
          start_point($sformatf("access write %0.3f ns", offset / 1000.0));
          access_point(offset / 1000.0, 1, 16'(points + 16'h0200), interval);
          start_point($sformatf("access read %0.3f ns", offset / 1000.0));
          access_point(offset / 1000.0, 0, 0, interval);
        end
      end
    end

    $display("reset_crossing: %s part, %0d points, %0d failed, %0d failures", part, points, failed_points, failures);
    if (failures || points == 0) begin
      $error("reset_crossing: %0d failures", failures);
      $display("RESET CROSSING FAIL");
    end else begin
      $display("RESET CROSSING PASS");
    end
    $finish;
  end

endmodule
