`timescale 1ns/1ps

module x_after_reset_tb;

  // CLOCKS
  localparam real CLK_HALF_NS  = 0.5555;
  localparam real PCLK_HALF_NS = 5.015;  // 10.03 ns, not a multiple of the core period

  // SEQUENCE
  // The APB reset passes the synchronizer, the stretch and the reset tree before the
  // slave's registers see it, about seven pclk edges, so both resets are held for ten.
  localparam int RESET_CLK_CYCLES = 90;
  localparam int RUN_CLK_CYCLES   = 400;  // after rst_n rises
  // The core ports are driven low from registers within three clk edges of rst_n falling.
  localparam int CORE_KNOWN_EDGE  = 3;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic         ray_valid;
  logic         ray_ready;
  logic [159:0] ray_data;
  logic         nld_valid;
  logic         nld_ready;
  logic [9:0]   nld_addr;
  logic [63:0]  nld_data;
  logic         ivl_valid;
  logic         ivl_ready;
  logic [87:0]  ivl_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  svot_cluster dut (.*);

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // CHECKERS
  // Each output is sampled at both edges of its clock once its reset has acted: the core
  // ports from the third clk edge with rst_n low, the APB response from the release of
  // presetn, because no bound is given for it while the APB reset is held.
  int  clk_edges_in_reset = 0;
  bit  core_checked = 0;
  bit  apb_checked = 0;
  int  core_samples = 0;
  int  apb_samples = 0;
  int  failures = 0;
  bit  running = 1;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end
    if (clk_edges_in_reset >= CORE_KNOWN_EDGE) begin
      core_checked <= 1;
    end
  end

  always @(clk) begin
    if (core_checked && running) begin
      core_samples++;
      check("ray_ready", ray_ready);
      check("nld_ready", nld_ready);
      check("ivl_valid", ivl_valid);
    end
  end

  always @(pclk) begin
    if (apb_checked && running) begin
      apb_samples++;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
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

  // APB READ
  int answered = 0;

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_paddr  <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        answered++;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // STIMULUS
  // Every register and input starts unknown. The inputs settle to idle together with
  // the resets, and the resets are then held with both clocks running.
  initial begin
    #2.3;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    ray_valid   = 1'b0;
    ray_data    = '0;
    nld_valid   = 1'b0;
    nld_addr    = '0;
    nld_data    = '0;
    ivl_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    apb_checked = 1;

    fork
      repeat (RUN_CLK_CYCLES) @(posedge clk);
      begin
        repeat (25) @(posedge pclk);
        apb_read(12'h000);
        apb_read(12'h008);
        apb_read(12'hffc);
      end
    join
    running = 0;

    $display("XCHECK checked %0d core and %0d APB samples, %0d unknown, %0d of 3 reads answered",
             core_samples, apb_samples, failures, answered);
    if (failures == 0 && answered == 3) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
