// Register file macro model
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,

  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];

  // Write the bits that the mask selects
  always_ff @(posedge wclk)
    if (wen_in)
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);

  // Read on the read clock, holding the last word between reads
  // A read of the word being written on the same edge returns the old word.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= words[raddr_in];

endmodule
