// SRAM access monitor

`timescale 1ns / 1ps

module sram_access_monitor #(
  parameter string MASTER = ""
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN
);

  longint unsigned edges [8];
  longint unsigned bist_edges;

  initial begin
    foreach (edges[state])
      edges[state] = 0;
    bist_edges = 0;
  end

  // Count rising edges by joint enable state, index {A_MEN, A_WEN, A_REN}
  always @(posedge A_CLK) begin
    edges[{A_MEN, A_WEN, A_REN}] += 1;
    if (A_BIST_EN)
      bist_edges += 1;
  end

  final
    $display("sram_access: %m master=%s mwr000=%0d mwr001=%0d mwr010=%0d mwr011=%0d mwr100=%0d mwr101=%0d mwr110=%0d mwr111=%0d bist=%0d end_ns=%0.3f",
             MASTER, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7], bist_edges, $realtime);

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_access_monitor #(.MASTER("RM_IHPSG13_1P_64x64_c2_bm_bist")) u_access_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_EN(A_BIST_EN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_monitor #(.MASTER("RM_IHPSG13_1P_256x64_c2_bm_bist")) u_access_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_EN(A_BIST_EN)
);
