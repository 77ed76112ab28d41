// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam int INIT_LIMIT = 2000;
  localparam int APB_LIMIT = 400;
  localparam int SHOWN = 10;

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
  logic m_tready = 1;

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
    .m_tdata(m_tdata), .m_tkeep(m_tkeep), .m_tlast(m_tlast), .m_tvalid(m_tvalid), .m_tready(m_tready),
    .pclk(pclk), .preset_n(preset_n),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  string phase = "start";
  bit checking = 0;
  int unknowns = 0;
  int samples = 0;

  function automatic void fail(string text);
    $error("xcheck: %s", text);
    $display("XCHECK FAIL");
    $finish;
  endfunction

  // Check the control outputs between edges
  task automatic check_outputs(string domain);
    logic [22:0] outputs = {s_tready, m_tvalid, m_tlast, pready, pslverr, irq, scan_out};
    samples++;
    if (!$isunknown(outputs)) return;
    unknowns++;
    $display("xcheck: [%t] %s, %s edge: s_tready %b m_tvalid %b m_tlast %b pready %b pslverr %b irq %b scan_out %b",
             $realtime, phase, domain, s_tready, m_tvalid, m_tlast, pready, pslverr, irq, scan_out);
    if (unknowns == SHOWN) fail($sformatf("control outputs unknown in %0d of %0d samples, the run stops here", unknowns, samples));
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge pclk) if (checking) check_outputs("pclk");

  task automatic apb(bit write, bit [11:0] address, bit [31:0] data);
    int waited = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1;
    @(negedge pclk);
    penable = 1;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      @(posedge pclk);
      if (++waited > APB_LIMIT) fail($sformatf("APB access to %03h not answered in %0d pclk cycles", address, APB_LIMIT));
    end
    $display("xcheck: APB %s %03h, prdata %08h pslverr %b", write ? "write" : "read", address, prdata, pslverr);
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  initial begin
    static int waited = 0;
    static int beats = 0;

    // Assert both resets after time 0 and hold them for 12 clk cycles
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: control outputs must be known from the second edge of reset on");
    #1;
    rst_n = 0;
    preset_n = 0;
    phase = "reset";
    repeat (2) @(posedge pclk);
    checking = 1;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    preset_n = 1;

    // Wait for the init sweep
    phase = "init sweep";
    while (s_tready !== 1'b1) begin
      @(posedge clk);
      if (++waited > INIT_LIMIT) fail($sformatf("s_tready not high %0d cycles after reset", INIT_LIMIT));
    end
    $display("xcheck: init sweep ended after %0d cycles", waited);

    // Send one short frame that repeats itself
    phase = "traffic";
    for (int word = 0; word < 48; word++) begin
      @(negedge clk);
      s_tdata = {8{8'(word % 5 + 8'h41)}} ^ 64'(word % 3);
      s_tkeep = 8'hff;
      s_tlast = word == 47;
      s_tvalid = 1;
      @(posedge clk);
      while (s_tready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    s_tvalid = 0;
    s_tlast = 0;
    waited = 0;
    while (!(m_tvalid === 1'b1 && m_tlast === 1'b1)) begin
      @(posedge clk);
      if (m_tvalid === 1'b1) beats++;
      if (++waited > INIT_LIMIT) fail($sformatf("no beat with m_tlast within %0d cycles of the frame", INIT_LIMIT));
    end
    $display("xcheck: frame out in %0d beats", beats + 1);

    // Access the registers
    phase = "registers";
    apb(0, 12'h008, 0);
    apb(1, 12'h054, 32'hff);
    apb(0, 12'h050, 0);
    apb(0, 12'h0fc, 0);

    phase = "idle";
    repeat (200) @(posedge clk);
    $display("xcheck: %0d samples, %0d with an unknown control output", samples, unknowns);
    if (unknowns) fail($sformatf("%0d samples with an unknown control output", unknowns));
    $display("XCHECK PASS");
    $finish;
  end

endmodule
