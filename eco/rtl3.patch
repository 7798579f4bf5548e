Closes the APB port at a falling pclk edge after presetn falls, so that a transfer started right after a short pulse is held for the slave's reset. The status and acknowledge synchronizers no longer take the APB reset, so STATUS reads the core's state in that held transfer. The setup hold spacing advances only in cycles without interval backpressure, as the nine-cycle rule counts them. Applied after rtl2.patch.
diff -ruN a/rtl/cluster_registers.sv b/rtl/cluster_registers.sv
--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -219,41 +219,40 @@
   logic                 status_write;
 
   // SYNCHRONIZERS
-  // The acknowledge synchronizer resets to busy, so that a handshake from
-  // before an APB reset settles before the next one starts.
-  sync_cell #(
-    .RESET_VALUE (1'b1)
-  ) u_acknowledge_sync (
+  // They have no reset, so that a transfer held through an APB reset reads the
+  // core's state when it completes. A handshake cut by the reset settles while the
+  // slave's reset lasts, and a new one starts only once acknowledge_sync is low.
+  sync_cell u_acknowledge_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (acknowledge),
     .q     (acknowledge_sync)
   );
 
   sync_cell u_core_ready_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (core_ready),
     .q     (core_ready_sync)
   );
 
   sync_cell u_octree_valid_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (octree_valid),
     .q     (octree_valid_sync)
   );
 
   sync_cell u_load_active_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (load_active),
     .q     (load_active_sync)
   );
 
   sync_cell u_rays_resident_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (1'b1),
     .d     (rays_resident),
     .q     (rays_resident_sync)
   );
@@ -314,8 +313,9 @@
       apb_pready  <= 1'b0;
       apb_pslverr <= 1'b0;
     end else if (waiting) begin
-      // Once the port has closed for an APB reset, a late acknowledge must
-      // not complete whatever transfer the master has started since.
+      // The port closes before a transfer started after an APB reset ends its
+      // setup phase, so the acknowledge of a write cut by the reset can't
+      // complete it.
       if (acknowledge_sync && apb_port_enable) begin
         request     <= 1'b0;
         waiting     <= 1'b0;
diff -ruN a/rtl/ray_setup.sv b/rtl/ray_setup.sv
--- a/rtl/ray_setup.sv
+++ b/rtl/ray_setup.sv
@@ -13,6 +13,7 @@
   input  logic [SLOT_BITS-1:0] release_slot,
   input  logic                 decide_body,    // DECIDE: the step writes its body
   input  logic                 pipeline_full,  // ISSUE to SLAB_B all hold steps
+  input  logic                 backpressure,   // issue held by the interval queue
   output logic                 issue_hold,
   output logic                 setup_load,     // DECIDE: WRITE takes the new ray
   output logic [SLOT_BITS-1:0] setup_slot,
@@ -432,9 +433,9 @@
   // WRITE PORT
   // A new ray that finds no free cycle holds issue for one cycle, and the
   // bubble reaches DECIDE four cycles later. Holds are kept at least nine
-  // cycles apart, which the nine-cycle rule needs, so a new ray is written
-  // within eight cycles of waiting. The hold is registered to keep it off
-  // the issue path.
+  // cycles apart, not counting cycles of interval backpressure, which the
+  // nine-cycle rule leaves out too, so no rotation of the seats takes two.
+  // The hold is registered to keep it off the issue path.
   logic       hold_next;
   logic [3:0] hold_spacing;
 
@@ -449,7 +450,7 @@
       issue_hold <= hold_next;
       if (hold_next) begin
         hold_spacing <= '0;
