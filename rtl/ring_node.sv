// Configuration ring node.
// Every ring_clk edge registers the word from the previous node. A word for this node is taken into
// a holding register and replaced by zeros, and a four-phase request and acknowledge carries it to
// the core domain, where the register block completes it. The word then goes on with the read data
// or the data as written. Each new word flips a phase bit that travels with the request, and the
// acknowledge returns the phase of the access that it ends, so an acknowledge left over from a core
// reset cannot answer a later word. After a ring reset the node keeps ring_ready_out low until any
// core access started before the reset has finished.

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  node_id,

  input  logic [47:0] ring_in,
  input  logic        ring_ready_in,
  output logic [47:0] ring_out,
  output logic        ring_ready_out,

  output logic        core_request,
  output logic        core_write,
  output logic [10:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  logic        holding;
  logic        request;
  logic        request_phase;
  logic        stale;
  logic [1:0]  settle;
  logic        held_write;
  logic [10:0] held_address;
  logic [31:0] held_data;
  logic        ack_seen;
  logic        ack_phase_seen;
  logic        busy_seen;
  logic        addressed;
  logic        capture;
  logic        returning;
  logic        hold_clock;

  logic        request_seen;
  logic        phase_seen;
  logic        pending;
  logic        ack;
  logic        ack_phase;
  logic        start;
  logic        respond;
  logic [31:0] response;
  logic        request_clock;
  logic        response_clock;

  // Ring side

  assign addressed = ring_in[47] & (ring_in[45:43] == node_id);
  assign capture   = addressed & ~holding & ~stale;
  assign returning = holding & request & ack_seen & (ack_phase_seen == request_phase);

  sync_bit u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  sync_bit u_ack_phase_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (ack_phase),
    .data_out (ack_phase_seen)
  );

  sync_bit u_busy_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (pending),
    .data_out (busy_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (returning) begin
      ring_out <= {1'b1, held_write, node_id, held_address, held_write ? held_data : response};
    end else if (capture | holding) begin
      ring_out <= '0;
    end else begin
      ring_out <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding       <= 1'b0;
      request       <= 1'b0;
      request_phase <= 1'b0;
    end else begin
      if (capture) begin
        holding       <= 1'b1;
        request_phase <= ~request_phase;
      end else if (returning) begin
        holding <= 1'b0;
      end

      if (returning) begin
        request <= 1'b0;
      end else if (holding & ~ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // Holding register
  // Every gate opens during its domain's reset, which lets the synchronous reset reach the flops.
  clock_gate u_hold_gate (
    .clk     (ring_clk),
    .enable  (capture | ~ring_rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!ring_rst_n) begin
      held_write   <= 1'b0;
      held_address <= '0;
      held_data    <= '0;
    end else begin
      held_write   <= ring_in[46];
      held_address <= ring_in[42:32];
      held_data    <= ring_in[31:0];
    end
  end

  // Ready after reset
  // The synchronizers read 0 during a ring reset, and we wait three edges before trusting them.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle         <= '0;
      stale          <= 1'b1;
      ring_ready_out <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      if (settle == 2'd3 && !ack_seen && !busy_seen) begin
        stale <= 1'b0;
      end

      ring_ready_out <= ring_ready_in & ~stale;
    end
  end

  // Core side

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The phase flips at capture, a ring cycle before the request rises, so it is settled whenever
  // request_seen reads 1.
  sync_bit u_phase_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_phase),
    .data_out (phase_seen)
  );

  // A core reset can clear ack after the ring side has taken it while the request is still high.
  // The access then runs again after the clear, and its acknowledge carries the old phase, which
  // the ring side ignores and the core side drops as soon as the next word's phase arrives.
  assign start   = request_seen & ~pending & ~ack;
  assign respond = pending & core_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      ack       <= 1'b0;
      ack_phase <= 1'b0;
    end else begin
      if (start) begin
        pending   <= 1'b1;
        ack_phase <= phase_seen;
      end else if (respond) begin
        pending <= 1'b0;
      end

      if (respond) begin
        ack <= 1'b1;
      end else if (!request_seen || ack_phase != phase_seen) begin
        ack <= 1'b0;
      end
    end
  end

  assign core_request = pending;

  // Request register
  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      core_write      <= 1'b0;
      core_address    <= '0;
      core_write_data <= '0;
    end else begin
      core_write      <= held_write;
      core_address    <= held_address;
      core_write_data <= held_data;
    end
  end

  // Response register
  // It has no reset, because the ring side may still take it on an acknowledge that it saw just
  // before a core reset cleared the handshake.
  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (respond & ~core_write),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response <= core_read_data;
  end

endmodule
