// Ring handshake, core side
module vtx_ring_handshake (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic ring_in_reset,
  output logic capture,
  output logic acknowledge
);

  logic request_seen;
  logic [1:0] request_delayed;

  vtx_sync request_sync (
    .clk,
    .d(request),
    .q(request_seen)
  );

  // Delay the request ahead of the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      request_delayed <= '0;
      acknowledge <= 1'b0;
    end else begin
      request_delayed <= {request_delayed[0], request_seen};
      acknowledge <= request_delayed[1];
    end
  end

  // Capture two cycles after the toggle is seen
  // A ring reset clears the request only after its reset status has started
  // to cross, so by this cycle ring_in_reset is high and a toggle that the
  // reset caused is followed without a capture.
  assign capture = (request_delayed[1] != acknowledge) && !ring_in_reset;

endmodule
