// Hash banks

module mf_hash_banks #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   clk_lookup,
  input  logic                   clk_maintenance,
  input  logic                   scan_en,
  input  logic                   lookup_clock_enable,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   lookup_valid,
  input  logic [LANES-1:0]       lookup_active,
  input  logic [LANES-1:0][2:0]  lookup_lane,
  input  logic [LANES-1:0][8:0]  lookup_index,
  input  logic [LANES-1:0][8:0]  lookup_tag,
  input  logic [12:0]            check_number,
  output logic [LANES-1:0]       result_active,
  output logic [LANES-1:0]       result_hit,
  output logic [LANES-1:0][15:0] result_position,
  output logic [LANES-1:0][2:0]  result_lane,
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
  output logic                   maintenance_clock_enable
);

  logic [LANES-1:0] check_single_error;
  logic [LANES-1:0] check_double_error;
  logic [LANES-1:0] inject_bank;
  logic [LANES-1:0] single_flag;
  logic [LANES-1:0] double_flag;
  logic [LANES-1:0] bank_read;
  logic             maintenance_read_issued;

  for (genvar b = 0; b < LANES; b++) begin : g_bank

    logic               lookup_read;
    logic [31:0]        read_data;
    logic [31:0]        capture;
    logic               read_active;
    logic [8:0]         read_index;
    logic [8:0]         read_tag;
    logic [2:0]         read_lane;
    logic               read_forward_valid;
    logic               clk_forward;
    logic               read_issued;
    logic               clk_capture;
    logic [31:0]        read_forward_codeword;
    logic               check_active;
    logic [8:0]         check_index;
    logic [8:0]         check_tag;
    logic [2:0]         check_lane;
    logic               check_forward_valid;
    logic [31:0]        check_forward_codeword;
    logic [31:0]        check_codeword;
    mf_pkg::entry_decode_t check_decode;
    mf_pkg::entry_t     check_entry;
    logic               check_hit;
    logic               insert;
    logic [31:0]        insert_codeword;
    logic               port_write;
    logic               port_read;
    logic [8:0]         port_address;
    logic [31:0]        write_codeword;
    logic [31:0]        port_data;
    logic [31:0]        port_read_data;
    logic               lookup_wins;
    logic               maintenance_writes;
    logic [31:0]        advance_codeword;
    logic               advance_hits_lookup;
    logic               advance_hits_read;
    logic               hold_hits_read;
    logic               hold_hits_check;
    logic               read_take;

    // Read the winner's bucket through port A
    assign lookup_wins = lookup_valid && lookup_active[b];
    assign lookup_read = advance && lookup_wins;

    mf_sram_512x32 u_hash_ram (
      .a_clk(clk_lookup),
      .a_men(lookup_read),
      .a_wen(1'b0),
      .a_ren(lookup_read),
      .a_addr(lookup_index[b]),
      .a_din(32'd0),
      .a_dout(read_data),
      .b_clk(clk),
      .b_men(port_write || port_read),
      .b_wen(port_write),
      .b_ren(port_read),
      .b_addr(port_address),
      .b_din(port_data),
      .b_dout(port_read_data)
    );

    // Capture straight from the pins after each read. Port A only ever reads and
    // only on an advance, so its output holds the last lookup and this register
    // parks it through a hold without an enable in front of it. Its clock runs
    // only in the lookup clock's edge after a read, since the pins change only then.
    always_ff @(posedge clk_lookup or negedge rst_n) begin
      if (!rst_n)
        read_issued <= 1'b0;
      else
        read_issued <= lookup_read;
    end

    mf_clock_gate u_gate_capture (
      .clk(clk),
      .enable(lookup_clock_enable && read_issued),
      .scan_en(scan_en),
      .gated_clk(clk_capture)
    );

    always_ff @(posedge clk_capture)
      capture <= read_data;

    // Port B arbitration
    assign insert = advance && check_active;
    assign maintenance_writes = maintenance_valid[b] && maintenance_write[b];
    assign maintenance_grant[b] = maintenance_valid[b] && !insert;
    assign port_write = insert || maintenance_writes;
    assign port_read = maintenance_grant[b] && !maintenance_write[b];
    assign port_address = insert ? check_index : maintenance_address[b];
    assign insert_codeword = mf_pkg::encode_entry({1'b1, check_tag, check_number, check_lane});
    assign write_codeword = insert ? insert_codeword : maintenance_codeword[b];

    // Flip the injected bits in the macro only, never in the forwarded copy
    assign inject_bank[b] = inject_armed && inject_target == 4'(b) && port_write;
    assign port_data = inject_bank[b] ? write_codeword ^ inject_mask : write_codeword;

    assign bank_write[b] = port_write;
    assign bank_write_address[b] = port_address;

    // Capture port B in the cycle after a read. Writes go with REN low, so the
    // output keeps the last maintenance read.
    assign bank_read[b] = port_read;

    always_ff @(posedge clk_maintenance)
      maintenance_read_data[b] <= port_read_data;

    // Snoop port B for the lookups in flight
    // Each match is worked out for an advance, when the insert has port B, and
    // for a hold apart, so that the late advance only selects at the end.
    assign advance_codeword = check_active ? insert_codeword : maintenance_codeword[b];
    assign advance_hits_lookup = check_active ? check_index == lookup_index[b]
                                              : maintenance_writes && maintenance_address[b] == lookup_index[b];
    assign advance_hits_read = check_active ? check_index == read_index
                                            : maintenance_writes && maintenance_address[b] == read_index;
    assign hold_hits_read = read_active && maintenance_writes && maintenance_address[b] == read_index;
    assign hold_hits_check = maintenance_writes && maintenance_address[b] == check_index;
    assign read_take = advance ? lookup_wins && advance_hits_lookup : hold_hits_read;

    // READ stage
    always_ff @(posedge clk_lookup or negedge rst_n) begin
      if (!rst_n) begin
        read_active <= 1'b0;
        read_forward_valid <= 1'b0;
      end else if (advance) begin
        read_active <= lookup_wins;
        read_forward_valid <= read_take;
      end else if (read_take) begin
        read_forward_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk_lookup) begin
      if (lookup_read) begin
        read_index <= lookup_index[b];
        read_tag <= lookup_tag[b];
        read_lane <= lookup_lane[b];
      end
    end

    // Gate the forwarded codeword by its load
    // The gate takes the lookup clock's enable with its own and hangs off the root clock.
    mf_clock_gate u_gate_forward (
      .clk(clk),
      .enable(lookup_clock_enable && read_take),
      .scan_en(scan_en),
      .gated_clk(clk_forward)
    );

    always_ff @(posedge clk_forward)
      read_forward_codeword <= advance ? advance_codeword : maintenance_codeword[b];

    // CHECK stage
    always_ff @(posedge clk_lookup or negedge rst_n) begin
      if (!rst_n) begin
        check_active <= 1'b0;
        check_forward_valid <= 1'b0;
      end else if (advance) begin
        check_active <= read_active;
        check_forward_valid <= read_forward_valid || advance_hits_read;
      end else if (check_active) begin
        check_forward_valid <= 1'b1;
      end
    end

    // Keep the working codeword during a hold, because the capture register
    // takes the next word's read at the first edge after the advance.
    always_ff @(posedge clk_lookup) begin
      if (advance && read_active) begin
        check_index <= read_index;
        check_tag <= read_tag;
        check_lane <= read_lane;
        check_forward_codeword <= advance_hits_read ? advance_codeword : read_forward_codeword;
      end else if (!advance && check_active) begin
        check_forward_codeword <= hold_hits_check ? maintenance_codeword[b] : check_codeword;
      end
    end

    // Decode and compare the tag
    assign check_codeword = check_forward_valid ? check_forward_codeword : capture;
    assign check_decode = mf_pkg::decode_entry(check_codeword);
    assign check_entry = check_decode.data;
    assign check_hit = check_active && check_entry.valid && check_entry.tag == check_tag && !check_decode.double_error;
    assign check_single_error[b] = insert && check_decode.single_error;
    assign check_double_error[b] = insert && check_decode.double_error;

    // RETURN stage inputs
    always_ff @(posedge clk_lookup or negedge rst_n) begin
      if (!rst_n) begin
        result_active[b] <= 1'b0;
        result_hit[b] <= 1'b0;
      end else if (advance) begin
        result_active[b] <= check_active;
        result_hit[b] <= check_hit;
      end
    end

    always_ff @(posedge clk_lookup) begin
      if (advance && check_active) begin
        result_position[b] <= check_entry.position;
        result_lane[b] <= check_lane;
      end
    end

  end

  assign inject_hit = inject_bank != '0;

  // Open the maintenance capture clock after a port B read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      maintenance_read_issued <= 1'b0;
    else
      maintenance_read_issued <= bank_read != '0;
  end

  assign maintenance_clock_enable = maintenance_read_issued;

  // Count lookup errors from registered flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_flag <= '0;
      double_flag <= '0;
    end else begin
      single_flag <= check_single_error;
      double_flag <= check_double_error;
    end
  end

  always_comb begin
    hash_corrected_count = '0;
    hash_uncorrectable_count = '0;
    for (int b = 0; b < LANES; b++) begin
      hash_corrected_count += 4'(single_flag[b]);
      hash_uncorrectable_count += 4'(double_flag[b]);
    end
  end

endmodule
