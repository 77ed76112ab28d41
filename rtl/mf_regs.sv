// APB register file

module mf_regs (
  input  logic             pclk,
  input  logic             preset_n,
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [8:0][15:0] counter_values,
  input  logic [6:0]       count_events,
  input  logic             init_done,
  input  logic             rebuild_busy,
  input  logic             rebuild_queued,
  input  logic             inject_hit,
  output logic             scrub_enable,
  output logic [15:0]      scrub_interval,
  output logic             inject_armed,
  output logic [3:0]       inject_target,
  output logic [31:0]      inject_mask
);

  localparam logic [4:0] CTRL = 5'h00;
  localparam logic [4:0] SCRUB_INTERVAL = 5'h01;
  localparam logic [4:0] STATUS = 5'h02;
  localparam logic [4:0] FIRST_COUNTER = 5'h04;
  localparam logic [4:0] LAST_COUNTER = 5'h0c;
  localparam logic [4:0] INJECT_CTRL = 5'h10;
  localparam logic [4:0] INJECT_MASK = 5'h11;
  localparam logic [4:0] IRQ_STATUS = 5'h14;
  localparam logic [4:0] IRQ_ENABLE = 5'h15;

  typedef struct packed {
    logic        scrub_enable;
    logic [15:0] scrub_interval;
    logic [3:0]  inject_target;
    logic [31:0] inject_mask;
  } controls_t;

  typedef struct packed {
    logic [4:0] word;
    logic       arm;
    logic       disarm;
    controls_t  controls;
  } command_t;

  localparam controls_t CONTROLS_RESET = '{
    scrub_enable: 1'b1,
    scrub_interval: 16'd4,
    inject_target: 4'd0,
    inject_mask: 32'd0
  };

  logic        both_reset_n;
  logic        link_clear_n_pclk;
  logic        link_reset_source_n;
  logic        link_rst_n_clk;

  logic [4:0]  word;
  logic        mapped;
  logic        is_control;
  logic        is_status;
  logic        is_interrupt;
  logic        needs_clk;
  logic        error;
  logic        accept;

  controls_t   controls;
  controls_t   written;
  command_t    command;
  logic        access_pending;
  logic        access_issued;
  logic        resend;
  logic        resend_issued;
  logic        start_access;
  logic        start_resend;
  logic        link_busy;
  logic        link_done;
  logic        access_done;
  logic [32:0] link_reply;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        irq_q;
  logic        interrupt_write;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_status_next;
  logic [7:0]  irq_enable_next;
  logic [7:0]  irq_events;

  command_t    received;
  logic        received_valid;
  logic [31:0] reply;
  controls_t   clk_controls;
  logic        clk_controls_gated;
  logic        armed;

  // Reset both halves of each crossing
  // Either reset clears both sides, so a cut transfer is dropped on both and the next one starts only after both
  // domains are out of reset. The pclk halves take preset_n at once and the clk reset at a pclk edge, through a
  // synchronizer that takes it as data, so that no pclk register sees a value of theirs change between two edges.
  // The clk halves take the link reset from that synchronizer's output: preset_n asserts it at once, and the clk
  // reset one pclk cycle before the pclk halves clear, at an edge whose clear wins over any change of the clk
  // halves, so no toggle that their clear changes is taken in pclk. The clk halves leave their reset last.
  mf_sync #(.RESET_VALUE(1'b0)) u_link_clear_pclk (
    .clk(pclk),
    .rst_n(preset_n),
    .clear_n(1'b1),
    .d(rst_n),
    .q(link_clear_n_pclk)
  );

  // In test mode the bypass gives the clk halves both reset ports, which scan controls.
  assign both_reset_n = rst_n & preset_n;
  assign link_reset_source_n = test_mode ? both_reset_n : link_clear_n_pclk;

  mf_reset_sync u_link_reset_clk (
    .clk(clk),
    .rst_n(link_reset_source_n),
    .test_mode(test_mode),
    .rst_n_sync(link_rst_n_clk)
  );

  // Decode the address
  assign word = paddr[6:2];
  assign mapped = paddr[11:7] == 5'd0 && paddr[1:0] == 2'd0;
  assign is_control = mapped && (word == CTRL || word == SCRUB_INTERVAL || word == INJECT_CTRL || word == INJECT_MASK);
  assign is_status = mapped && (word == STATUS || (word >= FIRST_COUNTER && word <= LAST_COUNTER));
  assign is_interrupt = mapped && (word == IRQ_STATUS || word == IRQ_ENABLE);
  assign needs_clk = is_control || (is_status && !pwrite);
  assign error = !(is_control || is_status || is_interrupt) || (is_status && pwrite);

  // Apply a write to the control copies
  always_comb begin
    written = controls;
    if (pwrite) begin
      case (word)
        CTRL: written.scrub_enable = pwdata[0];
        SCRUB_INTERVAL: written.scrub_interval = pwdata[15:0];
        INJECT_CTRL: written.inject_target = pwdata[3:0];
        INJECT_MASK: written.inject_mask = pwdata;
        default: written = controls;
      endcase
    end
  end

  // Send the controls again after a reset of either domain
  // Every command carries the whole control set, so a read or a resend also refreshes the clk copy. The clk side
  // can still answer in the first pclk cycles of a clk reset, before the link clears, and marks such a reply in its
  // top bit. The access then does not complete and is issued again, after the resend that the clear brings.
  assign start_resend = resend && !resend_issued && !link_busy;
  assign start_access = access_pending && !access_issued && !access_done && !resend && !link_busy;

  always_comb begin
    if (resend) begin
      command = '{word: CTRL, arm: 1'b0, disarm: 1'b1, controls: controls};
    end else begin
      command = '{word: word, arm: pwrite && word == INJECT_CTRL && pwdata[31], disarm: 1'b0, controls: written};
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      resend <= 1'b1;
      resend_issued <= 1'b0;
      access_issued <= 1'b0;
      access_done <= 1'b0;
    end else if (!link_clear_n_pclk) begin
      resend <= 1'b1;
      resend_issued <= 1'b0;
      access_issued <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= link_done && access_issued && !link_reply[32];
      if (start_resend) begin
        resend_issued <= 1'b1;
      end
      if (link_done && resend_issued) begin
        resend <= 1'b0;
        resend_issued <= 1'b0;
      end
      if (start_access) begin
        access_issued <= 1'b1;
      end
      if (link_done && access_issued) begin
        access_issued <= 1'b0;
      end
    end
  end

  mf_handshake #(
    .REQUEST_WIDTH($bits(command_t)),
    .REPLY_WIDTH(33)
  ) u_access_handshake (
    .source_clk(pclk),
    .source_rst_n(preset_n),
    .source_clear_n(link_clear_n_pclk),
    .source_start(start_resend || start_access),
    .source_request(command),
    .source_busy(link_busy),
    .source_done(link_done),
    .source_reply(link_reply),
    .destination_clk(clk),
    .destination_rst_n(link_rst_n_clk),
    .destination_clear_n(1'b1),
    .destination_valid(received_valid),
    .destination_request(received),
    .destination_reply({!rst_n, reply})
  );

  // Keep the APB copies of the controls
  // They take a write when it is accepted, from the bus alone, so that no edge of the link reset reaches them.
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      controls <= CONTROLS_RESET;
    end else if (accept && is_control && pwrite) begin
      controls <= written;
    end
  end

  // Answer the APB access
  // An access is taken in any cycle with psel high and nothing pending or completing, not only in its setup
  // phase, because a setup phase in the last two edges of the preset_n synchronizer would otherwise be lost.
  // An access that needs clk and is cut by a reset of clk alone stays pending and is issued again after the resend.
  assign accept = psel && !access_pending && !pready_q;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      access_pending <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      if (accept && needs_clk) begin
        access_pending <= 1'b1;
      end else if (accept) begin
        pready_q <= 1'b1;
        pslverr_q <= error;
        if (!error && !pwrite) begin
          prdata_q <= {24'd0, word == IRQ_STATUS ? irq_status : irq_enable};
        end
      end
      if (access_done) begin
        access_pending <= 1'b0;
        pready_q <= 1'b1;
        if (!pwrite) begin
          prdata_q <= link_reply[31:0];
        end
      end
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // Update the interrupt registers
  assign interrupt_write = psel && penable && pready_q && pwrite && is_interrupt;

  always_comb begin
    irq_status_next = irq_status | irq_events;
    irq_enable_next = irq_enable;
    if (interrupt_write && word == IRQ_STATUS) begin
      irq_status_next = (irq_status & ~pwdata[7:0]) | irq_events;
    end
    if (interrupt_write && word == IRQ_ENABLE) begin
      irq_enable_next = pwdata[7:0];
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  mf_handshake_events #(
    .WIDTH(8)
  ) u_event_handshake (
    .source_clk(clk),
    .source_rst_n(link_rst_n_clk),
    .source_clear_n(1'b1),
    .source_event({inject_hit, count_events}),
    .destination_clk(pclk),
    .destination_rst_n(preset_n),
    .destination_clear_n(link_clear_n_pclk),
    .destination_event(irq_events)
  );

  // Keep the clk copies of the controls
  mf_clock_gate u_gate_controls (
    .clk(clk),
    .enable(received_valid),
    .scan_en(scan_en),
    .gated_clk(clk_controls_gated)
  );

  always_ff @(posedge clk_controls_gated or negedge rst_n) begin
    if (!rst_n)
      clk_controls <= CONTROLS_RESET;
    else
      clk_controls <= received.controls;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      if (received_valid && received.disarm) begin
        armed <= 1'b0;
      end else if (received_valid && received.arm) begin
        armed <= 1'b1;
      end else if (inject_hit) begin
        armed <= 1'b0;
      end
    end
  end

  assign scrub_enable = clk_controls.scrub_enable;
  assign scrub_interval = clk_controls.scrub_interval;
  assign inject_armed = armed;
  assign inject_target = clk_controls.inject_target;
  assign inject_mask = clk_controls.inject_mask;

  // Read the clk side
  // The reply is taken at the edge that acknowledges the command, which makes a counter read one snapshot.
  always_comb begin
    reply = '0;
    case (received.word)
      CTRL: reply[0] = clk_controls.scrub_enable;
      SCRUB_INTERVAL: reply[15:0] = clk_controls.scrub_interval;
      STATUS: reply[2:0] = {rebuild_queued, rebuild_busy, init_done};
      INJECT_CTRL: reply = {armed, 27'd0, clk_controls.inject_target};
      INJECT_MASK: reply = clk_controls.inject_mask;
      default: begin
        for (int i = 0; i <= LAST_COUNTER - FIRST_COUNTER; i++) begin
          if (received.word == 5'(FIRST_COUNTER + i))
            reply[15:0] = counter_values[i];
        end
      end
    endcase
  end

endmodule
