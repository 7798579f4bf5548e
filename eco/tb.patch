Checks RAY_STARVED and INTERVAL_STALLS against the bench's own counts of both port conditions, bounded by each snapshot's APB transfer, in the workload, backpressure, node_load, core_reset, apb_reset and registers runs, and adds the new RTL file to the file list.
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -22,6 +22,7 @@
 rtl/slab_test.sv
 rtl/spine_down_bus.sv
 rtl/stack_ram.sv
+rtl/stall_counters.sv
 rtl/step_control.sv
 rtl/step_scheduler.sv
 rtl/svot_cluster.sv
diff -ruN a/tb/svot_cluster_tb.sv b/tb/svot_cluster_tb.sv
--- a/tb/svot_cluster_tb.sv
+++ b/tb/svot_cluster_tb.sv
@@ -22,6 +22,8 @@
   localparam logic [11:0] ADDR_NODE_WRITES   = 12'h020;
   localparam logic [11:0] ADDR_RAYS_DONE     = 12'h024;
   localparam logic [11:0] ADDR_CYCLES        = 12'h028;
+  localparam logic [11:0] ADDR_RAY_STARVED     = 12'h02C;
+  localparam logic [11:0] ADDR_INTERVAL_STALLS = 12'h030;
   localparam logic [31:0] ID_VALUE   = 32'h53564F54;
   localparam logic [31:0] CTRL_RESET = 32'h0000FF01;
   localparam logic [31:0] CTRL_BITS  = 32'h0000FF01;
@@ -69,6 +71,18 @@
   localparam int HOLD_RAYS_MIN  = 38;
   localparam int HOLD_QUIET     = 400;
 
+  // STALL COUNTS
+  // A snapshot holds the port cycles that ended by the end of its setup
+  // phase, and none that ended after the pclk edge two cycles before
+  // apb_pready rose. When apb_pready rises three pclk cycles after the setup
+  // phase, the write was taken at its end, and the bounds close to one cycle
+  // around the first clk edge after it. An exact check also wants the
+  // condition steady for STALL_STEADY cycles before the snapshot.
+  localparam int STALL_HISTORY = 4096;
+  localparam int STALL_STEADY  = 4;
+  localparam int STALL_IDLE    = 200;
+  localparam int STALL_HOLD    = 400;
+
   typedef enum int {IVL_ALWAYS, IVL_RANDOM, IVL_BURSTS, IVL_HOLD} ivl_mode_t;
 
   // CLOCKS AND RESETS
@@ -164,6 +178,8 @@
   int      count_rays_done;
   longint  count_steps;
   longint  count_restarts;
+  longint  count_starved;
+  longint  count_stalled;
   int      resident;
   int      total_rays_done = 0;
   int      total_records = 0;
@@ -219,6 +235,23 @@
   int          apb_waits_max = 0;
   bit          status_load_active_unloaded = 1'b0;
 
+  // STALL COUNT STATE
+  // Running counts of every clk edge, kept with the edge's time, and the
+  // range that each count register may read since the last snapshot.
+  real         edge_time [STALL_HISTORY];
+  longint      edge_starved [STALL_HISTORY];
+  longint      edge_stalled [STALL_HISTORY];
+  real         apb_setup_end_ns = 0.0;
+  real         apb_ready_rise_ns = 0.0;
+  longint      starved_low = 0;
+  longint      starved_high = 0;
+  longint      stalled_low = 0;
+  longint      stalled_high = 0;
+  bit          starved_steady = 1'b1;
+  bit          stalled_steady = 1'b1;
+  int          snapshots_bounded = 0;
+  int          snapshots_to_the_edge = 0;
+
   // MERGE SHARE STATE
   int          route_partition = -1;
   int          ray_partition [MAX_RAYS];
@@ -408,6 +441,8 @@
     count_rays_done = 0;
     count_steps = 0;
     count_restarts = 0;
+    count_starved = 0;
+    count_stalled = 0;
     resident = 0;
     octree_loaded = 1'b0;
     load_in_progress = 1'b0;
@@ -553,6 +588,12 @@
     if (nld_fire) accept_node_write(nld_addr, nld_data);
     if (ivl_fire) accept_record(ivl_data);
 
