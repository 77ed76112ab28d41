// Return crossbar and eligibility

module mf_hash_return #(
  parameter int LANES = 8
) (
  input  logic                   clk_lookup,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   result_valid,
  input  logic                   result_first,
  input  logic [12:0]            result_number,
  input  logic [LANES-1:0]       result_active,
  input  logic [LANES-1:0]       result_hit,
  input  logic [LANES-1:0][15:0] result_position,
  input  logic [LANES-1:0][2:0]  result_lane,
  input  logic                   truncate_valid,
  input  logic [15:0]            truncate_position,
  output logic [LANES-1:0]       return_candidate_valid,
  output logic [LANES-1:0][12:0] return_candidate_distance,
  output logic                   truncate_pending
);

  localparam logic [15:0] D_MAX = 16'(mf_pkg::D_MAX);

  logic [15:0]            start;
  logic [15:0]            truncate_held;
  logic                   start_far;
  logic [15:0]            word_position;
  logic [15:0]            word_start;
  logic                   word_far;
  logic [15:0]            word_lead;
  logic                   word_reached;
  logic [LANES-1:0][15:0] distance;
  logic [LANES-1:0][15:0] margin;
  logic [LANES-1:0]       eligible;
  logic [LANES-1:0][LANES-1:0] route;
  logic [LANES-1:0][LANES-1:0] lane_routes;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][12:0] lane_distance;
  logic                   pass_far;
  logic                   pass_ahead;
  logic                   hold_ahead;
  logic [15:0]            truncate_over_word;
  logic [15:0]            truncate_over_start;
  logic [15:0]            pass_start;
  logic                   pass_far_next;
  logic [15:0]            hold_start;
  logic                   hold_far_next;

  // Take the frame start for a frame's first word
  assign word_position = {result_number, 3'b000};
  assign word_start = result_first ? word_position : start;
  assign word_far = !result_first && start_far;

  // Check distance and age per bank
  // The age test d <= q - S reduces to position >= S, which needs no lane.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      distance[b] = {result_number, result_lane[b]} - result_position[b];
      margin[b] = result_position[b] - word_start;
      eligible[b] = result_hit[b] && distance[b] != '0 && distance[b] <= D_MAX && (word_far || !margin[b][15]);
    end
  end

  // Route each bank back to its winning lane
  // The route comes from registered fields only, so the late eligibility
  // gates the valid bits and never the distance multiplexers.
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int i = 0; i < LANES; i++)
        route[b][i] = result_active[b] && result_lane[b] == 3'(i);
    end
  end

  always_comb begin
    lane_valid = '0;
    lane_distance = '0;
    for (int b = 0; b < LANES; b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (route[b][i]) begin
          lane_valid[i] |= eligible[b];
          lane_distance[i] |= distance[b][12:0];
        end
      end
    end
  end

  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n)
      return_candidate_valid <= '0;
    else if (advance)
      return_candidate_valid <= lane_valid;
  end

  always_ff @(posedge clk_lookup) begin
    if (advance && result_valid)
      return_candidate_distance <= lane_distance;
  end

  // Hold the start as far behind once lane 0 is D_MAX past it. The age is then
  // saturated for the rest of the frame, and a long frame never wraps the
  // 16-bit difference.
  assign word_lead = word_position - start;
  assign word_reached = !result_first && !word_lead[15] && word_lead >= D_MAX;

  // Take a truncation a cycle late to keep its compare off the path from the selector
  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n)
      truncate_pending <= 1'b0;
    else
      truncate_pending <= truncate_valid;
  end

  always_ff @(posedge clk_lookup) begin
    if (truncate_valid)
      truncate_held <= truncate_position;
  end

  // Work out the next start both for a word passing and for a hold, so that
  // the late advance only picks between the two.
  assign pass_far = word_far || word_reached;
  assign truncate_over_word = truncate_held - word_start;
  assign truncate_over_start = truncate_held - start;
  assign pass_ahead = pass_far || (!truncate_over_word[15] && truncate_over_word != '0);
  assign hold_ahead = start_far || (!truncate_over_start[15] && truncate_over_start != '0);

  always_comb begin
    if (truncate_pending && pass_ahead) begin
      pass_start = truncate_held;
      pass_far_next = 1'b0;
    end else begin
      pass_start = word_start;
      pass_far_next = pass_far;
    end
    if (truncate_pending && hold_ahead) begin
      hold_start = truncate_held;
      hold_far_next = 1'b0;
    end else begin
      hold_start = start;
      hold_far_next = start_far;
    end
  end

  always_ff @(posedge clk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      start_far <= 1'b0;
    end else if (advance && result_valid) begin
      start <= pass_start;
      start_far <= pass_far_next;
    end else begin
      start <= hold_start;
      start_far <= hold_far_next;
    end
  end

  // Check that no lane takes two banks
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < LANES; b++)
        lane_routes[i][b] = route[b][i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_route_check
    assert property (@(posedge clk_lookup) disable iff (!rst_n) (lane_routes[i] & (lane_routes[i] - 1'b1)) == '0);
  end

endmodule
