// Four-state reset check of rss_top, or of rss_port (define PORT): no control output is unknown
// once reset has acted

`timescale 1ns / 1ps

// Netlists with delayed flop outputs run at a tenth of the clock rates
`ifndef TIME_SCALE
`define TIME_SCALE 1
`endif

module reset_xcheck_tb;

`ifdef PORT
  localparam int STREAMS = 1;
  localparam int OUTPUTS = 1;
`else
  localparam int STREAMS = 4;
  localparam int OUTPUTS = 2;
`endif
  localparam real SCALE = `TIME_SCALE;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [STREAMS-1:0] rx_tready;
  logic [OUTPUTS-1:0] qm_valid;
  logic [127:0] qm0_desc;
  logic [127:0] qm1_desc;
  logic [47:0]  ring_out;
  logic         ring_out_ready;
  logic [7:0]   scan_out;

  int           core_cycles = 0;
  int           ring_cycles = 0;
  int           errors = 0;

  always #(0.5 * SCALE) clk = ~clk;
  always #(5 * SCALE) ring_clk = ~ring_clk;

  // Streams idle, queue manager ready, ring quiet, scan off
`ifdef PORT
  rss_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .port_id        (2'd0),
    .rx_tdata       ('0),
    .rx_tkeep       ('0),
    .rx_tuser       ('0),
    .rx_tvalid      (1'b0),
    .rx_tlast       (1'b0),
    .rx_tready      (rx_tready[0]),
    .desc_data      (qm0_desc),
    .desc_valid     (qm_valid[0]),
    .desc_credit    (4'b0000),
    .ring_in        ('0),
    .ring_ready_in  (1'b1),
    .ring_out       (ring_out),
    .ring_ready_out (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );
`else
  rss_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx0_tdata      ('0),
    .rx0_tkeep      ('0),
    .rx0_tuser      ('0),
    .rx0_tvalid     (1'b0),
    .rx0_tlast      (1'b0),
    .rx0_tready     (rx_tready[0]),
    .rx1_tdata      ('0),
    .rx1_tkeep      ('0),
    .rx1_tuser      ('0),
    .rx1_tvalid     (1'b0),
    .rx1_tlast      (1'b0),
    .rx1_tready     (rx_tready[1]),
    .rx2_tdata      ('0),
    .rx2_tkeep      ('0),
    .rx2_tuser      ('0),
    .rx2_tvalid     (1'b0),
    .rx2_tlast      (1'b0),
    .rx2_tready     (rx_tready[2]),
    .rx3_tdata      ('0),
    .rx3_tkeep      ('0),
    .rx3_tuser      ('0),
    .rx3_tvalid     (1'b0),
    .rx3_tlast      (1'b0),
    .rx3_tready     (rx_tready[3]),
    .qm0_desc       (qm0_desc),
    .qm0_valid      (qm_valid[0]),
    .qm0_ready      (1'b1),
    .qm1_desc       (qm1_desc),
    .qm1_valid      (qm_valid[1]),
    .qm1_ready      (1'b1),
    .ring_in        ('0),
    .ring_out       (ring_out),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );
`endif

  always @(posedge clk) core_cycles <= core_cycles + 1;
  always @(posedge ring_clk) ring_cycles <= ring_cycles + 1;

  task automatic report(input string name, input logic value, input logic expected, input bit known_only);
    if ($isunknown(value) || (!known_only && value !== expected)) begin
      errors++;
      if (errors <= 20) begin
        $display("%0.1f ns: %s is %b, expected %s", $realtime, name, value, known_only ? "0 or 1" : (expected ? "1" : "0"));
      end
    end
  endtask

  // A partition's single output goes by its own name
  function automatic string output_name(input string prefix, input string suffix, input int index, input string single);
    if (single != "") begin
      return single;
    end
    return $sformatf("%s%0d%s", prefix, index, suffix);
  endfunction

  // Core outputs, sampled mid-cycle
  // A reset acts within three cycles of its clock, and the outputs stay 0 while it is low.
  always @(negedge clk) begin
    if (core_cycles >= 4) begin
      for (int p = 0; p < STREAMS; p++) begin
        report(output_name("rx", "_tready", p, STREAMS == 1 ? "rx_tready" : ""), rx_tready[p], 1'b0, rst_n);
      end
      for (int k = 0; k < OUTPUTS; k++) begin
        report(output_name("qm", "_valid", k, OUTPUTS == 1 ? "desc_valid" : ""), qm_valid[k], 1'b0, rst_n);
      end
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (ring_cycles >= 4) begin
      report("ring_out_ready", ring_out_ready, 1'b0, ring_rst_n);
      report("ring_out[47]", ring_out[47], 1'b0, ring_rst_n);
    end
  end

  // The resets are released off the clock edges, the ring's first, and the core runs well past
  // its 128-cycle flow-table clear.
  initial begin
    #(103.3 * SCALE);
    ring_rst_n = 1'b1;
    #(41.7 * SCALE);
    rst_n = 1'b1;
    #(600 * SCALE);

    if (rx_tready !== '1) begin
      errors++;
      $display("rx_tready is %b after the flow-table clear, expected all ones", rx_tready);
    end
    if (ring_out_ready !== 1'b1) begin
      errors++;
      $display("ring_out_ready is %b after both resets, expected 1", ring_out_ready);
    end

    $display("checked %0d core and %0d ring cycles, %0d errors", core_cycles, ring_cycles, errors);
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
