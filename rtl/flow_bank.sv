// Flow-tracker bank
//
// Six stages (IN, RD, CA, CB, CTX, then the output FIFO) take one descriptor or timeout command a
// cycle. RD registers the flow set that IN addressed, CA matches the tag, registers both ways'
// sequence distances and asks the pair's context store for the flow's context, and CB classifies,
// allocates and writes the set while it registers the context word. CTX then stages, delivers or
// starts a drain run from flops alone. A descriptor waits in RD or CA while an older item of its
// set can still write the flow entry.

module flow_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic [6:0]   clear_address,

  input  logic         port_valid,
  input  logic [121:0] port_descriptor,
  output logic         port_accept,

  output logic         context_read_request,
  output logic         context_read_retry,
  output logic [3:0]   context_read_index,
  output logic [3:0]   context_retry_index,
  input  logic         context_read_grant,
  input  logic [45:0]  context_read_word,
  output logic         context_write_valid,
  output logic [3:0]   context_write_index,
  output logic [45:0]  context_write_word,
  input  logic         context_write_ready,
  output logic [15:0]  context_active,

  input  logic         command_valid,
  input  logic [3:0]   command_index,
  input  logic [8:0]   command_flow,
  input  logic [20:0]  command_stamp,
  output logic         command_taken,

  output logic         push_valid,
  output logic [127:0] push_descriptor,
  input  logic [2:0]   fifo_count,
  output logic         stage_event,

  input  logic [20:0]  timebase
);

  localparam logic [2:0] KIND_DELIVER   = 3'd0;
  localparam logic [2:0] KIND_STAGE     = 3'd1;
  localparam logic [2:0] KIND_STAGE_NEW = 3'd2;
  localparam logic [2:0] KIND_GAP_FILL  = 3'd3;
  localparam logic [2:0] KIND_BEYOND    = 3'd4;
  localparam logic [2:0] KIND_TIMEOUT   = 3'd5;

  localparam logic [1:0] PHASE_FIRST  = 2'd0;
  localparam logic [1:0] PHASE_AGED   = 2'd1;
  localparam logic [1:0] PHASE_DRAIN  = 2'd2;

  // Slot masks in sequence order
  // Each rotation keeps half of a double-width shift.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] rotate_down(logic [15:0] value, logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {value, value} >> amount;
    return doubled[15:0];
  endfunction

  function automatic logic [15:0] rotate_up(logic [15:0] value, logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {value, value} << amount;
    return doubled[31:16];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Lowest set bit, as a group of four and a bit within it, so the encoder stays a few levels
  // deep. A group with none of its lower three bits set gives its top bit.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] lowest_in_group(logic [2:0] value);
    return {~value[0] & ~value[1], ~value[0] & (value[1] | ~value[2])};
  endfunction

  function automatic logic [3:0] lowest_set(logic [15:0] value);
    logic [3:0] any;
    logic [1:0] group;
    logic [3:0] nibble;
    for (int g = 0; g < 4; g++) begin
      any[g] = |value[4 * g +: 4];
    end
    group  = lowest_in_group(any[2:0]);
    nibble = value[4 * group +: 4];
    return {group, lowest_in_group(nibble[2:0])};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A set bit above the lowest clear one, with the bits below each position ANDed as a prefix
  function automatic logic set_above_hole(logic [15:0] value);
    logic [15:0] all_below;
    all_below[0] = 1'b1;
    for (int i = 1; i < 16; i++) begin
      all_below[i] = all_below[i - 1] & value[i - 1];
    end
    return |(value & ~all_below);
  endfunction

  // Positions below a count, one comparison a bit
  function automatic logic [15:0] below(logic [4:0] count);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = 5'(i) < count;
    end
    return mask;
  endfunction

  // Pipeline movement
  // Each stage moves when the next one can take its item, and the chain starts at CTX, whose
  // leave condition comes from flops.
  logic         in_valid;
  logic         rd_valid;
  logic         ca_valid;
  logic         cb_valid;
  logic         ctx_valid;
  logic         ctx_leave;
  logic         ctx_accept;
  logic         cb_go;
  logic         cb_accept;
  logic         ca_go;
  logic         ca_accept;
  logic         rd_accept;
  logic         in_free;
  logic         hazard;
  logic         read_hazard;
  logic         rd_go;
  logic         cb_ready;

  assign ctx_accept = ~ctx_valid | ctx_leave;
  assign cb_go      = cb_valid & ctx_accept & cb_ready;
  assign cb_accept  = ~cb_valid | cb_go;
  assign ca_go      = ca_valid & cb_accept & ~hazard;
  assign ca_accept  = ~ca_valid | ca_go;
  assign rd_go      = rd_valid & ca_accept & ~read_hazard;
  assign rd_accept  = ~rd_valid | rd_go;
  assign in_free    = ~in_valid | rd_accept;

  // Bank input and spare entry
  // The spare entry takes a descriptor granted while IN cannot move, so the crossbar sees an
  // acceptance that comes straight from a flop.
  logic         in_command;
  logic [121:0] in_data;
  logic         spare_valid;
  logic         spare_command;
  logic [121:0] spare_data;
  logic         take;
  logic [121:0] take_data;
  logic         in_clock;
  logic         spare_clock;

  assign command_taken = ~spare_valid & command_valid & ~clearing;
  assign port_accept   = ~spare_valid & ~command_valid & ~clearing;
  assign take          = command_taken | port_valid;

  always_comb begin
    take_data = port_descriptor;
    if (command_taken) begin
      take_data        = '0;
      take_data[73:66] = command_flow[7:0];
      take_data[45:25] = command_stamp;
      take_data[4]     = command_flow[8];
      take_data[3:0]   = command_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_command    <= 1'b0;
      spare_valid   <= 1'b0;
      spare_command <= 1'b0;
    end else begin
      if (in_free) begin
        in_valid   <= spare_valid | take;
        in_command <= spare_valid ? spare_command : command_taken;
      end
      spare_valid <= ~in_free & (spare_valid | take);
      if (!in_free && take) begin
        spare_command <= command_taken;
      end
    end
  end

  clock_gate u_in_gate (
    .clk     (clk),
    .enable  (in_free & (spare_valid | take)),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= spare_valid ? spare_data : take_data;
  end

  clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (~in_free & take),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= take_data;
  end

  // RD stage
  logic         rd_command;
  logic [121:0] rd_data;
  logic         rd_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_command <= 1'b0;
    end else if (rd_accept) begin
      rd_valid   <= in_valid;
      rd_command <= in_command;
    end
  end

  clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (rd_accept & in_valid),
    .scan_en (scan_en),
    .gclk    (rd_clock)
  );

  always_ff @(posedge rd_clock) begin
    rd_data <= in_data;
  end

  // CA stage
  logic         ca_command;
  logic [121:0] ca_data;
  logic         ca_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ca_valid   <= 1'b0;
      ca_command <= 1'b0;
    end else if (ca_accept) begin
      ca_valid   <= rd_go;
      ca_command <= rd_command;
    end
  end

  clock_gate u_ca_gate (
    .clk     (clk),
    .enable  (rd_go),
    .scan_en (scan_en),
    .gclk    (ca_clock)
  );

  always_ff @(posedge ca_clock) begin
    ca_data <= rd_data;
  end

  // Flow table macros
  // The macros read the set of the item that RD holds in the next cycle, so RD reads its own set
  // again while it waits and its data is fresh in the cycle it moves on. Every write carries the
  // whole set word, which is current because no other write to the set can come between CA and
  // the write, so the mask is all ones and needs no fanout tree.
  logic [7:0]   in_set;
  logic [7:0]   rd_set;
  logic [7:0]   ca_set;
  logic [7:0]   read_set;
  logic         read_enable;
  logic [63:0]  flow_rdata_low;
  logic [63:0]  flow_rdata_high;

  logic         flow_write;
  logic [7:0]   flow_write_set;
  logic [63:0]  flow_write_word;
  logic         flow_write_low;
  logic         flow_write_high;
  logic [6:0]   flow_write_address;
  logic [63:0]  flow_write_data;

  assign in_set      = in_data[73:66];
  assign rd_set      = rd_data[73:66];
  assign ca_set      = ca_data[73:66];
  assign read_set    = rd_accept ? in_set : rd_set;
  assign read_enable = ~clearing & (rd_accept ? in_valid : 1'b1);

  assign flow_write_low     = clearing | (flow_write & ~flow_write_set[7]);
  assign flow_write_high    = clearing | (flow_write & flow_write_set[7]);
  assign flow_write_address = clearing ? clear_address : flow_write_set[6:0];
  assign flow_write_data    = clearing ? 64'h0 : flow_write_word;

  sram_128x64 u_flow_low (
    .clk   (clk),
    .ren   (read_enable & ~read_set[7]),
    .raddr (read_set[6:0]),
    .rdata (flow_rdata_low),
    .wen   (flow_write_low),
    .waddr (flow_write_address),
    .wmask ({64{1'b1}}),
    .wdata (flow_write_data)
  );

  sram_128x64 u_flow_high (
    .clk   (clk),
    .ren   (read_enable & read_set[7]),
    .raddr (read_set[6:0]),
    .rdata (flow_rdata_high),
    .wen   (flow_write_high),
    .waddr (flow_write_address),
    .wmask ({64{1'b1}}),
    .wdata (flow_write_data)
  );

  // Set word and word bypass
  // The set word is registered at the macro output and always holds every write to its set, so
  // CA starts from flops. The write made at the edge of the read, for which the macro returns X
  // for both halves, is W1 while the word is loaded, so it replaces the macro data there. RD
  // does not move on at an edge where its set may be written, and a write made while CA holds is
  // forwarded into the set word.
  logic [63:0]  set_word;
  logic         set_word_clock;
  logic [7:0]   w1_set;
  logic [63:0]  w1_word;
  logic         w1_valid;
  logic         load_w1;
  logic         forward;

  assign load_w1 = w1_valid & (w1_set == rd_set);
  assign forward = flow_write & (ca_set == flow_write_set);

  clock_gate u_set_word_gate (
    .clk     (clk),
    .enable  (ca_accept ? rd_valid : forward),
    .scan_en (scan_en),
    .gclk    (set_word_clock)
  );

  always_ff @(posedge set_word_clock) begin
    if (!ca_accept) begin
      set_word <= flow_write_word;
    end else if (load_w1) begin
      set_word <= w1_word;
    end else if (rd_set[7]) begin
      set_word <= flow_rdata_high;
    end else begin
      set_word <= flow_rdata_low;
    end
  end

  // Tag match and sequence distances
  logic [31:0]  ca_way0;
  logic [31:0]  ca_way1;
  logic [15:0]  ca_sequence;
  logic [9:0]   ca_tag;
  logic         ca_hit0;
  logic         ca_hit1;
  logic [15:0]  distance0;
  logic [15:0]  distance1;
  logic [2:0]   range0;
  logic [2:0]   range1;
  logic [2:0]   range_new;

  assign ca_way0     = set_word[31:0];
  assign ca_way1     = set_word[63:32];
  assign ca_sequence = ca_data[61:46];
  assign ca_tag      = ca_data[83:74];
  assign ca_hit0     = ca_way0[31] & (ca_way0[30:21] == ca_tag);
  assign ca_hit1     = ca_way1[31] & (ca_way1[30:21] == ca_tag);
  assign distance0   = ca_sequence - ca_way0[20:5];
  assign distance1   = ca_sequence - ca_way1[20:5];

  // Range of a distance as late, 1 to 16 ahead and equal, from bit 2 down. None of them set
  // means 17 to 32,767 ahead.
  function automatic logic [2:0] distance_range(logic [15:0] distance, logic equal);
    logic near;
    logic window;
    near   = distance[15:5] == 11'd0;
    window = near & (distance[4] ? (distance[3:0] == 4'd0) : (distance[3:0] != 4'd0));
    return {distance[15], window, equal};
  endfunction

  // Expected number plus one of each way, for a command's run and a beyond drain's base
  logic [15:0]  next0;
  logic [15:0]  next1;

  assign next0 = ca_way0[20:5] + 16'd1;
  assign next1 = ca_way1[20:5] + 16'd1;

  assign range0    = distance_range(distance0, ca_sequence == ca_way0[20:5]);
  assign range1    = distance_range(distance1, ca_sequence == ca_way1[20:5]);
  assign range_new = distance_range(ca_sequence, ca_sequence == 16'd0);

  // Timeout command check
  logic [5:0]   command_state;
  logic         command_match;

  assign command_state = ca_data[4] ? {ca_way1[31], ca_way1[4:0]} : {ca_way0[31], ca_way0[4:0]};
  assign command_match = command_state == {2'b11, ca_data[3:0]};

  // Context read request
  // CA asks for the context of the matching way as it moves into CB, whatever the distance, so
  // the request path stays a tag match deep. A command that no longer matches is dropped here.
  logic         ca_wants_context;
  logic         ca_drop;
  logic         cb_retry;
  logic [3:0]   cb_index;

  assign ca_wants_context = ca_command ? command_match :
                            ((ca_hit0 & ca_way0[4]) | (ca_hit1 & ca_way1[4]));
  assign ca_drop          = ca_command & ~command_match;

  assign context_read_request = ca_go & ca_wants_context;
  assign context_read_retry   = cb_retry;
  assign context_read_index   = ca_command ? ca_data[3:0] : (ca_hit0 ? ca_way0[3:0] : ca_way1[3:0]);
  assign context_retry_index  = cb_index;

  // CB stage
  logic         cb_command;
  logic [121:0] cb_data;
  logic [63:0]  cb_word;
  logic         cb_hit0;
  logic         cb_hit1;
  logic [2:0]   cb_range0;
  logic [2:0]   cb_range1;
  logic [2:0]   cb_range_new;
  logic [15:0]  cb_sequence_next;
  logic [15:0]  cb_next0;
  logic [15:0]  cb_next1;
  logic         cb_wants_context;
  logic         cb_may_write;
  logic         ca_may_write;
  logic         cb_clock;

  // A hit that stages into its context or is late leaves the entry alone. A command writes
  // nothing in CB, but its run commits later, so it counts as a writer.
  assign ca_may_write = ca_command |
                        ~(ca_hit0 ? ((range0[1] & ca_way0[4]) | range0[2]) :
                                    (ca_hit1 & ((range1[1] & ca_way1[4]) | range1[2])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
    end else if (cb_accept) begin
      cb_valid <= ca_go & ~ca_drop;
    end
  end

  clock_gate u_cb_gate (
    .clk     (clk),
    .enable  (ca_go),
    .scan_en (scan_en),
    .gclk    (cb_clock)
  );

  always_ff @(posedge cb_clock) begin
    cb_command       <= ca_command;
    cb_data          <= ca_data;
    cb_word          <= set_word;
    cb_hit0          <= ca_hit0;
    cb_hit1          <= ca_hit1;
    cb_range0        <= range0;
    cb_range1        <= range1;
    cb_range_new     <= range_new;
    cb_sequence_next <= ca_sequence + 16'd1;
    cb_next0         <= next0;
    cb_next1         <= next1;
    cb_wants_context <= ca_wants_context;
    cb_may_write     <= ca_may_write;
    cb_index         <= context_read_index;
  end

  // Hazards
  // A descriptor in CA waits while the item in CB may write its set, or while CTX holds a run of
  // its set whose flow entry is not yet committed. A descriptor in RD waits on the same terms,
  // so that no write to its set comes at the edge that loads its set word. The set comparisons
  // are made a cycle ahead.
  logic         ctx_commit_due;
  logic         same_as_cb;
  logic         same_as_ctx;
  logic         read_same_as_cb;
  logic         read_same_as_ctx;
  logic [7:0]   cb_set;
  logic [7:0]   ctx_set;

  assign cb_set = cb_data[73:66];

  always_ff @(posedge clk) begin
    if (ca_accept) begin
      same_as_cb  <= cb_accept ? (rd_set == ca_set) : (rd_set == cb_set);
      same_as_ctx <= ctx_accept ? (rd_set == cb_set) : (rd_set == ctx_set);
    end else begin
      same_as_cb  <= ca_set == cb_set;
      same_as_ctx <= ctx_accept ? (ca_set == cb_set) : (ca_set == ctx_set);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      read_same_as_cb  <= cb_accept ? (in_set == ca_set) : (in_set == cb_set);
      read_same_as_ctx <= ctx_accept ? (in_set == cb_set) : (in_set == ctx_set);
    end else begin
      read_same_as_cb  <= cb_accept ? (rd_set == ca_set) : (rd_set == cb_set);
      read_same_as_ctx <= ctx_accept ? (rd_set == cb_set) : (rd_set == ctx_set);
    end
  end

  assign hazard      = (cb_valid & cb_may_write & same_as_cb) | (ctx_commit_due & same_as_ctx);
  assign read_hazard = (cb_valid & cb_may_write & read_same_as_cb) | (ctx_commit_due & read_same_as_ctx);

  // Way of the hit and the miss target
  logic [31:0]  cb_way0;
  logic [31:0]  cb_way1;
  logic         hit;
  logic         hit_way;
  logic [20:0]  hit_entry;
  logic [2:0]   hit_range;
  logic         context_on;
  logic         victim;
  logic         both_replaceable;
  logic         target_found;
  logic         target_way;

  assign cb_way0          = cb_word[31:0];
  assign cb_way1          = cb_word[63:32];
  assign hit              = cb_hit0 | cb_hit1;
  assign hit_way          = ~cb_hit0;
  assign hit_entry        = cb_hit0 ? cb_way0[20:0] : cb_way1[20:0];
  assign hit_range        = cb_hit0 ? cb_range0 : cb_range1;
  assign context_on       = hit_entry[4];
  assign both_replaceable = cb_way0[31] & cb_way1[31] & ~cb_way0[4] & ~cb_way1[4];

  always_comb begin
    target_found = 1'b1;
    target_way   = 1'b0;
    if (!cb_way0[31]) begin
      target_way = 1'b0;
    end else if (!cb_way1[31]) begin
      target_way = 1'b1;
    end else if (both_replaceable) begin
      target_way = victim;
    end else if (!cb_way0[4]) begin
      target_way = 1'b0;
    end else if (!cb_way1[4]) begin
      target_way = 1'b1;
    end else begin
      target_found = 1'b0;
    end
  end

  // Free context
  // Contexts are released only in cycles where CB cannot allocate, so the mask is exact.
  logic [15:0]  active;
  logic [3:0]   free_index;
  logic         free_available;

  assign free_available = ~&active;
  assign free_index     = lowest_set(~active);

  // Classification
  logic [2:0]   range_used;
  logic         write_entry;
  logic         entry_way;
  logic [2:0]   kind;
  logic [2:0]   status;
  logic         gap;
  logic         allocate;
  logic         flip_victim;
  logic         take_next;
  logic         keep_expected;
  logic         clear_context;

  assign range_used  = hit ? hit_range : cb_range_new;

  always_comb begin
    write_entry   = 1'b0;
    entry_way     = hit ? hit_way : target_way;
    kind          = KIND_DELIVER;
    status        = 3'd0;
    gap           = 1'b0;
    allocate      = 1'b0;
    flip_victim   = 1'b0;
    take_next     = 1'b0;
    keep_expected = 1'b0;
    clear_context = 1'b0;
    if (cb_command) begin
      kind = KIND_TIMEOUT;
    end else if (!hit && !target_found) begin
      status = 3'd4;
    end else begin
      write_entry = 1'b1;
      flip_victim = ~hit & both_replaceable;
      if (range_used[0]) begin
        take_next = 1'b1;
        kind      = (hit & context_on) ? KIND_GAP_FILL : KIND_DELIVER;
      end else if (range_used[1]) begin
        if (hit && context_on) begin
          write_entry = 1'b0;
          kind        = KIND_STAGE;
        end else if (free_available) begin
          allocate      = 1'b1;
          keep_expected = 1'b1;
          kind          = KIND_STAGE_NEW;
        end else begin
          take_next = 1'b1;
          status    = 3'd5;
        end
      end else if (range_used[2] && hit) begin
        write_entry = 1'b0;
        status      = 3'd1;
      end else if (!hit) begin
        take_next = 1'b1;
        status    = 3'd6;
      end else begin
        take_next     = 1'b1;
        clear_context = 1'b1;
        if (context_on) begin
          kind = KIND_BEYOND;
        end else begin
          status = 3'd3;
          gap    = 1'b1;
        end
      end
    end
  end

  // New flow entry
  // A miss starts from expected number 0, so a stage into a new context keeps 0 there.
  logic [15:0]  new_expected;
  logic [4:0]   new_context;
  logic [31:0]  new_entry;
  logic [63:0]  new_word;

  always_comb begin
    if (take_next) begin
      new_expected = cb_sequence_next;
    end else if (keep_expected && hit) begin
      new_expected = hit_entry[20:5];
    end else begin
      new_expected = 16'd0;
    end
    if (allocate) begin
      new_context = {1'b1, free_index};
    end else if (clear_context || !hit) begin
      new_context = 5'd0;
    end else begin
      new_context = hit_entry[4:0];
    end
  end

  assign new_entry = {1'b1, cb_data[83:74], new_expected, new_context};
  assign new_word  = entry_way ? {new_entry, cb_way0} : {cb_way1, new_entry};

  // Context word of the item in CB
  // The word arrives in the cycle after the grant and is registered. When CTX writes the same
  // context at an edge where CB holds, the written word replaces the one CB holds, since the
  // read was sampled before that write.
  logic         cb_data_now;
  logic         context_write_early;
  logic [45:0]  decision_word;
  logic         cb_has_context;
  logic [45:0]  cb_context;
  logic         cb_fold;
  logic         cb_context_clock;

  assign cb_ready = ~cb_wants_context | cb_has_context | cb_data_now;
  assign cb_retry = cb_valid & cb_wants_context & ~cb_has_context & ~cb_data_now;
  assign cb_fold  = cb_wants_context & context_write_early & (context_write_index == cb_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_data_now    <= 1'b0;
      cb_has_context <= 1'b0;
    end else begin
      cb_data_now <= (context_read_request | context_read_retry) & context_read_grant;
      if (cb_accept) begin
        cb_has_context <= 1'b0;
      end else if (cb_fold || cb_data_now) begin
        cb_has_context <= 1'b1;
      end
    end
  end

  clock_gate u_cb_context_gate (
    .clk     (clk),
    .enable  (cb_valid & ~cb_go & (cb_fold | cb_data_now)),
    .scan_en (scan_en),
    .gclk    (cb_context_clock)
  );

  always_ff @(posedge cb_context_clock) begin
    cb_context <= cb_fold ? decision_word : context_read_word;
  end

  // CTX stage
  // CTX decides from flops alone. When an item loads, its bitmap is rotated so that bit 0 is the
  // slot of the expected number plus one, the slot of its own number is tested, and what its
  // decision will need (FIFO room, the WRC port, or a run) is registered with it.
  logic         is_stage;
  logic         is_stage_new;
  logic         is_gap_fill;
  logic         is_beyond;
  logic         is_timeout;
  logic [2:0]   ctx_status;
  logic         ctx_gap;
  logic [121:0] ctx_data;
  logic [3:0]   ctx_index;
  logic         ctx_way;
  logic [63:0]  ctx_word;
  logic [15:0]  ctx_next;
  logic [11:0]  ctx_next_high;
  logic [45:0]  ctx_context;
  logic [15:0]  rotated;
  logic         ends_at_decision;
  logic         needs_room;
  logic         needs_write;
  logic         writes_slot;
  logic         starts_run;
  logic [1:0]   ctx_phase;
  logic [3:0]   ctx_first;
  logic         ctx_rebased;
  logic         ctx_expired;
  logic         ctx_clock;
  logic         ctx_context_clock;

  // Expected number plus one of the matching way, or of the command's way
  logic [15:0]  way_next;

  assign way_next = (cb_command ? cb_data[4] : ~cb_hit0) ? cb_next1 : cb_next0;

  // Context word and bitmap tests of the item that enters CTX
  logic [45:0]  load_context;
  logic [15:0]  load_bitmap;
  logic [15:0]  load_rotated;
  logic         load_taken;

  always_comb begin
    if (cb_fold) begin
      load_context = decision_word;
    end else if (cb_data_now) begin
      load_context = context_read_word;
    end else begin
      load_context = cb_context;
    end
  end

  assign load_bitmap  = load_context[15:0];
  assign load_rotated = rotate_down(load_bitmap, way_next[3:0]);
  assign load_taken   = load_bitmap[cb_data[49:46]];

  // Timeout command
  // A command goes on only if the context still holds the timestamp that the scan found expired.
  // A gap fill or a run that moved the timestamp since then cancels it, because a new timestamp
  // is younger than the smallest legal limit when the command gets here. The command spends its
  // first CTX cycle on this test and on finding its lowest staged number, its second on moving
  // its base there, so that its run starts at bit 0 like a gap fill's, and decides in the third.
  logic         age_step;
  logic         rebase_step;
  logic [3:0]   first_staged;
  logic [4:0]   rebased_low;

  assign first_staged = lowest_set(rotated);
  assign rebased_low  = {1'b0, ctx_next[3:0]} + {1'b0, ctx_first};

  clock_gate u_ctx_gate (
    .clk     (clk),
    .enable  (cb_go | age_step | rebase_step),
    .scan_en (scan_en),
    .gclk    (ctx_clock)
  );

  always_ff @(posedge ctx_clock) begin
    if (cb_go) begin
      is_stage     <= kind == KIND_STAGE;
      is_stage_new <= kind == KIND_STAGE_NEW;
      is_gap_fill  <= kind == KIND_GAP_FILL;
      is_beyond    <= kind == KIND_BEYOND;
      is_timeout   <= kind == KIND_TIMEOUT;
      ctx_status   <= status;
      ctx_gap      <= gap;
      ctx_data     <= cb_data;
      ctx_index    <= cb_command ? cb_data[3:0] : (allocate ? free_index : hit_entry[3:0]);
      ctx_way      <= cb_command ? cb_data[4] : entry_way;
      ctx_word     <= write_entry ? new_word : cb_word;
      ctx_next      <= way_next;
      ctx_next_high <= way_next[15:4] + 12'd1;
      ctx_rebased   <= 1'b0;
    end else if (age_step) begin
      ctx_first     <= first_staged;
      ctx_expired   <= (|ctx_context[15:0]) & (ctx_context[45:25] == ctx_data[45:25]);
    end else begin
      ctx_rebased   <= 1'b1;
      ctx_next      <= {(rebased_low[4] ? ctx_next_high : ctx_next[15:4]), rebased_low[3:0]};
      if (rebased_low[4]) begin
        ctx_next_high <= ctx_next_high + 12'd1;
      end
    end
  end

  // A deliver, a duplicate and a gap fill whose next slot is empty need room for their push, and
  // a slot write and that gap fill need the WRC port. A gap fill with its next slot taken starts
  // a run instead.
  logic         stage_free;

  assign stage_free = (kind == KIND_STAGE) & ~load_taken;

  always_ff @(posedge ctx_clock) begin
    if (cb_go) begin
      ends_at_decision <= (kind == KIND_DELIVER) | (kind == KIND_STAGE) | (kind == KIND_STAGE_NEW) |
                          ((kind == KIND_GAP_FILL) & ~load_rotated[0]);
      needs_room       <= (kind == KIND_DELIVER) | ((kind == KIND_STAGE) & load_taken) |
                          ((kind == KIND_GAP_FILL) & ~load_rotated[0]);
      needs_write      <= stage_free | (kind == KIND_STAGE_NEW) | ((kind == KIND_GAP_FILL) & ~load_rotated[0]);
      writes_slot      <= stage_free | (kind == KIND_STAGE_NEW);
      starts_run       <= (kind == KIND_GAP_FILL) & load_rotated[0];
    end
  end

  clock_gate u_ctx_context_gate (
    .clk     (clk),
    .enable  ((cb_go & cb_wants_context) | rebase_step),
    .scan_en (scan_en),
    .gclk    (ctx_context_clock)
  );

  always_ff @(posedge ctx_context_clock) begin
    if (cb_go) begin
      ctx_context <= load_context;
      rotated     <= load_rotated;
    end else begin
      rotated     <= rotated >> ctx_first;
    end
  end

  // Room in the bank FIFO, and its write port
  logic         slot_read_pending;
  logic         room_one;
  logic         room_two;
  logic         room_read;

  assign room_one  = ~slot_read_pending & (fifo_count != 3'd4);
  assign room_two  = ~slot_read_pending & (fifo_count <= 3'd2);
  assign room_read = (fifo_count <= 3'd2) | ((fifo_count == 3'd3) & ~slot_read_pending);

  // Drain engine state
  logic         drain_active;
  logic         drain_more;
  logic         drain_issue;

  // CTX decisions
  logic         deciding;
  logic         aged;
  logic         draining;
  logic         write_ready;
  logic         decision_ends;
  logic         run_start;
  logic         beyond_start;
  logic         beyond_push;
  logic         slot_write;
  logic         first_slot_read;
  logic         ctx_push;
  logic         commit_select;
  logic         commit_leaves;
  logic         engine_ends;
  logic         release_context;

  assign deciding       = ctx_valid & (ctx_phase == PHASE_FIRST);
  assign aged           = ctx_valid & (ctx_phase == PHASE_AGED);
  assign draining       = ctx_valid & (ctx_phase == PHASE_DRAIN);
  assign write_ready    = context_write_ready;

  assign decision_ends   = deciding & ends_at_decision & (~needs_room | room_one) & (~needs_write | write_ready);
  assign age_step        = deciding & is_timeout;
  assign rebase_step     = aged & ~ctx_rebased;
  assign run_start       = write_ready & ((deciding & starts_run & room_two) |
                                          (aged & ctx_rebased & ctx_expired & room_read));
  assign beyond_start    = deciding & is_beyond;
  assign beyond_push     = draining & is_beyond & ~drain_active & room_one;
  assign slot_write      = decision_ends & writes_slot;
  assign first_slot_read = run_start;
  assign ctx_push        = (decision_ends & needs_room) | (run_start & is_gap_fill) | beyond_push;

  assign engine_ends = ~drain_active | (room_read & ~drain_more);

  assign ctx_leave = decision_ends |
                     (aged & ctx_rebased & ~ctx_expired) |
                     (draining & ~is_beyond & engine_ends) |
                     beyond_push;

  // A run commits its flow entry at its start, in a cycle where CTX does not leave, so CB
  // never writes at the same edge.
  assign ctx_commit_due = (deciding & starts_run) | (ctx_valid & is_timeout & ~draining);
  assign commit_select  = (deciding & starts_run) | (aged & ctx_rebased & ctx_expired);

  assign release_context = beyond_start | (run_start & ~commit_leaves);
  assign stage_event     = slot_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      ctx_phase <= PHASE_FIRST;
    end else if (ctx_accept) begin
      ctx_valid <= cb_go;
      ctx_phase <= PHASE_FIRST;
    end else if (age_step) begin
      ctx_phase <= PHASE_AGED;
    end else if (run_start || beyond_start) begin
      ctx_phase <= PHASE_DRAIN;
    end
  end

  // Run set-up and commit
  // A gap-fill or timeout run is the unbroken line of staged slots from bit 0 of the rotated
  // bitmap up to the next hole. In the cycle it starts, CTX reads its first slot, commits the
  // flow entry and context, and loads the engine with the rest of the line. The new expected
  // number is the expected number plus one plus the hole's position, added on the low four bits
  // with the upper part plus one ready. A beyond run reads every staged slot in sequence order,
  // with the gap bit on the first after each hole.
  logic [3:0]   run_base;
  logic [15:0]  hole_candidates;
  logic [4:0]   run_hole;
  logic [15:0]  run_mask;
  logic [15:0]  run_left;
  logic [15:0]  left_rotated;
  logic [4:0]   commit_low;
  logic [15:0]  commit_expected;
  logic [15:0]  commit_remaining;

  assign run_base         = ctx_next[3:0];
  assign hole_candidates  = ~rotated;
  assign run_hole         = (|hole_candidates) ? {1'b0, lowest_set(hole_candidates)} : 5'd16;
  assign run_mask         = rotated & below(run_hole);
  assign run_left         = run_mask & ~16'd1;
  assign left_rotated     = rotated & ~run_mask;
  assign commit_leaves    = set_above_hole(rotated);
  assign commit_low       = {1'b0, run_base} + run_hole;
  assign commit_expected  = {(commit_low[4] ? ctx_next_high : ctx_next[15:4]), commit_low[3:0]};
  assign commit_remaining = rotate_up(left_rotated, run_base);

  // Drain engine
  // The engine keeps the slots still to read in sequence order from its base. The position of the
  // lowest one and whether more than one is left are worked out a cycle ahead.
  logic [15:0]  drain_left;
  logic [3:0]   drain_offset;
  logic [3:0]   drain_base;
  logic [15:0]  drain_gaps;
  logic         drain_timeout;
  logic [15:0]  left_next;
  logic [15:0]  beyond_gaps;
  logic         engine_load;

  assign drain_issue = drain_active & room_read;
  assign left_next   = drain_left & (drain_left - 16'd1);
  assign beyond_gaps = rotated & ~{rotated[14:0], 1'b0};
  assign engine_load = run_start | beyond_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_more   <= 1'b0;
    end else if (run_start) begin
      drain_active <= run_hole >= 5'd2;
      drain_more   <= run_hole >= 5'd3;
    end else if (beyond_start) begin
      drain_active <= |rotated;
      drain_more   <= |(rotated & (rotated - 16'd1));
    end else if (drain_issue) begin
      drain_active <= drain_more;
      drain_more   <= |(left_next & (left_next - 16'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      drain_base    <= run_base;
      drain_timeout <= is_timeout;
      if (run_start) begin
        drain_left   <= run_left;
        drain_offset <= 4'd1;
        drain_gaps   <= 16'd0;
      end else begin
        drain_left   <= rotated;
        drain_offset <= first_staged;
        drain_gaps   <= beyond_gaps;
      end
    end else if (drain_issue) begin
      drain_left   <= left_next;
      drain_offset <= lowest_set(left_next);
    end
  end

  // Commit of a run's flow entry and context
  logic [31:0]  commit_entry;
  logic [63:0]  commit_word;

  assign commit_entry = {(ctx_way ? ctx_word[63:53] : ctx_word[31:21]), commit_expected, commit_leaves, ctx_index};
  assign commit_word  = ctx_way ? {commit_entry, ctx_word[31:0]} : {ctx_word[63:32], commit_entry};

  // Context write into WRC
  logic [15:0]  bitmap;
  logic [3:0]   slot_number;
  logic [15:0]  slot_bit;

  assign bitmap      = ctx_context[15:0];
  assign slot_number = ctx_data[49:46];
  assign slot_bit    = 16'd1 << slot_number;

  // A run that leaves nothing releases its context instead of writing it. A run's commit is
  // never folded into CB, because the only items that want its context are of its own flow,
  // and they wait in CA until the commit is made.
  assign context_write_valid = (decision_ends & needs_write) | (run_start & commit_leaves);
  assign context_write_early = decision_ends & needs_write;

  always_comb begin
    decision_word = ctx_context;
    if (is_stage_new) begin
      decision_word = {timebase, ctx_way, ctx_set, slot_bit};
    end else if (is_stage) begin
      decision_word[15:0] = bitmap | slot_bit;
    end else begin
      decision_word[45:25] = timebase;
    end
  end

  assign context_write_word = commit_select ? {timebase, ctx_way, ctx_set, commit_remaining} : decision_word;

  assign context_write_index = ctx_index;

  // Active contexts and replacement pointer
  logic [15:0]  allocate_bit;
  logic [15:0]  release_bit;

  assign allocate_bit = (cb_go & allocate) ? (16'd1 << free_index) : 16'd0;
  assign release_bit  = release_context ? (16'd1 << ctx_index) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      victim <= 1'b0;
    end else begin
      active <= (active & ~release_bit) | allocate_bit;
      if (cb_go && flip_victim) begin
        victim <= ~victim;
      end
    end
  end

  assign context_active = active;

  // Flow-table write
  // CB writes the set as it moves on, and a run commits through the same port when it starts,
  // in a cycle where CB cannot move. Every write is seen by W1.
  logic         w1_clock;

  assign flow_write      = (cb_go & write_entry) | run_start;
  assign flow_write_set  = commit_select ? ctx_data[73:66] : cb_set;
  assign flow_write_word = commit_select ? commit_word : new_word;
  assign ctx_set         = ctx_data[73:66];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= flow_write;
    end
  end

  clock_gate u_w1_gate (
    .clk     (clk),
    .enable  (flow_write),
    .scan_en (scan_en),
    .gclk    (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_set  <= flow_write_set;
    w1_word <= flow_write_word;
  end


  // Slot macro
  logic         slot_enable;
  logic [7:0]   slot_address;
  logic         read_gap;
  logic         read_timeout;
  // The upper six bits of a slot are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] slot_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slot_enable = drain_issue | first_slot_read | slot_write;

  always_comb begin
    if (drain_issue) begin
      slot_address = {ctx_index, drain_base + drain_offset};
    end else if (first_slot_read) begin
      slot_address = {ctx_index, run_base};
    end else begin
      slot_address = {ctx_index, slot_number};
    end
  end

  sram_256x128 u_slots (
    .clk   (clk),
    .ce    (slot_enable),
    .we    (slot_write),
    .addr  (slot_address),
    .wdata ({6'd0, ctx_data}),
    .rdata (slot_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read_pending <= 1'b0;
    end else begin
      slot_read_pending <= drain_issue | first_slot_read;
    end
    read_gap     <= drain_issue ? drain_gaps[drain_offset] : is_timeout;
    read_timeout <= drain_issue ? drain_timeout : is_timeout;
  end

  // Output into the bank FIFO
  logic [2:0]   push_status;
  logic         push_gap;

  always_comb begin
    push_status = ctx_status;
    push_gap    = ctx_gap;
    if (is_stage) begin
      push_status = 3'd2;
    end else if (is_gap_fill) begin
      push_status = 3'd0;
      push_gap    = 1'b0;
    end else if (is_beyond) begin
      push_status = 3'd3;
      push_gap    = 1'b1;
    end
  end

  assign push_valid = slot_read_pending | ctx_push;

  always_comb begin
    if (slot_read_pending) begin
      push_descriptor = {read_timeout, 1'b1, read_gap, 3'd0, slot_rdata[121:0]};
    end else begin
      push_descriptor = {1'b0, 1'b0, push_gap, push_status, ctx_data};
    end
  end

endmodule
