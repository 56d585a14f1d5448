// Coefficient update rounding

module dfe_coef_round #(
  parameter int GRADIENT_WIDTH = 21,
  parameter int GRADIENT_SCALE = 8
) (
  input  logic signed [GRADIENT_WIDTH-1:0] gradient,
  input  logic signed [24:0] base,
  input  logic [3:0] step_shift,
  output logic [15:0] coefficient
);

  localparam int SCALED_WIDTH = GRADIENT_WIDTH + GRADIENT_SCALE;

  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [25:0] step;
  logic signed [25:0] total;
  logic signed [17:0] rounded;

  // Scale the gradient and apply the step shift
  assign scaled = SCALED_WIDTH'(gradient) <<< GRADIENT_SCALE;
  assign step = 26'(scaled >>> (5'(step_shift) + 5'd6));

  // Add to the dithered base and drop the fraction bits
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
