// Hash bucket rebuild engine

module mf_rebuild #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rebuild_push_valid,
  input  logic [2:0]             rebuild_push_bank,
  input  logic [8:0]             rebuild_push_index,
  input  logic [12:0]            written_number,

  output logic                   rebuild_read_valid,
  output logic [9:0]             rebuild_read_row,
  input  logic                   rebuild_read_grant,
  input  logic [143:0]           rebuild_read_codeword,

  input  logic [LANES-1:0]       bank_write,
  input  logic [LANES-1:0][8:0]  bank_write_address,
  output logic                   rebuild_write_valid,
  output logic [2:0]             rebuild_write_bank,
  output logic [8:0]             rebuild_write_index,
  output logic [31:0]            rebuild_write_codeword,
  input  logic                   rebuild_write_grant,

  output logic                   rebuild_busy,
  output logic                   rebuild_queued,
  output logic                   rebuild_done,
  output logic                   rebuild_dropped,
  output logic                   rebuild_clock_enable
);

  localparam int SLOTS = 4;
  localparam int SCAN_ROWS = mf_pkg::D_MAX / 8;
  localparam int SCAN_READS = SCAN_ROWS / 2;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WRITE
  } phase_t;

  phase_t                  phase;

  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_active;
  logic [SLOTS-1:0][2:0]   slot_bank;
  logic [SLOTS-1:0][8:0]   slot_index;
  logic [SLOTS-1:0]        slot_conflict;
  logic [SLOTS-1:0]        slot_hit;
  logic [SLOTS-1:0]        best_valid;
  logic [SLOTS-1:0][15:0]  best_position;
  logic [SLOTS-1:0][8:0]   best_tag;
  logic [SLOTS-1:0]        free_slot;
  logic                    start;

  logic [12:0]             read_word;
  logic [9:0]              reads_left;
  logic                    issued;
  logic                    landed;
  logic                    captured;
  logic                    decoded;
  logic [143:0]            captured_codeword;
  logic [63:0]             low_row;
  logic [63:0]             high_row;
  logic                    low_ok;
  logic                    high_ok;
  logic [63:0]             carry_row;
  logic                    carry_ok;
  logic [12:0]             hash_word;
  logic                    tail_pending;
  logic                    tail_step;
  logic                    hash_step;

  logic [87:0]             early_bytes;
  logic [87:0]             late_bytes;
  logic [15:0]             string_ok;
  mf_pkg::hash_t [15:0]    string_hash;
  logic [15:0][15:0]       string_position;

  logic [1:0]              write_slot;
  logic                    write_loaded;
  logic                    write_finish;
  logic [SLOTS-1:0]        retired;

  // Keep the clock running while a bucket is queued or a rebuild walks its slots
  assign rebuild_clock_enable = rebuild_push_valid || rebuild_queued || rebuild_busy;

  assign rebuild_busy = phase != IDLE;
  assign rebuild_queued = |slot_valid;
  assign rebuild_dropped = rebuild_push_valid && &slot_valid;
  assign start = phase == IDLE && rebuild_queued;

  // Find the first free slot
  always_comb begin
    free_slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!slot_valid[j]) begin
        free_slot = SLOTS'(1) << j;
      end
    end
  end

  // Watch the queued buckets for newer writes
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    assign slot_hit[j] = bank_write[slot_bank[j]] && bank_write_address[slot_bank[j]] == slot_index[j];
  end

  // Scan the dictionary
  // The scan covers the last D_MAX / 8 rows written, because older rows can never give an eligible
  // candidate, and a position before the dictionary start fails the age check of the lookup.
  assign rebuild_read_valid = phase == SCAN && reads_left != 10'd0;
  assign rebuild_read_row = read_word[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      landed <= 1'b0;
      captured <= 1'b0;
      decoded <= 1'b0;
      read_word <= '0;
      reads_left <= '0;
    end else begin
      issued <= rebuild_read_valid && rebuild_read_grant;
      landed <= issued;
      captured <= landed;
      decoded <= captured;
      if (start) begin
        read_word <= written_number - 13'(SCAN_ROWS - 1);
        reads_left <= 10'(SCAN_READS);
      end else if (rebuild_read_valid && rebuild_read_grant) begin
        read_word <= read_word + 13'd2;
        reads_left <= reads_left - 10'd1;
      end
    end
  end

  // Capture and decode both rows
  always_ff @(posedge clk) begin
    if (landed) begin
      captured_codeword <= rebuild_read_codeword;
    end
  end

  // Single errors are corrected and not counted, since only search and scrub reads count.
  always_ff @(posedge clk) begin
    // verilator lint_off UNUSEDSIGNAL
    mf_pkg::row_decode_t low_decode;
    mf_pkg::row_decode_t high_decode;
    // verilator lint_on UNUSEDSIGNAL
    low_decode = mf_pkg::decode_row(captured_codeword[71:0]);
    high_decode = mf_pkg::decode_row(captured_codeword[143:72]);
    if (captured) begin
      low_row <= low_decode.data;
      high_row <= high_decode.data;
      low_ok <= !low_decode.double_error;
      high_ok <= !high_decode.double_error;
    end
  end

  // Hash every string of the carried row and the lower row
  // Strings that start in the upper row need the next read, so that row is carried. After the last read a
  // tail step hashes the strings that lie wholly in the carried row.
  assign tail_step = phase == SCAN && tail_pending && reads_left == 10'd0
                     && !issued && !landed && !captured && !decoded;
  assign hash_step = decoded || tail_step;
  assign early_bytes = {low_row[23:0], carry_row};
  assign late_bytes = {high_row[23:0], low_row};

  for (genvar i = 0; i < 8; i++) begin : g_string
    assign string_hash[i] = mf_pkg::string_hash(early_bytes[8 * i +: 32]);
    assign string_hash[i + 8] = mf_pkg::string_hash(late_bytes[8 * i +: 32]);
    assign string_ok[i] = carry_ok && (i <= 4 || (!tail_step && low_ok));
    assign string_ok[i + 8] = !tail_step && low_ok && (i <= 4 || high_ok);
    assign string_position[i] = {hash_word - 13'd1, 3'(i)};
    assign string_position[i + 8] = {hash_word, 3'(i)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_word <= '0;
      carry_ok <= 1'b0;
      tail_pending <= 1'b0;
    end else if (start) begin
      hash_word <= written_number - 13'(SCAN_ROWS - 1);
      carry_ok <= 1'b0;
      tail_pending <= 1'b1;
    end else if (tail_step) begin
      tail_pending <= 1'b0;
    end else if (decoded) begin
      hash_word <= hash_word + 13'd2;
      carry_ok <= high_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded) begin
      carry_row <= high_row;
    end
  end

  // Keep the newest position of each queued bucket
  for (genvar j = 0; j < SLOTS; j++) begin : g_best

    logic [15:0] match;
    logic [15:0] newest;
    logic [15:0] position;
    logic [8:0]  tag;

    for (genvar s = 0; s < 16; s++) begin : g_match
      assign match[s] = string_ok[s] && string_hash[s].bank == slot_bank[j] && string_hash[s].index == slot_index[j];
      if (s == 15) begin : g_last
        assign newest[s] = match[s];
      end else begin : g_older
        assign newest[s] = match[s] && !(|match[15:s + 1]);
      end
    end

    always_comb begin
      position = '0;
      tag = '0;
      for (int s = 0; s < 16; s++) begin
        position = position | (string_position[s] & {16{newest[s]}});
        tag = tag | (string_hash[s].tag & {9{newest[s]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[j] <= 1'b0;
      end else if (start) begin
        best_valid[j] <= 1'b0;
      end else if (hash_step && slot_active[j] && |match) begin
        best_valid[j] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (hash_step && |match) begin
        best_position[j] <= position;
        best_tag[j] <= tag;
      end
    end

  end

  // Write each bucket that no write reached since the start
  assign write_finish = write_loaded ? slot_conflict[write_slot] || rebuild_write_grant
                                     : !(slot_active[write_slot] && best_valid[write_slot] && !slot_conflict[write_slot]);
  assign rebuild_done = phase == WRITE && write_finish && slot_active[write_slot];
  assign retired = rebuild_done ? SLOTS'(1) << write_slot : '0;
  assign rebuild_write_valid = phase == WRITE && write_loaded && !slot_conflict[write_slot];
  assign rebuild_write_bank = slot_bank[write_slot];
  assign rebuild_write_index = slot_index[write_slot];

  always_ff @(posedge clk) begin
    if (phase == WRITE && !write_loaded) begin
      rebuild_write_codeword <= mf_pkg::encode_entry({1'b1, best_tag[write_slot], best_position[write_slot]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      write_slot <= '0;
      write_loaded <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (tail_step) begin
            phase <= WRITE;
            write_slot <= '0;
          end
        end
        default: begin
          if (write_finish) begin
            write_loaded <= 1'b0;
            write_slot <= write_slot + 2'd1;
            if (write_slot == 2'(SLOTS - 1)) begin
              phase <= IDLE;
            end
          end else begin
            write_loaded <= 1'b1;
          end
        end
      endcase
    end
  end

  // Queue pushes and retire finished slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_active <= '0;
      slot_conflict <= '0;
    end else begin
      slot_valid <= (slot_valid & ~retired) | (rebuild_push_valid ? free_slot : '0);
      if (start) begin
        slot_active <= slot_valid;
        slot_conflict <= slot_hit;
      end else begin
        slot_active <= slot_active & ~retired;
        slot_conflict <= slot_conflict | slot_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (rebuild_push_valid && free_slot[j]) begin
        slot_bank[j] <= rebuild_push_bank;
        slot_index[j] <= rebuild_push_index;
      end
    end
  end

endmodule
