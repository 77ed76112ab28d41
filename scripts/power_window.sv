// Activity dump window

`timescale 1ns/1ps

module power_window;

  string file = "activity.vcd";
  real from_ns = 0.0;
  real to_ns = -1.0;

  initial begin
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    #(from_ns);
    $display("power_window: dumping tb_match_finder.dut into %s from %0.1f ns", file, from_ns);
    $dumpfile(file);
    $dumpvars(0, tb_match_finder.dut);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("power_window: dump ended at %0.1f ns", to_ns);
    end
  end

endmodule
