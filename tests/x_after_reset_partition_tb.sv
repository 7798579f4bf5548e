`timescale 1ns/1ps

module x_after_reset_partition_tb;

  // SEQUENCE
  localparam real CLK_HALF_NS     = 0.5555;
  localparam int  RESET_CYCLES    = 24;   // rst_n low; the top stretches its reset to 16 or more
  localparam int  RUN_CYCLES      = 400;  // after rst_n rises
  // rst_n passes the pin register and a unit register before the output registers take
  // it, so the outputs are known from the third edge with rst_n low.
  localparam int  KNOWN_EDGE      = 3;

  logic         clk;
  logic         rst_n;
  logic         reset_done;
  logic         down_valid;
  logic         down_node;
  logic [159:0] down_data;
  logic         ray_credit;
  logic         ivl_valid;
  logic [87:0]  ivl_data;
  logic         ivl_credit;
  logic [3:0]   count_steps;
  logic [3:0]   count_restarts;
  logic [3:0]   count_rays_done;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  svot_partition dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  // CHECKER
  int edges_in_reset = 0;
  int samples = 0;
  int failures = 0;
  bit running = 1;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset <= edges_in_reset + 1;
    end
  end

  always @(clk) begin
    if (edges_in_reset >= KNOWN_EDGE && running) begin
      samples++;
      check("reset_done", reset_done);
      check("ray_credit", ray_credit);
      check("ivl_valid", ivl_valid);
    end
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("XCHECK %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  // STIMULUS
  initial begin
    #0.3;
    rst_n      = 1'b0;
    down_valid = 1'b0;
    down_node  = 1'b0;
    down_data  = '0;
    ivl_credit = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    running = 0;

    $display("XCHECK checked %0d samples, %0d unknown, reset_done %b", samples, failures,
             reset_done);
    if (failures == 0 && reset_done === 1'b1) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
