// Landing registers and bank crossbar
//
// Each partition's descriptor lands in one slot per bank, so a descriptor whose bank is busy
// never holds back one for another bank. A descriptor whose slot is still full waits in a skid
// entry, and desc_ready comes straight from the flop that says the skid entry is empty. Every
// bank has a round-robin arbiter of the four ports' slots that grants after the port it granted
// last, in a cycle where the bank can take a descriptor.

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

  logic [3:0]              skid_valid;
  logic [3:0]              transfer;
  logic [3:0][3:0]         slot_valid;
  logic [3:0][3:0][121:0]  slot_data;
  logic [3:0][3:0]         request;
  logic [3:0][3:0]         grant;

  assign port_ready = ~skid_valid & {4{~clearing}};
  assign transfer   = port_valid & port_ready;

  // Landing
  for (genvar p = 0; p < 4; p++) begin : g_landing
    logic [121:0] skid_stored;
    logic [1:0]   skid_bank;
    logic [1:0]   arriving_bank;
    logic [3:0]   slot_free;
    logic [3:0]   slot_load;
    logic [3:0]   slot_enable;
    logic         skid_load;
    logic         skid_move;
    logic         skid_clock;
    logic [121:0] slot_input;

    assign skid_bank     = skid_stored[65:64];
    assign arriving_bank = port_data[p][65:64];
    assign slot_input    = skid_valid[p] ? skid_stored : port_data[p];

    // A slot takes the skid entry or the arriving descriptor when it is empty or granted now.
    // A transfer needs an empty skid entry, so the two sources never meet. An arriving
    // descriptor is written into every free slot and marked valid only in its bank's, which
    // keeps the partition's data bits off the clock-gate enables.
    for (genvar b = 0; b < 4; b++) begin : g_slot
      logic slot_clock;

      assign slot_free[b]   = ~slot_valid[p][b] | grant[b][p];
      assign slot_load[b]   = slot_free[b] & ((skid_valid[p] & (skid_bank == 2'(b))) |
                                              (transfer[p] & (arriving_bank == 2'(b))));
      assign slot_enable[b] = slot_free[b] & ((skid_valid[p] & (skid_bank == 2'(b))) | transfer[p]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[p][b] <= 1'b0;
        end else if (slot_load[b]) begin
          slot_valid[p][b] <= 1'b1;
        end else if (grant[b][p]) begin
          slot_valid[p][b] <= 1'b0;
        end
      end

      clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (slot_enable[b]),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_data[p][b] <= slot_input;
      end

      assign request[b][p] = slot_valid[p][b];
    end

    assign skid_move = skid_valid[p] & slot_free[skid_bank];
    assign skid_load = transfer[p] & ~slot_free[arriving_bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid[p] <= 1'b0;
      end else if (skid_load) begin
        skid_valid[p] <= 1'b1;
      end else if (skid_move) begin
        skid_valid[p] <= 1'b0;
      end
    end

    clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (transfer[p]),
      .scan_en (scan_en),
      .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_stored <= port_data[p];
    end
  end

  // Bank arbiters
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic [1:0]        last_port;
    logic [7:0]        doubled;
    logic [1:0]        offset;
    logic              any;
    logic [1:0]        chosen;
    logic [3:0][121:0] offered;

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

    for (genvar p = 0; p < 4; p++) begin : g_offered
      assign offered[p] = slot_data[p][b];
    end

    always_comb begin
      bank_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_data[b] = bank_data[b] | ({122{grant[b][p]}} & offered[p]);
      end
    end
  end

endmodule
