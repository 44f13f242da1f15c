// Two-stage reset synchronizer on plain flops

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage     <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule
