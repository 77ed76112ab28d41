// Stream input stage

module mf_stream_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [63:0] s_tdata,
  input  logic [7:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        init_done,
  input  logic        forced_slot,
  input  logic        advance,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [55:0] word_next,
  output logic [3:0]  word_count,
  output logic [3:0]  word_next_count,
  output logic        word_first,
  output logic        word_last,
  output logic [12:0] word_number,
  output logic        window_write_valid,
  output logic [9:0]  window_write_row,
  output logic [63:0] window_write_data,
  output logic [12:0] written_number,
  output logic        keep_error
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic        last;
    logic        first;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  entry_t     head;
  logic [1:0] next_slot;
  entry_t     incoming;
  logic [2:0] fill;
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [3:0] keep_count;
  logic       keep_bad;
  logic       frame_open;
  logic       accept;
  logic       pop;

  // Count the run of ones from bit 0
  always_comb begin
    keep_count = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!s_tkeep[i])
        keep_count = 4'(i);
    end
  end

  // Check the keep pattern
  assign keep_bad = (s_tkeep != 8'((9'd1 << keep_count) - 9'd1)) || (keep_count != 4'd8 && !s_tlast);

  assign incoming.data = s_tdata;
  assign incoming.count = keep_count;
  assign incoming.last = s_tlast || keep_count != 4'd8;
  assign incoming.first = !frame_open;

  // Handshake
  assign s_tready = init_done && !fill[2] && !forced_slot;
  assign accept = s_tvalid && s_tready;

  // Release the head once its lookahead is in the buffer
  assign head = entry[read_slot];
  assign next_slot = read_slot + 2'd1;
  assign word_valid = fill != 3'd0 && (head.last || fill >= 3'd2) && !forced_slot;
  assign pop = word_valid && advance;

  // Gate each slot by its load
  // The free slot loads whatever the handshake does. Only the fill says what is
  // held, which keeps s_tready and advance off the enables of the buffer. A
  // slot's clock runs only while a word is offered and the slot is the free one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic load;
    logic clk_slot;

    assign load = !fill[2] && write_slot == 2'(i);

    mf_clock_gate u_gate (
      .clk(clk),
      .enable(s_tvalid && load),
      .scan_en(scan_en),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot)
      entry[i] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      fill <= fill + 3'(accept) - 3'(pop);
      read_slot <= read_slot + 2'(pop);
      write_slot <= write_slot + 2'(accept);
    end
  end

  // Frame tracking and word numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      written_number <= '1;
      word_number <= '0;
    end else begin
      if (accept) begin
        frame_open <= !incoming.last;
        written_number <= written_number + 13'd1;
      end
      if (pop)
        word_number <= word_number + 13'd1;
    end
  end

  // Write each accepted word into its window row in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write_valid <= 1'b0;
      keep_error <= 1'b0;
    end else begin
      window_write_valid <= accept;
      keep_error <= accept && keep_bad;
    end
  end

  // Take the bytes from the slot that the word was loaded into
  assign window_write_data = entry[write_slot - 2'd1].data;
  assign window_write_row = written_number[9:0];

  // Head word and lookahead
  assign word_data = head.data;
  assign word_count = head.count;
  assign word_first = head.first;
  assign word_last = head.last;
  assign word_next = entry[next_slot].data[55:0];
  assign word_next_count = head.last ? 4'd0 : (entry[next_slot].count[3] ? 4'd7 : entry[next_slot].count);


  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n) fill <= 3'(DEPTH));

endmodule
