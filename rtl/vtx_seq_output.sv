// Vertex output buffer
module vtx_seq_output
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,

  // Vertex records of the fitted event
  input  logic record_write,
  input  logic [1:0] record_index,
  input  logic signed [VXY_W-1:0] x,
  input  logic signed [VXY_W-1:0] y,
  input  logic signed [VZ_W-1:0] z,
  input  logic [7:0] ntrk,
  input  logic singular,
  input  logic unconverged,

  // Event state at its output time
  input  logic [2:0] vertex_count,
  input  logic budget,
  input  logic fit_cap,
  input  logic no_tlast,
  input  logic overflow,

  // Word requests
  input  logic start,
  input  logic event_drop,

  // Vertex stream
  output logic vtx_tvalid,
  output logic [VERTEX_WORD_W-1:0] vtx_tdata,
  output logic vtx_tlast
);

  typedef struct packed {
    logic unconverged;
    logic singular;
    logic [7:0] ntrk;
    logic signed [VZ_W-1:0] z;
    logic signed [VXY_W-1:0] y;
    logic signed [VXY_W-1:0] x;
  } record_t;

  // Store each record behind its own gate
  record_t [3:0] records;

  for (genvar i = 0; i < 4; i++) begin : record
    logic record_clk;
    record_t stored;

    vtx_clock_gate gate (
      .clk,
      .enable(record_write && record_index == 2'(i)),
      .force_on,
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored.unconverged <= unconverged;
      stored.singular <= singular;
      stored.ntrk <= ntrk;
      stored.z <= singular ? '0 : z;
      stored.y <= singular ? '0 : y;
      stored.x <= singular ? '0 : x;
    end

    assign records[i] = stored;
  end

  // Build the words
  logic [1:0] word_index;
  logic [1:0] final_index;
  vertex_word_t word;
  vertex_word_t dropped_word;

  assign final_index = vertex_count == '0 ? 2'd0 : 2'(vertex_count - 1'b1);

  always_comb begin
    dropped_word = '0;
    dropped_word.empty = 1'b1;
    dropped_word.dropped = 1'b1;
    word = '0;
    word.overflow = overflow;
    word.no_tlast = no_tlast;
    word.fit_cap = fit_cap;
    word.budget = budget;
    if (vertex_count == '0) begin
      word.empty = 1'b1;
    end else begin
      word.unconverged = records[word_index].unconverged;
      word.singular = records[word_index].singular;
      word.empty = records[word_index].singular;
      word.index = word_index;
      word.ntrk = records[word_index].ntrk;
      word.z = records[word_index].z;
      word.y = records[word_index].y;
      word.x = records[word_index].x;
    end
  end

  // Time the dropped word of an early event. A later early event gets no word while this
  // one waits, up to and including the cycle in which it leaves.
  localparam int AGE_W = 11;

  logic drop_waiting;
  logic [AGE_W-1:0] drop_age;
  logic drop_word;

  always_ff @(posedge clk)
    if (rst)
      drop_waiting <= 1'b0;
    else if (event_drop && !drop_waiting)
      drop_waiting <= 1'b1;
    else if (drop_age == AGE_W'(OUTPUT_TIME + 1))
      drop_waiting <= 1'b0;

  always_ff @(posedge clk)
    if (event_drop && !drop_waiting)
      drop_age <= AGE_W'(2);
    else
      drop_age <= drop_age + 1'b1;

  assign drop_word = drop_waiting && drop_age == AGE_W'(OUTPUT_TIME - 1);

  // Send the words in consecutive cycles
  logic sending;
  logic [1:0] next_index;

  assign word_index = start ? 2'd0 : next_index;

  always_ff @(posedge clk)
    if (rst) begin
      sending <= 1'b0;
      next_index <= '0;
      vtx_tvalid <= 1'b0;
      vtx_tdata <= '0;
      vtx_tlast <= 1'b0;
    end else if (start || sending) begin
      sending <= word_index != final_index;
      next_index <= word_index + 1'b1;
      vtx_tvalid <= 1'b1;
      vtx_tdata <= word;
      vtx_tlast <= word_index == final_index;
    end else if (drop_word) begin
      vtx_tvalid <= 1'b1;
      vtx_tdata <= dropped_word;
      vtx_tlast <= 1'b1;
    end else begin
      vtx_tvalid <= 1'b0;
      vtx_tdata <= '0;
      vtx_tlast <= 1'b0;
    end

endmodule
