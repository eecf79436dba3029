// Clock gate
module vtx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  output logic gclk
);

  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(enable),
    .SE(force_on),
    .GCLK(gclk)
  );

endmodule
