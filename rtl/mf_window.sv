// Window memory

module mf_window
  import mf_pkg::*;
(
  input  logic             clk,
  input  logic             clk_capture,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             advance,

  input  logic             search_request,
  input  logic             search_start,
  input  logic             search_continue,
  input  logic [1:0][8:0]  search_start_address,
  input  logic [1:0][8:0]  search_continue_address,
  output logic [1:0][63:0] row_data,
  output logic [1:0][71:0] row_word,
  output logic [1:0]       row_single_error,
  output logic [1:0]       row_double_error,

  input  logic             window_write_valid,
  input  logic [9:0]       window_write_row,
  input  logic [63:0]      window_write_data,

  input  logic             window_maintenance_valid,
  input  logic             window_maintenance_bank,
  input  logic [8:0]       window_maintenance_address,
  input  logic [71:0]      window_maintenance_codeword,
  output logic             window_maintenance_grant,

  input  logic             scrub_read_valid,
  input  logic             scrub_read_bank,
  input  logic [8:0]       scrub_read_address,
  output logic             scrub_read_grant,
  output logic [71:0]      scrub_read_codeword,

  input  logic             rebuild_read_valid,
  input  logic [9:0]       rebuild_read_row,
  output logic             rebuild_read_grant,
  output logic [143:0]     rebuild_read_codeword,

  output logic [1:0]       window_bank_write,
  output logic [1:0][8:0]  window_bank_write_address,

  input  logic             inject_armed,
  input  logic [3:0]       inject_target,
  input  logic [31:0]      inject_mask,
  output logic             inject_hit,
  output logic             capture_clock_enable
);

  localparam int BANKS = 2;

  // Syndrome and parity of a row
  function automatic logic [7:0] row_check(input logic [71:0] word);
    logic [6:0] syndrome;
    syndrome = word[70:64];
    for (int k = 0; k < 64; k++)
      for (int j = 0; j < 7; j++)
        if (((data_position(k) >> j) & 1) != 0)
          syndrome[j] ^= word[k];
    return {^word, syndrome};
  endfunction

  logic [BANKS-1:0]        input_write;
  logic [BANKS-1:0]        maintenance_write;
  logic [BANKS-1:0]        write_enable;
  logic [BANKS-1:0][8:0]   write_address;
  logic [BANKS-1:0][71:0]  write_codeword;
  logic [BANKS-1:0][71:0]  stored_codeword;
  logic [71:0]             input_codeword;

  logic                    inject_window;
  logic                    inject_bank;
  logic [71:0]             inject_flip;

  logic                    datapath_read;
  logic                    scrub_selected;
  logic [BANKS-1:0]        read_enable;
  logic [BANKS-1:0][8:0]   read_address;
  logic [BANKS-1:0][8:0]   rebuild_address;
  logic [BANKS-1:0][8:0]   maintenance_address;

  logic [BANKS-1:0][31:0]  low_dout;
  logic [BANKS-1:0][31:0]  high_dout;
  logic [BANKS-1:0][15:0]  check_dout;
  logic [BANKS-1:0][71:0]  capture;
  logic [BANKS-1:0]        collision;
  logic [BANKS-1:0]        collision_early;
  logic [BANKS-1:0]        collision_late;
  logic [BANKS-1:0][71:0]  collision_codeword_early;
  logic [BANKS-1:0][71:0]  collision_codeword_late;
  logic [BANKS-1:0][71:0]  fresh;
  logic [BANKS-1:0][7:0]   capture_check;
  logic [BANKS-1:0][7:0]   collision_check_late;
  logic [BANKS-1:0][71:0]  fresh_search;

  logic                    search_in_flight;
  logic                    search_fresh;
  logic                    compare_fresh;
  logic [BANKS-1:0]        compare_capture;
  logic [BANKS-1:0][71:0]  compare_held;
  logic [BANKS-1:0][71:0]  compare_word;
  logic [BANKS-1:0][71:0]  search_park;
  logic [BANKS-1:0][71:0]  compare_park;
  logic                    park_copy;
  logic                    parks_equal;
  logic                    read_issued;

  logic                    scrub_in_flight;
  logic                    scrub_fresh;
  logic                    scrub_bank_early;
  logic                    scrub_bank_late;
  logic [71:0]             scrub_park;
  logic                    rebuild_in_flight;
  logic                    rebuild_fresh;
  logic                    rebuild_odd_early;
  logic                    rebuild_odd_late;
  logic [143:0]            rebuild_ordered;
  logic [143:0]            rebuild_park;
  logic                    clk_compare_park;
  logic                    clk_search_park;
  logic                    clk_scrub_park;
  logic                    clk_rebuild_park;
  logic                    compare_park_load;
  logic                    search_park_load;

  // Encode the input word
  assign input_codeword = encode_row(window_write_data);

  // Give port B to the input word first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      input_write[b] = window_write_valid && window_write_row[0] == 1'(b);
      maintenance_write[b] = window_maintenance_valid && window_maintenance_bank == 1'(b) && !input_write[b];
      write_enable[b] = input_write[b] || maintenance_write[b];
      write_address[b] = input_write[b] ? window_write_row[9:1] : window_maintenance_address;
      write_codeword[b] = input_write[b] ? input_codeword : window_maintenance_codeword;
    end
  end

  assign window_maintenance_grant = window_maintenance_valid && !input_write[window_maintenance_bank];
  assign window_bank_write = write_enable;
  assign window_bank_write_address = write_address;

  // Decode the injection target
  always_comb begin
    inject_window = 1'b1;
    inject_bank = 1'b0;
    inject_flip = '0;
    case (inject_target)
      4'd8:  inject_flip[31:0] = inject_mask;
      4'd9:  inject_flip[63:32] = inject_mask;
      4'd10: inject_flip[71:64] = inject_mask[7:0];
      4'd11: begin
        inject_bank = 1'b1;
        inject_flip[31:0] = inject_mask;
      end
      4'd12: begin
        inject_bank = 1'b1;
        inject_flip[63:32] = inject_mask;
      end
      4'd13: begin
        inject_bank = 1'b1;
        inject_flip[71:64] = inject_mask[7:0];
      end
      default: inject_window = 1'b0;
    endcase
  end

  // Flip the injected bits on their way into the macro
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stored_codeword[b] = write_codeword[b];
      if (inject_armed && inject_window && inject_bank == 1'(b))
        stored_codeword[b] = write_codeword[b] ^ inject_flip;
    end
  end

  assign inject_hit = inject_armed && inject_window && write_enable[inject_bank];

  // Share the search port
  assign datapath_read = search_start || search_continue;

  mf_search_priority u_priority (
    .datapath_read(datapath_read),
    .scrub_request(scrub_read_valid),
    .rebuild_request(rebuild_read_valid),
    .scrub_selected(scrub_selected),
    .scrub_grant(scrub_read_grant),
    .rebuild_grant(rebuild_read_grant)
  );

  // Form the port A addresses
  // Enables come from registered requests. The continue select sits last, because it comes from the search loop.
  assign rebuild_address[1] = rebuild_read_row[9:1];
  assign rebuild_address[0] = rebuild_read_row[9:1] + 9'(rebuild_read_row[0]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = search_request || (scrub_read_valid && scrub_read_bank == 1'(b)) || rebuild_read_valid;
      maintenance_address[b] = scrub_selected ? scrub_read_address : rebuild_address[b];
      if (search_continue)
        read_address[b] = search_continue_address[b];
      else if (search_start)
        read_address[b] = search_start_address[b];
      else
        read_address[b] = maintenance_address[b];
    end
  end

  // Detect a read of the row being written
  // Each candidate address is compared early, so the loop only picks one of the results.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (search_continue)
        collision[b] = search_continue_address[b] == write_address[b];
      else if (search_start)
        collision[b] = search_start_address[b] == write_address[b];
      else
        collision[b] = maintenance_address[b] == write_address[b];
      collision[b] = collision[b] && read_enable[b] && write_enable[b];
    end
  end

  // Place the macros
  // Port A only reads and port B only writes, so port B's read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [15:0] check_din;

    assign check_din = {8'h00, stored_codeword[b][71:64]};

    mf_sram_512x32 u_data_low (
      .a_clk(clk),
      .a_men(read_enable[b]),
      .a_wen(1'b0),
      .a_ren(read_enable[b]),
      .a_addr(read_address[b]),
      .a_din(32'h0),
      .a_dout(low_dout[b]),
      .b_clk(clk),
      .b_men(write_enable[b]),
      .b_wen(write_enable[b]),
      .b_ren(1'b0),
      .b_addr(write_address[b]),
      .b_din(stored_codeword[b][31:0]),
      .b_dout()
    );

    mf_sram_512x32 u_data_high (
      .a_clk(clk),
      .a_men(read_enable[b]),
      .a_wen(1'b0),
      .a_ren(read_enable[b]),
      .a_addr(read_address[b]),
      .a_din(32'h0),
      .a_dout(high_dout[b]),
      .b_clk(clk),
      .b_men(write_enable[b]),
      .b_wen(write_enable[b]),
      .b_ren(1'b0),
      .b_addr(write_address[b]),
      .b_din(stored_codeword[b][63:32]),
      .b_dout()
    );

    mf_sram_512x16 u_check (
      .a_clk(clk),
      .a_men(read_enable[b]),
      .a_wen(1'b0),
      .a_ren(read_enable[b]),
      .a_addr(read_address[b]),
      .a_din(16'h0),
      .a_dout(check_dout[b]),
      .b_clk(clk),
      .b_men(write_enable[b]),
      .b_wen(write_enable[b]),
      .b_ren(1'b0),
      .b_addr(write_address[b]),
      .b_din(check_din),
      .b_dout()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture port A after each read
  // The macro holds its output between reads, so the capture needs no enable of its own and no logic sits
  // before it. Its clock runs only in the cycle after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= |read_enable;
  end

  always_ff @(posedge clk_capture) begin
    for (int b = 0; b < BANKS; b++)
      capture[b] <= {check_dout[b][7:0], high_dout[b], low_dout[b]};
  end

  // Keep the written codeword of a collision for two cycles
  // The read data of a collision is undefined, so the clean codeword stands in for it when the capture is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_early <= '0;
      collision_late <= '0;
    end else begin
      collision_early <= collision;
      collision_late <= collision_early;
    end
  end

  // Load the early codeword in every write cycle
  // It is read only after a collision. Without an enable of its own the search loop stays off its 144 enables.
  always_ff @(posedge clk_capture) begin
    for (int b = 0; b < BANKS; b++)
      collision_codeword_early[b] <= write_codeword[b];
  end

  // Take the late codeword of each bank on its collision
  // Each gate below takes the capture clock's enable with its own, so that it hangs off the root and not off
  // that gate, which would add a second gate's delay to the insertion of its registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_collision
    logic clk_collision;

    mf_clock_gate u_gate (
      .clk(clk),
      .enable(capture_clock_enable && collision_early[b]),
      .scan_en(scan_en),
      .gated_clk(clk_collision)
    );

    always_ff @(posedge clk_collision) begin
      collision_codeword_late[b] <= collision_codeword_early[b];
      collision_check_late[b] <= row_check(collision_codeword_early[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      fresh[b] = collision_late[b] ? collision_codeword_late[b] : capture[b];
  end

  // Compute the syndrome before the source select
  // Search rows carry syndrome and parity in place of their check bits, so the select follows the XOR trees
  // and parked rows need no tree of their own.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      capture_check[b] = row_check(capture[b]);
      fresh_search[b][63:0] = fresh[b][63:0];
      fresh_search[b][71:64] = collision_late[b] ? collision_check_late[b] : capture_check[b];
    end
  end

  // Track where the search rows are held
  // The capture select of each bank has its own flip-flop, so the loop passes one AND-OR gate after the XOR trees.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_in_flight <= 1'b0;
      search_fresh <= 1'b0;
      compare_fresh <= 1'b0;
      compare_capture <= '0;
    end else if (advance) begin
      search_in_flight <= datapath_read;
      search_fresh <= 1'b0;
      compare_fresh <= search_in_flight;
      compare_capture <= search_in_flight ? ~collision_early : '0;
    end else begin
      search_in_flight <= 1'b0;
      search_fresh <= search_in_flight;
      compare_fresh <= 1'b0;
      compare_capture <= '0;
    end
  end

  // Park search rows over a hold
  // The compare park copies the search park in every free cycle. Once both are equal, the copy changes
  // nothing, so the clock of the parks stops.
  assign park_copy = advance && !search_fresh && !search_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      parks_equal <= 1'b0;
    else if (!advance && search_fresh)
      parks_equal <= 1'b0;
    else if (park_copy)
      parks_equal <= 1'b1;
    else if (search_fresh || compare_fresh)
      parks_equal <= 1'b0;
  end

  // Gate each park by its loads
  // A copy into an equal compare park changes nothing, so it leaves the gate closed as it does the capture clock.
  assign compare_park_load = advance ? search_fresh || (!search_in_flight && !parks_equal) : compare_fresh;
  assign search_park_load = !advance && search_fresh;

  mf_clock_gate u_gate_compare_park (
    .clk(clk),
    .enable(capture_clock_enable && compare_park_load),
    .scan_en(scan_en),
    .gated_clk(clk_compare_park)
  );

  mf_clock_gate u_gate_search_park (
    .clk(clk),
    .enable(capture_clock_enable && search_park_load),
    .scan_en(scan_en),
    .gated_clk(clk_search_park)
  );

  always_ff @(posedge clk_compare_park)
    compare_park <= advance && !search_fresh ? search_park : fresh_search;

  always_ff @(posedge clk_search_park)
    search_park <= fresh_search;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (compare_capture[b])
        compare_held[b] = '0;
      else if (compare_fresh)
        compare_held[b] = {collision_check_late[b], collision_codeword_late[b][63:0]};
      else
        compare_held[b] = compare_park[b];
      compare_word[b] = ({72{compare_capture[b]}} & {capture_check[b], capture[b][63:0]}) | compare_held[b];
    end
  end

  assign row_word = compare_word;

  // Correct the compared rows
  // The syndrome is decoded in two halves, so each data bit needs only one AND of two half matches.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic        parity;
      logic [6:0]  syndrome;
      logic [7:0]  high_match;
      logic [15:0] low_match;
      parity = compare_word[b][71];
      syndrome = compare_word[b][70:64];
      for (int v = 0; v < 8; v++)
        high_match[v] = parity && syndrome[6:4] == 3'(v);
      for (int v = 0; v < 16; v++)
        low_match[v] = syndrome[3:0] == 4'(v);
      for (int k = 0; k < 64; k++)
        row_data[b][k] = compare_word[b][k] ^ (high_match[data_position(k) / 16] && low_match[data_position(k) % 16]);
      row_single_error[b] = parity;
      row_double_error[b] = !parity && syndrome != '0;
    end
  end

  // Track scrub and rebuild reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_in_flight <= 1'b0;
      scrub_fresh <= 1'b0;
      scrub_bank_early <= 1'b0;
      scrub_bank_late <= 1'b0;
      rebuild_in_flight <= 1'b0;
      rebuild_fresh <= 1'b0;
      rebuild_odd_early <= 1'b0;
      rebuild_odd_late <= 1'b0;
    end else begin
      scrub_in_flight <= scrub_read_grant;
      scrub_fresh <= scrub_in_flight;
      scrub_bank_early <= scrub_read_bank;
      scrub_bank_late <= scrub_bank_early;
      rebuild_in_flight <= rebuild_read_grant;
      rebuild_fresh <= rebuild_in_flight;
      rebuild_odd_early <= rebuild_read_row[0];
      rebuild_odd_late <= rebuild_odd_early;
    end
  end

  // Hold maintenance reads until the next grant
  assign rebuild_ordered = rebuild_odd_late ? {fresh[0], fresh[1]} : {fresh[1], fresh[0]};

  mf_clock_gate u_gate_scrub_park (
    .clk(clk),
    .enable(capture_clock_enable && scrub_fresh),
    .scan_en(scan_en),
    .gated_clk(clk_scrub_park)
  );

  mf_clock_gate u_gate_rebuild_park (
    .clk(clk),
    .enable(capture_clock_enable && rebuild_fresh),
    .scan_en(scan_en),
    .gated_clk(clk_rebuild_park)
  );

  always_ff @(posedge clk_scrub_park)
    scrub_park <= fresh[scrub_bank_late];

  always_ff @(posedge clk_rebuild_park)
    rebuild_park <= rebuild_ordered;

  assign scrub_read_codeword = scrub_fresh ? fresh[scrub_bank_late] : scrub_park;
  assign rebuild_read_codeword = rebuild_fresh ? rebuild_ordered : rebuild_park;

  // Open the capture clock for reads, writes and parking
  assign capture_clock_enable = read_issued || |write_enable || |collision_early || search_fresh
                                || (compare_fresh && !advance) || (park_copy && !parks_equal)
                                || scrub_fresh || rebuild_fresh;

  // Check the search handshake
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) datapath_read |-> search_request && advance);
  assert property (@(posedge clk) disable iff (!rst_n) !(search_start && search_continue));
  /* verilator lint_on SYNCASYNCNET */

endmodule
