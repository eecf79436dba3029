// Register ring, core side
module vtx_ring_core
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,
  input  logic ring_rst,
  input  config_t committed,
  input  logic commit_request,
  input  logic snapshot_request,
  input  logic [NUM_COUNTERS-1:0][31:0] counters,
  output logic commit_acknowledge,
  output logic snapshot_acknowledge,
  output config_t staging,
  output logic [NUM_COUNTERS-1:0][31:0] snapshot
);

  logic ring_in_reset;
  logic commit_capture;
  logic snapshot_capture;
  logic staging_clk;
  logic snapshot_clk;

  vtx_sync ring_reset_sync (
    .clk,
    .d(ring_rst),
    .q(ring_in_reset)
  );

  // Handshakes
  vtx_ring_handshake commit_handshake (
    .clk,
    .rst,
    .request(commit_request),
    .ring_in_reset,
    .capture(commit_capture),
    .acknowledge(commit_acknowledge)
  );

  vtx_ring_handshake snapshot_handshake (
    .clk,
    .rst,
    .request(snapshot_request),
    .ring_in_reset,
    .capture(snapshot_capture),
    .acknowledge(snapshot_acknowledge)
  );

  // Staging copy
  vtx_clock_gate staging_gate (
    .clk,
    .enable(commit_capture),
    .force_on,
    .gclk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging <= CONFIG_DEFAULT;
    end else begin
      staging <= committed;
    end
  end

  // Counter snapshot
  // The snapshot has no reset of its own. A core reset opens its gate, so it
  // loads the counters, which the same reset clears, and a counter read after
  // the reset gives zero.
  vtx_clock_gate snapshot_gate (
    .clk,
    .enable(snapshot_capture),
    .force_on,
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

endmodule