-      end else if (hold_spacing != 4'(HOLD_SPACING - 1)) begin
+      end else if (hold_spacing != 4'(HOLD_SPACING - 1) && !backpressure) begin
         hold_spacing <= hold_spacing + 1'b1;
       end
     end
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,11 +1,12 @@
 // Reset synchronizer that captures short pulses and closes the ports first.
 module reset_sync #(
-  parameter int STRETCH = 16
+  parameter int STRETCH       = 16,
+  parameter bit FALLING_STAGE = 1'b0  // second stage on the falling edge
 ) (
   input  logic clk,
   input  logic rst_n_pin,
   input  logic scan_mode,
-  output logic port_enable,  // falls one cycle before logic_rst_n, rises one cycle after it
+  output logic port_enable,  // falls before logic_rst_n, rises one cycle after it
   output logic logic_rst_n
 );
 
@@ -13,6 +14,7 @@
 
   logic capture_n;
   logic meta_n;
+  logic close_n;
   logic sync_n;
   logic [COUNT_WIDTH-1:0] hold_count;
   logic held_n;
@@ -31,7 +33,25 @@
 
   always_ff @(posedge clk) begin
     meta_n <= capture_n;
-    sync_n <= meta_n;
+  end
+
+  // SECOND STAGE
+  // The falling-edge stage gives meta_n half a cycle to settle instead of a whole one,
+  // which suits a slow clock. sync_n still follows meta_n one cycle later.
+  if (FALLING_STAGE) begin : falling
+    always_ff @(negedge clk) begin
+      close_n <= meta_n;
+    end
+
+    always_ff @(posedge clk) begin
+      sync_n <= close_n;
+    end
+  end else begin : rising
+    always_ff @(posedge clk) begin
+      sync_n <= meta_n;
+    end
+
+    assign close_n = sync_n;
   end
 
   // STRETCH
@@ -54,10 +74,12 @@
   // ORDER OF PORTS AND LOGIC
   // Only the logic reset is bypassed in scan mode; the port enable stays a
   // function of clocked flops, so no path runs from the reset pin to a port.
-  // sync_n closes the ports one cycle before the stretch starts, so that a
-  // transfer offered just after a short reset pulse waits for the reset
-  // instead of completing ahead of it.
-  assign port_enable = sync_n & held_n & held_d1_n;
+  // The ports close one cycle after meta_n takes the low, or half a cycle
+  // after it with FALLING_STAGE. Only the early close holds a transfer whose
+  // setup phase ends at the next rising edge. A master that a short pulse has
+  // reset can start one there, and without the early close it would complete
+  // ahead of the reset.
+  assign port_enable = close_n & sync_n & held_n & held_d1_n;
   assign logic_rst_n = scan_mode ? rst_n_pin : (held_n | held_d1_n);
 
 endmodule
diff -ruN a/rtl/step_scheduler.sv b/rtl/step_scheduler.sv
--- a/rtl/step_scheduler.sv
+++ b/rtl/step_scheduler.sv
@@ -14,6 +14,7 @@
   input  logic [SLOT_BITS-1:0] leave_slot,
   input  logic                 space_available, // interval queue can reserve
   input  logic                 setup_hold,
+  output logic                 backpressure,    // ready rays held by the interval queue
   output logic                 issue_valid,
   output logic [SLOT_BITS-1:0] issue_slot,
   output logic [9:0]           issue_address
@@ -111,6 +112,7 @@
 
   // ISSUE
   assign issue_valid   = (ready_count != '0) && space_available && !setup_hold;
+  assign backpressure  = (ready_count != '0) && !space_available;
   assign issue_slot    = ready_entry[ready_read_index];
   assign issue_address = next_node[issue_slot];
 
@@ -120,7 +122,6 @@
   // power up at random. Synthesis drops this logic with the assertion.
   logic [SLOTS-1:0] seated;
   logic [3:0]       gap [SLOTS];
-  logic             backpressure;
   logic             reset_seen;
 
   initial begin
@@ -133,8 +134,6 @@
     end
   end
 
-  assign backpressure = (ready_count != '0) && !space_available;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       seated <= '0;
diff -ruN a/rtl/svot_cluster.sv b/rtl/svot_cluster.sv
--- a/rtl/svot_cluster.sv
+++ b/rtl/svot_cluster.sv
@@ -92,7 +92,11 @@
     .logic_rst_n (east_unused_rst_n)
   );
 
-  reset_sync u_apb_reset (
+  // The APB port closes at a falling pclk edge, so that a transfer that the master starts
+  // right after a short pulse is held for the reset.
+  reset_sync #(
+    .FALLING_STAGE (1'b1)
+  ) u_apb_reset (
     .clk         (pclk),
     .rst_n_pin   (presetn),
     .scan_mode   (scan_mode),
diff -ruN a/rtl/svot_partition.sv b/rtl/svot_partition.sv
--- a/rtl/svot_partition.sv
+++ b/rtl/svot_partition.sv
@@ -94,6 +94,7 @@
   logic [2:0]           setup_signs;
   logic                 setup_hold;
   logic                 pipeline_full;
+  logic                 issue_backpressure;
   logic                 leave_valid;
   logic [SLOT_BITS-1:0] leave_slot;
   logic                 decide_body;
@@ -120,6 +121,7 @@
     .release_slot  (leave_slot),
     .decide_body   (decide_body),
     .pipeline_full (pipeline_full),
+    .backpressure  (issue_backpressure),
     .issue_hold    (setup_hold),
     .setup_load    (setup_load),
     .setup_slot    (setup_slot),
@@ -148,6 +150,7 @@
     .leave_slot      (leave_slot),
     .space_available (space_available),
     .setup_hold      (setup_hold),
+    .backpressure    (issue_backpressure),
     .issue_valid     (issue_valid),
     .issue_slot      (issue_slot),
     .issue_address   (issue_address)
