// Coefficient SRAM with read register and BIST collar

module dfe_sram_64x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [5:0] addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic bist_pattern,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic bist_access;
  logic bist_read;
  logic macro_enable;
  logic macro_clk;
  logic read_pending;
  logic read_clk;
  logic [63:0] macro_dout;

  // Skip BIST addresses above the last word
  assign bist_access = bist_men & (bist_addr[7:6] == 2'b00);
  assign bist_read = bist_en & bist_access & bist_ren;
  assign macro_enable = men | bist_access;

  // Clock the macro only when it is accessed
  dfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[5:0]),
    .A_BIST_DIN({64{bist_pattern}}),
    .A_BIST_BM({64{1'b1}})
  );

  // Mark the cycle after each read. The wrapper has no reset, and the flag
  // follows men and ren from the first clock edge.
  always_ff @(posedge clk) begin
    read_pending <= bist_read | (~bist_en & men & ren);
  end

  // Register the read data beside the macro pins
  dfe_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  dfe_mbist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .bist_read(bist_read),
    .rdata(rdata),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
