// Landing entries and bank crossbar
//
// Each partition keeps a queue for every bank and sends a descriptor only with a credit of its
// bank, so a descriptor whose bank is busy never holds back one for another bank. Here every
// port has two landing entries for each bank, and each grant returns that bank's credit to the
// port from a flop. Every bank has a round-robin arbiter of the four ports' landing entries that
// grants after the port it granted last, in a cycle where the bank can take a descriptor.

module bank_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           port_valid,
  input  logic [3:0][121:0]    port_data,
  output logic [3:0][3:0]      port_credit,

  input  logic [3:0]           bank_accept,
  output logic [3:0]           bank_valid,
  output logic [3:0][121:0]    bank_data
);

  logic [3:0][3:0][1:0]    count;
  logic [3:0][3:0][121:0]  head_data;
  logic [3:0][3:0]         request;
  logic [3:0][3:0]         grant;

  // Landing
  // The head entry is the older of the two. An arriving descriptor is written into every entry
  // that can take it and counted only in its bank's, which keeps the partition's data bits off
  // the clock-gate enables. The credits leave at most two descriptors of a bank in flight, so an
  // arrival never meets two full entries that are not being granted.
  for (genvar p = 0; p < 4; p++) begin : g_landing
    logic [1:0] arriving_bank;

    assign arriving_bank = port_data[p][65:64];

    for (genvar b = 0; b < 4; b++) begin : g_entry
      logic         arrival;
      logic         taken;
      logic         head_enable;
      logic         tail_enable;
      logic         head_clock;
      logic         tail_clock;
      logic [121:0] tail_data;

      assign arrival = port_valid[p] & (arriving_bank == 2'(b));
      assign taken   = grant[b][p];

      assign head_enable = (port_valid[p] & ((count[p][b] == 2'd0) | ((count[p][b] == 2'd1) & taken))) |
                           ((count[p][b] == 2'd2) & taken);
      assign tail_enable = port_valid[p] & ((count[p][b] != 2'd2) | taken);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[p][b] <= 2'd0;
        end else begin
          count[p][b] <= count[p][b] + {1'b0, arrival} - {1'b0, taken};
        end
      end

      clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .scan_en (scan_en),
        .gclk    (head_clock)
      );

      always_ff @(posedge head_clock) begin
        head_data[p][b] <= (count[p][b] == 2'd2) ? tail_data : port_data[p];
      end

      clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_enable),
        .scan_en (scan_en),
        .gclk    (tail_clock)
      );

      always_ff @(posedge tail_clock) begin
        tail_data <= port_data[p];
      end

      assign request[b][p] = count[p][b] != 2'd0;
    end
  end

  // Credits back to the ports
  for (genvar p = 0; p < 4; p++) begin : g_credit
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_credit[p][b] <= 1'b0;
        end else begin
          port_credit[p][b] <= grant[b][p];
        end
      end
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
      assign offered[p] = head_data[p][b];
    end

    always_comb begin
      bank_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_data[b] = bank_data[b] | ({122{grant[b][p]}} & offered[p]);
      end
    end
  end

endmodule
