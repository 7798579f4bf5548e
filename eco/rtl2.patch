Adds STATUS bit 5, access_error: a sticky flag set by every APB transfer that completes with apb_pslverr and cleared by any write to STATUS or by the APB reset. Applied after rtl.patch.
diff -ruN a/rtl/cluster_registers.sv b/rtl/cluster_registers.sv
--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -215,6 +215,8 @@
   logic [31:0]          read_value;
   logic                 start;
   logic                 unused_apb;
+  logic                 access_error;
+  logic                 status_write;
 
   // SYNCHRONIZERS
   // The acknowledge synchronizer resets to busy, so that a handshake from
@@ -273,8 +275,8 @@
         read_value = {16'h0, ctrl_read[CTRL_BITS-1:1], 7'h0, ctrl_read[0]};
       end
       WORD_STATUS: begin
-        read_value = {27'h0, request | acknowledge_sync, rays_resident_sync, load_active_sync,
-                      octree_valid_sync, core_ready_sync};
+        read_value = {26'h0, access_error, request | acknowledge_sync, rays_resident_sync,
+                      load_active_sync, octree_valid_sync, core_ready_sync};
       end
       WORD_RAY_STARVED: begin
         read_value = ray_starved_read;
@@ -364,6 +366,24 @@
     .interval_stalls (interval_stalls_read)
   );
 
+  // ACCESS ERROR
+  // Sticky record of a transfer that completed with apb_pslverr, for masters that have no
+  // PSLVERR input. It is set in the completion cycle and cleared by any write to STATUS
+  // when the slave takes it, whatever the data. A transfer is taken only while apb_pready
+  // is low, so a set and a clear never fall in one cycle. The APB reset clears it; the
+  // core reset does not.
+  assign status_write = start && apb_pwrite && (word == WORD_STATUS);
+
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      access_error <= 1'b0;
+    end else if (apb_pready && apb_pslverr) begin
+      access_error <= 1'b1;
+    end else if (status_write) begin
+      access_error <= 1'b0;
+    end
+  end
+
   // HANDSHAKE DATA
   // Held while request is high and read on clk only behind the request
   // synchronizer. It is not reset, so that an APB reset can't replace a
