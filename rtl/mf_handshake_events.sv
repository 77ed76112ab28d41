// Event bits into another clock domain

module mf_handshake_events #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_clear_n,
  input  logic [WIDTH-1:0] source_event,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_clear_n,
  output logic [WIDTH-1:0] destination_event
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] request_toggle;
  logic [WIDTH-1:0] acknowledge_sync;
  logic [WIDTH-1:0] send;
  logic [WIDTH-1:0] request_sync;
  logic [WIDTH-1:0] request_seen;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit

    mf_sync u_request_sync (
      .clk(destination_clk),
      .rst_n(destination_rst_n),
      .clear_n(destination_clear_n),
      .d(request_toggle[i]),
      .q(request_sync[i])
    );

    mf_sync u_acknowledge_sync (
      .clk(source_clk),
      .rst_n(source_rst_n),
      .clear_n(source_clear_n),
      .d(request_seen[i]),
      .q(acknowledge_sync[i])
    );

  end

  // Send one toggle per bit at a time
  // Events that come while a toggle waits for its acknowledge are merged into the next one. Waiting for the
  // acknowledge keeps every toggle long enough for the slower clock.
  assign send = (request_toggle ~^ acknowledge_sync) & (pending | source_event);

  // Each side's rst_n clears it at once and its clear_n at an edge of its clock, to the same values.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      pending <= '0;
      request_toggle <= '0;
    end else if (!source_clear_n) begin
      pending <= '0;
      request_toggle <= '0;
    end else begin
      pending <= (pending | source_event) & ~send;
      request_toggle <= request_toggle ^ send;
    end
  end

  // Turn each toggle into a one-cycle event
  // The event is a register of its own, so that the registers that take it see a value that changes only at an
  // edge of their clock.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_seen <= '0;
      destination_event <= '0;
    end else if (!destination_clear_n) begin
      request_seen <= '0;
      destination_event <= '0;
    end else begin
      request_seen <= request_sync;
      destination_event <= request_sync ^ request_seen;
    end
  end

endmodule
