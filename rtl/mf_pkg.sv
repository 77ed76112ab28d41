// Match finder constants and functions

package mf_pkg;

  // dictionary limit in bytes
  localparam int D_MAX = 8064;

  // hash of one four-byte string
  typedef struct packed {
    logic [8:0] tag;
    logic [8:0] index;
    logic [2:0] bank;
  } hash_t;

  function automatic hash_t string_hash(input logic [31:0] bytes);
    logic [31:0] v;
    hash_t h;
    v = bytes;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    h.bank = v[2:0];
    h.index = v[11:3];
    h.tag = v[20:12];
    return h;
  endfunction

  // hash entry
  typedef struct packed {
    logic valid;
    logic [8:0] tag;
    logic [15:0] position;
  } entry_t;

  // Both codes are extended Hamming codes. Data bit k sits at the k-th
  // codeword position (counting from 1) that is not a power of two, check
  // bit j covers the positions with bit j set, and the top bit is the
  // parity of the whole word. Stored layout: data low, checks, parity on top.

  function automatic int data_position(input int k);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < k) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  // (32,26) code
  function automatic logic [31:0] encode_entry(input logic [25:0] data);
    logic [4:0] check;
    check = '0;
    for (int k = 0; k < 26; k++)
      for (int j = 0; j < 5; j++)
        if (((data_position(k) >> j) & 1) != 0)
          check[j] ^= data[k];
    return {^{data, check}, check, data};
  endfunction

  typedef struct packed {
    logic double_error;
    logic single_error;
    logic [25:0] data;
  } entry_decode_t;

  function automatic entry_decode_t decode_entry(input logic [31:0] word);
    logic [4:0] syndrome;
    logic parity;
    entry_decode_t result;
    syndrome = word[30:26];
    for (int k = 0; k < 26; k++)
      for (int j = 0; j < 5; j++)
        if (((data_position(k) >> j) & 1) != 0)
          syndrome[j] ^= word[k];
    parity = ^word;
    result.data = word[25:0];
    for (int k = 0; k < 26; k++)
      if (parity && syndrome == 5'(data_position(k)))
        result.data[k] = ~word[k];
    result.single_error = parity;
    result.double_error = !parity && syndrome != '0;
    return result;
  endfunction

  // (72,64) code
  function automatic logic [71:0] encode_row(input logic [63:0] data);
    logic [6:0] check;
    check = '0;
    for (int k = 0; k < 64; k++)
      for (int j = 0; j < 7; j++)
        if (((data_position(k) >> j) & 1) != 0)
          check[j] ^= data[k];
    return {^{data, check}, check, data};
  endfunction

  typedef struct packed {
    logic double_error;
    logic single_error;
    logic [63:0] data;
  } row_decode_t;

  function automatic row_decode_t decode_row(input logic [71:0] word);
    logic [6:0] syndrome;
    logic parity;
    row_decode_t result;
    syndrome = word[70:64];
    for (int k = 0; k < 64; k++)
      for (int j = 0; j < 7; j++)
        if (((data_position(k) >> j) & 1) != 0)
          syndrome[j] ^= word[k];
    parity = ^word;
    result.data = word[63:0];
    for (int k = 0; k < 64; k++)
      if (parity && syndrome == 7'(data_position(k)))
        result.data[k] = ~word[k];
    result.single_error = parity;
    result.double_error = !parity && syndrome != '0;
    return result;
  endfunction

  // position just past the row that holds word number 'last' - ((last - row) mod 1024)
  function automatic logic [15:0] row_end_position(input logic [9:0] row, input logic [12:0] last_written);
    logic [12:0] word;
    logic [9:0] back;
    back = last_written[9:0] - row;
    word = last_written - 13'(back);
    return {word + 13'd1, 3'b000};
  endfunction

endpackage
