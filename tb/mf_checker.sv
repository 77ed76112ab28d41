// Token stream decoder and rule checker

package mf_check_pkg;

  import mf_model_pkg::*;

  class input_frame;
    bit [7:0] bytes [$];
    bit       closed;
    longint   last_word_cycle;
  endclass

  class mf_checker;

    mf_model   model;
    bit        exact;

    input_frame frames [$];
    bit [7:0]   decoded [$];

    bit    failed;
    string failure;

    longint tokens_seen;
    longint beats_seen;
    longint frames_done;
    longint bytes_in;
    longint matches_seen;
    longint last_completed_cycle;
    int     longest;
    int     lengths_seen [int];

    function new(mf_model model);
      this.model = model;
      exact = 1;
      flush();
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed = 1;
        failure = text;
      end
    endfunction

    // Forget everything in flight, as a reset of the clk domain does
    function void flush();
      frames.delete();
      decoded.delete();
      if (model != null) model.reset();
    endfunction

    // Record one accepted input word
    function void accept(bit [63:0] data, bit [7:0] keep, bit last, longint cycle);
      int count = valid_count(keep);
      input_frame frame;
      if (frames.size() == 0 || frames[$].closed) begin
        frame = new();
        frames.push_back(frame);
      end
      frame = frames[$];
      for (int lane = 0; lane < count; lane++) frame.bytes.push_back(data[8*lane +: 8]);
      bytes_in += count;
      if (last || count < 8) begin
        frame.closed = 1;
        frame.last_word_cycle = cycle;
        if (frame.bytes.size() == 0) void'(frames.pop_back());
      end
      if (exact) model.push_word(data, keep, last);
    endfunction

    // Check and decode one output beat
    function void beat(bit [191:0] data, bit [23:0] keep, bit last);
      int filled = 0;
      bit ended = 0;
      beats_seen++;

      // check the slot layout
      for (int slot = 0; slot < 8; slot++) begin
        bit [2:0] bits = keep[3*slot +: 3];
        if (bits != 3'b111 && bits != 3'b000)
          fail($sformatf("beat %0d: m_tkeep %06h has a partial slot %0d", beats_seen, keep, slot));
        if (bits == 3'b111 && filled != slot)
          fail($sformatf("beat %0d: m_tkeep %06h does not fill slots from 0", beats_seen, keep));
        if (bits == 3'b111) filled++;
        else if (data[24*slot +: 24] != 0)
          fail($sformatf("beat %0d: empty slot %0d holds %06h", beats_seen, slot, data[24*slot +: 24]));
      end
      if (filled == 0) fail($sformatf("beat %0d is empty", beats_seen));

      // decode the tokens in order
      for (int slot = 0; slot < filled; slot++) begin
        bit [23:0] token = data[24*slot +: 24];
        if (ended) fail($sformatf("beat %0d holds tokens after its frame's end", beats_seen));
        ended = take(token);
        if (failed) return;
      end
      if (ended != last)
        fail($sformatf("beat %0d: m_tlast is %0d but the frame %s in it", beats_seen, last, ended ? "ends" : "does not end"));
    endfunction

    // Decode one token, returning whether it completes its frame
    local function bit take(bit [23:0] token);
      input_frame frame;
      int start = decoded.size();
      bit complete;
      bit want_end = 0;
      tokens_seen++;

      if (exact) begin
        expected_t want;
        if (model.expected.size() == 0) begin
          fail($sformatf("token %0d: got %s, but the model expects nothing more up to word %0d",
                         tokens_seen, token_text(token), int'((model.word_number - 1) % 8192)));
          return 0;
        end
        want = model.expected.pop_front();
        want_end = want.frame_end;
        if (want.token != token) begin
          fail($sformatf("first difference at token %0d, word %0d: expected %s, got %s",
                         tokens_seen, want.word, token_text(want.token), token_text(token)));
          return 0;
        end
      end

      if (frames.size() == 0) begin
        fail($sformatf("token %0d (%s) comes with no input frame open", tokens_seen, token_text(token)));
        return 0;
      end
      frame = frames[0];

      if (token[23]) begin
        int length = int'(token[22:13]) + 4;
        int distance = int'(token[12:0]) + 1;
        matches_seen++;
        if (length > longest) longest = length;
        lengths_seen[length] = 1;
        if (length < min_match(distance) || length > MAX_LENGTH)
          fail($sformatf("token %0d: length %0d out of range", tokens_seen, length));
        if (distance > D_MAX || distance > start)
          fail($sformatf("token %0d: distance %0d reaches before the frame (%0d bytes decoded)", tokens_seen, distance, start));
        if (failed) return 0;
        for (int k = 0; k < length; k++) decoded.push_back(decoded[decoded.size() - distance]);
      end else begin
        if (token[22:8] != 0) fail($sformatf("token %0d: literal %06h has bits in 22:8", tokens_seen, token));
        decoded.push_back(token[7:0]);
      end

      // compare with the input
      for (int position = start; position < decoded.size(); position++) begin
        if (position >= frame.bytes.size()) begin
          fail($sformatf("token %0d (%s) runs past the %0d bytes of its frame taken so far",
                         tokens_seen, token_text(token), frame.bytes.size()));
          return 0;
        end
        if (decoded[position] != frame.bytes[position]) begin
          fail($sformatf("token %0d (%s): byte %0d of frame %0d decodes to %02h, input was %02h",
                         tokens_seen, token_text(token), position, frames_done, decoded[position], frame.bytes[position]));
          return 0;
        end
      end

      complete = frame.closed && decoded.size() == frame.bytes.size();
      if (exact && complete != want_end)
        fail($sformatf("token %0d: the model %s the frame here", tokens_seen, want_end ? "ends" : "does not end"));
      if (complete) begin
        last_completed_cycle = frame.last_word_cycle;
        void'(frames.pop_front());
        decoded.delete();
        frames_done++;
      end
      return complete;
    endfunction

    // Everything accepted has come out
    function bit drained();
      if (exact && model.expected.size() != 0) return 0;
      if (exact && model.have_pending) return 0;
      return frames.size() == 0;
    endfunction

  endclass

endpackage
