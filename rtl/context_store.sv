// Reorder contexts of one bank pair
//
// One 1R1W register file holds the 16 contexts of each of two banks (bank b at addresses 16b to
// 16b + 15). The read port serves, in priority order, a forced scan read, a CB retry, a CA
// request and a free scan read; the write port serves the two banks' pending writes (WRC) in
// turn. Read data goes through a bypass of WRC and of the last write. The scan registers the word
// it read, takes its age and compares it with the limit in two more cycles, and an expired
// context that was written since its allocation becomes a timeout command for its bank, which
// carries the timestamp it found.

module context_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clearing,

  input  logic [1:0]       read_request,
  input  logic [1:0]       read_retry,
  input  logic [1:0][3:0]  read_index,
  input  logic [1:0][3:0]  retry_index,
  output logic [1:0]       read_grant,
  output logic [45:0]      read_word,

  input  logic [1:0]       write_valid,
  input  logic [1:0][3:0]  write_index,
  input  logic [1:0][45:0] write_word,
  output logic [1:0]       write_ready,

  input  logic [1:0][15:0] active,
  output logic [1:0]       command_valid,
  output logic [1:0][3:0]  command_index,
  output logic [1:0][8:0]  command_flow,
  output logic [1:0][20:0] command_stamp,
  input  logic [1:0]       command_taken,

  input  logic [20:0]      timebase,
  input  logic [19:0]      timeout_limit
);

  // Scan state
  logic [4:0]  scan_pointer;
  logic [5:0]  scan_wait;
  logic        scan_result;
  logic        scan_check;
  logic        scan_test;
  logic        scan_allowed;
  logic        scan_forced;
  logic        scan_read;

  assign scan_allowed = ~clearing & ~scan_result & ~scan_check & ~scan_test & ~command_valid[scan_pointer[4]];
  assign scan_forced  = scan_allowed & (scan_wait == 6'd63);

  // Read port arbitration
  logic        read_turn;
  logic        retry_both;
  logic        request_both;
  logic [1:0]  grant_retry;
  logic [1:0]  grant_request;
  logic        retry_pick;
  logic        request_pick;

  assign retry_both   = &read_retry;
  assign request_both = &read_request;
  assign retry_pick   = retry_both ? read_turn : read_retry[1];
  assign request_pick = read_request[1] & (read_turn | ~read_request[0]);

  always_comb begin
    grant_retry   = 2'b00;
    grant_request = 2'b00;
    if (!scan_forced) begin
      if (retry_both) begin
        grant_retry = read_turn ? 2'b10 : 2'b01;
      end else if (|read_retry) begin
        grant_retry = read_retry;
      end else if (request_both) begin
        grant_request = read_turn ? 2'b10 : 2'b01;
      end else begin
        grant_request = read_request;
      end
    end
  end

  assign read_grant = grant_retry | grant_request;
  assign scan_read  = scan_forced | (scan_allowed & ~|read_retry & ~|read_request);

  // Read address
  // A forced scan and a retry are known from flops, so only the two banks' CA requests, which
  // come from their tag match, are left for the last two levels of the address multiplexer.
  logic [4:0]  read_address;
  logic        read_enable;
  logic        early_select;
  logic [4:0]  early_address;
  logic [4:0]  request_address1;
  logic [4:0]  request_address0;

  assign early_select     = scan_forced | (|read_retry);
  assign early_address    = (!scan_forced && |read_retry) ? {retry_pick, retry_index[retry_pick]} : scan_pointer;
  assign request_address1 = {1'b1, read_index[1]};
  assign request_address0 = {1'b0, read_index[0]};

  always_comb begin
    if (early_select) begin
      read_address = early_address;
    end else if (request_pick) begin
      read_address = request_address1;
    end else if (read_request[0]) begin
      read_address = request_address0;
    end else begin
      read_address = scan_pointer;
    end
  end

  assign read_enable = scan_read | (|read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else if (!scan_forced && (retry_both || (!(|read_retry) && request_both))) begin
      read_turn <= ~read_turn;
    end
  end

  // Pending writes (WRC) and write port
  logic [1:0]       wrc_valid;
  logic [1:0][3:0]  wrc_index;
  logic [1:0][45:0] wrc_word;
  logic [1:0][3:0]  wrc_index_next;
  logic             write_turn;
  logic [1:0]       write_grant;
  logic             write_enable;
  logic [4:0]       write_address;
  logic [45:0]      write_data;
  logic [45:0]      wrcl_word;

  always_comb begin
    if (&wrc_valid) begin
      write_grant = write_turn ? 2'b10 : 2'b01;
    end else begin
      write_grant = wrc_valid;
    end
  end

  assign write_enable  = |write_grant;
  assign write_address = write_grant[1] ? {1'b1, wrc_index[1]} : {1'b0, wrc_index[0]};
  assign write_data    = write_grant[1] ? wrc_word[1] : wrc_word[0];

  // Write readiness for the next cycle
  // A bank may load WRC when it is empty or granted. That is worked out here for the next cycle
  // and registered, so that each bank's context stage decides from flops.
  logic [1:0]       wrc_valid_next;
  logic             write_turn_next;
  logic [1:0]       write_grant_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wrc_valid_next[b] = write_valid[b] | (wrc_valid[b] & ~write_grant[b]);
      wrc_index_next[b] = write_valid[b] ? write_index[b] : wrc_index[b];
    end
    write_turn_next = (&wrc_valid) ? ~write_turn : write_turn;
    if (&wrc_valid_next) begin
      write_grant_next = write_turn_next ? 2'b10 : 2'b01;
    end else begin
      write_grant_next = wrc_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 2'b11;
    end else begin
      write_ready <= ~wrc_valid_next | write_grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrc_valid  <= 2'b00;
      write_turn <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_valid[b]) begin
          wrc_valid[b] <= 1'b1;
        end else if (write_grant[b]) begin
          wrc_valid[b] <= 1'b0;
        end
      end
      if (&wrc_valid) begin
        write_turn <= ~write_turn;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_wrc
    logic        wrc_clock;
    logic [3:0]  index;
    logic [45:0] word;

    clock_gate u_wrc_gate (
      .clk     (clk),
      .enable  (write_valid[b]),
      .scan_en (scan_en),
      .gclk    (wrc_clock)
    );

    always_ff @(posedge wrc_clock) begin
      index <= write_index[b];
      word  <= write_word[b];
    end

    assign wrc_index[b] = index;
    assign wrc_word[b]  = word;
  end

  // Contexts written since their allocation
  // A context's word belongs to its present allocation only from its first write, which can come
  // some cycles after the active bit is set. The mask is set from the WRC loads a cycle late, off
  // the banks' write path, and is cleared while the active bit is clear. A context is never
  // expired in the first cycles of an allocation, so the late set costs nothing.
  logic [1:0]       write_seen;
  logic [1:0][15:0] written;
  logic [31:0]      current_flat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 2'b00;
      written    <= '0;
    end else begin
      write_seen <= write_valid;
      for (int b = 0; b < 2; b++) begin
        written[b] <= (written[b] | ({15'd0, write_seen[b]} << wrc_index[b])) & active[b];
      end
    end
  end

  assign current_flat = {written[1] & active[1], written[0] & active[0]};

  logic wrcl_clock;

  clock_gate u_wrcl_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (wrcl_clock)
  );

  always_ff @(posedge wrcl_clock) begin
    wrcl_word <= write_data;
  end

  // Context macro
  logic [45:0] macro_rdata;

  sram_32x46 u_contexts (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (macro_rdata),
    .wen   (write_enable),
    .waddr (write_address),
    .wmask ({46{1'b1}}),
    .wdata (write_data)
  );

  // Read bypass
  // WRCL is the write that reached the macro at the edge where this read was sampled, for
  // which the macro returns X, and WRC may hold a newer write that is still waiting. Both
  // matches are worked out at the edge of the read for each address the read may take and
  // registered, so the read data leaves two gates after the macro output.
  logic [4:0]  read_address_last;
  logic        use_wrc;
  logic        use_wrcl;
  logic [1:0]  early_bypass;
  logic [1:0]  request_bypass1;
  logic [1:0]  request_bypass0;
  logic [1:0]  next_bypass;
  logic [45:0] wrc_read;

  function automatic logic [1:0] bypass_match(logic [4:0] address, logic [1:0] valid_next,
                                              logic [1:0][3:0] index_next, logic last_valid,
                                              logic [4:0] last_address);
    logic pending;
    pending = valid_next[address[4]] & (index_next[address[4]] == address[3:0]);
    return {pending, ~pending & last_valid & (last_address == address)};
  endfunction

  assign early_bypass    = bypass_match(early_address, wrc_valid_next, wrc_index_next, write_enable, write_address);
  assign request_bypass1 = bypass_match(request_address1, wrc_valid_next, wrc_index_next, write_enable, write_address);
  assign request_bypass0 = bypass_match(request_address0, wrc_valid_next, wrc_index_next, write_enable, write_address);

  always_comb begin
    if (early_select) begin
      next_bypass = early_bypass;
    end else if (request_pick) begin
      next_bypass = request_bypass1;
    end else if (read_request[0]) begin
      next_bypass = request_bypass0;
    end else begin
      next_bypass = early_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_wrc  <= 1'b0;
      use_wrcl <= 1'b0;
    end else begin
      use_wrc  <= next_bypass[1];
      use_wrcl <= next_bypass[0];
    end
    read_address_last <= read_address;
  end

  assign wrc_read  = read_address_last[4] ? wrc_word[1] : wrc_word[0];
  assign read_word = ({46{use_wrc}} & wrc_read) | ({46{use_wrcl}} & wrcl_word) |
                     ({46{~use_wrc & ~use_wrcl}} & macro_rdata);

  // Scan result
  // Only one scan read is in flight, from its read to its age test, so no result is lost while
  // its bank still has a command waiting. The word counts only if its context was written in the
  // present allocation at the read and stays so up to the test, since an allocation made around
  // the read leaves the previous owner's word or a never-written one in the macro.
  logic [4:0]  check_address;
  logic [20:0] check_stamp;
  logic        check_staged;
  logic [8:0]  check_flow;
  logic        check_clock;
  logic        check_current;
  logic        age_current;
  logic [11:0] age_low;
  logic [10:0] limit_low;
  logic        low_over;
  logic        low_borrow;
  logic [9:0]  stamp_high;
  logic [9:0]  time_high;
  logic [9:0]  age_high;
  logic [9:0]  limit_high;
  logic        age_clock;
  logic        scan_expired;

  clock_gate u_check_gate (
    .clk     (clk),
    .enable  (scan_result),
    .scan_en (scan_en),
    .gclk    (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_address <= read_address_last;
    check_stamp   <= read_word[45:25];
    check_staged  <= |read_word[15:0];
    check_flow    <= read_word[24:16];
    check_current <= current_flat[read_address_last];
  end

  clock_gate u_age_gate (
    .clk     (clk),
    .enable  (scan_check),
    .scan_en (scan_en),
    .gclk    (age_clock)
  );

  // The age test is split at bit 11, so that no carry runs through 21 bits in one cycle: the low
  // half is subtracted and compared in one cycle, and the high half in the next. The timebase's
  // high half is registered in the first cycle, so both halves come from the same count.
  assign age_low    = {1'b0, timebase[10:0]} - {1'b0, check_stamp[10:0]};
  assign limit_low  = timeout_limit[10:0];
  assign limit_high = {1'b0, timeout_limit[19:11]};

  always_ff @(posedge age_clock) begin
    low_over    <= age_low[10:0] > limit_low;
    low_borrow  <= age_low[11];
    time_high   <= timebase[20:11];
    stamp_high  <= check_stamp[20:11];
    age_current <= check_current & current_flat[check_address];
  end

  assign age_high     = time_high - stamp_high - {9'd0, low_borrow};
  assign scan_expired = scan_test & age_current & current_flat[check_address] & check_staged &
                        ((age_high > limit_high) | ((age_high == limit_high) & low_over));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      scan_wait    <= '0;
      scan_result  <= 1'b0;
      scan_check   <= 1'b0;
      scan_test    <= 1'b0;
    end else begin
      scan_result <= scan_read;
      scan_check  <= scan_result;
      scan_test   <= scan_check;
      if (scan_read) begin
        scan_pointer <= scan_pointer + 5'd1;
        scan_wait    <= '0;
      end else if (scan_wait != 6'd63) begin
        scan_wait <= scan_wait + 6'd1;
      end
    end
  end

  // Timeout commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (scan_expired && check_address[4] == 1'(b)) begin
          command_valid[b] <= 1'b1;
        end else if (command_taken[b]) begin
          command_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (scan_expired && check_address[4] == 1'(b)) begin
        command_index[b] <= check_address[3:0];
        command_flow[b]  <= check_flow;
        command_stamp[b] <= check_stamp;
      end
    end
  end

endmodule
