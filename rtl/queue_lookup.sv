// Indirection table lookup and ring access to the table.
// A lookup presents hash[8:1] to the 256x32 table in its hash register cycle and picks the half
// with hash[0] when the word returns. A ring access to the table uses the memory only in a cycle
// without a lookup, and its completion is reported when the word returns.

module queue_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   port_id,

  input  logic         lookup_valid,
  input  logic [31:0]  lookup_hash,
  input  logic [71:0]  lookup_fields,

  input  logic         table_request,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_write_data,
  output logic         table_done,
  output logic [31:0]  table_read_data,

  output logic         desc_valid,
  output logic [121:0] desc
);

  logic        table_issue;
  logic        table_busy;
  logic        read_valid;
  logic [31:0] read_hash;
  logic [71:0] read_fields;
  logic [31:0] table_word;
  logic [15:0] queue;
  logic        read_clock;
  logic        desc_clock;

  // Table port, lookup first

  assign table_issue = table_request & ~lookup_valid & ~table_busy;

  sram_256x32 u_table (
    .clk   (clk),
    .ce    (lookup_valid | table_issue),
    .we    (table_issue & table_write),
    .addr  (lookup_valid ? lookup_hash[8:1] : table_address),
    .wdata (table_write_data),
    .rdata (table_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      read_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      table_busy <= table_issue;
      read_valid <= lookup_valid;
      desc_valid <= read_valid;
    end
  end

  assign table_done      = table_busy;
  assign table_read_data = table_word;

  // Table read stage
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (lookup_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_hash   <= '0;
      read_fields <= '0;
    end else begin
      read_hash   <= lookup_hash;
      read_fields <= lookup_fields;
    end
  end

  // Descriptor register
  assign queue = read_hash[0] ? table_word[31:16] : table_word[15:0];

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (read_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (!rst_n) begin
      desc <= '0;
    end else begin
      desc <= {read_fields[71:64], port_id, queue, read_hash, read_fields[63:0]};
    end
  end

endmodule
