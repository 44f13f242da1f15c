// Behavioural model of the fakeregfile_128x64 register file, one read and one write port (pins as in its LEF)

module fakeregfile_128x64 (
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
  input  [6:0]    raddr_in;
  output [63:0]   rdata_out;
  input           wclk;
  input           wen_in;
  input  [6:0]    waddr_in;
  input  [63:0]   wmask_in;
  input  [63:0]   wdata_in;

  reg    [63:0]   rdata_out;
  reg    [63:0]   mem [0:127];

  // Masked write, bit 1 writes that bit
  always @(posedge wclk) begin
    if (wen_in !== 1'b0)
      mem[waddr_in] <= (wen_in === 1'b1) ? ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) : {64{1'bx}};
  end

  // A read of the word written at the same edge, or a cycle without a read, leaves the output unknown
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
