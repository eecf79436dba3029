// Chi-square lane
module vtx_lane
  import vtx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic force_on,

  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [RECORD_W-1:0] wr_data,

  input  logic rd_en,
  input  logic [5:0] rd_addr,

  input  logic signed [VXY_W-1:0] vx,
  input  logic signed [VXY_W-1:0] vy,
  input  logic signed [VZ_W-1:0] vz,

  output logic chi2_valid,
  output logic [CHI2_W-1:0] chi2
);

  // Lane memory
  logic [RECORD_W-1:0] read_data;

  vtx_lane_ram memory (
    .clk,
    .force_on,
    .wr_en,
    .wr_addr,
    .wr_data,
    .rd_en,
    .rd_addr,
    .rd_data(read_data)
  );

  // A write and a read of one word in the same cycle would return the word of two events before.
  always @(posedge clk)
    assert (rst || !(wr_en && rd_en && wr_addr == rd_addr))
      else $error("lane %0d: read and write of address %0d in one cycle", LANE, rd_addr);

  // Track the reads in flight
  logic [8:1] in_flight;

  always_ff @(posedge clk)
    if (rst) begin
      in_flight <= '0;
      chi2_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[7:1], rd_en};
      chi2_valid <= in_flight[8];
    end

  // Run the pipeline clock only while reads are in flight
  logic pipe_clk;

  vtx_clock_gate pipe_gate (
    .clk,
    .enable(in_flight != '0),
    .force_on,
    .gclk(pipe_clk)
  );

  // Capture the record and the vertex
  lane_record_t record;
  logic signed [VXY_W-1:0] vertex_x, vertex_y;
  logic signed [VZ_W-1:0] vertex_z;

  always_ff @(posedge pipe_clk) begin
    record <= read_data;
    vertex_x <= vx;
    vertex_y <= vy;
    vertex_z <= vz;
  end

  // Multiply and take in the offsets
  logic signed [23:0] transverse_x;
  logic signed [22:0] transverse_y;
  logic signed [25:0] longitudinal_x, longitudinal_y;
  logic [1:0] products_res_t, products_res_z;

  always_ff @(posedge pipe_clk) begin
    transverse_x <= 24'(record.ntx * vertex_x) - (24'(record.dt) <<< 11);
    transverse_y <= 23'(record.nty * vertex_y);
    longitudinal_x <= 26'(record.nzx * vertex_x) + (26'(vertex_z) <<< 6);
    longitudinal_y <= 26'(record.nzy * vertex_y) - (26'(record.dz) <<< 10);
    products_res_t <= record.res_t;
    products_res_z <= record.res_z;
  end

  // Sum the residuals
  // Only the bits above the shifts of 7 and 6 are kept. The sums fit in 24 and 26 bits.
  logic signed [16:0] transverse;
  logic signed [19:0] longitudinal;
  logic [1:0] residual_res_t, residual_res_z;

  always_ff @(posedge pipe_clk) begin
    transverse <= 17'((24'(transverse_x) + 24'(transverse_y)) >>> 7);
    longitudinal <= 20'((longitudinal_x + longitudinal_y) >>> 6);
    residual_res_t <= products_res_t;
    residual_res_z <= products_res_z;
  end

  // Take the magnitudes
  // A transverse magnitude of 2^13 or a longitudinal one of 2^18 saturates the chi-square for
  // every resolution class, so only the bits below are squared and a flag stands for the rest.
  logic [16:0] transverse_size;
  logic [19:0] longitudinal_size;
  logic [12:0] transverse_magnitude;
  logic [17:0] longitudinal_magnitude;
  logic magnitude_saturated;
  logic [1:0] magnitude_res_t, magnitude_res_z;

  assign transverse_size = transverse[16] ? 17'(-transverse) : 17'(transverse);
  assign longitudinal_size = longitudinal[19] ? 20'(-longitudinal) : 20'(longitudinal);

  always_ff @(posedge pipe_clk) begin
    transverse_magnitude <= transverse_size[12:0];
    longitudinal_magnitude <= longitudinal_size[17:0];
    magnitude_saturated <= transverse_size[16:13] != '0 || longitudinal_size[19:18] != '0;
    magnitude_res_t <= residual_res_t;
    magnitude_res_z <= residual_res_z;
  end

  // Square the magnitude halves
  logic [11:0] transverse_high_square;
  logic [12:0] transverse_cross;
  logic [13:0] transverse_low_square;
  logic [17:0] longitudinal_high_square;
  logic [17:0] longitudinal_cross;
  logic [17:0] longitudinal_low_square;
  logic partial_saturated;
  logic [1:0] partial_res_t, partial_res_z;

  always_ff @(posedge pipe_clk) begin
    transverse_high_square <= transverse_magnitude[12:7] * transverse_magnitude[12:7];
    transverse_cross <= transverse_magnitude[12:7] * transverse_magnitude[6:0];
    transverse_low_square <= transverse_magnitude[6:0] * transverse_magnitude[6:0];
    longitudinal_high_square <= longitudinal_magnitude[17:9] * longitudinal_magnitude[17:9];
    longitudinal_cross <= longitudinal_magnitude[17:9] * longitudinal_magnitude[8:0];
    longitudinal_low_square <= longitudinal_magnitude[8:0] * longitudinal_magnitude[8:0];
    partial_saturated <= magnitude_saturated;
    partial_res_t <= magnitude_res_t;
    partial_res_z <= magnitude_res_z;
  end

  // Add the partial squares
  logic [25:0] transverse_square;
  logic [35:0] longitudinal_square;
  logic square_saturated;
  logic [1:0] square_res_t, square_res_z;

  always_ff @(posedge pipe_clk) begin
    transverse_square <= (26'(transverse_high_square) << 14) + (26'(transverse_cross) << 8)
                       + 26'(transverse_low_square);
    longitudinal_square <= (36'(longitudinal_high_square) << 18) + (36'(longitudinal_cross) << 10)
                         + 36'(longitudinal_low_square);
    square_saturated <= partial_saturated;
    square_res_t <= partial_res_t;
    square_res_z <= partial_res_z;
  end

  // Weight the squares
  logic [21:0] transverse_weighted;
  logic [23:0] longitudinal_weighted;
  logic [CHI2_W-1:0] transverse_term, longitudinal_term;
  logic term_saturated;

  assign transverse_weighted = 22'(transverse_square >> (4 + square_res_t));
  assign longitudinal_weighted = 24'(longitudinal_square >> (12 + 2 * square_res_z));

  always_ff @(posedge pipe_clk) begin
    transverse_term <= transverse_weighted[CHI2_W-1:0];
    longitudinal_term <= longitudinal_weighted[CHI2_W-1:0];
    term_saturated <= square_saturated || transverse_weighted[21:CHI2_W] != '0
                      || longitudinal_weighted[23:CHI2_W] != '0;
  end

  // Add and saturate
  logic [CHI2_W:0] chi2_sum;

  assign chi2_sum = transverse_term + longitudinal_term;

  always_ff @(posedge pipe_clk)
    chi2 <= term_saturated || chi2_sum[CHI2_W] ? '1 : chi2_sum[CHI2_W-1:0];

endmodule
