// Receive flow-steering and reorder unit: four port partitions, flow-tracker banks and outputs

module rss_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [255:0] rx0_tdata,
  input  logic [31:0]  rx0_tkeep,
  input  logic [63:0]  rx0_tuser,
  input  logic         rx0_tvalid,
  input  logic         rx0_tlast,
  output logic         rx0_tready,
  input  logic [255:0] rx1_tdata,
  input  logic [31:0]  rx1_tkeep,
  input  logic [63:0]  rx1_tuser,
  input  logic         rx1_tvalid,
  input  logic         rx1_tlast,
  output logic         rx1_tready,
  input  logic [255:0] rx2_tdata,
  input  logic [31:0]  rx2_tkeep,
  input  logic [63:0]  rx2_tuser,
  input  logic         rx2_tvalid,
  input  logic         rx2_tlast,
  output logic         rx2_tready,
  input  logic [255:0] rx3_tdata,
  input  logic [31:0]  rx3_tkeep,
  input  logic [63:0]  rx3_tuser,
  input  logic         rx3_tvalid,
  input  logic         rx3_tlast,
  output logic         rx3_tready,

  output logic [127:0] qm0_desc,
  output logic         qm0_valid,
  input  logic         qm0_ready,
  output logic [127:0] qm1_desc,
  output logic         qm1_valid,
  input  logic         qm1_ready,

  input  logic [47:0]  ring_in,
  output logic [47:0]  ring_out,
  output logic         ring_out_ready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  logic       clearing;
  logic [6:0] clear_address;

  table_clear u_clear (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clearing      (clearing),
    .clear_address (clear_address)
  );

  // Partitions
  // The upper six descriptor bits of a partition are 0 and are filled again by the banks.
  logic [3:0]            port_valid;
  logic [3:0][3:0]       port_credit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][127:0]     port_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][121:0]     port_data;
  logic [4:0][47:0]      ring_word;
  logic [4:0]            ring_ready;
  logic [4:0][7:0]       scan_chain;

  assign ring_word[0]  = ring_in;
  assign ring_ready[0] = 1'b1;
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  rss_port u_port0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .port_id        (2'd0),
    .rx_tdata       (rx0_tdata),
    .rx_tkeep       (rx0_tkeep),
    .rx_tuser       (rx0_tuser),
    .rx_tvalid      (rx0_tvalid),
    .rx_tlast       (rx0_tlast),
    .rx_tready      (rx0_tready),
    .desc_data      (port_descriptor[0]),
    .desc_valid     (port_valid[0]),
    .desc_credit    (port_credit[0]),
    .ring_in        (ring_word[0]),
    .ring_ready_in  (ring_ready[0]),
    .ring_out       (ring_word[1]),
    .ring_ready_out (ring_ready[1]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );
  rss_port u_port1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .port_id        (2'd1),
    .rx_tdata       (rx1_tdata),
    .rx_tkeep       (rx1_tkeep),
    .rx_tuser       (rx1_tuser),
    .rx_tvalid      (rx1_tvalid),
    .rx_tlast       (rx1_tlast),
    .rx_tready      (rx1_tready),
    .desc_data      (port_descriptor[1]),
    .desc_valid     (port_valid[1]),
    .desc_credit    (port_credit[1]),
    .ring_in        (ring_word[1]),
    .ring_ready_in  (ring_ready[1]),
    .ring_out       (ring_word[2]),
    .ring_ready_out (ring_ready[2]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );
  rss_port u_port2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .port_id        (2'd2),
    .rx_tdata       (rx2_tdata),
    .rx_tkeep       (rx2_tkeep),
    .rx_tuser       (rx2_tuser),
    .rx_tvalid      (rx2_tvalid),
    .rx_tlast       (rx2_tlast),
    .rx_tready      (rx2_tready),
    .desc_data      (port_descriptor[2]),
    .desc_valid     (port_valid[2]),
    .desc_credit    (port_credit[2]),
    .ring_in        (ring_word[2]),
    .ring_ready_in  (ring_ready[2]),
    .ring_out       (ring_word[3]),
    .ring_ready_out (ring_ready[3]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );
  rss_port u_port3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .port_id        (2'd3),
    .rx_tdata       (rx3_tdata),
    .rx_tkeep       (rx3_tkeep),
    .rx_tuser       (rx3_tuser),
    .rx_tvalid      (rx3_tvalid),
    .rx_tlast       (rx3_tlast),
    .rx_tready      (rx3_tready),
    .desc_data      (port_descriptor[3]),
    .desc_valid     (port_valid[3]),
    .desc_credit    (port_credit[3]),
    .ring_in        (ring_word[3]),
    .ring_ready_in  (ring_ready[3]),
    .ring_out       (ring_word[4]),
    .ring_ready_out (ring_ready[4]),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  for (genvar p = 0; p < 4; p++) begin : g_port_data
    assign port_data[p] = port_descriptor[p][121:0];
  end

  // Crossbar
  logic [3:0]         bank_accept;
  logic [3:0]         bank_valid;
  logic [3:0][121:0]  bank_data;

  bank_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_valid  (port_valid),
    .port_data   (port_data),
    .port_credit (port_credit),
    .bank_accept (bank_accept),
    .bank_valid  (bank_valid),
    .bank_data   (bank_data)
  );

  // Banks and context stores
  logic [3:0]         context_read_request;
  logic [3:0]         context_read_retry;
  logic [3:0][3:0]    context_read_index;
  logic [3:0][3:0]    context_retry_index;
  logic [3:0]         context_read_grant;
  logic [1:0][45:0]   context_read_word;
  logic [3:0]         context_write_valid;
  logic [3:0][3:0]    context_write_index;
  logic [3:0][45:0]   context_write_word;
  logic [3:0]         context_write_ready;
  logic [3:0][15:0]   context_active;
  logic [3:0]         command_valid;
  logic [3:0][3:0]    command_index;
  logic [3:0][8:0]    command_flow;
  logic [3:0][20:0]   command_stamp;
  logic [3:0]         command_taken;
  logic [3:0]         push_valid;
  logic [3:0][127:0]  push_descriptor;
  logic [3:0][2:0]    fifo_count;
  logic [3:0]         fifo_full;
  logic [1:0]         stream_stalled;
  logic [3:0]         stage_event;
  logic [3:0][2:0]    push_status;
  logic [3:0]         push_timeout;
  logic [20:0]        timebase;
  logic [19:0]        timeout_limit;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    flow_bank u_bank (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .clearing             (clearing),
      .clear_address        (clear_address),
      .port_valid           (bank_valid[b]),
      .port_descriptor      (bank_data[b]),
      .port_accept          (bank_accept[b]),
      .context_read_request (context_read_request[b]),
      .context_read_retry   (context_read_retry[b]),
      .context_read_index   (context_read_index[b]),
      .context_retry_index  (context_retry_index[b]),
      .context_read_grant   (context_read_grant[b]),
      .context_read_word    (context_read_word[b / 2]),
      .context_write_valid  (context_write_valid[b]),
      .context_write_index  (context_write_index[b]),
      .context_write_word   (context_write_word[b]),
      .context_write_ready  (context_write_ready[b]),
      .context_active       (context_active[b]),
      .command_valid        (command_valid[b]),
      .command_index        (command_index[b]),
      .command_flow         (command_flow[b]),
      .command_stamp        (command_stamp[b]),
      .command_taken        (command_taken[b]),
      .push_valid           (push_valid[b]),
      .push_descriptor      (push_descriptor[b]),
      .fifo_count           (fifo_count[b]),
      .stage_event          (stage_event[b]),
      .timebase             (timebase)
    );

    assign push_status[b]  = push_descriptor[b][124:122];
    assign push_timeout[b] = push_descriptor[b][127];
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    context_store u_store (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .clearing      (clearing),
      .read_request  (context_read_request[2 * s +: 2]),
      .read_retry    (context_read_retry[2 * s +: 2]),
      .read_index    (context_read_index[2 * s +: 2]),
      .retry_index   (context_retry_index[2 * s +: 2]),
      .read_grant    (context_read_grant[2 * s +: 2]),
      .read_word     (context_read_word[s]),
      .write_valid   (context_write_valid[2 * s +: 2]),
      .write_index   (context_write_index[2 * s +: 2]),
      .write_word    (context_write_word[2 * s +: 2]),
      .write_ready   (context_write_ready[2 * s +: 2]),
      .active        (context_active[2 * s +: 2]),
      .command_valid (command_valid[2 * s +: 2]),
      .command_index (command_index[2 * s +: 2]),
      .command_flow  (command_flow[2 * s +: 2]),
      .command_stamp (command_stamp[2 * s +: 2]),
      .command_taken (command_taken[2 * s +: 2]),
      .timebase      (timebase),
      .timeout_limit (timeout_limit)
    );
  end

  // Output streams
  qm_merge u_qm0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid[1:0]),
    .push_descriptor (push_descriptor[1:0]),
    .fifo_count      (fifo_count[1:0]),
    .fifo_full       (fifo_full[1:0]),
    .qm_desc         (qm0_desc),
    .qm_valid        (qm0_valid),
    .qm_ready        (qm0_ready),
    .stalled         (stream_stalled[0])
  );

  qm_merge u_qm1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid[3:2]),
    .push_descriptor (push_descriptor[3:2]),
    .fifo_count      (fifo_count[3:2]),
    .fifo_full       (fifo_full[3:2]),
    .qm_desc         (qm1_desc),
    .qm_valid        (qm1_valid),
    .qm_ready        (qm1_ready),
    .stalled         (stream_stalled[1])
  );

  // Top ring node and registers
  logic        core_request;
  logic        core_write;
  logic [10:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;

  ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .node_id         (3'd4),
    .ring_in         (ring_word[4]),
    .ring_ready_in   (ring_ready[4]),
    .ring_out        (ring_out),
    .ring_ready_out  (ring_out_ready),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  top_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .push_valid      (push_valid),
    .push_status     (push_status),
    .push_timeout    (push_timeout),
    .stage_event     (stage_event),
    .fifo_full       (fifo_full),
    .stream_stalled  (stream_stalled),
    .timebase        (timebase),
    .timeout_limit   (timeout_limit)
  );

endmodule
