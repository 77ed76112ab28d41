// Clock gate checks

// Input buffer entries
module tb_stream_in_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic [1:0] write_slot,
  input logic [3:0] slot_gate
);

  // Check that each accepted word reaches its entry through an open gate
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> slot_gate[write_slot])
    else $error("gate check: input buffer entry %0d took a word with its gate closed", write_slot);

endmodule

// Hash bank port A captures
module tb_hash_capture_checks (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       capture_read,
  input logic [7:0][31:0] capture,
  input logic [7:0][31:0] read_data
);

  // Check each capture that CHECK reads against the macro output of the cycle before
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assert property (@(posedge clk) disable iff (!rst_n) capture_read[b] |-> capture[b] === $past(read_data[b]))
      else $error("gate check: hash bank %0d, CHECK read a capture that missed the port A read before it", b);
  end

endmodule

// Packer slots and beats
module tb_packer_gate_checks (
  input logic                clk,
  input logic                rst_n,
  input logic                clock_enable,
  input logic [23:0][23:0]   held_token,
  input logic [23:0][23:0]   next_token,
  input logic                output_free,
  input logic                output_gate,
  input logic                m_tvalid,
  input logic                skid_gate,
  input logic                skid_valid
);

  // Check that every slot holds what an ungated slot would while the select clock runs
  for (genvar k = 0; k < 24; k++) begin : g_slot
    assert property (@(posedge clk) disable iff (!rst_n) clock_enable |=> held_token[k] === $past(next_token[k]))
      else $error("gate check: packer slot %0d missed a change with its gate closed", k);
  end

  // Check that no beat is offered after a free cycle with the output gate closed
  assert property (@(posedge clk) disable iff (!rst_n) output_free && !output_gate |=> !m_tvalid)
    else $error("gate check: the packer offered a beat that its output register did not load");

  // Check that the skid buffer fills only through its gate
  assert property (@(posedge clk) disable iff (!rst_n) !skid_valid && !skid_gate |=> !skid_valid)
    else $error("gate check: the skid buffer took a beat with its gate closed");

endmodule

// Window maintenance reads
module tb_window_park_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         scrub_fresh,
  input logic [71:0]  scrub_read_codeword,
  input logic         rebuild_fresh,
  input logic [143:0] rebuild_read_codeword
);

  // Check that each landed row holds until the next one lands
  assert property (@(posedge clk) disable iff (!rst_n) !scrub_fresh |-> scrub_read_codeword === $past(scrub_read_codeword))
    else $error("gate check: the scrub read data changed after the row landed");

  assert property (@(posedge clk) disable iff (!rst_n) !rebuild_fresh |-> rebuild_read_codeword === $past(rebuild_read_codeword))
    else $error("gate check: the rebuild read data changed after the rows landed");

endmodule

// Bind the checks into the design
// The sign-off bench may not reach inside the design, so this file stays out of design.json's bench. The own
// check check-gates compiles it with the bench and runs every bench entry.
bind mf_stream_in tb_stream_in_gate_checks u_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .accept(accept),
  .write_slot(write_slot),
  .slot_gate({g_slot[3].u_gate.enable, g_slot[2].u_gate.enable, g_slot[1].u_gate.enable, g_slot[0].u_gate.enable})
);

// CHECK reads the capture in its first cycle, before it keeps its own copy over a hold
bind mf_hash_banks tb_hash_capture_checks u_capture_checks (
  .clk(clk),
  .rst_n(rst_n),
  .capture_read({g_bank[7].check_active && !g_bank[7].check_forward_valid,
                 g_bank[6].check_active && !g_bank[6].check_forward_valid,
                 g_bank[5].check_active && !g_bank[5].check_forward_valid,
                 g_bank[4].check_active && !g_bank[4].check_forward_valid,
                 g_bank[3].check_active && !g_bank[3].check_forward_valid,
                 g_bank[2].check_active && !g_bank[2].check_forward_valid,
                 g_bank[1].check_active && !g_bank[1].check_forward_valid,
                 g_bank[0].check_active && !g_bank[0].check_forward_valid}),
  .capture({g_bank[7].capture, g_bank[6].capture, g_bank[5].capture, g_bank[4].capture,
            g_bank[3].capture, g_bank[2].capture, g_bank[1].capture, g_bank[0].capture}),
  .read_data({g_bank[7].read_data, g_bank[6].read_data, g_bank[5].read_data, g_bank[4].read_data,
              g_bank[3].read_data, g_bank[2].read_data, g_bank[1].read_data, g_bank[0].read_data})
);

bind mf_packer tb_packer_gate_checks u_gate_checks (
  .clk(clk_root),
  .rst_n(rst_n),
  .clock_enable(clock_enable),
  .held_token(held_token),
  .next_token(next_token),
  .output_free(output_free),
  .output_gate(u_gate_output.enable),
  .m_tvalid(m_tvalid),
  .skid_gate(u_gate_skid.enable),
  .skid_valid(skid_valid)
);

bind mf_window tb_window_park_checks u_park_checks (
  .clk(clk),
  .rst_n(rst_n),
  .scrub_fresh(scrub_fresh),
  .scrub_read_codeword(scrub_read_codeword),
  .rebuild_fresh(rebuild_fresh),
  .rebuild_read_codeword(rebuild_read_codeword)
);
