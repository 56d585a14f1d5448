// Coefficient SRAM with read register and BIST collar

module dfe_sram_64x64 (
  input  logic clk,
  input  logic rst_n,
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

  logic local_bist_en;
  logic local_bist_men;
  logic local_bist_wen;
  logic local_bist_ren;
  logic [7:0] local_bist_addr;
  logic local_bist_pattern;
  logic local_bist_compare;
  logic local_bist_expect;
  logic local_bist_clear;
  logic bist_access;
  logic bist_read;
  logic macro_enable;
  logic macro_clk;
  logic read_pending;
  logic read_clk;
  logic [63:0] macro_dout;

  // Register the BIST controls beside the macro, because the controller sits
  // in another region of the die. Clear starts set, as the controller's does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_bist_en <= 1'b0;
      local_bist_men <= 1'b0;
      local_bist_wen <= 1'b0;
      local_bist_ren <= 1'b0;
      local_bist_addr <= 8'd0;
      local_bist_pattern <= 1'b0;
      local_bist_compare <= 1'b0;
      local_bist_expect <= 1'b0;
      local_bist_clear <= 1'b1;
    end else begin
      local_bist_en <= bist_en;
      local_bist_men <= bist_men;
      local_bist_wen <= bist_wen;
      local_bist_ren <= bist_ren;
      local_bist_addr <= bist_addr;
      local_bist_pattern <= bist_pattern;
      local_bist_compare <= bist_compare;
      local_bist_expect <= bist_expect;
      local_bist_clear <= bist_clear;
    end
  end

  // Skip BIST addresses above the last word
  assign bist_access = local_bist_men & (local_bist_addr[7:6] == 2'b00);
  assign bist_read = local_bist_en & bist_access & local_bist_ren;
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
    .A_BIST_EN(local_bist_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(local_bist_wen),
    .A_BIST_REN(local_bist_ren),
    .A_BIST_ADDR(local_bist_addr[5:0]),
    .A_BIST_DIN({64{local_bist_pattern}}),
    .A_BIST_BM({64{1'b1}})
  );

  // Mark the cycle after each read. The flag takes no reset and follows men
  // and ren from the first clock edge.
  always_ff @(posedge clk) begin
    read_pending <= bist_read | (~local_bist_en & men & ren);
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
    .bist_compare(local_bist_compare),
    .bist_expect(local_bist_expect),
    .bist_clear(local_bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
