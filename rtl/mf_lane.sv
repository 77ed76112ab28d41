// Hash lane

module mf_lane #(
  parameter int LANE = 0
) (
  input  logic        clk_input,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] string_bytes,
  input  logic [3:0]  word_count,
  input  logic [3:0]  word_next_count,
  output logic        lane_active,
  output logic [2:0]  lane_bank,
  output logic [8:0]  lane_index,
  output logic [8:0]  lane_tag
);

  logic          present;
  mf_pkg::hash_t hash;

  assign hash = mf_pkg::string_hash(string_bytes);

  // Require all four bytes in the frame
  assign present = 5'(word_count) + 5'(word_next_count) >= 5'(LANE + 4);

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n)
      lane_active <= 1'b0;
    else if (load)
      lane_active <= present;
  end

  always_ff @(posedge clk_input) begin
    if (load) begin
      lane_bank <= hash.bank;
      lane_index <= hash.index;
      lane_tag <= hash.tag;
    end
  end

endmodule
