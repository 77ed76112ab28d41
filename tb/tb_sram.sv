// Two-port SRAM models for the bench

package tb_sram_pkg;
  int unsigned collisions_wide;
  int unsigned collisions_narrow;
  int unsigned collisions_hash;
  int unsigned collisions_data;
  int unsigned collisions_check;
endpackage

// One-cycle read, output held until the next read. A port-A read of the
// address that port B writes in the same cycle returns the inverted old word,
// so the design must never use raw data from such a read.
module tb_sram_2p #(parameter int WIDTH = 32, parameter int DEPTH = 512, parameter bit NARROW = 0) (
  input  logic                     a_clk,
  input  logic                     a_men,
  input  logic                     a_wen,
  input  logic                     a_ren,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_din,
  input  logic [WIDTH-1:0]         a_bm,
  output logic [WIDTH-1:0]         a_dout,
  input  logic                     b_clk,
  input  logic                     b_men,
  input  logic                     b_wen,
  input  logic                     b_ren,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  input  logic [WIDTH-1:0]         b_din,
  input  logic [WIDTH-1:0]         b_bm,
  output logic [WIDTH-1:0]         b_dout
);

  logic [WIDTH-1:0] memory [DEPTH];

  time                     a_read_time = -1;
  logic [$clog2(DEPTH)-1:0] a_read_addr;
  logic [WIDTH-1:0]        a_read_word;
  time                     b_write_time = -1;
  logic [$clog2(DEPTH)-1:0] b_write_addr;

  // Tell the macro kinds apart by instance name, since hash banks and window
  // data share the 512x32 macro
  bit hash_bank = 0;
  initial begin
    string path = $sformatf("%m");
    for (int k = 0; k + 10 <= path.len(); k++)
      if (path.substr(k, k + 9) == "u_hash_ram") hash_bank = 1;
  end

  function automatic void count_collision();
    if (NARROW) tb_sram_pkg::collisions_narrow++;
    else tb_sram_pkg::collisions_wide++;
    if (NARROW) tb_sram_pkg::collisions_check++;
    else if (hash_bank) tb_sram_pkg::collisions_hash++;
    else tb_sram_pkg::collisions_data++;
  endfunction

  // port A
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) a_dout <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_read_time = $time;
      a_read_addr = a_addr;
      a_read_word = memory[a_addr];
      if (b_write_time == $time && b_write_addr == a_addr) begin
        a_dout <= ~a_read_word;
        count_collision();
      end else begin
        a_dout <= a_read_word;
      end
    end
  end

  // port B
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      b_write_time = $time;
      b_write_addr = b_addr;
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) b_dout <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (a_read_time == $time && a_read_addr == b_addr) begin
        a_dout <= ~a_read_word;
        count_collision();
      end
    end else if (b_men && b_ren) begin
      b_dout <= memory[b_addr];
    end
  end

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  tb_sram_2p #(.WIDTH(32), .DEPTH(512), .NARROW(0)) core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR),
    .a_din(A_DIN), .a_bm(A_BM), .a_dout(A_DOUT),
    .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR),
    .b_din(B_DIN), .b_bm(B_BM), .b_dout(B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  tb_sram_2p #(.WIDTH(16), .DEPTH(512), .NARROW(1)) core (
    .a_clk(A_CLK), .a_men(A_MEN), .a_wen(A_WEN), .a_ren(A_REN), .a_addr(A_ADDR),
    .a_din(A_DIN), .a_bm(A_BM), .a_dout(A_DOUT),
    .b_clk(B_CLK), .b_men(B_MEN), .b_wen(B_WEN), .b_ren(B_REN), .b_addr(B_ADDR),
    .b_din(B_DIN), .b_bm(B_BM), .b_dout(B_DOUT)
  );

endmodule
