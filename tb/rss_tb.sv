// Self-checking top-level testbench of rss_top, driven and observed at the pins only
`timescale 1ns / 1ps

module rss_tb;

  // Descriptor status codes and flag bits
  localparam int STATUS_IN_ORDER = 0;
  localparam int STATUS_LATE = 1;
  localparam int STATUS_DUPLICATE = 2;
  localparam int STATUS_BEYOND = 3;
  localparam int STATUS_SET_FULL = 4;
  localparam int STATUS_NO_CONTEXT = 5;
  localparam int STATUS_NEW_FLOW = 6;

  // Ring nodes and registers
  localparam int TOP_NODE = 4;
  localparam int REG_KEY = 'h000;
  localparam int REG_PACKETS = 'h010;
  localparam int REG_TRUNCATED = 'h011;
  localparam int REG_NONIP = 'h012;
  localparam int REG_TABLE = 'h400;
  localparam int REG_TIMEOUT = 'h000;
  localparam int REG_TIMEBASE = 'h001;
  localparam int REG_IN_ORDER = 'h010;
  localparam int REG_STAGED = 'h011;
  localparam int REG_TIMEOUTS = 'h017;
  localparam int TIMEOUT_RESET = 4096;
  localparam int TIMEOUT_MIN = 4096;
  localparam int SCAN_PERIOD = 2048;
  localparam int RING_PASS_CYCLES = 6;

  // Bench sizes
  localparam int MAX_FLOWS = 1024;
  localparam int CASE_BEATS = 16384;
  localparam int CASE_PACKETS = 8192;

  // One packet offered at a port, with the descriptor it must produce
  class rx_packet;
    int unsigned handle;
    int port;
    int flow;
    int seq;
    int order;
    int case_index;
    longint earliest;
    int nbeats;
    bit [255:0] data [];
    bit [31:0] keep [];
    bit [63:0] user;
    int tuple_beat;
    bit [127:0] want;
    bit [127:0] mask;
    int stream;
    bit truncated;
    bit non_ip;
    bit lost;
    bit alternate_valid;
    bit [15:0] alternate_queue;
    longint t_first;
    longint t_tuple;
    longint t_last;
    longint t_out;
    int seen;
    bit [127:0] seen_desc;

    function new();
      handle = 0;
      port = 0;
      flow = -1;
      seq = 0;
      order = -1;
      case_index = -1;
      earliest = 0;
      nbeats = 0;
      user = '0;
      tuple_beat = -1;
      want = '0;
      mask = '1;
      stream = 0;
      truncated = 1'b0;
      non_ip = 1'b0;
      lost = 1'b0;
      alternate_valid = 1'b0;
      alternate_queue = '0;
      t_first = -1;
      t_tuple = -1;
      t_last = -1;
      t_out = -1;
      seen = 0;
      seen_desc = '0;
    endfunction
  endclass

  // A flow as the sender sees it
  typedef struct {
    int l3;
    int protocol;
    bit fragment;
    bit [127:0] source;
    bit [127:0] destination;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] hash;
    int next_seq;
    int slots;
  } flow_t;

  // Run control
  string test_name;
  real period_ns;
  int errors = 0;
  int fail_limit = 50;
  longint watchdog_cycles = 400000;
  int unsigned prng_state = 32'h2545_f491;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Pins
  logic [255:0] rx_tdata [4];
  logic [31:0] rx_tkeep [4];
  logic [63:0] rx_tuser [4];
  logic rx_tvalid [4];
  logic rx_tlast [4];
  wire rx_tready [4];
  wire [127:0] qm_desc [2];
  wire qm_valid [2];
  logic qm_ready [2];
  logic [47:0] ring_in = '0;
  wire [47:0] ring_out;
  wire ring_out_ready;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Pin values for the next cycle. The bench object returns them and only module-level processes
  // write the pins, because Verilator neither orders a class method's writes to module variables
  // against the statements around the call nor always re-evaluates logic downstream of them.
  typedef struct packed {
    logic [3:0][255:0] tdata;
    logic [3:0][31:0] tkeep;
    logic [3:0][63:0] tuser;
    logic [3:0] tvalid;
    logic [3:0] tlast;
    logic [1:0] ready;
    logic rst_n;
  } pins_t;

  typedef struct packed {
    logic rst_n;
    logic [47:0] word;
  } ring_pins_t;

  logic want_rst_n = 1'b0;
  logic want_ring_rst_n = 1'b0;
  int core_pulse = 0;
  bit ring_request = 1'b0;
  bit ring_request_first = 1'b0;
  bit [47:0] ring_request_word = '0;

  rss_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx0_tdata      (rx_tdata[0]),
    .rx0_tkeep      (rx_tkeep[0]),
    .rx0_tuser      (rx_tuser[0]),
    .rx0_tvalid     (rx_tvalid[0]),
    .rx0_tlast      (rx_tlast[0]),
    .rx0_tready     (rx_tready[0]),
    .rx1_tdata      (rx_tdata[1]),
    .rx1_tkeep      (rx_tkeep[1]),
    .rx1_tuser      (rx_tuser[1]),
    .rx1_tvalid     (rx_tvalid[1]),
    .rx1_tlast      (rx_tlast[1]),
    .rx1_tready     (rx_tready[1]),
    .rx2_tdata      (rx_tdata[2]),
    .rx2_tkeep      (rx_tkeep[2]),
    .rx2_tuser      (rx_tuser[2]),
    .rx2_tvalid     (rx_tvalid[2]),
    .rx2_tlast      (rx_tlast[2]),
    .rx2_tready     (rx_tready[2]),
    .rx3_tdata      (rx_tdata[3]),
    .rx3_tkeep      (rx_tkeep[3]),
    .rx3_tuser      (rx_tuser[3]),
    .rx3_tvalid     (rx_tvalid[3]),
    .rx3_tlast      (rx_tlast[3]),
    .rx3_tready     (rx_tready[3]),
    .qm0_desc       (qm_desc[0]),
    .qm0_valid      (qm_valid[0]),
    .qm0_ready      (qm_ready[0]),
    .qm1_desc       (qm_desc[1]),
    .qm1_valid      (qm_valid[1]),
    .qm1_ready      (qm_ready[1]),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generation
  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) == 0 || period_ns <= 0.0) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is offset so that its edges never meet core clock edges
  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
      rx_tuser[p] = '0;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
    end
    qm_ready[0] = 1'b1;
    qm_ready[1] = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Bench state

  // Checks that four-state simulators can fail
  bit known_checks = 1'b0;

  // Scoreboard
  bit check_staged = 1'b1;
  int check_mode = 0;
  rx_packet by_handle [int unsigned];
  int unsigned flow_order [MAX_FLOWS][$];
  bit flow_checked [MAX_FLOWS];
  int unsigned flow_received [MAX_FLOWS][$];
  longint expected_total = 0;
  longint delivered_total = 0;
  longint lost_total = 0;
  int unsigned status_count [8];
  int unsigned staged_count = 0;
  int unsigned timeout_count = 0;
  int unsigned port_packets [4];
  int unsigned port_truncated [4];
  int unsigned port_non_ip [4];

  // Case sets: every bank's descriptors leave in file order
  bit [131:0] bank_expect [4][$];
  int case_index_of [int unsigned];
  int case_received [CASE_PACKETS];
  int case_expected [CASE_PACKETS];

  // Receive port drivers
  rx_packet port_queue [4][$];
  int beat_index [4];
  bit offered [4];
  bit port_abort [4];
  longint port_first_count [4];
  bit port_hold [4];
  int port_gap_percent = 0;
  bit idle_noise = 1'b0;
  rx_packet order_queue [$];
  int next_order = 0;
  int coupling_base = 0;
  int coupling_window = 0;

  // Measurement window of the workload
  longint window_start = -1;
  longint window_end = -1;
  longint window_frames [4];
  longint window_descriptors = 0;
  longint window_delivered [4];

  // First-phase check: tready may not fall while a port still has first-phase slots to start
  bit tready_watch = 1'b0;
  bit tready_always = 1'b0;
  bit tready_low_seen = 1'b0;
  longint tready_watch_until [4];
  bit tready_fell [4];

  // Cycles after a refused transfer, in which the timebase stands still
  longint refused_cycles = 0;
  bit refused_last = 1'b0;

  // Banks of the descriptors on each stream, while logging
  bit stream_log_on = 1'b0;
  int stream_log [2][$];

  // Descriptor stream ready: 0 always, 1 held low, 2 random with qm_duty percent, 3 high for one
  // cycle in every qm_period
  int qm_mode [2];
  int qm_duty [2];
  int qm_period = 100;

  // Core reset windows
  longint core_fall_edge = 0;
  longint core_rise_edge = -1;
  longint tready_rise_edge [4];
  bit reset_window_failed = 1'b0;
  realtime core_release_time = 0;

  // Sprayed traffic
  bit spray_on = 1'b0;
  int spray_flow_base = 0;
  int spray_flows = 0;
  int spray_slot = 0;
  int spray_depth = 4;
  int spray_skew [4];
  longint spray_start = 0;
  real spray_cycles_per_frame = 3.36;
  int spray_fast_after = 0;

  // Case sequencer
  rx_packet case_packets [$];
  int case_idle [CASE_PACKETS];
  bit case_wait [CASE_PACKETS];
  longint case_prior_expected [CASE_PACKETS];
  bit case_active = 1'b0;
  int case_next = 0;
  longint case_prior_received = 0;
  longint case_wait_since = -1;

  // Configuration ring host
  bit ring_trace = 1'b0;
  bit rx_trace = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_returned = 1'b0;
  bit [47:0] ring_sent_word = '0;
  bit [47:0] ring_return_word = '0;
  longint ring_return_edge = 0;
  longint ring_sample_edge = 0;
  int ring_latency = 0;
  bit ring_monitor_on = 1'b0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -1;
  longint ring_ready_rise_edge = -1;
  realtime ring_ready_rise_time = 0;
  bit ring_window_failed = 1'b0;
  realtime ring_return_time = 0;

  // Core cycles at which ring words pass the pins
  longint ring_in_cycle = -1;
  longint ring_out_cycle = -1;
  int ring_out_count = 0;
  bit [15:0] ring_watch_header = '0;
  bit ring_watch_seen = 1'b0;

  // All bench procedures are methods of one object, which Verilator compiles as separate
  // functions instead of inlining them at every call.
  class bench;

    // ---------------------------------------------------------------------------------------------
    // Initial state, set explicitly because gate-level runs start variables at random values

    function automatic void initialize();
      for (int f = 0; f < MAX_FLOWS; f++) flow_checked[f] = 1'b0;
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++) begin
          table_word[p][w] = '0;
          table_known[p][w] = 1'b0;
          table_pending[p][w] = 1'b0;
        end
      for (int i = 0; i < CASE_PACKETS; i++) begin
        case_received[i] = 0;
        case_expected[i] = 0;
        case_idle[i] = 0;
        case_wait[i] = 1'b0;
        case_prior_expected[i] = 0;
      end
      for (int p = 0; p < 4; p++) spray_skew[p] = 0;
      clear_counts();
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Reporting

    function automatic void fail(string message);
      errors++;
      if (errors <= fail_limit) $display("BENCH FAIL %0s: cycle %0d: %0s", test_name, cycle, message);
      if (errors == fail_limit) begin
        $display("BENCH FAIL %0s: stopped after %0d failures", test_name, fail_limit);
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("note %0s: cycle %0d: %0s", test_name, cycle, message);
    endfunction

    // A figure for sign-off, which fails the run here when it misses its bound
    function automatic void figure_at_least(string name, real value, real bound);
      $display("FIGURE %0s %0g", name, value);
      if (value < bound) fail($sformatf("%0s is %0g, below %0g", name, value, bound));
    endfunction

    function automatic void figure_at_most(string name, real value, real bound);
      $display("FIGURE %0s %0g", name, value);
      if (value > bound) fail($sformatf("%0s is %0g, above %0g", name, value, bound));
    endfunction

    function automatic string describe(bit [127:0] d);
      return $sformatf("handle %08h len %0d seq %0d user %0d hash %08h queue %04h port %0d l3 %0d l4 %0d vlan %0d frag %0d trunc %0d status %0d gap %0d staged %0d timeout %0d",
                       d[31:0], d[45:32], d[61:46], d[63:62], d[95:64], d[111:96], d[113:112],
                       d[115:114], d[117:116], d[119:118], d[120], d[121], d[124:122], d[125],
                       d[126], d[127]);
    endfunction

    function automatic string field_diff(bit [127:0] seen, bit [127:0] want, bit [127:0] mask);
      bit [127:0] x;
      string s;
      x = (seen ^ want) & mask;
      s = "";
      if (x[31:0] != 0) s = {s, " handle"};
      if (x[45:32] != 0) s = {s, " length"};
      if (x[61:46] != 0) s = {s, " seq"};
      if (x[63:62] != 0) s = {s, " user"};
      if (x[95:64] != 0) s = {s, " hash"};
      if (x[111:96] != 0) s = {s, " queue"};
      if (x[113:112] != 0) s = {s, " port"};
      if (x[115:114] != 0) s = {s, " l3"};
      if (x[117:116] != 0) s = {s, " l4"};
      if (x[119:118] != 0) s = {s, " vlan"};
      if (x[120] != 0) s = {s, " fragment"};
      if (x[121] != 0) s = {s, " truncated"};
      if (x[124:122] != 0) s = {s, " status"};
      if (x[125] != 0) s = {s, " gap"};
      if (x[126] != 0) s = {s, " staged"};
      if (x[127] != 0) s = {s, " timeout"};
      return s;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Random numbers (own generator, so a run repeats whatever the simulator seeds)

    function automatic int unsigned random_word();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 17);
      prng_state = prng_state ^ (prng_state << 5);
      return prng_state;
    endfunction

    function automatic int random_range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(random_word() % span);
    endfunction

    function automatic bit [255:0] random_wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = random_word();
      return value;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Toeplitz hash: key bit 0 is the most significant bit of key byte 0, and tuple bit i is
    // taken from the most significant bit of tuple byte 0 onwards

    bit [319:0] rss_key = '0;

    function automatic bit [31:0] toeplitz(bit [319:0] key, bit [287:0] tuple, int bits);
      bit [31:0] result;
      result = '0;
      for (int i = 0; i < bits; i++)
        if (tuple[287 - i]) result = result ^ key[319 - i -: 32];
      return result;
    endfunction

    function automatic bit [319:0] example_key();
      return {32'h6d5a56da, 32'h255b0ec2, 32'h4167253d, 32'h43a38fb0, 32'hd0ca2bcb,
              32'hae7b30b4, 32'h77cb2da3, 32'h8030f20c, 32'h6a42b73b, 32'hbeac01fa};
    endfunction

    // Known answers of the common example key check the bench's own hash first
    task automatic check_toeplitz();
      bit [287:0] tuple;
      bit [31:0] h;
      tuple = '0;
      tuple[287 -: 96] = {8'd66, 8'd9, 8'd149, 8'd187, 8'd161, 8'd142, 8'd100, 8'd80, 16'd2794, 16'd1766};
      h = toeplitz(example_key(), tuple, 96);
      if (h != 32'h51ccc178) fail($sformatf("bench Toeplitz gives %08h for the IPv4 example, not 51ccc178", h));
      h = toeplitz(example_key(), tuple, 64);
      if (h != 32'h323e8fc2) fail($sformatf("bench Toeplitz gives %08h for the IPv4 address example, not 323e8fc2", h));
      tuple = '0;
      tuple[287 -: 96] = {8'd199, 8'd92, 8'd111, 8'd2, 8'd65, 8'd69, 8'd140, 8'd83, 16'd14230, 16'd4739};
      h = toeplitz(example_key(), tuple, 96);
      if (h != 32'hc626b0ea) fail($sformatf("bench Toeplitz gives %08h for the second IPv4 example, not c626b0ea", h));
      tuple = {128'h3ffe_2501_0200_1fff_0000_0000_0000_0007, 128'h3ffe_2501_0200_0003_0000_0000_0000_0001,
               16'd2794, 16'd1766};
      h = toeplitz(example_key(), tuple, 288);
      if (h != 32'h40207d3d) fail($sformatf("bench Toeplitz gives %08h for the IPv6 example, not 40207d3d", h));
      h = toeplitz(example_key(), tuple, 256);
      if (h != 32'h2cc18cd5) fail($sformatf("bench Toeplitz gives %08h for the IPv6 address example, not 2cc18cd5", h));
    endtask

    // ---------------------------------------------------------------------------------------------
    // Flows

    flow_t flows [$];
    bit flow_ids [int unsigned];
    int set_use [int unsigned];

    function automatic bit [31:0] flow_hash(flow_t f);
      bit [287:0] tuple;
      bit ports;
      tuple = '0;
      ports = (f.protocol == 6 || f.protocol == 17) && !f.fragment;
      if (f.l3 == 1) begin
        if (ports) begin
          tuple[287 -: 96] = {f.source[31:0], f.destination[31:0], f.source_port, f.destination_port};
          return toeplitz(rss_key, tuple, 96);
        end
        tuple[287 -: 64] = {f.source[31:0], f.destination[31:0]};
        return toeplitz(rss_key, tuple, 64);
      end
      if (f.l3 == 2) begin
        if (ports) begin
          tuple = {f.source, f.destination, f.source_port, f.destination_port};
          return toeplitz(rss_key, tuple, 288);
        end
        tuple[287 -: 256] = {f.source, f.destination};
        return toeplitz(rss_key, tuple, 256);
      end
      return '0;
    endfunction

    // kind: 0 IPv4 TCP, 1 IPv4 UDP, 2 IPv4 other, 3 IPv4 fragment, 4 IPv6 TCP, 5 IPv6 UDP,
    // 6 IPv6 other, 7 non-IP
    function automatic flow_t random_flow(int kind);
      flow_t f;
      f.l3 = (kind <= 3) ? 1 : (kind <= 6) ? 2 : 0;
      case (kind)
        0, 4: f.protocol = 6;
        1, 5: f.protocol = 17;
        2: f.protocol = (random_word() & 1) ? 47 : 1;
        3: f.protocol = (random_word() & 1) ? 6 : 17;
        6: f.protocol = (random_word() & 1) ? 58 : 0;
        default: f.protocol = 0;
      endcase
      f.fragment = (kind == 3);
      f.source = {random_word(), random_word(), random_word(), random_word()};
      f.destination = {random_word(), random_word(), random_word(), random_word()};
      if (f.l3 == 1) begin
        f.source[31:24] = 8'd10;
        f.destination[31:24] = 8'd172;
      end
      f.source_port = 16'(random_range(1024, 65535));
      f.destination_port = (random_word() & 1) ? 16'd443 : 16'(random_range(1, 65535));
      f.next_seq = 0;
      f.slots = 0;
      f.hash = '0;
      return f;
    endfunction

    // A flow fits when its identity is new and its set holds fewer than two flows
    function automatic bit flow_fits(bit [31:0] h);
      if (flow_ids.exists(h[19:0])) return 1'b0;
      if (set_use.exists(h[9:0]) && set_use[h[9:0]] >= 2) return 1'b0;
      return 1'b1;
    endfunction

    function automatic int add_flow(flow_t f);
      f.hash = flow_hash(f);
      flow_ids[f.hash[19:0]] = 1'b1;
      if (set_use.exists(f.hash[9:0])) set_use[f.hash[9:0]] = set_use[f.hash[9:0]] + 1;
      else set_use[f.hash[9:0]] = 1;
      flows.push_back(f);
      return flows.size() - 1;
    endfunction

    // Picks flows of one kind, per_bank in each bank, interleaved so that flow i is in bank i % 4.
    // word_limit > 0 keeps hash[8:2] to that many values, which bounds the table words to program.
    function automatic void choose_flows(int per_bank, int kind, int word_limit);
      flow_t chosen [4][$];
      int words [$];
      int attempts;
      flow_t f;
      bit [31:0] h;
      int b;
      bit known;
      attempts = 0;
      while (chosen[0].size() < per_bank || chosen[1].size() < per_bank ||
             chosen[2].size() < per_bank || chosen[3].size() < per_bank) begin
        attempts++;
        if (attempts > 2000000) begin
          fail("bench could not find flows that fit the sets");
          return;
        end
        f = random_flow(kind);
        h = flow_hash(f);
        b = int'(h[1:0]);
        if (chosen[b].size() >= per_bank) continue;
        if (h[19:0] == 0) continue;
        if (!flow_fits(h)) continue;
        if (word_limit > 0) begin
          known = 1'b0;
          foreach (words[i]) if (words[i] == int'(h[8:2])) known = 1'b1;
          if (!known) begin
            if (words.size() >= word_limit) continue;
            words.push_back(int'(h[8:2]));
          end
        end
        flow_ids[h[19:0]] = 1'b1;
        if (set_use.exists(h[9:0])) set_use[h[9:0]] = set_use[h[9:0]] + 1;
        else set_use[h[9:0]] = 1;
        f.hash = h;
        chosen[b].push_back(f);
      end
      for (int i = 0; i < per_bank; i++)
        for (int bank = 0; bank < 4; bank++) flows.push_back(chosen[bank][i]);
    endfunction

    // Flows found later keep hash[8:2] to word_limit values when it is positive, which bounds
    // the table words to program, and avoid the tags listed
    int word_limit = 0;
    int word_values [$];
    int avoid_tags [$];

    function automatic bit word_allowed(bit [31:0] h);
      if (word_limit <= 0) return 1'b1;
      foreach (word_values[i]) if (word_values[i] == int'(h[8:2])) return 1'b1;
      return word_values.size() < word_limit;
    endfunction

    // One flow whose hash satisfies bank, and set and tag when they are not negative
    function automatic int find_flow(int kind, int bank, int set, int avoid_tag, bit check_fit);
      flow_t f;
      bit [31:0] h;
      bit avoided;
      for (int attempt = 0; attempt < 4000000; attempt++) begin
        f = random_flow(kind);
        h = flow_hash(f);
        if (bank >= 0 && int'(h[1:0]) != bank) continue;
        if (set >= 0 && int'(h[9:2]) != set) continue;
        if (avoid_tag >= 0 && int'(h[19:10]) == avoid_tag) continue;
        avoided = 1'b0;
        foreach (avoid_tags[i]) if (avoid_tags[i] == int'(h[19:10])) avoided = 1'b1;
        if (avoided) continue;
        if (h[19:0] == 0 || flow_ids.exists(h[19:0])) continue;
        if (check_fit && !flow_fits(h)) continue;
        if (!word_allowed(h)) continue;
        avoided = 1'b0;
        foreach (word_values[i]) if (word_values[i] == int'(h[8:2])) avoided = 1'b1;
        if (word_limit > 0 && !avoided) word_values.push_back(int'(h[8:2]));
        return add_flow(f);
      end
      fail("bench could not find a flow for the requested bank and set");
      return 0;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Indirection tables as programmed

    bit [31:0] table_word [4][256];
    bit table_changing = 1'b0;
    int table_change_port = 0;
    int table_change_word = 0;
    bit [31:0] table_change_value = '0;
    bit table_known [4][256];
    bit table_pending [4][256];

    function automatic void need_table_word(int port, int word);
      if (!table_known[port][word] && !table_pending[port][word]) begin
        table_word[port][word] = random_word();
        table_pending[port][word] = 1'b1;
      end
    endfunction

    function automatic void need_flow_words();
      foreach (flows[i])
        for (int p = 0; p < 4; p++) need_table_word(p, int'(flows[i].hash[8:1]));
      for (int p = 0; p < 4; p++) need_table_word(p, 0);
    endfunction

    function automatic bit [15:0] queue_of(int port, bit [31:0] h);
      bit [31:0] w;
      if (!table_known[port][h[8:1]] && !table_pending[port][h[8:1]])
        fail($sformatf("bench uses table word %0d of port %0d before programming it", h[8:1], port));
      w = table_word[port][h[8:1]];
      return h[0] ? w[31:16] : w[15:0];
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Frame building

    byte unsigned frame [];
    int unsigned handle_count = 0;
    int unsigned handle_base = 32'h0;

    function automatic void put16(int offset, bit [15:0] value);
      frame[offset] = value[15:8];
      frame[offset + 1] = value[7:0];
    endfunction

    function automatic void put32(int offset, bit [31:0] value);
      for (int i = 0; i < 4; i++) frame[offset + i] = value[31 - 8*i -: 8];
    endfunction

    function automatic void put128(int offset, bit [127:0] value);
      for (int i = 0; i < 16; i++) frame[offset + i] = value[127 - 8*i -: 8];
    endfunction

    // Smallest frame length that holds the whole tuple of the flow's class
    function automatic int tuple_end(int flow_index, int vlans, int ihl);
      flow_t f;
      int ip;
      bit ports;
      f = flows[flow_index];
      ip = 14 + 4 * vlans;
      ports = (f.protocol == 6 || f.protocol == 17) && !f.fragment;
      if (f.l3 == 1) return ports ? ip + 4 * ihl + 4 : ip + 20;
      if (f.l3 == 2) return ports ? ip + 40 + 4 : ip + 40;
      return ip;
    endfunction

    // Builds one frame of a flow, cut to cut_length bytes when it is positive (truncation)
    function automatic rx_packet build_packet(int flow_index, int seq, int port, int length, int vlans,
                                              int ihl, int cut_length);
      rx_packet pk;
      flow_t f;
      int offset;
      int ip;
      int l4;
      int sent;
      int last_byte;
      bit ports;
      bit [31:0] w;
      bit [31:0] h;
      bit [1:0] l4_type;
      bit [1:0] user_bits;
      bit [15:0] tpid;
      bit [15:0] ethertype;
      int vlan_field;
      pk = new();
      f = flows[flow_index];
      ports = (f.protocol == 6 || f.protocol == 17) && !f.fragment;
      frame = new[length];
      for (int i = 0; i < length; i += 4) begin
        w = random_word();
        for (int j = 0; j < 4 && i + j < length; j++) frame[i + j] = w[8*j +: 8];
      end

      // Ethernet and VLAN tags
      put32(0, 32'h0200_0010);
      put16(4, 16'(port));
      put32(6, 32'h0200_0020);
      put16(10, 16'h0001);
      offset = 12;
      for (int v = 0; v < vlans; v++) begin
        tpid = (random_word() & 1) ? 16'h88A8 : 16'h8100;
        put16(offset, tpid);
        put16(offset + 2, 16'(random_word()));
        offset += 4;
      end
      ethertype = (f.l3 == 1 || vlans > 2) ? 16'h0800 : (f.l3 == 2) ? 16'h86DD : 16'h88B5;
      put16(offset, ethertype);
      ip = offset + 2;

      // IP and layer 4 headers
      l4 = ip;
      if (f.l3 == 1) begin
        frame[ip] = 8'h40 | 8'(ihl);
        frame[ip + 1] = 8'h00;
        put16(ip + 2, 16'(length - ip));
        if (idle_noise) begin
          frame[ip][7:4] = 4'(random_word());
          put16(ip + 2, 16'(random_word()));
        end
        put16(ip + 4, 16'(random_word()));
        if (f.fragment) begin
          if (random_word() & 1) put16(ip + 6, 16'h2000);
          else put16(ip + 6, 16'(random_range(1, 8191)));
        end else begin
          put16(ip + 6, 16'h4000);
        end
        frame[ip + 8] = 8'd64;
        frame[ip + 9] = 8'(f.protocol);
        put32(ip + 12, f.source[31:0]);
        put32(ip + 16, f.destination[31:0]);
        for (int i = ip + 20; i < ip + 4 * ihl; i++) frame[i] = 8'h01;
        l4 = ip + 4 * ihl;
      end else if (f.l3 == 2) begin
        put32(ip, 32'h6000_0000);
        if (idle_noise) frame[ip][7:4] = 4'(random_word());
        put16(ip + 4, 16'(length - ip - 40));
        frame[ip + 6] = 8'(f.protocol);
        frame[ip + 7] = 8'd64;
        put128(ip + 8, f.source);
        put128(ip + 24, f.destination);
        l4 = ip + 40;
      end
      if (f.l3 != 0 && ports) begin
        put16(l4, f.source_port);
        put16(l4 + 2, f.destination_port);
      end

      // Beats
      sent = (cut_length > 0) ? cut_length : length;
      pk.nbeats = (sent + 31) / 32;
      pk.data = new[pk.nbeats];
      pk.keep = new[pk.nbeats];
      for (int b = 0; b < pk.nbeats; b++) begin
        pk.data[b] = random_wide();
        pk.keep[b] = '0;
        for (int i = 0; i < 32; i++)
          if (32 * b + i < sent) begin
            pk.data[b][8*i +: 8] = frame[32 * b + i];
            pk.keep[b][i] = 1'b1;
          end
      end
      last_byte = tuple_end(flow_index, vlans, ihl) - 1;
      pk.truncated = (sent <= last_byte);
      pk.tuple_beat = pk.truncated ? -1 : last_byte / 32;
      pk.non_ip = (f.l3 == 0) && !pk.truncated;

      // Attributes and the descriptor they give
      handle_count++;
      pk.handle = handle_base + handle_count;
      user_bits = 2'(random_word());
      pk.port = port;
      pk.flow = flow_index;
      pk.seq = seq & 16'hFFFF;
      pk.user = {user_bits, 16'(seq), 14'(length), pk.handle};
      vlan_field = 0;
      for (int v = 0; v < vlans; v++) if (12 + 4 * v + 2 <= sent) vlan_field = v + 1;
      if (vlan_field > 2) vlan_field = 2;
      h = pk.truncated ? 32'h0 : f.hash;
      if (f.l3 == 0) h = 32'h0;
      l4_type = (f.l3 == 0 || f.fragment || pk.truncated) ? 2'd0 : (f.protocol == 6) ? 2'd1 :
                (f.protocol == 17) ? 2'd2 : 2'd0;
      pk.want = '0;
      pk.want[31:0] = pk.handle;
      pk.want[45:32] = 14'(length);
      pk.want[61:46] = 16'(seq);
      pk.want[63:62] = user_bits;
      pk.want[95:64] = h;
      pk.want[111:96] = queue_of(port, h);
      pk.want[113:112] = 2'(port);
      pk.want[115:114] = pk.truncated ? 2'd0 : 2'(f.l3);
      pk.want[117:116] = l4_type;
      pk.want[119:118] = 2'(vlan_field);
      pk.want[120] = f.fragment && !pk.truncated;
      pk.want[121] = pk.truncated;
      pk.mask = '1;
      pk.mask[126] = check_staged;
      pk.stream = int'(h[1]);
      if (table_changing && port == table_change_port && int'(h[8:1]) == table_change_word) begin
        pk.alternate_valid = 1'b1;
        pk.alternate_queue = h[0] ? table_change_value[31:16] : table_change_value[15:0];
      end
      return pk;
    endfunction

    function automatic rx_packet min_packet(int flow_index, int seq, int port);
      return build_packet(flow_index, seq, port, 64, 0, 5, 0);
    endfunction

    function automatic void expect_outcome(rx_packet pk, int status, bit gap, bit staged, bit timeout);
      pk.want[124:122] = 3'(status);
      pk.want[125] = gap;
      pk.want[126] = staged;
      pk.want[127] = timeout;
      pk.mask[127:122] = '1;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Scoreboard

    // Registers a packet, and appends it to its flow's delivery order when in_order is set
    function automatic void register_packet(rx_packet pk, bit in_order);
      if (by_handle.exists(pk.handle)) fail($sformatf("bench reuses handle %08h", pk.handle));
      by_handle[pk.handle] = pk;
      expected_total++;
      if (in_order && pk.flow >= 0) flow_order[pk.flow].push_back(pk.handle);
    endfunction

    function automatic void receive_flow(bit [127:0] d, int stream);
      rx_packet pk;
      bit [127:0] x;
      if (!by_handle.exists(d[31:0])) begin
        fail($sformatf("qm%0d descriptor with unknown handle: %0s", stream, describe(d)));
        return;
      end
      pk = by_handle[d[31:0]];
      if (pk.lost) begin
        fail($sformatf("qm%0d descriptor of a packet discarded by reset: %0s", stream, describe(d)));
        return;
      end
      if (pk.seen > 0) begin
        fail($sformatf("qm%0d descriptor delivered twice: %0s", stream, describe(d)));
        return;
      end
      pk.seen++;
      pk.t_out = cycle;
      pk.seen_desc = d;
      delivered_total++;
      if (pk.flow >= 0) flow_received[pk.flow].push_back(pk.handle);
      if (pk.t_first < 0)
        fail($sformatf("qm%0d descriptor before its packet was accepted: %0s", stream, describe(d)));
      x = (d ^ pk.want) & pk.mask;
      if (x != 0 && pk.alternate_valid && x[111:96] != 0 && (x & ~{16'h0, 16'hFFFF, 96'h0}) == 0 &&
          d[111:96] == pk.alternate_queue)
        x = '0;
      if (x != 0)
        fail($sformatf("qm%0d descriptor differs in%0s: seen %0s, expected %0s", stream,
                       field_diff(d, pk.want, pk.mask), describe(d), describe(pk.want)));
      if (stream != pk.stream)
        fail($sformatf("descriptor left on qm%0d, expected qm%0d: %0s", stream, pk.stream, describe(d)));
      if (pk.flow >= 0 && flow_checked[pk.flow]) begin
        if (flow_order[pk.flow].size() == 0) begin
          fail($sformatf("flow %0d: descriptor not expected yet: %0s", pk.flow, describe(d)));
        end else if (flow_order[pk.flow][0] != pk.handle) begin
          fail($sformatf("flow %0d out of order: seq %0d left before seq %0d", pk.flow, pk.seq,
                         by_handle[flow_order[pk.flow][0]].seq));
          foreach (flow_order[pk.flow][i])
            if (flow_order[pk.flow][i] == pk.handle) begin
              flow_order[pk.flow].delete(i);
              break;
            end
        end else begin
          void'(flow_order[pk.flow].pop_front());
        end
      end
    endfunction

    function automatic void receive_case(bit [127:0] d, int stream);
      int bank;
      bit [131:0] want;
      bit found;
      longint age;
      bank = int'(d[65:64]);
      if (case_index_of.exists(d[31:0])) begin
        case_received[case_index_of[d[31:0]]]++;
        if (case_index_of[d[31:0]] < case_next) case_prior_received++;
      end

      // The first descriptor of every timeout run in the case sets allocated its context, so the
      // context's age counts from its own stage, 14 cycles after its last beat
      if (d[127] && d[125] && case_index_of.exists(d[31:0])) begin
        age = cycle - case_packets[case_index_of[d[31:0]]].t_last;
        note($sformatf("timeout release of seq %0d in bank %0d, %0d cycles after its last beat", d[61:46], bank, age));
        if (age < TIMEOUT_MIN + 14)
          fail($sformatf("timeout released seq %0d %0d cycles after its last beat, before the limit of %0d",
                         d[61:46], age, TIMEOUT_MIN));
        if (age > TIMEOUT_MIN + SCAN_PERIOD + 64)
          fail($sformatf("timeout released seq %0d only %0d cycles after its last beat", d[61:46], age));
      end
      delivered_total++;
      if (bank_expect[bank].size() == 0) begin
        fail($sformatf("qm%0d descriptor for bank %0d not expected: %0s", stream, bank, describe(d)));
        return;
      end
      want = bank_expect[bank][0];
      if (want[127:0] == d && int'(want[128]) == stream) begin
        void'(bank_expect[bank].pop_front());
        return;
      end
      fail($sformatf("qm%0d bank %0d descriptor differs in%0s%0s: seen %0s, expected %0s", stream, bank,
                     field_diff(d, want[127:0], '1), (int'(want[128]) != stream) ? " stream" : "",
                     describe(d), describe(want[127:0])));
      found = 1'b0;
      foreach (bank_expect[bank][i])
        if (!found && bank_expect[bank][i][31:0] == d[31:0]) begin
          bank_expect[bank].delete(i);
          found = 1'b1;
        end
      if (!found) void'(bank_expect[bank].pop_front());
    endfunction

    function automatic void receive_descriptor(bit [127:0] d, int stream);
      status_count[d[124:122]]++;
      if (d[126]) staged_count++;
      if (d[127]) timeout_count++;
      if (check_mode == 1) receive_case(d, stream);
      else receive_flow(d, stream);
    endfunction

    function automatic void clear_counts();
      for (int i = 0; i < 8; i++) status_count[i] = 0;
      staged_count = 0;
      timeout_count = 0;
      for (int p = 0; p < 4; p++) begin
        port_packets[p] = 0;
        port_truncated[p] = 0;
        port_non_ip[p] = 0;
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Receive port drivers and the per-cycle step

    function automatic void rx_accept(int p);
      rx_packet pk;
      if (port_queue[p].size() == 0) begin
        fail($sformatf("rx%0d beat accepted while the bench offered none", p));
        return;
      end
      pk = port_queue[p][0];
      offered[p] = 1'b0;
      if (rx_trace)
        $display("rx%0d %0d: beat %0d of %0d handle %08h seq %0d tlast %b keep %08h tuser %016h", p, cycle, beat_index[p],
                 pk.nbeats, pk.handle, pk.seq, rx_tlast[p], rx_tkeep[p], rx_tuser[p]);
      if (beat_index[p] == 0) begin
        pk.t_first = cycle;
        port_first_count[p]++;
        if (cycle >= window_start && cycle < window_end) window_frames[p]++;
      end
      if (beat_index[p] == pk.tuple_beat) pk.t_tuple = cycle;
      if (beat_index[p] == pk.nbeats - 1) begin
        pk.t_last = cycle;
        port_packets[p]++;
        if (pk.truncated) port_truncated[p]++;
        if (pk.non_ip) port_non_ip[p]++;
        void'(port_queue[p].pop_front());
        beat_index[p] = 0;
      end else begin
        beat_index[p]++;
      end
    endfunction

    function automatic void drive_port(int p, bit accepted);
      rx_packet pk;
      bit go;
      int b;
      if (port_abort[p]) begin
        port_abort[p] = 1'b0;
        offered[p] = 1'b0;
        pins.tvalid[p] = 1'b0;
        return;
      end
      if (rx_tvalid[p] && !accepted) return;
      go = 1'b0;
      if (port_queue[p].size() > 0) begin
        pk = port_queue[p][0];
        if (beat_index[p] > 0)
          go = (port_gap_percent == 0) || (random_range(0, 99) >= port_gap_percent);
        else
          go = (pk.earliest <= cycle) && !port_hold[p] &&
               (coupling_window == 0 || pk.order < 0 || pk.order < coupling_base + coupling_window);
      end
      if (go) begin
        b = beat_index[p];
        pins.tvalid[p] = 1'b1;
        pins.tdata[p] = pk.data[b];
        pins.tkeep[p] = pk.keep[b];
        pins.tlast[p] = (b == pk.nbeats - 1);
        pins.tuser[p] = (b == 0) ? pk.user : {random_word(), random_word()};
        offered[p] = 1'b1;
      end else begin
        pins.tvalid[p] = 1'b0;
        if (idle_noise) begin
          pins.tdata[p] = random_wide();
          pins.tkeep[p] = random_word();
          pins.tuser[p] = {random_word(), random_word()};
          pins.tlast[p] = random_word() & 1;
        end
      end
    endfunction

    function automatic int shortest_port_queue();
      int n;
      n = port_queue[0].size();
      for (int p = 1; p < 4; p++) if (port_queue[p].size() < n) n = port_queue[p].size();
      return n;
    endfunction

    function automatic void push_packet(rx_packet pk, bit coupled);
      int i;
      int p;
      p = pk.port;
      if (coupled) begin
        pk.order = next_order;
        next_order++;
        order_queue.push_back(pk);
        port_queue[p].push_back(pk);
        return;
      end
      i = port_queue[p].size();
      while (i > 0 && port_queue[p][i - 1].earliest > pk.earliest &&
             !(i == 1 && (beat_index[p] > 0 || offered[p])))
        i--;
      port_queue[p].insert(i, pk);
    endfunction

    // Four consecutive numbers of one flow, one on each port, rotated from slot to slot
    function automatic void spray_generate();
      rx_packet pk [4];
      int f;
      int rotation;
      int base;
      longint when;
      f = spray_flow_base + spray_slot % spray_flows;
      rotation = flows[f].slots % 4;
      flows[f].slots = flows[f].slots + 1;
      base = flows[f].next_seq;
      flows[f].next_seq = base + 4;
      if (spray_slot < spray_fast_after) when = spray_start + longint'($floor(spray_slot * spray_cycles_per_frame));
      else when = spray_start + longint'($floor(spray_fast_after * spray_cycles_per_frame));
      for (int j = 0; j < 4; j++) begin
        pk[j] = min_packet(f, base + j, (j + rotation) % 4);
        pk[j].earliest = when + spray_skew[(j + rotation) % 4];
        register_packet(pk[j], 1'b1);
      end
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 4; j++)
          if (pk[j].port == p) push_packet(pk[j], 1'b1);
      spray_slot++;
    endfunction

    // Case sequencer: file order, idle cycles after the previous first beat, and the wait flag
    function automatic void case_step();
      rx_packet pk;
      rx_packet previous;
      bit ready;
      if (!case_active || case_next >= case_packets.size()) return;
      ready = 1'b1;
      if (case_next > 0) begin
        previous = case_packets[case_next - 1];
        ready = previous.t_first >= 0 && cycle >= previous.t_first + case_idle[case_next];
      end
      if (ready && case_wait[case_next]) begin
        if (case_prior_received != case_prior_expected[case_next]) begin
          ready = 1'b0;
          if (case_wait_since < 0) case_wait_since = cycle;
          if (cycle - case_wait_since > 12000) begin
            fail($sformatf("case packet %0d waited 12000 cycles for %0d earlier descriptors, %0d came",
                           case_next, case_prior_expected[case_next], case_prior_received));
            ready = 1'b1;
          end
        end
      end
      if (!ready) return;
      case_wait_since = -1;
      pk = case_packets[case_next];
      pk.earliest = cycle;
      push_packet(pk, 1'b0);
      case_prior_received += case_received[case_next];
      case_next++;
    endfunction

    function automatic void reset_window_check();
      if (core_fall_edge >= 0 && cycle >= core_fall_edge + 4 &&
          (core_rise_edge < 0 || cycle <= core_rise_edge + 129)) begin
        for (int p = 0; p < 4; p++)
          if (rx_tready[p] !== 1'b0 && !reset_window_failed) begin
            fail($sformatf("rx%0d_tready is %b during core reset or flow-table clear (reset released at cycle %0d)",
                           p, rx_tready[p], core_rise_edge));
            reset_window_failed = 1'b1;
          end
        for (int k = 0; k < 2; k++)
          if (qm_valid[k] !== 1'b0 && !reset_window_failed) begin
            fail($sformatf("qm%0d_valid is %b during core reset or flow-table clear (reset released at cycle %0d)",
                           k, qm_valid[k], core_rise_edge));
            reset_window_failed = 1'b1;
          end
      end
      if (core_rise_edge >= 0) begin
        for (int p = 0; p < 4; p++)
          if (tready_rise_edge[p] < 0 && rx_tready[p] === 1'b1 && cycle >= core_fall_edge + 4) tready_rise_edge[p] = cycle;
        if (cycle == core_rise_edge + 145)
          for (int p = 0; p < 4; p++)
            if (tready_rise_edge[p] < 0)
              fail($sformatf("rx%0d_tready still low 145 cycles after the core reset was released", p));
      end
    endfunction

    pins_t pins = '{tdata: '0, tkeep: '0, tuser: '0, tvalid: '0, tlast: '0, ready: 2'b11, rst_n: 1'b0};
    ring_pins_t ring_pins = '{rst_n: 1'b0, word: '0};

    function automatic pins_t clk_step();
      bit accepted [4];
      if (cycle >= watchdog_cycles) begin
        $display("BENCH FAIL %0s: watchdog expired at cycle %0d", test_name, cycle);
        $finish;
      end

      // Transfers at this edge
      for (int p = 0; p < 4; p++) begin
        accepted[p] = rx_tvalid[p] && rx_tready[p];
        if (accepted[p]) rx_accept(p);
        if (tready_watch && cycle < tready_watch_until[p] && !rx_tready[p] && !tready_fell[p]) begin
          fail($sformatf("rx%0d_tready fell while the port was offered 200 Gb/s", p));
          tready_fell[p] = 1'b1;
        end
      end
      // Nothing at the outputs is judged before the power-up reset has acted
      for (int k = 0; k < 2; k++)
        if (qm_valid[k] && qm_ready[k] && cycle >= 4) begin
          if (rx_trace) $display("qm%0d %0d: %0s", k, cycle, describe(qm_desc[k]));
          if (cycle >= window_start && cycle < window_end) begin
            window_descriptors++;
            window_delivered[qm_desc[k][113:112]]++;
          end
          if (stream_log_on) stream_log[k].push_back(int'(qm_desc[k][65:64]));
          receive_descriptor(qm_desc[k], k);
        end
      reset_window_check();
      if (refused_last) refused_cycles++;
      refused_last = (qm_valid[0] === 1'b1 && qm_ready[0] === 1'b0) || (qm_valid[1] === 1'b1 && qm_ready[1] === 1'b0);
      if (tready_always && core_rise_edge >= 0 && cycle > core_rise_edge + 145 && rst_n && !tready_low_seen)
        for (int p = 0; p < 4; p++)
          if (rx_tready[p] !== 1'b1 && !tready_low_seen) begin
            fail($sformatf("rx%0d_tready low although the port was never loaded near its FIFO size", p));
            tready_low_seen = 1'b1;
          end

      // Traffic for the next cycle
      while (order_queue.size() > 0 && order_queue[0].t_first >= 0) void'(order_queue.pop_front());
      coupling_base = (order_queue.size() > 0) ? order_queue[0].order : next_order;
      if (spray_on)
        while (shortest_port_queue() < spray_depth) spray_generate();
      if (skew_on || skew_round > 0) skew_step();
      case_step();
      for (int p = 0; p < 4; p++) drive_port(p, accepted[p]);
      for (int k = 0; k < 2; k++)
        case (qm_mode[k])
          1: pins.ready[k] = 1'b0;
          2: pins.ready[k] = (random_range(0, 99) < qm_duty[k]);
          3: pins.ready[k] = (cycle % qm_period == 0);
          default: pins.ready[k] = 1'b1;
        endcase
      // A pulse holds rst_n low for exactly one cycle
      if (core_pulse == 2) begin
        want_rst_n = 1'b1;
        core_pulse = 0;
      end else if (core_pulse == 1) begin
        want_rst_n = 1'b0;
        core_pulse = 2;
      end
      if (want_rst_n !== pins.rst_n) begin
        pins.rst_n = want_rst_n;
        if (!want_rst_n) begin
          core_fall_edge = cycle;
          core_rise_edge = -1;
          reset_window_failed = 1'b0;
        end else begin
          core_rise_edge = cycle;
          core_release_time = $realtime;
          for (int p = 0; p < 4; p++) tready_rise_edge[p] = -1;
        end
      end
      return pins;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Configuration ring host

    function automatic ring_pins_t ring_edge();
      ring_pins.word = ring_host_edge();
      if (want_ring_rst_n !== ring_pins.rst_n) begin
        ring_pins.rst_n = want_ring_rst_n;
        if (!want_ring_rst_n) begin
          ring_fall_edge = ring_cycle;
          ring_rise_edge = -1;
          ring_window_failed = 1'b0;
        end else begin
          ring_rise_edge = ring_cycle;
          ring_ready_rise_edge = -1;
        end
      end
      if (ring_trace && (ring_out != 0 || ring_in != 0))
        $display("ring %0d: ring_in %012h ring_out %012h ready %b", ring_cycle, ring_in, ring_out, ring_out_ready);
      if (ring_fall_edge >= 0 && ring_cycle >= ring_fall_edge + 4 &&
          (ring_rise_edge < 0 || ring_cycle <= ring_rise_edge) && !ring_window_failed) begin
        if (ring_out_ready !== 1'b0) begin
          fail("ring_out_ready is high during ring reset");
          ring_window_failed = 1'b1;
        end
        if (ring_out !== 48'h0) begin
          fail($sformatf("ring_out is %012h during ring reset", ring_out));
          ring_window_failed = 1'b1;
        end
      end
      if (ring_rise_edge >= 0 && ring_ready_rise_edge < 0) begin
        if (ring_out_ready === 1'b1) begin
          ring_ready_rise_edge = ring_cycle;
          ring_ready_rise_time = $realtime;
        end
        else if (ring_cycle == ring_rise_edge + 24) fail("ring_out_ready still low 24 ring cycles after ring reset");
      end else if (ring_rise_edge >= 0 && ring_rst_n && ring_out_ready !== 1'b1 && !ring_window_failed) begin
        fail("ring_out_ready fell without a ring reset");
        ring_window_failed = 1'b1;
      end
      if (ring_monitor_on) begin
        if (ring_out[47]) begin
          if (ring_busy && !ring_returned && ring_out[47:32] == ring_sent_word[47:32]) begin
            ring_return_word = ring_out;
            ring_return_edge = ring_cycle;
            ring_return_time = $realtime;
            ring_returned = 1'b1;
          end else if (ring_busy && !ring_returned) begin
            fail($sformatf("ring word %012h on ring_out while %012h is outstanding", ring_out, ring_sent_word));
          end else begin
            fail($sformatf("ring word %012h on ring_out with no access outstanding", ring_out));
          end
        end else if (ring_out != 48'h0) begin
          fail($sformatf("ring_out is %012h between words, not zero", ring_out));
        end
      end
      return ring_pins;
    endfunction

    // Sends a word; first_cycle presents it in the cycle in which ring_out_ready rises
    task automatic ring_send(bit write, int node, int address, bit [31:0] data, bit first_cycle);
      bit [47:0] word;
      word = {1'b1, write, 3'(node), 11'(address), data};
      if (first_cycle && ring_out_ready === 1'b1)
        fail("bench: first-cycle ring access while ring_out_ready is already high");
      ring_returned = 1'b0;
      ring_sent_word = word;
      ring_request_word = word;
      ring_request_first = first_cycle;
      ring_request = 1'b1;
      while (ring_request) @(posedge ring_clk);
    endtask

    // Host side of a ring edge: the word goes out when ring_out_ready was seen high
    function automatic bit [47:0] ring_host_edge();
      bit [47:0] word;
      word = '0;
      if (ring_request && !ring_request_first && ring_out_ready === 1'b1) begin
        word = ring_request_word;
        ring_sample_edge = ring_cycle + 1;
        ring_busy = 1'b1;
        ring_request = 1'b0;
      end
      return word;
    endfunction

    task automatic ring_wait(output bit [31:0] result, input int limit);
      result = '0;
      while (ring_busy && !ring_returned) begin
        @(posedge ring_clk);
        if (ring_cycle - ring_sample_edge > limit) begin
          fail($sformatf("ring word %012h did not come back within %0d ring cycles", ring_sent_word, limit));
          ring_busy = 1'b0;
          return;
        end
      end
      if (!ring_busy) return;
      ring_latency = int'(ring_return_edge - ring_sample_edge) + 1;
      if (ring_return_word[47:32] != ring_sent_word[47:32])
        fail($sformatf("ring word came back as %012h for %012h", ring_return_word, ring_sent_word));
      else if (ring_sent_word[46] && ring_return_word[31:0] != ring_sent_word[31:0])
        fail($sformatf("ring write came back as %012h for %012h", ring_return_word, ring_sent_word));
      result = ring_return_word[31:0];
      ring_busy = 1'b0;
    endtask

    task automatic ring_access(bit write, int node, int address, bit [31:0] data, output bit [31:0] result,
                               input bit first_cycle = 1'b0);
      ring_send(write, node, address, data, first_cycle);
      ring_wait(result, 3000);
    endtask

    task automatic ring_write(int node, int address, bit [31:0] data);
      bit [31:0] result;
      ring_access(1'b1, node, address, data, result);
    endtask

    task automatic ring_read(int node, int address, output bit [31:0] data);
      ring_access(1'b0, node, address, 32'h0, data);
    endtask

    task automatic ring_expect(int node, int address, bit [31:0] want, string what);
      bit [31:0] value;
      ring_read(node, address, value);
      if (value != want)
        fail($sformatf("%0s: node %0d register %03h reads %08h, expected %08h", what, node, address, value, want));
    endtask

    task automatic program_key(bit [319:0] key);
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 10; n++) ring_write(p, REG_KEY + n, key[319 - 32*n -: 32]);
      rss_key = key;
    endtask

    task automatic program_tables();
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++)
          if (table_pending[p][w]) begin
            ring_write(p, REG_TABLE + w, table_word[p][w]);
            table_pending[p][w] = 1'b0;
            table_known[p][w] = 1'b1;
          end
    endtask

    task automatic program_timeout(int value);
      ring_write(TOP_NODE, REG_TIMEOUT, value);
      ring_expect(TOP_NODE, REG_TIMEOUT, value, "TIMEOUT after write");
    endtask

    // Compares every counter with what the bench sent and saw
    task automatic check_counters(string what);
      bit [31:0] value;
      for (int p = 0; p < 4; p++) begin
        ring_expect(p, REG_PACKETS, port_packets[p], {what, ": PACKETS"});
        ring_expect(p, REG_TRUNCATED, port_truncated[p], {what, ": TRUNCATED"});
        ring_expect(p, REG_NONIP, port_non_ip[p], {what, ": NONIP"});
      end
      ring_expect(TOP_NODE, REG_IN_ORDER, status_count[STATUS_IN_ORDER], {what, ": IN_ORDER"});
      ring_expect(TOP_NODE, REG_STAGED, staged_count, {what, ": STAGED"});
      for (int s = STATUS_LATE; s <= STATUS_NO_CONTEXT; s++)
        ring_expect(TOP_NODE, REG_STAGED + s, status_count[s], $sformatf("%0s: status %0d counter", what, s));
      ring_expect(TOP_NODE, REG_TIMEOUTS, timeout_count, {what, ": TIMEOUTS"});
    endtask

    // ---------------------------------------------------------------------------------------------
    // Common steps

    task automatic start_run();
      bit [31:0] value;
      fork
        begin
          repeat (8) @(posedge ring_clk);
          want_ring_rst_n = 1'b1;
          while (ring_rst_n !== 1'b1) @(posedge ring_clk);
        end
        begin
          repeat (24) @(posedge clk);
          want_rst_n = 1'b1;
          while (rst_n !== 1'b1) @(posedge clk);
        end
      join
      known_checks = 1'b1;
      ring_monitor_on = 1'b1;

      // The first word goes out in the cycle in which ring_out_ready rises
      ring_access(1'b0, 0, REG_KEY, 32'h0, value, 1'b1);
      if (value != 0) fail($sformatf("KEY0 of port 0 reads %08h after reset", value));
    endtask

    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task automatic wait_delivered(int limit, string what);
      longint start;
      int shown;
      start = cycle;
      while (delivered_total + lost_total < expected_total && cycle - start < limit) @(posedge clk);
      if (delivered_total + lost_total < expected_total) begin
        fail($sformatf("%0s: %0d of %0d descriptors still missing after %0d cycles", what,
                       expected_total - delivered_total - lost_total, expected_total, limit));
        shown = 0;
        foreach (by_handle[h])
          if (by_handle[h].seen == 0 && !by_handle[h].lost && shown < 8) begin
            shown++;
            note($sformatf("missing: flow %0d seq %0d port %0d handle %08h first beat at %0d",
                           by_handle[h].flow, by_handle[h].seq, by_handle[h].port, h, by_handle[h].t_first));
          end
      end
      wait_cycles(200);
    endtask

    task automatic send_and_wait(rx_packet pk, int limit);
      longint start;
      pk.earliest = cycle + 1;
      push_packet(pk, 1'b0);
      start = cycle;
      while (pk.t_out < 0 && cycle - start < limit) @(posedge clk);
      if (pk.t_out < 0)
        fail($sformatf("no descriptor within %0d cycles for %0s", limit, describe(pk.want)));
    endtask

    // Starts flows at random numbers above 16, a quarter of them just short of the wrap, one
    // frame at a time; each first frame is a new flow, and the expected numbers then use every bit
    task automatic start_high(int first, int count);
      rx_packet pk;
      for (int f = first; f < first + count; f++) begin
        flows[f].next_seq = (f % 4 == 0) ? 65536 - random_range(40, 200) : random_range(17, 65000);
        pk = min_packet(f, flows[f].next_seq, f % 4);
        flows[f].next_seq = flows[f].next_seq + 1;
        expect_outcome(pk, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        send_and_wait(pk, 400);
      end
    endtask

    function automatic void spray_setup(int flow_base, int count, real cycles_per_frame, int fast_after,
                                        int skew0, int skew1, int skew2, int skew3);
      spray_flow_base = flow_base;
      spray_flows = count;
      spray_cycles_per_frame = cycles_per_frame;
      spray_fast_after = fast_after;
      spray_skew[0] = skew0;
      spray_skew[1] = skew1;
      spray_skew[2] = skew2;
      spray_skew[3] = skew3;
      spray_start = cycle + 4;
      spray_slot = 0;
      spray_depth = 4;
      coupling_window = 96;
    endfunction

    // 200 Gb/s of minimum frames, or the nearest the clock allows
    function automatic real cycles_per_min_frame();
      real c;
      c = 3.36 / period_ns;
      return (c < 2.0) ? 2.0 : c;
    endfunction

    function automatic void drop_queued(bit mark_lost);
      for (int p = 0; p < 4; p++) begin
        while (port_queue[p].size() > 0) begin
          if (mark_lost && port_queue[p][0].seen == 0 && !port_queue[p][0].lost) begin
            port_queue[p][0].lost = 1'b1;
            lost_total++;
          end
          void'(port_queue[p].pop_front());
        end
        beat_index[p] = 0;
        port_abort[p] = 1'b1;
      end
      order_queue.delete();
    endfunction

    // ---------------------------------------------------------------------------------------------
    // workload: 64 flows sprayed with skew, 200 Gb/s first, then as fast as the ports take frames,
    // then one frame at a time

    // A flow's descriptors left in sequence order from 0, one for every frame sent
    function automatic bit delivered_in_order(int f);
      if (flow_received[f].size() != flows[f].next_seq) return 1'b0;
      foreach (flow_received[f][i])
        if (by_handle[flow_received[f][i]].seq != i) return 1'b0;
      return 1'b1;
    endfunction

    task automatic test_workload();
      int first_slots;
      longint phase2;
      real gbps;
      real slowest;
      longint frames;
      longint line_rate_frames [4];
      int direct;
      int direct_within;
      int direct_worst;
      int latency;
      int worst;
      int ordered;
      rx_packet pk;
      watchdog_cycles = 120000;
      check_staged = 1'b0;
      rss_key = example_key();
      choose_flows(16, 0, 8);
      need_flow_words();
      program_key(rss_key);
      program_tables();
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;

      first_slots = 600;
      spray_setup(0, 64, cycles_per_min_frame(), first_slots, 0, 6, 12, 18);
      for (int p = 0; p < 4; p++) begin
        tready_watch_until[p] = spray_start + longint'($floor(first_slots * spray_cycles_per_frame)) + 18;
        tready_fell[p] = 1'b0;
      end
      phase2 = spray_start + longint'($floor(first_slots * spray_cycles_per_frame)) + 18;
      window_start = phase2 + 1000;
      window_end = window_start + 2000;
      for (int p = 0; p < 4; p++) begin
        window_frames[p] = 0;
        window_delivered[p] = 0;
      end
      tready_watch = 1'b1;
      spray_on = 1'b1;
      while (cycle < phase2) @(posedge clk);
      for (int p = 0; p < 4; p++) line_rate_frames[p] = port_first_count[p];
      while (cycle < window_end) @(posedge clk);
      spray_on = 1'b0;
      tready_watch = 1'b0;
      wait_delivered(20000, "workload");
      note($sformatf("skew of 0, 6, 12 and 18 cycles on rx0 to rx3, and at 200 Gb/s the ports took %0d, %0d, %0d and %0d frames with tready high",
                     line_rate_frames[0], line_rate_frames[1], line_rate_frames[2], line_rate_frames[3]));

      // A port's sustained rate is bounded by both what it took and what left for it, because
      // its FIFO can absorb a surplus for the length of a window
      slowest = 1.0e9;
      for (int p = 0; p < 4; p++) begin
        frames = (window_delivered[p] < window_frames[p]) ? window_delivered[p] : window_frames[p];
        gbps = 672.0 * frames / ((window_end - window_start) * period_ns);
        note($sformatf("rx%0d took %0d frames and %0d of its descriptors left in %0d cycles, %0.1f Gb/s", p,
                       window_frames[p], window_delivered[p], window_end - window_start, gbps));
        if (gbps < slowest) slowest = gbps;
      end
      note($sformatf("%0d descriptors left in the window, %0d staged in the run of %0d",
                     window_descriptors, staged_count, delivered_total));
      figure_at_least("port_gbps_min", slowest, 200.0);
      $display("FIGURE window_start_ns %0d", longint'(window_start * period_ns));
      $display("FIGURE window_end_ns %0d", longint'(window_end * period_ns));
      if (staged_count == 0) fail("workload staged no descriptor, so the skew tested nothing");

      // At 200 Gb/s the banks contend, so this latency is shown and not held to the bound
      direct = 0;
      direct_within = 0;
      direct_worst = 0;
      foreach (by_handle[h])
        if (by_handle[h].t_first >= spray_start && by_handle[h].t_first < phase2 && by_handle[h].t_out >= 0 &&
            !by_handle[h].seen_desc[126]) begin
          latency = int'(by_handle[h].t_out - by_handle[h].t_tuple);
          direct++;
          if (latency <= 18) direct_within++;
          if (latency > direct_worst) direct_worst = latency;
        end
      note($sformatf("at 200 Gb/s, %0d of %0d descriptors that were not staged left within 18 cycles of the last tuple beat, the slowest after %0d",
                     direct_within, direct, direct_worst));

      // One frame at a time, every flow once and every port with every bank, without contention
      worst = 0;
      for (int f = 0; f < 64; f++) begin
        pk = min_packet(f, flows[f].next_seq, (f / 4) % 4);
        flows[f].next_seq = flows[f].next_seq + 1;
        expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        send_and_wait(pk, 400);
        if (pk.t_out >= 0 && pk.t_out - pk.t_tuple > worst) worst = int'(pk.t_out - pk.t_tuple);
        wait_cycles(12);
      end
      wait_delivered(1000, "workload, one frame at a time");
      figure_at_most("uncontended_latency_max_cycles", worst, 18);

      ordered = 0;
      for (int f = 0; f < 64; f++)
        if (delivered_in_order(f)) ordered++;
        else fail($sformatf("flow %0d: %0d of %0d descriptors, not all in sequence order", f,
                            flow_received[f].size(), flows[f].next_seq));
      figure_at_least("flows_in_order", ordered, 64);
      check_counters("workload");
    endtask

    // ---------------------------------------------------------------------------------------------
    // latency: one packet at a time, last tuple beat to descriptor transfer

    task automatic test_latency();
      rx_packet pk;
      int worst;
      int latency;
      int f;
      int lengths [5] = '{64, 64, 128, 256, 96};
      int ihls [4] = '{5, 5, 8, 15};
      int length;
      int vlans;
      int ihl;
      watchdog_cycles = 60000;
      tready_always = 1'b1;
      rss_key = {random_word(), random_word(), random_word(), random_word(), random_word(),
                 random_word(), random_word(), random_word(), random_word(), random_word()};
      for (int i = 0; i < 4; i++) void'(find_flow(0, i, -1, -1, 1'b1));
      for (int i = 0; i < 4; i++) void'(find_flow(4, i, -1, -1, 1'b1));
      need_flow_words();
      program_key(rss_key);
      program_tables();
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;
      worst = 0;
      for (int i = 0; i < 40; i++) begin
        f = i % 8;
        vlans = (i / 8) % 3;
        ihl = (flows[f].l3 == 1) ? ihls[(i / 3) % 4] : 5;
        length = lengths[i % 5];
        if (length < tuple_end(f, vlans, ihl)) length = tuple_end(f, vlans, ihl);
        pk = build_packet(f, flows[f].next_seq, (i + i / 4) % 4, length, vlans, ihl, 0);
        flows[f].next_seq = flows[f].next_seq + 1;
        expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        send_and_wait(pk, 400);
        if (pk.t_out >= 0) begin
          latency = int'(pk.t_out - pk.t_tuple);
          if (latency > worst) worst = latency;
          if (latency > 18)
            fail($sformatf("latency %0d cycles over 18: l3 %0d vlans %0d ihl %0d length %0d on rx%0d",
                           latency, flows[f].l3, vlans, ihl, length, pk.port));
        end
        wait_cycles(12);
      end
      $display("FIGURE latency_max_cycles %0d", worst);
      wait_delivered(1000, "latency");
      check_counters("latency");
    endtask

    // ---------------------------------------------------------------------------------------------
    // parser, reorder and replaced: case sets of the reference model

    logic [355:0] case_beats [CASE_BEATS];
    logic [63:0] case_lines [CASE_PACKETS];
    logic [131:0] case_expect [CASE_PACKETS];
    logic [31:0] case_key [10];
    logic [31:0] case_table [256];
    logic [31:0] case_count [3];

    task automatic test_cases(string set);
      int beats;
      int packets;
      int expects;
      int beat;
      int n;
      int p;
      rx_packet pk;
      bit [355:0] line;
      bit [127:0] d;
      bit [319:0] key;
      watchdog_cycles = 400000;
      tready_always = 1'b1;
      check_mode = 1;
      for (int i = 0; i < 3; i++) case_count[i] = '0;
      $readmemh("tests/cases/key.hex", case_key);
      $readmemh("tests/cases/table.hex", case_table);
      $readmemh({"tests/cases/", set, "_count.hex"}, case_count);
      beats = int'(case_count[0]);
      packets = int'(case_count[1]);
      expects = int'(case_count[2]);
      if (beats <= 0 || packets <= 0 || expects <= 0 || beats > CASE_BEATS || packets > CASE_PACKETS ||
          expects > CASE_PACKETS) begin
        fail($sformatf("case set %0s: counts %0d beats, %0d packets, %0d descriptors are unusable",
                       set, beats, packets, expects));
        return;
      end
      $readmemh({"tests/cases/", set, "_beats.hex"}, case_beats, 0, beats - 1);
      $readmemh({"tests/cases/", set, "_packets.hex"}, case_lines, 0, packets - 1);
      $readmemh({"tests/cases/", set, "_expect.hex"}, case_expect, 0, expects - 1);
      note($sformatf("case set %0s: %0d beats, %0d packets, %0d descriptors", set, beats, packets, expects));

      // Packets from beats
      beat = 0;
      for (int i = 0; i < packets; i++) begin
        pk = new();
        n = int'(case_lines[i][15:2]);
        pk.port = int'(case_lines[i][1:0]);
        pk.nbeats = n;
        pk.case_index = i;
        case_idle[i] = int'(case_lines[i][31:16]);
        case_wait[i] = (case_lines[i][47:32] == 16'hFFFF);
        if (n <= 0 || beat + n > beats) begin
          fail($sformatf("case set %0s: packet %0d has %0d beats past the beat file", set, i, n));
          return;
        end
        pk.data = new[n];
        pk.keep = new[n];
        for (int b = 0; b < n; b++) begin
          line = case_beats[beat + b];
          pk.data[b] = line[255:0];
          pk.keep[b] = line[351:320];
          if (line[352] != (b == n - 1))
            fail($sformatf("case set %0s: packet %0d beat %0d has tlast %0d", set, i, b, line[352]));
        end
        pk.user = case_beats[beat][319:256];
        pk.handle = pk.user[31:0];
        beat += n;
        if (case_index_of.exists(pk.handle)) fail($sformatf("case set %0s: handle %08h used twice", set, pk.handle));
        case_index_of[pk.handle] = i;
        case_received[i] = 0;
        case_expected[i] = 0;
        case_packets.push_back(pk);
      end
      if (beat != beats) fail($sformatf("case set %0s: packets use %0d of %0d beats", set, beat, beats));

      // Expected descriptors by bank, counters and the table words they use
      for (int i = 0; i < expects; i++) begin
        d = case_expect[i][127:0];
        bank_expect[d[65:64]].push_back(case_expect[i]);
        if (case_index_of.exists(d[31:0])) case_expected[case_index_of[d[31:0]]]++;
        else fail($sformatf("case set %0s: expected descriptor %0d names no packet: %0s", set, i, describe(d)));
        p = int'(d[113:112]);
        table_pending[p][d[72:65]] = 1'b1;
      end
      case_prior_expected[0] = 0;
      for (int i = 1; i < packets; i++) case_prior_expected[i] = case_prior_expected[i - 1] + case_expected[i - 1];
      expected_total = expects;

      // Key and table words through the ring
      key = '0;
      for (int n = 0; n < 10; n++) key[319 - 32*n -: 32] = case_key[n];
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++) table_word[p][w] = case_table[w];
      program_key(key);
      program_tables();
      ring_expect(TOP_NODE, REG_TIMEOUT, TIMEOUT_MIN,
                  {set, " set: TIMEOUT left at its reset value, the smallest legal one"});

      // Counters the model's descriptors imply
      for (int i = 0; i < expects; i++) begin
        d = case_expect[i][127:0];
        p = int'(d[113:112]);
        if (d[121]) port_truncated[p]++;
        if (d[115:114] == 0 && !d[121]) port_non_ip[p]++;
      end

      case_active = 1'b1;
      while (case_next < packets) @(posedge clk);
      wait_delivered(12000, {set, " set"});
      for (int b = 0; b < 4; b++)
        if (bank_expect[b].size() > 0)
          fail($sformatf("bank %0d: %0d expected descriptors never came, first %0s", b, bank_expect[b].size(),
                         describe(bank_expect[b][0][127:0])));

      // The counters must match the model's descriptors, not only the ones seen
      for (int i = 0; i < 8; i++) status_count[i] = 0;
      staged_count = 0;
      timeout_count = 0;
      for (int i = 0; i < expects; i++) begin
        d = case_expect[i][127:0];
        status_count[d[124:122]]++;
        if (d[126]) staged_count++;
        if (d[127]) timeout_count++;
      end
      check_counters({set, " set"});
    endtask

    // ---------------------------------------------------------------------------------------------
    // timeout

    // Drain cases of flow f from cycle t: 0, a filler followed by the next number; 1, a filler
    // followed by a number 17 ahead, which is staged after the drain; 2, a staging one cycle before
    // the filler of the same context; 3, a number beyond the window followed by the next; 4 and 5,
    // a beyond-window release and a drain with flow g of the same bank staging one cycle behind;
    // 6, a filler that releases all sixteen slots; 7 and 8, beyond-window releases whose last
    // slot follows a hole or a staged slot
    function automatic void drain_case(int k, int f, int g, longint t);
      rx_packet pk;
      rx_packet held [3];
      rx_packet by_seq [int];
      bit staged [17];
      int expected;
      case (k)
        0: begin
          for (int s = 0; s <= 9; s++) begin
            pk = schedule(f, s, s % 4, t + 4 * s, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
            expect_order(f, pk);
          end
          for (int s = 11; s <= 13; s++) held[s - 11] = schedule(f, s, s % 4, t + 100 + 4 * s, STATUS_IN_ORDER,
                                                                1'b0, 1'b1, 1'b0);
          pk = schedule(f, 10, 0, t + 200, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          for (int i = 0; i < 3; i++) expect_order(f, held[i]);
          pk = schedule(f, 14, 1, t + 201, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
        end
        1: begin
          pk = schedule(f, 99, 0, t, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          for (int s = 101; s <= 115; s++)
            if (s % 4 != 0) by_seq[s] = schedule(f, s, s % 4, t + 4 * (s - 100), STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
          by_seq[100] = schedule(f, 100, 2, t + 200, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          by_seq[117] = schedule(f, 117, 3, t + 201, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
          for (int s = 104; s <= 116; s += 4)
            by_seq[s] = schedule(f, s, s % 3, t + 240 + 10 * (s - 104), STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          for (int s = 100; s <= 117; s++) expect_order(f, by_seq[s]);
        end
        2: begin
          pk = schedule(f, 40, 1, t, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          held[0] = schedule(f, 42, 2, t + 100, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
          held[1] = schedule(f, 43, 3, t + 200, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
          pk = schedule(f, 41, 0, t + 201, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          expect_order(f, held[0]);
          expect_order(f, held[1]);
        end
        3, 4: begin
          pk = schedule(f, 30, 2, t, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          for (int s = 32; s <= 34; s++) begin
            pk = schedule(f, s, s % 4, t + 100 + 4 * s, STATUS_IN_ORDER, s == 32, 1'b1, 1'b0);
            expect_order(f, pk);
          end
          pk = schedule(f, 51, 1, t + 300, STATUS_BEYOND, 1'b1, 1'b0, 1'b0);
          expect_order(f, pk);
          pk = schedule(f, 52, 2, t + ((k == 3) ? 301 : 360), STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          if (k == 4) other_flow_behind(g, t + 301, 2);
        end
        5: begin
          for (int s = 0; s <= 9; s++) begin
            pk = schedule(f, s, s % 4, t + 4 * s, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
            expect_order(f, pk);
          end
          for (int s = 11; s <= 13; s++) held[s - 11] = schedule(f, s, s % 4, t + 100 + 4 * s, STATUS_IN_ORDER,
                                                                1'b0, 1'b1, 1'b0);
          pk = schedule(f, 10, 0, t + 200, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          for (int i = 0; i < 3; i++) expect_order(f, held[i]);
          pk = schedule(f, 14, 3, t + 260, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          other_flow_behind(g, t + 201, 1);
        end
        6: begin
          // The flow expects 47, so the last slot of the run is slot 15
          pk = schedule(f, 46, 0, t, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          for (int i = 0; i < 16; i++)
            by_seq[48 + (7 * i) % 16] = schedule(f, 48 + (7 * i) % 16, i % 4, t + 60 + 6 * i, STATUS_IN_ORDER,
                                                 1'b0, 1'b1, 1'b0);
          by_seq[47] = schedule(f, 47, 1, t + 220, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          by_seq[64] = schedule(f, 64, 2, t + 300, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          for (int s = 47; s <= 64; s++) expect_order(f, by_seq[s]);
        end
        default: begin
          // Case 7 expects 31 and leaves 46 out, case 8 expects 63 and leaves 64 out; the last
          // released number is in slot 15 in both
          expected = (k == 7) ? 31 : 63;
          pk = schedule(f, expected - 1, 0, t, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
          staged[0] = 1'b0;
          for (int d = 1; d <= 16; d++) staged[d] = (k == 7) ? (d != 15) : (d != 1);
          for (int d = 1; d <= 16; d++)
            if (staged[d]) begin
              pk = schedule(f, expected + d, (d + 1) % 4, t + 60 + 6 * ((5 * d) % 16), STATUS_IN_ORDER,
                            !staged[d - 1], 1'b1, 1'b0);
              expect_order(f, pk);
            end
          pk = schedule(f, expected + 17, 3, t + 220, STATUS_BEYOND, 1'b1, 1'b0, 1'b0);
          expect_order(f, pk);
          pk = schedule(f, expected + 18, 1, t + 300, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(f, pk);
        end
      endcase
    endfunction

    // A new flow's 2 is staged at cycle t on port, and its 0 and 1 follow later and drain it
    function automatic void other_flow_behind(int g, longint t, int port);
      rx_packet pk;
      rx_packet staged;
      staged = schedule(g, 2, port, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      pk = schedule(g, 0, (port + 1) % 4, t + 40, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(g, pk);
      pk = schedule(g, 1, (port + 2) % 4, t + 50, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(g, pk);
      expect_order(g, staged);
    endfunction

    // Context merges. A context write in the bank's last stage must reach the next item of the same
    // context, whether that item is one stage behind, holds there, or has its read in flight. The
    // pins cannot force a bank cycle, so the spacing of the two items is swept.

    // Delivers every number of flow f from its expected one to last, from one port four cycles
    // apart except those already sent in held, and sets the flow's delivery order
    function automatic void fill_numbers(int f, int last, rx_packet held [int], int port, longint at);
      rx_packet pk;
      for (int s = flows[f].next_seq; s <= last; s++) begin
        if (held.exists(s)) begin
          pk = held[s];
        end else begin
          pk = schedule(f, s, port, at, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          at += 4;
        end
        expect_order(f, pk);
      end
      flows[f].next_seq = last + 1;
    endfunction

    // Both banks of a pair stage in one cycle, then a flow of the first bank stages 5 and 9 back
    // to back, offset cycles later. The flow is the first bank's own (third < 0) or another one.
    function automatic void pair_stage_case(int first, int second, int third, int offset, longint t);
      rx_packet held_first [int];
      rx_packet held_second [int];
      rx_packet held_third [int];
      int x;
      int base;
      held_first[flows[first].next_seq + 1] = schedule(first, flows[first].next_seq + 1, 0, t, STATUS_IN_ORDER,
                                                       1'b0, 1'b1, 1'b0);
      held_second[flows[second].next_seq + 1] = schedule(second, flows[second].next_seq + 1, 1, t,
                                                         STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      x = (third < 0) ? first : third;
      base = flows[x].next_seq;
      if (third < 0) begin
        held_first[base + 5] = schedule(x, base + 5, 2, t + offset, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        held_first[base + 9] = schedule(x, base + 9, 3, t + offset + 1, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        fill_numbers(first, base + 9, held_first, 0, t + 60);
      end else begin
        held_third[base + 5] = schedule(x, base + 5, 2, t + offset, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        held_third[base + 9] = schedule(x, base + 9, 3, t + offset + 1, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        fill_numbers(first, flows[first].next_seq + 1, held_first, 0, t + 60);
        fill_numbers(third, base + 9, held_third, 2, t + 60);
      end
      fill_numbers(second, flows[second].next_seq + 1, held_second, 1, t + 60);
    endfunction

    // Flow f has 1 staged. Its 5, a descriptor of flow g from another set of the bank, and its 9
    // follow with the given spacing; then the gaps fill.
    function automatic void between_case(int f, int g, int spacing_g, int spacing_nine, longint t);
      rx_packet held [int];
      rx_packet pk;
      int base;
      base = flows[f].next_seq;
      held[base + 1] = schedule(f, base + 1, 0, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held[base + 5] = schedule(f, base + 5, 1, t + 40, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      pk = schedule(g, flows[g].next_seq, 2, t + 40 + spacing_g, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(g, pk);
      flows[g].next_seq = flows[g].next_seq + 1;
      held[base + 9] = schedule(f, base + 9, 3, t + 40 + spacing_g + spacing_nine, STATUS_IN_ORDER, 1'b0, 1'b1,
                                1'b0);
      fill_numbers(f, base + 9, held, 0, t + 100);
    endfunction

    // Flow f has 2 and 4 staged. Its 0 and 1 follow spacing cycles apart, from one port or two,
    // and 3 comes last.
    function automatic void follower_case(int f, int spacing, bit one_port, longint t);
      rx_packet held [int];
      int base;
      base = flows[f].next_seq;
      held[base + 2] = schedule(f, base + 2, 0, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held[base + 4] = schedule(f, base + 4, 1, t + 4, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held[base] = schedule(f, base, 2, t + 40, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      held[base + 1] = schedule(f, base + 1, one_port ? 2 : 3, t + 40 + spacing, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      fill_numbers(f, base + 4, held, 0, t + 80);
    endfunction

    // A retry granted in the cycle in which CTX writes the same context. Flow f stages 5 and 9 on
    // consecutive bank cycles, h of the other bank of the pair stages in the cycle of f's 9, so one
    // of the two loses its context read, and g, of another set of f's bank, stages 6 right behind
    // f's 9. When f's 9 has lost, its retry is granted in the cycle in which f's 5 writes the
    // context. The 9 must hold in CB for that cycle, because g's 6 would otherwise take the
    // retry's word for its own context. The slots of f (1, 5) and g (2, 6) differ, so that shows.
    function automatic void retry_merge_case(int f, int g, int h, longint t);
      rx_packet held_f [int];
      rx_packet held_g [int];
      rx_packet held_h [int];
      held_f[1] = schedule(f, 1, 0, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_g[2] = schedule(g, 2, 1, t + 4, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_h[1] = schedule(h, 1, 2, t + 8, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_f[5] = schedule(f, 5, 0, t + 40, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_f[9] = schedule(f, 9, 1, t + 41, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_h[5] = schedule(h, 5, 2, t + 41, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      held_g[6] = schedule(g, 6, 3, t + 42, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      fill_numbers(f, 9, held_f, 0, t + 80);
      fill_numbers(g, 6, held_g, 1, t + 120);
      fill_numbers(h, 5, held_h, 2, t + 160);
    endfunction

    task automatic context_merges(int pair_flow [2][3], int merge_flow [4], int other_set_flow [4],
                                  int retry_flow [8][3]);
      rx_packet held [4][int];
      rx_packet zero [4];
      rx_packet five [4];
      rx_packet pk;
      longint t;
      longint stamp_at [4];
      int base [4];
      int spacing [4] = '{1, 0, 2, 1};
      int k;

      // Stages of both banks of a pair in one cycle, then 5 and 9 of one flow, in both pairs
      t = cycle + 2;
      for (int p = 0; p < 2; p++)
        for (int offset = 0; offset < 4; offset++)
          for (int variant = 0; variant < 2; variant++) begin
            pair_stage_case(pair_flow[p][0], pair_flow[p][1], (variant == 0) ? -1 : pair_flow[p][2], offset, t);
            t += 160;
          end
      while (cycle < t) @(posedge clk);
      wait_delivered(1000, "stages of both banks of a pair");

      // 5, another set and 9 on consecutive bank cycles, and with one cycle more or less
      t = cycle + 2;
      for (int j = 0; j < 6; j++) begin
        between_case(merge_flow[j % 4], other_set_flow[j % 4], j / 2, 1 + j % 2, t);
        t += 160;
      end
      while (cycle < t) @(posedge clk);
      wait_delivered(1000, "stages around another set's descriptor");

      // Gap fill with an empty next slot, and the next number behind it
      t = cycle + 2;
      for (int j = 0; j < 4; j++) begin
        follower_case(merge_flow[j], (j == 3) ? 2 : 1 + j, j == 3, t);
        t += 120;
      end
      while (cycle < t) @(posedge clk);
      wait_delivered(1000, "gap fill followed by the next number");

      // Retry and merge in one cycle, twice for each bank, because the store's read turn decides
      // which bank of the pair waits and each case moves the turn once. The flows are fresh, so
      // every case starts from number 0.
      t = cycle + 2;
      for (int j = 0; j < 8; j++) begin
        retry_merge_case(retry_flow[j][0], retry_flow[j][1], retry_flow[j][2], t);
        t += 240;
      end
      while (cycle < t) @(posedge clk);
      wait_delivered(1000, "retry granted while CTX writes its context");

      // Gap fill waiting for FIFO room with a stage of its context behind it. Each flow has 2
      // staged. About 3,000 cycles later its stream is held with five descriptors of its bank
      // ahead, which fill the output register and the bank FIFO, and its 0 and 5 come. The stream
      // runs again about 20 cycles after both reached the bank, and 1, 3 and 4 come 3,800 cycles
      // later. That is inside the limit from 0 but past the limit and a scan period from 2, so a
      // stage that kept the context's old timestamp shows as a timeout.
      t = cycle + 2;
      for (int b = 0; b < 4; b++) begin
        base[b] = flows[merge_flow[b]].next_seq;
        held[b][base[b] + 2] = schedule(merge_flow[b], base[b] + 2, b, t + 300 * b, STATUS_IN_ORDER, 1'b0, 1'b1,
                                        1'b0);
      end
      for (int b = 0; b < 4; b++) begin
        k = b / 2;
        while (cycle < t + 300 * b + 3000) @(posedge clk);
        qm_mode[k] = 1;
        for (int i = 0; i < 5; i++) begin
          pk = schedule(other_set_flow[b], flows[other_set_flow[b]].next_seq, (b + 1) % 4, cycle + 2 + 2 * i,
                        STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(other_set_flow[b], pk);
          flows[other_set_flow[b]].next_seq = flows[other_set_flow[b]].next_seq + 1;
        end
        zero[b] = schedule(merge_flow[b], base[b], (b + 2) % 4, cycle + 40, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        five[b] = schedule(merge_flow[b], base[b] + 5, (b + 3) % 4, cycle + 40 + spacing[b], STATUS_IN_ORDER, 1'b0,
                           1'b1, 1'b0);
        held[b][base[b]] = zero[b];
        held[b][base[b] + 5] = five[b];
        while (zero[b].t_tuple < 0 || five[b].t_tuple < 0) @(posedge clk);
        wait_cycles(30);
        qm_mode[k] = 0;
        stamp_at[b] = cycle;
        fill_numbers(merge_flow[b], base[b] + 5, held[b], b, stamp_at[b] + 3800);
      end
      while (cycle < stamp_at[3] + 3800) @(posedge clk);
      wait_delivered(1000, "gap fill waiting for FIFO room");
    endtask

    // Gap fillers that reach a refused stream just after their context expired. Each flow has 1
    // staged. When its age has just passed the limit, its stream is held with four descriptors of
    // its bank ahead and its 0 behind them, so the timebase stops with the context expired while
    // the filler waits in the bank for FIFO room. The hold lasts longer than a scan of an idle
    // context store. Either the filler or the timeout may go first, and each descriptor leaves once.
    // The bench reckons the timestamp 14 cycles after the last tuple beat, where the bank stages,
    // and the timebase as the cycles that followed no refusal.
    task automatic refused_expiry(int expiring_flow [8], int other_set_flow [4]);
      rx_packet early [8];
      rx_packet zero [8];
      rx_packet pk;
      longint stamp [8];
      longint start;
      longint t;
      int b;
      int k;
      int fill_first;
      int timeout_first;
      int unsigned got [$];
      start = refused_cycles;
      t = cycle + 2;
      for (int i = 0; i < 8; i++) begin
        flow_checked[expiring_flow[i]] = 1'b0;
        early[i] = schedule(expiring_flow[i], 1, i % 4, t + 400 * i, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        early[i].mask[127:122] = '0;
      end
      for (int i = 0; i < 8; i++) begin
        b = i % 4;
        k = b / 2;
        while (early[i].t_tuple < 0) @(posedge clk);
        stamp[i] = early[i].t_tuple + 14 - start;
        while (cycle - refused_cycles < stamp[i] + TIMEOUT_MIN - 10) @(posedge clk);
        qm_mode[k] = 1;
        for (int n = 0; n < 4; n++) begin
          pk = schedule(other_set_flow[b], flows[other_set_flow[b]].next_seq, (b + n) % 4, cycle + 2 + n,
                        STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(other_set_flow[b], pk);
          flows[other_set_flow[b]].next_seq = flows[other_set_flow[b]].next_seq + 1;
        end
        zero[i] = schedule(expiring_flow[i], 0, (b + 1) % 4, cycle + 8, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        zero[i].mask[127:122] = '0;
        while (zero[i].t_tuple < 0) @(posedge clk);
        wait_cycles(280);
        qm_mode[k] = 0;
      end
      wait_delivered(2000, "gap fillers behind a refused stream at expiry");

      fill_first = 0;
      timeout_first = 0;
      for (int i = 0; i < 8; i++) begin
        flow_checked[expiring_flow[i]] = 1'b1;
        flows[expiring_flow[i]].next_seq = 2;
        got = flow_received[expiring_flow[i]];
        if (got.size() != 2) begin
          fail($sformatf("filler at expiry %0d: %0d descriptors, expected 2", i, got.size()));
        end else if (got[0] == zero[i].handle) begin
          fill_first++;
          if (zero[i].seen_desc[127:122] != 6'b000000 || early[i].seen_desc[127:122] != 6'b010000)
            fail($sformatf("filler at expiry %0d, filler first: %0s, then %0s", i, describe(zero[i].seen_desc),
                           describe(early[i].seen_desc)));
        end else begin
          timeout_first++;
          if (early[i].seen_desc[127:122] != 6'b111000 || zero[i].seen_desc[127:122] != 6'b000001)
            fail($sformatf("filler at expiry %0d, timeout first: %0s, then %0s", i, describe(early[i].seen_desc),
                           describe(zero[i].seen_desc)));
        end
      end
      note($sformatf("fillers at expiry: %0d went first, %0d timed out first", fill_first, timeout_first));
    endtask

    task automatic test_timeout();
      rx_packet pk;
      rx_packet lost_flow [$];
      rx_packet slow [$];
      rx_packet race_late [12];
      rx_packet race_first [12];
      int fast;
      int slow_flow;
      int race [12];
      int race_base [12];
      int age [2];
      int drain [36];
      int other [36];
      int slow_base;
      rx_packet last;
      int arrivals [$];
      longint t;
      longint release1;
      longint release2;
      int fill_first;
      int timeout_first;
      int unsigned got [$];
      int k;
      int pair_flow [2][3];
      int merge_flow [4];
      int other_set_flow [4];
      int expiring_flow [8];
      int retry_flow [8][3];
      watchdog_cycles = 120000;
      tready_always = 1'b1;
      rss_key = example_key();
      fast = find_flow(0, 0, -1, -1, 1'b1);
      slow_flow = find_flow(0, 1, -1, -1, 1'b1);
      for (int i = 0; i < 12; i++) race[i] = find_flow(0, i % 4, -1, -1, 1'b1);
      age[0] = find_flow(0, 2, -1, -1, 1'b1);
      age[1] = find_flow(0, 3, -1, -1, 1'b1);
      for (int w = 0; w < 24; w++) begin
        drain[w] = find_flow(0, w % 4, -1, -1, 1'b1);
        other[w] = find_flow(0, w % 4, -1, -1, 1'b1);
      end
      for (int w = 24; w < 36; w++) begin
        drain[w] = find_flow(0, w % 4, -1, -1, 1'b1);
        other[w] = -1;
      end
      for (int p = 0; p < 2; p++) begin
        pair_flow[p][0] = find_flow(0, 3 * p, -1, -1, 1'b1);
        pair_flow[p][1] = find_flow(0, 1 + p, -1, -1, 1'b1);
        pair_flow[p][2] = find_flow(0, 3 * p, -1, -1, 1'b1);
      end
      for (int b = 0; b < 4; b++) begin
        merge_flow[b] = find_flow(0, b, -1, -1, 1'b1);
        do other_set_flow[b] = find_flow(0, b, -1, -1, 1'b1);
        while (flows[other_set_flow[b]].hash[9:2] == flows[merge_flow[b]].hash[9:2]);
      end
      for (int i = 0; i < 8; i++) expiring_flow[i] = find_flow(0, i % 4, -1, -1, 1'b1);
      for (int j = 0; j < 8; j++) begin
        retry_flow[j][0] = find_flow(0, j / 2, -1, -1, 1'b1);
        do retry_flow[j][1] = find_flow(0, j / 2, -1, -1, 1'b1);
        while (flows[retry_flow[j][1]].hash[9:2] == flows[retry_flow[j][0]].hash[9:2]);
        retry_flow[j][2] = find_flow(0, (j / 2) ^ 1, -1, -1, 1'b1);
      end
      need_flow_words();
      program_key(rss_key);
      program_tables();
      program_timeout(TIMEOUT_MIN);
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;

      // Lost packet in a fast flow: 100 never comes, 117 arrives 17 ahead of the hole
      t = cycle + 2;
      for (int s = 0; s <= 140; s++) begin
        if (s == 100) continue;
        pk = min_packet(fast, s, s % 4);
        pk.earliest = t + 4 * s;
        if (s >= 101 && s <= 116) expect_outcome(pk, STATUS_IN_ORDER, s == 101, 1'b1, 1'b0);
        else if (s == 117) expect_outcome(pk, STATUS_BEYOND, 1'b1, 1'b0, 1'b0);
        else expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        push_packet(pk, 1'b0);
        lost_flow.push_back(pk);
      end
      while (lost_flow[lost_flow.size() - 1].t_first < 0) @(posedge clk);
      wait_delivered(2000, "lost packet");

      // Drains with the flow's next descriptor one cycle behind, every case in every bank, each in
      // a window of its own so that no other frame meets it at a port or a bank
      t = cycle + 2;
      for (int w = 0; w < 36; w++) drain_case(w / 4, drain[w], other[w], t + 450 * w);
      while (cycle < t + 450 * 36) @(posedge clk);
      wait_delivered(2000, "drains");

      // Context writes that meet the next item of the same context in the bank
      context_merges(pair_flow, merge_flow, other_set_flow, retry_flow);
      refused_expiry(expiring_flow, other_set_flow);

      // Two holes that never fill: the scan releases the run after the first, then the run
      // after the second; the flow starts high so that its numbers use every bit
      slow_base = 52000;
      t = cycle + 2;
      for (int s = 0; s <= 26; s++) begin
        if (s == 10 || s == 21) continue;
        pk = min_packet(slow_flow, slow_base + s, s % 4);
        pk.earliest = t + 4 * s;
        if (s >= 11) expect_outcome(pk, STATUS_IN_ORDER, s == 11 || s == 22, 1'b1, 1'b1);
        else if (s == 0) begin
          expect_outcome(pk, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
        end else expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        push_packet(pk, 1'b0);
        slow.push_back(pk);
      end

      // Races: 0 to 4 and 6 to 9 now, the gap filler 5 near the moment the context ages out
      for (int i = 0; i < 12; i++) begin
        flow_checked[race[i]] = 1'b0;
        for (int s = 0; s <= 9; s++) begin
          if (s == 5) continue;
          pk = min_packet(race[i], s, (s + i) % 4);
          pk.earliest = t + 200 + 40 * i + 4 * s;
          pk.mask[127:122] = '0;
          register_packet(pk, 1'b0);
          push_packet(pk, 1'b0);
          if (s == 6) race_first[i] = pk;
        end
      end

      // Age since the present gap: arrivals 2 0 4 1 6 3 8 5 ... keep a context for 7,000 cycles,
      // longer than the limit and the scan period together
      arrivals.push_back(2);
      arrivals.push_back(0);
      for (int n = 2; n <= 44; n++) begin
        arrivals.push_back(2 * n);
        arrivals.push_back(2 * n - 3);
      end
      arrivals.push_back(87);
      for (int a = 0; a < 2; a++) begin
        rx_packet by_seq [89];
        foreach (arrivals[i]) begin
          pk = min_packet(age[a], arrivals[i], (i + a) % 4);
          pk.earliest = t + 20 + 80 * i;
          expect_outcome(pk, STATUS_IN_ORDER, 1'b0, arrivals[i] >= 2 && arrivals[i] % 2 == 0, 1'b0);
          register_packet(pk, 1'b0);
          push_packet(pk, 1'b0);
          by_seq[arrivals[i]] = pk;
        end
        for (int s = 0; s <= 88; s++) flow_order[age[a]].push_back(by_seq[s].handle);
      end

      // Late fillers of the races, from 24 cycles before to 42 after the estimated expiry
      while (race_first[11].t_tuple < 0) @(posedge clk);
      for (int i = 0; i < 12; i++) begin
        pk = min_packet(race[i], 5, (i + 1) % 4);
        pk.earliest = race_first[i].t_tuple + TIMEOUT_MIN + 13 - 24 + 6 * i;
        pk.mask[127:122] = '0;
        register_packet(pk, 1'b0);
        push_packet(pk, 1'b0);
        race_late[i] = pk;
      end
      wait_delivered(2 * (TIMEOUT_MIN + SCAN_PERIOD), "timeout");

      // Slow flow: the first run leaves after the limit, the second a limit after the first
      release1 = slow[10].t_out;
      release2 = slow[20].t_out;
      if (release1 >= 0 && release1 - slow[10].t_tuple < TIMEOUT_MIN)
        fail($sformatf("timeout released seq 11 %0d cycles after it arrived, before the limit of %0d",
                       release1 - slow[10].t_tuple, TIMEOUT_MIN));
      if (release1 >= 0 && release1 - slow[10].t_tuple > TIMEOUT_MIN + SCAN_PERIOD + 64)
        fail($sformatf("timeout released seq 11 only %0d cycles after it arrived", release1 - slow[10].t_tuple));
      if (release1 >= 0 && release2 >= 0 && release2 - release1 < TIMEOUT_MIN - 20)
        fail($sformatf("second run released %0d cycles after the first, before its age restarted from the first",
                       release2 - release1));
      if (release1 >= 0 && release2 >= 0 && release2 - release1 > TIMEOUT_MIN + SCAN_PERIOD + 64)
        fail($sformatf("second run released %0d cycles after the first", release2 - release1));
      note($sformatf("slow flow runs released %0d and %0d cycles after seq 11 arrived",
                     release1 - slow[10].t_tuple, release2 - slow[10].t_tuple));

      // Every race ends one of two ways
      fill_first = 0;
      timeout_first = 0;
      for (int i = 0; i < 12; i++) begin
        got = flow_received[race[i]];
        if (got.size() != 10) begin
          fail($sformatf("race flow %0d delivered %0d descriptors, expected 10", i, got.size()));
          continue;
        end
        if (race_late[i].seen_desc[124:122] == STATUS_IN_ORDER) begin
          fill_first++;
          for (int s = 0; s <= 9; s++) begin
            pk = by_handle[got[s]];
            if (pk.seq != s) fail($sformatf("race flow %0d, filler first: position %0d holds seq %0d", i, s, pk.seq));
            else if (pk.seen_desc[127:122] != ((s >= 6) ? 6'b010000 : 6'b000000))
              fail($sformatf("race flow %0d, filler first: %0s", i, describe(pk.seen_desc)));
          end
        end else begin
          timeout_first++;
          for (int s = 0; s <= 9; s++) begin
            pk = by_handle[got[s]];
            k = (s < 5) ? s : (s < 9) ? s + 1 : 5;
            if (pk.seq != k)
              fail($sformatf("race flow %0d, timeout first: position %0d holds seq %0d", i, s, pk.seq));
            else if (k < 5 && pk.seen_desc[127:122] != 6'b000000)
              fail($sformatf("race flow %0d, timeout first: %0s", i, describe(pk.seen_desc)));
            else if (k >= 6 && pk.seen_desc[127:122] != {1'b1, 1'b1, k == 6, 3'd0})
              fail($sformatf("race flow %0d, timeout first, run after the timeout: %0s", i, describe(pk.seen_desc)));
            else if (k == 5 && (pk.seen_desc[124:122] != STATUS_LATE || pk.seen_desc[127] || pk.seen_desc[126]))
              fail($sformatf("race flow %0d, timeout first, late filler: %0s", i, describe(pk.seen_desc)));
          end
        end
      end
      note($sformatf("races: %0d filled before the timeout, %0d timed out first", fill_first, timeout_first));

      // Every flow carries on in order afterwards
      for (int i = 0; i < 12; i++) flow_checked[race[i]] = 1'b1;
      t = cycle + 2;
      for (int i = 0; i < 12; i++)
        for (int s = 10; s <= 13; s++) begin
          pk = min_packet(race[i], s, (s + i) % 4);
          pk.earliest = t + 16 * i + 4 * (s - 10);
          expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          register_packet(pk, 1'b1);
          push_packet(pk, 1'b0);
        end
      for (int s = 27; s <= 30; s++) begin
        pk = min_packet(slow_flow, slow_base + s, s % 4);
        pk.earliest = t + 200 + 4 * s;
        expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        push_packet(pk, 1'b0);
      end
      wait_delivered(2000, "timeout, after the races");
      check_counters("timeout");
    endtask

    // ---------------------------------------------------------------------------------------------
    // backpressure: each stream held low for longer than the timeout while flows are staged

    task automatic test_backpressure();
      rx_packet pk;
      longint stall_start [2];
      longint single_start;
      bit [31:0] t1;
      bit [31:0] t2;
      int spanning;
      int held_flow [4];
      int filling_flow [4];
      int drained_flow [4];
      int waiting_flow [2];
      int ahead_flow [4];
      int stall;
      watchdog_cycles = 120000;
      check_staged = 1'b0;
      rss_key = example_key();
      choose_flows(8, 0, 8);
      for (int b = 0; b < 4; b++) begin
        held_flow[b] = find_flow(0, b, -1, -1, 1'b1);
        filling_flow[b] = find_flow(0, b, -1, -1, 1'b1);
        drained_flow[b] = find_flow(0, b, -1, -1, 1'b1);
        ahead_flow[b] = find_flow(0, 0, -1, -1, 1'b1);
      end
      waiting_flow[0] = find_flow(0, 0, -1, -1, 1'b1);
      waiting_flow[1] = find_flow(0, 2, -1, -1, 1'b1);
      need_flow_words();
      program_key(rss_key);
      program_tables();
      program_timeout(TIMEOUT_MIN);
      stall = TIMEOUT_MIN + 2200;
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;

      start_high(0, 32);
      spray_setup(0, 32, cycles_per_min_frame(), 1 << 30, 0, 6, 12, 18);
      spray_on = 1'b1;
      wait_cycles(400);
      for (int k = 0; k < 2; k++) begin
        stall_start[k] = cycle;
        qm_mode[k] = 1;

        // The timebase stands still once the stalled stream's bank FIFOs have filled
        wait_cycles(600);
        ring_read(TOP_NODE, REG_TIMEBASE, t1);
        wait_cycles(1000);
        ring_read(TOP_NODE, REG_TIMEBASE, t2);
        if (t2 != t1) fail($sformatf("TIMEBASE moved from %0d to %0d while qm%0d was held off", t1, t2, k));
        while (cycle < stall_start[k] + stall) @(posedge clk);

        // Both banks of the stream are backed up, so they take turns once it runs again
        stream_log[0].delete();
        stream_log[1].delete();
        stream_log_on = 1'b1;
        qm_mode[k] = 0;
        while (stream_log[k].size() < 9) @(posedge clk);
        stream_log_on = 1'b0;
        for (int i = 1; i < 9; i++)
          if (stream_log[k][i] == stream_log[k][i - 1])
            fail($sformatf("qm%0d after the stall: banks %0d %0d %0d %0d %0d %0d %0d %0d %0d do not take turns", k,
                           stream_log[k][0], stream_log[k][1], stream_log[k][2], stream_log[k][3], stream_log[k][4],
                           stream_log[k][5], stream_log[k][6], stream_log[k][7], stream_log[k][8]));
        wait_cycles(800);
      end
      qm_duty[0] = 60;
      qm_duty[1] = 60;
      qm_mode[0] = 2;
      qm_mode[1] = 2;
      wait_cycles(2500);
      spray_on = 1'b0;
      qm_mode[0] = 0;
      qm_mode[1] = 0;
      wait_delivered(20000, "backpressure");

      // One stream held off with only one of its banks loaded: a bank 2 flow waits for its gap
      // filler, which is stuck on port 3 behind bank 0 descriptors, for longer than the timeout
      begin
        rx_packet filler;
        rx_packet early;
        int held_flow;
        int other_flow;
        held_flow = 0;
        other_flow = 2;
        if (flows[held_flow].hash[1:0] != 0 || flows[other_flow].hash[1:0] != 2) fail("bench: flow banks");
        qm_mode[0] = 1;
        early = min_packet(other_flow, flows[other_flow].next_seq + 1, 0);
        expect_outcome(early, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        filler = min_packet(other_flow, flows[other_flow].next_seq, 3);
        expect_outcome(filler, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        flows[other_flow].next_seq = flows[other_flow].next_seq + 2;
        register_packet(filler, 1'b1);
        register_packet(early, 1'b1);
        early.earliest = cycle + 1;
        push_packet(early, 1'b0);
        for (int i = 0; i < 200; i++) begin
          pk = min_packet(held_flow, flows[held_flow].next_seq, 3);
          flows[held_flow].next_seq = flows[held_flow].next_seq + 1;
          expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          register_packet(pk, 1'b1);
          pk.earliest = cycle + 20;
          push_packet(pk, 1'b0);
        end
        filler.earliest = cycle + 20;
        push_packet(filler, 1'b0);
        single_start = cycle;
        wait_cycles(600);
        ring_read(TOP_NODE, REG_TIMEBASE, t1);
        wait_cycles(1000);
        ring_read(TOP_NODE, REG_TIMEBASE, t2);
        if (t2 != t1)
          fail($sformatf("TIMEBASE moved from %0d to %0d while qm0 was held off with only bank 0 loaded", t1, t2));
        while (cycle < single_start + stall) @(posedge clk);
        qm_mode[0] = 0;
        wait_delivered(5000, "backpressure, one bank loaded");
      end

      // Staged descriptors must have waited across each stall
      for (int k = 0; k < 2; k++) begin
        spanning = 0;
        foreach (by_handle[h])
          if (by_handle[h].seen_desc[126] && by_handle[h].t_first >= 0 && by_handle[h].t_first < stall_start[k] &&
              by_handle[h].t_out > stall_start[k] + stall)
            spanning++;
        note($sformatf("%0d staged descriptors waited across the qm%0d stall", spanning, k));
        if (spanning == 0) fail($sformatf("no staged descriptor waited across the qm%0d stall", k));
      end

      held_filler(held_flow, filling_flow);
      throttled_drain(drained_flow);
      refused_stream(waiting_flow, ahead_flow, stall);
      check_counters("backpressure");
    endtask

    // A gap filler waits in its bank behind a blocked stream for longer than the limit. Four
    // descriptors of another flow in bank 0 and 2, and three in bank 1 and 3, fill the output
    // register and three entries of each bank FIFO, so no FIFO is full, but the refused streams
    // stop the timebase. The context never ages, and the filler leaves first with its staged
    // descriptor behind it.
    task automatic held_filler(int held_flow [4], int filling_flow [4]);
      rx_packet early [4];
      rx_packet filler [4];
      rx_packet pk;
      bit [31:0] t1;
      bit [31:0] t2;
      longint t;
      t = cycle + 2;
      for (int b = 0; b < 4; b++)
        early[b] = schedule(held_flow[b], 1, b, t + 4 * b, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      wait_taken(early[3]);
      wait_cycles(40);
      qm_mode[0] = 1;
      qm_mode[1] = 1;
      t = cycle + 2;
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 4 - b % 2; s++) begin
          pk = schedule(filling_flow[b], s, b, t + 80 * (b % 2) + 4 * s, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(filling_flow[b], pk);
        end
      for (int b = 0; b < 4; b++) begin
        filler[b] = schedule(held_flow[b], 0, (b + 1) % 4, t + 160 + 4 * b, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(held_flow[b], filler[b]);
        expect_order(held_flow[b], early[b]);
      end
      wait_taken(filler[3]);
      wait_cycles(60);
      ring_read(TOP_NODE, REG_TIMEBASE, t1);
      while (cycle < t + 160 + TIMEOUT_MIN + 2100 + 100) @(posedge clk);
      ring_read(TOP_NODE, REG_TIMEBASE, t2);
      if (t2 != t1) fail($sformatf("TIMEBASE moved from %0d to %0d while both streams refused", t1, t2));
      qm_mode[0] = 0;
      qm_mode[1] = 0;
      wait_delivered(2000, "held filler");
    endtask

    // A drain run of sixteen behind a stream that the queue manager takes one descriptor from in
    // every qm_period cycles, one bank at a time. The bank FIFO is full except just after each
    // transfer, so the timebase moves only in those cycles.
    task automatic throttled_drain(int drained_flow [4]);
      rx_packet pk;
      rx_packet held [16];
      bit [31:0] t1;
      bit [31:0] t2;
      longint t;
      longint taken;
      int k;
      qm_period = 100;
      for (int b = 0; b < 4; b++) begin
        k = b / 2;
        t = cycle + 2;
        pk = schedule(drained_flow[b], 0, b, t, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(drained_flow[b], pk);
        for (int s = 2; s <= 17; s++)
          held[s - 2] = schedule(drained_flow[b], s, s % 4, t + 20 + 4 * ((7 * s) % 16), STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
        while (held[0].t_first < 0 || held[15].t_first < 0) @(posedge clk);
        wait_cycles(100);
        qm_mode[k] = 1;
        pk = schedule(drained_flow[b], 1, (b + 1) % 4, cycle + 2, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(drained_flow[b], pk);
        for (int i = 0; i < 16; i++) expect_order(drained_flow[b], held[i]);
        wait_cycles(100);
        ring_read(TOP_NODE, REG_TIMEBASE, t1);
        taken = delivered_total;
        qm_mode[k] = 3;
        wait_cycles(8 * qm_period);
        qm_mode[k] = 1;
        wait_cycles(100);
        ring_read(TOP_NODE, REG_TIMEBASE, t2);
        taken = delivered_total - taken;
        note($sformatf("bank %0d: TIMEBASE moved %0d cycles over %0d throttled transfers", b, t2 - t1, taken));
        if (taken == 0 || t2 - t1 > 4 * taken)
          fail($sformatf("bank %0d drain behind a throttled qm%0d: TIMEBASE moved %0d cycles over %0d transfers", b, k,
                         t2 - t1, taken));
        qm_mode[k] = 0;
        wait_cycles(100);
      end
      wait_delivered(2000, "throttled drain");
    endtask

    // A refused stream stops the timebase with no FIFO full. Flow A of bank 0 and flow V of bank 2
    // have 1 staged. With qm0 held, four descriptors of other bank-0 flows fill the output register
    // and three FIFO entries, and A's 0 then waits for room for its run of two. qm1 stays ready for
    // longer than the limit and a scan period, and V must not time out.
    task automatic refused_stream(int waiting_flow [2], int ahead_flow [4], int stall);
      rx_packet early [2];
      rx_packet zero [2];
      rx_packet pk;
      rx_packet list [$];
      bit [31:0] t1;
      bit [31:0] t2;
      int unsigned timeouts;
      longint t;
      longint stall_start;
      for (int i = 0; i < 2; i++) flows[waiting_flow[i]].next_seq = 2;
      t = cycle + 2;
      early[0] = schedule(waiting_flow[0], 1, 0, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      early[1] = schedule(waiting_flow[1], 1, 1, t, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      wait_taken(early[1]);
      wait_cycles(40);

      qm_mode[0] = 1;
      stall_start = cycle;
      timeouts = timeout_count;
      t = cycle + 2;
      for (int i = 0; i < 4; i++) begin
        pk = schedule(ahead_flow[i], flows[ahead_flow[i]].next_seq, i, t + 4 * i, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(ahead_flow[i], pk);
        flows[ahead_flow[i]].next_seq = flows[ahead_flow[i]].next_seq + 1;
      end
      zero[0] = schedule(waiting_flow[0], 0, 0, t + 40, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(waiting_flow[0], zero[0]);
      expect_order(waiting_flow[0], early[0]);
      wait_taken(zero[0]);
      wait_cycles(60);
      ring_read(TOP_NODE, REG_TIMEBASE, t1);
      while (cycle < stall_start + stall) @(posedge clk);
      ring_read(TOP_NODE, REG_TIMEBASE, t2);
      if (t2 != t1)
        fail($sformatf("TIMEBASE moved from %0d to %0d while qm0 refused with no bank FIFO full", t1, t2));
      if (timeout_count != timeouts || early[1].t_out >= 0)
        fail($sformatf("qm1 delivered %0d descriptors with the timeout bit while qm0 refused with no FIFO full%0s",
                       timeout_count - timeouts, (early[1].t_out >= 0) ? ", the staged bank-2 descriptor among them" : ""));

      qm_mode[0] = 0;
      zero[1] = schedule(waiting_flow[1], 0, 2, cycle + 2, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(waiting_flow[1], zero[1]);
      expect_order(waiting_flow[1], early[1]);
      for (int i = 0; i < 2; i++) begin
        list.push_back(zero[i]);
        list.push_back(early[i]);
      end
      wait_all(list, 2000, "refused stream");
    endtask

    // ---------------------------------------------------------------------------------------------
    // core_reset: rst_n alone in mid-traffic

    task automatic core_reset_assert();
      want_rst_n = 1'b0;
      while (rst_n !== 1'b0) @(posedge clk);
    endtask

    task automatic core_reset_release(int low_cycles);
      while (cycle < core_fall_edge + low_cycles) @(posedge clk);
      want_rst_n = 1'b1;
      while (rst_n !== 1'b1) @(posedge clk);
    endtask

    task automatic ring_reset_assert();
      want_ring_rst_n = 1'b0;
      while (ring_rst_n !== 1'b0) @(posedge ring_clk);
    endtask

    task automatic ring_reset_release();
      want_ring_rst_n = 1'b1;
      while (ring_rst_n !== 1'b1) @(posedge ring_clk);
    endtask

    // Drops what the reset discards, once the reset has acted
    task automatic discard_in_flight();
      while (cycle < core_fall_edge + 4) @(posedge clk);
      drop_queued(1'b1);
      foreach (by_handle[h])
        if (by_handle[h].seen == 0 && !by_handle[h].lost) begin
          by_handle[h].lost = 1'b1;
          lost_total++;
        end
      for (int f = 0; f < MAX_FLOWS; f++) flow_order[f].delete();
      clear_counts();
    endtask

    // A frame of the zero-hash flow offered all through the reset, taken when tready rises
    function automatic rx_packet held_frame(int flow_index, int seq, int port);
      rx_packet pk;
      pk = min_packet(flow_index, seq, port);
      expect_outcome(pk, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
      register_packet(pk, 1'b1);
      pk.earliest = cycle + 1;
      push_packet(pk, 1'b0);
      return pk;
    endfunction

    // One ring access answered by the node's core side, a core reset of low cycles starting start
    // cycles after the access was sent, and the host's next word sent as soon as the answer is back.
    // A second word sent after the reset acted must wait out the clear and land in the fresh
    // register. One sent earlier may also have completed before the reset.
    int answer_trials = 0;
    int answer_decisive = 0;

    task automatic reset_after_answer(int node, int start, int low, bit second_write);
      bit [31:0] first_value;
      int first_address;
      int second_address;
      bit [31:0] second_data;
      bit [31:0] first_cleared;
      bit [31:0] before_value;
      bit [31:0] cleared_value;
      bit [31:0] value;
      bit [31:0] second_value;
      longint sent_cycle;
      longint second_cycle;
      bit after_reset;
      string what;

      // Register values before the access
      if (node == TOP_NODE) begin
        first_address = REG_TIMEOUT;
        first_value = TIMEOUT_MIN + 1000 + start;
        first_cleared = TIMEOUT_RESET;
        ring_write(TOP_NODE, first_address, first_value);
        second_address = second_write ? REG_TIMEOUT : REG_IN_ORDER;
        second_data = second_write ? TIMEOUT_MIN + 2000 + 16 * start + low : 32'h0;
        cleared_value = second_write ? TIMEOUT_RESET : 32'h0;
      end else begin
        first_address = REG_KEY;
        first_value = 32'haaaa_0000;
        first_cleared = 32'h0;
        ring_write(node, first_address, first_value);
        second_address = second_write ? REG_KEY + 1 : REG_TABLE;
        second_data = second_write ? 32'h1234_5678 : 32'h0;
        cleared_value = 32'h0;
      end

      // The table is kept through a core reset, so a read of it tells its own value from the key's
      if (second_write) begin
        before_value = cleared_value;
      end else begin
        if (node != TOP_NODE) begin
          if (table_word[node][0] == 0 || table_word[node][0] == first_value) begin
            table_word[node][0] = 32'h5a5a_0001;
            ring_write(node, REG_TABLE, table_word[node][0]);
          end
          cleared_value = table_word[node][0];
        end
        ring_read(node, second_address, before_value);
      end
      what = $sformatf("node %0d, reset of %0d cycles %0d cycles after a read, then a %0s", node, low, start,
                       second_write ? "write" : "read");

      // The read, the reset, and the next word at once after the read's answer
      ring_send(1'b0, node, first_address, 32'h0, 1'b0);
      sent_cycle = cycle;
      fork
        begin
          while (cycle < sent_cycle + start) @(posedge clk);
          core_reset_assert();
          core_reset_release(low);
        end
        begin
          ring_wait(value, 3000);
          if (value != first_value && value != first_cleared)
            fail($sformatf("%0s: the read came back with %08h, neither %08h nor the reset value %08h", what,
                           value, first_value, first_cleared));
          ring_send(second_write, node, second_address, second_data, 1'b0);
          second_cycle = cycle;
          ring_wait(second_value, 3000);
        end
      join
      discard_in_flight();
      answer_trials++;
      after_reset = (second_cycle >= core_fall_edge + 4);
      if (after_reset) answer_decisive++;

      // The read-back once the clear has finished
      while (cycle < core_rise_edge + 145) @(posedge clk);
      if (second_write) begin
        ring_read(node, second_address, value);
        if (value != second_data && !(value == cleared_value && !after_reset))
          fail($sformatf("%0s: register %03h reads %08h after the clear, written %08h (sent %0d cycles after the reset fell)",
                         what, second_address, value, second_data, second_cycle - core_fall_edge));
      end else if (second_value != cleared_value && !(second_value == before_value && !after_reset)) begin
        fail($sformatf("%0s: register %03h read as %08h across the reset, its own values are %08h and %08h (sent %0d cycles after the reset fell)",
                       what, second_address, second_value, before_value, cleared_value, second_cycle - core_fall_edge));
      end
    endtask

    task automatic test_core_reset();
      rx_packet pk;
      rx_packet held;
      bit [31:0] value;
      int zero_flow;
      longint start;
      watchdog_cycles = 250000;
      tready_always = 1'b1;
      check_staged = 1'b0;
      rss_key = '0;
      zero_flow = add_flow(random_flow(0));
      rss_key = example_key();
      choose_flows(4, 0, 8);
      need_flow_words();
      program_key(rss_key);
      program_tables();
      program_timeout(2 * TIMEOUT_MIN);
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;

      // Traffic, then the reset in the middle of it, with a ring read sent into it
      start_high(1, 16);
      spray_setup(1, 16, cycles_per_min_frame(), 1 << 30, 0, 6, 12, 18);
      spray_on = 1'b1;
      wait_cycles(700);
      core_reset_assert();
      spray_on = 1'b0;
      fork
        core_reset_release(400);
        begin
          discard_in_flight();
          rss_key = '0;
          held = held_frame(zero_flow, 200, 0);
        end
        begin
          wait_cycles(8);
          ring_read(TOP_NODE, REG_TIMEOUT, value);
          if (value != TIMEOUT_RESET) fail($sformatf("TIMEOUT read across the core reset gives %0d", value));
        end
      join
      if (ring_return_time < core_release_time + 128 * period_ns)
        fail($sformatf("the ring read waiting across the core reset came back %0.1f ns after the release, before the clear ended",
                       ring_return_time - core_release_time));
      start = cycle;
      while (held.t_out < 0 && cycle - start < 1000) @(posedge clk);
      if (held.t_first != tready_rise_edge[0])
        fail($sformatf("frame held across the reset was taken at cycle %0d, tready rose at %0d", held.t_first,
                       tready_rise_edge[0]));
      if (held.t_out < 0) fail("frame held across the reset gave no descriptor");
      wait_cycles(20);

      // Registers after the reset
      for (int p = 0; p < 4; p++) begin
        ring_expect(p, REG_PACKETS, (p == 0) ? 1 : 0, "PACKETS after core reset");
        ring_expect(p, REG_NONIP, 0, "NONIP after core reset");
        ring_expect(p, REG_KEY, 0, "KEY0 after core reset");
        ring_expect(p, REG_KEY + 9, 0, "KEY9 after core reset");
      end
      ring_expect(TOP_NODE, REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
      for (int r = REG_IN_ORDER; r <= REG_TIMEOUTS; r++) ring_expect(TOP_NODE, r, 0, "counter after core reset");
      ring_read(TOP_NODE, REG_TIMEBASE, value);
      if (value > (cycle - core_rise_edge))
        fail($sformatf("TIMEBASE reads %0d, %0d cycles after the core reset", value, cycle - core_rise_edge));

      // Short resets, each with a ring write reaching the top node about when the clear ends
      for (int i = 0; i < 4; i++) begin
        core_reset_assert();
        fork
          core_reset_release(20);
          begin
            discard_in_flight();
            held = held_frame(zero_flow, 300 + i, 1 + i % 3);
          end
        join
        while (cycle < core_rise_edge + 60 + 20 * i) @(posedge clk);
        ring_write(TOP_NODE, REG_TIMEOUT, TIMEOUT_MIN + 1500 + i);
        ring_expect(TOP_NODE, REG_TIMEOUT, TIMEOUT_MIN + 1500 + i, "TIMEOUT written about when the clear ends");
        start = cycle;
        while (held.t_out < 0 && cycle - start < 1000) @(posedge clk);
        if (held.t_first != tready_rise_edge[1 + i % 3])
          fail($sformatf("frame held across short reset %0d was taken at cycle %0d, tready rose at %0d", i,
                         held.t_first, tready_rise_edge[1 + i % 3]));
        if (held.t_out < 0) fail($sformatf("frame held across short reset %0d gave no descriptor", i));
      end

      // A ring write to port 0 waits out the clear after a core reset, and a ring reset comes while
      // it waits. The write still lands, ring_out_ready rises only after it has, and a write sent in
      // the first cycle after that lands after it.
      core_reset_assert();
      fork
        core_reset_release(60);
        discard_in_flight();
        ring_send(1'b1, 0, REG_KEY + 3, 32'h5a5a_0003, 1'b0);
      join
      wait_cycles(4);
      ring_reset_assert();
      while (ring_cycle < ring_fall_edge + 4) @(posedge ring_clk);
      ring_busy = 1'b0;
      ring_reset_release();
      ring_access(1'b1, 0, REG_KEY + 3, 32'h0ff0_1234, value, 1'b1);
      note($sformatf("ring_out_ready rose %0.1f ns after the core reset was released",
                     ring_ready_rise_time - core_release_time));
      if (ring_ready_rise_time < core_release_time + 128 * period_ns)
        fail($sformatf("ring_out_ready rose %0.1f ns after the core reset was released, while a write still waited for the clear",
                       ring_ready_rise_time - core_release_time));
      ring_expect(0, REG_KEY + 3, 32'h0ff0_1234, "KEY3 written in the first cycle after a ring reset met a waiting write");
      ring_write(0, REG_KEY + 3, 32'h0);

      // The same with a ring reset of one ring cycle, the shortest the pin can give. The node that
      // holds the waiting write must still keep ring_out_ready low until that write has landed.
      core_reset_assert();
      fork
        core_reset_release(60);
        discard_in_flight();
        ring_send(1'b1, 0, REG_KEY + 4, 32'h5a5a_0004, 1'b0);
      join
      wait_cycles(4);
      ring_reset_assert();
      ring_busy = 1'b0;
      ring_reset_release();
      // A pulse this short reaches the nodes after the pin has risen, so ring_out_ready is still
      // high at the release and its rise is timed from its fall
      while (ring_out_ready !== 1'b0) @(posedge ring_clk);
      ring_ready_rise_edge = -1;
      ring_access(1'b1, 0, REG_KEY + 4, 32'h0ff0_5678, value, 1'b1);
      note($sformatf("after a one-cycle ring reset, ring_out_ready rose %0.1f ns after the core reset was released",
                     ring_ready_rise_time - core_release_time));
      if (ring_ready_rise_time < core_release_time + 128 * period_ns)
        fail($sformatf("ring_out_ready rose %0.1f ns after the core reset was released, while a write still waited for the clear, after a one-cycle ring reset",
                       ring_ready_rise_time - core_release_time));
      ring_expect(0, REG_KEY + 4, 32'h0ff0_5678, "KEY4 written in the first cycle after a one-cycle ring reset met a waiting write");
      ring_write(0, REG_KEY + 4, 32'h0);

      // One-cycle core resets while every port takes frames back to back: nothing that the ports
      // took before a reset comes out after it, and a frame offered across it is taken when tready
      // rises
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 4; p++)
          for (int n = 0; n < 12; n++) begin
            pk = min_packet(zero_flow, 500 + 100 * i + 12 * p + n, p);
            pk.mask[127:122] = '0;
            pk.flow = -1;
            register_packet(pk, 1'b0);
            pk.earliest = cycle + 1;
            push_packet(pk, 1'b0);
          end
        wait_cycles(10 + i);
        core_pulse = 1;
        while (core_pulse != 0) @(posedge clk);
        discard_in_flight();
        held = held_frame(zero_flow, 900 + i, i);
        start = cycle;
        while (held.t_out < 0 && cycle - start < 1000) @(posedge clk);
        if (held.t_first != tready_rise_edge[i])
          fail($sformatf("frame held across one-cycle reset %0d was taken at cycle %0d, tready rose at %0d", i,
                         held.t_first, tready_rise_edge[i]));
        if (held.t_out < 0) fail($sformatf("frame held across one-cycle reset %0d gave no descriptor", i));
      end

      // Ring accesses meeting a core reset just after the node's core side answered, at port 0's
      // node and the top node, with a write or a read as the word sent after the answer
      for (int node = 0; node <= TOP_NODE; node += TOP_NODE)
        for (int second_write = 1; second_write >= 0; second_write--)
          for (int low = 4; low <= 16; low *= 2)
            for (int start = 16 + 10 * node; start <= 40 + 10 * node; start++)
              reset_after_answer(node, start, low, second_write);
      note($sformatf("%0d of %0d accesses after an answer met by a core reset were sent after the reset acted",
                     answer_decisive, answer_trials));
      if (answer_decisive < answer_trials / 2)
        fail("too few accesses after an answer were sent after the core reset acted, so the sweep tested little");

      // Flows are picked up again as new flows, and the indirection table was kept
      program_key(example_key());
      for (int f = 1; f <= 16; f++) begin
        if (flows[f].next_seq <= 16) fail("bench: a flow was at 16 or below at the reset");
        pk = min_packet(f, flows[f].next_seq, f % 4);
        flows[f].next_seq = flows[f].next_seq + 1;
        expect_outcome(pk, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        send_and_wait(pk, 400);
      end
      spray_setup(1, 16, cycles_per_min_frame(), 1 << 30, 0, 6, 12, 18);
      spray_on = 1'b1;
      wait_cycles(800);
      spray_on = 1'b0;
      wait_delivered(10000, "core_reset");
      if (staged_count == 0) fail("no descriptor was staged after the reset");
      check_counters("core_reset, since the last reset");
      core_reset_after_return();
    endtask

    // rst_n falling around the return of a TIMEOUT write, with no traffic

    task automatic core_reset_after_return();
      bit [31:0] value;
      bit [31:0] written;
      bit [31:0] reads [2];
      longint sent_cycle;
      longint fall_target;
      int latency;
      int back_edge;
      int trials;
      int decisive;
      string what;
      watchdog_cycles = cycle + 20000;
      ring_watch_header = {1'b1, 1'b1, 3'(TOP_NODE), 11'(REG_TIMEOUT)};

      // Undisturbed return
      written = random_range(TIMEOUT_RESET + 1, 'hF_FFFF);
      ring_out_count = 0;
      ring_write(TOP_NODE, REG_TIMEOUT, written);
      latency = int'(ring_out_cycle - ring_in_cycle);
      if (ring_out_count != 1) fail($sformatf("undisturbed TIMEOUT write came back %0d times", ring_out_count));
      note($sformatf("TIMEOUT write came back on ring_out %0d cycles after it went out on ring_in", latency));

      // rst_n falling from six cycles before the return to one after it
      trials = 0;
      decisive = 0;
      for (int offset = -6; offset <= 1; offset++) begin
        do value = random_range(TIMEOUT_RESET + 1, 'hF_FFFF); while (value == written);
        written = value;
        ring_in_cycle = -1;
        ring_out_cycle = -1;
        ring_out_count = 0;
        ring_send(1'b1, TOP_NODE, REG_TIMEOUT, written, 1'b0);
        while (ring_in_cycle < 0) @(posedge clk);
        sent_cycle = ring_in_cycle;
        fall_target = sent_cycle + latency + offset;

        // The pin takes want_rst_n at the next clk edge, so it is set between edges to make rst_n
        // fall just after edge fall_target
        fork
          begin
            while (cycle < fall_target - 1) @(posedge clk);
            @(negedge clk);
            core_reset_assert();
            core_reset_release(30);
          end
          ring_wait(value, 3000);
        join
        if (core_fall_edge != fall_target)
          fail($sformatf("bench: rst_n fell after edge %0d, planned after edge %0d", core_fall_edge, fall_target));

        // Read back once the clear has finished
        while (cycle < core_rise_edge + 131) @(posedge clk);
        ring_read(TOP_NODE, REG_TIMEOUT, reads[0]);
        ring_read(TOP_NODE, REG_TIMEOUT, reads[1]);

        // rst_n falls just after edge core_fall_edge, and back_edge numbers the first edge that
        // sees the word on ring_out from there. A value of 1 to 3 has the reset fall before the
        // word came back, and still by the third edge after the fall.
        back_edge = int'(ring_out_cycle - core_fall_edge);
        trials++;
        if (back_edge >= 1 && back_edge <= 3) decisive++;
        what = $sformatf("TIMEOUT write of %0d sent at cycle %0d came back at cycle %0d, edge %0d after rst_n fell at cycle %0d",
                         written, sent_cycle, ring_out_cycle, back_edge, core_fall_edge);
        note($sformatf("rst_n fell %0d cycles from the undisturbed return, the word came back at edge %0d after the fall, TIMEOUT reads %0d and %0d (written %0d)",
                       int'(core_fall_edge - sent_cycle - latency), back_edge, reads[0], reads[1], written));
        if (ring_out_count != 1)
          fail($sformatf("%0s, and the word came back %0d times", what, ring_out_count));
        if (back_edge <= 3) begin
          if (reads[0] != TIMEOUT_RESET || reads[1] != TIMEOUT_RESET)
            fail($sformatf("%0s: TIMEOUT reads %0d and %0d after the clear, expected %0d", what, reads[0],
                           reads[1], TIMEOUT_RESET));
        end else begin
          for (int r = 0; r < 2; r++)
            if (reads[r] != TIMEOUT_RESET && reads[r] != written)
              fail($sformatf("%0s: TIMEOUT read %0d after the clear gives %0d, neither %0d nor the value written",
                             what, r, reads[r], TIMEOUT_RESET));
        end
      end

      // Sweep summary
      note($sformatf("%0d trials, %0d with rst_n falling in the last three cycles before the word came back",
                     trials, decisive));
      if (decisive < 2)
        fail($sformatf("core_reset: only %0d trials had rst_n fall in the last three cycles before the word came back", decisive));
    endtask

    // ---------------------------------------------------------------------------------------------
    // ring_reset: ring_rst_n alone during accesses in flight, traffic running

    task automatic test_ring_reset();
      bit [31:0] value;
      bit [31:0] timeout_now;
      bit [31:0] old_value;
      bit [31:0] new_value;
      int address;
      int word;
      int iteration;
      watchdog_cycles = 120000;
      tready_always = 1'b1;
      check_staged = 1'b0;
      rss_key = example_key();
      choose_flows(4, 0, 8);
      need_flow_words();
      program_key(rss_key);
      program_tables();
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;
      timeout_now = TIMEOUT_RESET;
      start_high(0, 16);
      spray_setup(0, 16, cycles_per_min_frame(), 1 << 30, 0, 6, 12, 18);
      spray_on = 1'b1;
      wait_cycles(300);

      // Every node, a read and a write, with the ring reset at six points of the word's flight
      iteration = 0;
      for (int node = 0; node <= TOP_NODE; node++)
        for (int write = 0; write < 2; write++)
          for (int position = 1; position <= 11; position += 2) begin
            iteration++;

            // The register, its value before the access, and the value written
            if (node == TOP_NODE) begin
              address = REG_TIMEOUT;
              old_value = timeout_now;
              new_value = TIMEOUT_MIN + 1100 + iteration;
            end else if (write) begin
              word = 0;
              for (int w = 255; w > 0; w--)
                if (!table_known[node][w]) begin
                  word = w;
                  break;
                end
              address = REG_TABLE + word;
              old_value = random_word();
              ring_write(node, address, old_value);
              table_known[node][word] = 1'b1;
              table_word[node][word] = old_value;
              new_value = random_word();
            end else begin
              address = REG_KEY + iteration % 10;
              old_value = rss_key[319 - 32 * (iteration % 10) -: 32];
              new_value = old_value;
            end

            // The access, and the ring reset a few ring cycles after it entered
            ring_send(write, node, address, new_value, 1'b0);
            while (ring_cycle < ring_sample_edge + position - 1) @(posedge ring_clk);
            ring_reset_assert();
            while (ring_cycle < ring_fall_edge + 4) @(posedge ring_clk);
            if (ring_returned) note($sformatf("access %0d came back before the ring reset acted", iteration));
            ring_busy = 1'b0;
            repeat (5) @(posedge ring_clk);
            ring_reset_release();

            // The first word after ring_out_ready rises reads the register back
            ring_access(1'b0, node, address, 32'h0, value, 1'b1);
            if (value != old_value && !(write && value == new_value))
              fail($sformatf("node %0d register %03h reads %08h after a %0s lost in a ring reset at position %0d, before %08h",
                             node, address, value, write ? "write" : "read", position, old_value));

            // The node still works: a fresh value written and read back
            if (node == TOP_NODE || write) begin
              new_value = (node == TOP_NODE) ? TIMEOUT_MIN + 1100 + 64 + iteration : random_word();
              ring_write(node, address, new_value);
              ring_expect(node, address, new_value, "register written after a ring reset");
              if (node == TOP_NODE) timeout_now = new_value;
              else table_word[node][word] = new_value;
            end else begin
              ring_expect(node, address, old_value, "register read after a ring reset");
            end
          end

      // A write in the first cycle, and plain accesses after it
      ring_reset_assert();
      repeat (6) @(posedge ring_clk);
      ring_reset_release();
      ring_access(1'b1, TOP_NODE, REG_TIMEOUT, TIMEOUT_MIN + 3333, value, 1'b1);
      ring_expect(TOP_NODE, REG_TIMEOUT, TIMEOUT_MIN + 3333, "TIMEOUT written in the first ring cycle");
      ring_access(1'b1, 6, 'h123, 32'hcafe_f00d, value);
      if (value != 32'hcafe_f00d || ring_latency != RING_PASS_CYCLES)
        fail($sformatf("pass-through word after ring reset: data %08h, %0d cycles", value, ring_latency));
      spray_on = 1'b0;
      wait_delivered(10000, "ring_reset");
      if (staged_count == 0) fail("no descriptor was staged during the ring resets");
      check_counters("ring_reset");
    endtask

    // ---------------------------------------------------------------------------------------------
    // skewed_spray: 64 flows, one in each set they use, rotated over the ports round by round so
    // that every port sends four frames of each bank in turn, in step, with one port late. The run
    // opens with the bank_runs phases on the same flows.

    int skew_flow [64];
    bit skew_on = 1'b0;
    int skew_round = 0;
    int skew_first_round = 0;
    int skew_next_seq = 0;
    longint skew_start = 0;
    real skew_cycles_per_frame = 3.36;
    int skew_window = 2016;
    bit skew_back_to_back = 1'b0;
    bit skew_bank_runs = 1'b0;
    int skew_delay [4];
    rx_packet skew_sent [4][$];
    int skew_backlog [4];
    int skew_backlog_total = 0;
    int skew_backlog_peak [4];

    // Flow f is in bank f / 16, and no two flows share a set
    function automatic void choose_spread_flows();
      flow_t f;
      bit [31:0] h;
      bit known;
      int attempts;
      for (int bank = 0; bank < 4; bank++)
        for (int n = 0; n < 16; n++) begin
          attempts = 0;
          do begin
            f = random_flow(0);
            h = flow_hash(f);
            attempts++;
          end while (attempts < 2000000 &&
                     (int'(h[1:0]) != bank || h[19:0] == 0 || flow_ids.exists(h[19:0]) ||
                      set_use.exists(h[9:0]) || !word_allowed(h)));
          if (attempts >= 2000000) begin
            fail("bench could not find a flow for an unused set");
            return;
          end
          known = 1'b0;
          foreach (word_values[i]) if (word_values[i] == int'(h[8:2])) known = 1'b1;
          if (!known) word_values.push_back(int'(h[8:2]));
          skew_flow[16 * bank + n] = add_flow(f);
        end
    endfunction

    // A round carries the next sequence number of every flow, and in round k flow f goes to port
    // (k + f) mod 4. A port sends its 16 flows of the round in increasing f, one frame every
    // skew_cycles_per_frame.
    function automatic longint skew_due(int p, int index);
      return skew_start + longint'($floor(index * skew_cycles_per_frame)) + skew_delay[p];
    endfunction

    function automatic void skew_queue(rx_packet pk, int p, int index);
      pk.earliest = skew_due(p, index);
      register_packet(pk, 1'b1);
      push_packet(pk, 1'b0);
      skew_sent[p].push_back(pk);
    endfunction

    function automatic void skew_generate_round();
      int f;
      int index;
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 16; j++) begin
          f = ((p - skew_round) % 4 + 4) % 4 + 4 * j;
          index = 16 * (skew_round - skew_first_round) + j;
          skew_queue(min_packet(skew_flow[f], skew_next_seq, p), p, index);
        end
      skew_round++;
      skew_next_seq++;
      for (int f = 0; f < 64; f++) flows[skew_flow[f]].next_seq = skew_next_seq;
    endfunction

    // Paced rounds are made 64 cycles ahead of their schedule. Back-to-back rounds are all due at
    // once, so they are made only while a port has fewer than two rounds queued.
    function automatic bit skew_round_due();
      if (skew_back_to_back) return shortest_port_queue() < 32;
      return skew_due(0, skew_round_frames() * (skew_round - skew_first_round)) - skew_delay[0] <= cycle + 64;
    endfunction

    function automatic int skew_round_frames();
      return skew_bank_runs ? 64 : 16;
    endfunction

    // Frames due more than one cycle ago that the port has not started
    function automatic void skew_step();
      while (skew_on && skew_round_due())
        if (skew_bank_runs) bank_runs_generate_round();
        else skew_generate_round();
      if (skew_back_to_back) return;
      skew_backlog_total = 0;
      for (int p = 0; p < 4; p++) begin
        skew_backlog[p] = 0;
        for (int i = 0; i < port_queue[p].size(); i++) begin
          if (port_queue[p][i].earliest + 2 >= cycle) break;
          if (port_queue[p][i].t_first < 0) skew_backlog[p]++;
        end
        if (skew_backlog[p] > skew_backlog_peak[p]) skew_backlog_peak[p] = skew_backlog[p];
        skew_backlog_total += skew_backlog[p];
      end
    endfunction

    function automatic void skew_begin(int late_port, int late_cycles);
      for (int p = 0; p < 4; p++) begin
        skew_delay[p] = (p == late_port) ? late_cycles : 0;
        skew_backlog_peak[p] = 0;
      end
      skew_first_round = skew_round;
      skew_start = cycle + 4;
      skew_on = 1'b1;
    endfunction

    // Frames that the port started in (from, to], one cycle after they were due when it keeps up
    function automatic real skew_port_gbps(int p, longint from, longint to);
      int taken;
      taken = 0;
      foreach (skew_sent[p][i])
        if (skew_sent[p][i].t_first > from && skew_sent[p][i].t_first <= to) taken++;
      return 672.0 * taken / ((to - from) * period_ns);
    endfunction

    function automatic real skew_descriptor_rate(longint from, longint to);
      int left;
      left = 0;
      for (int p = 0; p < 4; p++)
        foreach (skew_sent[p][i])
          if (skew_sent[p][i].t_out > from && skew_sent[p][i].t_out <= to) left++;
      return real'(left) / (to - from);
    endfunction

    function automatic int skew_peak();
      int peak;
      peak = 0;
      for (int p = 0; p < 4; p++) if (skew_backlog_peak[p] > peak) peak = skew_backlog_peak[p];
      return peak;
    endfunction

    // Frames that the ports had taken by the given cycle and whose descriptors had not left
    function automatic int skew_in_flight(longint at);
      int held;
      held = 0;
      for (int p = 0; p < 4; p++)
        foreach (skew_sent[p][i])
          if (skew_sent[p][i].t_first >= 0 && skew_sent[p][i].t_first <= at &&
              (skew_sent[p][i].t_out < 0 || skew_sent[p][i].t_out > at))
            held++;
      return held;
    endfunction

    // Flows, key and tables of skewed_spray and bank_runs
    task automatic skew_prepare();
      watchdog_cycles = 150000;
      check_staged = 1'b0;
      rss_key = example_key();
      word_limit = 8;
      choose_spread_flows();
      for (int f = 0; f < 64; f++)
        if (int'(flows[skew_flow[f]].hash[1:0]) != f / 16) fail($sformatf("bench: flow %0d is not in bank %0d", f, f / 16));
      need_flow_words();
      program_key(rss_key);
      program_tables();
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;
      skew_cycles_per_frame = cycles_per_min_frame();
    endtask

    // Refusal by the queue manager 5,000 cycles into the traffic, with one port late. The ports
    // must have taken every frame that was due within 3,000 cycles of the release, and then keep up.
    task automatic skew_refusal_phase(string run, string prefix, int late_port, int late_cycles, int refusal_cycles);
      int recovery_limit;
      longint from;
      longint recovered;
      longint released;
      real gbps;
      real slowest;
      real rate;
      recovery_limit = 3000;
      void'($value$plusargs("refusal_late_port=%d", late_port));
      void'($value$plusargs("refusal_late_cycles=%d", late_cycles));
      void'($value$plusargs("refusal_cycles=%d", refusal_cycles));
      skew_begin(late_port, late_cycles);
      while (cycle < skew_start + 5000) @(posedge clk);

      qm_mode[0] = 1;
      qm_mode[1] = 1;
      wait_cycles(refusal_cycles);
      qm_mode[0] = 0;
      qm_mode[1] = 0;
      released = cycle;
      note($sformatf("rx%0d %0d cycles late, queue manager ready again after %0d cycles, backlog %0d frames",
                     late_port, late_cycles, refusal_cycles, skew_backlog_total));

      // Recovery
      recovered = -1;
      while (cycle < released + recovery_limit) begin
        @(posedge clk);
        if (recovered < 0 && skew_backlog_total == 0) recovered = cycle;
        if ((cycle - released) % 1000 == 0)
          note($sformatf("backlog %0d frames %0d cycles after the refusal", skew_backlog_total, cycle - released));
      end
      if (recovered < 0) begin
        note($sformatf("backlog still %0d frames (%0d, %0d, %0d and %0d) %0d cycles after the refusal",
                       skew_backlog_total, skew_backlog[0], skew_backlog[1], skew_backlog[2], skew_backlog[3],
                       recovery_limit));
        figure_at_most({prefix, "_recovery_cycles"}, cycle - released + 1, recovery_limit);
      end else begin
        figure_at_most({prefix, "_recovery_cycles"}, recovered - released, recovery_limit);
      end

      // One window after recovery
      for (int p = 0; p < 4; p++) skew_backlog_peak[p] = 0;
      from = cycle;
      while (cycle < from + skew_window + 8) @(posedge clk);
      slowest = 1.0e9;
      for (int p = 0; p < 4; p++) begin
        gbps = skew_port_gbps(p, from, from + skew_window);
        note($sformatf("rx%0d took %0.1f Gb/s of minimum frames in the %0d cycles after recovery", p, gbps, skew_window));
        if (gbps < slowest) slowest = gbps;
      end
      rate = skew_descriptor_rate(from, from + skew_window);
      skew_on = 1'b0;
      $display("FIGURE %0s_descriptors_per_cycle %0g", prefix, rate);
      figure_at_least({prefix, "_port_gbps_min"}, slowest, 200.0);
      figure_at_most({prefix, "_backlog_after_recovery_max"}, skew_peak(), 8);
      wait_delivered(30000, {run, ", after the refusal"});
    endtask

    // No refusal, with one port late. After a warm-up of 500 cycles behind the late port's first
    // frame, every window is held to 200 Gb/s on every port.
    task automatic skew_late_phase(string run, string prefix, int late_port, int late_cycles, int windows);
      longint from;
      real gbps;
      real slowest;
      real rate;
      real window_rate;
      void'($value$plusargs("late_port=%d", late_port));
      void'($value$plusargs("late_cycles=%d", late_cycles));
      void'($value$plusargs("late_windows=%d", windows));
      skew_begin(late_port, late_cycles);
      slowest = 1.0e9;
      rate = 1.0e9;
      for (int w = 0; w < windows; w++) begin
        from = skew_start + late_cycles + 500 + w * skew_window;
        while (cycle < from + skew_window + 8) @(posedge clk);
        for (int p = 0; p < 4; p++) begin
          gbps = skew_port_gbps(p, from, from + skew_window);
          if (gbps < slowest) slowest = gbps;
        end
        window_rate = skew_descriptor_rate(from, from + skew_window);
        if (window_rate < rate) rate = window_rate;
        note($sformatf("rx%0d %0d cycles late: window %0d, %0.1f Gb/s on the slowest port so far, %0.3f descriptors a cycle, backlog %0d frames, %0d taken and not delivered",
                       late_port, late_cycles, w, slowest, window_rate, skew_backlog_total, skew_in_flight(from + skew_window)));
      end
      skew_on = 1'b0;
      $display("FIGURE %0s_late_descriptors_per_cycle %0g", prefix, rate);
      figure_at_least({prefix, "_late_port_gbps_min"}, slowest, 200.0);
      figure_at_most({prefix, "_late_backlog_max"}, skew_peak(), 8);
      wait_delivered(30000, {run, ", no refusal"});
      note($sformatf("%0d descriptors, %0d staged", delivered_total, staged_count));
      if (staged_count == 0) fail({run, " staged no descriptor, so the late port tested nothing"});
    endtask

    task automatic skew_check_order(string run, string prefix);
      int ordered;
      ordered = 0;
      for (int f = 0; f < 64; f++)
        if (delivered_in_order(skew_flow[f])) ordered++;
        else fail($sformatf("flow %0d: %0d of %0d descriptors, not all in sequence order", f,
                            flow_received[skew_flow[f]].size(), flows[skew_flow[f]].next_seq));
      figure_at_least({prefix, "_flows_in_order"}, ordered, 64);
      check_counters(run);
    endtask

    task automatic test_skewed_spray();
      int late_port;
      int late_cycles;
      real gbps;
      real slowest;
      real rate;
      longint frames;
      skew_prepare();

      // The bank_runs phases come first because their no-refusal phase must be the first traffic
      // after reset
      bank_runs_phases("skewed_spray");

      skew_refusal_phase("skewed_spray", "skewed", 1, 250, 1000);

      // Port 0 700 cycles late, so that each flow's frame on it comes 13 rounds after the round's
      // frames on the others
      skew_late_phase("skewed_spray", "skewed", 0, 700, 4);

      // Frames back to back, limited only by rx_tready, with port 2 90 cycles late. A port's rate
      // is bounded by both what it took and what left for it, as in the workload.
      late_port = 2;
      late_cycles = 90;
      void'($value$plusargs("full_late_port=%d", late_port));
      void'($value$plusargs("full_late_cycles=%d", late_cycles));
      skew_cycles_per_frame = 0.0;
      skew_back_to_back = 1'b1;
      skew_begin(late_port, late_cycles);
      window_start = skew_start + 1000;
      window_end = window_start + 2000;
      window_descriptors = 0;
      for (int p = 0; p < 4; p++) begin
        window_frames[p] = 0;
        window_delivered[p] = 0;
      end
      while (cycle < window_end) @(posedge clk);
      skew_on = 1'b0;
      slowest = 1.0e9;
      for (int p = 0; p < 4; p++) begin
        frames = (window_delivered[p] < window_frames[p]) ? window_delivered[p] : window_frames[p];
        gbps = 672.0 * frames / ((window_end - window_start) * period_ns);
        note($sformatf("back to back, rx%0d %0d cycles late: rx%0d took %0d frames and %0d of its descriptors left in %0d cycles, %0.1f Gb/s",
                       late_port, late_cycles, p, window_frames[p], window_delivered[p], window_end - window_start, gbps));
        if (gbps < slowest) slowest = gbps;
      end
      rate = real'(window_descriptors) / (window_end - window_start);
      $display("FIGURE skewed_full_rate_descriptors_per_cycle %0g", rate);
      figure_at_least("skewed_full_rate_port_gbps_min", slowest, 200.0);
      wait_delivered(30000, "skewed_spray, back to back");
      skew_back_to_back = 1'b0;

      skew_check_order("skewed_spray", "skewed");
    endtask

    // ---------------------------------------------------------------------------------------------
    // bank_runs: the same 64 flows, each sprayed over the ports in turn, with every port sending
    // the flows in the same order, so that the ports carry 16 frames of each bank in turn, in step

    // A round carries the next four sequence numbers of every flow, number n of them on port n, and
    // every port sends the 64 flows of the round in increasing f
    function automatic void bank_runs_generate_round();
      int index;
      for (int p = 0; p < 4; p++)
        for (int f = 0; f < 64; f++) begin
          index = 64 * (skew_round - skew_first_round) + f;
          skew_queue(min_packet(skew_flow[f], skew_next_seq + p, p), p, index);
        end
      skew_round++;
      skew_next_seq += 4;
      for (int f = 0; f < 64; f++) flows[skew_flow[f]].next_seq = skew_next_seq;
    endfunction

    task automatic bank_runs_phases(string run);
      skew_bank_runs = 1'b1;

      // No refusal, as the first traffic after reset. With port 3 241 cycles late the ports can
      // fall into step on one bank, and the port FIFOs then take about 12,000 cycles to fill, so
      // the windows run past 20,000 cycles.
      skew_late_phase(run, "bank_runs", 3, 241, 10);

      // Refusal with port 1 late by about four frames of every flow
      skew_refusal_phase(run, "bank_runs", 1, 250, 1200);
      skew_bank_runs = 1'b0;

      skew_check_order(run, "bank_runs");
    endtask

    task automatic test_bank_runs();
      skew_prepare();
      bank_runs_phases("bank_runs");
    endtask

    // ---------------------------------------------------------------------------------------------
    // ring: every register

    // Sends one minimum frame 40 cycles after the previous, and waits until it is taken
    task automatic send_directed(int flow_index, int seq, int port, int status, bit gap, bit staged,
                                 bit timeout, output rx_packet pk);
      pk = min_packet(flow_index, seq, port);
      expect_outcome(pk, status, gap, staged, timeout);
      register_packet(pk, 1'b0);
      pk.earliest = cycle + 40;
      push_packet(pk, 1'b0);
      while (pk.t_first < 0) @(posedge clk);
    endtask

    // Schedules one minimum frame at cycle at, with its outcome, outside any delivery order
    function automatic rx_packet schedule(int flow_index, int seq, int port, longint at, int status, bit gap,
                                          bit staged, bit timeout);
      rx_packet pk;
      pk = min_packet(flow_index, seq, port);
      expect_outcome(pk, status, gap, staged, timeout);
      register_packet(pk, 1'b0);
      pk.earliest = at;
      push_packet(pk, 1'b0);
      return pk;
    endfunction

    task automatic wait_taken(rx_packet pk);
      while (pk.t_first < 0) @(posedge clk);
    endtask

    // Waits until every packet of the list has left, at most limit cycles
    task automatic wait_all(rx_packet list [$], int limit, string what);
      longint start;
      int missing;
      start = cycle;
      foreach (list[i])
        while (list[i].t_out < 0 && cycle - start < limit) @(posedge clk);
      missing = 0;
      foreach (list[i]) if (list[i].t_out < 0) missing++;
      if (missing > 0) fail($sformatf("%0s: %0d of %0d descriptors missing after %0d cycles", what, missing,
                                      list.size(), limit));
    endtask

    function automatic void expect_order(int flow_index, rx_packet pk);
      flow_order[flow_index].push_back(pk.handle);
    endfunction

    task automatic test_ring();
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] keys [4][10];
      bit [31:0] t1;
      bit [31:0] t2;
      bit [31:0] old_word;
      bit [15:0] newer;
      bit [15:0] older;
      longint c1;
      longint c2;
      longint sent_at;
      int address;
      int word;
      int zero_flow;
      int in_order_flow;
      int staged_flow;
      int duplicate_flow;
      int beyond_flow;
      int timeout_flow;
      int group [3];
      int lonely [4][17];
      int replace [4][4];
      rx_packet slots [4][17];
      int replace_flow [12] = '{0, 1, 2, 2, 3, 3, 0, 0, 1, 1, 2, 3};
      int replace_seq [12] = '{1000, 2000, 3000, 3001, 4000, 4001, 1001, 1002, 2001, 2002, 3002, 4002};
      int forced_flow [8] = '{2, 0, 2, 1, 0, 2, 1, 2};
      int forced_seq [8] = '{3004, 1003, 3003, 2003, 1004, 3005, 2004, 3006};
      int forced_status [8] = '{STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_NEW_FLOW,
                                STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_IN_ORDER};
      int replace_status [12] = '{STATUS_NEW_FLOW, STATUS_NEW_FLOW, STATUS_NEW_FLOW, STATUS_IN_ORDER,
                                   STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER,
                                   STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_NEW_FLOW};
      int mirror_flow [12] = '{2, 3, 2, 0, 2, 2, 1, 2, 3, 1, 2, 3};
      int mirror_seq [12] = '{3008, 4003, 3007, 1005, 3009, 3011, 2005, 3010, 4004, 2006, 3012, 4005};
      int mirror_status [12] = '{STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_NEW_FLOW,
                                 STATUS_IN_ORDER, STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER,
                                 STATUS_NEW_FLOW, STATUS_IN_ORDER, STATUS_NEW_FLOW, STATUS_IN_ORDER};
      int burst [4];
      int expire [4][5];
      rx_packet burst_held [4];
      rx_packet loose [$];
      rx_packet last;
      longint at;
      int traffic [8];
      int unmapped_port [8] = '{'h00A, 'h00F, 'h013, 'h01F, 'h080, 'h3FF, 'h500, 'h7FF};
      int unmapped_top [7] = '{'h002, 'h00F, 'h018, 'h01F, 'h100, 'h400, 'h7FF};
      rx_packet pk;
      rx_packet first;
      rx_packet second;
      rx_packet timeout_head;
      watchdog_cycles = 400000;
      tready_always = 1'b1;

      // Node numbers 5 to 7 pass words through unchanged
      for (int node = 5; node < 8; node++)
        for (int i = 0; i < 4; i++) begin
          data = random_word();
          address = random_range(0, 2047);
          ring_access(i & 1, node, address, data, value);
          if (value != data) fail($sformatf("node %0d word came back with data %08h for %08h", node, value, data));
          if (ring_latency != RING_PASS_CYCLES)
            fail($sformatf("node %0d word took %0d ring cycles, expected %0d", node, ring_latency, RING_PASS_CYCLES));
        end

      // Reset values
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 10; n++) ring_expect(p, REG_KEY + n, 0, "KEY after reset");
        ring_expect(p, REG_PACKETS, 0, "PACKETS after reset");
        ring_expect(p, REG_TRUNCATED, 0, "TRUNCATED after reset");
        ring_expect(p, REG_NONIP, 0, "NONIP after reset");
      end
      ring_expect(TOP_NODE, REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after reset");
      for (int r = REG_IN_ORDER; r <= REG_TIMEOUTS; r++) ring_expect(TOP_NODE, r, 0, "counter after reset");

      // Keys, written and read back
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 10; n++) begin
          keys[p][n] = random_word();
          ring_write(p, REG_KEY + n, keys[p][n]);
        end
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 10; n++) ring_expect(p, REG_KEY + n, keys[p][n], "KEY read back");

      // Table words: every word of port 2, a spread of the others
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++)
          if (p == 2 || w % 17 == p) begin
            table_word[p][w] = random_word();
            ring_write(p, REG_TABLE + w, table_word[p][w]);
            table_known[p][w] = 1'b1;
          end
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++)
          if (table_known[p][w]) ring_expect(p, REG_TABLE + w, table_word[p][w], "TABLE read back");

      // Unmapped addresses and read-only registers ignore writes
      for (int p = 0; p < 4; p++) begin
        foreach (unmapped_port[i]) begin
          ring_write(p, unmapped_port[i], random_word());
          ring_expect(p, unmapped_port[i], 0, "unmapped port address");
        end
        ring_write(p, REG_PACKETS, random_word() | 1);
        ring_write(p, REG_TRUNCATED, random_word() | 1);
        ring_write(p, REG_NONIP, random_word() | 1);
        ring_expect(p, REG_PACKETS, 0, "PACKETS after a write");
        ring_expect(p, REG_TRUNCATED, 0, "TRUNCATED after a write");
        ring_expect(p, REG_NONIP, 0, "NONIP after a write");
      end
      foreach (unmapped_top[i]) begin
        ring_write(TOP_NODE, unmapped_top[i], random_word());
        ring_expect(TOP_NODE, unmapped_top[i], 0, "unmapped top address");
      end
      for (int r = REG_IN_ORDER; r <= REG_TIMEOUTS; r++) begin
        ring_write(TOP_NODE, r, random_word() | 1);
        ring_expect(TOP_NODE, r, 0, "counter after a write");
      end

      // Writes elsewhere left the keys and the table alone
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 10; n++) ring_expect(p, REG_KEY + n, keys[p][n], "KEY after writes to other addresses");
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 256; w++)
          if (table_known[p][w] && (p != 2 || w < 8 || w >= 248))
            ring_expect(p, REG_TABLE + w, table_word[p][w], "TABLE after writes to other addresses");

      // TIMEBASE counts core cycles and ignores writes
      ring_write(TOP_NODE, REG_TIMEBASE, 32'h0);
      ring_read(TOP_NODE, REG_TIMEBASE, t1);
      c1 = cycle;
      ring_write(TOP_NODE, REG_TIMEBASE, 32'h001F_FF00);
      ring_read(TOP_NODE, REG_TIMEBASE, t2);
      c2 = cycle;
      if (t2 < t1 || (t2 - t1) + 40 < (c2 - c1) || (t2 - t1) > (c2 - c1) + 40)
        fail($sformatf("TIMEBASE went from %0d to %0d in %0d cycles, with writes in between", t1, t2, c2 - c1));

      // TIMEOUT holds bits [19:0]
      ring_write(TOP_NODE, REG_TIMEOUT, 32'hFFFF_FFFF);
      ring_expect(TOP_NODE, REG_TIMEOUT, 32'h000F_FFFF, "TIMEOUT after writing all ones");
      program_timeout(524287);
      program_timeout(TIMEOUT_MIN);

      // Flows for the counters, with the example key
      rss_key = '0;
      zero_flow = add_flow(random_flow(7));
      rss_key = example_key();
      word_limit = 16;
      in_order_flow = find_flow(0, 0, -1, -1, 1'b1);
      staged_flow = find_flow(0, 1, -1, -1, 1'b1);
      duplicate_flow = find_flow(4, 2, -1, -1, 1'b1);
      beyond_flow = find_flow(1, 3, -1, -1, 1'b1);
      timeout_flow = find_flow(0, 3, -1, -1, 1'b1);

      // Three flows of one set for the set-full case, and four of an otherwise empty set in each
      // bank for replacement
      group[0] = find_flow(0, 1, -1, -1, 1'b1);
      avoid_tags.push_back(int'(flows[group[0]].hash[19:10]));
      group[1] = find_flow(0, 1, int'(flows[group[0]].hash[9:2]), -1, 1'b1);
      avoid_tags.push_back(int'(flows[group[1]].hash[19:10]));
      group[2] = find_flow(0, 1, int'(flows[group[0]].hash[9:2]), -1, 1'b0);
      avoid_tags.delete();
      for (int b = 0; b < 4; b++) begin
        do replace[b][0] = find_flow(0, b, -1, -1, 1'b1);
        while (set_use[flows[replace[b][0]].hash[9:0]] != 1);
        avoid_tags.push_back(int'(flows[replace[b][0]].hash[19:10]));
        for (int i = 1; i < 4; i++) begin
          replace[b][i] = find_flow(0, b, int'(flows[replace[b][0]].hash[9:2]), -1, 1'b0);
          avoid_tags.push_back(int'(flows[replace[b][i]].hash[19:10]));
        end
        avoid_tags.delete();
      end
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 17; i++) lonely[b][i] = find_flow(0, b, -1, -1, 1'b1);
      for (int i = 0; i < 8; i++) traffic[i] = find_flow(0, i % 4, -1, -1, 1'b1);
      for (int b = 0; b < 4; b++) burst[b] = find_flow(0, b, -1, -1, 1'b1);
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < 5; j++) expire[b][j] = find_flow(0, b, -1, -1, 1'b1);
      word_limit = 0;
      need_flow_words();
      program_key(rss_key);
      program_tables();
      for (int f = 0; f < flows.size(); f++) flow_checked[f] = 1'b1;

      // Timeout: 1 and 2 staged now, released by the scan later
      send_directed(timeout_flow, 1, 0, STATUS_IN_ORDER, 1'b1, 1'b1, 1'b1, timeout_head);
      expect_order(timeout_flow, timeout_head);
      send_directed(timeout_flow, 2, 1, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b1, pk);
      expect_order(timeout_flow, pk);
      sent_at = cycle;

      // In order
      for (int s = 0; s < 4; s++) begin
        send_directed(in_order_flow, s, s, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
        expect_order(in_order_flow, pk);
      end

      // Staged: 2, 1, then 0 drains them
      send_directed(staged_flow, 2, 0, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0, second);
      send_directed(staged_flow, 1, 1, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0, first);
      send_directed(staged_flow, 0, 2, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(staged_flow, pk);
      expect_order(staged_flow, first);
      expect_order(staged_flow, second);

      // A duplicate of a staged 3 leaves at once, and a second 2 is late
      send_directed(duplicate_flow, 0, 3, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(duplicate_flow, pk);
      send_directed(duplicate_flow, 3, 0, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0, first);
      send_directed(duplicate_flow, 3, 1, STATUS_DUPLICATE, 1'b0, 1'b0, 1'b0, pk);
      expect_order(duplicate_flow, pk);
      send_directed(duplicate_flow, 1, 2, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(duplicate_flow, pk);
      send_directed(duplicate_flow, 2, 3, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(duplicate_flow, pk);
      expect_order(duplicate_flow, first);
      send_directed(duplicate_flow, 2, 0, STATUS_LATE, 1'b0, 1'b0, 1'b0, pk);
      expect_order(duplicate_flow, pk);

      // Beyond the window: 0, then 20 with the gap bit, then 21
      send_directed(beyond_flow, 0, 1, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(beyond_flow, pk);
      send_directed(beyond_flow, 20, 2, STATUS_BEYOND, 1'b1, 1'b0, 1'b0, pk);
      expect_order(beyond_flow, pk);
      send_directed(beyond_flow, 21, 3, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(beyond_flow, pk);

      // Set full: two flows of one set hold contexts, and a third leaves at once
      send_directed(group[0], 1, 0, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0, first);
      send_directed(group[1], 1, 1, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0, second);
      send_directed(group[2], 0, 2, STATUS_SET_FULL, 1'b0, 1'b0, 1'b0, pk);
      expect_order(group[2], pk);
      send_directed(group[0], 0, 3, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(group[0], pk);
      expect_order(group[0], first);
      send_directed(group[1], 0, 0, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(group[1], pk);
      expect_order(group[1], second);

      // Non-IP and truncated frames hash to 0 and count at their ports
      for (int i = 0; i < 4; i++) begin
        if (i % 2 == 0) pk = build_packet(zero_flow, i, 1 + i % 3, 64, 0, 5, 0);
        else pk = build_packet(in_order_flow, i, 1 + i % 3, 64, 0, 5, 30 + i);
        pk.flow = zero_flow;
        expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        pk.earliest = cycle + 40;
        push_packet(pk, 1'b0);
        while (pk.t_first < 0) @(posedge clk);
      end
      wait_cycles(60);

      // The staged timeout flow ages out, and its 0 comes late afterwards
      while (timeout_head.t_out < 0 && cycle < sent_at + TIMEOUT_MIN + SCAN_PERIOD + 2000) @(posedge clk);
      send_directed(timeout_flow, 0, 2, STATUS_LATE, 1'b0, 1'b0, 1'b0, pk);
      expect_order(timeout_flow, pk);
      send_directed(timeout_flow, 3, 3, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0, pk);
      expect_order(timeout_flow, pk);
      wait_cycles(60);

      // No free context: sixteen flows of each bank stage, and a seventeenth leaves at once, each
      // time it comes one ahead of its expected number; its numbers come from one port, so they
      // reach the bank in order
      at = cycle + 20;
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++) begin
          slots[b][i] = schedule(lonely[b][i], 1, (i + b) % 4, at, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
          at += 8;
        end
      wait_taken(slots[3][15]);
      at = cycle + 40;
      for (int b = 0; b < 4; b++) begin
        pk = schedule(lonely[b][16], 15, b, at + 10 * b, STATUS_NO_CONTEXT, 1'b0, 1'b0, 1'b0);
        expect_order(lonely[b][16], pk);
        for (int i = 0; i < 70; i++) begin
          pk = schedule(lonely[b][16], 17 + 2 * i, b, at + 10 * b + 2 + 2 * i, STATUS_NO_CONTEXT, 1'b0, 1'b0, 1'b0);
          expect_order(lonely[b][16], pk);
        end
        pk = schedule(lonely[b][16], 156, (b + 1) % 4, at + 250 + 10 * b, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(lonely[b][16], pk);
        pk = schedule(lonely[b][16], 0, (b + 2) % 4, at + 300 + 10 * b, STATUS_LATE, 1'b0, 1'b0, 1'b0);
        expect_order(lonely[b][16], pk);
      end
      // Every context of every bank then ages out: 1 leaves with gap and timeout, 0 is late, 2 in order
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++) begin
          slots[b][i].want[127] = 1'b1;
          slots[b][i].want[125] = 1'b1;
          expect_order(lonely[b][i], slots[b][i]);
        end
      at = cycle;
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++)
          while (slots[b][i].t_out < 0 && cycle < at + TIMEOUT_MIN + SCAN_PERIOD + 400) @(posedge clk);
      at = cycle + 100;
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 4; b++) begin
          pk = schedule(lonely[b][i], 0, (i + b + 1) % 4, at, STATUS_LATE, 1'b0, 1'b0, 1'b0);
          expect_order(lonely[b][i], pk);
          pk = schedule(lonely[b][i], 2, (i + b + 2) % 4, at + 4, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(lonely[b][i], pk);
          at += 8;
          last = pk;
        end
      wait_taken(last);

      // Replacement: with both ways idle the bank alternates between them from one replacement to
      // the next, whatever hits come in between, and a way with a context is never replaced. Each
      // flow's next number follows its entry, which also checks the expected number of a new flow.
      at = cycle + 20;
      for (int step = 0; step < 12; step++)
        for (int b = 0; b < 4; b++) begin
          pk = schedule(replace[b][replace_flow[step]], replace_seq[step], (step + b) % 4, at,
                        replace_status[step], 1'b0, 1'b0, 1'b0);
          expect_order(replace[b][replace_flow[step]], pk);
          at += 12;
        end
      // C holds a context, so A can only replace D; once C has drained, the next free replacement
      // takes up the alternation where the free ones left it, so C goes and A stays
      at += 40;
      for (int step = 0; step < 8; step++)
        for (int b = 0; b < 4; b++) begin
          pk = schedule(replace[b][forced_flow[step]], forced_seq[step], (step + b + 1) % 4, at,
                        forced_status[step], 1'b0, step == 0, 1'b0);
          if (step == 0) slots[b][0] = pk;
          else expect_order(replace[b][forced_flow[step]], pk);
          if (step == 2) expect_order(replace[b][2], slots[b][0]);
          at += 12;
          last = pk;
        end
      // The mirror image: C holds a context in way 1, so D can only replace B in way 0 and the
      // alternation stays at way 0, which A then takes. When C holds a context again and the
      // alternation points at way 1, B can only replace A, and D's next free replacement still
      // takes way 1.
      at += 40;
      for (int step = 0; step < 12; step++)
        for (int b = 0; b < 4; b++) begin
          pk = schedule(replace[b][mirror_flow[step]], mirror_seq[step], (step + b + 2) % 4, at,
                        mirror_status[step], 1'b0, step == 0 || step == 5, 1'b0);
          if (step == 0) slots[b][0] = pk;
          else if (step == 5) slots[b][1] = pk;
          else expect_order(replace[b][mirror_flow[step]], pk);
          if (step == 2) expect_order(replace[b][2], slots[b][0]);
          if (step == 7) expect_order(replace[b][2], slots[b][1]);
          at += 12;
          last = pk;
        end
      wait_taken(last);

      // Counters past their low byte
      // Copies of a number behind the expected one, copies of a staged number and descriptors of a
      // third flow in a set whose two flows hold contexts each have one outcome whatever their
      // order, so they stay out of their flows' delivery order and come from every port.
      program_timeout(16384);
      at = cycle + 20;
      for (int b = 0; b < 4; b++) begin
        pk = schedule(burst[b], 0, b, at, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(burst[b], pk);
        burst_held[b] = schedule(burst[b], 2, b, at + 4, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      end
      first = schedule(group[0], 3, 0, at + 20, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      second = schedule(group[1], 3, 1, at + 24, STATUS_IN_ORDER, 1'b0, 1'b1, 1'b0);
      wait_taken(second);
      wait_cycles(40);
      at = cycle + 2;
      loose.delete();
      for (int i = 0; i < 300; i++) begin
        for (int b = 0; b < 4; b++) begin
          if (i < 60) loose.push_back(schedule(burst[b], 0, (i + b) % 4, at, STATUS_LATE, 1'b0, 1'b0, 1'b0));
          if (i < 75) loose.push_back(schedule(burst[b], 2, (i + b + 1) % 4, at, STATUS_DUPLICATE, 1'b0, 1'b0, 1'b0));
        end
        loose.push_back(schedule(group[2], i, (i + 2) % 4, at, STATUS_SET_FULL, 1'b0, 1'b0, 1'b0));
        at += 4;
      end
      foreach (loose[i]) loose[i].flow = -1;
      wait_all(loose, 4000, "late, duplicate and set-full copies");

      // Then a chain of numbers each 17 ahead, from one port so that they stay in order
      at = cycle + 2;
      for (int b = 0; b < 4; b++) begin
        pk = schedule(burst[b], 1, b, at, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        expect_order(burst[b], pk);
        expect_order(burst[b], burst_held[b]);
        for (int i = 0; i < 75; i++) begin
          pk = schedule(burst[b], 20 + 18 * i, b, at + 20 + 2 * i, STATUS_BEYOND, 1'b1, 1'b0, 1'b0);
          expect_order(burst[b], pk);
        end
      end
      pk = schedule(group[0], 2, 2, at, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(group[0], pk);
      expect_order(group[0], first);
      pk = schedule(group[1], 2, 3, at + 4, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
      expect_order(group[1], pk);
      expect_order(group[1], second);
      wait_taken(pk);

      // Twenty contexts hold 1 to 15 behind a hole at 0, and each leaves as one timeout run
      program_timeout(TIMEOUT_MIN);
      at = cycle + 20;
      loose.delete();
      for (int j = 0; j < 5; j++)
        for (int b = 0; b < 4; b++)
          for (int s = 1; s <= 15; s++) begin
            pk = schedule(expire[b][j], s, (s + j) % 4, at, STATUS_IN_ORDER, s == 1, 1'b1, 1'b1);
            expect_order(expire[b][j], pk);
            loose.push_back(pk);
            at += 1;
          end
      wait_all(loose, TIMEOUT_MIN + SCAN_PERIOD + 1000, "timeout runs of fifteen");
      at = cycle + 2;
      for (int j = 0; j < 5; j++)
        for (int b = 0; b < 4; b++) begin
          pk = schedule(expire[b][j], 16, (j + b) % 4, at, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
          expect_order(expire[b][j], pk);
          at += 3;
        end
      wait_taken(pk);

      // The timebase stops while a bank output FIFO is full
      qm_mode[0] = 1;
      for (int s = 4; s < 28; s++) begin
        pk = min_packet(in_order_flow, s, s % 4);
        expect_outcome(pk, STATUS_IN_ORDER, 1'b0, 1'b0, 1'b0);
        register_packet(pk, 1'b1);
        pk.earliest = cycle + 1 + 4 * (s - 4);
        push_packet(pk, 1'b0);
      end
      wait_cycles(200);
      ring_read(TOP_NODE, REG_TIMEBASE, t1);
      wait_cycles(500);
      ring_read(TOP_NODE, REG_TIMEBASE, t2);
      if (t2 != t1) fail($sformatf("TIMEBASE moved from %0d to %0d while qm0 was held off", t1, t2));
      qm_mode[0] = 0;

      wait_delivered(3000, "ring directed traffic");
      check_counters("ring");

      // Counters that have counted still ignore writes
      ring_write(TOP_NODE, REG_IN_ORDER, 32'h0);
      ring_expect(TOP_NODE, REG_IN_ORDER, status_count[STATUS_IN_ORDER], "IN_ORDER after a write");
      ring_write(1, REG_PACKETS, 32'h0);
      ring_expect(1, REG_PACKETS, port_packets[1], "PACKETS after a write");

      // Table words written under traffic: packets taken before the write see the old entry,
      // packets taken after it the new one, and those in between either
      check_staged = 1'b0;
      spray_setup(traffic[0], 8, cycles_per_min_frame(), 1 << 30, 0, 3, 6, 9);
      spray_on = 1'b1;
      wait_cycles(200);
      for (int p = 0; p < 4; p++) begin
        word = int'(flows[traffic[p]].hash[8:1]);
        old_word = table_word[p][word];
        data = random_word();

        // While the write is in flight every frame that uses the word may see either entry
        table_change_port = p;
        table_change_word = word;
        table_change_value = data;
        table_changing = 1'b1;
        foreach (by_handle[h])
          if (by_handle[h].port == p && by_handle[h].seen == 0 && !by_handle[h].truncated &&
              by_handle[h].flow >= 0 && flows[by_handle[h].flow].l3 != 0 &&
              int'(flows[by_handle[h].flow].hash[8:1]) == word) begin
            by_handle[h].alternate_valid = 1'b1;
            by_handle[h].alternate_queue = flows[by_handle[h].flow].hash[0] ? data[31:16] : data[15:0];
          end
        sent_at = cycle;
        ring_write(p, REG_TABLE + word, data);
        table_word[p][word] = data;
        table_changing = 1'b0;

        // Frames not yet taken must see the new entry, frames taken well before the write the old
        foreach (by_handle[h])
          if (by_handle[h].port == p && by_handle[h].seen == 0 && !by_handle[h].truncated &&
              by_handle[h].flow >= 0 && flows[by_handle[h].flow].l3 != 0 &&
              int'(flows[by_handle[h].flow].hash[8:1]) == word) begin
            newer = flows[by_handle[h].flow].hash[0] ? data[31:16] : data[15:0];
            older = flows[by_handle[h].flow].hash[0] ? old_word[31:16] : old_word[15:0];
            if (by_handle[h].t_first < 0) begin
              by_handle[h].want[111:96] = newer;
              by_handle[h].alternate_valid = 1'b0;
            end else if (by_handle[h].t_first + 40 < sent_at) begin
              by_handle[h].want[111:96] = older;
              by_handle[h].alternate_valid = 1'b0;
            end else begin
              by_handle[h].want[111:96] = newer;
              by_handle[h].alternate_valid = 1'b1;
              by_handle[h].alternate_queue = older;
            end
          end
        ring_expect(p, REG_TABLE + word, data, "TABLE word written under traffic");
      end
      wait_cycles(300);
      spray_on = 1'b0;
      wait_delivered(5000, "ring traffic");
      check_counters("ring, after traffic");
    endtask

    // ---------------------------------------------------------------------------------------------
    // random: mixed classes, lengths, VLANs, skew and back-pressure

    task automatic test_random();
      int unsigned seed;
      int pool [$];
      int non_ip_flow;
      int f;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      prng_state = prng_state ^ (seed * 32'h9e37_79b9);
      if (prng_state == 0) prng_state = 32'h1;
      watchdog_cycles = 160000;
      check_staged = 1'b0;
      idle_noise = 1'b1;
      port_gap_percent = 8;
      coupling_window = 8;
      non_ip_flow = -1;

      // Two phases, each with a random key and a pool of flows of every class; the key is
      // rewritten only while the ports are idle, and the zero-hash flow of non-IP frames carries on
      for (int phase = 0; phase < 2; phase++) begin
        rss_key = {random_word(), random_word(), random_word(), random_word(), random_word(),
                   random_word(), random_word(), random_word(), random_word(), random_word()};
        flow_ids.delete();
        set_use.delete();
        pool.delete();
        if (non_ip_flow >= 0) begin
          flow_ids[0] = 1'b1;
          set_use[0] = 1;
        end
        for (int i = 0; i < 28; i++) begin
          f = -1;
          for (int attempt = 0; attempt < 1000 && f < 0; attempt++) begin
            flow_t candidate;
            candidate = random_flow(i % 7);
            candidate.hash = flow_hash(candidate);
            if (candidate.hash[19:0] != 0 && flow_fits(candidate.hash)) f = add_flow(candidate);
          end
          if (f >= 0) pool.push_back(f);
        end
        if (non_ip_flow < 0) non_ip_flow = add_flow(random_flow(7));
        pool.push_back(non_ip_flow);
        need_flow_words();
        program_key(rss_key);
        program_tables();
        random_traffic(pool, 12);
        wait_delivered(20000, $sformatf("random, phase %0d", phase));
        foreach (pool[i])
          if (flow_order[pool[i]].size() != 0)
            fail($sformatf("random flow %0d: %0d descriptors outstanding", pool[i], flow_order[pool[i]].size()));
      end
      note($sformatf("%0d packets, %0d staged", delivered_total, staged_count));
      if (staged_count == 0) fail("random traffic staged no descriptor");
      check_counters("random");
    endtask

    // Mixed frames of the pool's flows, sprayed with random skew, gaps and back-pressure
    task automatic random_traffic(int pool [$], int segments);
      int active [12];
      int stall;
      int blocked [MAX_FLOWS];
      rx_packet first_of [MAX_FLOWS];
      int f;
      int vlans;
      int ihl;
      int length;
      int minimum;
      int skew [4];
      int gap;
      int wrapping;
      longint next_time;
      rx_packet pk;
      foreach (pool[i]) begin
        flow_checked[pool[i]] = 1'b1;
        blocked[pool[i]] = 0;
      end

      // About half the IP flows start above 16, three of them just short of the wrap; their
      // first frame goes alone and is taken as a new flow
      wrapping = 0;
      foreach (pool[i])
        if (flows[pool[i]].l3 != 0 && flows[pool[i]].next_seq == 0 && (random_word() & 1)) begin
          if (wrapping < 3) begin
            flows[pool[i]].next_seq = 65536 - random_range(8, 40);
            wrapping++;
          end else begin
            flows[pool[i]].next_seq = random_range(17, 65535);
          end
          blocked[pool[i]] = 1;
        end

      next_time = cycle + 4;
      for (int p = 0; p < 4; p++) skew[p] = 0;
      for (int i = 0; i < 12; i++) active[i] = pool[random_range(0, pool.size() - 1)];

      // Both streams stall together, or toggle at random, so that no port backs up behind one
      // stream while the others run on, which would spread a flow past its window
      for (int segment = 0; segment < segments; segment++) begin
        for (int p = 0; p < 4; p++) skew[p] = random_range(0, 24);
        for (int i = 0; i < 12; i++) if (random_range(0, 2) == 0) active[i] = pool[random_range(0, pool.size() - 1)];
        gap = random_range(1, 5);
        stall = 0;
        case (random_range(0, 5))
          0: stall = random_range(40, 120);
          1, 2, 3: begin
            qm_mode[0] = 2;
            qm_mode[1] = 2;
            qm_duty[0] = random_range(50, 100);
            qm_duty[1] = random_range(50, 100);
          end
          default: begin
            qm_mode[0] = 0;
            qm_mode[1] = 0;
          end
        endcase
        if (stall > 0) begin
          qm_mode[0] = 1;
          qm_mode[1] = 1;
        end
        while (cycle < next_time + 250) begin
          if (stall > 0 && cycle >= next_time + stall) begin
            qm_mode[0] = 0;
            qm_mode[1] = 0;
            stall = 0;
          end
          if (order_queue.size() < 24) begin
            f = active[random_range(0, 11)];
            vlans = random_range(0, 2);
            if (flows[f].l3 == 0 && random_range(0, 2) == 0) vlans = 3;
            ihl = (random_range(0, 3) == 0) ? random_range(6, 15) : 5;
            minimum = tuple_end(f, vlans, ihl);
            case (random_range(0, 5))
              0: length = minimum;
              1, 2: length = (minimum < 64) ? 64 : minimum;
              default: length = random_range((minimum < 64) ? 64 : minimum, 600);
            endcase
            if (blocked[f] == 2 && first_of[f].t_out >= 0) blocked[f] = 0;
            if (blocked[f] != 2) begin
              pk = build_packet(f, flows[f].next_seq, (flows[f].next_seq + f) % 4, length, vlans, ihl, 0);
              flows[f].next_seq = (flows[f].next_seq + 1) % 65536;
              if (blocked[f] == 1) begin
                expect_outcome(pk, STATUS_NEW_FLOW, 1'b0, 1'b0, 1'b0);
                blocked[f] = 2;
                first_of[f] = pk;
              end else begin
                pk.want[127:122] = '0;
                pk.mask[127:122] = 6'b101111;
              end
              register_packet(pk, 1'b1);
              pk.earliest = cycle + 1 + skew[pk.port];
              push_packet(pk, 1'b1);
            end
          end
          repeat (gap) @(posedge clk);
        end
        next_time = cycle;
      end
      qm_mode[0] = 0;
      qm_mode[1] = 0;
    endtask

  endclass

  bench core = new();

  always @(posedge clk) begin : core_edge
    pins_t pins;
    cycle <= cycle + 1;
    pins = core.clk_step();
    for (int p = 0; p < 4; p++) begin
      rx_tdata[p] <= pins.tdata[p];
      rx_tkeep[p] <= pins.tkeep[p];
      rx_tuser[p] <= pins.tuser[p];
      rx_tvalid[p] <= pins.tvalid[p];
      rx_tlast[p] <= pins.tlast[p];
    end
    qm_ready[0] <= pins.ready[0];
    qm_ready[1] <= pins.ready[1];
    rst_n <= pins.rst_n;
  end

  always @(posedge ring_clk) begin : ring_side
    ring_pins_t pins;
    ring_cycle <= ring_cycle + 1;
    pins = core.ring_edge();
    ring_in <= pins.word;
    ring_rst_n <= pins.rst_n;
  end

  // Ring word timing against the core clock
  always @(ring_in)
    if (ring_in[47]) ring_in_cycle = cycle;

  // A word is counted once, even when its bits settle over several deltas of a netlist, and the
  // cycle kept is that of its first return
  always @(ring_out)
    if (ring_out[47] === 1'b1 && ring_out[47:32] == ring_watch_header) begin
      if (!ring_watch_seen) begin
        if (ring_out_count == 0) ring_out_cycle = cycle;
        ring_out_count++;
      end
      ring_watch_seen = 1'b1;
    end else begin
      ring_watch_seen = 1'b0;
    end

  // A first-cycle word goes on ring_in as soon as ring_out_ready rises, so the DUT samples it
  // at the first edge at which its own ring_out_ready is high
  always @(posedge ring_out_ready)
    if (ring_request && ring_request_first) begin
      ring_in = ring_request_word;
      ring_sample_edge = ring_cycle;
      ring_busy = 1'b1;
      ring_request = 1'b0;
    end

  // ---------------------------------------------------------------------------------------------
  // Pin protocol assertions

  property stream_held(logic valid, logic ready, logic [127:0] desc);
    @(posedge clk) disable iff (!rst_n) valid && !ready |=> valid && $stable(desc);
  endproperty

  a_qm0_held: assert property (stream_held(qm_valid[0], qm_ready[0], qm_desc[0]))
    else $error("qm0_valid or qm0_desc changed before the transfer");
  a_qm1_held: assert property (stream_held(qm_valid[1], qm_ready[1], qm_desc[1]))
    else $error("qm1_valid or qm1_desc changed before the transfer");

  // Two-state simulators never see X here; a four-state one does
  a_core_known: assert property (@(posedge clk) disable iff (!known_checks)
                                 !$isunknown({rx_tready[0], rx_tready[1], rx_tready[2], rx_tready[3],
                                              qm_valid[0], qm_valid[1]}))
    else $error("unknown value on a core control output after reset");
  a_ring_known: assert property (@(posedge ring_clk) disable iff (!known_checks)
                                 !$isunknown({ring_out_ready, ring_out[47]}))
    else $error("unknown value on a ring control output after reset");
  a_desc0_known: assert property (@(posedge clk) disable iff (!known_checks)
                                  qm_valid[0] |-> !$isunknown(qm_desc[0]))
    else $error("unknown bits in a valid qm0 descriptor");
  a_desc1_known: assert property (@(posedge clk) disable iff (!known_checks)
                                  qm_valid[1] |-> !$isunknown(qm_desc[1]))
    else $error("unknown bits in a valid qm1 descriptor");

  // ---------------------------------------------------------------------------------------------
  // Run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ring_trace = $test$plusargs("trace_ring");
    void'($value$plusargs("fail_limit=%d", fail_limit));
    rx_trace = $test$plusargs("trace_rx");
    for (int p = 0; p < 4; p++) begin
      beat_index[p] = 0;
      port_first_count[p] = 0;
      port_hold[p] = 1'b0;
      offered[p] = 1'b0;
      port_abort[p] = 1'b0;
      tready_rise_edge[p] = -1;
      tready_watch_until[p] = 0;
      tready_fell[p] = 1'b0;
      window_frames[p] = 0;
      window_delivered[p] = 0;
    end
    qm_mode[0] = 0;
    qm_mode[1] = 0;
    qm_duty[0] = 100;
    qm_duty[1] = 100;
    core.initialize();
    core.handle_base = 32'h3000_0000;
    @(posedge clk);
    core.check_toeplitz();
    core.start_run();
    case (test_name)
      "workload": core.test_workload();
      "latency": core.test_latency();
      "parser": core.test_cases("parser");
      "reorder": core.test_cases("reorder");
      "replaced": core.test_cases("replaced");
      "timeout": core.test_timeout();
      "backpressure": core.test_backpressure();
      "core_reset": core.test_core_reset();
      "ring_reset": core.test_ring_reset();
      "ring": core.test_ring();
      "random": core.test_random();
      "skewed_spray": core.test_skewed_spray();
      "bank_runs": core.test_bank_runs();
      default: core.fail($sformatf("no run named %0s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0s: %0d failures", test_name, errors);
    $finish;
  end

endmodule
