// Scan capture testbench
`timescale 1ns/1ps

module scan_capture_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Hold both resets released from their ports
  vtx_engine dut (
    .clk,
    .rst_n(1'b1),
    .trk_tvalid(1'b0),
    .trk_tdata(96'd0),
    .trk_tlast(1'b0),
    .vtx_tvalid(),
    .vtx_tdata(),
    .vtx_tlast(),
    .ring_clk,
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en,
    .test_mode(1'b1),
    .scan_in,
    .scan_out
  );

  `include "capture_probes.svh"

  int length;
  logic [FLOP_BITS-1:0] data_before;
  logic [FLOP_BITS-1:0] state_before;
  logic [FLOP_BITS-1:0] state_after;
  logic [FLOP_BITS-1:0] data_after;
  logic [GATES-1:0] gates_before;

  // Sample every chain output, then shift in a random bit on both clocks
  task automatic shift(input int phase, input int n);
    $display("OUT %0d %0d %b", phase, n, scan_out);
    scan_in = 8'($urandom);
    #5;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Print a vector in pieces of 4,096 bits
  // Split it, because one print in Verilator takes at most 8,192 bits, and both benches print alike.
  task automatic print_vector(input string prefix, input logic [FLOP_BITS-1:0] vector);
    for (int piece = 0; piece < FLOP_BITS / 4096; piece++) begin
      $display("%s %0d %b", prefix, piece, vector[piece * 4096 +: 4096]);
    end
  endtask

  // Pulse clk (kind 0), ring_clk (kind 1) or both (kind 2) once with scan_en low
  task automatic capture(input int kind);
    scan_en = 1'b0;
    #5;
    read_flops(data_before, state_before);
    read_gates(gates_before);
    print_vector($sformatf("BEFORE %0d D", kind), data_before);
    print_vector($sformatf("BEFORE %0d QN", kind), state_before);
    $display("BEFORE %0d GATES 0 %b", kind, gates_before);
    clk = kind != 1;
    ring_clk = kind != 0;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
    #5;
    read_flops(data_after, state_after);
    print_vector($sformatf("AFTER %0d QN", kind), state_after);
    scan_en = 1'b1;
    #5;
  endtask

  // Load, capture and unload each kind in turn
  // Each shift phase unloads the capture before it while it loads the next.
  initial begin
    if (!$value$plusargs("length=%d", length)) begin
      $display("CAPTURE ERROR missing +length");
      $finish;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int n = 0; n < length; n++) begin
        shift(kind, n);
      end
      capture(kind);
    end
    for (int n = 0; n < length; n++) begin
      shift(3, n);
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
