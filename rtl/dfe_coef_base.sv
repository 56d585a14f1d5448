// Coefficient update base with leak and dither

module dfe_coef_base (
  input  logic [15:0] coefficient,
  input  logic [7:0] dither,
  input  logic leak_enable,
  input  logic [3:0] leak_shift,
  output logic signed [24:0] base
);

  logic signed [15:0] leak;
  logic signed [23:0] dithered;

  // Coefficient with eight fraction bits
  assign dithered = {coefficient, dither};

  // Leak toward zero. Shifting the coefficient by lk + 2 equals shifting it
  // with its fraction bits by lk + 10, and needs no adder on the shift amount.
  assign leak = leak_enable ? ((signed'(coefficient) >>> 2) >>> leak_shift) : 16'sd0;

  assign base = 25'(dithered) - 25'(leak);

endmodule
