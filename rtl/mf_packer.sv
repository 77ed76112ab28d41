// Token packer

module mf_packer (
  input  logic             clk,
  input  logic             clk_root,
  input  logic             clock_enable,
  input  logic             scan_en,
  input  logic             rst_n,

  input  logic             token_valid,
  input  logic [3:0]       token_count,
  input  logic [8:0][23:0] token_data,
  input  logic [8:0]       token_frame_end,
  input  logic             select_busy,
  input  logic             lookup_busy,
  output logic             advance,

  output logic [191:0]     m_tdata,
  output logic [23:0]      m_tkeep,
  output logic             m_tlast,
  output logic             m_tvalid,
  input  logic             m_tready,

  output logic             select_clock_enable
);

  // Room for a word of nine tokens on top of fifteen kept ones
  localparam int CAPACITY = 24;
  localparam int TAKE_LIMIT = CAPACITY - 9;

  logic                      arrival_valid;
  logic [3:0]                arrival_count;
  logic [8:0][23:0]          arrival_data;
  logic [8:0]                arrival_end;
  logic [CAPACITY-1:0][23:0] held_token;
  logic [CAPACITY-1:0]       held_end;
  logic [4:0]                held_count;
  logic [CAPACITY-1:0][23:0] next_token;
  logic [CAPACITY-1:0]       next_end;
  logic [4:0]                next_count;
  logic [4:0]                kept;
  logic [4:0]                taken;
  logic                      arriving;
  logic                      next_skid;
  logic                      next_beat_fits;
  logic                      next_room;

  logic                      end_found;
  logic [3:0]                end_slot;
  logic                      flush;
  logic                      upstream_busy;
  logic [3:0]                beat_size;
  logic                      move_beat;
  logic [191:0]              beat_data;
  logic [23:0]               beat_keep;

  logic                      skid_valid;
  logic [191:0]              skid_data;
  logic [23:0]               skid_keep;
  logic                      skid_last;
  logic                      output_free;
  logic                      output_load;
  logic                      skid_load;
  logic                      clk_output;
  logic                      clk_skid;

  // Register the arriving word
  // Forming nine tokens takes most of a cycle, so they are placed into the held tokens a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else if (advance)
      arrival_valid <= token_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && token_valid) begin
      arrival_count <= token_count;
      arrival_data <= token_data;
      arrival_end <= token_frame_end;
    end
  end

  // Find the first frame end within a beat
  always_comb begin
    end_found = 1'b0;
    end_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (held_end[s] && 5'(s) < held_count) begin
        end_found = 1'b1;
        end_slot = 4'(s);
      end
    end
  end

  // Register the upstream activity
  // The stage valids lie across the die, so the flush decision takes them a cycle late. A word that has
  // just entered HASH can then miss a short beat, which only moves where that beat ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upstream_busy <= 1'b0;
    else
      upstream_busy <= lookup_busy || select_busy;
  end

  // Size the next beat
  // A short beat leaves only at a frame end or once no word is left upstream.
  assign flush = !upstream_busy && !select_busy && !arrival_valid && held_count != '0;

  always_comb begin
    if (end_found)
      beat_size = end_slot + 4'd1;
    else if (held_count >= 5'd8)
      beat_size = 4'd8;
    else if (flush)
      beat_size = 4'(held_count);
    else
      beat_size = '0;
  end

  assign move_beat = beat_size != '0 && !skid_valid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      beat_data[24*s +: 24] = 4'(s) < beat_size ? held_token[s] : 24'h000000;
      beat_keep[3*s +: 3] = 4'(s) < beat_size ? 3'b111 : 3'b000;
    end
  end

  // Drop the beat and append the arriving word
  // All nine slots are appended whatever the count, so the count only reaches the fill level and the advance.
  assign arriving = advance && arrival_valid;
  assign taken = move_beat ? 5'(beat_size) : 5'd0;
  assign kept = held_count - taken;
  assign next_count = kept + (arriving ? 5'(arrival_count) : 5'd0);

  always_comb begin
    for (int k = 0; k < CAPACITY; k++) begin
      logic [4:0] source;
      logic [4:0] place;
      source = 5'(k) + taken;
      place = 5'(k) - kept;
      next_token[k] = '0;
      next_end[k] = 1'b0;
      if (5'(k) < kept) begin
        if (source < 5'(CAPACITY)) begin
          next_token[k] = held_token[source];
          next_end[k] = held_end[source];
        end
      end else if (place < 5'd9) begin
        next_token[k] = arrival_data[place[3:0]];
        next_end[k] = arriving && arrival_end[place[3:0]];
      end
    end
  end

  // Decide the next advance
  // The fill is counted after the beat that goes out beside the next word, because eight tokens leave as
  // nine arrive. A frame end in the first eight slots shortens that beat, and a full skid buffer stops it.
  assign next_skid = !output_free && (skid_valid || move_beat);

  always_comb begin
    next_beat_fits = next_count <= 5'(TAKE_LIMIT + 8);
    for (int s = 0; s < 8; s++)
      if (next_end[s] && next_count > 5'(TAKE_LIMIT + 1 + s))
        next_beat_fits = 1'b0;
  end

  assign next_room = next_count <= 5'(TAKE_LIMIT) || (!next_skid && next_beat_fits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_end <= '0;
      held_count <= '0;
      advance <= 1'b1;
    end else begin
      held_end <= next_end;
      held_count <= next_count;
      advance <= next_room;
    end
  end

  // Gate each held slot by what can change it
  // A slot below the kept count moves only with a beat, a slot past the appended word is cleared, and only the
  // nine slots that take the arriving word load in every cycle.
  for (genvar k = 0; k < CAPACITY; k++) begin : g_slot
    logic load;
    logic clk_slot;

    assign load = 5'(k) < kept ? taken != '0 : 5'(k) - kept < 5'd9 || held_token[k] != '0;

    mf_clock_gate u_gate (
      .clk(clk_root),
      .enable(clock_enable && load),
      .scan_en(scan_en),
      .gated_clk(clk_slot)
    );

    always_ff @(posedge clk_slot)
      held_token[k] <= next_token[k];
  end

  // Drive the output register and its skid buffer
  // Besides these registers only the D input of advance sees m_tready, so the pipeline advance stays registered.
  assign output_free = !m_tvalid || m_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      m_tvalid <= skid_valid || move_beat;
      skid_valid <= 1'b0;
    end else if (move_beat) begin
      skid_valid <= 1'b1;
    end
  end

  // Gate the beat registers by their loads
  // These gates take the enable of the packer's own gate with theirs and hang off the root clock.
  assign output_load = output_free && (skid_valid || move_beat);
  assign skid_load = move_beat && !output_free;

  mf_clock_gate u_gate_output (
    .clk(clk_root),
    .enable(clock_enable && output_load),
    .scan_en(scan_en),
    .gated_clk(clk_output)
  );

  mf_clock_gate u_gate_skid (
    .clk(clk_root),
    .enable(clock_enable && skid_load),
    .scan_en(scan_en),
    .gated_clk(clk_skid)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      m_tdata <= '0;
      m_tkeep <= '0;
      m_tlast <= 1'b0;
    end else if (skid_valid) begin
      m_tdata <= skid_data;
      m_tkeep <= skid_keep;
      m_tlast <= skid_last;
    end else begin
      m_tdata <= beat_data;
      m_tkeep <= beat_keep;
      m_tlast <= end_found;
    end
  end

  always_ff @(posedge clk_skid) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= end_found;
  end

  // Report activity
  assign select_clock_enable = token_valid || arrival_valid || held_count != '0 || m_tvalid || skid_valid || !advance;

  // Check the buffer bounds
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) held_count <= 5'(CAPACITY));
  assert property (@(posedge clk) disable iff (!rst_n) !advance || kept <= 5'(TAKE_LIMIT));
  assert property (@(posedge clk) disable iff (!rst_n) m_tvalid && !m_tready |=> m_tvalid && $stable(m_tdata) && $stable(m_tlast));
  /* verilator lint_on SYNCASYNCNET */

endmodule
