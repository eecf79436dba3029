// Solver window shifter
module vtx_solver_shifter #(
  parameter int IN_W = 48,
  parameter int OUT_W = 24,
  parameter int AMOUNT_W = 5
) (
  input  logic signed [IN_W-1:0] value,
  input  logic [AMOUNT_W-1:0] amount,
  output logic [OUT_W-1:0] window
);

  // Shift by the largest step first, so that each step keeps only the bits that can still reach the window
  always_comb begin
    logic signed [IN_W-1:0] level;

    level = value;
    for (int b = AMOUNT_W - 1; b >= 0; b--)
      if (amount[b])
        level = level >>> (1 << b);
    window = OUT_W'(level);
  end

endmodule
