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
  logic                  going_stored;
  logic                  going_before;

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

  // COMPARE
  logic                  compare_valid;
  read_t                 compare_kind;
  logic [2:0]            compare_lane;
  logic [12:0]           compare_distance;
  logic [15:0]           compare_source;
  logic [63:0]           compare_bytes;
  logic [7:0][7:0]       compare_input;
  logic [7:0]            compare_limit;
  logic                  compare_going_limit;
  logic [3:0]            compare_count;
  logic [3:0]            compare_next_count;
  logic                  compare_last;
  logic [15:0][7:0]      source_bytes;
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
  logic [23:0]           match_token;
  logic [23:0]           cut_token;
  logic [3:0]            match_slot;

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
  assign going_stored = (search_valid || compare_valid) ? going_last : going_prior;
  assign going_before = (search_valid && compare_valid) ? compare_going : going_stored;

  // Choose this word's read
  assign select_word = advance && return_valid && !return_first;
  assign search_continue = select_word && (search_kind == READ_START || (search_kind == READ_CONTINUE && going_before));
  assign search_start = select_word && start_found && !search_continue;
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
        search_kind <= search_start ? READ_START : search_continue ? READ_CONTINUE : READ_NONE;
        if (search_start) begin
          search_lane <= start_lane;
          search_distance <= start_distance;
          search_source <= start_source;
        end else if (search_continue) begin
          search_source <= continue_source;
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

  always_comb begin
    for (int j = 0; j < 8; j++)
      search_limit[j] = 5'(search_lane) + 5'(j) < search_total && $signed(search_lead + 16'(j)) >= 16'sd0;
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
      compare_input <= search_input;
      compare_limit <= search_limit;
      compare_going_limit <= search_going_limit;
      compare_count <= search_count;
      compare_next_count <= search_next_count;
      compare_last <= search_last;
    end
  end

  // Align the source rows
  // Row r sits in bank r mod 2 and row r+1 in the other bank.
  assign source_bytes = compare_source[3] ? {row_data[0], row_data[1]} : {row_data[1], row_data[0]};
  assign double_row = row_double_error[compare_source[3]];
  assign double_next_row = row_double_error[!compare_source[3]];

  // Compare byte by byte
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] offset;
      logic       verified;
      offset = 4'(compare_source[2:0]) + 4'(j);
      verified = offset[3] ? !double_next_row : !double_row;
      matched[j] = source_bytes[offset] == compare_input[j] && verified && compare_limit[j];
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
  assign compare_active = compare_kind == READ_START || (compare_kind == READ_CONTINUE && going_last);
  assign compare_going = compare_valid && compare_active && &matched && compare_going_limit;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dictionary_start <= '0;
    else if (truncation_event)
      dictionary_start <= truncate_position;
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
  assign cut = token_active && !token_start && match_over[token_length[3] ? 4'd8 : token_length];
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

  // Place the tokens in position order
  assign match_token = {1'b1, length_field, token_distance - 13'd1};
  assign cut_token = {1'b1, 10'd1016, token_distance - 13'd1};
  assign token_valid = token_stage_valid;
  assign token_count = match_slot + 4'(emit_match) + trailing_count;

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      logic [2:0] index;
      if (4'(s) < match_slot)
        index = 3'(4'(literal_start) + 4'(s) - 4'(cut));
      else
        index = 3'(match_end + 4'(s) - match_slot - 4'd1);
      if (cut && s == 0)
        token_data[s] = cut_token;
      else if (emit_match && 4'(s) == match_slot)
        token_data[s] = match_token;
      else if (4'(s) < token_count)
        token_data[s] = {16'h0000, token_bytes[8*index +: 8]};
      else
        token_data[s] = '0;
      token_frame_end[s] = frame_end && 4'(s) == token_count - 4'd1;
    end
  end

  // Report activity
  assign select_busy = search_valid || compare_valid || token_stage_valid;
  assign select_clock_enable = return_valid || select_busy || scrub_truncate_valid || own_truncate_valid
                               || window_corrected_count != '0 || window_uncorrectable_count != '0;

endmodule
