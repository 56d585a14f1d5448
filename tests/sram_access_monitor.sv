// SRAM access monitor
//
// Bound into each SRAM master, it counts the rising edges of the functional clock A_CLK in each
// joint state of {A_MEN, A_WEN, A_REN}, and those of the BIST clock A_BIST_CLK in each joint state
// of {A_BIST_MEN, A_BIST_WEN, A_BIST_REN}, since the Liberty gives each clock pin an access energy
// for each of these states. An edge with an unknown enable counts apart, so that a later script can
// refuse it. scripts/sram_access_power.py reads the line that it prints at the end of the run.

`timescale 1ns / 1ps

module sram_access_monitor #(
  parameter string MASTER = ""
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  longint unsigned clk_edges [8];
  longint unsigned bist_clk_edges [8];
  longint unsigned clk_unknown;
  longint unsigned bist_clk_unknown;
  longint unsigned bist_en_edges;

  initial begin
    foreach (clk_edges[state]) begin
      clk_edges[state] = 0;
      bist_clk_edges[state] = 0;
    end
    clk_unknown = 0;
    bist_clk_unknown = 0;
    bist_en_edges = 0;
  end

  always @(posedge A_CLK) begin
    if ($isunknown({A_MEN, A_WEN, A_REN}))
      clk_unknown += 1;
    else
      clk_edges[{A_MEN, A_WEN, A_REN}] += 1;
    if (A_BIST_EN !== 1'b0)
      bist_en_edges += 1;
  end

  always @(posedge A_BIST_CLK) begin
    if ($isunknown({A_BIST_MEN, A_BIST_WEN, A_BIST_REN}))
      bist_clk_unknown += 1;
    else
      bist_clk_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] += 1;
  end

  // One line, written in parts: the master, the A_CLK counts, the A_BIST_CLK counts and the end time
  final begin
    $write("sram_access: %m master=%s", MASTER);
    foreach (clk_edges[state])
      $write(" clk%03b=%0d", state[2:0], clk_edges[state]);
    $write(" clkx=%0d", clk_unknown);
    foreach (bist_clk_edges[state])
      $write(" bist%03b=%0d", state[2:0], bist_clk_edges[state]);
    $display(" bistx=%0d bist_en=%0d end_ns=%0.3f", bist_clk_unknown, bist_en_edges, $realtime);
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_access_monitor #(.MASTER("RM_IHPSG13_1P_64x64_c2_bm_bist")) u_access_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
  .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_monitor #(.MASTER("RM_IHPSG13_1P_256x64_c2_bm_bist")) u_access_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN),
  .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN)
);
