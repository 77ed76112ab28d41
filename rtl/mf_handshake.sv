// Request-acknowledge word crossing

module mf_handshake #(
  parameter int REQUEST_WIDTH = 32,
  parameter int REPLY_WIDTH = 32
) (
  input  logic                     source_clk,
  input  logic                     source_rst_n,
  input  logic                     source_clear_n,
  input  logic                     source_start,
  input  logic [REQUEST_WIDTH-1:0] source_request,
  output logic                     source_busy,
  output logic                     source_done,
  output logic [REPLY_WIDTH-1:0]   source_reply,

  input  logic                     destination_clk,
  input  logic                     destination_rst_n,
  input  logic                     destination_clear_n,
  output logic                     destination_valid,
  output logic [REQUEST_WIDTH-1:0] destination_request,
  input  logic [REPLY_WIDTH-1:0]   destination_reply
);

  logic                     request_toggle;
  logic [REQUEST_WIDTH-1:0] request_hold;
  logic                     acknowledge_sync;
  logic                     acknowledged;
  logic                     done;
  logic [REPLY_WIDTH-1:0]   reply_data;

  logic                     request_sync;
  logic                     request_seen;
  logic [REQUEST_WIDTH-1:0] request_data;
  logic                     valid;
  logic                     acknowledge_toggle;
  logic [REPLY_WIDTH-1:0]   reply_hold;

  // Hold the request word and toggle
  // Each side's rst_n clears it at once and its clear_n at an edge of its clock, to the same values.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!source_clear_n) begin
      request_toggle <= 1'b0;
    end else if (source_start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_start) begin
      request_hold <= source_request;
    end
  end

  // Wait for the acknowledge
  mf_sync u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .clear_n(source_clear_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      acknowledged <= 1'b0;
      done <= 1'b0;
    end else if (!source_clear_n) begin
      acknowledged <= 1'b0;
      done <= 1'b0;
    end else begin
      acknowledged <= acknowledge_sync;
      done <= acknowledge_sync != acknowledged;
    end
  end

  // Take the reply, which the other side holds until the next request
  always_ff @(posedge source_clk) begin
    if (acknowledge_sync != acknowledged) begin
      reply_data <= reply_hold;
    end
  end

  assign source_busy = request_toggle != acknowledged;
  assign source_done = done;
  assign source_reply = reply_data;

  // Detect a new request and take its word
  mf_sync u_request_sync (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .clear_n(destination_clear_n),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_seen <= 1'b0;
      valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!destination_clear_n) begin
      request_seen <= 1'b0;
      valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      valid <= request_sync != request_seen;
      if (valid) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  always_ff @(posedge destination_clk) begin
    if (request_sync != request_seen) begin
      request_data <= request_hold;
    end
  end

  // Hold the reply and acknowledge in the same edge
  always_ff @(posedge destination_clk) begin
    if (valid) begin
      reply_hold <= destination_reply;
    end
  end

  assign destination_valid = valid;
  assign destination_request = request_data;

endmodule
