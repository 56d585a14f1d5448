// Reset synchronizer

module dfe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan. A kit multiplexer keeps the bypass one cell, so that
  // test_mode at 0 cuts the path from the reset pin in timing analysis.
  sg13g2_mux2_1 u_bypass (
    .X(rst_n),
    .A0(stage2),
    .A1(arst_n),
    .S(test_mode)
  );

endmodule
