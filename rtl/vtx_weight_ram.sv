// Weight memory
module vtx_weight_ram (
  input  logic clk,
  input  logic force_on,

  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data
);

  // Gate each macro clock on its own, because every clock edge costs the macro 1.345 pJ.
  // The enable of cycle c opens the edge that ends cycle c, so the macro samples the
  // address and enable that the driving flops hold through that cycle.
  logic read_clk, write_clk;

  vtx_clock_gate read_gate (
    .clk,
    .enable(rd_en),
    .force_on,
    .gclk(read_clk)
  );

  vtx_clock_gate write_gate (
    .clk,
    .enable(wr_en),
    .force_on,
    .gclk(write_clk)
  );

  fakeregfile_128x64 memory (
    .rclk(read_clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(write_clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in('1)
  );

endmodule
