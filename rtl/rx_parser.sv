// Receive parser of one port.
// Beats are registered at the pins, and the first beat is parsed for VLAN tags, the layer-3 type
// and the IPv4 header length. The result selects which words of the following beats fill the
// 288-bit tuple register. Every tuple field starts two bytes after a 4-byte boundary, which lets
// each tuple word pick from a few 4-byte words of the beat shifted by two bytes. A packet
// completes on the beat that holds the last byte its class needs or on an earlier tlast, which
// marks it truncated, and a packet that needs only its first beat completes a cycle later.

module rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic [63:0]  rx_tuser,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  output logic         rx_tready,

  input  logic         accept_enable,
  input  logic [1:0]   min_packet_cycles,
  output logic         packet_start,

  output logic         tuple_valid,
  output logic [287:0] tuple_data,
  output logic         tuple_multi,
  output logic [71:0]  tuple_fields,
  input  logic         tuple_taken,

  output logic         count_packet,
  output logic         count_truncated,
  output logic         count_nonip
);

  logic         accept;
  logic [1:0]   next_index;
  logic         expect_first_next;
  logic [1:0]   start_age;
  logic [1:0]   start_age_next;

  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic [63:0]  beat_user;
  logic         beat_clock;
  logic         user_clock;
  logic         first_beat;

  // Beat register

  assign accept = rx_tvalid & rx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      next_index <= 2'd0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        if (rx_tlast) begin
          next_index <= 2'd0;
        end else if (next_index != 2'd3) begin
          next_index <= next_index + 2'd1;
        end
      end
    end
  end

  // The gates open during reset so that the synchronous reset reaches the gated flops.
  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      beat_last  <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
    end else begin
      beat_index <= next_index;
      beat_last  <= rx_tlast;
      beat_data  <= rx_tdata;
      beat_keep  <= rx_tkeep;
    end
  end

  clock_gate u_user_gate (
    .clk     (clk),
    .enable  ((accept & (next_index == 2'd0)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (user_clock)
  );

  always_ff @(posedge user_clock) begin
    if (!rst_n) begin
      beat_user <= '0;
    end else begin
      beat_user <= rx_tuser;
    end
  end

  assign first_beat   = beat_valid & (beat_index == 2'd0);
  assign packet_start = first_beat;

  // Ready
  // A first beat waits until min_packet_cycles have passed since the previous first beat. This
  // keeps the hash passes of a short packet ahead of the next tuple.
  assign expect_first_next = accept ? rx_tlast : (next_index == 2'd0);

  always_comb begin
    if (accept & (next_index == 2'd0)) begin
      start_age_next = 2'd1;
    end else if (start_age == 2'd3) begin
      start_age_next = 2'd3;
    end else begin
      start_age_next = start_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_age <= 2'd3;
      rx_tready <= 1'b0;
    end else begin
      start_age <= start_age_next;
      rx_tready <= accept_enable & ~(expect_first_next & (start_age_next < min_packet_cycles));
    end
  end

  // First-beat parse, one candidate per number of VLAN tags

  logic [1:0] tpid_found;
  logic [2:0] ipv4_found;
  logic [2:0] ipv6_found;
  logic [2:0] ports_found;
  logic [2:0] fragment_found;
  logic [2:0] udp_found;
  logic [6:0] needed_by_tags [3];
  logic [4:0] port_sum_by_tags [3];

  for (genvar v = 0; v < 3; v++) begin : g_layer3
    localparam int L = 14 + 4 * v;

    logic [15:0] ether_type;
    logic [3:0]  header_length;
    logic [5:0]  flags_offset_high;
    logic [7:0]  offset_low;
    logic [7:0]  protocol;
    logic [7:0]  next_header;
    logic        is_ipv4;
    logic        is_ipv6;
    logic        length_ok;
    logic        fragment;
    logic        v4_ports;
    logic        v6_ports;

    assign ether_type        = {beat_data[8*(L-2) +: 8], beat_data[8*(L-1) +: 8]};
    assign header_length     = beat_data[8*L +: 4];
    assign flags_offset_high = beat_data[8*(L+6) +: 6];
    assign offset_low        = beat_data[8*(L+7) +: 8];
    assign protocol          = beat_data[8*(L+9) +: 8];
    assign next_header       = beat_data[8*(L+6) +: 8];

    if (v < 2) begin : g_tag
      assign tpid_found[v] = (ether_type == 16'h8100) | (ether_type == 16'h88A8);
    end
    assign is_ipv4       = ether_type == 16'h0800;
    assign is_ipv6       = ether_type == 16'h86DD;
    assign length_ok     = header_length >= 4'd5;
    assign fragment      = flags_offset_high[5] | (flags_offset_high[4:0] != 5'd0) | (offset_low != 8'd0);
    assign v4_ports      = ~fragment & ((protocol == 8'd6) | (protocol == 8'd17));
    assign v6_ports      = (next_header == 8'd6) | (next_header == 8'd17);

    assign ipv4_found[v]     = is_ipv4 & length_ok;
    assign ipv6_found[v]     = is_ipv6;
    assign fragment_found[v] = is_ipv4 & length_ok & fragment;
    assign ports_found[v]    = (is_ipv4 & length_ok & v4_ports) | (is_ipv6 & v6_ports);
    assign udp_found[v]      = is_ipv4 ? (protocol == 8'd17) : (next_header == 8'd17);

    // Beat slot of the IPv4 port word, (L - 2) / 4 + IHL + 1 counted in 4-byte words
    assign port_sum_by_tags[v] = is_ipv4 ? (5'(4 + v) + {1'b0, header_length}) : 5'(8 + v);

    // Last byte the class needs, L + 4 * IHL + 3 for the IPv4 ports
    always_comb begin
      if (is_ipv4 & length_ok & v4_ports) begin
        needed_by_tags[v] = {port_sum_by_tags[v], 2'b01};
      end else if (is_ipv4 & length_ok) begin
        needed_by_tags[v] = 7'(L + 19);
      end else if (is_ipv4) begin
        needed_by_tags[v] = 7'(L);
      end else if (is_ipv6 & v6_ports) begin
        needed_by_tags[v] = 7'(L + 43);
      end else if (is_ipv6) begin
        needed_by_tags[v] = 7'(L + 39);
      end else begin
        needed_by_tags[v] = 7'(L - 1);
      end
    end
  end

  logic [1:0] tags;
  logic       tag_one;
  logic       tag_two;

  assign tag_one = tpid_found[0];
  assign tag_two = tpid_found[0] & tpid_found[1];
  assign tags    = tag_two ? 2'd2 : (tag_one ? 2'd1 : 2'd0);

  // Header register

  logic        header_ipv4;
  logic        header_ipv6;
  logic        header_ports;
  logic        header_udp;
  logic        header_fragment;
  logic [1:0]  header_tags;
  logic [1:0]  header_needed_beat;
  logic [4:0]  header_needed_lane;
  logic [3:0]  header_low_select;
  logic [2:0]  header_high_select;
  logic [2:0]  header_port_slot;
  logic        header_port_late;
  logic [63:0] header_user;
  logic        header_clock;

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (first_beat | ~rst_n),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (!rst_n) begin
      header_ipv4        <= 1'b0;
      header_ipv6        <= 1'b0;
      header_ports       <= 1'b0;
      header_udp         <= 1'b0;
      header_fragment    <= 1'b0;
      header_tags        <= 2'd0;
      header_needed_beat <= 2'd0;
      header_needed_lane <= 5'd0;
      header_low_select  <= 4'd0;
      header_high_select <= 3'd0;
      header_port_slot   <= 3'd0;
      header_port_late   <= 1'b0;
      header_user        <= '0;
    end else begin
      header_ipv4        <= ipv4_found[tags];
      header_ipv6        <= ipv6_found[tags];
      header_ports       <= ports_found[tags];
      header_udp         <= udp_found[tags];
      header_fragment    <= fragment_found[tags];
      header_tags        <= tags;
      header_needed_beat <= needed_by_tags[tags][6:5];
      header_needed_lane <= needed_by_tags[tags][4:0];
      header_low_select  <= 4'b0001 << (tags + {1'b0, ipv4_found[tags]});
      header_high_select <= 3'b001 << tags;
      header_port_slot   <= port_sum_by_tags[tags][2:0];
      header_port_late   <= port_sum_by_tags[tags][4];
      header_user        <= beat_user;
    end
  end

  // Beat words shifted by two bytes

  logic [31:0] beat_word [8];
  logic [15:0] carry;
  logic [63:0] side;
  logic        carry_clock;
  logic        side_clock;

  function automatic logic [7:0] lane(input logic [255:0] data, input int n);
    return data[8*n +: 8];
  endfunction

  assign beat_word[0] = {carry, lane(beat_data, 0), lane(beat_data, 1)};

  for (genvar i = 1; i < 8; i++) begin : g_beat_word
    assign beat_word[i] = {lane(beat_data, 4*i-2), lane(beat_data, 4*i-1), lane(beat_data, 4*i), lane(beat_data, 4*i+1)};
  end

  clock_gate u_carry_gate (
    .clk     (clk),
    .enable  ((beat_valid & ~beat_index[1]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= {lane(beat_data, 30), lane(beat_data, 31)};
    end
  end

  clock_gate u_side_gate (
    .clk     (clk),
    .enable  (first_beat | ~rst_n),
    .scan_en (scan_en),
    .gclk    (side_clock)
  );

  always_ff @(posedge side_clock) begin
    if (!rst_n) begin
      side <= '0;
    end else begin
      side <= {beat_word[7], beat_word[6]};
    end
  end

  // Completion

  logic       pending;
  logic       header_fresh;
  logic       first_was_last;
  logic [4:0] first_last_lane;
  logic [31:0] keep_edge;
  logic [4:0] last_lane;
  logic       early_done;
  logic       late_done;
  logic       complete;
  logic       early_truncated;
  logic       late_truncated;
  logic       truncated;

  // tkeep is packed from lane 0, and its one falling edge marks the last lane
  assign keep_edge = beat_keep & ~{1'b0, beat_keep[31:1]};

  always_comb begin
    last_lane = 5'd0;
    for (int n = 0; n < 32; n++) begin
      last_lane = last_lane | (5'(n) & {5{keep_edge[n]}});
    end
  end

  assign early_done      = header_fresh & ((header_needed_beat == 2'd0) | first_was_last);
  assign early_truncated = first_was_last & ((header_needed_beat != 2'd0) | (first_last_lane < header_needed_lane));
  assign late_done       = beat_valid & pending & (beat_index != 2'd0) & (header_needed_beat != 2'd0)
                         & (beat_last | (beat_index == header_needed_beat));
  assign late_truncated  = beat_last & ((beat_index < header_needed_beat)
                         | ((beat_index == header_needed_beat) & ~beat_keep[header_needed_lane]));
  assign complete        = early_done | late_done;
  assign truncated       = early_done ? early_truncated : late_truncated;

  // A tag counts on a truncated frame only if both of its TPID bytes arrived
  logic [1:0] present_tags;

  assign present_tags = (first_was_last & (first_last_lane < 5'd13)) ? 2'd0
                      : ((first_was_last & (first_last_lane < 5'd17) & header_tags[1]) ? 2'd1 : header_tags);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      header_fresh    <= 1'b0;
      first_was_last  <= 1'b0;
      first_last_lane <= 5'd0;
    end else begin
      if (first_beat) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end

      header_fresh    <= first_beat;
      first_was_last  <= first_beat & beat_last;
      first_last_lane <= last_lane;
    end
  end

  // Tuple register

  logic [31:0] tuple_low [2];
  logic [31:0] tuple_port;
  logic [31:0] tuple_high [3:7];
  logic [31:0] tuple_last;
  logic [31:0] tuple_word [9];
  logic        load_main;
  logic        load_port;
  logic        load_last;
  logic        main_clock;
  logic        port_clock;
  logic        last_clock;
  logic [31:0] low_candidates [4][2];
  logic [31:0] low_word [2];
  logic [31:0] high_word [3:8];

  assign load_main = beat_valid & pending & (beat_index == 2'd1);
  assign load_port = beat_valid & pending & (header_port_late ? (beat_index == 2'd2) : (beat_index == 2'd1));
  assign load_last = beat_valid & pending & (header_high_select[2] ? (beat_index == 2'd2) : (beat_index == 2'd1));

  // Words 0 and 1 start at stream word 5 + tags (IPv6) or 6 + tags (IPv4); words 5 and 6 come from the first beat
  assign low_candidates[0][0] = side[31:0];
  assign low_candidates[1][0] = side[63:32];
  assign low_candidates[2][0] = beat_word[0];
  assign low_candidates[3][0] = beat_word[1];
  assign low_candidates[0][1] = side[63:32];
  assign low_candidates[1][1] = beat_word[0];
  assign low_candidates[2][1] = beat_word[1];
  assign low_candidates[3][1] = beat_word[2];

  for (genvar t = 0; t < 2; t++) begin : g_low_word
    always_comb begin
      low_word[t] = '0;
      for (int c = 0; c < 4; c++) begin
        low_word[t] = low_word[t] | (low_candidates[c][t] & {32{header_low_select[c]}});
      end
    end
  end

  // Words 3 to 8 exist only for IPv6; word t sits at beat word t - 2 + tags, wrapping into the next beat
  for (genvar t = 3; t < 9; t++) begin : g_high_word
    assign high_word[t] = (beat_word[(t - 2) % 8] & {32{header_high_select[0]}})
                        | (beat_word[(t - 1) % 8] & {32{header_high_select[1]}})
                        | (beat_word[t % 8] & {32{header_high_select[2]}});
  end

  clock_gate u_main_gate (
    .clk     (clk),
    .enable  (load_main | ~rst_n),
    .scan_en (scan_en),
    .gclk    (main_clock)
  );

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (load_port | ~rst_n),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  clock_gate u_last_gate (
    .clk     (clk),
    .enable  (load_last | ~rst_n),
    .scan_en (scan_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge main_clock) begin
    if (!rst_n) begin
      tuple_low[0] <= '0;
      tuple_low[1] <= '0;
      for (int t = 3; t < 8; t++) begin
        tuple_high[t] <= '0;
      end
    end else begin
      tuple_low[0] <= low_word[0];
      tuple_low[1] <= low_word[1];
      for (int t = 3; t < 8; t++) begin
        tuple_high[t] <= high_word[t];
      end
    end
  end

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      tuple_port <= '0;
    end else begin
      tuple_port <= beat_word[header_port_slot];
    end
  end

  always_ff @(posedge last_clock) begin
    if (!rst_n) begin
      tuple_last <= '0;
    end else begin
      tuple_last <= high_word[8];
    end
  end

  assign tuple_word[0] = tuple_low[0];
  assign tuple_word[1] = tuple_low[1];
  assign tuple_word[2] = tuple_port;
  assign tuple_word[8] = tuple_last;

  for (genvar t = 3; t < 8; t++) begin : g_tuple_word
    assign tuple_word[t] = tuple_high[t];
  end

  // Aligned packet

  logic [8:0] word_enable;
  logic [8:0] header_words;
  logic [1:0] header_layer3;
  logic [1:0] header_layer4;
  logic       aligned_clock;
  logic       nonip;

  assign header_layer3 = header_ipv4 ? 2'd1 : (header_ipv6 ? 2'd2 : 2'd0);
  assign header_layer4 = header_ports ? (header_udp ? 2'd2 : 2'd1) : 2'd0;
  assign nonip         = ~header_ipv4 & ~header_ipv6;

  always_comb begin
    header_words = 9'd0;
    if (header_ipv4) begin
      header_words = {6'd0, header_ports, 2'b11};
    end else if (header_ipv6) begin
      header_words = {header_ports, 8'hFF};
    end
  end

  clock_gate u_aligned_gate (
    .clk     (clk),
    .enable  (complete | ~rst_n),
    .scan_en (scan_en),
    .gclk    (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    if (!rst_n) begin
      word_enable  <= 9'd0;
      tuple_multi  <= 1'b0;
      tuple_fields <= '0;
    end else begin
      word_enable  <= truncated ? 9'd0 : header_words;
      tuple_multi  <= header_ipv6 & ~truncated;
      if (truncated) begin
        tuple_fields <= {1'b1, 1'b0, present_tags, 4'd0, header_user};
      end else begin
        tuple_fields <= {1'b0, header_fragment, header_tags, header_layer4, header_layer3, header_user};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_valid     <= 1'b0;
      count_packet    <= 1'b0;
      count_truncated <= 1'b0;
      count_nonip     <= 1'b0;
    end else begin
      if (complete) begin
        tuple_valid <= 1'b1;
      end else if (tuple_taken) begin
        tuple_valid <= 1'b0;
      end

      count_packet    <= complete;
      count_truncated <= complete & truncated;
      count_nonip     <= complete & ~truncated & nonip;
    end
  end

  for (genvar t = 0; t < 9; t++) begin : g_tuple_out
    assign tuple_data[287 - 32*t -: 32] = tuple_word[t] & {32{word_enable[t]}};
  end

endmodule
