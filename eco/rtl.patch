Adds the RAY_STARVED and INTERVAL_STALLS counters at 0x02C and 0x030, counted in a new stall_counters block of the register file from the ray port and a new stall event of the interval output stage.
diff -ruN a/rtl/cluster_registers.sv b/rtl/cluster_registers.sv
--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -9,6 +9,9 @@
   input  logic                                  ray_accepted,
   input  logic                                  node_accepted,
   input  logic                                  record_sent,     // from the east edge
+  input  logic                                  stall_sent,      // from the east edge
+  input  logic                                  ray_valid,       // ray port, for the stall count
+  input  logic                                  ray_ready,
   input  logic [EVENT_BITS-1:0]                 count_steps,     // running sums of the cluster
   input  logic [EVENT_BITS-1:0]                 count_restarts,
   input  logic [EVENT_BITS-1:0]                 count_rays_done,
@@ -39,6 +42,8 @@
   localparam logic [9:0]  WORD_STATUS        = 10'h002;
   localparam logic [9:0]  WORD_SNAPSHOT      = 10'h003;
   localparam logic [9:0]  WORD_FIRST_COUNT   = 10'h004;
+  localparam logic [9:0]  WORD_RAY_STARVED   = 10'h00B;
+  localparam logic [9:0]  WORD_INTERVAL_STALLS = 10'h00C;
   localparam int          COUNTERS           = 7;
   localparam logic [31:0] ID_VALUE           = 32'h5356_4F54;
   localparam int          CTRL_BITS          = 1 + PARTITIONS;
@@ -83,6 +88,7 @@
   logic [32*COUNTERS-1:0]                counter_word;
   logic [32*COUNTERS-1:0]                snapshot_word;
   logic [CTRL_BITS-1:0]                  snapshot_ctrl;
+  logic                                  snapshot_enable;
 
   // EVENT SUMS
   // The spine brings one running sum modulo 16 of each event. It is
@@ -175,11 +181,13 @@
     end
   end
 
+  assign snapshot_enable = take & !in_reset & hold_snapshot;
+
   gated_register #(
     .WIDTH (32 * COUNTERS + CTRL_BITS)
   ) u_snapshot (
     .clk       (clk),
-    .enable    (take & !in_reset & hold_snapshot),
+    .enable    (snapshot_enable),
     .scan_mode (scan_mode),
     .d         ({core_ctrl, counter_word}),
     .q         ({snapshot_ctrl, snapshot_word})
@@ -198,6 +206,9 @@
   logic                 waiting;
   logic [CTRL_BITS-1:0] ctrl_read;
   logic [31:0]          count_read [COUNTERS];
+  logic                 count_load;
+  logic [31:0]          ray_starved_read;
+  logic [31:0]          interval_stalls_read;
   logic [9:0]           word;
   logic                 handshake_write;
   logic                 listed;
@@ -250,7 +261,7 @@
   assign unused_apb      = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:16], apb_pwdata[7:1]};
   assign word            = apb_paddr[11:2];
   assign handshake_write = apb_pwrite && (word == WORD_CTRL || word == WORD_SNAPSHOT);
-  assign listed          = (word <= WORD_FIRST_COUNT + 10'(COUNTERS - 1));
+  assign listed          = (word <= WORD_INTERVAL_STALLS);
 
   always_comb begin
     read_value = '0;
@@ -265,6 +276,12 @@
         read_value = {27'h0, request | acknowledge_sync, rays_resident_sync, load_active_sync,
                       octree_valid_sync, core_ready_sync};
       end
+      WORD_RAY_STARVED: begin
+        read_value = ray_starved_read;
+      end
+      WORD_INTERVAL_STALLS: begin
+        read_value = interval_stalls_read;
+      end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (word == WORD_FIRST_COUNT + 10'(i)) begin
@@ -326,6 +343,27 @@
     end
   end
 
+  // STALL COUNTERS
+  // The stall counts take their snapshot and read copies on the same
+  // enables as the other counters, so one SNAPSHOT write covers all nine.
+  assign count_load = !apb_pready & waiting & acknowledge_sync & apb_port_enable & !answer_error
+                      & hold_snapshot;
+
+  stall_counters u_stalls (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_mode       (scan_mode),
+    .ray_valid       (ray_valid),
+    .ray_ready       (ray_ready),
+    .stall_sent      (stall_sent),
+    .snapshot_enable (snapshot_enable),
+    .pclk            (pclk),
+    .apb_rst_n       (apb_rst_n),
+    .count_load      (count_load),
+    .ray_starved     (ray_starved_read),
+    .interval_stalls (interval_stalls_read)
+  );
+
   // HANDSHAKE DATA
   // Held while request is high and read on clk only behind the request
   // synchronizer. It is not reset, so that an APB reset can't replace a
diff -ruN a/rtl/interval_merge.sv b/rtl/interval_merge.sv
--- a/rtl/interval_merge.sv
+++ b/rtl/interval_merge.sv
@@ -20,7 +20,8 @@
 
   // EVENTS
   output logic                                 record_sent,
-  output logic                                 final_sent
+  output logic                                 final_sent,
+  output logic                                 stall_sent
 );
 
   localparam int COLUMNS = PARTITIONS / 2;
@@ -71,7 +72,8 @@
     .ivl_ready   (ivl_ready),
     .ivl_data    (ivl_data),
     .record_sent (record_sent),
-    .final_sent  (final_sent)
+    .final_sent  (final_sent),
+    .stall_sent  (stall_sent)
   );
 
 endmodule
