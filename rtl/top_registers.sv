// Top node register block: TIMEOUT, TIMEBASE and the ordering counters

module top_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clearing,

  input  logic            core_request,
  input  logic            core_write,
  input  logic [10:0]     core_address,
  // Only TIMEOUT is writable, and it takes bits [19:0].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     core_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            core_done,
  output logic [31:0]     core_read_data,

  input  logic [3:0]      push_valid,
  input  logic [3:0][2:0] push_status,
  input  logic [3:0]      push_timeout,
  input  logic [3:0]      stage_event,
  input  logic [3:0]      fifo_full,
  input  logic [1:0]      stream_stalled,

  output logic [20:0]     timebase,
  output logic [19:0]     timeout_limit
);

  // Ring access
  // An access that arrives during the flow-table clear waits, so a write lands after it. It
  // also waits while a counter carry is on its way, so a read sees the whole count.
  logic timeout_write;
  logic timeout_clock;
  logic carry_pending;

  assign core_done     = core_request & ~clearing & ~carry_pending;
  assign timeout_write = core_done & core_write & (core_address == 11'h000);

  clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  (timeout_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (!rst_n) begin
      timeout_limit <= 20'd4096;
    end else begin
      timeout_limit <= core_write_data[19:0];
    end
  end

  // Timebase
  // Three 7-bit parts, each carrying into the next with a flag registered when the lower parts
  // turn all ones, so no carry runs through all 21 bits in one cycle. It stands still while a bank
  // FIFO is full and in each cycle after the queue manager refused a stream.
  logic       advance;
  logic [6:0] low_next;
  logic [6:0] middle_next;
  logic       low_full;
  logic       middle_full;

  assign advance     = ~|fifo_full & ~|stream_stalled;
  assign low_next    = timebase[6:0] + {6'd0, advance};
  assign middle_next = timebase[13:7] + {6'd0, advance & low_full};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timebase    <= '0;
      low_full    <= 1'b0;
      middle_full <= 1'b0;
    end else begin
      timebase[6:0]   <= low_next;
      timebase[13:7]  <= middle_next;
      timebase[20:14] <= timebase[20:14] + {6'd0, advance & low_full & middle_full};
      low_full        <= &low_next;
      middle_full     <= &middle_next;
    end
  end

  // Counter events, one register stage
  // Counter k: 0 in order, 1 staged, 2 late, 3 duplicate, 4 beyond, 5 set full, 6 no context,
  // 7 timeout
  logic [7:0][3:0] event_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_bits <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        event_bits[0][b] <= push_valid[b] & (push_status[b] == 3'd0);
        event_bits[1][b] <= stage_event[b];
        event_bits[2][b] <= push_valid[b] & (push_status[b] == 3'd1);
        event_bits[3][b] <= push_valid[b] & (push_status[b] == 3'd2);
        event_bits[4][b] <= push_valid[b] & (push_status[b] == 3'd3);
        event_bits[5][b] <= push_valid[b] & (push_status[b] == 3'd4);
        event_bits[6][b] <= push_valid[b] & (push_status[b] == 3'd5);
        event_bits[7][b] <= push_valid[b] & push_timeout[b];
      end
    end
  end

  // Counters
  // Each counter is four bytes. The low byte adds the events of the cycle and a carry out of a
  // byte reaches the next byte in the next cycle. A byte wraps at most once in 64 cycles, so a
  // carry is gone before the next one starts.
  logic [7:0][31:0] counter;
  logic [7:0]       counter_carrying;

  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic [2:0]  increment;
    logic [8:0]  low_sum;
    logic [3:1]  carry;
    logic        low_clock;
    logic [7:0]  low_byte;
    logic [31:0] count;

    assign increment = {2'd0, event_bits[k][0]} + {2'd0, event_bits[k][1]} +
                       {2'd0, event_bits[k][2]} + {2'd0, event_bits[k][3]};
    assign low_sum   = {1'b0, count[7:0]} + {6'd0, increment};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= '0;
      end else begin
        carry[1] <= low_sum[8];
        carry[2] <= carry[1] & (&count[15:8]);
        carry[3] <= carry[2] & (&count[23:16]);
      end
    end

    clock_gate u_counter_gate (
      .clk     (clk),
      .enable  ((|event_bits[k]) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (low_clock)
    );

    always_ff @(posedge low_clock) begin
      if (!rst_n) begin
        low_byte <= '0;
      end else begin
        low_byte <= low_sum[7:0];
      end
    end

    for (genvar n = 1; n < 4; n++) begin : g_byte
      logic       byte_clock;
      logic [7:0] value;

      clock_gate u_byte_gate (
        .clk     (clk),
        .enable  (carry[n] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value + 8'd1;
        end
      end
    end

    assign count               = {g_byte[3].value, g_byte[2].value, g_byte[1].value, low_byte};
    assign counter[k]          = count;
    assign counter_carrying[k] = |carry;
  end

  assign carry_pending = |counter_carrying;

  // Read data
  always_comb begin
    core_read_data = 32'd0;
    if (core_address == 11'h000) begin
      core_read_data = {12'd0, timeout_limit};
    end else if (core_address == 11'h001) begin
      core_read_data = {11'd0, timebase};
    end else if (core_address[10:3] == 8'h02) begin
      core_read_data = counter[core_address[2:0]];
    end
  end

endmodule
