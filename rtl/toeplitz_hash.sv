// Toeplitz hash of the aligned tuple, HASH_WIDTH tuple bits per pass.
// A started tuple is copied into a data register whose top HASH_WIDTH bits feed 32 AND-XOR trees,
// and it shifts up by HASH_WIDTH after each pass. The trees take their key bits from a window
// register that is loaded one cycle ahead with the window of the next pass, and only that
// register's input has a multiplexer. IPv6 tuples take 288 / HASH_WIDTH passes and every other tuple one.

module toeplitz_hash #(
  // 96, 144 or 288
  parameter int HASH_WIDTH = 144
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [319:0] key,
  input  logic         key_written,
  output logic [1:0]   min_packet_cycles,

  output logic         start_ready,
  input  logic         start,
  input  logic [287:0] start_data,
  input  logic         start_multi,
  input  logic [71:0]  start_fields,

  output logic         hash_valid,
  output logic [31:0]  hash,
  output logic [71:0]  hash_fields
);

  localparam int PASSES       = 288 / HASH_WIDTH;
  localparam int WINDOW_WIDTH = HASH_WIDTH + 31;

  // Three passes outlast a two-beat packet, and at 96 bits packet starts are spaced three cycles.
  assign min_packet_cycles = (PASSES > 2) ? 2'(PASSES) : 2'd1;

  logic                    pass_active;
  logic [1:0]              pass_index;
  logic                    last_pass;
  logic [287:0]            data;
  logic [71:0]             pass_fields;
  logic [WINDOW_WIDTH-1:0] window;
  logic [31:0]             fold;
  logic                    data_clock;
  logic                    fields_clock;
  logic                    result_clock;
  logic                    hash_fields_clock;

  // Pass sequence

  assign start_ready = ~pass_active | last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      hash_valid  <= 1'b0;
    end else begin
      if (start) begin
        pass_active <= 1'b1;
      end else if (last_pass) begin
        pass_active <= 1'b0;
      end

      hash_valid <= last_pass;
    end
  end

  if (PASSES == 1) begin : g_single_pass
    assign pass_index = 2'd0;
    assign last_pass  = pass_active;
    assign window     = key[319 -: WINDOW_WIDTH];

    clock_gate u_data_gate (
      .clk     (clk),
      .enable  (start | ~rst_n),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= start_data;
      end
    end
  end else begin : g_multi_pass
    logic                    pass_multi;
    logic [1:0]              next_window;
    logic [WINDOW_WIDTH-1:0] window_next;
    logic                    window_clock;

    assign last_pass = pass_active & (~pass_multi | (pass_index == 2'(PASSES - 1)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_multi <= 1'b0;
        pass_index <= 2'd0;
      end else if (start) begin
        pass_multi <= start_multi;
        pass_index <= 2'd0;
      end else if (pass_active & ~last_pass) begin
        pass_index <= pass_index + 2'd1;
      end
    end

    // Data register
    // The lowest HASH_WIDTH bits take the new tuple on every load, since after a shift they are
    // never read again.
    clock_gate u_data_gate (
      .clk     (clk),
      .enable  (start | (pass_active & ~last_pass) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (!rst_n) begin
        data <= '0;
      end else if (start) begin
        data <= start_data;
      end else begin
        data <= {data[287-HASH_WIDTH:0], start_data[HASH_WIDTH-1:0]};
      end
    end

    // Key window, loaded with the window of the next pass
    assign next_window = (pass_active & ~last_pass) ? pass_index + 2'd1 : 2'd0;

    always_comb begin
      window_next = key[319 -: WINDOW_WIDTH];
      for (int p = 1; p < PASSES; p++) begin
        if (next_window == 2'(p)) begin
          window_next = key[319 - HASH_WIDTH * p -: WINDOW_WIDTH];
        end
      end
    end

    clock_gate u_window_gate (
      .clk     (clk),
      .enable  (pass_active | key_written | ~rst_n),
      .scan_en (scan_en),
      .gclk    (window_clock)
    );

    always_ff @(posedge window_clock) begin
      if (!rst_n) begin
        window <= '0;
      end else begin
        window <= window_next;
      end
    end
  end

  // Fields of the packet in the passes
  clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    if (!rst_n) begin
      pass_fields <= '0;
    end else begin
      pass_fields <= start_fields;
    end
  end

  // AND-XOR trees
  // Tuple bit i of the pass meets key bits i to i + 31, and key bit i lands in hash bit 31.
  for (genvar j = 0; j < 32; j++) begin : g_tree
    logic [HASH_WIDTH-1:0] terms;

    for (genvar i = 0; i < HASH_WIDTH; i++) begin : g_term
      assign terms[i] = data[287 - i] & window[WINDOW_WIDTH - 1 - i - j];
    end

    assign fold[31 - j] = ^terms;
  end

  // Accumulator
  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (pass_active | ~rst_n),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      hash <= '0;
    end else begin
      hash <= fold ^ ((pass_index == 2'd0) ? 32'd0 : hash);
    end
  end

  clock_gate u_hash_fields_gate (
    .clk     (clk),
    .enable  (last_pass | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hash_fields_clock)
  );

  always_ff @(posedge hash_fields_clock) begin
    if (!rst_n) begin
      hash_fields <= '0;
    end else begin
      hash_fields <= pass_fields;
    end
  end

endmodule
