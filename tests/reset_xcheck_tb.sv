// Four-state reset check of rss_top: no control output is unknown once reset has acted

`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [3:0]   rx_tready;
  logic [1:0]   qm_valid;
  logic [127:0] qm0_desc;
  logic [127:0] qm1_desc;
  logic [47:0]  ring_out;
  logic         ring_out_ready;
  logic [7:0]   scan_out;

  int           core_cycles = 0;
  int           ring_cycles = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Streams idle, queue manager ready, ring quiet, scan off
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

  // Core outputs, sampled mid-cycle
  // A reset acts within three cycles of its clock, and the outputs stay 0 while it is low.
  always @(negedge clk) begin
    if (core_cycles >= 4) begin
      for (int p = 0; p < 4; p++) begin
        report($sformatf("rx%0d_tready", p), rx_tready[p], 1'b0, rst_n);
      end
      for (int k = 0; k < 2; k++) begin
        report($sformatf("qm%0d_valid", k), qm_valid[k], 1'b0, rst_n);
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
    #103.3;
    ring_rst_n = 1'b1;
    #41.7;
    rst_n = 1'b1;
    #600;

    if (rx_tready !== 4'b1111) begin
      errors++;
      $display("rx_tready is %b after the flow-table clear, expected 1111", rx_tready);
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
