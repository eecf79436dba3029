// Track conversion
module vtx_ingest_convert
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic [83:0] track,
  output lane_record_t record,
  output logic [NUM_TERMS-1:0][TERM_W-1:0] terms
);

  // Weight terms stay below 2^23 in magnitude, so 24 bits carry them
  localparam int TERM_BITS = 24;

  // Clamp to the range of a signed integer of the given width
  function automatic logic signed [31:0] saturate(input logic signed [31:0] value, input int width);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (width - 1)) - 32'sd1;
    low = -(32'sd1 <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Square the magnitude with each cross product taken once, which halves the partial
  // products of a general multiplier. Bit 9 of the magnitude is set only in 512, which has
  // no other bit set, so no cross product takes it.
  function automatic logic [19:0] square(input logic signed [9:0] value);
    logic [9:0] magnitude;
    logic [19:0] total;
    magnitude = value < 0 ? 10'(-value) : 10'(value);
    total = '0;
    for (int i = 0; i < 10; i++) begin
      total += 20'(magnitude[i]) << (2 * i);
      for (int j = i + 1; j < 9; j++)
        total += 20'(magnitude[i] & magnitude[j]) << (i + j + 1);
    end
    return total;
  endfunction

  // Register the track fields
  logic signed [15:0] cos_phi;
  logic signed [15:0] sin_phi;
  logic signed [15:0] cot_theta;
  logic signed [15:0] z0;
  logic signed [15:0] d0;
  logic [1:0] res_t_1;
  logic [1:0] res_z_1;

  always_ff @(posedge clk) begin
    cos_phi <= track[15:0];
    sin_phi <= track[31:16];
    cot_theta <= track[47:32];
    z0 <= track[63:48];
    d0 <= track[79:64];
    res_t_1 <= track[81:80];
    res_z_1 <= track[83:82];
  end

  // Round the transverse direction and clamp the impact parameters
  logic signed [16:0] ntx_rounded;
  logic signed [16:0] nty_rounded;
  logic signed [8:0] ntx_2;
  logic signed [8:0] nty_2;
  logic signed [7:0] dt_2;
  logic signed [13:0] dz_2;
  logic [1:0] res_t_2;
  logic [1:0] res_z_2;

  assign ntx_rounded = (17'sd64 - sin_phi) >>> 7;
  assign nty_rounded = (17'sd64 + cos_phi) >>> 7;

  always_ff @(posedge clk) begin
    ntx_2 <= 9'(saturate(32'(ntx_rounded), 9));
    nty_2 <= 9'(saturate(32'(nty_rounded), 9));
    dt_2 <= 8'(saturate(32'(d0), 8));
    dz_2 <= 14'(saturate(32'(z0), 14));
    res_t_2 <= res_t_1;
    res_z_2 <= res_z_1;
  end

  // Multiply cot_theta by cos_phi and sin_phi
  logic signed [31:0] cot_cos;
  logic signed [31:0] cot_sin;

  always_ff @(posedge clk) begin
    cot_cos <= cot_theta * cos_phi;
    cot_sin <= cot_theta * sin_phi;
  end

  // Round and clamp the longitudinal direction
  logic signed [12:0] nzx_rounded;
  logic signed [12:0] nzy_rounded;
  logic signed [8:0] ntx_3;
  logic signed [8:0] nty_3;
  logic signed [9:0] nzx_3;
  logic signed [9:0] nzy_3;
  logic signed [7:0] dt_3;
  logic signed [13:0] dz_3;
  logic [1:0] res_t_3;
  logic [1:0] res_z_3;

  assign nzx_rounded = 13'((33'sd262144 - cot_cos) >>> 19);
  assign nzy_rounded = 13'((33'sd262144 - cot_sin) >>> 19);

  always_ff @(posedge clk) begin
    ntx_3 <= ntx_2;
    nty_3 <= nty_2;
    nzx_3 <= 10'(saturate(32'(nzx_rounded), 10));
    nzy_3 <= 10'(saturate(32'(nzy_rounded), 10));
    dt_3 <= dt_2;
    dz_3 <= dz_2;
    res_t_3 <= res_t_2;
    res_z_3 <= res_z_2;
  end

  assign record = {res_z_3, res_t_3, dz_3, dt_3, nzy_3, nzx_3, nty_3, ntx_3};

  // Multiply the direction components and impact parameters
  logic signed [17:0] pt_00;
  logic signed [17:0] pt_01;
  logic signed [17:0] pt_11;
  logic signed [19:0] pz_00;
  logic signed [19:0] pz_01;
  logic signed [19:0] pz_11;
  logic signed [16:0] dt_nt_0;
  logic signed [16:0] dt_nt_1;
  logic signed [23:0] dz_nz_0;
  logic signed [23:0] dz_nz_1;
  logic signed [9:0] nzx_4;
  logic signed [9:0] nzy_4;
  logic signed [13:0] dz_4;
  logic [1:0] res_t_4;
  logic [1:0] res_z_4;

  always_ff @(posedge clk) begin
    pt_00 <= 18'(square(10'(ntx_3)));
    pt_01 <= ntx_3 * nty_3;
    pt_11 <= 18'(square(10'(nty_3)));
    pz_00 <= 20'(square(nzx_3));
    pz_01 <= nzx_3 * nzy_3;
    pz_11 <= 20'(square(nzy_3));
    dt_nt_0 <= dt_3 * ntx_3;
    dt_nt_1 <= dt_3 * nty_3;
    dz_nz_0 <= dz_3 * nzx_3;
    dz_nz_1 <= dz_3 * nzy_3;
    nzx_4 <= nzx_3;
    nzy_4 <= nzy_3;
    dz_4 <= dz_3;
    res_t_4 <= res_t_3;
    res_z_4 <= res_z_3;
  end

  // Order the parts as A00 A01 A02 A11 A12 A22 b0 b1 b2
  logic signed [TERM_BITS-1:0] transverse [NUM_TERMS];
  logic signed [TERM_BITS-1:0] longitudinal [NUM_TERMS];

  assign transverse[0] = TERM_BITS'(pt_00);
  assign transverse[1] = TERM_BITS'(pt_01);
  assign transverse[2] = '0;
  assign transverse[3] = TERM_BITS'(pt_11);
  assign transverse[4] = '0;
  assign transverse[5] = '0;
  assign transverse[6] = TERM_BITS'(dt_nt_0);
  assign transverse[7] = TERM_BITS'(dt_nt_1);
  assign transverse[8] = '0;

  // The third component of n_z is 64, so its products are shifts
  assign longitudinal[0] = TERM_BITS'(pz_00);
  assign longitudinal[1] = TERM_BITS'(pz_01);
  assign longitudinal[2] = TERM_BITS'(nzx_4) <<< 6;
  assign longitudinal[3] = TERM_BITS'(pz_11);
  assign longitudinal[4] = TERM_BITS'(nzy_4) <<< 6;
  assign longitudinal[5] = TERM_BITS'(4096);
  assign longitudinal[6] = TERM_BITS'(dz_nz_0);
  assign longitudinal[7] = TERM_BITS'(dz_nz_1);
  assign longitudinal[8] = TERM_BITS'(dz_4) <<< 6;

  // Weight both parts and add them
  logic signed [TERM_BITS-1:0] term_5 [NUM_TERMS];

  for (genvar j = 0; j < NUM_TERMS; j++) begin : gen_term
    localparam bit VECTOR = j >= 6;

    logic [2:0] shift_t;
    logic [3:0] shift_z;
    logic signed [TERM_BITS:0] halves;
    logic signed [TERM_BITS-1:0] rounded;

    // Scale the vector one bit below the matrix, and round the longitudinal part
    // two bits further
    assign shift_t = VECTOR ? 3'd5 - 3'(res_t_4) : 3'd6 - 3'(res_t_4);
    assign shift_z = VECTOR ? {1'b0, res_z_4, 1'b0} + 4'd2 : {1'b0, res_z_4, 1'b0};

    // Keep the bit below the shift as the round-half-up carry
    assign halves = ((TERM_BITS + 1)'(longitudinal[j]) <<< 1) >>> shift_z;
    assign rounded = TERM_BITS'(halves >>> 1) + TERM_BITS'(halves[0]);

    always_ff @(posedge clk)
      term_5[j] <= (transverse[j] <<< shift_t) + rounded;

    assign terms[j] = TERM_W'(term_5[j]);
  end

endmodule
