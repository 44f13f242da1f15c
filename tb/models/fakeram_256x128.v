// Behavioural model of the fakeram_256x128 single-port SRAM (pins as in its LEF)

module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input           clk;
  input           ce_in;
  input           we_in;
  input  [7:0]    addr_in;
  input  [127:0]  wd_in;
  output [127:0]  rd_out;

  reg    [127:0]  rd_out;
  reg    [127:0]  mem [0:255];

  // A read in a write cycle, or a cycle without a read, leaves the output unknown
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0)
      mem[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {128{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= {128{1'bx}};
  end

endmodule
