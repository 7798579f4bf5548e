Checks STATUS.access_error against the bench's own model of the flag at every STATUS read, and adds the access_error run, which sets and clears the flag by every kind of refused access and STATUS write, through both resets in mid-traffic and in the first cycle after each.
diff -ruN a/tb/svot_cluster_tb.sv b/tb/svot_cluster_tb.sv
--- a/tb/svot_cluster_tb.sv
+++ b/tb/svot_cluster_tb.sv
@@ -33,6 +33,7 @@
   localparam int STATUS_LOAD_ACTIVE   = 2;
   localparam int STATUS_RAYS_RESIDENT = 3;
   localparam int STATUS_SNAPSHOT_BUSY = 4;
+  localparam int STATUS_ACCESS_ERROR  = 5;
 
   // Ports close within three clk edges of rst_n falling; the fourth edge is
   // the first at which no transfer may complete.
@@ -252,6 +253,13 @@
   int          snapshots_bounded = 0;
   int          snapshots_to_the_edge = 0;
 
+  // ACCESS ERROR FLAG
+  bit          access_error = 1'b0;  // reference model of STATUS.access_error
+  int          access_error_sets = 0;
+  int          access_error_clears = 0;
+  int          status_reads_set = 0;
+  int          status_reads_clear = 0;
+
   // MERGE SHARE STATE
   int          route_partition = -1;
   int          ray_partition [MAX_RAYS];
@@ -648,6 +656,40 @@
     stalled_steady = 1'b1;
   end
 
