// Accumulate and downdate
module vtx_accum
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic force_on,

  // Weight memory writes
  input  logic [1:0] weight_wr_en,
  input  logic [6:0] weight_wr_addr,
  input  logic [4*RECORD_W-1:0] weight_wr_data,

  // Weight memory reads
  input  logic fit_buffer,
  input  logic weight_read,
  input  logic [6:0] weight_index,

  // Commands, in the decision cycle
  input  logic load,
  input  logic strip,
  input  logic restart,
  input  logic [1:0][NUM_TERMS-1:0][SUM_W-1:0] buffer_sums,

  // Solver
  output logic sums_ready,
  output logic [NUM_TERMS-1:0][SUM_W-1:0] fit_sums
);

  // Weight memories, four words per event buffer
  logic [1:0][3:0][RECORD_W-1:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar w = 0; w < 4; w++) begin : word
      vtx_weight_ram memory (
        .clk,
        .force_on,
        .wr_en(weight_wr_en[b]),
        .wr_addr(weight_wr_addr),
        .wr_data(weight_wr_data[RECORD_W*w +: RECORD_W]),
        .rd_en(weight_read && fit_buffer == 1'(b)),
        .rd_addr(weight_index),
        .rd_data(read_data[b][w])
      );
    end
  end

  // Carry the commands to the downdate cycle
  logic load_1, strip_1, restart_1;
  logic load_2, strip_2, restart_2;
  logic read_valid;

  always_ff @(posedge clk)
    if (rst) begin
      {load_1, strip_1, restart_1} <= '0;
      {load_2, strip_2, restart_2} <= '0;
      read_valid <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      {load_1, strip_1, restart_1} <= {load, strip, restart};
      {load_2, strip_2, restart_2} <= {load_1, strip_1, restart_1};
      read_valid <= weight_read;
      sums_ready <= load_2 || strip_2 || restart_2;
    end

  // Capture each read in the cycle after it, the only cycle in which the macro's read
  // data is defined. The final read can come one cycle before the decision. The top
  // four bits of word 3 are always zero and are not carried.
  localparam int ROW_W = NUM_TERMS * TERM_W;

  logic read_clk;
  logic row_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*RECORD_W-1:0] selected_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROW_W-1:0] row_1, row_2;

  assign selected_row = fit_buffer ? read_data[1] : read_data[0];

  vtx_clock_gate read_gate (
    .clk,
    .enable(read_valid),
    .force_on,
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk)
    row_1 <= selected_row[ROW_W-1:0];

  // Move the stripped track's row next to the sums
  vtx_clock_gate row_gate (
    .clk,
    .enable(strip_1),
    .force_on,
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk)
    row_2 <= row_1;

  // Downdate the fit sums, build the seed sums
  logic sums_clk;
  logic [NUM_TERMS-1:0][SUM_W-1:0] start_sums;
  logic [NUM_TERMS-1:0][SUM_W-1:0] seed_sums;

  assign start_sums = fit_buffer ? buffer_sums[1] : buffer_sums[0];

  vtx_clock_gate sums_gate (
    .clk,
    .enable(load_2 || strip_2 || restart_2),
    .force_on,
    .gclk(sums_clk)
  );

  // The downdate is the default branch. The gate opens for no other reason outside
  // reset and scan, and the sums are reloaded at every fit start.
  for (genvar j = 0; j < NUM_TERMS; j++) begin : term
    logic signed [SUM_W-1:0] weight;

    assign weight = SUM_W'(signed'(row_2[TERM_W*j +: TERM_W]));

    always_ff @(posedge sums_clk)
      if (load_2) begin
        fit_sums[j] <= start_sums[j];
        seed_sums[j] <= '0;
      end else if (restart_2) begin
        fit_sums[j] <= seed_sums[j];
        seed_sums[j] <= '0;
      end else begin
        fit_sums[j] <= fit_sums[j] - weight;
        seed_sums[j] <= seed_sums[j] + weight;
      end
  end

endmodule
