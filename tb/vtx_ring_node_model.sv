// Register ring node model
`timescale 1ns / 1ps

module vtx_ring_node_model (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic in_valid,
  input logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data
);

  logic [1:0] reset_sync;
  logic reset;
  logic previous_valid;
  logic discarding;
  int run_length;
  logic [7:0] frame [0:6];
  logic [7:0] pending [0:5];
  int pending_count;
  logic [31:0] registers [0:4];

  // Release the reset two edges after the port rises
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_sync <= 2'b00;
    end else begin
      reset_sync <= {reset_sync[0], 1'b1};
    end
  end

  assign reset = !ring_rst_n || !reset_sync[1];

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      8'h00: return 32'h0003_FFFF;
      8'h01: return 32'h0000_0007;
      8'h02: return 32'h0000_000F;
      8'h03: return 32'h0000_00FF;
      default: return 32'h0000_03FF;
    endcase
  endfunction

  always_ff @(posedge ring_clk) begin
    logic [7:0] outgoing [0:6];
    logic [31:0] value;

    // Shift out the rest of a forwarded frame
    if (pending_count > 0) begin
      out_valid <= 1'b1;
      out_data <= pending[6 - pending_count];
      pending_count <= pending_count - 1;
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end

    // Frame the input
    if (reset) begin
      discarding <= 1'b1;
      run_length <= 0;
      pending_count <= 0;
      out_valid <= 1'b0;
      registers[0] <= 32'd144;
      registers[1] <= 32'd4;
      registers[2] <= 32'd14;
      registers[3] <= 32'd2;
      registers[4] <= 32'd824;
    end else if (in_valid) begin
      if (discarding) begin
        if (!previous_valid) begin
          discarding <= 1'b0;
          frame[0] <= in_data;
          run_length <= 1;
        end
      end else begin
        if (run_length < 7) begin
          frame[run_length] <= in_data;
        end
        run_length <= run_length + 1;
      end
    end else begin
      // Perform a legal frame addressed here and start forwarding it
      if (!discarding && run_length == 7) begin
        outgoing = frame;
        if (outgoing[0] == 8'h00) begin
          value = {outgoing[6], outgoing[5], outgoing[4], outgoing[3]};
          if (outgoing[1][0]) begin
            if (outgoing[2] <= 8'h04) begin
              registers[outgoing[2][2:0]] <= value & register_mask(outgoing[2]);
            end
          end else begin
            value = (outgoing[2] <= 8'h04) ? registers[outgoing[2][2:0]] : 32'd0;
            {outgoing[6], outgoing[5], outgoing[4], outgoing[3]} = value;
          end
          outgoing[1][6] = 1'b1;
        end
        outgoing[0] = outgoing[0] - 8'd1;
        out_valid <= 1'b1;
        out_data <= outgoing[0];
        for (int i = 0; i < 6; i++) begin
          pending[i] <= outgoing[i + 1];
        end
        pending_count <= 6;
      end
      discarding <= 1'b0;
      run_length <= 0;
    end
    previous_valid <= in_valid;
  end

endmodule
