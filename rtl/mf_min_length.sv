// Minimum match length

module mf_min_length (
  // The distance goes unused while every distance has the same minimum.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] distance,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  min_length
);

  assign min_length = 4'd4;

endmodule
