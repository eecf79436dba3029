// Event sequencer
module vtx_sequencer
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,

  // Ingest events
  input  logic event_accept,
  input  logic event_buffer,
  input  logic event_drop,
  input  logic track_accept,
  input  logic track_drop,
  input  logic [1:0][7:0] buffer_count,
  input  logic [1:0] buffer_overflow,
  input  logic [1:0] buffer_no_tlast,

  // Staged configuration from the ring
  input  config_t staging,

  // Fit start
  output logic fit_load,
  output logic fit_buffer,
  output logic [7:0] track_count,

  // Pass reads, one cycle ahead of the lanes
  output logic read_issue,
  output logic [3:0] read_slot,

  // Decision terms
  output logic [CHI2_W-1:0] cut,
  output logic [7:0] min_tracks,
  output logic fit_allowed,
  output logic close_room,
  output logic reject_room,

  // Solver result
  input  logic signed [VXY_W-1:0] x,
  input  logic signed [VXY_W-1:0] y,
  input  logic signed [VZ_W-1:0] z,
  input  logic singular,

  // Decision from the sorter
  input  logic decide,
  input  logic strip,
  input  logic restart,
  input  logic halt,
  input  logic close,
  input  logic unconverged,
  input  logic [7:0] active_count,

  // Vertex stream
  output logic vtx_tvalid,
  output logic [VERTEX_WORD_W-1:0] vtx_tdata,
  output logic vtx_tlast,

  // Counters
  output logic [NUM_COUNTERS-1:0][31:0] counters
);

  localparam int AGE_W = 11;

  // Loop phases, counted from a pass's first read
  localparam int PHASES = PASS_CYCLES - 1 + STRIP_LOOP;
  localparam int DECISION_PHASE = DECISION_DELAY;
  localparam int SOLVE_PHASE = PHASES - FIRST_READ_DELAY;
  localparam int ISSUE_PHASE = PHASES - 2;

  // Fit start F falls on the solve phase of a loop without a pass. The sums are loaded
  // like a seed at that loop's decision phase, three cycles before F.
  localparam int LOAD_AGE = FIT_START_TIME - (SOLVE_PHASE - DECISION_PHASE) - 1;
  localparam int FIRST_DECISION_CYCLES = FIRST_READ_DELAY + DECISION_DELAY + 1;

  // Event timers, one per event buffer
  logic [1:0] timer_run;
  logic [1:0][AGE_W-1:0] timer_age;
  logic [1:0] fit_trigger;
  logic [1:0] output_start;

  for (genvar p = 0; p < 2; p++) begin : timer
    logic accept_here;

    assign accept_here = event_accept && event_buffer == 1'(p);
    assign fit_trigger[p] = timer_run[p] && timer_age[p] == AGE_W'(LOAD_AGE);
    assign output_start[p] = timer_run[p] && timer_age[p] == AGE_W'(OUTPUT_TIME - 1);

    always_ff @(posedge clk)
      if (rst)
        timer_run[p] <= 1'b0;
      else if (accept_here)
        timer_run[p] <= 1'b1;
      else if (output_start[p])
        timer_run[p] <= 1'b0;

    // Count the age from t = 2, the cycle after the accept pulse
    always_ff @(posedge clk)
      if (accept_here)
        timer_age[p] <= AGE_W'(2);
      else
        timer_age[p] <= timer_age[p] + 1'b1;
  end

  // Active configuration
  config_t active;
  logic fit_busy;
  logic first_loop;
  logic [5:0] phase;
  logic copy_config;

  assign copy_config = fit_busy && first_loop && phase == 6'(SOLVE_PHASE);

  always_ff @(posedge clk)
    if (rst)
      active <= CONFIG_DEFAULT;
    else if (copy_config) begin
      active.cut <= staging.cut;
      active.vtx_cap <= staging.vtx_cap == '0 ? 3'd1 : staging.vtx_cap > 3'd4 ? 3'd4 : staging.vtx_cap;
      active.fit_cap <= staging.fit_cap == '0 ? 4'd1 : staging.fit_cap > 4'd14 ? 4'd14 : staging.fit_cap;
      active.min_tracks <= staging.min_tracks < 8'd2 ? 8'd2 : staging.min_tracks;
      active.fit_budget <= staging.fit_budget;
    end

  assign cut = active.cut;
  assign min_tracks = active.min_tracks;

  // Fit loop
  logic first_check;
  logic decision;
  logic next_fit;
  logic event_end;
  logic vertex_close;
  logic pass_pending;
  logic [3:0] fit_number;
  logic [9:0] decision_cycles;
  logic [2:0] vertex_count;
  logic cap_reached;
  logic first_fits;

  assign first_check = fit_busy && first_loop && phase == 6'(SOLVE_PHASE + 1);
  assign first_fits = track_count >= active.min_tracks
                      && 10'(FIRST_DECISION_CYCLES) <= active.fit_budget;
  assign decision = fit_busy && decide;
  assign next_fit = decision && (strip || restart);
  assign vertex_close = decision && close;
  assign event_end = (first_check && !first_fits) || (decision && !(strip || restart));

  always_ff @(posedge clk)
    if (rst) begin
      fit_busy <= 1'b0;
      first_loop <= 1'b0;
      fit_load <= 1'b0;
    end else begin
      fit_load <= |fit_trigger;
      if (|fit_trigger) begin
        fit_busy <= 1'b1;
        first_loop <= 1'b1;
      end else begin
        if (event_end)
          fit_busy <= 1'b0;
        if (first_check)
          first_loop <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (rst)
      phase <= '0;
    else if (|fit_trigger)
      phase <= 6'(DECISION_PHASE);
    else if (phase == 6'(PHASES - 1))
      phase <= '0;
    else
      phase <= phase + 1'b1;

  // Latch the event's buffer state for the fit
  logic event_no_tlast;
  logic event_overflow;

  always_ff @(posedge clk)
    if (|fit_trigger) begin
      fit_buffer <= fit_trigger[1];
      track_count <= buffer_count[fit_trigger[1]];
      event_no_tlast <= buffer_no_tlast[fit_trigger[1]];
      event_overflow <= buffer_overflow[fit_trigger[1]];
    end

  // Count fits and vertices
  always_ff @(posedge clk)
    if (rst) begin
      pass_pending <= 1'b0;
      fit_number <= '0;
      decision_cycles <= '0;
      vertex_count <= '0;
    end else if (|fit_trigger) begin
      pass_pending <= 1'b0;
      fit_number <= '0;
      decision_cycles <= '0;
      vertex_count <= '0;
    end else begin
      if (first_check && first_fits) begin
        pass_pending <= 1'b1;
        fit_number <= 4'd1;
        decision_cycles <= 10'(FIRST_DECISION_CYCLES);
      end else if (next_fit) begin
        pass_pending <= 1'b1;
        fit_number <= fit_number + 1'b1;
        decision_cycles <= decision_cycles + 10'(PHASES);
      end else if (fit_busy && phase == 6'(ISSUE_PHASE)) begin
        pass_pending <= 1'b0;
      end
      if (vertex_close)
        vertex_count <= vertex_count + 1'b1;
    end

  // Decide ahead whether another fit may start
  always_ff @(posedge clk)
    if (rst) begin
      fit_allowed <= 1'b0;
      cap_reached <= 1'b0;
      close_room <= 1'b0;
      reject_room <= 1'b0;
    end else begin
      cap_reached <= fit_number >= active.fit_cap;
      fit_allowed <= fit_number < active.fit_cap
                     && decision_cycles + 10'(PHASES) <= active.fit_budget;
      close_room <= vertex_count + 1'b1 < active.vtx_cap;
      reject_room <= vertex_count < active.vtx_cap;
    end

  // Event flags
  logic flag_budget;
  logic flag_fit_cap;
  logic budget_stop;

  assign budget_stop = (first_check && track_count >= active.min_tracks && !first_fits)
                       || (decision && halt && !cap_reached);

  always_ff @(posedge clk)
    if (rst) begin
      flag_budget <= 1'b0;
      flag_fit_cap <= 1'b0;
    end else if (|fit_trigger) begin
      flag_budget <= 1'b0;
      flag_fit_cap <= 1'b0;
    end else begin
      if (budget_stop)
        flag_budget <= 1'b1;
      if (decision && halt && cap_reached)
        flag_fit_cap <= 1'b1;
    end

  // Issue the pass reads
  always_ff @(posedge clk)
    if (rst) begin
      read_issue <= 1'b0;
      read_slot <= '0;
    end else if (fit_busy && pass_pending && phase == 6'(ISSUE_PHASE)) begin
      read_issue <= 1'b1;
      read_slot <= '0;
    end else if (read_issue) begin
      read_issue <= read_slot != 4'(NUM_SLOTS - 1);
      read_slot <= read_slot + 1'b1;
    end

  // Vertex records and the output stream
  vtx_seq_output vertex_output (
    .clk,
    .rst,
    .force_on,
    .record_write(vertex_close),
    .record_index(vertex_count[1:0]),
    .x,
    .y,
    .z,
    .ntrk(active_count),
    .singular,
    .unconverged,
    .vertex_count,
    .budget(flag_budget),
    .fit_cap(flag_fit_cap),
    .no_tlast(event_no_tlast),
    .overflow(event_overflow),
    .start(|output_start),
    .event_drop,
    .vtx_tvalid,
    .vtx_tdata,
    .vtx_tlast
  );

  // Measure the strip loop, from a pass's last read to the next pass's first read
  logic loop_open;
  logic [7:0] loop_cycles;
  logic [7:0] max_loop_cycles;

  always_ff @(posedge clk)
    if (rst) begin
      loop_open <= 1'b0;
      loop_cycles <= '0;
    end else if (|fit_trigger) begin
      loop_open <= 1'b0;
    end else if (read_issue && read_slot == 4'(NUM_SLOTS - 1)) begin
      loop_open <= 1'b1;
      loop_cycles <= 8'd1;
    end else if (loop_cycles != '1) begin
      loop_cycles <= loop_cycles + 1'b1;
    end

  // Counters
  logic [31:0] events, tracks, drop_events, drop_tracks, budget_stops, fits;
  logic [9:0] max_event_cycles;

  always_ff @(posedge clk)
    if (rst) begin
      events <= '0;
      tracks <= '0;
      drop_events <= '0;
      drop_tracks <= '0;
      budget_stops <= '0;
      fits <= '0;
      max_event_cycles <= '0;
      max_loop_cycles <= '0;
    end else begin
      if (event_accept)
        events <= events + 1'b1;
      if (track_accept)
        tracks <= tracks + 1'b1;
      if (event_drop)
        drop_events <= drop_events + 1'b1;
      if (track_drop)
        drop_tracks <= drop_tracks + 1'b1;
      if (budget_stop)
        budget_stops <= budget_stops + 1'b1;
      if ((first_check && first_fits) || next_fit)
        fits <= fits + 1'b1;
      if (decision && !next_fit && decision_cycles > max_event_cycles)
        max_event_cycles <= decision_cycles;
      if (read_issue && read_slot == '0 && loop_open && loop_cycles > max_loop_cycles)
        max_loop_cycles <= loop_cycles;
    end

  assign counters = {
    32'(max_loop_cycles),
    32'(max_event_cycles),
    fits,
    budget_stops,
    drop_tracks,
    drop_events,
    tracks,
    events
  };

endmodule