+    if (ray_ready === 1'b1 && ray_valid === 1'b0) count_starved++;
+    if (ivl_valid === 1'b1 && ivl_ready === 1'b0) count_stalled++;
+    edge_time[cycle % STALL_HISTORY] = $realtime;
+    edge_starved[cycle % STALL_HISTORY] = count_starved;
+    edge_stalled[cycle % STALL_HISTORY] = count_stalled;
+
     if (window_open && resident < window_min_resident) window_min_resident = resident;
   end
 
@@ -570,6 +611,7 @@
     apb_paddr   <= address;
     apb_pwdata  <= data;
     @(posedge pclk);
+    apb_setup_end_ns = $realtime;
     apb_penable <= 1'b1;
     forever begin
       @(posedge pclk);
@@ -592,8 +634,20 @@
     if (!aborted && ($isunknown(error) || (!write && $isunknown(read_data)))) begin
       fail($sformatf("APB access to %03h returned unknown data or pslverr", address));
     end
+    if (write && address[11:2] == ADDR_SNAPSHOT[11:2] && !aborted && !error) bound_stall_counts();
   endtask
 
+  always @(posedge apb_pready) apb_ready_rise_ns = $realtime;
+
+  always @(negedge presetn) begin
+    starved_low = 0;
+    starved_high = 0;
+    stalled_low = 0;
+    stalled_high = 0;
+    starved_steady = 1'b1;
+    stalled_steady = 1'b1;
+  end
+
   task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
     bit error;
     bit aborted;
@@ -763,6 +817,84 @@
     fail($sformatf("%0d rays never finished, %0d waiting to be sent", resident, ray_queue.size()));
   endtask
 
