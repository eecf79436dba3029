// Carry-save compressor
module vtx_solver_compressor #(
  parameter int ROWS = 4,
  parameter int WIDTH = 50
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Reduce three rows to two at each level until two are left
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    int count;
    int next;
    int i;

    level = rows;
    count = ROWS;
    while (count > 2) begin
      next = 0;
      i = 0;
      while (i + 2 < count) begin
        x = level[i];
        y = level[i + 1];
        z = level[i + 2];
        level[next] = x ^ y ^ z;
        level[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
        i += 3;
      end
      while (i < count) begin
        level[next] = level[i];
        next++;
        i++;
      end
      count = next;
    end
    sum = level[0];
    carry = level[1];
  end

endmodule
