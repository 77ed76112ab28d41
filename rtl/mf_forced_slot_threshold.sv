// Forced-slot threshold

module mf_forced_slot_threshold (
  output logic [10:0] threshold
);

  assign threshold = 11'd1024;

endmodule
