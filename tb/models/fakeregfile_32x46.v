// Behavioural model of the fakeregfile_32x46 register file, one read and one write port (pins as in its LEF)

module fakeregfile_32x46 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wmask_in,
  wdata_in
);

  input           rclk;
  input           ren_in;
  input  [4:0]    raddr_in;
  output [45:0]   rdata_out;
  input           wclk;
  input           wen_in;
  input  [4:0]    waddr_in;
  input  [45:0]   wmask_in;
  input  [45:0]   wdata_in;

  reg    [45:0]   rdata_out;
  reg    [45:0]   mem [0:31];

  // Masked write, bit 1 writes that bit
  always @(posedge wclk) begin
    if (wen_in !== 1'b0)
      mem[waddr_in] <= (wen_in === 1'b1) ? ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) : {46{1'bx}};
  end

  // A read of the word written at the same edge, or a cycle without a read, leaves the output unknown
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
