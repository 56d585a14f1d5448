// FIFO reset handshake, one per FIFO side

module dfe_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic run
);

  logic peer_request_sync;
  logic peer_acknowledge_sync;
  logic cleared;

  dfe_sync #(
    .WIDTH(2)
  ) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({peer_request, peer_acknowledge}),
    .q({peer_request_sync, peer_acknowledge_sync})
  );

  // Clear own pointers only while the other side is stopped
  assign clear = peer_request_sync | (request & peer_acknowledge_sync);

  // Request after own reset and acknowledge the other side's request. The
  // request falls a cycle after the first clear, so the other side already
  // holds the cleared pointers in its synchronizers when it resumes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      acknowledge <= 1'b0;
      cleared <= 1'b0;
    end else begin
      acknowledge <= peer_request_sync;
      cleared <= request & peer_acknowledge_sync;
      if (cleared) begin
        request <= 1'b0;
      end
    end
  end

  // Transfer only when both sides are quiet
  assign run = ~request & ~acknowledge & ~peer_request_sync & ~peer_acknowledge_sync;

endmodule
