// Maintenance port arbiter

module mf_maintenance_arbiter #(
  parameter int LANES = 8
) (
  input  logic                   hash_read_valid,
  input  logic [2:0]             hash_read_bank,
  input  logic [8:0]             hash_read_address,
  output logic                   hash_read_grant,
  input  logic                   hash_write_valid,
  input  logic [2:0]             hash_write_bank,
  input  logic [8:0]             hash_write_address,
  input  logic [31:0]            hash_write_codeword,
  output logic                   hash_write_grant,
  input  logic                   rebuild_write_valid,
  input  logic [2:0]             rebuild_write_bank,
  input  logic [8:0]             rebuild_write_index,
  input  logic [31:0]            rebuild_write_codeword,
  output logic                   rebuild_write_grant,
  input  logic                   row_write_valid,
  input  logic                   row_write_bank,
  input  logic [8:0]             row_write_address,
  input  logic [71:0]            row_write_codeword,
  output logic                   row_write_grant,
  input  logic                   init_valid,
  input  logic [8:0]             init_address,
  output logic                   init_grant,
  input  logic                   stream_write_valid,
  input  logic [9:0]             stream_write_row,
  input  logic [63:0]            stream_write_data,

  output logic [LANES-1:0]       maintenance_valid,
  output logic [LANES-1:0]       maintenance_write,
  output logic [LANES-1:0][8:0]  maintenance_address,
  output logic [LANES-1:0][31:0] maintenance_codeword,
  input  logic [LANES-1:0]       maintenance_grant,
  output logic                   window_write_valid,
  output logic [9:0]             window_write_row,
  output logic [63:0]            window_write_data,
  output logic                   window_maintenance_valid,
  output logic                   window_maintenance_bank,
  output logic [8:0]             window_maintenance_address,
  output logic [71:0]            window_maintenance_codeword,
  input  logic                   window_maintenance_grant
);

  logic [LANES-1:0] scrub_write_here;
  logic [LANES-1:0] rebuild_write_here;
  logic [LANES-1:0] scrub_read_here;
  logic [LANES-1:0] init_here;

  // Rank the requests of each hash bank
  // The order is scrub write-back or invalidation, rebuild write, init sweep, scrub read.
  for (genvar b = 0; b < LANES; b++) begin : g_bank

    assign scrub_write_here[b] = hash_write_valid && hash_write_bank == 3'(b);
    assign rebuild_write_here[b] = rebuild_write_valid && rebuild_write_bank == 3'(b) && !scrub_write_here[b];
    assign init_here[b] = init_valid && !scrub_write_here[b] && !rebuild_write_here[b];
    assign scrub_read_here[b] = hash_read_valid && hash_read_bank == 3'(b) && !scrub_write_here[b]
                                && !rebuild_write_here[b] && !init_valid;

    assign maintenance_valid[b] = scrub_write_here[b] || rebuild_write_here[b] || init_here[b] || scrub_read_here[b];
    assign maintenance_write[b] = scrub_write_here[b] || rebuild_write_here[b] || init_here[b];

    always_comb begin
      if (scrub_write_here[b]) begin
        maintenance_address[b] = hash_write_address;
        maintenance_codeword[b] = hash_write_codeword;
      end else if (rebuild_write_here[b]) begin
        maintenance_address[b] = rebuild_write_index;
        maintenance_codeword[b] = rebuild_write_codeword;
      end else if (init_here[b]) begin
        maintenance_address[b] = init_address;
        maintenance_codeword[b] = mf_pkg::encode_entry('0);
      end else begin
        maintenance_address[b] = hash_read_address;
        maintenance_codeword[b] = hash_write_codeword;
      end
    end

  end

  // Return the grants
  assign hash_write_grant = |(maintenance_grant & scrub_write_here);
  assign rebuild_write_grant = |(maintenance_grant & rebuild_write_here);
  assign hash_read_grant = |(maintenance_grant & scrub_read_here);

  // Sweep the window through both of its write ports
  // The maintenance port takes one bank per cycle, so the sweep writes row 2a there and row 2a+1 through the
  // input port, which stays idle until the sweep ends.
  assign window_write_valid = stream_write_valid || init_valid;
  assign window_write_row = init_valid ? {init_address, 1'b1} : stream_write_row;
  assign window_write_data = init_valid ? 64'd0 : stream_write_data;

  assign window_maintenance_valid = row_write_valid || init_valid;
  assign window_maintenance_bank = row_write_valid && row_write_bank;
  assign window_maintenance_address = row_write_valid ? row_write_address : init_address;
  assign window_maintenance_codeword = row_write_valid ? row_write_codeword : mf_pkg::encode_row('0);
  assign row_write_grant = row_write_valid && window_maintenance_grant;
  assign init_grant = &(maintenance_grant & init_here) && !row_write_valid && window_maintenance_grant;

endmodule
