// Solver Booth multiplier
module vtx_solver_multiplier #(
  parameter int A_W = 24,
  parameter bit UNSIGNED_ROW = 1'b0,
  parameter int PRODUCT_W = 50,
  parameter int ROUND_BIT = 29
) (
  input  logic clk,
  input  logic signed [A_W-1:0] a,
  input  logic signed [23:0] b,
  input  logic b_unsigned,
  input  logic negate,
  input  logic round,
  output logic [PRODUCT_W-1:0] sum,
  output logic [PRODUCT_W-1:0] carry
);

  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 1;
  localparam int ROW_W = A_W + 1;
  localparam int TOP = A_W;
  localparam int LAST = 2 * DIGITS;

  // Sign constant of every row, less the part that row 0 carries in its top three bits
  function automatic logic [PRODUCT_W-1:0] sign_constant();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total -= PRODUCT_W'(1) << (TOP + 2 * i);
    if (UNSIGNED_ROW)
      total -= PRODUCT_W'(1) << (LAST + A_W - 1);
    return total - (PRODUCT_W'(3) << TOP);
  endfunction

  localparam logic [PRODUCT_W-1:0] SIGN_CONSTANT = sign_constant();
  localparam logic [PRODUCT_W-1:0] ROUND_CONSTANT = PRODUCT_W'(1) << ROUND_BIT;

  // Recode b into radix-4 digits
  logic [2*DIGITS:0] extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign extended = {b, 1'b0};

  always_comb
    for (int i = 0; i < DIGITS; i++) begin
      one[i] = extended[2*i+1] ^ extended[2*i];
      two[i] = (extended[2*i+2] & !extended[2*i+1] & !extended[2*i])
               | (!extended[2*i+2] & extended[2*i+1] & extended[2*i]);
      negative[i] = extended[2*i+2] ^ negate;
    end

  // Form the partial product rows with their sign bits folded into constants
  logic [ROWS-1:0][PRODUCT_W-1:0] rows;

  always_comb begin
    logic [ROW_W-1:0] selected;
    logic [ROW_W-1:0] row;

    rows = '0;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({ROW_W{one[i]}} & {a[A_W-1], a}) | ({ROW_W{two[i]}} & {a, 1'b0});
      row = selected ^ {ROW_W{negative[i]}};
      rows[i][2*i +: A_W] = row[A_W-1:0];
      if (i == 0) begin
        rows[0][TOP] = row[TOP];
        rows[0][TOP+1] = row[TOP];
        rows[0][TOP+2] = !row[TOP];
      end else begin
        rows[i][2*i+TOP] = !row[TOP];
      end
      if (i < DIGITS - 1)
        rows[i+1][2*i] = negative[i];
    end

    // Fill the free top of row 0 with the constants and the spare low bits of the top row
    rows[0] |= SIGN_CONSTANT + (round ? ROUND_CONSTANT : '0);
    rows[DIGITS][LAST-2] = negative[DIGITS-1];

    // Add the top digit of an unsigned b. It needs no negation bit, because negate is only used with a signed b.
    if (UNSIGNED_ROW) begin
      rows[DIGITS][LAST +: A_W-1] = a[A_W-2:0] & {(A_W-1){b[23] & b_unsigned}};
      rows[DIGITS][LAST+A_W-1] = !(a[A_W-1] & b[23] & b_unsigned);
    end
  end

  // Reduce the rows to a sum and a carry vector and register them
  logic [PRODUCT_W-1:0] sum_next;
  logic [PRODUCT_W-1:0] carry_next;

  vtx_solver_compressor #(
    .ROWS(ROWS),
    .WIDTH(PRODUCT_W)
  ) tree (
    .rows,
    .sum(sum_next),
    .carry(carry_next)
  );

  always_ff @(posedge clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

endmodule
