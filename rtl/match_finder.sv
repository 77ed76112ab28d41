// Match finder top

module match_finder #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  s_tdata,
  input  logic [7:0]   s_tkeep,
  input  logic         s_tlast,
  input  logic         s_tvalid,
  output logic         s_tready,
  output logic [191:0] m_tdata,
  output logic [23:0]  m_tkeep,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic                   clk_rst_n;
  logic                   pclk_rst_n;
  logic                   clk_input;
  logic                   clk_lookup;
  logic                   clk_select;
  logic                   clk_rebuild;
  logic                   clk_capture;
  logic                   clk_maintenance;
  logic                   clk_count;
  logic                   clk_scrub_data;
  logic                   maintenance_clock_enable;
  logic                   count_clock_enable;
  logic                   scrub_data_clock_enable;
  logic                   capture_clock_enable;
  logic                   hash_clock_enable;
  logic                   lookup_clock_enable;
  logic                   selector_clock_enable;
  logic                   packer_clock_enable;
  logic                   rebuild_clock_enable;

  // Pipeline
  logic                   advance;
  logic                   word_valid;
  logic [63:0]            word_data;
  logic [55:0]            word_next;
  logic [3:0]             word_count;
  logic [3:0]             word_next_count;
  logic                   word_first;
  logic                   word_last;
  logic [12:0]            word_number;
  logic                   stream_write_valid;
  logic [9:0]             stream_write_row;
  logic [63:0]            stream_write_data;
  logic [12:0]            written_number;
  logic                   keep_error;
  logic                   lookup_busy;
  logic                   select_busy;

  logic                   return_valid;
  logic [63:0]            return_data;
  logic [55:0]            return_next;
  logic [3:0]             return_count;
  logic [3:0]             return_next_count;
  logic                   return_first;
  logic                   return_last;
  logic [12:0]            return_number;
  logic [LANES-1:0]       return_candidate_valid;
  logic [LANES-1:0][12:0] return_candidate_distance;
  logic                   truncate_valid;
  logic [15:0]            truncate_position;
  logic                   truncation_event;

  logic                   search_request;
  logic                   search_start;
  logic                   search_continue;
  logic [1:0][8:0]        search_start_address;
  logic [1:0][8:0]        search_continue_address;
  logic [1:0][63:0]       row_data;
  logic [1:0][71:0]       row_word;
  logic [1:0]             row_single_error;
  logic [1:0]             row_double_error;

  logic                   token_valid;
  logic [3:0]             token_count;
  logic [8:0][23:0]       token_data;
  logic [8:0]             token_frame_end;

  // Memory ports
  logic [LANES-1:0]       maintenance_valid;
  logic [LANES-1:0]       maintenance_write;
  logic [LANES-1:0][8:0]  maintenance_address;
  logic [LANES-1:0][31:0] maintenance_codeword;
  logic [LANES-1:0]       maintenance_grant;
  logic [LANES-1:0][31:0] maintenance_read_data;
  logic [LANES-1:0]       bank_write;
  logic [LANES-1:0][8:0]  bank_write_address;
  logic [3:0]             hash_corrected_count;
  logic [3:0]             hash_uncorrectable_count;

  logic                   window_write_valid;
  logic [9:0]             window_write_row;
  logic [63:0]            window_write_data;
  logic                   window_maintenance_valid;
  logic                   window_maintenance_bank;
  logic [8:0]             window_maintenance_address;
  logic [71:0]            window_maintenance_codeword;
  logic                   window_maintenance_grant;
  logic                   scrub_read_valid;
  logic                   scrub_read_bank;
  logic [8:0]             scrub_read_address;
  logic                   scrub_read_grant;
  logic [71:0]            scrub_read_codeword;
  logic                   rebuild_read_valid;
  logic [9:0]             rebuild_read_row;
  logic                   rebuild_read_grant;
  logic [143:0]           rebuild_read_codeword;
  logic [1:0]             window_bank_write;
  logic [1:0][8:0]        window_bank_write_address;
  logic [1:0]             window_corrected_count;
  logic [1:0]             window_uncorrectable_count;

  // Maintenance
  logic                   hash_read_valid;
  logic [2:0]             hash_read_bank;
  logic [8:0]             hash_read_address;
  logic                   hash_read_grant;
  logic                   hash_write_valid;
  logic [2:0]             hash_write_bank;
  logic [8:0]             hash_write_address;
  logic [31:0]            hash_write_codeword;
  logic                   hash_write_grant;
  logic                   row_write_valid;
  logic                   row_write_bank;
  logic [8:0]             row_write_address;
  logic [71:0]            row_write_codeword;
  logic                   row_write_grant;
  logic                   init_valid;
  logic [8:0]             init_address;
  logic                   init_grant;
  logic                   init_done;
  logic                   forced_slot;
  logic                   rebuild_push_valid;
  logic [2:0]             rebuild_push_bank;
  logic [8:0]             rebuild_push_index;
  logic                   scrub_truncate_valid;
  logic [15:0]            scrub_truncate_position;
  logic                   scrub_hash_corrected;
  logic                   scrub_hash_uncorrectable;
  logic                   scrub_window_corrected;
  logic                   scrub_window_uncorrectable;
  logic                   rebuild_write_valid;
  logic [2:0]             rebuild_write_bank;
  logic [8:0]             rebuild_write_index;
  logic [31:0]            rebuild_write_codeword;
  logic                   rebuild_write_grant;
  logic                   rebuild_busy;
  logic                   rebuild_queued;
  logic                   rebuild_done;
  logic                   rebuild_dropped;

  // Registers
  logic [8:0][15:0]       counter_values;
  logic [6:0]             count_events;
  logic                   scrub_enable;
  logic [15:0]            scrub_interval;
  logic                   inject_armed;
  logic [3:0]             inject_target;
  logic [31:0]            inject_mask;
  logic                   hash_inject_hit;
  logic                   window_inject_hit;

  // Reset synchronizers
  mf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(clk_rst_n)
  );

  mf_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_n(preset_n),
    .test_mode(test_mode),
    .rst_n_sync(pclk_rst_n)
  );

  // Clock gates
  mf_clock_gate u_gate_input (
    .clk(clk),
    .enable(hash_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_input)
  );

  mf_clock_gate u_gate_lookup (
    .clk(clk),
    .enable(lookup_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_lookup)
  );

  mf_clock_gate u_gate_select (
    .clk(clk),
    .enable(selector_clock_enable || packer_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_select)
  );

  mf_clock_gate u_gate_rebuild (
    .clk(clk),
    .enable(rebuild_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_rebuild)
  );

  mf_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_capture)
  );

  mf_clock_gate u_gate_maintenance (
    .clk(clk),
    .enable(maintenance_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_maintenance)
  );

  mf_clock_gate u_gate_scrub_data (
    .clk(clk),
    .enable(scrub_data_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_scrub_data)
  );

  mf_clock_gate u_gate_count (
    .clk(clk),
    .enable(count_clock_enable),
    .scan_en(scan_en),
    .gated_clk(clk_count)
  );

  // Input stage
  mf_stream_in u_stream_in (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(clk_rst_n),
    .s_tdata(s_tdata),
    .s_tkeep(s_tkeep),
    .s_tlast(s_tlast),
    .s_tvalid(s_tvalid),
    .s_tready(s_tready),
    .init_done(init_done),
    .forced_slot(forced_slot),
    .advance(advance),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_next(word_next),
    .word_count(word_count),
    .word_next_count(word_next_count),
    .word_first(word_first),
    .word_last(word_last),
    .word_number(word_number),
    .window_write_valid(stream_write_valid),
    .window_write_row(stream_write_row),
    .window_write_data(stream_write_data),
    .written_number(written_number),
    .keep_error(keep_error)
  );

  // Hash path
  mf_hash_path #(
    .LANES(LANES)
  ) u_hash (
    .clk(clk),
    .clk_input(clk_input),
    .clk_lookup(clk_lookup),
    .clk_maintenance(clk_maintenance),
    .scan_en(scan_en),
    .rst_n(clk_rst_n),
    .advance(advance),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_next(word_next),
    .word_count(word_count),
    .word_next_count(word_next_count),
    .word_first(word_first),
    .word_last(word_last),
    .word_number(word_number),
    .return_valid(return_valid),
    .return_data(return_data),
    .return_next(return_next),
    .return_count(return_count),
    .return_next_count(return_next_count),
    .return_first(return_first),
    .return_last(return_last),
    .return_number(return_number),
    .return_candidate_valid(return_candidate_valid),
    .return_candidate_distance(return_candidate_distance),
    .truncate_valid(truncate_valid),
    .truncate_position(truncate_position),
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
    .inject_hit(hash_inject_hit),
    .lookup_busy(lookup_busy),
    .lookup_clock_enable(lookup_clock_enable),
    .hash_clock_enable(hash_clock_enable),
    .maintenance_clock_enable(maintenance_clock_enable)
  );

  // Match selector
  mf_selector #(
    .LANES(LANES)
  ) u_selector (
    .clk(clk_select),
    .rst_n(clk_rst_n),
    .advance(advance),
    .return_valid(return_valid),
    .return_data(return_data),
    .return_next(return_next),
    .return_count(return_count),
    .return_next_count(return_next_count),
    .return_first(return_first),
    .return_last(return_last),
    .return_number(return_number),
    .return_candidate_valid(return_candidate_valid),
    .return_candidate_distance(return_candidate_distance),
    .search_request(search_request),
    .search_start(search_start),
    .search_continue(search_continue),
    .search_start_address(search_start_address),
    .search_continue_address(search_continue_address),
    .row_data(row_data),
    .row_word(row_word),
    .row_single_error(row_single_error),
    .row_double_error(row_double_error),
    .scrub_truncate_valid(scrub_truncate_valid),
    .scrub_truncate_position(scrub_truncate_position),
    .truncate_valid(truncate_valid),
    .truncate_position(truncate_position),
    .truncation_event(truncation_event),
    .window_corrected_count(window_corrected_count),
    .window_uncorrectable_count(window_uncorrectable_count),
    .token_valid(token_valid),
    .token_count(token_count),
    .token_data(token_data),
    .token_frame_end(token_frame_end),
    .select_busy(select_busy),
    .select_clock_enable(selector_clock_enable)
  );

  // Window
  mf_window u_window (
    .clk(clk),
    .clk_capture(clk_capture),
    .scan_en(scan_en),
    .rst_n(clk_rst_n),
    .advance(advance),
    .search_request(search_request),
    .search_start(search_start),
    .search_continue(search_continue),
    .search_start_address(search_start_address),
    .search_continue_address(search_continue_address),
    .row_data(row_data),
    .row_word(row_word),
    .row_single_error(row_single_error),
    .row_double_error(row_double_error),
    .window_write_valid(window_write_valid),
    .window_write_row(window_write_row),
    .window_write_data(window_write_data),
    .window_maintenance_valid(window_maintenance_valid),
    .window_maintenance_bank(window_maintenance_bank),
    .window_maintenance_address(window_maintenance_address),
    .window_maintenance_codeword(window_maintenance_codeword),
    .window_maintenance_grant(window_maintenance_grant),
    .scrub_read_valid(scrub_read_valid),
    .scrub_read_bank(scrub_read_bank),
    .scrub_read_address(scrub_read_address),
    .scrub_read_grant(scrub_read_grant),
    .scrub_read_codeword(scrub_read_codeword),
    .rebuild_read_valid(rebuild_read_valid),
    .rebuild_read_row(rebuild_read_row),
    .rebuild_read_grant(rebuild_read_grant),
    .rebuild_read_codeword(rebuild_read_codeword),
    .window_bank_write(window_bank_write),
    .window_bank_write_address(window_bank_write_address),
    .inject_armed(inject_armed),
    .inject_target(inject_target),
    .inject_mask(inject_mask),
    .inject_hit(window_inject_hit),
    .capture_clock_enable(capture_clock_enable)
  );

  // Token packer
  mf_packer u_packer (
    .clk(clk_select),
    .clk_root(clk),
    .clock_enable(selector_clock_enable || packer_clock_enable),
    .scan_en(scan_en),
    .rst_n(clk_rst_n),
    .token_valid(token_valid),
    .token_count(token_count),
    .token_data(token_data),
    .token_frame_end(token_frame_end),
    .select_busy(select_busy),
    .lookup_busy(lookup_busy),
    .advance(advance),
    .m_tdata(m_tdata),
    .m_tkeep(m_tkeep),
    .m_tlast(m_tlast),
    .m_tvalid(m_tvalid),
    .m_tready(m_tready),
    .select_clock_enable(packer_clock_enable)
  );

  // Scrubber
  mf_scrubber #(
    .LANES(LANES)
  ) u_scrubber (
    .clk(clk),
    .clk_data(clk_scrub_data),
    .rst_n(clk_rst_n),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .written_number(written_number),
    .hash_read_valid(hash_read_valid),
    .hash_read_bank(hash_read_bank),
    .hash_read_address(hash_read_address),
    .hash_read_grant(hash_read_grant),
    .hash_write_valid(hash_write_valid),
    .hash_write_bank(hash_write_bank),
    .hash_write_address(hash_write_address),
    .hash_write_codeword(hash_write_codeword),
    .hash_write_grant(hash_write_grant),
    .maintenance_read_data(maintenance_read_data),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .scrub_read_valid(scrub_read_valid),
    .scrub_read_bank(scrub_read_bank),
    .scrub_read_address(scrub_read_address),
    .scrub_read_grant(scrub_read_grant),
    .scrub_read_codeword(scrub_read_codeword),
    .row_write_valid(row_write_valid),
    .row_write_bank(row_write_bank),
    .row_write_address(row_write_address),
    .row_write_codeword(row_write_codeword),
    .row_write_grant(row_write_grant),
    .window_bank_write(window_bank_write),
    .window_bank_write_address(window_bank_write_address),
    .init_valid(init_valid),
    .init_address(init_address),
    .init_grant(init_grant),
    .init_done(init_done),
    .forced_slot(forced_slot),
    .rebuild_push_valid(rebuild_push_valid),
    .rebuild_push_bank(rebuild_push_bank),
    .rebuild_push_index(rebuild_push_index),
    .scrub_truncate_valid(scrub_truncate_valid),
    .scrub_truncate_position(scrub_truncate_position),
    .scrub_hash_corrected(scrub_hash_corrected),
    .scrub_hash_uncorrectable(scrub_hash_uncorrectable),
    .scrub_window_corrected(scrub_window_corrected),
    .scrub_window_uncorrectable(scrub_window_uncorrectable),
    .data_clock_enable(scrub_data_clock_enable)
  );

  // Maintenance ports
  mf_maintenance_arbiter #(
    .LANES(LANES)
  ) u_maintenance_arbiter (
    .hash_read_valid(hash_read_valid),
    .hash_read_bank(hash_read_bank),
    .hash_read_address(hash_read_address),
    .hash_read_grant(hash_read_grant),
    .hash_write_valid(hash_write_valid),
    .hash_write_bank(hash_write_bank),
    .hash_write_address(hash_write_address),
    .hash_write_codeword(hash_write_codeword),
    .hash_write_grant(hash_write_grant),
    .rebuild_write_valid(rebuild_write_valid),
    .rebuild_write_bank(rebuild_write_bank),
    .rebuild_write_index(rebuild_write_index),
    .rebuild_write_codeword(rebuild_write_codeword),
    .rebuild_write_grant(rebuild_write_grant),
    .row_write_valid(row_write_valid),
    .row_write_bank(row_write_bank),
    .row_write_address(row_write_address),
    .row_write_codeword(row_write_codeword),
    .row_write_grant(row_write_grant),
    .init_valid(init_valid),
    .init_address(init_address),
    .init_grant(init_grant),
    .stream_write_valid(stream_write_valid),
    .stream_write_row(stream_write_row),
    .stream_write_data(stream_write_data),
    .maintenance_valid(maintenance_valid),
    .maintenance_write(maintenance_write),
    .maintenance_address(maintenance_address),
    .maintenance_codeword(maintenance_codeword),
    .maintenance_grant(maintenance_grant),
    .window_write_valid(window_write_valid),
    .window_write_row(window_write_row),
    .window_write_data(window_write_data),
    .window_maintenance_valid(window_maintenance_valid),
    .window_maintenance_bank(window_maintenance_bank),
    .window_maintenance_address(window_maintenance_address),
    .window_maintenance_codeword(window_maintenance_codeword),
    .window_maintenance_grant(window_maintenance_grant)
  );

  // Rebuild engine
  mf_rebuild #(
    .LANES(LANES)
  ) u_rebuild (
    .clk(clk_rebuild),
    .rst_n(clk_rst_n),
    .rebuild_push_valid(rebuild_push_valid),
    .rebuild_push_bank(rebuild_push_bank),
    .rebuild_push_index(rebuild_push_index),
    .written_number(written_number),
    .rebuild_read_valid(rebuild_read_valid),
    .rebuild_read_row(rebuild_read_row),
    .rebuild_read_grant(rebuild_read_grant),
    .rebuild_read_codeword(rebuild_read_codeword),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address),
    .rebuild_write_valid(rebuild_write_valid),
    .rebuild_write_bank(rebuild_write_bank),
    .rebuild_write_index(rebuild_write_index),
    .rebuild_write_codeword(rebuild_write_codeword),
    .rebuild_write_grant(rebuild_write_grant),
    .rebuild_busy(rebuild_busy),
    .rebuild_queued(rebuild_queued),
    .rebuild_done(rebuild_done),
    .rebuild_dropped(rebuild_dropped),
    .rebuild_clock_enable(rebuild_clock_enable)
  );

  // Counters
  mf_counters u_counters (
    .clk(clk),
    .clk_count(clk_count),
    .rst_n(clk_rst_n),
    .hash_corrected_count(hash_corrected_count),
    .hash_uncorrectable_count(hash_uncorrectable_count),
    .window_corrected_count(window_corrected_count),
    .window_uncorrectable_count(window_uncorrectable_count),
    .scrub_hash_corrected(scrub_hash_corrected),
    .scrub_hash_uncorrectable(scrub_hash_uncorrectable),
    .scrub_window_corrected(scrub_window_corrected),
    .scrub_window_uncorrectable(scrub_window_uncorrectable),
    .truncation_event(truncation_event),
    .rebuild_done(rebuild_done),
    .rebuild_dropped(rebuild_dropped),
    .forced_slot(forced_slot),
    .keep_error(keep_error),
    .counter_values(counter_values),
    .count_events(count_events),
    .count_clock_enable(count_clock_enable)
  );

  // Register file
  mf_regs u_regs (
    .pclk(pclk),
    .preset_n(pclk_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .counter_values(counter_values),
    .count_events(count_events),
    .init_done(init_done),
    .rebuild_busy(rebuild_busy),
    .rebuild_queued(rebuild_queued),
    .inject_hit(hash_inject_hit || window_inject_hit),
    .scrub_enable(scrub_enable),
    .scrub_interval(scrub_interval),
    .inject_armed(inject_armed),
    .inject_target(inject_target),
    .inject_mask(inject_mask)
  );

  // Tie the scan outputs low
  // The chains are stitched after synthesis, which drives these ports.
  assign scan_out = '0;

endmodule
