// Per-partition step rates of a bench window, read from inside the RTL for make bench-rates.
module step_rate_probe;
  import svot_pkg::*;

  logic [PARTITIONS-1:0][EVENT_BITS-1:0] count_steps;
  logic [PARTITIONS-1:0][EVENT_BITS-1:0] count_last;
  longint window_steps [PARTITIONS];
  longint window_cycles = 0;
  bit     counting = 1'b0;
  bit     was_open = 1'b0;

  assign count_steps = svot_cluster_tb.dut.part_count_steps;

  // The partitions' step counts are running sums that wrap, so each cycle adds the
  // difference to the last one.
  always @(posedge svot_cluster_tb.clk) begin
    if (svot_cluster_tb.window_open) begin
      if (!was_open) begin
        foreach (window_steps[p]) window_steps[p] = 0;
        window_cycles = 0;
        counting = 1'b1;
      end else begin
        for (int p = 0; p < PARTITIONS; p++) begin
          window_steps[p] += longint'(EVENT_BITS'(count_steps[p] - count_last[p]));
        end
        window_cycles++;
      end
    end else if (was_open) begin
      report();
    end
    count_last = count_steps;
    was_open = svot_cluster_tb.window_open;
  end

  task automatic report();
    real rate;
    real lowest;
    real sum;
    int lowest_partition;
    lowest = 2.0;
    sum = 0.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      rate = real'(window_steps[p]) / real'(window_cycles);
      sum += rate;
      $display("partition %0d: %0d steps in %0d cycles, %0.4f a cycle", p, window_steps[p], window_cycles, rate);
      if (rate < lowest) begin
        lowest = rate;
        lowest_partition = p;
      end
    end
    $display("FIGURE step_rate_window_mean %0.4f", sum / PARTITIONS);
    $display("FIGURE step_rate_lowest %0.4f", lowest);
    $display("FIGURE step_rate_lowest_partition %0d", lowest_partition);
  endtask
endmodule

bind svot_cluster_tb step_rate_probe u_step_rate_probe();
