// Coefficient update rounding

module dfe_coef_round (
  input  logic signed [25:0] step,
  input  logic signed [24:0] base,
  output logic [15:0] coefficient
);

  logic signed [25:0] total;
  logic signed [17:0] rounded;

  // Add the scaled gradient to the dithered base and drop the fraction bits
  assign total = 26'(base) + step;
  assign rounded = 18'(total >>> 8);

  // Saturate after rounding
  always_comb begin
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      coefficient = rounded[15:0];
    end else if (rounded[17]) begin
      coefficient = 16'h8000;
    end else begin
      coefficient = 16'h7fff;
    end
  end

endmodule
