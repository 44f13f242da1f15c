// Receive port partition: parser, Toeplitz hash, queue lookup, descriptor FIFO and ring node

module rss_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   port_id,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic [63:0]  rx_tuser,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  output logic         rx_tready,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic [3:0]   desc_credit,

  input  logic [47:0]  ring_in,
  input  logic         ring_ready_in,
  output logic [47:0]  ring_out,
  output logic         ring_ready_out,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst_n;
  logic         ring_node_rst_n;

  logic         core_request;
  logic         core_write;
  logic [10:0]  core_address;
  logic [31:0]  core_write_data;
  logic         core_done;
  logic [31:0]  core_read_data;

  logic         clear_done;
  logic [319:0] key;
  logic         key_written;
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_address;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;

  logic         space_next;
  logic [1:0]   min_packet_cycles;
  logic         packet_start;
  logic         tuple_valid;
  logic [287:0] tuple_data;
  logic         tuple_multi;
  logic [71:0]  tuple_fields;
  logic         tuple_taken;
  logic         count_packet;
  logic         count_truncated;
  logic         count_nonip;

  logic         start_ready;
  logic         hash_valid;
  logic [31:0]  hash;
  logic [71:0]  hash_fields;

  logic         lookup_desc_valid;
  logic [121:0] lookup_desc;

  // Chains are stitched in the netlist
  assign scan_out = 8'd0;

  // Resets

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_node_rst_n)
  );

  // Configuration

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .node_id         ({1'b0, port_id}),
    .ring_in         (ring_in),
    .ring_ready_in   (ring_ready_in),
    .ring_out        (ring_out),
    .ring_ready_out  (ring_ready_out),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  port_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .count_packet     (count_packet),
    .count_truncated  (count_truncated),
    .count_nonip      (count_nonip),
    .clear_done       (clear_done),
    .key              (key),
    .key_written      (key_written),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // Packet path

  rx_parser u_parser (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tuser          (rx_tuser),
    .rx_tvalid         (rx_tvalid),
    .rx_tlast          (rx_tlast),
    .rx_tready         (rx_tready),
    .accept_enable     (clear_done & space_next),
    .min_packet_cycles (min_packet_cycles),
    .packet_start      (packet_start),
    .tuple_valid       (tuple_valid),
    .tuple_data        (tuple_data),
    .tuple_multi       (tuple_multi),
    .tuple_fields      (tuple_fields),
    .tuple_taken       (tuple_taken),
    .count_packet      (count_packet),
    .count_truncated   (count_truncated),
    .count_nonip       (count_nonip)
  );

  assign tuple_taken = tuple_valid & start_ready;

  toeplitz_hash u_hash (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .key               (key),
    .key_written       (key_written),
    .min_packet_cycles (min_packet_cycles),
    .start_ready       (start_ready),
    .start             (tuple_taken),
    .start_data        (tuple_data),
    .start_multi       (tuple_multi),
    .start_fields      (tuple_fields),
    .hash_valid        (hash_valid),
    .hash              (hash),
    .hash_fields       (hash_fields)
  );

  queue_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .port_id          (port_id),
    .lookup_valid     (hash_valid),
    .lookup_hash      (hash),
    .lookup_fields    (hash_fields),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .desc_valid       (lookup_desc_valid),
    .desc             (lookup_desc)
  );

  desc_fifo u_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (lookup_desc_valid),
    .in_desc      (lookup_desc),
    .packet_start (packet_start),
    .space_next   (space_next),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_credit  (desc_credit)
  );

endmodule
