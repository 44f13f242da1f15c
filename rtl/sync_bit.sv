// Two-flop synchronizer for one control bit

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage    <= data_in;
      data_out <= stage;
    end
  end

endmodule
