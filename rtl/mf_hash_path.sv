// Hash lookup path

module mf_hash_path #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   clk_input,
  input  logic                   clk_lookup,
  input  logic                   clk_maintenance,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   word_valid,
  input  logic [63:0]            word_data,
  input  logic [55:0]            word_next,
  input  logic [3:0]             word_count,
  input  logic [3:0]             word_next_count,
  input  logic                   word_first,
  input  logic                   word_last,
  input  logic [12:0]            word_number,
  output logic                   return_valid,
  output logic [63:0]            return_data,
  output logic [55:0]            return_next,
  output logic [3:0]             return_count,
  output logic [3:0]             return_next_count,
  output logic                   return_first,
  output logic                   return_last,
  output logic [12:0]            return_number,
  output logic [LANES-1:0]       return_candidate_valid,
  output logic [LANES-1:0][12:0] return_candidate_distance,
  input  logic                   truncate_valid,
  input  logic [15:0]            truncate_position,
  input  logic [LANES-1:0]       maintenance_valid,
  input  logic [LANES-1:0]       maintenance_write,
  input  logic [LANES-1:0][8:0]  maintenance_address,
  input  logic [LANES-1:0][31:0] maintenance_codeword,
  output logic [LANES-1:0]       maintenance_grant,
  output logic [LANES-1:0][31:0] maintenance_read_data,
  output logic [LANES-1:0]       bank_write,
  output logic [LANES-1:0][8:0]  bank_write_address,
  output logic [3:0]             hash_corrected_count,
  output logic [3:0]             hash_uncorrectable_count,
  input  logic                   inject_armed,
  input  logic [3:0]             inject_target,
  input  logic [31:0]            inject_mask,
  output logic                   inject_hit,
  output logic                   lookup_busy,
  output logic                   lookup_clock_enable,
  output logic                   hash_clock_enable,
  output logic                   maintenance_clock_enable
);

  typedef struct packed {
    logic [63:0] data;
    logic [55:0] next;
    logic [3:0]  count;
    logic [3:0]  next_count;
    logic        first;
    logic        last;
    logic [12:0] number;
  } word_t;

  word_t                  incoming;
  word_t                  arb_word;
  word_t                  read_word;
  word_t                  check_word;
  word_t                  result_word;
  word_t                  return_word;
  logic                   arb_valid;
  logic                   read_valid;
  logic                   check_valid;
  logic                   result_valid;
  logic                   truncate_pending;
  logic                   load;
  logic [8*LANES+23:0]    word_bytes;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][8:0]  lane_index;
  logic [LANES-1:0][8:0]  lane_tag;
  logic [LANES-1:0]       grant_valid;
  logic [LANES-1:0][2:0]  grant_lane;
  logic [LANES-1:0][8:0]  grant_index;
  logic [LANES-1:0][8:0]  grant_tag;
  logic [LANES-1:0]       result_active;
  logic [LANES-1:0]       result_hit;
  logic [LANES-1:0][15:0] result_position;
  logic [LANES-1:0][2:0]  result_lane;

  assign incoming = '{
    data: word_data,
    next: word_next,
    count: word_count,
    next_count: word_next_count,
    first: word_first,
    last: word_last,
    number: word_number
  };

  // HASH
  assign load = advance && word_valid;
  assign word_bytes = (8 * LANES + 24)'({word_next, word_data});

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mf_lane #(.LANE(i)) u_lane (
      .clk_input(clk_input),
      .rst_n(rst_n),
      .load(load),
      .string_bytes(word_bytes[8 * i +: 32]),
      .word_count(word_count),
      .word_next_count(word_next_count),
      .lane_active(lane_active[i]),
      .lane_bank(lane_bank[i]),
      .lane_index(lane_index[i]),
      .lane_tag(lane_tag[i])
    );
  end

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n)
      arb_valid <= 1'b0;
    else if (advance)
      arb_valid <= word_valid;
  end

  always_ff @(posedge clk_input) begin
    if (load)
      arb_word <= incoming;
  end

  // ARB
  for (genvar b = 0; b < LANES; b++) begin : g_arbiter
    mf_bank_arbiter #(.LANES(LANES), .BANK(b)) u_arbiter (
      .lane_active(lane_active),
      .lane_bank(lane_bank),
      .lane_index(lane_index),
      .lane_tag(lane_tag),
      .grant_valid(grant_valid[b]),
      .grant_lane(grant_lane[b]),
      .grant_index(grant_index[b]),
      .grant_tag(grant_tag[b])
    );
  end

  // READ and CHECK
  mf_hash_banks #(.LANES(LANES)) u_banks (
    .clk(clk),
    .clk_lookup(clk_lookup),
    .clk_maintenance(clk_maintenance),
    .scan_en(scan_en),
    .lookup_clock_enable(lookup_clock_enable),
    .rst_n(rst_n),
    .advance(advance),
    .lookup_valid(arb_valid),
    .lookup_active(grant_valid),
    .lookup_lane(grant_lane),
    .lookup_index(grant_index),
    .lookup_tag(grant_tag),
    .check_number(check_word.number),
    .result_active(result_active),
    .result_hit(result_hit),
    .result_position(result_position),
    .result_lane(result_lane),
    .maintenance_valid(maintenance_valid),
    .maintenance_write(maintenance_write),
    .maintenance_address(maintenance_address),
    .maintenance_codeword(maintenance_codeword),
    .maintenance_grant(maintenance_grant),
    .maintenance_read_data(maintenance_read_data),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .hash_corrected_count(hash_corrected_count),
    .hash_uncorrectable_count(hash_uncorrectable_count),
    .inject_armed(inject_armed),
    .inject_target(inject_target),
    .inject_mask(inject_mask),
    .inject_hit(inject_hit),
    .maintenance_clock_enable(maintenance_clock_enable)
  );

  // RETURN
  mf_hash_return #(.LANES(LANES)) u_return (
    .clk_lookup(clk_lookup),
    .rst_n(rst_n),
    .advance(advance),
    .result_valid(result_valid),
    .result_first(result_word.first),
    .result_number(result_word.number),
    .result_active(result_active),
    .result_hit(result_hit),
    .result_position(result_position),
    .result_lane(result_lane),
    .truncate_valid(truncate_valid),
    .truncate_position(truncate_position),
    .return_candidate_valid(return_candidate_valid),
    .return_candidate_distance(return_candidate_distance),
    .truncate_pending(truncate_pending)
  );

  // Carry the word down the lookup stages
  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      check_valid <= 1'b0;
      result_valid <= 1'b0;
      return_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= arb_valid;
      check_valid <= read_valid;
      result_valid <= check_valid;
      return_valid <= result_valid;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (advance) begin
      if (arb_valid)
        read_word <= arb_word;
      if (read_valid)
        check_word <= read_word;
      if (check_valid)
        result_word <= check_word;
      if (result_valid)
        return_word <= result_word;
    end
  end

  assign return_data = return_word.data;
  assign return_next = return_word.next;
  assign return_count = return_word.count;
  assign return_next_count = return_word.next_count;
  assign return_first = return_word.first;
  assign return_last = return_word.last;
  assign return_number = return_word.number;

  // Clock enables
  assign lookup_busy = arb_valid || read_valid || check_valid || result_valid || return_valid;
  assign hash_clock_enable = advance && (word_valid || arb_valid);

  // Keep the lookup clock running while a word sits in READ or CHECK, because
  // the capture, parking and snooping registers change during a hold.
  assign lookup_clock_enable = read_valid || check_valid || truncate_valid || truncate_pending
                            || (advance && (arb_valid || result_valid || return_valid));

endmodule
