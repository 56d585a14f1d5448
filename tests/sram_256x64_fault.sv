// Capture SRAM model with a stuck bit

`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [63:0] A_DIN,
  input  A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg faulty = 1'b0;
  integer fault_word = 200;
  integer fault_bit = 29;
  integer fault_value = 0;

  // Keep the contents in the kit's array model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) u_array (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // Arm the fault in the instance whose path contains +sram_fault
  initial begin
    string target;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target)) begin
      for (int start = 0; start + target.len() <= path.len(); start++)
        if (path.substr(start, start + target.len() - 1) == target)
          faulty = 1'b1;
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      if (faulty)
        $display("sram: %s: bit %0d of word %0d stuck at %0d", path, fault_bit, fault_word, fault_value);
    end
  end

  // Write the stuck value into the cell at every falling clock edge. A write lands on the
  // rising edge, so only a later read can show the fault, and a write-through still returns
  // the written data, as in the kit's model.
  always @(negedge A_CLK or negedge A_BIST_CLK)
    if (faulty)
      u_array.memory[fault_word][fault_bit] = fault_value[0];

endmodule
