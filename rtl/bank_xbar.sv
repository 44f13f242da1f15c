// Landing registers and bank crossbar
//
// Each partition's descriptor lands in a two-entry skid buffer, so desc_ready can come straight
// from a flop. The main entry asks the bank that hash[1:0] names, and every bank has a
// round-robin arbiter of the four ports that grants after the port it granted last, in a cycle
// where the bank can take a descriptor.

module bank_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clearing,

  input  logic [3:0]        port_valid,
  input  logic [3:0][121:0] port_data,
  output logic [3:0]        port_ready,

  input  logic [3:0]        bank_accept,
  output logic [3:0]        bank_valid,
  output logic [3:0][121:0] bank_data
);

  logic [3:0]         main_valid;
  logic [3:0][121:0]  main_data;
  logic [3:0]         skid_valid;
  logic [3:0]         transfer;
  logic [3:0]         pop;
  logic [3:0][3:0]    request;
  logic [3:0][3:0]    grant;

  assign port_ready = ~skid_valid & {4{~clearing}};
  assign transfer   = port_valid & port_ready;

  // Landing
  for (genvar p = 0; p < 4; p++) begin : g_landing
    logic         main_load;
    logic         skid_load;
    logic         main_clock;
    logic         skid_clock;
    logic [121:0] main_stored;
    logic [121:0] skid_stored;

    assign main_load = (pop[p] | ~main_valid[p]) & (skid_valid[p] | transfer[p]);
    assign skid_load = transfer[p] & main_valid[p] & ~pop[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
      end else begin
        if (pop[p] || !main_valid[p]) begin
          main_valid[p] <= skid_valid[p] | transfer[p];
        end
        if (skid_load) begin
          skid_valid[p] <= 1'b1;
        end else if (pop[p]) begin
          skid_valid[p] <= 1'b0;
        end
      end
    end

    clock_gate u_main_gate (
      .clk     (clk),
      .enable  (main_load),
      .scan_en (scan_en),
      .gclk    (main_clock)
    );

    always_ff @(posedge main_clock) begin
      main_stored <= skid_valid[p] ? skid_stored : port_data[p];
    end

    clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_stored <= port_data[p];
    end

    assign main_data[p] = main_stored;

    for (genvar b = 0; b < 4; b++) begin : g_request
      assign request[b][p] = main_valid[p] & (main_data[p][65:64] == 2'(b));
    end
  end

  // Bank arbiters
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic [1:0] last_port;
    logic [7:0] doubled;
    logic [1:0] offset;
    logic       any;
    logic [1:0] chosen;

    assign doubled = {request[b], request[b]} >> (last_port + 2'd1);
    assign any     = |request[b];

    always_comb begin
      offset = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (doubled[i]) begin
          offset = 2'(i);
        end
      end
    end

    assign chosen = last_port + 2'd1 + offset;

    always_comb begin
      grant[b] = 4'd0;
      if (bank_accept[b] && any) begin
        grant[b][chosen] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_port <= 2'd3;
      end else if (bank_accept[b] && any) begin
        last_port <= chosen;
      end
    end

    assign bank_valid[b] = |grant[b];

    always_comb begin
      bank_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_data[b] = bank_data[b] | ({122{grant[b][p]}} & main_data[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
    end
  end

endmodule
