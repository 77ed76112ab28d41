// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 256;
  localparam real PERIOD = 40.0;

  logic clk = 0;
  logic pclk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [191:0] m_tdata;
  logic [23:0] m_tkeep;
  logic [31:0] prdata;
  logic s_tready, m_tlast, m_tvalid, pready, pslverr, irq;

  // Resets stay high, because with test_mode high they would reach every flip-flop straight from the pins.
  match_finder dut (
    .clk(clk), .rst_n(1'b1),
    .s_tdata(64'd0), .s_tkeep(8'd0), .s_tlast(1'b0), .s_tvalid(1'b0), .s_tready(s_tready),
    .m_tdata(m_tdata), .m_tkeep(m_tkeep), .m_tlast(m_tlast), .m_tvalid(m_tvalid), .m_tready(1'b0),
    .pclk(pclk), .preset_n(1'b1),
    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) pclk = ~pclk;

  int cycles = 1500;
  int expected_flops = -1;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // Find the delay at which a chain's output repeats its input
  function automatic int chain_length(int chain);
    for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
      bit match = 1;
      for (int t = delay; t < cycles && match; t++)
        if (seen[chain][t] !== sent[chain][t - delay]) match = 0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    static int total = 0;
    static int failures = 0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("flops=%d", expected_flops));
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    $display("scan_shift: %0d chains, %0d shift cycles at %0.1f ns, test_mode and scan_en high", CHAINS, cycles, PERIOD);

    // Shift the patterns, sampling each output before the next bit goes in
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = next_bit(chain);
        scan_in[chain] = sent[chain][t];
      end
      if (t % 500 == 0) $display("scan_shift: cycle %0d, scan_out %b", t, scan_out);
    end

    // Measure every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length(chain);
      if (length < 0) begin
        automatic int unknown = 0;
        for (int t = 0; t < cycles; t++) if ($isunknown(seen[chain][t])) unknown++;
        $display("scan_shift: chain %0d FAIL, scan_out[%0d] never repeats scan_in[%0d] (%0d of %0d samples unknown)",
                 chain, chain, chain, unknown, cycles);
        failures++;
      end else begin
        $display("scan_shift: chain %0d holds %0d flip-flops", chain, length);
        total += length;
      end
    end

    $display("scan_shift: %0d flip-flops in the chains found", total);
    if (expected_flops >= 0 && failures == 0 && total != expected_flops) begin
      $display("scan_shift: FAIL the netlist has %0d scan flip-flops, the chains hold %0d", expected_flops, total);
      failures++;
    end
    if (failures) begin
      $error("scan_shift: %0d failures", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