+  // STALL COUNT CHECK
+  function automatic longint last_edge_by(real time_ns);
+    longint number;
+    number = cycle;
+    while (number > 0 && cycle - number < STALL_HISTORY - 1 && edge_time[number % STALL_HISTORY] > time_ns + 0.0005) begin
+      number--;
+    end
+    return number;
+  endfunction
+
+  task automatic bound_stall_counts();
+    real    last_ns;
+    longint first_edge;
+    longint last_edge;
+    longint steady_edge;
+    bit     taken_at_setup;
+    last_ns = apb_ready_rise_ns - 4.0 * pclk_half_ns;
+    first_edge = last_edge_by(apb_setup_end_ns);
+    last_edge = last_edge_by(last_ns);
+    steady_edge = first_edge - STALL_STEADY;
+    if (cycle - steady_edge >= STALL_HISTORY - 1 || steady_edge < 1) fail("snapshot older than the bench's edge history");
+    if (last_edge < first_edge) begin
+      fail($sformatf("SNAPSHOT raised apb_pready at %0.3f ns, too soon after its setup phase ended at %0.3f ns",
+                     apb_ready_rise_ns, apb_setup_end_ns));
+    end
+    starved_low    = edge_starved[first_edge % STALL_HISTORY];
+    starved_high   = edge_starved[last_edge % STALL_HISTORY];
+    stalled_low    = edge_stalled[first_edge % STALL_HISTORY];
+    stalled_high   = edge_stalled[last_edge % STALL_HISTORY];
+    snapshots_bounded++;
+
+    // Taken at the end of the setup phase, with no clk edge at that instant
+    taken_at_setup = apb_ready_rise_ns - apb_setup_end_ns > 6.0 * pclk_half_ns - 0.001
+                     && apb_ready_rise_ns - apb_setup_end_ns < 6.0 * pclk_half_ns + 0.001;
+    if (taken_at_setup && edge_time[first_edge % STALL_HISTORY] < apb_setup_end_ns - 0.0005) begin
+      if (last_edge < first_edge + 2) fail("SNAPSHOT window shorter than two clk edges");
+      starved_low  = edge_starved[(first_edge + 1) % STALL_HISTORY];
+      starved_high = edge_starved[(first_edge + 2) % STALL_HISTORY];
+      stalled_high = edge_stalled[(first_edge + 1) % STALL_HISTORY];
+      snapshots_to_the_edge++;
+    end
+    starved_steady = edge_starved[steady_edge % STALL_HISTORY] == starved_high;
+    stalled_steady = edge_stalled[steady_edge % STALL_HISTORY] == stalled_high;
+  endtask
+
+  task automatic expect_stall_counts(string where, bit starved_exact, bit stalled_exact);
+    logic [31:0] starved;
+    logic [31:0] stalled;
+    if (starved_exact && !starved_steady) fail($sformatf("%s: ray port condition not steady around the snapshot", where));
+    if (stalled_exact && !stalled_steady) fail($sformatf("%s: interval port condition not steady around the snapshot", where));
+    apb_read(ADDR_RAY_STARVED, starved);
+    apb_read(ADDR_INTERVAL_STALLS, stalled);
+    if (longint'(starved) < starved_low || longint'(starved) > starved_high) begin
+      fail($sformatf("%s: RAY_STARVED = %0d, expected %0d to %0d", where, starved, starved_low, starved_high));
+    end
+    if (longint'(stalled) < stalled_low || longint'(stalled) > stalled_high) begin
+      fail($sformatf("%s: INTERVAL_STALLS = %0d, expected %0d to %0d", where, stalled, stalled_low, stalled_high));
+    end
+    $display("stall counts at %s: ray_starved %0d (%0d to %0d), interval_stalls %0d (%0d to %0d)", where,
+             starved, starved_low, starved_high, stalled, stalled_low, stalled_high);
+    starved_low = starved;
+    starved_high = starved;
+    stalled_low = stalled;
+    stalled_high = stalled;
+  endtask
+
+  // A read that starts in the first cycle after a reset ends
+  task automatic expect_first_read(logic [11:0] address, logic [31:0] want, string what);
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    apb_transfer(1'b0, address, 32'h0, 1'b1, value, error, aborted);
+    if (error || aborted || value !== want) begin
+      fail($sformatf("%s: read %03h = %08h, pslverr %0d, aborted %0d, expected %08h", what, address, value, error,
+                     aborted, want));
+    end
+  endtask
+
   // COUNTER CHECK
   task automatic check_counters(string where);
     longint cycles_before;
@@ -783,6 +915,7 @@
     end
     $display("counters at %s: rays_in %0d, intervals_out %0d, steps %0d, restarts %0d, node_writes %0d",
              where, count_rays_in, count_records, count_steps, count_restarts, count_node_writes);
+    expect_stall_counts(where, 1'b0, 1'b0);
   endtask
 
   // RESETS
@@ -822,6 +955,8 @@
              test_name, suite, total_rays_done, total_records, loads_done, core_resets, rays_lost, cycle);
     $display("SUMMARY nld_valid to ray stop max %0d edges, last transfer after rst_n fell at edge %0d, APB wait states max %0d",
              ray_stop_latency_max, reset_fire_edge_max, apb_waits_max);
+    $display("SUMMARY %0d snapshots bounded for the stall counts, %0d of them to the clk edge", snapshots_bounded,
+             snapshots_to_the_edge);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
@@ -878,6 +1013,7 @@
     apb_read(ADDR_STEPS, steps_end);
     apb_read(ADDR_CYCLES, cycles_end);
     if (ray_queue.size() == 0) fail("workload ran out of rays inside the window");
+    expect_stall_counts("end of the workload window", 1'b1, 1'b1);
     @(negedge clk);
     while (ray_queue.size() > (ray_valid ? 1 : 0)) void'(ray_queue.pop_back());
 
@@ -889,6 +1025,19 @@
       fail($sformatf("only %0d rays resident in the window, so some slots were empty", window_min_resident));
     end
 
+    // Stall counts in the drain
+    ivl_mode = IVL_HOLD;
+    wait_cycles(STALL_HOLD);
+    snapshot();
+    expect_stall_counts("workload with ivl_ready held", 1'b0, 1'b0);
+    ivl_mode = IVL_ALWAYS;
+    wait_idle(60000);
+    wait_cycles(STALL_IDLE);
+    send_rays(0, 256);
+    wait_cycles(STALL_STEADY + 4);
+    snapshot();
+    expect_stall_counts("workload offering again", 1'b1, 1'b1);
+
     wait_idle(60000);
     check_counters("end of workload");
     $display("FIGURE step_rate %0.4f", step_rate);
