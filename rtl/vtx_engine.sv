// Vertex engine
module vtx_engine
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic trk_tvalid,
  input  logic [TRACK_W-1:0] trk_tdata,
  input  logic trk_tlast,

  output logic vtx_tvalid,
  output logic [VERTEX_WORD_W-1:0] vtx_tdata,
  output logic vtx_tlast,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  // The flow connects the scan inputs when it stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Resets and gate overrides
  logic core_rst, ring_rst;
  logic core_force_on, ring_force_on;

  vtx_reset_sync core_reset (
    .clk,
    .rst_n,
    .test_mode,
    .rst(core_rst)
  );

  vtx_reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode,
    .rst(ring_rst)
  );

  assign core_force_on = scan_en || core_rst;
  assign ring_force_on = scan_en || ring_rst;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Ingest
  logic [NUM_LANES-1:0] ingest_lane_wr_en;
  logic [5:0] ingest_lane_wr_addr;
  logic [RECORD_W-1:0] ingest_lane_wr_data;
  logic [1:0] ingest_weight_wr_en;
  logic [6:0] ingest_weight_wr_addr;
  logic [4*RECORD_W-1:0] ingest_weight_wr_data;
  logic event_accept, event_buffer, event_drop;
  logic track_accept, track_drop;
  logic [1:0][7:0] buffer_count;
  logic [1:0] buffer_overflow;
  logic [1:0] buffer_no_tlast;
  logic [1:0][NUM_TERMS-1:0][SUM_W-1:0] buffer_sums;

  vtx_ingest ingest (
    .clk,
    .rst(core_rst),
    .force_on(core_force_on),
    .trk_tvalid,
    .trk_tdata,
    .trk_tlast,
    .lane_wr_en(ingest_lane_wr_en),
    .lane_wr_addr(ingest_lane_wr_addr),
    .lane_wr_data(ingest_lane_wr_data),
    .weight_wr_en(ingest_weight_wr_en),
    .weight_wr_addr(ingest_weight_wr_addr),
    .weight_wr_data(ingest_weight_wr_data),
    .event_accept,
    .event_buffer,
    .event_drop,
    .track_accept,
    .track_drop,
    // The event timers start the fit, so the end of ingest is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    .event_done(),
    /* verilator lint_on PINCONNECTEMPTY */
    .buffer_count,
    .buffer_overflow,
    .buffer_no_tlast,
    .buffer_sums
  );

  // Register the memory writes once more on their way across the die
  logic [NUM_LANES-1:0] lane_wr_en;
  logic [5:0] lane_wr_addr;
  logic [RECORD_W-1:0] lane_wr_data;
  logic [1:0] weight_wr_en;
  logic [6:0] weight_wr_addr;
  logic [4*RECORD_W-1:0] weight_wr_data;

  always_ff @(posedge clk)
    if (core_rst) begin
      lane_wr_en <= '0;
      weight_wr_en <= '0;
    end else begin
      lane_wr_en <= ingest_lane_wr_en;
      weight_wr_en <= ingest_weight_wr_en;
    end

  always_ff @(posedge clk) begin
    lane_wr_addr <= ingest_lane_wr_addr;
    lane_wr_data <= ingest_lane_wr_data;
    weight_wr_addr <= ingest_weight_wr_addr;
    weight_wr_data <= ingest_weight_wr_data;
  end

  // Sequencer
  config_t staging;
  logic [NUM_COUNTERS-1:0][31:0] counters;
  logic fit_load, fit_buffer;
  logic [7:0] track_count;
  logic read_issue;
  logic [3:0] read_slot;
  logic [CHI2_W-1:0] cut;
  logic [7:0] min_tracks;
  logic fit_allowed, close_room, reject_room;
  logic signed [VXY_W-1:0] solver_x, solver_y;
  logic signed [VZ_W-1:0] solver_z;
  logic solver_singular;
  logic decide, strip, restart, halt, close, unconverged;
  logic [7:0] active_count;

  vtx_sequencer sequencer (
    .clk,
    .rst(core_rst),
    .force_on(core_force_on),
    .event_accept,
    .event_buffer,
    .event_drop,
    .track_accept,
    .track_drop,
    .buffer_count,
    .buffer_overflow,
    .buffer_no_tlast,
    .staging,
    .fit_load,
    .fit_buffer,
    .track_count,
    .read_issue,
    .read_slot,
    .cut,
    .min_tracks,
    .fit_allowed,
    .close_room,
    .reject_room,
    .x(solver_x),
    .y(solver_y),
    .z(solver_z),
    .singular(solver_singular),
    .decide,
    .strip,
    .restart,
    .halt,
    .close,
    .unconverged,
    .active_count,
    .vtx_tvalid,
    .vtx_tdata,
    .vtx_tlast,
    .counters
  );

  // Register the pass reads next to the lanes
  logic lane_rd_en;
  logic [5:0] lane_rd_addr;

  always_ff @(posedge clk)
    if (core_rst)
      lane_rd_en <= 1'b0;
    else
      lane_rd_en <= read_issue;

  always_ff @(posedge clk)
    lane_rd_addr <= {fit_buffer, 1'b0, read_slot};

  // Broadcast the vertex in two stages, zero for a singular fit
  logic signed [VXY_W-1:0] vertex_x_1, vertex_y_1, vertex_x_2, vertex_y_2;
  logic signed [VZ_W-1:0] vertex_z_1, vertex_z_2;

  always_ff @(posedge clk) begin
    vertex_x_1 <= solver_singular ? '0 : solver_x;
    vertex_y_1 <= solver_singular ? '0 : solver_y;
    vertex_z_1 <= solver_singular ? '0 : solver_z;
    vertex_x_2 <= vertex_x_1;
    vertex_y_2 <= vertex_y_1;
    vertex_z_2 <= vertex_z_1;
  end

  // Chi-square lanes
  logic [NUM_LANES-1:0][CHI2_W-1:0] chi2;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    vtx_lane #(
      .LANE(l)
    ) chi2_lane (
      .clk,
      .rst(core_rst),
      .force_on(core_force_on),
      .wr_en(lane_wr_en[l]),
      .wr_addr(lane_wr_addr),
      .wr_data(lane_wr_data),
      .rd_en(lane_rd_en),
      .rd_addr(lane_rd_addr),
      .vx(vertex_x_2),
      .vy(vertex_y_2),
      .vz(vertex_z_2),
      // The sorter follows the reads through its own delay line
      /* verilator lint_off PINCONNECTEMPTY */
      .chi2_valid(),
      /* verilator lint_on PINCONNECTEMPTY */
      .chi2(chi2[l])
    );
  end

  // Sorter
  logic weight_read;
  logic [6:0] weight_index;

  vtx_sorter sorter (
    .clk,
    .rst(core_rst),
    .read_en(lane_rd_en),
    .chi2,
    .load(fit_load),
    .track_count,
    .cut,
    .min_tracks,
    .singular(solver_singular),
    .fit_allowed,
    .close_room,
    .reject_room,
    .weight_read,
    .weight_index,
    .decide,
    .strip,
    .restart,
    .halt,
    .close,
    .unconverged,
    .active_count
  );

  // Accumulate and downdate
  logic sums_ready;
  logic [NUM_TERMS-1:0][SUM_W-1:0] fit_sums;

  vtx_accum accum (
    .clk,
    .rst(core_rst),
    .force_on(core_force_on),
    .weight_wr_en,
    .weight_wr_addr,
    .weight_wr_data,
    .fit_buffer,
    .weight_read,
    .weight_index,
    .load(fit_load),
    .strip,
    .restart,
    .buffer_sums,
    .sums_ready,
    .fit_sums
  );

  // Solver
  vtx_solver solver (
    .clk,
    .rst(core_rst),
    .force_on(core_force_on),
    .start(sums_ready),
    .sums(fit_sums),
    // The fixed schedule times the solve
    /* verilator lint_off PINCONNECTEMPTY */
    .done(),
    /* verilator lint_on PINCONNECTEMPTY */
    .x(solver_x),
    .y(solver_y),
    .z(solver_z),
    .singular(solver_singular)
  );

  // Register ring node
  vtx_ring ring (
    .ring_clk,
    .ring_rst,
    .ring_force_on,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .clk,
    .core_rst,
    .core_force_on,
    .staging,
    .counters
  );

endmodule
