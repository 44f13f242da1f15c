// Flow-table clear sequencer after core reset

module table_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic [6:0] clear_address
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

endmodule
