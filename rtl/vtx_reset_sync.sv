// Reset synchronizer
module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_reset;
  logic second_release;

  // Assert both stages at once, release them on two edges
  // The kit's set-reset flop is used because the scan flops have no
  // asynchronous reset. Its output is inverted, so the first stage is preset
  // and the second cleared, and the stages connect without an inverter.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK(clk),
    .D(first_reset),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(second_release)
  );

  // Take the reset straight from the port in test mode
  assign rst = test_mode ? !rst_n : !second_release;

endmodule
