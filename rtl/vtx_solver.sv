// Vertex solver
module vtx_solver
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,
  input  logic start,
  input  logic [NUM_TERMS-1:0][SUM_W-1:0] sums,
  output logic done,
  output logic signed [VXY_W-1:0] x,
  output logic signed [VXY_W-1:0] y,
  output logic signed [VZ_W-1:0] z,
  output logic singular
);

  localparam int NUM_PRODUCTS = 6;
  localparam int PRODUCT_W = 50;

  // Bit length of a non-negative value
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [63:0] found;
    logic [63:0][5:0] position;
    found = value;
    position = '0;
    for (int level = 0; level < 6; level++)
      for (int i = 0; i < (32 >> level); i++) begin
        position[i] = found[2*i+1] ? (position[2*i+1] | 6'(1 << level)) : position[2*i];
        found[i] = found[2*i+1] | found[2*i];
      end
    return found[0] ? 7'(position[0]) + 7'd1 : 7'd0;
  endfunction

  // Clamp a value to a signed width
  function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int width);
    logic signed [63:0] largest;
    largest = (64'sd1 <<< (width - 1)) - 64'sd1;
    if (value > largest)
      return largest;
    if (value < ~largest)
      return ~largest;
    return value;
  endfunction

  // Reciprocal seeds of the mantissa's top bits
  // Keep the table as one flat vector, since Icarus reads no array parameter
  function automatic logic [128*16-1:0] reciprocal_table();
    logic [128*16-1:0] table_value;
    for (int i = 0; i < 128; i++)
      table_value[16*i +: 16] = 16'((1 << 24) / (257 + 2 * i));
    return table_value;
  endfunction

  localparam logic [128*16-1:0] RECIPROCAL_SEED = reciprocal_table();

  // Track the solve through its stages
  logic [SOLVER_LATENCY-1:1] stage;
  logic busy;

  always_ff @(posedge clk)
    if (rst) begin
      stage <= '0;
      done <= 1'b0;
    end else begin
      stage <= {stage[SOLVER_LATENCY-2:1], start};
      done <= stage[SOLVER_LATENCY-1];
    end

  assign busy = start || (|stage[SOLVER_LATENCY-2:1]);

  // Gate the datapath by stage
  logic solve_clk;
  logic normal_clk;
  logic cofactor_clk;
  logic mantissa_clk;
  logic seed_clk;
  logic result_clk;

  vtx_clock_gate solve_gate (
    .clk,
    .enable(busy),
    .force_on,
    .gclk(solve_clk)
  );

  vtx_clock_gate normal_gate (
    .clk,
    .enable(stage[1]),
    .force_on,
    .gclk(normal_clk)
  );

  vtx_clock_gate cofactor_gate (
    .clk,
    .enable(stage[3]),
    .force_on,
    .gclk(cofactor_clk)
  );

  vtx_clock_gate mantissa_gate (
    .clk,
    .enable(stage[6]),
    .force_on,
    .gclk(mantissa_clk)
  );

  vtx_clock_gate seed_gate (
    .clk,
    .enable(stage[7]),
    .force_on,
    .gclk(seed_clk)
  );

  vtx_clock_gate result_gate (
    .clk,
    .enable(stage[SOLVER_LATENCY-1]),
    .force_on,
    .gclk(result_clk)
  );

  // Capture the sums
  logic signed [SUM_W-1:0] captured [NUM_TERMS];
  logic [NUM_TERMS-1:0][5:0] diagonal_length;
  logic [SUM_W-1:0] diagonal;
  logic [5:0] length_next;

  assign diagonal = sums[0] | sums[3] | sums[5];
  assign length_next = 6'(bit_length(64'(diagonal)));

  always_ff @(posedge solve_clk)
    for (int j = 0; j < NUM_TERMS; j++)
      captured[j] <= signed'(sums[j]);

  // Keep one copy of the diagonal's bit length for each term, so that no register drives all nine shifters.
  // The keep attribute stops synthesis from merging the copies again.
  for (genvar j = 0; j < NUM_TERMS; j++) begin : length_copy
    (* keep *)
    always_ff @(posedge solve_clk)
      diagonal_length[j] <= length_next;
  end

  // Normalize the matrix and the vector by the same shift
  localparam int MATRIX_SHIFT = 22;
  localparam int VECTOR_SHIFT = 17;
  localparam int WIDE_W = SUM_W + MATRIX_SHIFT;

  logic signed [23:0] normal [NUM_TERMS];

  for (genvar j = 0; j < NUM_TERMS; j++) begin : normalize
    localparam int PRESHIFT = j < 6 ? MATRIX_SHIFT : VECTOR_SHIFT;

    logic signed [WIDE_W-1:0] wide;
    logic [23:0] shifted;
    logic overflow;
    logic negative;

    assign wide = WIDE_W'(captured[j]) <<< PRESHIFT;

    vtx_solver_shifter #(
      .IN_W(WIDE_W),
      .OUT_W(24),
      .AMOUNT_W(6)
    ) shifter (
      .value(wide),
      .amount(diagonal_length[j]),
      .window(shifted)
    );

    assign negative = captured[j][SUM_W-1];

    // Skip the range test of the diagonal, which never exceeds its own bit length
    if (j == 0 || j == 3 || j == 5) begin : diagonal_term
      assign overflow = 1'b0;
    end else begin : other_term
      logic [SUM_W-1:0] outside;
      logic [SUM_W-1:0] limit;

      assign outside = captured[j] ^ {SUM_W{negative}};
      assign limit = {SUM_W{1'b1}} << (7'(diagonal_length[j]) + 7'(MATRIX_SHIFT - PRESHIFT + 1));
      assign overflow = |(outside & limit);
    end

    always_ff @(posedge normal_clk)
      if (overflow)
        normal[j] <= {negative, {23{!negative}}};
      else
        normal[j] <= shifted;
  end

  // Name the held terms
  logic signed [23:0] cofactor_first [3];
  logic signed [23:0] cofactor_second [3];
  logic signed [24:0] scaled [3];
  logic [23:0] mantissa;
  logic [15:0] seed;
  logic [23:0] correction;
  logic [23:0] reciprocal;
  logic signed [23:0] a00, a01, a02, a11, a12, a22;
  logic signed [23:0] b0, b1, b2;
  logic signed [23:0] c00, c01, c02, c11, c12, c22;

  assign a00 = normal[0];
  assign a01 = normal[1];
  assign a02 = normal[2];
  assign a11 = normal[3];
  assign a12 = normal[4];
  assign a22 = normal[5];
  assign b0 = normal[6];
  assign b1 = normal[7];
  assign b2 = normal[8];
  assign c00 = cofactor_first[0];
  assign c01 = cofactor_first[1];
  assign c02 = cofactor_first[2];
  assign c11 = cofactor_second[0];
  assign c12 = cofactor_second[1];
  assign c22 = cofactor_second[2];

  // Select the operands of each stage
  logic [NUM_PRODUCTS-1:0][SOLVER_LATENCY-1:0][24:0] choice_a;
  logic [NUM_PRODUCTS-1:0][SOLVER_LATENCY-1:0][23:0] choice_b;

  always_comb begin
    choice_a = '0;
    choice_b = '0;

    // Cofactor products, the second of each pair negated
    choice_a[0][2] = 25'(a11);
    choice_b[0][2] = a22;
    choice_a[1][2] = 25'(a12);
    choice_b[1][2] = a12;
    choice_a[2][2] = 25'(a01);
    choice_b[2][2] = a12;
    choice_a[3][2] = 25'(a02);
    choice_b[3][2] = a12;
    choice_a[4][2] = 25'(a01);
    choice_b[4][2] = a22;
    choice_a[5][2] = 25'(a02);
    choice_b[5][2] = a11;
    choice_a[0][3] = 25'(a00);
    choice_b[0][3] = a22;
    choice_a[1][3] = 25'(a02);
    choice_b[1][3] = a02;
    choice_a[2][3] = 25'(a00);
    choice_b[2][3] = a11;
    choice_a[3][3] = 25'(a01);
    choice_b[3][3] = a02;
    choice_a[4][3] = 25'(a00);
    choice_b[4][3] = a12;
    choice_a[5][3] = 25'(a01);
    choice_b[5][3] = a01;

    // Determinant and numerator products, one triple per group in each of two stages
    choice_a[0][4] = 25'(a00);
    choice_b[0][4] = c00;
    choice_a[1][4] = 25'(a01);
    choice_b[1][4] = c01;
    choice_a[2][4] = 25'(a02);
    choice_b[2][4] = c02;
    choice_a[3][4] = 25'(b0);
    choice_b[3][4] = c00;
    choice_a[4][4] = 25'(b1);
    choice_b[4][4] = c01;
    choice_a[5][4] = 25'(b2);
    choice_b[5][4] = c02;
    choice_a[0][5] = 25'(b0);
    choice_b[0][5] = c01;
    choice_a[1][5] = 25'(b1);
    choice_b[1][5] = c11;
    choice_a[2][5] = 25'(b2);
    choice_b[2][5] = c12;
    choice_a[3][5] = 25'(b0);
    choice_b[3][5] = c02;
    choice_a[4][5] = 25'(b1);
    choice_b[4][5] = c12;
    choice_a[5][5] = 25'(b2);
    choice_b[5][5] = c22;

    // Newton step products, the first negated
    choice_a[1][8] = {1'b0, mantissa};
    choice_b[1][8] = 24'(seed);
    choice_a[0][10] = {1'b0, correction};
    choice_b[0][10] = 24'(seed);

    // Vertex products with the rounding constant
    choice_a[0][12] = scaled[0];
    choice_b[0][12] = reciprocal;
    choice_a[3][12] = scaled[1];
    choice_b[3][12] = reciprocal;
    choice_a[2][12] = scaled[2];
    choice_b[2][12] = reciprocal;
  end

  // Copy the operand stages for each multiplier, so that no stage register drives all six
  localparam int NUM_SELECTS = 7;
  localparam int COFACTOR_FIRST = 0;
  localparam int COFACTOR_SECOND = 1;
  localparam int NEWTON_FIRST = 4;
  localparam int VERTEX_PRODUCT = 6;

  function automatic int operand_stage(input int select_index);
    case (select_index)
      0: return 2;
      1: return 3;
      2: return 4;
      3: return 5;
      4: return 8;
      5: return 10;
      default: return 12;
    endcase
  endfunction

  // Copy only the selects that each multiplier uses, so that no kept register is left without a load
  localparam logic [NUM_PRODUCTS*NUM_SELECTS-1:0] USED_SELECTS = {
    7'b0001111,
    7'b0001111,
    7'b1001111,
    7'b1001111,
    7'b0011111,
    7'b1101111
  };

  logic [NUM_SELECTS-1:0] select [NUM_PRODUCTS];

  for (genvar k = 0; k < NUM_PRODUCTS; k++) begin : select_copy
    for (genvar n = 0; n < NUM_SELECTS; n++) begin : bit_copy
      if (USED_SELECTS[k*NUM_SELECTS+n]) begin : used
        (* keep *)
        always_ff @(posedge clk)
          if (rst)
            select[k][n] <= 1'b0;
          else
            select[k][n] <= stage[operand_stage(n)-1];
      end else begin : unused
        assign select[k][n] = 1'b0;
      end
    end
  end

  // Select by AND-OR on the one-hot copies to keep the multiplier inputs shallow
  logic [NUM_PRODUCTS-1:0][24:0] operand_a;
  logic [NUM_PRODUCTS-1:0][23:0] operand_b;

  always_comb
    for (int k = 0; k < NUM_PRODUCTS; k++) begin
      operand_a[k] = '0;
      operand_b[k] = '0;
      for (int n = 0; n < NUM_SELECTS; n++) begin
        operand_a[k] |= choice_a[k][operand_stage(n)] & {25{select[k][n]}};
        operand_b[k] |= choice_b[k][operand_stage(n)] & {24{select[k][n]}};
      end
    end

  // Shared multipliers, registered as sum and carry vectors
  logic [NUM_PRODUCTS-1:0][PRODUCT_W-1:0] product_sum;
  logic [NUM_PRODUCTS-1:0][PRODUCT_W-1:0] product_carry;

  for (genvar k = 0; k < NUM_PRODUCTS; k++) begin : multiplier
    localparam int A_W = k < 4 ? 25 : 24;
    localparam bit VERTEX = k == 0 || k == 2 || k == 3;
    localparam bit PAIR_SECOND = k == 1 || k == 4 || k == 5;

    logic vertex_stage;
    logic negate;

    // The unsigned row and the rounding take a copy of the vertex select of their own, so that
    // the operand selects' register does not also drive them: the shared register was among the
    // worst paths into the products at SS.
    if (VERTEX) begin : vertex_copy
      (* keep *)
      always_ff @(posedge clk)
        if (rst)
          vertex_stage <= 1'b0;
        else
          vertex_stage <= stage[operand_stage(VERTEX_PRODUCT)-1];
    end else begin : no_vertex
      assign vertex_stage = 1'b0;
    end
    assign negate = (PAIR_SECOND && (select[k][COFACTOR_FIRST] || select[k][COFACTOR_SECOND]))
                    || (k == 1 && select[k][NEWTON_FIRST]);

    vtx_solver_multiplier #(
      .A_W(A_W),
      .UNSIGNED_ROW(VERTEX),
      .PRODUCT_W(PRODUCT_W),
      .ROUND_BIT(29)
    ) unit (
      .clk(solve_clk),
      .a(operand_a[k][A_W-1:0]),
      .b(operand_b[k]),
      .b_unsigned(vertex_stage),
      .negate,
      .round(vertex_stage),
      .sum(product_sum[k]),
      .carry(product_carry[k])
    );
  end

  // Add the products in three groups
  // The first two groups take their third product only for the determinant and the numerators,
  // because that product belongs to the last group otherwise. The enable has one copy for each
  // quarter of a group's product, so that a copy drives 26 masks or fewer, not 100: with one
  // copy a group, the enable's buffer tree made it the worst path into the cofactors at SS.
  localparam int INCLUDE_COPIES = 4;
  localparam int INCLUDE_SLICE = (PRODUCT_W + INCLUDE_COPIES - 1) / INCLUDE_COPIES;
  logic [1:0][INCLUDE_COPIES-1:0] include_third;

  for (genvar g = 0; g < 2; g++) begin : include_group
    for (genvar c = 0; c < INCLUDE_COPIES; c++) begin : include_copy
      (* keep *)
      always_ff @(posedge clk)
        if (rst)
          include_third[g][c] <= 1'b0;
        else
          include_third[g][c] <= stage[4] || stage[5];
    end
  end

  // One mask a group, each slice from its own enable copy
  logic [1:0][PRODUCT_W-1:0] include_mask;

  always_comb
    for (int g = 0; g < 2; g++)
      for (int b = 0; b < PRODUCT_W; b++)
        include_mask[g][b] = include_third[g][b / INCLUDE_SLICE];

  logic [2:0][5:0][PRODUCT_W-1:0] group_rows;
  logic [2:0][PRODUCT_W-1:0] group_sum;
  logic [2:0][PRODUCT_W-1:0] group_carry;
  logic signed [PRODUCT_W-1:0] total [3];
  logic signed [PRODUCT_W-1:0] group [3];
  logic signed [23:0] cofactor_next [3];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_rows[g][0] = product_sum[3*g];
      group_rows[g][1] = product_carry[3*g];
      group_rows[g][2] = product_sum[3*g+1];
      group_rows[g][3] = product_carry[3*g+1];
      group_rows[g][4] = product_sum[3*g+2] & include_mask[g];
      group_rows[g][5] = product_carry[3*g+2] & include_mask[g];
    end
    group_rows[2][0] = product_sum[2];
    group_rows[2][1] = product_carry[2];
    group_rows[2][2] = product_sum[5];
    group_rows[2][3] = product_carry[5];
    group_rows[2][5:4] = '0;
  end

  for (genvar g = 0; g < 3; g++) begin : group_add
    localparam int ROWS = g < 2 ? 6 : 4;

    logic signed [25:0] cofactor_shifted;

    vtx_solver_compressor #(
      .ROWS(ROWS),
      .WIDTH(PRODUCT_W)
    ) tree (
      .rows(group_rows[g][ROWS-1:0]),
      .sum(group_sum[g]),
      .carry(group_carry[g])
    );

    assign total[g] = group_sum[g] + group_carry[g];
    assign cofactor_shifted = total[g][47:22];
    assign cofactor_next[g] = 24'(saturate(64'(cofactor_shifted), 24));
  end

  always_ff @(posedge solve_clk) begin
    group <= total;
    cofactor_second <= cofactor_next;
  end

  always_ff @(posedge cofactor_clk)
    cofactor_first <= cofactor_next;

  // Test for a singular fit and normalize the determinant
  // A fit that is not singular has a determinant of 27 to 48 bits, so every shift below
  // is taken as 3 fixed bits and a 5-bit rest. Other shifts give results that are never used.
  localparam int MANTISSA_W = 24;
  localparam int FIXED_SHIFT = 3;
  localparam int COARSE_W = PRODUCT_W - FIXED_SHIFT;

  logic signed [PRODUCT_W-1:0] determinant;
  logic [6:0] determinant_length;
  logic [4:0] determinant_shift;
  logic [MANTISSA_W-1:0] mantissa_next;
  logic [2:0][4:0] shift;
  logic below_limit;

  assign determinant = group[0];
  assign determinant_length = bit_length(64'(determinant[47:0]));
  assign determinant_shift = 5'(determinant_length - 7'(MANTISSA_W + FIXED_SHIFT));

  vtx_solver_shifter #(
    .IN_W(48 - FIXED_SHIFT + 1),
    .OUT_W(MANTISSA_W),
    .AMOUNT_W(5)
  ) mantissa_shifter (
    .value({1'b0, determinant[47:FIXED_SHIFT]}),
    .amount(determinant_shift),
    .window(mantissa_next)
  );

  always_ff @(posedge mantissa_clk) begin
    below_limit <= determinant < PRODUCT_W'(1 << DET_MIN_LOG2);
    mantissa <= mantissa_next;
  end

  // Keep one copy of the shift for each numerator, so that no register drives all three shifters
  for (genvar i = 0; i < 3; i++) begin : shift_copy
    (* keep *)
    always_ff @(posedge mantissa_clk)
      shift[i] <= determinant_shift;
  end

  // Hold the first numerator while the other two are summed
  logic signed [PRODUCT_W-1:0] numerator [3];

  always_ff @(posedge mantissa_clk)
    numerator[0] <= group[1];

  assign numerator[1] = group[0];
  assign numerator[2] = group[1];

  // Look up the reciprocal seed
  always_ff @(posedge seed_clk)
    seed <= RECIPROCAL_SEED[16*mantissa[22:16] +: 16];

  // Scale the numerators and clamp them by a mask of the bits above the result
  for (genvar i = 0; i < 3; i++) begin : scale
    logic signed [COARSE_W-1:0] coarse;
    logic [COARSE_W-1:0] outside;
    logic [COARSE_W-1:0] limit;
    logic [24:0] window;
    logic negative;
    logic overflow;

    assign coarse = numerator[i][PRODUCT_W-1:FIXED_SHIFT];
    assign negative = coarse[COARSE_W-1];

    vtx_solver_shifter #(
      .IN_W(COARSE_W),
      .OUT_W(25),
      .AMOUNT_W(5)
    ) shifter (
      .value(coarse),
      .amount(shift[i]),
      .window
    );

    assign outside = coarse ^ {COARSE_W{negative}};
    assign limit = {COARSE_W{1'b1}} << (6'(shift[i]) + 6'd24);
    assign overflow = |(outside & limit);

    always_ff @(posedge seed_clk)
      if (overflow)
        scaled[i] <= {negative, {24{!negative}}};
      else
        scaled[i] <= window;
  end

  // Take the Newton step terms from the first group
  assign correction = group[0][39:16];
  assign reciprocal = group[0][38:15];

  // Clamp and hold the result
  logic signed [19:0] vertex [3];

  for (genvar i = 0; i < 3; i++) begin : vertex_round
    assign vertex[i] = group[i][PRODUCT_W-1:30];
  end

  always_ff @(posedge result_clk) begin
    x <= below_limit ? '0 : VXY_W'(saturate(64'(vertex[0]), VXY_W));
    y <= below_limit ? '0 : VXY_W'(saturate(64'(vertex[1]), VXY_W));
    z <= below_limit ? '0 : VZ_W'(saturate(64'(vertex[2]), VZ_W));
  end

  always_ff @(posedge result_clk)
    if (rst)
      singular <= 1'b0;
    else
      singular <= below_limit;

endmodule