+  // APB MONITOR
+  // The flag model follows the bus in the middle of each pclk cycle, where
+  // every signal is steady: a completion with pslverr sets it, the setup phase
+  // of a STATUS write clears it, and each STATUS read is compared with it in
+  // its completion cycle.
+  always @(negedge presetn) access_error = 1'b0;
+
+  always @(negedge pclk) begin
+    if (presetn !== 1'b1) begin
+      access_error = 1'b0;
+    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      if (apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
+        if (apb_prdata[STATUS_ACCESS_ERROR] !== access_error) begin
+          fail($sformatf("STATUS read %08h, access_error expected %0d after %0d sets and %0d clears", apb_prdata,
+                         access_error, access_error_sets, access_error_clears));
+        end
+        if (access_error) status_reads_set++;
+        else status_reads_clear++;
+      end
+      if (apb_pslverr === 1'b1) begin
+        access_error = 1'b1;
+        access_error_sets++;
+      end
+    end else if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1
+                 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
+      access_error = 1'b0;
+      access_error_clears++;
+    end
+  end
+
+  function automatic logic [31:0] access_error_bit();
+    return 32'(access_error) << STATUS_ACCESS_ERROR;
+  endfunction
+
   task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
     bit error;
     bit aborted;
@@ -688,6 +730,7 @@
   task automatic expect_status(logic [31:0] want, string what);
     logic [31:0] value;
     apb_read(ADDR_STATUS, value);
+    want |= access_error_bit();
     if ((value & ~32'h4) !== want) fail($sformatf("%s: STATUS = %08h, expected %08h", what, value, want));
     if (!octree_loaded) status_load_active_unloaded = value[STATUS_LOAD_ACTIVE];
   endtask
@@ -696,12 +739,56 @@
     logic [31:0] value;
     for (int i = 0; i < pclk_limit; i++) begin
       apb_read(ADDR_STATUS, value);
-      if (value[31:5] !== '0) fail($sformatf("STATUS reserved bits set: %08h", value));
+      if (value[31:6] !== '0) fail($sformatf("STATUS reserved bits set: %08h", value));
       if (value[bit_index] === want) return;
     end
     fail($sformatf("STATUS bit %0d never read %0d (%s)", bit_index, want, what));
   endtask
 
+  // ACCESS ERROR CHECKS
+  task automatic expect_access_error(bit want, bit immediate, string what);
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    apb_transfer(1'b0, ADDR_STATUS, 32'h0, immediate, value, error, aborted);
+    if (error || aborted || value[31:6] !== '0 || value[STATUS_ACCESS_ERROR] !== want) begin
+      fail($sformatf("%s: STATUS = %08h, pslverr %0d, aborted %0d, access_error expected %0d", what, value, error,
+                     aborted, want));
+    end
+  endtask
+
+  task automatic refused_access(bit write, logic [11:0] address, bit immediate, string what);
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    apb_transfer(write, address, $urandom, immediate, value, error, aborted);
+    if (!error || aborted || (!write && value !== 32'h0)) begin
+      fail($sformatf("%s: %s of %03h gave %08h, pslverr %0d, aborted %0d", what, write ? "write" : "read", address,
+                     value, error, aborted));
+    end
+  endtask
+
+  task automatic write_status(logic [11:0] address, logic [31:0] data, bit immediate, string what);
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    apb_transfer(1'b1, address, data, immediate, unused, error, aborted);
+    if (error || aborted) begin
+      fail($sformatf("%s: write of %08h to %03h: pslverr %0d, aborted %0d", what, data, address, error, aborted));
+    end
+  endtask
+
+  // presetn falls inside a pclk cycle and rises just after an edge, so that
+  // an access driven at once starts in the first cycle after it.
+  task automatic apb_reset_pulse(int cycles);
+    @(posedge pclk);
+    #2.1;
+    presetn = 1'b0;
+    repeat (cycles) @(posedge pclk);
+    #0.3;
+    presetn = 1'b1;
+  endtask
+
   // TRAFFIC HELPERS
   task automatic start_load(int tree, bit from_list, int valid_pct);
     int first;
@@ -957,6 +1044,8 @@
              ray_stop_latency_max, reset_fire_edge_max, apb_waits_max);
     $display("SUMMARY %0d snapshots bounded for the stall counts, %0d of them to the clk edge", snapshots_bounded,
              snapshots_to_the_edge);
+    $display("SUMMARY access_error set %0d times, cleared %0d times, STATUS read %0d times with it set, %0d clear",
+             access_error_sets, access_error_clears, status_reads_set, status_reads_clear);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
@@ -1527,7 +1616,8 @@
 
     // Snapshot and every counter
     check_counters("registers idle");
-    apb_expect(ADDR_STATUS, 32'h3, "STATUS when idle");
+    apb_read(ADDR_STATUS, value);
+    if (value !== (32'h3 | access_error_bit())) fail($sformatf("STATUS when idle: %08h", value));
     $display("STATUS.load_active reads %0d before the first load", status_load_active_unloaded);
 
     // CTRL and SNAPSHOT writes during a core reset
@@ -1555,6 +1645,182 @@
     apb_expect(ADDR_NODE_WRITES, 32'(count_node_writes), "NODE_WRITES after the core reset");
   endtask
 
+  task automatic test_access_error();
+    logic [11:0] unlisted [4] = '{12'h034, 12'h0FE, 12'h800, 12'hFFF};
+    logic [31:0] status_data [4] = '{32'h0, 32'hFFFFFFFF, 32'h00000020, 32'hFFFFFFDF};
+    logic [31:0] value;
+    logic [31:0] held;
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    read_suite("random");
+    set_watchdog(150000);
+    power_on();
+    expect_access_error(1'b0, 1'b0, "after power-on");
+    ivl_mode = IVL_ALWAYS;
+    load_octree(0, 1'b1, 100);
+    wait_status(STATUS_LOAD_ACTIVE, 1'b0, 8, "after the load");
+    expect_access_error(1'b0, 1'b0, "after the load");
+
+    // Refused reads and writes of unlisted addresses
+    foreach (unlisted[k]) begin
+      refused_access(1'b0, unlisted[k], 1'b0, "unlisted read");
+      expect_access_error(1'b1, 1'b1, "right after a refused read");
+      expect_access_error(1'b1, 1'b0, "at a second read of STATUS");
+      write_status(ADDR_STATUS, status_data[k], 1'b0, "after a refused read");
+      expect_access_error(1'b0, 1'b1, "right after a STATUS write");
+      refused_access(1'b1, unlisted[k], 1'b0, "unlisted write");
+      expect_access_error(1'b1, 1'b1, "right after a refused write");
+      expect_access_error(1'b1, 1'b0, "at a second read of STATUS");
+      write_status(ADDR_STATUS | 12'(k), status_data[3 - k], 1'b0, "after a refused write");
+      expect_access_error(1'b0, 1'b1, "right after a STATUS write");
+    end
+
+    // STATUS writes at idle change no other bit
+    foreach (status_data[k]) begin
+      refused_access(k[0], 12'h040, 1'b0, "before a STATUS write at idle");
+      apb_read(ADDR_STATUS, value);
+      if (value !== 32'h23) fail($sformatf("STATUS at idle with the flag set: %08h", value));
+      write_status(ADDR_STATUS, status_data[k], 1'b1, "at idle");
+      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, value, error, aborted);
+      if (error || value !== 32'h03) fail($sformatf("STATUS after a write of %08h at idle: %08h", status_data[k], value));
+      write_status(ADDR_STATUS, status_data[k], 1'b1, "with the flag clear");
+      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, value, error, aborted);
+      if (error || value !== 32'h03) fail($sformatf("STATUS after a second write of %08h: %08h", status_data[k], value));
+    end
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after STATUS writes");
+
+    // Other transfers leave the flag set
+    refused_access(1'b1, 12'h100, 1'b0, "before other transfers");
+    write_ctrl(CTRL_RESET);
+    expect_access_error(1'b1, 1'b1, "after a CTRL write");
+    snapshot();
+    expect_access_error(1'b1, 1'b1, "after a snapshot");
+    apb_write(ADDR_ID, 32'h0, 1'b0);
+    apb_write(ADDR_RAYS_IN, 32'hFFFFFFFF, 1'b0);
+    apb_write(ADDR_CYCLES, 32'hFFFFFFFF, 1'b0);
+    apb_write(ADDR_INTERVAL_STALLS, 32'h0, 1'b0);
+    apb_expect(ADDR_ID, ID_VALUE, "ID");
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
+    apb_expect(ADDR_RAYS_IN, 32'h0, "RAYS_IN");
+    expect_access_error(1'b1, 1'b0, "after writes of read-only registers");
+    refused_access(1'b0, 12'h03C, 1'b0, "with the flag set");
+    expect_access_error(1'b1, 1'b1, "after a second refused access");
+
+    // A STATUS write on the bus with psel low is no transfer
+    @(posedge pclk);
+    apb_pwrite <= 1'b1;
+    apb_paddr  <= ADDR_STATUS;
+    apb_pwdata <= 32'h0;
+    repeat (2) @(posedge pclk);
+    apb_penable <= 1'b1;
+    repeat (2) @(posedge pclk);
+    apb_penable <= 1'b0;
+    apb_pwrite  <= 1'b0;
+    expect_access_error(1'b1, 1'b0, "after a STATUS write on the bus with psel low");
+
+    // Set and clear back to back, in both orders
+    write_status(ADDR_STATUS, 32'h0, 1'b1, "right after a read");
+    refused_access(1'b0, 12'h034, 1'b1, "right after a STATUS write");
+    expect_access_error(1'b1, 1'b1, "after a STATUS write and a refused read");
+    refused_access(1'b1, 12'h038, 1'b0, "before a STATUS write");
+    write_status(ADDR_STATUS, 32'hFFFFFFFF, 1'b1, "right after a refused write");
+    expect_access_error(1'b0, 1'b1, "after a refused write and a STATUS write");
+
+    // Traffic for the resets
+    ivl_mode = IVL_RANDOM;
+    ivl_ready_pct = 80;
+    @(negedge clk);
+    flight_next = 0;
+    flight_target = 48;
+    wait_rays_in(100, 20000);
+
+    // A STATUS write in traffic makes no snapshot and writes no CTRL
+    snapshot();
+    apb_read(ADDR_RAYS_IN, held);
+    refused_access(1'b0, 12'h034, 1'b0, "in traffic");
+    wait_cycles(200);
+    write_status(ADDR_STATUS, 32'hFFFFFFFF, 1'b0, "in traffic");
+    expect_access_error(1'b0, 1'b1, "after a STATUS write in traffic");
+    apb_expect(ADDR_RAYS_IN, held, "RAYS_IN after a STATUS write");
+    snapshot();
+    apb_expect(ADDR_CTRL, CTRL_RESET, "core CTRL after a STATUS write");
+
+    // CTRL and SNAPSHOT writes refused during a core reset in mid-traffic
+    apb_read(ADDR_RAYS_IN, held);
+    start_core_reset();
+    repeat (5) @(posedge pclk);
+    wait_status(STATUS_CORE_READY, 1'b0, 8, "during the core reset");
+    expect_access_error(1'b0, 1'b0, "during the core reset");
+    apb_write(ADDR_CTRL, 32'h00001201, 1'b1);
+    expect_access_error(1'b1, 1'b1, "after a CTRL write refused in the core reset");
+    write_status(ADDR_STATUS, 32'h0, 1'b0, "during the core reset");
+    expect_access_error(1'b0, 1'b1, "after a STATUS write in the core reset");
+    apb_write(ADDR_SNAPSHOT, $urandom, 1'b1);
+    expect_access_error(1'b1, 1'b1, "after a SNAPSHOT write refused in the core reset");
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after a write refused in the core reset");
+    apb_expect(ADDR_RAYS_IN, held, "RAYS_IN after a snapshot refused in the core reset");
+    end_core_reset();
+    expect_access_error(1'b1, 1'b1, "in the first cycle after rst_n rises");
+    wait_status(STATUS_CORE_READY, 1'b1, 20, "after the core reset");
+    expect_access_error(1'b1, 1'b0, "once the core is out of reset");
+    load_octree(1, 1'b1, 100);
+    wait_rays_in(count_rays_in + 60, 20000);
+
+    // Core reset alone with the flag set, no APB transfer during it
+    write_status(ADDR_STATUS, 32'h0, 1'b0, "before the core reset");
+    refused_access(1'b1, 12'h0FC, 1'b0, "before the core reset");
+    start_core_reset();
+    wait_cycles(40);
+    end_core_reset();
+    wait_cycles(RESET_STRETCH + 20);
+    expect_access_error(1'b1, 1'b0, "after the core reset");
+    wait_status(STATUS_CORE_READY, 1'b1, 20, "after the core reset");
+    load_octree(2, 1'b1, 100);
+    wait_rays_in(count_rays_in + 60, 20000);
+    expect_access_error(1'b1, 1'b0, "after the core reset and a load");
+
+    // A STATUS write in the first cycle after rst_n rises clears a flag set before the reset
+    start_core_reset();
+    repeat (5) @(posedge pclk);
+    expect_access_error(1'b1, 1'b0, "during the core reset");
+    wait_cycles(30);
+    end_core_reset();
+    write_status(ADDR_STATUS, 32'h0, 1'b1, "in the first cycle after rst_n rises");
+    expect_access_error(1'b0, 1'b1, "after a STATUS write in the first cycle after rst_n rises");
+    wait_status(STATUS_CORE_READY, 1'b1, 20, "after the core reset");
+    load_octree(3, 1'b1, 100);
+    wait_rays_in(count_rays_in + 60, 20000);
+
+    // APB reset in mid-traffic with the flag set, and a read in the first cycle after it
+    refused_access(1'b0, 12'h034, 1'b0, "before presetn");
+    apb_reset_pulse(4);
+    expect_access_error(1'b0, 1'b1, "in the first cycle after presetn rises");
+    expect_access_error(1'b0, 1'b0, "after presetn");
+
+    // A refused access in the first cycle after presetn rises sets the flag
+    for (int write = 0; write < 2; write++) begin
+      refused_access(1'b1, 12'h100, 1'b0, "before presetn");
+      apb_reset_pulse(3 + write);
+      refused_access(write[0], 12'h034 + 12'(4 * write), 1'b1, "in the first cycle after presetn rises");
+      expect_access_error(1'b1, 1'b1, "after a refused access in the first cycle after presetn rises");
+    end
+
+    // A CTRL write in the first cycle after presetn rises is no error
+    apb_reset_pulse(3);
+    apb_transfer(1'b1, ADDR_CTRL, CTRL_RESET, 1'b1, unused, error, aborted);
+    if (error || aborted) fail($sformatf("CTRL write in the first cycle after presetn: pslverr %0d", error));
+    expect_access_error(1'b0, 1'b1, "after a CTRL write in the first cycle after presetn rises");
+
+    // Drain
+    @(negedge clk);
+    flight_target = 0;
+    while (ray_queue.size() > (ray_valid ? 1 : 0)) void'(ray_queue.pop_back());
+    ivl_mode = IVL_ALWAYS;
+    wait_idle(60000);
+    check_counters("end of access_error");
+  endtask
+
   task automatic test_extreme();
     read_suite("extreme");
     set_watchdog(30000);
@@ -1655,6 +1921,7 @@
       "core_reset":   test_core_reset();
       "apb_reset":    test_apb_reset();
       "registers":    test_registers();
+      "access_error": test_access_error();
       "extreme":      test_extreme();
       "ten_rays":     test_ten_rays();
       default:        fail($sformatf("unknown test %s", test_name));