@@ -943,6 +1092,7 @@
   task automatic test_node_load();
     int active_before [$];
     int loads_before;
+    int writes_before;
     read_suite("nodeload");
     set_watchdog(60000);
     power_on();
@@ -978,6 +1128,18 @@
     wait_cycles_until_load(loads_before, 80000);
     if (ray_queue.size() == 0) fail("no ray waited through the load");
     wait_idle(60000);
+
+    // Load with the generator idle: RAY_STARVED stops once ray_ready falls
+    wait_cycles(STALL_IDLE);
+    @(negedge clk);
+    loads_before = loads_done;
+    writes_before = count_node_writes;
+    start_load(1, 1'b1, 25);
+    while (count_node_writes < writes_before + 40) @(negedge clk);
+    snapshot();
+    expect_stall_counts("node load with the generator idle", 1'b1, 1'b1);
+    if (starved_low == 0) fail("no cycle counted as starved before the node load");
+    wait_cycles_until_load(loads_before, 80000);
     check_counters("end of node_load");
   endtask
 
@@ -989,12 +1151,17 @@
     power_on();
     ivl_mode = IVL_ALWAYS;
     load_octree(0, 1'b1, 100);
+    wait_cycles(STALL_IDLE);
     send_rays(0, ray_count);
+    wait_cycles(STALL_STEADY + 4);
+    snapshot();
+    expect_stall_counts("backpressure offering", 1'b1, 1'b1);
     wait_rays_in(16, 4000);
     ivl_mode = IVL_HOLD;
     wait_cycles(2000);
     snapshot();
     apb_read(ADDR_STEPS, steps_a);
+    expect_stall_counts("backpressure with ivl_ready held", 1'b0, 1'b0);
     wait_cycles(1000);
     snapshot();
     apb_read(ADDR_STEPS, steps_b);
@@ -1002,6 +1169,8 @@
     if (!ivl_valid) fail("no interval waiting while ivl_ready was held low");
     ivl_mode = IVL_ALWAYS;
     wait_idle(60000);
+    snapshot();
+    expect_stall_counts("backpressure released", 1'b0, 1'b1);
 
     ivl_mode = IVL_BURSTS;
     load_octree(1, 1'b1, 100);
@@ -1034,21 +1203,35 @@
 
   task automatic test_core_reset();
     int writes_before;
+    logic [31:0] held_starved;
+    logic [31:0] held_stalled;
     read_suite("nodeload");
     set_watchdog(60000);
     power_on();
     ivl_mode = IVL_ALWAYS;
     load_octree(0, 1'b0, 100);
+    wait_cycles(STALL_IDLE);
 
-    // Mid-traffic reset with transfers offered throughout
+    // Mid-traffic reset with transfers offered throughout, and the stall
+    // counts copied just before it
     send_rays(0, 200);
+    wait_rays_in(100, 20000);
+    ivl_mode = IVL_HOLD;
     wait_rays_in(120, 20000);
+    snapshot();
+    expect_stall_counts("before the mid-traffic reset", 1'b0, 1'b0);
+    held_starved = 32'(starved_low);
+    held_stalled = 32'(stalled_low);
+    if (held_starved == 0 || held_stalled == 0) fail("stall counts still zero before the mid-traffic reset");
     @(negedge clk);
     start_core_reset();
     wait_cycles(RESET_CLOSE_EDGE + 1);
+    ivl_mode = IVL_ALWAYS;
     start_load(1, 1'b1, 100);
     wait_cycles(30);
     end_core_reset();
+    expect_first_read(ADDR_RAY_STARVED, held_starved, "RAY_STARVED in the first cycle after the core reset");
+    apb_expect(ADDR_INTERVAL_STALLS, held_stalled, "INTERVAL_STALLS after the core reset");
     wait_ports_open(200);
     wait_cycles_until_load(loads_done, 40000);
     wait_idle(60000);
@@ -1063,6 +1246,7 @@
     #(period_ns);
     rst_n = 1'b1;
     ray_pause = 1'b1;
+    expect_first_read(ADDR_INTERVAL_STALLS, 32'(stalled_low), "INTERVAL_STALLS in the first cycle after a pulse");
     @(negedge clk);
     ray_queue.delete();
     start_load(1, 1'b1, 100);
@@ -1107,6 +1291,7 @@
   task automatic test_apb_reset();
     logic [31:0] value;
     logic [31:0] unused;
+    logic [11:0] stall_address [2] = '{ADDR_RAY_STARVED, ADDR_INTERVAL_STALLS};
     bit error;
     bit aborted;
     read_suite("random");
@@ -1124,6 +1309,8 @@
     snapshot();
     apb_read(ADDR_RAYS_IN, value);
     if (value == 0) fail("snapshot before presetn shows no rays");
+    expect_stall_counts("before presetn", 1'b0, 1'b0);
+    if (starved_low == 0 || stalled_low == 0) fail("stall counts still zero before presetn");
 
     // presetn alone in mid-traffic, no transfer in flight
     @(posedge pclk);
@@ -1135,11 +1322,26 @@
     apb_transfer(1'b0, ADDR_CTRL, 32'h0, 1'b1, value, error, aborted);
     if (error || value !== CTRL_RESET) fail($sformatf("first read of CTRL after presetn: %08h err %0d", value, error));
     apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");
-    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_CYCLES; a += 4) apb_expect(a, 32'h0, "count register after presetn");
+    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_INTERVAL_STALLS; a += 4) apb_expect(a, 32'h0, "count register after presetn");
     snapshot();
     apb_expect(ADDR_CTRL, ctrl_value(8'hF0, 1'b1), "core CTRL kept through presetn");
     apb_read(ADDR_RAYS_IN, value);
     if (value == 0) fail("RAYS_IN lost by presetn");
+    expect_stall_counts("after presetn", 1'b0, 1'b0);
+    if (starved_low == 0 || stalled_low == 0) fail("stall counts lost by presetn");
+
+    // A stall count read in the first cycle after presetn
+    foreach (stall_address[k]) begin
+      @(posedge pclk);
+      #2.1;
+      presetn = 1'b0;
+      repeat (3) @(posedge pclk);
+      #0.3;
+      presetn = 1'b1;
+      expect_first_read(stall_address[k], 32'h0, "stall count in the first cycle after presetn");
+    end
+    snapshot();
+    expect_stall_counts("after presetn pulses", 1'b0, 1'b0);
 
     // presetn during a CTRL write, then a write in the first cycle after
     for (int k = 0; k < 8; k++) begin
@@ -1178,8 +1380,9 @@
     logic [31:0] steps_b;
     logic [31:0] cycles_a;
     logic [31:0] cycles_b;
-    logic [31:0] held [7];
-    logic [11:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
+    logic [31:0] held [9];
+    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] stall_address [2] = '{ADDR_RAY_STARVED, ADDR_INTERVAL_STALLS};
     bit seen;
     real rate;
     read_suite("workload");
@@ -1190,7 +1393,7 @@
     // Reset values
     apb_expect(ADDR_ID, ID_VALUE, "ID");
     apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
-    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_CYCLES; a += 4) apb_expect(a, 32'h0, "count register reset value");
+    for (logic [11:0] a = ADDR_RAYS_IN; a <= ADDR_INTERVAL_STALLS; a += 4) apb_expect(a, 32'h0, "count register reset value");
     expect_status(32'h1, "STATUS after reset");
     apb_expect(12'h001, ID_VALUE, "ID at byte address 001");
     apb_expect(12'h007, CTRL_RESET, "CTRL at byte address 007");
@@ -1208,6 +1411,13 @@
     apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");
     apb_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
 
+    // Stall count registers are read-only
+    foreach (stall_address[k]) begin
+      apb_write(stall_address[k], 32'hFFFFFFFF, 1'b0);
+      apb_expect(stall_address[k], 32'h0, "stall count after a write");
+      apb_expect(stall_address[k] | 12'h003, 32'h0, "stall count at its last byte address");
+    end
+
     // CTRL read and write
     write_ctrl(32'hFFFFFFFF);
     apb_expect(ADDR_CTRL, CTRL_BITS, "CTRL undefined bits");
@@ -1219,6 +1429,7 @@
     for (int k = 1; k <= 4; k++) write_ctrl(ctrl_value(8'(k * 37), k[0]));
     snapshot();
     apb_expect(ADDR_CTRL, ctrl_value(8'(4 * 37), 1'b0), "core CTRL after back-to-back writes");
+    expect_stall_counts("before the first node load", 1'b1, 1'b1);
 
     // Load with gaps, watching STATUS
     @(negedge clk);
@@ -1233,9 +1444,15 @@
     wait_status(STATUS_LOAD_ACTIVE, 1'b0, 8, "after the load");
 
     // intake_enable clear holds ray_ready low
+    write_ctrl(ctrl_value(8'hFF, 1'b1));
+    wait_cycles(STALL_IDLE);
     write_ctrl(ctrl_value(8'hFF, 1'b0));
     wait_cycles(4);
     expect_intake_closed = 1'b1;
+    wait_cycles(STALL_IDLE);
+    snapshot();
+    expect_stall_counts("intake_enable clear", 1'b1, 1'b1);
+    if (starved_low == 0) fail("no cycle counted as starved with intake_enable set");
     send_rays(0, 64);
     wait_cycles(300);
     if (count_rays_in != 0) fail("rays accepted with intake_enable clear");
@@ -1275,6 +1492,18 @@
     wait_idle(20000);
     wait_status(STATUS_RAYS_RESIDENT, 1'b0, 8, "when idle");
 
+    // Every partition_mask bit clear: two rays wait at the distributor
+    write_ctrl(ctrl_value(8'h00, 1'b1));
+    wait_cycles(STALL_IDLE);
+    send_rays(0, 2);
+    wait_rays_in(count_rays_in + 2, 400);
+    wait_cycles(STALL_IDLE);
+    if (ray_ready !== 1'b0) fail("ray_ready high with two rays waiting and every partition_mask bit clear");
+    snapshot();
+    expect_stall_counts("every partition_mask bit clear", 1'b1, 1'b1);
+    write_ctrl(CTRL_RESET);
+    wait_idle(20000);
+
     // Rays taken with ivl_ready held low, one partition at a time. Nothing
     // drains, so each partition keeps what it took and the next mask moves
     // only the rays that wait in the input register.
@@ -1303,17 +1532,21 @@
 
     // CTRL and SNAPSHOT writes during a core reset
     write_ctrl(ctrl_value(8'hF0, 1'b1));
-    for (int k = 0; k < 7; k++) apb_read(ADDR_RAYS_IN + 12'(4 * k), held[k]);
+    foreach (held[k]) apb_read(ADDR_RAYS_IN + 12'(4 * k), held[k]);
+    if (held[7] == 0 || held[8] == 0) fail("stall counts still zero before the core reset");
     start_core_reset();
     repeat (5) @(posedge pclk);
     wait_status(STATUS_CORE_READY, 1'b0, 8, "during the core reset");
     apb_write(ADDR_CTRL, 32'h00001201, 1'b1);
     apb_write(ADDR_SNAPSHOT, 32'h0, 1'b1);
     apb_expect(ADDR_CTRL, ctrl_value(8'hF0, 1'b1), "CTRL after a write during core reset");
-    for (int k = 0; k < 7; k++) apb_expect(ADDR_RAYS_IN + 12'(4 * k), held[k], "count register after a refused snapshot");
+    foreach (held[k]) apb_expect(ADDR_RAYS_IN + 12'(4 * k), held[k], "count register after a refused snapshot");
     end_core_reset();
     wait_status(STATUS_CORE_READY, 1'b1, 20, "after the core reset");
     expect_status(32'h1, "STATUS after the core reset");
+    wait_cycles(STALL_IDLE);
+    snapshot();
+    expect_stall_counts("after the core reset, before the load", 1'b1, 1'b1);
     load_octree(0, 1'b1, 100);
     snapshot();
     apb_expect(ADDR_CTRL, CTRL_RESET, "core CTRL after the core reset");
