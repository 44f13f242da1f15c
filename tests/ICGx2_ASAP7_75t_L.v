// Four-state model of the kit's ICGx2 clock gate, after its Liberty state table

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg    enabled;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enabled = 1'bx;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
