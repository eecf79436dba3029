// Scan capture timing testbench
`timescale 1ns/1ps

module scan_capture_timing_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  wire [7:0] scan_out;

  // Hold capture mode with both resets released from their ports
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
    .scan_en(1'b0),
    .test_mode(1'b1),
    .scan_in(8'd0),
    .scan_out
  );

  `include "capture_probes.svh"
  `include "capture_deposit.svh"

  int trials;
  logic [FLOP_BITS-1:0] state;
  logic [FLOP_BITS-1:0] data_before;
  logic [FLOP_BITS-1:0] state_before;
  logic [FLOP_BITS-1:0] state_after;
  logic [FLOP_BITS-1:0] data_after;
  logic [GATES-1:0] gates_before;

  // Print a vector in pieces of 4,096 bits
  // Split it, because one print in Verilator takes at most 8,192 bits, and both benches print alike.
  task automatic print_vector(input string prefix, input logic [FLOP_BITS-1:0] vector);
    for (int piece = 0; piece < FLOP_BITS / 4096; piece++) begin
      $display("%s %0d %b", prefix, piece, vector[piece * 4096 +: 4096]);
    end
  endtask

  // Load one state, let it settle and pulse clk (kind 0), ring_clk (kind 1) or both (kind 2)
  // Write the state straight into the flops, because shifting it in through
  // the delays would take many times longer than the rest of the check.
  task automatic capture(input int trial, input int kind);
    write_state(state);
    #20;
    read_flops(data_before, state_before);
    read_gates(gates_before);
    print_vector($sformatf("BEFORE %0d %0d D", trial, kind), data_before);
    print_vector($sformatf("BEFORE %0d %0d QN", trial, kind), state_before);
    $display("BEFORE %0d %0d GATES 0 %b", trial, kind, gates_before);
    clk = kind != 1;
    ring_clk = kind != 0;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
    #20;
    read_flops(data_after, state_after);
    print_vector($sformatf("AFTER %0d %0d QN", trial, kind), state_after);
  endtask

  // Run every kind from the same random state in each trial
  initial begin
    if (!$value$plusargs("trials=%d", trials)) begin
      $display("CAPTURE ERROR missing +trials");
      $finish;
    end
    #20;
    for (int trial = 0; trial < trials; trial++) begin
      for (int i = 0; i < FLOPS; i++) begin
        state[i] = 1'($urandom);
      end
      for (int kind = 0; kind < 3; kind++) begin
        capture(trial, kind);
      end
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
