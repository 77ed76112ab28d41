// Memory scrubber and init sweep

module mf_scrubber #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   clk_data,
  input  logic                   rst_n,
  input  logic                   scrub_enable,
  input  logic [15:0]            scrub_interval,
  input  logic [12:0]            written_number,

  output logic                   hash_read_valid,
  output logic [2:0]             hash_read_bank,
  output logic [8:0]             hash_read_address,
  input  logic                   hash_read_grant,
  output logic                   hash_write_valid,
  output logic [2:0]             hash_write_bank,
  output logic [8:0]             hash_write_address,
  output logic [31:0]            hash_write_codeword,
  input  logic                   hash_write_grant,
  input  logic [LANES-1:0][31:0] maintenance_read_data,
  input  logic [LANES-1:0]       bank_write,
  input  logic [LANES-1:0][8:0]  bank_write_address,

  output logic                   scrub_read_valid,
  output logic                   scrub_read_bank,
  output logic [8:0]             scrub_read_address,
  input  logic                   scrub_read_grant,
  input  logic [71:0]            scrub_read_codeword,
  output logic                   row_write_valid,
  output logic                   row_write_bank,
  output logic [8:0]             row_write_address,
  output logic [71:0]            row_write_codeword,
  input  logic                   row_write_grant,
  input  logic [1:0]             window_bank_write,
  input  logic [1:0][8:0]        window_bank_write_address,

  output logic                   init_valid,
  output logic [8:0]             init_address,
  input  logic                   init_grant,
  output logic                   init_done,

  output logic                   forced_slot,
  output logic                   rebuild_push_valid,
  output logic [2:0]             rebuild_push_bank,
  output logic [8:0]             rebuild_push_index,
  output logic                   scrub_truncate_valid,
  output logic [15:0]            scrub_truncate_position,
  output logic                   scrub_hash_corrected,
  output logic                   scrub_hash_uncorrectable,
  output logic                   scrub_window_corrected,
  output logic                   scrub_window_uncorrectable,
  output logic                   data_clock_enable
);

  localparam int TARGETS = LANES + 2;

  typedef struct packed {
    logic       valid;
    logic [3:0] target;
    logic [8:0] address;
    logic       conflict;
  } step_t;

  logic [10:0]             threshold;

  logic [TARGETS-1:0]      target_write;
  logic [TARGETS-1:0][8:0] target_write_address;

  logic                    read_valid;
  logic [3:0]              read_target;
  logic [8:0]              read_address;
  logic                    read_window;
  logic                    read_grant;
  logic                    read_issue;
  logic                    read_written;
  logic [15:0]             interval;
  logic [15:0]             wait_count;

  step_t                   fetch;
  step_t                   land;
  step_t                   capture;
  step_t                   result;
  step_t                   write;
  logic                    fetch_move;
  logic                    land_move;
  logic                    capture_move;
  logic                    result_move;
  logic                    write_done;
  logic                    fetch_free;
  logic                    land_free;
  logic                    capture_free;
  logic                    result_free;
  logic                    write_free;
  logic                    fetch_conflict;
  logic                    land_conflict;
  logic                    capture_conflict;
  logic                    result_conflict;
  logic                    write_conflict;

  logic [71:0]             capture_codeword;
  logic                    capture_window;
  mf_pkg::entry_decode_t   entry_decode;
  mf_pkg::row_decode_t     row_decode;
  logic                    capture_single;
  logic                    capture_double;

  logic                    result_window;
  logic                    result_single;
  logic                    result_double;
  logic [63:0]             result_data;
  logic                    result_repair;

  logic                    write_window;
  logic                    write_invalidate;
  logic [71:0]             write_codeword;
  logic                    write_present;
  logic                    write_grant;

  logic                    read_refused;
  logic                    write_refused;
  logic [10:0]             read_refusals;
  logic [10:0]             write_refusals;
  logic                    force_now;

  mf_forced_slot_threshold u_threshold (
    .threshold(threshold)
  );

  // Collect the writes of every target
  assign target_write = {window_bank_write, bank_write};
  assign target_write_address = {window_bank_write_address, bank_write_address};

  function automatic logic written_since(input logic [TARGETS-1:0] writes, input logic [TARGETS-1:0][8:0] addresses,
                                         input logic [3:0] target, input logic [8:0] address);
    logic       write;
    logic [8:0] write_address;
    write = 1'b0;
    write_address = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (target == 4'(t)) begin
        write = writes[t];
        write_address = addresses[t];
      end
    end
    return write && write_address == address;
  endfunction

  assign read_written = written_since(target_write, target_write_address, read_target, read_address);
  assign fetch_conflict = fetch.conflict || written_since(target_write, target_write_address, fetch.target, fetch.address);
  assign land_conflict = land.conflict || written_since(target_write, target_write_address, land.target, land.address);
  assign capture_conflict = capture.conflict
                            || written_since(target_write, target_write_address, capture.target, capture.address);
  assign result_conflict = result.conflict
                           || written_since(target_write, target_write_address, result.target, result.address);
  assign write_conflict = write.conflict || written_since(target_write, target_write_address, write.target, write.address);

  // Sweep every address after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_valid && init_grant) begin
      init_address <= init_address + 9'd1;
      init_done <= init_address == 9'd511;
    end
  end

  assign init_valid = !init_done;

  // Issue the read of each step
  // Reads start only while no write-back waits, which bounds the steps behind the write stage by the four
  // stages that can hold them, so a granted read always finds room.
  assign interval = scrub_interval == 16'd0 ? 16'd1 : scrub_interval;
  assign read_window = read_target >= 4'(LANES);
  assign read_grant = read_valid && (read_window ? scrub_read_grant : hash_read_grant);
  assign read_issue = init_done && scrub_enable && !write.valid && !(result.valid && result_repair)
                      && (read_grant ? interval == 16'd1 : !read_valid && wait_count <= 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_target <= '0;
      read_address <= '0;
      wait_count <= '0;
    end else begin
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
      if (read_grant) begin
        wait_count <= interval - 16'd1;
        if (read_target == 4'(TARGETS - 1)) begin
          read_target <= '0;
          read_address <= read_address + 9'd1;
        end else begin
          read_target <= read_target + 4'd1;
        end
      end else if (wait_count != 16'd0) begin
        wait_count <= wait_count - 16'd1;
      end
    end
  end

  assign hash_read_valid = read_valid && !read_window;
  assign hash_read_bank = read_target[2:0];
  assign hash_read_address = read_address;
  assign scrub_read_valid = read_valid && read_window;
  assign scrub_read_bank = read_target[0] ^ LANES[0];
  assign scrub_read_address = read_address;

  // Move the steps along
  assign write_present = write.valid && !write.conflict;
  assign write_grant = write_present && (write_window ? row_write_grant : hash_write_grant);
  assign write_done = write.valid && (write.conflict || write_grant);
  assign write_free = !write.valid || write_done;
  assign result_move = result.valid && (!result_repair || write_free);
  assign result_free = !result.valid || result_move;
  assign capture_move = capture.valid && result_free;
  assign capture_free = !capture.valid || capture_move;
  assign land_move = land.valid && capture_free;
  assign land_free = !land.valid || land_move;
  assign fetch_move = fetch.valid && land_free;
  assign fetch_free = !fetch.valid || fetch_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      land <= '0;
      capture <= '0;
      result <= '0;
      write <= '0;
    end else begin
      if (read_grant) begin
        fetch <= '{valid: 1'b1, target: read_target, address: read_address, conflict: read_written};
      end else if (fetch_move) begin
        fetch.valid <= 1'b0;
      end else begin
        fetch.conflict <= fetch_conflict;
      end

      if (fetch_move) begin
        land <= '{valid: 1'b1, target: fetch.target, address: fetch.address, conflict: fetch_conflict};
      end else if (land_move) begin
        land.valid <= 1'b0;
      end else begin
        land.conflict <= land_conflict;
      end

      if (land_move) begin
        capture <= '{valid: 1'b1, target: land.target, address: land.address, conflict: land_conflict};
      end else if (capture_move) begin
        capture.valid <= 1'b0;
      end else begin
        capture.conflict <= capture_conflict;
      end

      if (capture_move) begin
        result <= '{valid: 1'b1, target: capture.target, address: capture.address, conflict: capture_conflict};
      end else if (result_move) begin
        result.valid <= 1'b0;
      end else begin
        result.conflict <= result_conflict;
      end

      if (result_move && result_repair) begin
        write <= '{valid: 1'b1, target: result.target, address: result.address, conflict: result_conflict};
      end else if (write_done) begin
        write.valid <= 1'b0;
      end else begin
        write.conflict <= write_conflict;
      end
    end
  end

  // Capture the read data
  // The memories hold their capture register until the next granted read of the same port, so the data can
  // wait here for as long as the steps ahead are stalled. The data registers take a clock only in cycles in
  // which one of them loads.
  assign data_clock_enable = land_move || capture_move || (result_move && result_repair);

  always_ff @(posedge clk_data) begin
    if (land_move) begin
      if (land.target >= 4'(LANES)) begin
        capture_codeword <= scrub_read_codeword;
      end else begin
        capture_codeword <= {40'd0, maintenance_read_data[land.target[2:0]]};
      end
    end
  end

  // Decode the captured word
  assign capture_window = capture.target >= 4'(LANES);
  assign entry_decode = mf_pkg::decode_entry(capture_codeword[31:0]);
  assign row_decode = mf_pkg::decode_row(capture_codeword);
  assign capture_single = capture_window ? row_decode.single_error : entry_decode.single_error;
  assign capture_double = capture_window ? row_decode.double_error : entry_decode.double_error;

  always_ff @(posedge clk_data) begin
    if (capture_move) begin
      result_window <= capture_window;
      result_single <= capture_single;
      result_double <= capture_double;
      result_data <= capture_window ? row_decode.data : {38'd0, entry_decode.data};
    end
  end

  assign result_repair = (result_single || result_double) && !result.conflict;

  // Count the errors and move the dictionary start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_hash_corrected <= 1'b0;
      scrub_hash_uncorrectable <= 1'b0;
      scrub_window_corrected <= 1'b0;
      scrub_window_uncorrectable <= 1'b0;
      scrub_truncate_valid <= 1'b0;
      scrub_truncate_position <= '0;
    end else begin
      scrub_hash_corrected <= capture_move && !capture_window && capture_single;
      scrub_hash_uncorrectable <= capture_move && !capture_window && capture_double;
      scrub_window_corrected <= capture_move && capture_window && capture_single;
      scrub_window_uncorrectable <= capture_move && capture_window && capture_double;
      scrub_truncate_valid <= capture_move && capture_window && capture_double && !capture_conflict;
      scrub_truncate_position <= mf_pkg::row_end_position({capture.address, capture.target[0] ^ LANES[0]}, written_number);
    end
  end

  // Encode the write-back
  // A hash double error is written back as an invalid entry and the bucket goes to the rebuild queue. A window
  // double error is written back as its uncorrected data with a valid code, behind the truncation.
  always_ff @(posedge clk_data) begin
    if (result_move && result_repair) begin
      write_window <= result_window;
      write_invalidate <= !result_window && result_double;
      if (result_window) begin
        write_codeword <= mf_pkg::encode_row(result_data);
      end else if (result_double) begin
        write_codeword <= {40'd0, mf_pkg::encode_entry('0)};
      end else begin
        write_codeword <= {40'd0, mf_pkg::encode_entry(result_data[25:0])};
      end
    end
  end

  assign hash_write_valid = write_present && !write_window;
  assign hash_write_bank = write.target[2:0];
  assign hash_write_address = write.address;
  assign hash_write_codeword = write_codeword[31:0];
  assign row_write_valid = write_present && write_window;
  assign row_write_bank = write.target[0] ^ LANES[0];
  assign row_write_address = write.address;
  assign row_write_codeword = write_codeword;

  // Queue the invalidated bucket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_push_valid <= 1'b0;
      rebuild_push_bank <= '0;
      rebuild_push_index <= '0;
    end else begin
      rebuild_push_valid <= write_grant && write_invalidate;
      rebuild_push_bank <= write.target[2:0];
      rebuild_push_index <= write.address;
    end
  end

  // Count refusals and force a slot
  assign read_refused = read_valid && !read_grant;
  assign write_refused = write_present && !write_grant;
  assign force_now = (read_refused && read_refusals + 11'd1 == threshold)
                     || (write_refused && write_refusals + 11'd1 == threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_refusals <= '0;
      write_refusals <= '0;
      forced_slot <= 1'b0;
    end else begin
      forced_slot <= force_now;
      if (force_now || !read_refused) begin
        read_refusals <= '0;
      end else begin
        read_refusals <= read_refusals + 11'd1;
      end
      if (force_now || !write_refused) begin
        write_refusals <= '0;
      end else begin
        write_refusals <= write_refusals + 11'd1;
      end
    end
  end

  // Check that a granted read finds the first stage free
  assert property (@(posedge clk) read_grant |-> fetch_free);

endmodule
