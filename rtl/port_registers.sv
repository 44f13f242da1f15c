// Register block of the port ring node: RSS key, packet counters and table access.
// Register accesses complete in the cycle they are seen, table accesses when queue_lookup has
// used the memory. After a core reset the block waits out the 128-cycle flow-table clear of the
// top before it serves the ring or lets the port accept beats.

module port_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         core_request,
  input  logic         core_write,
  input  logic [10:0]  core_address,
  input  logic [31:0]  core_write_data,
  output logic         core_done,
  output logic [31:0]  core_read_data,

  input  logic         count_packet,
  input  logic         count_truncated,
  input  logic         count_nonip,

  output logic         clear_done,
  output logic [319:0] key,
  output logic         key_written,

  output logic         table_request,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic         table_done,
  input  logic [31:0]  table_read_data
);

  localparam int KEY_WORDS = 10;

  logic [6:0]  clear_count;
  logic        served;
  logic        table_access;
  logic        register_access;
  logic [9:0]  key_select;
  logic [31:0] packets;
  logic [31:0] truncated;
  logic [31:0] nonip;
  logic        packets_clock;
  logic        truncated_clock;
  logic        nonip_clock;
  logic [31:0] register_data;

  // Flow-table clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 7'd0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 7'd1;
      clear_done  <= clear_count == 7'd126;
    end
  end

  // Address decode

  assign served          = core_request & clear_done;
  assign table_access    = core_address[10:8] == 3'b100;
  assign register_access = served & ~table_access;

  for (genvar n = 0; n < KEY_WORDS; n++) begin : g_key_select
    assign key_select[n] = register_access & core_write & (core_address == 11'(n));
  end

  assign table_request    = served & table_access;
  assign table_write      = core_write;
  assign table_address    = core_address[7:0];
  assign table_write_data = core_write_data;

  // Key words

  for (genvar n = 0; n < KEY_WORDS; n++) begin : g_key
    logic        key_clock;
    logic [31:0] word;

    clock_gate u_key_gate (
      .clk     (clk),
      .enable  (key_select[n] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (key_clock)
    );

    always_ff @(posedge key_clock) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= core_write_data;
      end
    end

    assign key[319 - 32*n -: 32] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_written <= 1'b0;
    end else begin
      key_written <= |key_select;
    end
  end

  // Counters

  clock_gate u_packets_gate (
    .clk     (clk),
    .enable  (count_packet | ~rst_n),
    .scan_en (scan_en),
    .gclk    (packets_clock)
  );

  always_ff @(posedge packets_clock) begin
    if (!rst_n) begin
      packets <= '0;
    end else begin
      packets <= packets + 32'd1;
    end
  end

  clock_gate u_truncated_gate (
    .clk     (clk),
    .enable  (count_truncated | ~rst_n),
    .scan_en (scan_en),
    .gclk    (truncated_clock)
  );

  always_ff @(posedge truncated_clock) begin
    if (!rst_n) begin
      truncated <= '0;
    end else begin
      truncated <= truncated + 32'd1;
    end
  end

  clock_gate u_nonip_gate (
    .clk     (clk),
    .enable  (count_nonip | ~rst_n),
    .scan_en (scan_en),
    .gclk    (nonip_clock)
  );

  always_ff @(posedge nonip_clock) begin
    if (!rst_n) begin
      nonip <= '0;
    end else begin
      nonip <= nonip + 32'd1;
    end
  end

  // Read data

  always_comb begin
    register_data = 32'd0;
    for (int n = 0; n < KEY_WORDS; n++) begin
      if (core_address == 11'(n)) begin
        register_data = key[319 - 32*n -: 32];
      end
    end
    if (core_address == 11'h010) begin
      register_data = packets;
    end
    if (core_address == 11'h011) begin
      register_data = truncated;
    end
    if (core_address == 11'h012) begin
      register_data = nonip;
    end
  end

  assign core_done      = register_access | table_done;
  assign core_read_data = table_done ? table_read_data : register_data;

endmodule
