// Match finder reference model

package mf_model_pkg;

  localparam int LANES = 8;
  localparam int BUCKETS = 512;
  localparam int D_MAX = 8064;
  localparam int CUT_LENGTH = 1020;
  localparam int MAX_LENGTH = 1027;

  typedef enum {READ_NONE, READ_START, READ_CONT} read_kind_t;
  typedef enum {OUT_NONE, OUT_GOING, OUT_ENDED} outcome_t;

  typedef struct {
    bit [23:0] token;
    int        word;
    bit        frame_end;
  } expected_t;

  typedef struct {
    bit [63:0] data;
    int        count;
    bit        last;
    longint    number;
  } word_t;

  // The only place that knows the shortest match
  function automatic int min_match(int distance);
    return 4;
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit [2:0] bank_of(bit [31:0] hashed);
    return hashed[2:0];
  endfunction

  function automatic bit [8:0] index_of(bit [31:0] hashed);
    return hashed[11:3];
  endfunction

  function automatic bit [8:0] tag_of(bit [31:0] hashed);
    return hashed[20:12];
  endfunction

  function automatic bit [23:0] literal_token(bit [7:0] value);
    return {1'b0, 15'd0, value};
  endfunction

  function automatic bit [23:0] match_token(int length, int distance);
    bit [9:0]  length_field = 10'(length - 4);
    bit [12:0] distance_field = 13'(distance - 1);
    return {1'b1, length_field, distance_field};
  endfunction

  function automatic string token_text(bit [23:0] token);
    if (token[23])
      return $sformatf("match L=%0d d=%0d (%06h)", int'(token[22:13]) + 4, int'(token[12:0]) + 1, token);
    return $sformatf("literal %02h (%06h)", token[7:0], token);
  endfunction

  function automatic int valid_count(bit [7:0] keep);
    int count = 0;
    while (count < 8 && keep[count]) count++;
    return count;
  endfunction

  class mf_model;

    // hash table: {valid, tag, position}
    bit [25:0] table_entry [LANES][BUCKETS];
    bit [7:0]  window [65536];

    expected_t expected [$];

    longint word_number;
    bit     have_pending;
    word_t  pending;

    // frame state, in absolute byte positions
    bit     in_frame;
    longint frame_start;
    longint emitted_to;
    int     frame_tokens;
    longint dictionary_start;

    // selection state
    read_kind_t last_read;
    outcome_t   last_outcome;
    outcome_t   outcome_before;
    longint     cursor;
    int         distance;
    int         length;

    // match totals by distance class, and where the last frame ended
    bit totals_near [int];
    bit totals_far [int];
    int piece_base;
    int last_token_word;
    int last_frame_word;

    // statistics
    int match_tokens;
    int literal_tokens;
    int cut_tokens;
    int start_reads;
    int lost_reads;
    int longest;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (table_entry[bank, index]) table_entry[bank][index] = '0;
      foreach (window[position]) window[position] = '0;
      expected.delete();
      word_number = 0;
      have_pending = 0;
      in_frame = 0;
      frame_tokens = 0;
      last_read = READ_NONE;
      last_outcome = OUT_NONE;
      outcome_before = OUT_NONE;
    endfunction

    // Take one accepted word, in the order of acceptance
    function void push_word(bit [63:0] data, bit [7:0] keep, bit last);
      word_t word;
      word.data = data;
      word.count = valid_count(keep);
      word.last = last || word.count < 8;
      word.number = word_number++;

      // write the window row at once
      for (int lane = 0; lane < 8; lane++) begin
        bit [15:0] position = 16'(word.number * 8 + lane);
        window[position] = data[8*lane +: 8];
      end

      if (!in_frame) begin
        in_frame = 1;
        frame_start = word.number * 8;
        emitted_to = frame_start;
        dictionary_start = frame_start;
        frame_tokens = 0;
      end

      if (have_pending) begin
        process(pending, word, 1);
        have_pending = 0;
      end
      if (word.last) begin
        word_t none;
        process(word, none, 0);
        if (frame_tokens > 0) begin
          expected[$].frame_end = 1;
          last_token_word = expected[$].word;
        end
        last_frame_word = int'(word.number % 8192);
        in_frame = 0;
      end else begin
        pending = word;
        have_pending = 1;
      end
    endfunction

    // Move the dictionary start forward, as a window double error does
    function void truncate(longint position);
      if (position > dictionary_start) dictionary_start = position;
    endfunction

    // byte at an absolute position of the current word or its lookahead
    local function bit [7:0] input_byte(input word_t word, input word_t next, longint position);
      longint offset = position - word.number * 8;
      if (offset < 8) return word.data[8*offset +: 8];
      return next.data[8*(offset - 8) +: 8];
    endfunction

    local function void emit(bit [23:0] token, longint number);
      expected_t entry;
      entry.token = token;
      entry.word = int'(number % 8192);
      entry.frame_end = 0;
      expected.push_back(entry);
      frame_tokens++;
      if (token[23]) begin
        match_tokens++;
        if (int'(token[22:13]) + 4 > longest) longest = int'(token[22:13]) + 4;
      end else begin
        literal_tokens++;
      end
    endfunction

    local function void emit_literals(input word_t word, input word_t next, longint upto, longint frame_end);
      for (longint position = emitted_to; position < upto; position++)
        if (position < frame_end) emit(literal_token(input_byte(word, next, position)), word.number);
      if (upto > emitted_to) emitted_to = upto;
    endfunction

    local function int compare_count(input word_t word, input word_t next, longint frame_end);
      int count = 0;
      for (int j = 0; j < 8; j++) begin
        longint position = cursor + j;
        longint source = position - distance;
        if (position >= frame_end) break;
        if (source < dictionary_start) break;
        if (input_byte(word, next, position) != window[16'(unsigned'(source))]) break;
        count++;
      end
      return count;
    endfunction

    local function void process(input word_t word, input word_t next, input bit has_next);
      longint base = word.number * 8;
      longint frame_end;
      longint window_end;
      bit        active [LANES];
      bit [31:0] hashed [LANES];
      int        winner [LANES];
      bit        eligible [LANES];
      int        lane_distance [LANES];
      read_kind_t read;
      outcome_t   outcome;
      bit first = (base == frame_start);

      // frame end as far as it matters to this word
      if (word.last) frame_end = base + word.count;
      else if (has_next && next.last) frame_end = base + 8 + next.count;
      else frame_end = base + 16;
      window_end = (base + 8 < frame_end) ? base + 8 : frame_end;

      // hash the lanes
      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] value;
        active[lane] = (base + lane + 3 < frame_end);
        for (int k = 0; k < 4; k++)
          value[8*k +: 8] = active[lane] ? input_byte(word, next, base + lane + k) : 8'd0;
        hashed[lane] = xorshift(value);
        eligible[lane] = 0;
        lane_distance[lane] = 0;
      end

      // arbitrate per bank, lowest lane wins
      for (int bank = 0; bank < LANES; bank++) winner[bank] = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (active[lane] && winner[bank_of(hashed[lane])] < 0) winner[bank_of(hashed[lane])] = lane;

      // look up and insert
      for (int bank = 0; bank < LANES; bank++) begin
        int lane = winner[bank];
        bit [25:0] entry;
        bit [15:0] position;
        longint age;
        int limit;
        if (lane < 0) continue;
        position = 16'(base + lane);
        entry = table_entry[bank][index_of(hashed[lane])];
        table_entry[bank][index_of(hashed[lane])] = {1'b1, tag_of(hashed[lane]), position};

        age = base + lane - dictionary_start;
        if (age < 0) age = 0;
        if (age > D_MAX) age = D_MAX;
        limit = int'(age);
        lane_distance[lane] = int'(16'(position - entry[15:0]));
        eligible[lane] = entry[25] && entry[24:16] == tag_of(hashed[lane])
                         && lane_distance[lane] >= 1 && lane_distance[lane] <= limit;
      end

      // choose the search read
      if (first) read = READ_NONE;
      else if (last_read == READ_START) read = READ_CONT;
      else if (last_read == READ_CONT && outcome_before == OUT_GOING) read = READ_CONT;
      else begin
        read = READ_NONE;
        for (int lane = 0; lane < LANES; lane++)
          if (eligible[lane]) begin
            read = READ_START;
            break;
          end
      end

      // compare and emit
      outcome = OUT_NONE;
      case (read)
        READ_START: begin
          int lane = 0;
          int count;
          while (!eligible[lane]) lane++;
          cursor = base + lane;
          distance = lane_distance[lane];
          count = compare_count(word, next, frame_end);
          start_reads++;
          if (count < min_match(distance)) begin
            emit_literals(word, next, window_end, frame_end);
          end else begin
            emit_literals(word, next, cursor, frame_end);
            length = count;
            piece_base = 0;
            outcome = match_tail(word, next, count, frame_end, window_end);
          end
        end
        READ_CONT: begin
          if (last_outcome == OUT_GOING) begin
            int count;
            cursor += 8;
            count = compare_count(word, next, frame_end);
            length += count;
            outcome = match_tail(word, next, count, frame_end, window_end);
          end else begin
            lost_reads++;
            emit_literals(word, next, window_end, frame_end);
          end
        end
        default: emit_literals(word, next, window_end, frame_end);
      endcase

      last_read = read;
      outcome_before = first ? OUT_NONE : last_outcome;
      last_outcome = outcome;
    endfunction

    local function outcome_t match_tail(input word_t word, input word_t next, int count,
                                        longint frame_end, longint window_end);
      if (length > MAX_LENGTH) begin
        emit(match_token(CUT_LENGTH, distance), word.number);
        length -= CUT_LENGTH;
        piece_base += CUT_LENGTH;
        cut_tokens++;
      end
      if (count == 8 && cursor + 8 < frame_end) begin
        emitted_to = cursor + 8;
        return OUT_GOING;
      end
      emit(match_token(length, distance), word.number);
      if (distance > 4096) totals_far[piece_base + length] = 1;
      else totals_near[piece_base + length] = 1;
      emitted_to = cursor + count;
      emit_literals(word, next, window_end, frame_end);
      return OUT_ENDED;
    endfunction

  endclass

endpackage
