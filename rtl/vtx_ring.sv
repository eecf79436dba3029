// Register ring node
module vtx_ring
  import vtx_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_force_on,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic clk,
  input  logic core_rst,
  input  logic core_force_on,
  output config_t staging,
  input  logic [NUM_COUNTERS-1:0][31:0] counters
);

  // Register map
  localparam logic [7:0] CUT_ADDR = 8'h00;
  localparam logic [7:0] VTX_CAP_ADDR = 8'h01;
  localparam logic [7:0] FIT_CAP_ADDR = 8'h02;
  localparam logic [7:0] MIN_TRACKS_ADDR = 8'h03;
  localparam logic [7:0] FIT_BUDGET_ADDR = 8'h04;
  localparam logic [7:0] COMMIT_ADDR = 8'h08;
  localparam logic [7:0] SNAPSHOT_ADDR = 8'h09;
  localparam logic [7:0] STATUS_ADDR = 8'h0A;
  localparam logic [4:0] COUNTER_PAGE = 5'h02;

  // Frame format
  localparam int FRAME_BYTES = 7;
  localparam logic [7:0] DONE = 8'h40;
  localparam logic [7:0] REFUSED = 8'h80;

  logic [2:0] byte_count;
  logic discard;
  logic frame_end;
  logic [FRAME_BYTES-1:0][7:0] delay_line;
  logic [2:0] send_count;

  logic [7:0] hop;
  logic [7:0] command;
  logic [7:0] address;
  // Bits above each register's width are dropped on a write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic access;
  logic write;

  logic config_address;
  logic counter_address;
  logic counters_readable;
  logic refused;
  logic [31:0] read_value;
  logic config_write;
  logic commit_start;
  logic snapshot_start;

  config_t working;
  config_t committed;
  logic working_clk;
  logic committed_clk;

  logic core_reset_seen;
  logic core_restart;
  logic commit_request;
  logic commit_acknowledge;
  logic commit_acknowledge_seen;
  logic commit_pending;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_seen;
  logic snapshot_pending;
  logic [NUM_COUNTERS-1:0][31:0] snapshot;

  // Count the bytes of each run
  // The input is watched in reset too, so that a run still going on at the
  // release is discarded up to the next idle cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= '0;
      discard <= ring_in_valid;
    end else if (!ring_in_valid) begin
      byte_count <= '0;
      discard <= 1'b0;
    end else if (discard || byte_count == 3'(FRAME_BYTES)) begin
      byte_count <= '0;
      discard <= 1'b1;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Accept a frame at the idle cycle after its seventh byte
  assign frame_end = (byte_count == 3'(FRAME_BYTES)) && !ring_in_valid;

  // Decode the frame in the delay line
  assign hop = delay_line[6];
  assign command = delay_line[5];
  assign address = delay_line[4];
  assign write_data = {delay_line[0], delay_line[1], delay_line[2], delay_line[3]};
  assign access = frame_end && (hop == 8'd0);
  assign write = command[0];

  assign config_address = address <= FIT_BUDGET_ADDR;
  assign counter_address = address[7:3] == COUNTER_PAGE;
  assign counters_readable = !snapshot_pending && !core_reset_seen;

  // Refuse accesses that the handshakes hold off
  always_comb begin
    if (!write) begin
      refused = counter_address && !counters_readable;
    end else if (address == COMMIT_ADDR) begin
      refused = commit_pending || core_reset_seen;
    end else if (address == SNAPSHOT_ADDR) begin
      refused = snapshot_pending || core_reset_seen;
    end else begin
      refused = 1'b0;
    end
  end

  assign config_write = access && write && config_address;
  assign commit_start = access && write && (address == COMMIT_ADDR) && !refused;
  assign snapshot_start = access && write && (address == SNAPSHOT_ADDR) && !refused;

  // Select the read value
  always_comb begin
    read_value = '0;
    case (address)
      CUT_ADDR: read_value[17:0] = working.cut;
      VTX_CAP_ADDR: read_value[2:0] = working.vtx_cap;
      FIT_CAP_ADDR: read_value[3:0] = working.fit_cap;
      MIN_TRACKS_ADDR: read_value[7:0] = working.min_tracks;
      FIT_BUDGET_ADDR: read_value[9:0] = working.fit_budget;
      COMMIT_ADDR: read_value[0] = commit_pending;
      SNAPSHOT_ADDR: read_value[0] = snapshot_pending;
      STATUS_ADDR: read_value[2:0] = {snapshot_pending, commit_pending, core_reset_seen};
      default: begin
        if (counter_address && counters_readable) begin
          read_value = snapshot[address[2:0]];
        end
      end
    endcase
  end

  // Shift the frame through the delay line
  // The reply is written into the line as the frame passes. The command byte
  // takes its done or refused bit, and a read replaces the four data bytes.
  always_ff @(posedge ring_clk) begin
    delay_line[0] <= ring_in_data;
    for (int i = 1; i < FRAME_BYTES; i++) begin
      delay_line[i] <= delay_line[i - 1];
    end
    if (access) begin
      delay_line[6] <= command | (refused ? REFUSED : DONE);
    end
    if (access && !write) begin
      delay_line[4] <= read_value[7:0];
      delay_line[3] <= read_value[15:8];
      delay_line[2] <= read_value[23:16];
      delay_line[1] <= read_value[31:24];
    end
  end

  // Forward the frame with its hop count decremented
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      send_count <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (frame_end) begin
      send_count <= 3'(FRAME_BYTES - 1);
      ring_out_valid <= 1'b1;
      ring_out_data <= hop - 8'd1;
    end else if (send_count != '0) begin
      send_count <= send_count - 3'd1;
      ring_out_valid <= 1'b1;
      ring_out_data <= delay_line[6];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Working registers
  vtx_clock_gate working_gate (
    .clk(ring_clk),
    .enable(config_write),
    .force_on(ring_force_on),
    .gclk(working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (ring_rst) begin
      working <= CONFIG_DEFAULT;
    end else begin
      case (address)
        CUT_ADDR: working.cut <= write_data[17:0];
        VTX_CAP_ADDR: working.vtx_cap <= write_data[2:0];
        FIT_CAP_ADDR: working.fit_cap <= write_data[3:0];
        MIN_TRACKS_ADDR: working.min_tracks <= write_data[7:0];
        FIT_BUDGET_ADDR: working.fit_budget <= write_data[9:0];
        default: ;
      endcase
    end
  end

  // Committed copy
  // The copy changes only at an accepted commit, and a further commit is
  // refused until the acknowledge returns, so the copy holds still while the
  // core captures it. A capture ends about six core cycles after the request
  // toggles, well before the next ring edge, so a ring reset never changes
  // the copy under a capture either.
  vtx_clock_gate committed_gate (
    .clk(ring_clk),
    .enable(commit_start),
    .force_on(ring_force_on),
    .gclk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_rst) begin
      committed <= CONFIG_DEFAULT;
    end else begin
      committed <= working;
    end
  end

  // Synchronize the core's status and acknowledges
  vtx_sync core_reset_sync (
    .clk(ring_clk),
    .d(core_rst),
    .q(core_reset_seen)
  );

  vtx_sync commit_acknowledge_sync (
    .clk(ring_clk),
    .d(commit_acknowledge),
    .q(commit_acknowledge_seen)
  );

  vtx_sync snapshot_acknowledge_sync (
    .clk(ring_clk),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledge_seen)
  );

  assign commit_pending = commit_request != commit_acknowledge_seen;
  assign snapshot_pending = snapshot_request != snapshot_acknowledge_seen;

  // Toggle the requests
  // Both requests are held low while the core is in reset, because the core
  // leaves reset with its copies at zero. The cycle after the core is seen to
  // leave reset raises the commit request, so the core takes the committed
  // copy again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_request <= 1'b0;
      snapshot_request <= 1'b0;
      core_restart <= core_reset_seen;
    end else if (core_reset_seen) begin
      commit_request <= 1'b0;
      snapshot_request <= 1'b0;
      core_restart <= 1'b1;
    end else begin
      core_restart <= 1'b0;
      if (core_restart) begin
        commit_request <= 1'b1;
      end else if (commit_start) begin
        commit_request <= !commit_request;
      end
      if (snapshot_start) begin
        snapshot_request <= !snapshot_request;
      end
    end
  end

  // Core side
  vtx_ring_core core (
    .clk,
    .rst(core_rst),
    .force_on(core_force_on),
    .ring_rst,
    .committed,
    .commit_request,
    .snapshot_request,
    .counters,
    .commit_acknowledge,
    .snapshot_acknowledge,
    .staging,
    .snapshot
  );

endmodule