diff -ruN a/rtl/interval_output.sv b/rtl/interval_output.sv
--- a/rtl/interval_output.sv
+++ b/rtl/interval_output.sv
@@ -19,7 +19,8 @@
 
   // EVENTS, registered for the run west
   output logic                record_sent,
-  output logic                final_sent
+  output logic                final_sent,
+  output logic                stall_sent
 );
 
   localparam int DEPTH = IVL_HOP_DEPTH;
@@ -87,9 +88,11 @@
     if (!rst_n) begin
       sent       <= 1'b0;
       final_sent <= 1'b0;
+      stall_sent <= 1'b0;
     end else begin
       sent       <= send;
       final_sent <= send & entry[0][16];
+      stall_sent <= ivl_valid & !ivl_ready;
     end
   end
 
diff -ruN a/rtl/stall_counters.sv b/rtl/stall_counters.sv
--- /dev/null
+++ b/rtl/stall_counters.sv
@@ -0,0 +1,71 @@
+// Stall counters of the ray and interval ports, with their snapshot and read copies.
+module stall_counters (
+  // CORE SIDE
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_mode,
+  input  logic        ray_valid,
+  input  logic        ray_ready,
+  input  logic        stall_sent,       // from the east edge
+  input  logic        snapshot_enable,  // enable of the main snapshot
+
+  // APB SIDE
+  input  logic        pclk,
+  input  logic        apb_rst_n,
+  input  logic        count_load,       // the count registers take the snapshot
+  output logic [31:0] ray_starved,
+  output logic [31:0] interval_stalls
+);
+
+  logic        starved;
+  logic        stall_returned;
+  logic [31:0] starved_count;
+  logic [31:0] stall_count;
+  logic [31:0] starved_snapshot;
+  logic [31:0] stall_snapshot;
+
+  // PORT EVENTS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starved        <= 1'b0;
+      stall_returned <= 1'b0;
+    end else begin
+      starved        <= ray_ready & !ray_valid;
+      stall_returned <= stall_sent;
+    end
+  end
+
+  // COUNTERS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starved_count <= '0;
+      stall_count   <= '0;
+    end else begin
+      starved_count <= starved_count + 32'(starved);
+      stall_count   <= stall_count + 32'(stall_returned);
+    end
+  end
+
+  // SNAPSHOT
+  gated_register #(
+    .WIDTH (64)
+  ) u_snapshot (
+    .clk       (clk),
+    .enable    (snapshot_enable),
+    .scan_mode (scan_mode),
+    .d         ({stall_count, starved_count}),
+    .q         ({stall_snapshot, starved_snapshot})
+  );
+
+  // READ COPIES
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      ray_starved     <= '0;
+      interval_stalls <= '0;
+    end else if (count_load) begin
+      ray_starved     <= starved_snapshot;
+      interval_stalls <= stall_snapshot;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/svot_cluster.sv b/rtl/svot_cluster.sv
--- a/rtl/svot_cluster.sv
+++ b/rtl/svot_cluster.sv
@@ -155,6 +155,7 @@
   logic                      rays_resident;
   logic                      record_sent;
   logic                      final_sent;
+  logic                      stall_sent;
 
   ray_distributor u_ray_distributor (
     .clk            (clk),
@@ -205,6 +206,9 @@
     .ray_accepted    (ray_accepted),
     .node_accepted   (node_valid),
     .record_sent     (record_sent),
+    .stall_sent      (stall_sent),
+    .ray_valid       (ray_valid),
+    .ray_ready       (ray_ready),
     .count_steps     (column_count_steps[0]),
     .count_restarts  (column_count_restarts[0]),
     .count_rays_done (column_count_rays_done[0]),
@@ -257,7 +261,8 @@
     .ivl_ready    (ivl_ready),
     .ivl_data     (ivl_data),
     .record_sent  (record_sent),
-    .final_sent   (final_sent)
+    .final_sent   (final_sent),
+    .stall_sent   (stall_sent)
   );
 
   // ==== PARTITION PORTS ====
