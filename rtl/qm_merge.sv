// Descriptor stream of one bank pair
//
// Each bank pushes into a four-entry FIFO of its own, and the output register takes the head of
// one FIFO whenever it is empty or taken by the queue manager, alternating between the banks when
// both have a descriptor. The FIFO counts go back to the banks, which push only into room they
// have counted. A full FIFO, and a refusal by the queue manager in the cycle before, stop the
// timebase. qm_ready arrives late in the cycle, so it only chooses between count values prepared
// without it.

module qm_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        push_valid,
  input  logic [1:0][127:0] push_descriptor,
  output logic [1:0][2:0]   fifo_count,
  output logic [1:0]        fifo_full,

  output logic [127:0]      qm_desc,
  output logic              qm_valid,
  input  logic              qm_ready,
  output logic              stalled
);

  logic [1:0][1:0] write_pointer;
  logic [1:0][1:0] read_pointer;
  logic [1:0]      not_empty;
  logic [1:0]      pop;
  logic            output_load;
  logic            last_bank;
  logic            chosen;
  logic [1:0][127:0] head;
  logic [1:0][2:0] count_kept;
  logic [1:0][2:0] count_less;

  // Bank FIFOs
  for (genvar b = 0; b < 2; b++) begin : g_fifo
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clock;
      logic [127:0] stored;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (push_valid[b] & (write_pointer[b] == 2'(e))),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= push_descriptor[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b]  <= '0;
        fifo_count[b]    <= '0;
      end else begin
        if (push_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 2'd1;
        end
        if (pop[b]) begin
          read_pointer[b] <= read_pointer[b] + 2'd1;
        end
        fifo_count[b] <= pop[b] ? count_less[b] : count_kept[b];
      end
    end

    assign count_kept[b] = fifo_count[b] + {2'd0, push_valid[b]};
    assign count_less[b] = fifo_count[b] + {2'd0, push_valid[b]} - 3'd1;

    always_comb begin
      case (read_pointer[b])
        2'd0:    head[b] = g_entry[0].stored;
        2'd1:    head[b] = g_entry[1].stored;
        2'd2:    head[b] = g_entry[2].stored;
        default: head[b] = g_entry[3].stored;
      endcase
    end

    assign not_empty[b] = fifo_count[b] != 3'd0;
    assign fifo_full[b] = fifo_count[b] == 3'd4;
  end

  // Output register
  assign output_load = ~qm_valid | qm_ready;
  assign chosen      = (&not_empty) ? ~last_bank : not_empty[1];
  assign pop[0]      = output_load & not_empty[0] & ~chosen;
  assign pop[1]      = output_load & not_empty[1] & chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_valid  <= 1'b0;
      last_bank <= 1'b0;
    end else if (output_load) begin
      qm_valid <= |not_empty;
      if (|not_empty) begin
        last_bank <= chosen;
      end
    end
  end

  // Refusal by the queue manager
  // A bank can wait for FIFO room with its FIFO short of full (a run needs room for two), so a
  // refusal stops the timebase too. It is seen a cycle later from flops alone: the output register
  // was and still is valid, and neither FIFO was popped. qm_ready gets no extra load, because it
  // starts the longest path of the top.
  logic            valid_before;
  logic [1:0][1:0] pointer_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_before   <= 1'b0;
      pointer_before <= '0;
    end else begin
      valid_before   <= qm_valid;
      pointer_before <= read_pointer;
    end
  end

  assign stalled = valid_before & qm_valid & (read_pointer == pointer_before);

  logic output_clock;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load & (|not_empty)),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    qm_desc <= chosen ? head[1] : head[0];
  end

endmodule
