// Descriptor queues, one of 32 entries for each bank, in two 128x64 register files (low and high
// half, bank in the upper address bits). A descriptor leaves for its bank's landing entries at the
// top only with a credit of that bank, so a bank that is busy never holds back the others. Free
// entries are counted from every packet that has entered the partition, which makes rx_tready
// cover what is in flight.

module desc_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [121:0] in_desc,

  input  logic         packet_start,
  output logic         space_next,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic [3:0]   desc_credit
);

  localparam int DEPTH     = 32;
  localparam int THRESHOLD = 8;
  localparam int CREDITS   = 2;

  logic [7:0]       unsorted;
  logic [1:0]       in_bank;
  logic [3:0][4:0]  write_pointer;
  logic [3:0][4:0]  read_pointer;
  logic [3:0][5:0]  stored;
  logic [3:0][1:0]  credit;
  logic [3:0]       eligible;
  logic [3:0]       written;
  logic [3:0]       sent;
  logic [3:0]       room;
  logic [1:0]       last_bank;
  logic [7:0]       doubled;
  logic [1:0]       offset;
  logic [1:0]       read_bank;
  logic             read_issue;
  logic             read_flight;
  logic             bypass;
  logic             write_issue;
  logic [63:0]      read_low;
  logic [63:0]      read_high;
  logic [121:0]     read_desc;
  logic             out_valid;
  logic [121:0]     out_desc;
  logic             out_load;
  logic             out_clock;

  assign in_bank = in_desc[65:64];

  // Packets inside the partition that have no queue yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsorted <= 8'd0;
    end else begin
      unsorted <= unsorted + {7'd0, packet_start} - {7'd0, in_valid};
    end
  end

  // Space: every queue must hold every packet still being parsed, with room for those that
  // rx_tready lets in before it falls. The sum can rise by at most one in a cycle, so the
  // registered counts are held one entry lower, which keeps the bank choice off this path.
  for (genvar b = 0; b < 4; b++) begin : g_room
    assign written[b] = write_issue & (in_bank == 2'(b));
    assign sent[b]    = (read_issue & (read_bank == 2'(b))) | (bypass & (in_bank == 2'(b)));
    assign room[b]    = ({2'd0, stored[b]} + unsorted) <= 8'(DEPTH - THRESHOLD - 1);
  end

  assign space_next = &room;

  // Bank choice: round robin among queues with a descriptor and a credit
  for (genvar b = 0; b < 4; b++) begin : g_eligible
    assign eligible[b] = (stored[b] != 6'd0) & (credit[b] != 2'd0);
  end

  assign doubled = {eligible, eligible} >> (last_bank + 2'd1);

  always_comb begin
    offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (doubled[i]) begin
        offset = 2'(i);
      end
    end
  end

  assign read_bank  = last_bank + 2'd1 + offset;
  assign read_issue = |eligible;

  // A descriptor goes straight to the output register when its queue is empty, it has a credit
  // and no read returns in this cycle.
  assign bypass      = in_valid & (stored[in_bank] == 6'd0) & (credit[in_bank] != 2'd0) & ~read_flight;
  assign write_issue = in_valid & ~bypass;

  sram_128x64 u_low (
    .clk   (clk),
    .ren   (read_issue),
    .raddr ({read_bank, read_pointer[read_bank]}),
    .rdata (read_low),
    .wen   (write_issue),
    .waddr ({in_bank, write_pointer[in_bank]}),
    .wmask ({64{1'b1}}),
    .wdata (in_desc[63:0])
  );

  sram_128x64 u_high (
    .clk   (clk),
    .ren   (read_issue),
    .raddr ({read_bank, read_pointer[read_bank]}),
    .rdata (read_high),
    .wen   (write_issue),
    .waddr ({in_bank, write_pointer[in_bank]}),
    .wmask ({6'd0, {58{1'b1}}}),
    .wdata ({6'd0, in_desc[121:64]})
  );

  assign read_desc = {read_high[57:0], read_low};

  // Pointers, counts and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      credit        <= {4{2'(CREDITS)}};
      last_bank     <= 2'd3;
      read_flight   <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (written[b]) begin
          write_pointer[b] <= write_pointer[b] + 5'd1;
        end
        if (read_issue && read_bank == 2'(b)) begin
          read_pointer[b] <= read_pointer[b] + 5'd1;
        end
        credit[b] <= credit[b] - {1'b0, sent[b]} + {1'b0, desc_credit[b]};
      end
      for (int b = 0; b < 4; b++) begin
        stored[b] <= stored[b] + {5'd0, written[b]} - {5'd0, read_issue & (read_bank == 2'(b))};
      end
      read_flight <= read_issue;
      if (read_issue) begin
        last_bank <= read_bank;
      end
    end
  end

  // Output register, valid for one cycle for each descriptor
  assign out_load = read_flight | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_desc <= '0;
    end else begin
      out_desc <= read_flight ? read_desc : in_desc;
    end
  end

  assign desc_valid = out_valid;
  assign desc_data  = {6'd0, out_desc};

endmodule
