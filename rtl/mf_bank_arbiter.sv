// Bank arbiter and request crossbar

module mf_bank_arbiter #(
  parameter int LANES = 8,
  parameter int BANK = 0
) (
  input  logic [LANES-1:0]      lane_active,
  input  logic [LANES-1:0][2:0] lane_bank,
  input  logic [LANES-1:0][8:0] lane_index,
  input  logic [LANES-1:0][8:0] lane_tag,
  output logic                  grant_valid,
  output logic [2:0]            grant_lane,
  output logic [8:0]            grant_index,
  output logic [8:0]            grant_tag
);

  logic [LANES-1:0] request;
  logic [LANES-1:0] winner;
  logic             taken;

  // Collect the lanes that address this bank
  always_comb begin
    for (int i = 0; i < LANES; i++)
      request[i] = lane_active[i] && lane_bank[i] == 3'(BANK);
  end

  // Let the lowest lane win
  always_comb begin
    taken = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      winner[i] = request[i] && !taken;
      taken = taken || request[i];
    end
  end

  assign grant_valid = taken;

  // Steer the winner's fields to the bank
  always_comb begin
    grant_lane = '0;
    grant_index = '0;
    grant_tag = '0;
    for (int i = 0; i < LANES; i++) begin
      if (winner[i]) begin
        grant_lane |= 3'(i);
        grant_index |= lane_index[i];
        grant_tag |= lane_tag[i];
      end
    end
  end

endmodule
