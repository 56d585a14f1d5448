// Coefficient update base with leak and dither

module dfe_coef_base (
  input  logic [15:0] coefficient,
  input  logic [7:0] dither,
  input  logic leak_enable,
  input  logic [3:0] leak_shift,
  output logic signed [24:0] base
);

  logic signed [23:0] scaled;
  logic signed [23:0] leak;
  logic signed [23:0] dithered;

  // Coefficient with eight fraction bits
  assign scaled = {coefficient, 8'h00};
  assign dithered = {coefficient, dither};

  // Leak toward zero
  assign leak = leak_enable ? (scaled >>> (5'(leak_shift) + 5'd10)) : 24'sd0;

  assign base = 25'(dithered) - 25'(leak);

endmodule
