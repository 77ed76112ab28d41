// Match selector

module mf_selector
  import mf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  input  logic                   return_valid,
  input  logic [63:0]            return_data,
  input  logic [55:0]            return_next,
  input  logic [3:0]             return_count,
  input  logic [3:0]             return_next_count,
  input  logic                   return_first,
  input  logic                   return_last,
  input  logic [12:0]            return_number,
  input  logic [LANES-1:0]       return_candidate_valid,
  input  logic [LANES-1:0][12:0] return_candidate_distance,

  output logic                   search_request,
  output logic                   search_start,
  output logic                   search_continue,
  output logic [1:0][8:0]        search_start_address,
  output logic [1:0][8:0]        search_continue_address,
  input  logic [1:0][63:0]       row_data,
  input  logic [1:0][71:0]       row_word,
  input  logic [1:0]             row_single_error,
  input  logic [1:0]             row_double_error,

  input  logic                   scrub_truncate_valid,
  input  logic [15:0]            scrub_truncate_position,
  output logic                   truncate_valid,
  output logic [15:0]            truncate_position,
  output logic                   truncation_event,
  output logic [1:0]             window_corrected_count,
  output logic [1:0]             window_uncorrectable_count,

  output logic                   token_valid,
  output logic [3:0]             token_count,
  output logic [8:0][23:0]       token_data,
  output logic [8:0]             token_frame_end,
  output logic                   select_busy,
  output logic                   select_clock_enable
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_START,
    READ_CONTINUE
  } read_t;

  // SELECT
  logic                  start_found;
  logic [2:0]            start_lane;
  logic [12:0]           start_distance;
  logic [15:0]           start_source;
  logic [15:0]           continue_source;
  logic                  select_word;
  logic                  start_taken;
  logic                  going_stored;
  logic                  continue_early;
  logic                  continue_late;

  // SEARCH
  logic                  search_valid;
  read_t                 search_kind;
  logic [2:0]            search_lane;
  logic [12:0]           search_distance;
  logic [15:0]           search_source;
  logic [63:0]           search_bytes;
  logic [55:0]           search_next;
  logic [3:0]            search_count;
  logic [3:0]            search_next_count;
  logic                  search_last;
  logic [14:0][7:0]      search_window;
  logic [7:0][7:0]       search_input;
  logic [4:0]            search_total;
  logic [15:0]           search_lead;
  logic [7:0]            search_limit;
  logic                  search_going_limit;
  logic [15:0][7:0]      search_expected_row;
  logic [15:0]           search_relevant_row;
  logic [1:0][63:0]      search_expected;
  logic [1:0][7:0]       search_relevant;

  // COMPARE
  logic                  compare_valid;
  read_t                 compare_kind;
  logic [2:0]            compare_lane;
  logic [12:0]           compare_distance;
  logic [15:0]           compare_source;
  logic [63:0]           compare_bytes;
  logic [1:0][63:0]      compare_expected;
  logic [1:0][7:0]       compare_relevant;
  logic [7:0]            compare_limit;
  logic                  compare_full;
  logic [7:0]            compare_cut;
  logic [7:0]            compare_limit_now;
  logic                  compare_full_now;
  logic [3:0]            compare_count;
  logic [3:0]            compare_next_count;
  logic                  compare_last;
  logic [1:0][7:0]       byte_equal;
  logic [1:0]            row_equal;
  logic [1:0]            row_clean;
  logic [1:0]            row_one_flip;
  logic [15:0]           source_equal;
  logic                  double_row;
  logic                  double_next_row;
  logic [7:0]            matched;
  logic [3:0]            compare_length;
  logic                  compare_active;
  logic                  compare_going;
  logic                  compare_exit;
  logic                  going_last;
  logic                  going_prior;

  // Dictionary start and errors
  logic [15:0]           dictionary_start;
  logic                  frame_start;
  logic [15:0]           start_base;
  logic [15:0]           start_lag;
  logic                  start_far;
  logic                  own_truncate_valid;
  logic [15:0]           own_truncate_position;

  // TOKEN
  logic                  token_stage_valid;
  logic                  token_start;
  logic                  token_active;
  logic                  token_going;
  logic [3:0]            token_length;
  logic [2:0]            token_lane;
  logic [12:0]           token_distance;
  logic [63:0]           token_bytes;
  logic [3:0]            token_word_count;
  logic [3:0]            token_next_count;
  logic                  token_last;
  logic [10:0]           match_length;
  logic [8:0]            match_over;
  logic [9:0]            match_field;
  logic [9:0]            length_field;
  logic                  frame_end;
  logic [2:0]            literal_start;
  logic [3:0]            min_length;
  logic                  in_match;
  logic [10:0]           length_sum;
  logic                  cut;
  logic [10:0]           length_out;
  logic                  emit_match;
  logic [3:0]            match_end;
  logic [3:0]            covered_end;
  logic [4:0]            frame_edge;
  logic [3:0]            literal_end;
  logic [3:0]            leading_count;
  logic [3:0]            trailing_count;
  logic [3:0]            match_slot;
  logic [3:0]            word_token_count;
  logic [12:0]           distance_field;

  // PLACE
  logic                  place_valid;
  logic [3:0]            place_count;
  logic                  place_cut;
  logic                  place_emit;
  logic [3:0]            place_match_slot;
  logic [2:0]            place_literal_base;
  logic [2:0]            place_trailing_base;
  logic                  place_frame_end;
  logic [9:0]            place_length_field;
  logic [12:0]           place_distance_field;
  logic [63:0]           place_bytes;

  function automatic logic [1:0][8:0] bank_addresses(input logic [9:0] row);
    logic [1:0][8:0] addresses;
    addresses[1] = row[9:1];
    addresses[0] = row[9:1] + 9'(row[0]);
    return addresses;
  endfunction

  function automatic logic ahead(input logic [15:0] position, input logic [15:0] base);
    logic [15:0] lead;
    lead = position - base;
    return !lead[15] && lead != '0;
  endfunction

  // Tell whether lead + j is negative, from the carry out of the low three bits
  // This avoids a second 16-bit adder behind the subtraction and keeps its wrap exactly.
  function automatic logic behind(input logic [15:0] lead, input int j);
    logic low_carry;
    low_carry = 4'(lead[2:0]) + 4'(j) > 4'd7;
    return lead[15] ^ (low_carry && &lead[14:3]);
  endfunction

  // Tell which bytes from a source lie before a truncation registered in this cycle
  // Each truncation is compared on its own, which keeps the merge of the two off the compare's path.
  function automatic logic [7:0] truncated_bytes(input logic [15:0] source, input logic own_valid,
                                                  input logic [15:0] own_position, input logic scrub_valid,
                                                  input logic [15:0] scrub_position);
    logic [15:0] own_lead;
    logic [15:0] scrub_lead;
    logic [7:0]  bytes;
    own_lead = source - own_position;
    scrub_lead = source - scrub_position;
    for (int j = 0; j < 8; j++)
      bytes[j] = (own_valid && behind(own_lead, j)) || (scrub_valid && behind(scrub_lead, j));
    return bytes;
  endfunction

  // Tell whether at most one bit is set, from the any and many flags of bit pairs
  function automatic logic at_most_one(input logic [31:0] any_in, input logic [31:0] many_in);
    logic [31:0] any_level;
    logic [31:0] many_level;
    any_level = any_in;
    many_level = many_in;
    for (int width = 16; width >= 1; width /= 2)
      for (int i = 0; i < width; i++) begin
        many_level[i] = many_level[2*i] || many_level[2*i + 1] || (any_level[2*i] && any_level[2*i + 1]);
        any_level[i] = any_level[2*i] || any_level[2*i + 1];
      end
    return !many_level[0];
  endfunction

  // Find the lowest eligible lane
  always_comb begin
    start_found = 1'b0;
    start_lane = '0;
    start_distance = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (return_candidate_valid[lane]) begin
        start_found = 1'b1;
        start_lane = 3'(lane);
        start_distance = return_candidate_distance[lane];
      end
    end
  end

  // Prepare both source addresses
  assign start_source = {return_number, start_lane} - {3'b000, start_distance};
  assign continue_source = search_source + 16'd8;
  assign search_start_address = bank_addresses(start_source[12:3]);
  assign search_continue_address = bank_addresses(continue_source[12:3]);

  // Take the outcome of the word before last
  // It comes straight from COMPARE when no gap separates the words, which closes the two-cycle search loop.
  // Everything but the two row results is gathered ahead of the last AND, which is all the loop passes.
  assign going_stored = (search_valid || compare_valid) ? going_last : going_prior;
  assign continue_early = search_kind == READ_START
                          || (search_kind == READ_CONTINUE && !(search_valid && compare_valid) && going_stored);
  assign continue_late = search_kind == READ_CONTINUE && search_valid && compare_valid
                         && compare_active && compare_full_now;

  // Choose this word's read
  assign select_word = advance && return_valid && !return_first;
  assign search_continue = select_word && (continue_early || (continue_late && &row_equal));
  assign start_taken = select_word && start_found;
  assign search_start = start_taken && !search_continue;
  assign search_request = select_word && (start_found || search_kind != READ_NONE);

  // Register the SEARCH stage
  // The read fields keep the last word's values after it moves on, because the next choice needs them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_kind <= READ_NONE;
      search_lane <= '0;
      search_distance <= '0;
      search_source <= '0;
    end else if (advance) begin
      search_valid <= return_valid;
      if (return_valid) begin
        search_kind <= search_continue ? READ_CONTINUE : start_taken ? READ_START : READ_NONE;
        if (search_continue)
          search_source <= continue_source;
        else if (start_taken)
          search_source <= start_source;
        if (start_taken && !search_continue) begin
          search_lane <= start_lane;
          search_distance <= start_distance;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && return_valid) begin
      search_bytes <= return_data;
      search_next <= return_next;
      search_count <= return_count;
      search_next_count <= return_next_count;
      search_last <= return_last;
    end
  end

  // Shift the input bytes to the match lane
  assign search_window = {search_next, search_bytes};

  always_comb begin
    for (int j = 0; j < 8; j++)
      search_input[j] = search_window[4'(search_lane) + 4'(j)];
  end

  // Limit the compare to the frame and the dictionary
  // A full lookahead of 7 bytes counts as 8, so lane 7 may continue into a next word of 7 bytes, which its next compare ends at once.
  assign search_total = 5'(search_count) + 5'(search_next_count) + 5'(search_next_count == 4'd7);
  assign search_lead = search_source - dictionary_start;
  assign search_going_limit = 5'(search_lane) + 5'd8 < search_total;

  // Cut at a truncation registered in this cycle as well
  // The dictionary start takes a truncation one edge after it is registered, too late for this word's limit.
  always_comb begin
    logic [7:0] truncated;
    truncated = truncated_bytes(search_source, own_truncate_valid, own_truncate_position, scrub_truncate_valid,
                                scrub_truncate_position);
    for (int j = 0; j < 8; j++)
      search_limit[j] = 5'(search_lane) + 5'(j) < search_total && !behind(search_lead, j) && !truncated[j];
  end

  // Place the input bytes over the source rows in bank order
  // The compare then needs no byte alignment, which keeps it out of the search loop.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [3:0] index;
      index = 4'(p) - 4'(search_source[2:0]);
      search_relevant_row[p] = !index[3];
      search_expected_row[p] = search_relevant_row[p] ? search_input[index[2:0]] : 8'h00;
    end
    for (int b = 0; b < 2; b++) begin
      if (search_source[3] == 1'(b)) begin
        search_expected[b] = search_expected_row[7:0];
        search_relevant[b] = search_relevant_row[7:0];
      end else begin
        search_expected[b] = search_expected_row[15:8];
        search_relevant[b] = search_relevant_row[15:8];
      end
    end
  end

  // Register the COMPARE stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_kind <= READ_NONE;
    end else if (advance) begin
      compare_valid <= search_valid;
      compare_kind <= search_valid ? search_kind : READ_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && search_valid) begin
      compare_lane <= search_lane;
      compare_distance <= search_distance;
      compare_source <= search_source;
      compare_bytes <= search_bytes;
      compare_expected <= search_expected;
      compare_relevant <= search_relevant;
      compare_count <= search_count;
      compare_next_count <= search_next_count;
      compare_last <= search_last;
    end
  end

  // Keep a truncation's cut while the word waits in COMPARE
  always_ff @(posedge clk) begin
    if (advance && search_valid) begin
      compare_limit <= search_limit;
      compare_full <= &search_limit && search_going_limit;
    end else if (truncate_valid) begin
      compare_limit <= compare_limit_now;
      compare_full <= compare_full_now;
    end
  end

  // Cut the compare at a truncation registered in this cycle
  // Its limit was formed in SEARCH from the start of the cycle before.
  assign compare_cut = truncated_bytes(compare_source, own_truncate_valid, own_truncate_position, scrub_truncate_valid,
                                       scrub_truncate_position);

  assign compare_limit_now = compare_limit & ~compare_cut;
  assign compare_full_now = compare_full && !compare_cut[0];

  // Compare byte by byte in bank order
  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 8; k++)
        byte_equal[b][k] = row_data[b][8*k +: 8] == compare_expected[b][8*k +: 8];
  end

  // Decide row equality from the raw bits and the syndrome
  // The raw difference is formed while the syndrome is computed, so only a few gates follow the XOR trees.
  // With odd parity the decoder flips the bit the syndrome names, so a row still matches if the raw
  // difference is exactly that bit, or if the raw bytes agree and the flip falls outside them.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [63:0] relevant_bits;
      logic [63:0] difference;
      logic [7:0]  named_byte;
      logic [6:0]  syndrome;
      logic        parity;
      logic [6:0]  difference_position;
      logic [31:0] pair_any;
      logic [31:0] pair_many;
      parity = row_word[b][71];
      syndrome = row_word[b][70:64];
      for (int k = 0; k < 64; k++)
        relevant_bits[k] = compare_relevant[b][k / 8];
      for (int k = 0; k < 8; k++)
        named_byte[k] = syndrome >= 7'(data_position(8 * k)) && syndrome <= 7'(data_position(8 * k + 7))
                        && (syndrome & (syndrome - 7'd1)) != '0;
      difference = (row_word[b][63:0] ^ compare_expected[b]) & relevant_bits;
      for (int j = 0; j < 7; j++) begin
        logic [63:0] position_bit;
        for (int k = 0; k < 64; k++)
          position_bit[k] = ((data_position(k) >> j) & 1) != 0;
        difference_position[j] = |(difference & position_bit);
      end
      for (int i = 0; i < 32; i++) begin
        pair_any[i] = difference[2*i] || difference[2*i + 1];
        pair_many[i] = difference[2*i] && difference[2*i + 1];
      end
      row_clean[b] = difference == '0 && (named_byte & compare_relevant[b]) == '0;
      row_one_flip[b] = at_most_one(pair_any, pair_many) && difference != '0 && syndrome == difference_position;
      if (parity)
        row_equal[b] = compare_relevant[b] == '0 || row_clean[b] || row_one_flip[b];
      else
        row_equal[b] = compare_relevant[b] == '0 || (difference == '0 && syndrome == '0);
    end
  end

  // Align the byte results to the match cursor
  // Row r sits in bank r mod 2 and row r+1 in the other bank.
  assign source_equal = compare_source[3] ? {byte_equal[0], byte_equal[1]} : {byte_equal[1], byte_equal[0]};
  assign double_row = row_double_error[compare_source[3]];
  assign double_next_row = row_double_error[!compare_source[3]];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] offset;
      logic       verified;
      offset = 4'(compare_source[2:0]) + 4'(j);
      verified = offset[3] ? !double_next_row : !double_row;
      matched[j] = source_equal[offset] && verified && compare_limit_now[j];
    end
  end


  // Count the leading equal bytes
  always_comb begin
    compare_length = 4'd8;
    for (int j = 7; j >= 0; j--)
      if (!matched[j])
        compare_length = 4'(j);
  end

  // Decide the outcome
  // The decision takes the per-bank results, not the aligned count, to keep the search loop short.
  assign compare_active = compare_kind == READ_START || (compare_kind == READ_CONTINUE && going_last);
  assign compare_going = compare_valid && compare_active && compare_full_now && &row_equal;
  assign compare_exit = advance && compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      going_last <= 1'b0;
      going_prior <= 1'b0;
    end else if (compare_exit) begin
      going_last <= compare_going;
      going_prior <= going_last;
    end
  end

  // Count errors and truncate on a double error
  // The truncation takes the end of the bad row from the source position, so rows written ahead of the compare are covered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_corrected_count <= '0;
      window_uncorrectable_count <= '0;
      own_truncate_valid <= 1'b0;
      own_truncate_position <= '0;
    end else begin
      window_corrected_count <= '0;
      window_uncorrectable_count <= '0;
      own_truncate_valid <= 1'b0;
      if (compare_exit && compare_kind != READ_NONE) begin
        window_corrected_count <= 2'(row_single_error[0]) + 2'(row_single_error[1]);
        window_uncorrectable_count <= 2'(row_double_error[0]) + 2'(row_double_error[1]);
        own_truncate_valid <= |row_double_error;
        own_truncate_position <= {compare_source[15:3] + (double_next_row ? 13'd2 : 13'd1), 3'b000};
      end
    end
  end

  // Merge the truncations
  assign truncate_valid = own_truncate_valid || scrub_truncate_valid;

  always_comb begin
    if (own_truncate_valid && (!scrub_truncate_valid || !ahead(scrub_truncate_position, own_truncate_position)))
      truncate_position = own_truncate_position;
    else
      truncate_position = scrub_truncate_position;
  end

  // Move the dictionary start
  assign frame_start = advance && return_valid && return_first;
  assign start_base = frame_start ? {return_number, 3'b000} : dictionary_start;
  assign truncation_event = truncate_valid && ahead(truncate_position, start_base);

  // Keep the start within 8 KB behind the words
  // A start further back changes no compare, since every source lies within D_MAX, and the
  // clamp keeps the signed 16-bit lead right in frames longer than 32 KB.
  assign start_lag = {return_number, 3'b000} - start_base;
  assign start_far = return_valid && !start_lag[15] && start_lag[14:13] != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dictionary_start <= '0;
    else if (truncation_event)
      dictionary_start <= truncate_position;
    else if (start_far)
      dictionary_start <= {return_number, 3'b000} - 16'd8192;
    else
      dictionary_start <= start_base;
  end

  // Register the TOKEN stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      token_stage_valid <= 1'b0;
    else if (advance)
      token_stage_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (compare_exit) begin
      token_start <= compare_kind == READ_START;
      token_active <= compare_active;
      token_going <= compare_going;
      token_length <= compare_length;
      token_lane <= compare_lane;
      token_distance <= compare_distance;
      token_bytes <= compare_bytes;
      token_word_count <= compare_count;
      token_next_count <= compare_next_count;
      token_last <= compare_last;
    end
  end

  // Apply the minimum length to a new match
  mf_min_length u_min_length (
    .distance(token_distance),
    .min_length(min_length)
  );

  // Extend the match and cut it above 1027 bytes
  assign in_match = token_start ? token_length >= min_length : token_active;
  assign length_sum = token_start ? 11'(token_length) : match_length + 11'(token_length);
  assign cut = token_active && !token_start && (token_length[3] ? match_over[8] : match_over[token_length[2:0]]);
  assign length_out = cut ? length_sum - 11'd1020 : length_sum;
  assign emit_match = in_match && !token_going;
  assign match_end = 4'(token_lane) + token_length;
  assign covered_end = match_end > token_word_count ? match_end : token_word_count;

  // Count the literals on each side of the match
  // Literals run from the literal start up to the match lane and resume after the match, each range contiguous.
  assign literal_end = in_match ? 4'(token_lane) : token_word_count;
  assign leading_count = literal_end > 4'(literal_start) ? literal_end - 4'(literal_start) : 4'd0;
  assign trailing_count = emit_match && match_end < token_word_count ? token_word_count - match_end : 4'd0;
  assign match_slot = 4'(cut) + leading_count;
  assign word_token_count = match_slot + 4'(emit_match) + trailing_count;

  // Flag the token that covers the frame's last byte
  // A full lookahead leaves the frame end unknown, but then no token of this word can reach it.
  assign frame_edge = token_next_count == 4'd0 ? 5'(token_word_count) : 5'd8 + 5'(token_next_count);
  assign frame_end = token_next_count != 4'd7
                     && (in_match ? emit_match && 5'(covered_end) == frame_edge
                                  : 4'(literal_start) < token_word_count && token_next_count == 4'd0);

  // Carry the match and the literal start to the next word
  // The cut test of the next word is prepared here for each compare length, so no adder sits in front of the packer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_length <= '0;
      match_field <= '0;
      match_over <= '0;
      literal_start <= '0;
    end else if (advance && token_stage_valid) begin
      match_length <= length_out;
      match_field <= 10'(length_out - 11'd4);
      for (int k = 0; k < 9; k++)
        match_over[k] <= length_out > 11'(1027 - k);
      if (token_last)
        literal_start <= '0;
      else if (token_going)
        literal_start <= token_lane;
      else if (emit_match && match_end > 4'd8)
        literal_start <= 3'(match_end - 4'd8);
      else
        literal_start <= '0;
    end
  end

  // Form the length field
  // After a cut the field is the sum less 1024, which is the low ten bits of the sum.
  always_comb begin
    if (token_start)
      length_field = 10'(token_length) - 10'd4;
    else if (cut)
      length_field = match_length[9:0] + 10'(token_length);
    else
      length_field = match_field + 10'(token_length);
  end

  assign distance_field = token_distance - 13'd1;

  // Register the PLACE stage
  // The word's token counts and byte offsets are registered here, so the slot muxes below start from flip-flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else if (advance)
      place_valid <= token_stage_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && token_stage_valid) begin
      place_count <= word_token_count;
      place_cut <= cut;
      place_emit <= emit_match;
      place_match_slot <= match_slot;
      place_literal_base <= literal_start - 3'(cut);
      place_trailing_base <= 3'(match_end - match_slot - 4'd1);
      place_frame_end <= frame_end;
      place_length_field <= length_field;
      place_distance_field <= distance_field;
      place_bytes <= token_bytes;
    end
  end

  // Place the tokens in position order
  assign token_valid = place_valid;
  assign token_count = place_count;

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      logic [2:0] index;
      if (4'(s) < place_match_slot)
        index = place_literal_base + 3'(s);
      else
        index = place_trailing_base + 3'(s);
      if (place_cut && s == 0)
        token_data[s] = {1'b1, 10'd1016, place_distance_field};
      else if (place_emit && 4'(s) == place_match_slot)
        token_data[s] = {1'b1, place_length_field, place_distance_field};
      else if (4'(s) < place_count)
        token_data[s] = {16'h0000, place_bytes[8*index +: 8]};
      else
        token_data[s] = '0;
      token_frame_end[s] = place_frame_end && 4'(s) == place_count - 4'd1;
    end
  end

  // Report activity
  assign select_busy = search_valid || compare_valid || token_stage_valid || place_valid;
  assign select_clock_enable = return_valid || select_busy || scrub_truncate_valid || own_truncate_valid
                               || window_corrected_count != '0 || window_uncorrectable_count != '0;

endmodule
