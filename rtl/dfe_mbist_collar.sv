// Memory BIST collar

module dfe_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic bist_read,
  input  logic [WIDTH-1:0] rdata,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  logic read_issued;
  logic read_loaded;
  logic mismatch;

  // Follow reads that reached this SRAM
  always_ff @(posedge clk) begin
    read_issued <= bist_read;
    read_loaded <= read_issued;
  end

  assign mismatch = |(rdata ^ {WIDTH{bist_expect}});

  // The collar has no reset. The controller holds bist_clear high in reset
  // and while idle, so the flag is defined from the first core clock edge.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare & read_loaded & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
