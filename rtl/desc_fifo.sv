// Descriptor FIFO of 128 entries in two 128x64 register files, low and high half.
// The output register and one skid register form the head of the queue. While the macros are
// empty a new descriptor goes straight to the head. Otherwise it is written to the macros, and a
// read is issued whenever the head can take the word a cycle later. Free entries are counted
// from every packet that has entered the partition, which makes rx_tready cover what is in flight.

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
  input  logic         desc_ready
);

  localparam int ENTRIES   = 128;
  localparam int THRESHOLD = 8;

  logic [7:0]   held;
  logic         take;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         read_flight;
  logic         read_issue;
  logic         write_issue;
  logic         bypass;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic [121:0] read_desc;

  logic         out_valid;
  logic [121:0] out_desc;
  logic         skid_valid;
  logic [121:0] skid_desc;
  logic         out_keep;
  logic [1:0]   head_after_take;
  logic         incoming;
  logic [121:0] incoming_desc;
  logic         out_load;
  logic         skid_load;
  logic [121:0] out_next;
  logic         out_clock;
  logic         skid_clock;

  // Entries held by packets inside the partition
  assign take = out_valid & desc_ready;

  always_comb begin
    case ({packet_start, take})
      2'b10:   space_next = (held <= 8'(ENTRIES - THRESHOLD - 1));
      2'b01:   space_next = (held <= 8'(ENTRIES - THRESHOLD + 1));
      default: space_next = (held <= 8'(ENTRIES - THRESHOLD));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 8'd0;
    end else if (packet_start & ~take) begin
      held <= held + 8'd1;
    end else if (take & ~packet_start) begin
      held <= held - 8'd1;
    end
  end

  // Macro side

  assign out_keep        = out_valid & ~take;
  assign head_after_take = {1'b0, out_keep} + {1'b0, skid_valid};
  assign bypass          = in_valid & (stored == 8'd0) & ~read_flight & (head_after_take != 2'd2);
  assign write_issue     = in_valid & ~bypass;
  assign read_issue      = (stored != 8'd0) & ((head_after_take + {1'b0, read_flight}) <= 2'd1);

  sram_128x64 u_low (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_pointer),
    .rdata (read_low),
    .wen   (write_issue),
    .waddr (write_pointer),
    .wmask ({64{1'b1}}),
    .wdata (in_desc[63:0])
  );

  sram_128x64 u_high (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_pointer),
    .rdata (read_high),
    .wen   (write_issue),
    .waddr (write_pointer),
    .wmask ({6'd0, {58{1'b1}}}),
    .wdata ({6'd0, in_desc[121:64]})
  );

  assign read_desc = {read_high[57:0], read_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored        <= 8'd0;
      read_flight   <= 1'b0;
    end else begin
      if (write_issue) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end

      if (write_issue & ~read_issue) begin
        stored <= stored + 8'd1;
      end else if (read_issue & ~write_issue) begin
        stored <= stored - 8'd1;
      end

      read_flight <= read_issue;
    end
  end

  // Head of the queue

  assign incoming      = read_flight | bypass;
  assign incoming_desc = read_flight ? read_desc : in_desc;
  assign out_load      = ~out_keep & (skid_valid | incoming);
  assign skid_load     = out_keep ? (~skid_valid & incoming) : (skid_valid & incoming);
  assign out_next      = skid_valid ? skid_desc : incoming_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_keep | skid_valid | incoming;
      skid_valid <= (out_keep & (skid_valid | incoming)) | (skid_valid & incoming);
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
      out_desc <= out_next;
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_desc <= '0;
    end else begin
      skid_desc <= incoming_desc;
    end
  end

  assign desc_valid = out_valid;
  assign desc_data  = {6'd0, out_desc};

endmodule
