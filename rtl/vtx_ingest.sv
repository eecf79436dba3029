// Track ingest
module vtx_ingest
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,

  // Track stream, whose bits 95:84 are reserved
  input  logic trk_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRACK_W-1:0] trk_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic trk_tlast,

  // Lane memory writes
  output logic [NUM_LANES-1:0] lane_wr_en,
  output logic [5:0] lane_wr_addr,
  output logic [RECORD_W-1:0] lane_wr_data,

  // Weight memory writes, one enable per event buffer
  output logic [1:0] weight_wr_en,
  output logic [6:0] weight_wr_addr,
  output logic [4*RECORD_W-1:0] weight_wr_data,

  // Event and track reports
  output logic event_accept,
  output logic event_buffer,
  output logic event_drop,
  output logic track_accept,
  output logic track_drop,
  output logic event_done,

  // Closed events, per event buffer
  output logic [1:0][7:0] buffer_count,
  output logic [1:0] buffer_overflow,
  output logic [1:0] buffer_no_tlast,
  output logic [1:0][NUM_TERMS-1:0][SUM_W-1:0] buffer_sums
);

  // Size each sum for 128 tracks of its term at its largest magnitude
  function automatic int sum_bits(input int term);
    case (term)
      2, 4: return 23;
      5: return 21;
      6, 7: return 30;
      8: return 26;
      default: return 31;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    SKIP
  } frame_state_t;

  frame_state_t state;
  logic [9:0] age;
  logic [7:0] count;
  logic overflow;

  // Classify the word at the port
  logic spaced;
  logic full;
  logic accept;
  logic early;
  logic take;
  logic close_tlast;
  logic close_forced;

  assign spaced = age == 10'(EVENT_SPACING);
  assign full = count == 8'(MAX_TRACKS);
  assign accept = trk_tvalid && state == IDLE && spaced;
  assign early = trk_tvalid && state == IDLE && !spaced;
  assign take = accept || (trk_tvalid && state == OPEN && !full);
  assign close_tlast = trk_tvalid && trk_tlast && (accept || state == OPEN);
  assign close_forced = state == OPEN && age == 10'(LAST_WORD_TIME) && !(trk_tvalid && trk_tlast);

  // Frame events, skipping through TLAST after a reset, an early event or a forced close
  always_ff @(posedge clk) begin
    if (rst)
      state <= SKIP;
    else if (trk_tvalid && trk_tlast)
      state <= IDLE;
    else if (accept)
      state <= OPEN;
    else if (early || close_forced)
      state <= SKIP;
  end

  // Count cycles since the last accepted first word, up to the event spacing. The count
  // resets to the spacing, so that the first event after a reset is never early.
  always_ff @(posedge clk) begin
    if (rst)
      age <= 10'(EVENT_SPACING);
    else if (accept)
      age <= 10'd1;
    else if (!spaced)
      age <= age + 10'd1;
  end

  // Count the event's tracks
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      overflow <= 1'b0;
    end else if (accept) begin
      count <= 8'd1;
      overflow <= 1'b0;
    end else if (take) begin
      count <= count + 8'd1;
    end else if (trk_tvalid && state == OPEN) begin
      overflow <= 1'b1;
    end
  end

  // Alternate the event buffers. The reset value of 1 sends the first event to buffer 0.
  always_ff @(posedge clk) begin
    if (rst)
      event_buffer <= 1'b1;
    else if (accept)
      event_buffer <= !event_buffer;
  end

  // Report each word
  always_ff @(posedge clk) begin
    if (rst) begin
      event_accept <= 1'b0;
      event_drop <= 1'b0;
      track_accept <= 1'b0;
      track_drop <= 1'b0;
    end else begin
      event_accept <= accept;
      event_drop <= early;
      track_accept <= take;
      track_drop <= trk_tvalid && !take;
    end
  end

  // Follow the taken words and the event close down the pipeline
  logic [4:1] in_flight;
  logic [5:1] closing;
  logic forced;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      closing <= '0;
      forced <= 1'b0;
      event_done <= 1'b0;
    end else begin
      in_flight <= {in_flight[3:1], take};
      closing <= {closing[4:1], close_tlast || close_forced};
      forced <= close_forced;
      event_done <= closing[5];
    end
  end

  // Record the count and flags of the closed event
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_overflow <= '0;
      buffer_no_tlast <= '0;
    end else if (closing[1]) begin
      buffer_count[event_buffer] <= count;
      buffer_overflow[event_buffer] <= overflow;
      buffer_no_tlast[event_buffer] <= forced;
    end
  end

  // Gate the conversion clock while no taken word is in flight
  logic convert_clk;

  vtx_clock_gate convert_gate (
    .clk,
    .enable(take || in_flight != '0),
    .force_on,
    .gclk(convert_clk)
  );

  // Carry the track index, the buffer and the first-track mark. Each sum takes the mark's
  // fifth stage in a copy of its own.
  logic [6:0] index [1:4];
  logic buffer [1:4];
  logic first [1:4];

  always_ff @(posedge convert_clk) begin
    index[1] <= accept ? '0 : count[6:0];
    buffer[1] <= accept ? !event_buffer : event_buffer;
    first[1] <= accept;
    for (int k = 2; k <= 4; k++) begin
      index[k] <= index[k - 1];
      buffer[k] <= buffer[k - 1];
      first[k] <= first[k - 1];
    end
  end

  // Convert each track word
  lane_record_t record;
  logic [NUM_TERMS-1:0][TERM_W-1:0] terms;

  vtx_ingest_convert convert (
    .clk(convert_clk),
    .track(trk_tdata[83:0]),
    .record,
    .terms
  );

  // Write the lane record to lane i mod 8, slot i div 8
  always_ff @(posedge clk) begin
    if (rst)
      lane_wr_en <= '0;
    else
      lane_wr_en <= in_flight[2] ? NUM_LANES'(1) << index[2][2:0] : '0;
  end

  always_ff @(posedge convert_clk)
    lane_wr_addr <= {buffer[2], 1'b0, index[2][6:3]};

  assign lane_wr_data = record;

  // Write the weight row to the four memories of the event buffer
  always_ff @(posedge clk) begin
    if (rst)
      weight_wr_en <= '0;
    else
      weight_wr_en <= in_flight[4] ? 2'd1 << buffer[4] : '0;
  end

  always_ff @(posedge convert_clk)
    weight_wr_addr <= index[4];

  assign weight_wr_data = {4'd0, terms};

  // Add the row to its buffer's sums, starting from zero at the first track
  logic [1:0] sum_clk;

  for (genvar p = 0; p < 2; p++) begin : gen_gate
    vtx_clock_gate sum_gate (
      .clk,
      .enable(weight_wr_en[p]),
      .force_on,
      .gclk(sum_clk[p])
    );
  end

  for (genvar j = 0; j < NUM_TERMS; j++) begin : gen_sum
    localparam int BITS = sum_bits(j);

    logic signed [BITS-1:0] base;
    logic signed [BITS-1:0] next;
    logic signed [BITS-1:0] bank [2];

    // Each sum has its own copies of the first-track mark and of the bank select. One register
    // each drove the selects of all nine sums, about 270 loads, and their buffer trees made them
    // the worst paths into the sums at SS.
    logic first_copy;
    logic bank_copy;

    (* keep *)
    always_ff @(posedge convert_clk)
      first_copy <= first[4];

    (* keep *)
    always_ff @(posedge clk)
      if (rst)
        bank_copy <= 1'b0;
      else
        bank_copy <= in_flight[4] && buffer[4];

    assign base = first_copy ? '0 : bank[bank_copy];
    assign next = base + BITS'(signed'(terms[j]));

    // Load each bank only through its clock gate, which opens for its buffer's weight writes
    for (genvar p = 0; p < 2; p++) begin : gen_bank
      logic signed [BITS-1:0] total;

      always_ff @(posedge sum_clk[p])
        total <= next;

      assign bank[p] = total;
      assign buffer_sums[p][j] = SUM_W'(total);
    end
  end

endmodule
