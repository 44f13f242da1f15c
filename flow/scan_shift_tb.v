// Scan shift through every chain of rss_port or rss_top (define TOP), checked at scan_out

`timescale 1ns/1ps

module scan_shift_tb;

  localparam PATTERN_MAX = 16384;

  // Chain lengths in flops, 16 bits each, chain 0 in the lowest bits
  localparam [127:0] LENGTHS = `CHAIN_LENGTHS;

  reg        clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

`ifdef TOP
  rss_top dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rss_port dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b0),
    .port_id    (2'd0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Both clocks at 100 MHz, ring_clk 3 ns behind clk
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  integer failures = 0;
  integer finished = 0;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_chain
      wire    shift_clock = (k == 7) ? ring_clk : clk;
      reg     pattern [0:PATTERN_MAX-1];
      integer length;
      integer parity;
      integer cycles;
      integer cycle;
      integer seed;
      integer compared;
      integer mismatches;
      reg     expected;

      // Every flop inverts (SDFH has only QN), so a chain of odd length inverts the pattern.
      initial begin
        length = LENGTHS[16 * k +: 16];
        parity = length % 2;
        cycles = 2 * length + 64;
        if (cycles > PATTERN_MAX) begin
          $display("SCAN SHIFT chain %0d: %0d cycles exceed the pattern store", k, cycles);
          $finish;
        end
        seed = 17 + k;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          pattern[cycle] = $random(seed);
        end
        compared = 0;
        mismatches = 0;

        // Sample after each rising edge, then drive the next bit for the following one
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          @(negedge shift_clock);
          if (cycle >= length) begin
            expected = pattern[cycle - length] ^ parity[0];
            compared = compared + 1;
            if (scan_out[k] !== expected) begin
              if (mismatches < 5) begin
                $display("SCAN SHIFT chain %0d: cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
              end
              mismatches = mismatches + 1;
            end
          end
          scan_in[k] = pattern[cycle];
        end
        $display("SCAN SHIFT chain %0d: length %0d, %0d bits compared, %0d mismatches", k, length, compared, mismatches);
        if (mismatches != 0 || compared == 0) begin
          failures = failures + 1;
        end
        finished = finished + 1;
      end
    end
  endgenerate

  initial begin
    wait (finished == 8);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
