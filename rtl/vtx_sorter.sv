// Worst-track sorter
module vtx_sorter
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Lane reads and results
  input  logic read_en,
  input  logic [NUM_LANES-1:0][CHI2_W-1:0] chi2,

  // Fit start
  input  logic load,
  input  logic [7:0] track_count,

  // Decision terms
  input  logic [CHI2_W-1:0] cut,
  input  logic [7:0] min_tracks,
  input  logic singular,
  input  logic fit_allowed,
  input  logic close_room,
  input  logic reject_room,

  // Weight read of the running worst
  output logic weight_read,
  output logic [6:0] weight_index,

  // Decision
  output logic decide,
  output logic strip,
  output logic restart,
  output logic halt,
  output logic close,
  output logic unconverged,
  output logic [7:0] active_count
);

  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam int LANE_W = $clog2(NUM_LANES);

  typedef struct packed {
    logic found;
    logic [CHI2_W-1:0] chi2;
    logic [LANE_W-1:0] lane;
  } candidate_t;

  // Keep the higher chi-square, the lower lane on ties
  function automatic candidate_t larger(candidate_t low, candidate_t high);
    if (high.found && (!low.found || high.chi2 > low.chi2))
      return high;
    return low;
  endfunction

  logic [MAX_TRACKS-1:0] active;
  logic [MAX_TRACKS-1:0] seed;
  logic [7:0] seed_count;

  // Follow the reads to the lane results
  logic [LANE_LATENCY-1:0] read_delay;

  always_ff @(posedge clk)
    if (rst)
      read_delay <= '0;
    else
      read_delay <= {read_delay[LANE_LATENCY-2:0], read_en};

  // Pick each slot's active bits one cycle ahead of its results
  logic [SLOT_W-1:0] mask_slot;
  logic result_valid;
  logic [SLOT_W-1:0] result_slot;
  logic [NUM_LANES-1:0] result_active;

  always_ff @(posedge clk)
    if (rst || !read_delay[LANE_LATENCY-2])
      mask_slot <= '0;
    else
      mask_slot <= mask_slot + 1'b1;

  assign result_valid = read_delay[LANE_LATENCY-1];

  always_ff @(posedge clk) begin
    result_slot <= mask_slot;
    result_active <= active[NUM_LANES*mask_slot +: NUM_LANES];
  end

  // Compare lane pairs at the lane outputs
  candidate_t [NUM_LANES-1:0] lane_candidate;
  candidate_t [NUM_LANES/2-1:0] pair_best;
  logic pair_valid;
  logic [SLOT_W-1:0] pair_slot;

  always_comb
    for (int l = 0; l < NUM_LANES; l++)
      lane_candidate[l] = {result_active[l], chi2[l], LANE_W'(l)};

  always_ff @(posedge clk)
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= result_valid;

  always_ff @(posedge clk) begin
    pair_slot <= result_slot;
    for (int i = 0; i < NUM_LANES / 2; i++)
      pair_best[i] <= larger(lane_candidate[2*i], lane_candidate[2*i+1]);
  end

  // Compare the pairs
  candidate_t [1:0] half_best;
  logic half_valid;
  logic [SLOT_W-1:0] half_slot;

  always_ff @(posedge clk)
    if (rst)
      half_valid <= 1'b0;
    else
      half_valid <= pair_valid;

  always_ff @(posedge clk) begin
    half_slot <= pair_slot;
    half_best[0] <= larger(pair_best[0], pair_best[1]);
    half_best[1] <= larger(pair_best[2], pair_best[3]);
  end

  // Merge the two halves with the running worst
  logic worst_found;
  logic [CHI2_W-1:0] worst_chi2;
  logic worst_over;
  logic [6:0] worst_index;
  logic worst_final;
  logic half_first;
  logic upper_wins;
  logic lower_beats_worst;
  logic upper_beats_worst;
  logic lower_over;
  logic upper_over;
  logic slot_found;
  logic slot_beats_worst;
  logic replace;
  logic [CHI2_W-1:0] slot_chi2;
  logic slot_over;
  logic [LANE_W-1:0] slot_lane;

  // Compare both halves against the running worst and the cut in parallel with each other
  assign half_first = half_slot == '0;
  assign upper_wins = half_best[1].found && (!half_best[0].found || half_best[1].chi2 > half_best[0].chi2);
  assign lower_beats_worst = half_best[0].chi2 > worst_chi2;
  assign upper_beats_worst = half_best[1].chi2 > worst_chi2;
  assign lower_over = half_best[0].chi2 > cut;
  assign upper_over = half_best[1].chi2 > cut;
  assign slot_found = half_best[0].found || half_best[1].found;
  assign slot_beats_worst = upper_wins ? upper_beats_worst : lower_beats_worst;
  assign slot_chi2 = upper_wins ? half_best[1].chi2 : half_best[0].chi2;
  assign slot_over = upper_wins ? upper_over : lower_over;
  assign slot_lane = upper_wins ? half_best[1].lane : half_best[0].lane;
  assign replace = half_valid && slot_found && (half_first || !worst_found || slot_beats_worst);

  always_ff @(posedge clk)
    if (rst) begin
      worst_found <= 1'b0;
      worst_final <= 1'b0;
      weight_read <= 1'b0;
    end else begin
      if (half_valid && half_first)
        worst_found <= slot_found;
      else if (replace)
        worst_found <= 1'b1;
      worst_final <= half_valid && half_slot == SLOT_W'(NUM_SLOTS - 1);
      weight_read <= replace;
    end

  always_ff @(posedge clk)
    if (replace) begin
      worst_chi2 <= slot_chi2;
      worst_over <= slot_over;
      worst_index <= {half_slot, slot_lane};
    end

  assign weight_index = worst_index;

  // Decide on the final worst
  logic can_strip;
  logic seed_after_close;
  logic seed_after_reject;
  logic over_cut;
  logic want_strip;
  logic reject;
  logic want_seed;

  // Precompute the seed start for both outcomes. A rejected vertex does not count toward
  // VTX_CAP, so the seed after it is checked against the vertex count as it stands.
  always_ff @(posedge clk)
    if (rst) begin
      can_strip <= 1'b0;
      seed_after_close <= 1'b0;
      seed_after_reject <= 1'b0;
    end else begin
      can_strip <= active_count > min_tracks;
      seed_after_close <= seed_count >= min_tracks && close_room;
      seed_after_reject <= seed_count >= min_tracks && reject_room;
    end

  assign over_cut = !singular && worst_found && worst_over;
  assign want_strip = over_cut && can_strip;
  assign reject = over_cut && !can_strip;
  assign want_seed = over_cut ? reject && seed_after_reject : seed_after_close;

  always_ff @(posedge clk)
    if (rst) begin
      decide <= 1'b0;
      strip <= 1'b0;
      restart <= 1'b0;
      halt <= 1'b0;
      close <= 1'b0;
      unconverged <= 1'b0;
    end else begin
      decide <= worst_final;
      strip <= worst_final && want_strip && fit_allowed;
      restart <= worst_final && want_seed && fit_allowed;
      halt <= worst_final && (want_strip || want_seed) && !fit_allowed;
      close <= worst_final && !reject && !(want_strip && fit_allowed);
      unconverged <= worst_final && want_strip && !fit_allowed;
    end

  // Update the masks
  always_ff @(posedge clk)
    for (int i = 0; i < MAX_TRACKS; i++)
      if (load) begin
        active[i] <= i < int'(track_count);
        seed[i] <= 1'b0;
      end else if (strip && int'(worst_index) == i) begin
        active[i] <= 1'b0;
        seed[i] <= 1'b1;
      end else if (restart) begin
        active[i] <= seed[i];
        seed[i] <= 1'b0;
      end

  // Count the active and seed tracks
  always_ff @(posedge clk)
    if (rst) begin
      active_count <= '0;
      seed_count <= '0;
    end else if (load) begin
      active_count <= track_count;
      seed_count <= '0;
    end else if (strip) begin
      active_count <= active_count - 1'b1;
      seed_count <= seed_count + 1'b1;
    end else if (restart) begin
      active_count <= seed_count;
      seed_count <= '0;
    end

endmodule
