The apb_reset run goes on with short presetn pulses (a CTRL write cut by presetn and a write in the first cycle after it, a RAY_STARVED read and an unlisted read in that cycle, for pulses that hold one or two rising pclk edges and for pulses of 0.05 to 8.5 ns between two edges at four phases of clk) and with STATUS in the first access after presetn low 3 to 7 pclk cycles on a quiet bus and in the reads after it. A new run, setup_hold_backpressure, drives a partition with its eight seats busy and rays arriving nine cycles apart while its interval queue runs out of space for single cycles between setup holds. tb/step_gap_monitor.sv, bound into every partition, checks the nine-cycle rule in every run of the bench's file list; the sign-off bench list names svot_cluster_tb.sv alone, which does not reach inside the design, and there the rule rests on the scheduler's assertion.
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -33,3 +33,4 @@
 macros/fakeregfile_32x46.v
 tb/models/ICGx1_ASAP7_75t_R.v
 tb/svot_cluster_tb.sv
+tb/step_gap_monitor.sv
diff -ruN a/tb/step_gap_monitor.sv b/tb/step_gap_monitor.sv
--- a/tb/step_gap_monitor.sv
+++ b/tb/step_gap_monitor.sv
@@ -0,0 +1,97 @@
+// Nine-cycle rule of one partition, from its issue, finish and interval space signals.
+module step_gap_monitor
+  import svot_pkg::*;
+  import svot_step_pkg::*;
+(
+  input logic                 clk,
+  input logic                 rst_n,
+  input logic                 issue_valid,
+  input logic [SLOT_BITS-1:0] issue_slot,
+  input logic                 leave_valid,
+  input logic [SLOT_BITS-1:0] leave_slot,
+  input logic                 space_available,
+  input logic                 setup_hold
+);
+
+  localparam int GAP_LIMIT = 9;
+
+  // A cycle without interval queue space is left out of every gap, whether or
+  // not a ray was ready to issue in it.
+  bit stepping [SLOTS];
+  int gap [SLOTS];
+  bit hold_seen = 1'b0;
+  int hold_distance;
+  int hold_backpressure;
+
+  string where;
+
+  initial begin
+    where = $sformatf("%m");
+    svot_cluster_tb.gap_monitors++;
+  end
+
+  always @(posedge clk) begin
+    bit backpressure;
+    bit issue;
+    backpressure = space_available === 1'b0;
+    issue = issue_valid === 1'b1;
+    if (rst_n !== 1'b1) begin
+      foreach (stepping[slot]) stepping[slot] = 1'b0;
+      hold_seen = 1'b0;
+    end else begin
+      // GAPS
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (!stepping[slot]) continue;
+        if (issue && issue_slot == SLOT_BITS'(slot)) begin
+          gap[slot]++;
+          svot_cluster_tb.gap_checks++;
+          if (gap[slot] > svot_cluster_tb.gap_longest) svot_cluster_tb.gap_longest = gap[slot];
+        end else if (leave_valid === 1'b1 && leave_slot == SLOT_BITS'(slot)) begin
+          stepping[slot] = 1'b0;
+        end else if (!backpressure) begin
+          gap[slot]++;
+          if (gap[slot] >= GAP_LIMIT) begin
+            string after_hold;
+            after_hold = hold_seen ? $sformatf(", %0d cycles after a setup hold", hold_distance + 1) : "";
+            svot_cluster_tb.fail($sformatf("%s: slot %0d has not stepped again in %0d cycles without backpressure%s",
+                                           where, slot, gap[slot], after_hold));
+          end
+        end
+      end
+      if (issue) begin
+        stepping[issue_slot] = 1'b1;
+        gap[issue_slot] = 0;
+      end
+
+      // SETUP HOLDS
+      // Two holds that lie as close as the rule allows, with backpressure
+      // between them, are the case that the rule must survive.
+      if (setup_hold === 1'b1) begin
+        if (svot_cluster_tb.hold_window_open) begin
+          svot_cluster_tb.gap_holds++;
+          if (hold_seen && hold_backpressure > 0 && hold_distance + 1 - hold_backpressure <= GAP_LIMIT) begin
+            svot_cluster_tb.gap_hold_pairs++;
+          end
+        end
+        hold_seen = 1'b1;
+        hold_distance = 0;
+        hold_backpressure = 0;
+      end else if (hold_seen) begin
+        hold_distance++;
+        if (backpressure) hold_backpressure++;
+      end
+    end
+  end
+
+endmodule
+
+bind svot_partition step_gap_monitor u_step_gap_monitor (
+  .clk             (clk),
+  .rst_n           (reset_schedule_n),
+  .issue_valid     (issue_valid),
+  .issue_slot      (issue_slot),
+  .leave_valid     (leave_valid),
+  .leave_slot      (leave_slot),
+  .space_available (space_available),
+  .setup_hold      (setup_hold)
+);
diff -ruN a/tb/svot_cluster_tb.sv b/tb/svot_cluster_tb.sv
--- a/tb/svot_cluster_tb.sv
+++ b/tb/svot_cluster_tb.sv
@@ -84,6 +84,35 @@
   localparam int STALL_IDLE    = 200;
   localparam int STALL_HOLD    = 400;
 
+  // APB RESET PULSES
+  // A short pulse lies between two rising pclk edges, a long one holds one or
+  // two of them. The slave must be idle for PULSE_QUIET pclk cycles before a
+  // STATUS read after presetn, so that no handshake is in flight.
+  localparam int          PULSE_TRIES        = 12;
+  localparam int          PULSE_HELD_TRIES   = 3;
+  localparam real         PULSE_FALL_NS      = 0.5;
+  localparam int          PULSE_RAY_CYCLES   = 2000;
+  localparam int          PULSE_FLAG_CYCLES  = 40;
+  localparam logic [11:0] PULSE_UNLISTED     = 12'h800;
+  localparam int          PULSE_QUIET        = 60;
+  localparam int          PULSE_STATUS_READS = 16;
+
+  // SETUP HOLDS UNDER BACKPRESSURE
+  // Rays of octree 3 take about eleven steps, so a partition keeps its eight
+  // seats busy with more rays waiting while new ones arrive nine cycles apart.
+  // The interval port is open in two cycles of each nine, about the rate at
+  // which the partition makes records, so its merge path stays full and its
+  // interval queue runs out of space for single cycles. Partition 7 goes
+  // first, from the state after the load, which is where its window shows a
+  // broken spacing.
+  localparam int          HOLD_TREE          = 3;
+  localparam int          HOLD_PARTITION_LIST [2] = '{7, 3};
+  localparam int          HOLD_FIRST_RAYS    = 12;
+  localparam int          HOLD_FILL_CYCLES   = 100;
+  localparam int          HOLD_FRAMES        = 600;
+  localparam logic [8:0]  HOLD_PORT_CYCLES   = 9'b001001000;
+  localparam int          HOLD_PAIRS_MIN     = 3;
+
   typedef enum int {IVL_ALWAYS, IVL_RANDOM, IVL_BURSTS, IVL_HOLD} ivl_mode_t;
 
   // CLOCKS AND RESETS
@@ -235,6 +264,7 @@
   int          flight_max;
   int          apb_waits_max = 0;
   bit          status_load_active_unloaded = 1'b0;
+  int          free_ray_next = 0;
 
   // STALL COUNT STATE
   // Running counts of every clk edge, kept with the edge's time, and the
@@ -278,6 +308,16 @@
   int          share_records;
   int          share_seen [PARTITIONS];
 
+  // PARTITION MONITOR
+  // Kept by the partition monitor where it is compiled in: the step gaps that
+  // it checked, and the setup holds while hold_window_open is set.
+  int          gap_monitors = 0;
+  longint      gap_checks = 0;
+  int          gap_longest = 0;
+  bit          hold_window_open = 1'b0;
+  int          gap_holds = 0;
+  int          gap_hold_pairs = 0;
+
   // CLOCK GENERATION
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -844,6 +884,37 @@
     presetn = 1'b1;
   endtask
 
+  // A presetn pulse that starts fall_ns from now. The master is reset with the
+  // slave, so it drops its transfer as presetn falls.
+  task automatic presetn_pulse(real fall_ns, real length_ns);
+    #(fall_ns);
+    presetn = 1'b0;
+    apb_psel    <= 1'b0;
+    apb_penable <= 1'b0;
+    apb_pwrite  <= 1'b0;
+    #(length_ns);
+    presetn = 1'b1;
+  endtask
+
+  // A write for a reset to cut, which returns at the edge that ends its setup
+  // phase, with the access phase driven
+  task automatic start_cut_write(logic [11:0] address, logic [31:0] data);
+    @(posedge pclk);
+    apb_psel    <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite  <= 1'b1;
+    apb_paddr   <= address;
+    apb_pwdata  <= data;
+    @(posedge pclk);
+    apb_penable <= 1'b1;
+  endtask
+
+  // Whole or partial pclk cycles since start_ns, so a transfer started at once
+  // counts its setup phase as one cycle wherever in pclk it began
+  function automatic int pclk_cycles_since(real start_ns);
+    return int'($ceil(($realtime - start_ns) / (2.0 * pclk_half_ns) - 0.01));
+  endfunction
+
   // TRAFFIC HELPERS
   task automatic start_load(int tree, bit from_list, int valid_pct);
     int first;
@@ -930,6 +1001,26 @@
     for (int i = first; i < first + count; i++) ray_queue.push_back(i % ray_count);
   endtask
 
+  // The next rays of the suite that are neither resident nor waiting
+  task automatic queue_free_rays(int count);
+    @(negedge clk);
+    for (int k = 0; k < count; k++) begin
+      while (ray_active[free_ray_next] || free_ray_next inside {ray_queue}) begin
+        free_ray_next = (free_ray_next + 1) % ray_count;
+      end
+      ray_queue.push_back(free_ray_next);
+      free_ray_next = (free_ray_next + 1) % ray_count;
+    end
+  endtask
+
+  task automatic wait_rays_taken(int limit, string what);
+    for (int i = 0; ray_queue.size() > 0; i++) begin
+      if (i == limit) fail($sformatf("%s: %0d rays not taken in %0d cycles, ray_ready %0b", what, ray_queue.size(), limit,
+                                     ray_ready));
+      @(negedge clk);
+    end
+  endtask
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
   endtask
@@ -1099,6 +1190,10 @@
              ray_stop_latency_max, reset_fire_edge_max, apb_waits_max);
     $display("SUMMARY %0d snapshots bounded for the stall counts, %0d of them to the clk edge", snapshots_bounded,
              snapshots_to_the_edge);
+    if (gap_monitors > 0) begin
+      $display("SUMMARY partition monitor checked %0d step gaps, longest %0d cycles without backpressure", gap_checks,
+               gap_longest);
+    end
     $display("SUMMARY access_error set %0d times, cleared %0d times, STATUS read %0d times with it set, %0d clear",
              access_error_sets, access_error_clears, status_reads_set, status_reads_clear);
     $display("FIGURE cycles %0d", cycle);
@@ -1972,6 +2067,214 @@
     end
   endtask
 
+  // APB RESET PULSE CASES
+  function automatic real pulse_length_ns(int index, bit held);
+    if (held) begin
+      case (index % 3)
+        0:       return 10.2;
+        1:       return 14.9;
+        default: return 27.4;
+      endcase
+    end
+    case (index % 4)
+      0:       return 0.05;
+      1:       return 1.3;
+      2:       return 4.6;
+      default: return 8.5;
+    endcase
+  endfunction
+
+  // An access that starts in the first cycle after presetn rises waits for
+  // the slave's own reset, so it can't complete without a wait state.
+  task automatic expect_held(int waits, string what);
+    if (waits < 1) begin
+      fail($sformatf("%s: completed without a wait state, so it was not held for the slave's reset", what));
+    end
+  endtask
+
+  // The fall moves through clk in quarter periods, the pulse staying clear of
+  // the next rising pclk edge.
+  function automatic real pulse_fall_ns(int index);
+    return PULSE_FALL_NS + period_ns * real'((index / 4 + index) % 4) / 4.0;
+  endfunction
+
+  // A CTRL write that clears intake_enable is cut by the pulse while it waits
+  // for the core, and a write that sets it starts at the first rising edge
+  // after presetn rises.
+  task automatic pulse_ctrl_write(real fall_ns, real length_ns, int edges_later, output int waits,
+                                  input string what);
+    logic [31:0] unused;
+    bit          error;
+    bit          aborted;
+    real         start_ns;
+    start_cut_write(ADDR_CTRL, ctrl_value(8'hFF, 1'b0));
+    repeat (edges_later) @(posedge pclk);
+    presetn_pulse(fall_ns, length_ns);
+    @(posedge pclk);
+    start_ns = $realtime;
+    apb_transfer(1'b1, ADDR_CTRL, CTRL_RESET, 1'b1, unused, error, aborted);
+    waits = pclk_cycles_since(start_ns) - 2;
+    if (error || aborted) begin
+      fail($sformatf("%s: CTRL write after presetn: pslverr %0d, aborted %0d", what, error, aborted));
+    end
+    queue_free_rays(1);
+    wait_rays_taken(PULSE_RAY_CYCLES, {what, ": after the CTRL write that sets intake_enable"});
+    snapshot();
+    apb_expect(ADDR_CTRL, CTRL_RESET, {what, ": core CTRL after the write"});
+    expect_held(waits, {what, ": CTRL write after presetn"});
+  endtask
+
+  task automatic pulse_stall_read(real fall_ns, real length_ns, output int waits, input string what);
+    logic [31:0] starved;
+    real         start_ns;
+    snapshot();
+    apb_read(ADDR_RAY_STARVED, starved);
+    if (starved == 0) fail($sformatf("%s: RAY_STARVED still zero before the pulse", what));
+    @(posedge pclk);
+    presetn_pulse(fall_ns, length_ns);
+    @(posedge pclk);
+    start_ns = $realtime;
+    expect_first_read(ADDR_RAY_STARVED, 32'h0, {what, ": RAY_STARVED read after presetn"});
+    waits = pclk_cycles_since(start_ns) - 2;
+    expect_held(waits, {what, ": RAY_STARVED read after presetn"});
+  endtask
+
+  task automatic pulse_unlisted_read(real fall_ns, real length_ns, output int waits, input string what);
+    real start_ns;
+    @(posedge pclk);
+    presetn_pulse(fall_ns, length_ns);
+    @(posedge pclk);
+    start_ns = $realtime;
+    refused_access(1'b0, PULSE_UNLISTED, 1'b1, {what, ": unlisted read after presetn"});
+    waits = pclk_cycles_since(start_ns) - 2;
+    repeat (PULSE_FLAG_CYCLES) @(posedge pclk);
+    expect_access_error(1'b1, 1'b0, {what, ": after the unlisted read"});
+    expect_held(waits, {what, ": unlisted read after presetn"});
+    write_status(ADDR_STATUS, 32'h0, 1'b0, what);
+  endtask
+
+  // The short pulses and the STATUS reads after an APB reset run after the
+  // apb_reset run's own steps, on its suite.
+  task automatic apb_reset_pulse_cases();
+    set_watchdog(120000);
+    ivl_mode = IVL_RANDOM;
+    ivl_ready_pct = 90;
+    load_octree(1, 1'b1, 100);
+    queue_free_rays(48);
+    wait_rays_taken(4000, "before the pulses");
+    wait_cycles(STALL_IDLE);
+
+    // Each pulse once holding rising pclk edges and then between two of them
+    for (int held = 1; held >= 0; held--) begin
+      int tries;
+      tries = held ? PULSE_HELD_TRIES : PULSE_TRIES;
+      for (int k = 0; k < tries; k++) begin
+        real   fall_ns;
+        real   length_ns;
+        int    edges_later;
+        int    ctrl_waits;
+        int    starved_waits;
+        int    unlisted_waits;
+        string what;
+        fall_ns = pulse_fall_ns(k);
+        length_ns = pulse_length_ns(k, held[0]);
+        edges_later = k % 3;
+        what = $sformatf("presetn low %0.2f ns from %0.2f ns after a pclk edge", length_ns, fall_ns);
+        queue_free_rays(8);
+        pulse_ctrl_write(fall_ns, length_ns, edges_later, ctrl_waits, what);
+        pulse_stall_read(fall_ns, length_ns, starved_waits, what);
+        pulse_unlisted_read(fall_ns, length_ns, unlisted_waits, what);
+        $display("%s: CTRL write cut %0d edges after its setup phase, next held %0d cycles; RAY_STARVED held %0d;%s",
+                 what, edges_later, ctrl_waits, starved_waits, $sformatf(" unlisted read held %0d", unlisted_waits));
+      end
+    end
+
+    ivl_mode = IVL_ALWAYS;
+    wait_idle(60000);
+    check_counters("after the short presetn pulses");
+  endtask
+
+  task automatic apb_reset_status_cases();
+    real rise_ns [2] = '{0.3, 5.6};
+    set_watchdog(60000);
+    ivl_mode = IVL_ALWAYS;
+    load_octree(0, 1'b1, 100);
+    send_rays(0, 200);
+    wait_idle(40000);
+
+    // presetn low 3 to 7 pclk cycles after a quiet bus, STATUS read at once
+    for (int cycles = 3; cycles <= 7; cycles++) begin
+      foreach (rise_ns[r]) begin
+        string what;
+        real   start_ns;
+        what = $sformatf("STATUS after presetn low %0d cycles, rising %0.1f ns after a pclk edge", cycles, rise_ns[r]);
+        repeat (PULSE_QUIET) @(posedge pclk);
+        presetn_pulse(2.1, cycles * 2.0 * pclk_half_ns + rise_ns[r] - 2.1);
+        start_ns = $realtime;
+        expect_first_read(ADDR_STATUS, 32'h3, {what, ", first read"});
+        expect_held(pclk_cycles_since(start_ns) - 2, {what, ", first read"});
+        for (int i = 0; i < PULSE_STATUS_READS; i++) apb_expect(ADDR_STATUS, 32'h3, what);
+      end
+    end
+
+    send_rays(200, 100);
+    wait_idle(40000);
+    check_counters("after the STATUS reads after presetn");
+  endtask
+
+  task automatic test_setup_hold_backpressure();
+    read_suite("random");
+    set_watchdog(120000);
+    power_on();
+    ivl_mode = IVL_ALWAYS;
+    load_octree(HOLD_TREE, 1'b0, 100);
+
+    foreach (HOLD_PARTITION_LIST[q]) begin
+      int p;
+      p = HOLD_PARTITION_LIST[q];
+      write_ctrl(ctrl_value(8'(1 << p), 1'b1));
+      @(negedge clk);
+      route_partition = p;
+
+      // Seats filled with the interval port closed, so that the merge path fills
+      ivl_mode = IVL_HOLD;
+      queue_free_rays(HOLD_FIRST_RAYS);
+      wait_cycles(HOLD_FILL_CYCLES);
+
+      // Frames of 36 cycles: up to four rays nine cycles apart, fewer while
+      // many are resident, and the port in step with them
+      hold_window_open = 1'b1;
+      for (int f = 0; f < HOLD_FRAMES; f++) begin
+        int arrivals;
+        arrivals = resident < 20 ? 4 : resident < 28 ? 3 : 2;
+        for (int k = 0; k < 36; k++) begin
+          ivl_mode = HOLD_PORT_CYCLES[k % 9] ? IVL_ALWAYS : IVL_HOLD;
+          if (k % 9 == 0 && k / 9 < arrivals) queue_free_rays(1);
+          else @(negedge clk);
+        end
+      end
+      hold_window_open = 1'b0;
+      ivl_mode = IVL_ALWAYS;
+      wait_idle(20000);
+      route_partition = -1;
+    end
+    write_ctrl(CTRL_RESET);
+
+    // The holds must have come as close as the rule allows with backpressure
+    // between them, or the run proved nothing.
+    if (gap_monitors > 0) begin
+      $display("setup holds: %0d in the windows, %0d of them as close to the last as the rule allows%s", gap_holds,
+               gap_hold_pairs, " with backpressure between");
+      if (gap_hold_pairs < HOLD_PAIRS_MIN) begin
+        fail($sformatf("only %0d setup holds followed backpressure at the shortest spacing, below %0d", gap_hold_pairs,
+                       HOLD_PAIRS_MIN));
+      end
+    end else begin
+      $display("setup holds: no partition monitor compiled in, so the nine-cycle rule rests on the design's assertion");
+    end
+    check_counters("end of setup_hold_backpressure");
+  endtask
+
   // RUN SELECTION
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
@@ -1983,11 +2286,16 @@
       "node_load":    test_node_load();
       "backpressure": test_backpressure();
       "core_reset":   test_core_reset();
-      "apb_reset":    test_apb_reset();
+      "apb_reset": begin
+        test_apb_reset();
+        apb_reset_pulse_cases();
+        apb_reset_status_cases();
+      end
       "registers":    test_registers();
       "access_error": test_access_error();
       "extreme":      test_extreme();
       "ten_rays":     test_ten_rays();
+      "setup_hold_backpressure": test_setup_hold_backpressure();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_pass();
