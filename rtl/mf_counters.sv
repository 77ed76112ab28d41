// Error and event counters

module mf_counters (
  input  logic            clk,
  input  logic            clk_count,
  input  logic            rst_n,
  input  logic [3:0]      hash_corrected_count,
  input  logic [3:0]      hash_uncorrectable_count,
  input  logic [1:0]      window_corrected_count,
  input  logic [1:0]      window_uncorrectable_count,
  input  logic            scrub_hash_corrected,
  input  logic            scrub_hash_uncorrectable,
  input  logic            scrub_window_corrected,
  input  logic            scrub_window_uncorrectable,
  input  logic            truncation_event,
  input  logic            rebuild_done,
  input  logic            rebuild_dropped,
  input  logic            forced_slot,
  input  logic            keep_error,
  output logic [8:0][15:0] counter_values,
  output logic [6:0]      count_events,
  output logic            count_clock_enable
);

  localparam int COUNTERS = 9;

  logic [3:0]              hash_corrected_add;
  logic [3:0]              hash_uncorrectable_add;
  logic [1:0]              window_corrected_add;
  logic [1:0]              window_uncorrectable_add;
  logic                    truncation_add;
  logic                    rebuild_done_add;
  logic                    rebuild_dropped_add;
  logic                    forced_slot_add;
  logic                    keep_error_add;
  logic [COUNTERS-1:0][3:0] increment;

  // Register the increments
  // The lookup counts arrive late from the check stage across the die, so they are summed a cycle early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_corrected_add <= '0;
      hash_uncorrectable_add <= '0;
      window_corrected_add <= '0;
      window_uncorrectable_add <= '0;
      truncation_add <= 1'b0;
      rebuild_done_add <= 1'b0;
      rebuild_dropped_add <= 1'b0;
      forced_slot_add <= 1'b0;
      keep_error_add <= 1'b0;
    end else begin
      hash_corrected_add <= hash_corrected_count + 4'(scrub_hash_corrected);
      hash_uncorrectable_add <= hash_uncorrectable_count + 4'(scrub_hash_uncorrectable);
      window_corrected_add <= window_corrected_count + 2'(scrub_window_corrected);
      window_uncorrectable_add <= window_uncorrectable_count + 2'(scrub_window_uncorrectable);
      truncation_add <= truncation_event;
      rebuild_done_add <= rebuild_done;
      rebuild_dropped_add <= rebuild_dropped;
      forced_slot_add <= forced_slot;
      keep_error_add <= keep_error;
    end
  end

  // Order the increments as the register map
  assign increment[0] = hash_corrected_add;
  assign increment[1] = hash_uncorrectable_add;
  assign increment[2] = 4'(window_corrected_add);
  assign increment[3] = 4'(window_uncorrectable_add);
  assign increment[4] = 4'(truncation_add);
  assign increment[5] = 4'(rebuild_done_add);
  assign increment[6] = 4'(rebuild_dropped_add);
  assign increment[7] = 4'(forced_slot_add);
  assign increment[8] = 4'(keep_error_add);

  // Add and saturate
  // The counters take a clock only in cycles with an increment.
  assign count_clock_enable = increment != '0;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter

    logic [16:0] sum;

    assign sum = {1'b0, counter_values[i]} + 17'(increment[i]);

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        counter_values[i] <= '0;
      end else if (sum[16]) begin
        counter_values[i] <= 16'hffff;
      end else begin
        counter_values[i] <= sum[15:0];
      end
    end

  end

  // Raise the interrupt events
  assign count_events = {
    keep_error_add,
    rebuild_dropped_add,
    truncation_add,
    window_uncorrectable_add != 2'd0,
    window_corrected_add != 2'd0,
    hash_uncorrectable_add != 4'd0,
    hash_corrected_add != 4'd0
  };

endmodule
