Corrects the APB monitor of eco/tb2.patch, which took the bus at falling pclk edges and so missed a setup phase that starts and ends in one low half of pclk (at 1.0 ns, the STATUS write that access_error starts as rst_n rises); it now takes the bus at rising pclk edges with the values that the slave takes there. The master counts its completed transfers, and each run ends with a check that the monitor saw all of them and every STATUS write among them.
diff -ruN a/tb/svot_cluster_tb.sv b/tb/svot_cluster_tb.sv
--- a/tb/svot_cluster_tb.sv
+++ b/tb/svot_cluster_tb.sv
@@ -260,6 +260,17 @@
   int          status_reads_set = 0;
   int          status_reads_clear = 0;
 
+  // APB TRANSFER COUNTS
+  // The master counts the transfers that it completes and the STATUS writes
+  // among them; the monitor counts those of which it saw both the setup phase
+  // and the completion. Aborted transfers count on neither side.
+  int          master_transfers = 0;
+  int          master_status_writes = 0;
+  int          monitor_transfers = 0;
+  int          monitor_status_writes = 0;
+  bit          monitor_setup_seen = 1'b0;
+  bit          monitor_setup_status_write = 1'b0;
+
   // MERGE SHARE STATE
   int          route_partition = -1;
   int          ray_partition [MAX_RAYS];
@@ -632,6 +643,10 @@
       if (waits > 2000) fail($sformatf("APB access to %03h never completed", address));
     end
     if (waits > apb_waits_max) apb_waits_max = waits;
+    if (!aborted) begin
+      master_transfers++;
+      if (write && address[11:2] == ADDR_STATUS[11:2]) master_status_writes++;
+    end
     read_data = apb_prdata;
     error = apb_pslverr;
     apb_psel    <= 1'b0;
@@ -657,32 +672,72 @@
   end
 
   // APB MONITOR
-  // The flag model follows the bus in the middle of each pclk cycle, where
-  // every signal is steady: a completion with pslverr sets it, the setup phase
-  // of a STATUS write clears it, and each STATUS read is compared with it in
-  // its completion cycle.
+  // The monitor takes the bus at each rising pclk edge with the values that
+  // the slave takes there, those of the end of the low half: a copy follows
+  // the bus while pclk is low, so that a setup phase is seen wherever in the
+  // cycle the master starts it, and a change at the edge itself falls in the
+  // next cycle, in whichever order a simulator runs the two. A completion
+  // with pslverr sets the flag, the setup phase of a STATUS write clears it,
+  // and each STATUS read is compared with it in its completion cycle, once
+  // the monitor is seen to have taken every STATUS write that the master
+  // completed before it.
+  logic        bus_presetn = 1'b0;
+  logic        bus_psel = 1'b0;
+  logic        bus_penable = 1'b0;
+  logic        bus_pwrite = 1'b0;
+  logic [11:0] bus_paddr = '0;
+  logic [31:0] bus_prdata = '0;
+  logic        bus_pready = 1'b0;
+  logic        bus_pslverr = 1'b0;
+
+  always @(pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_prdata, apb_pready, apb_pslverr) begin
+    if (pclk === 1'b0) begin
+      bus_presetn = presetn;
+      bus_psel    = apb_psel;
+      bus_penable = apb_penable;
+      bus_pwrite  = apb_pwrite;
+      bus_paddr   = apb_paddr;
+      bus_prdata  = apb_prdata;
+      bus_pready  = apb_pready;
+      bus_pslverr = apb_pslverr;
+    end
+  end
+
   always @(negedge presetn) access_error = 1'b0;
 
-  always @(negedge pclk) begin
-    if (presetn !== 1'b1) begin
+  always @(posedge pclk) begin
+    if (bus_presetn !== 1'b1) begin
       access_error = 1'b0;
-    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
-      if (apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
-        if (apb_prdata[STATUS_ACCESS_ERROR] !== access_error) begin
-          fail($sformatf("STATUS read %08h, access_error expected %0d after %0d sets and %0d clears", apb_prdata,
+      monitor_setup_seen = 1'b0;
+    end else if (bus_psel === 1'b1 && bus_penable === 1'b1 && bus_pready === 1'b1) begin
+      if (bus_pwrite === 1'b0 && bus_paddr[11:2] == ADDR_STATUS[11:2]) begin
+        if (monitor_status_writes != master_status_writes) begin
+          fail($sformatf("APB monitor saw %0d STATUS writes, the master completed %0d", monitor_status_writes,
+                         master_status_writes));
+        end
+        if (bus_prdata[STATUS_ACCESS_ERROR] !== access_error) begin
+          fail($sformatf("STATUS read %08h, access_error expected %0d after %0d sets and %0d clears", bus_prdata,
                          access_error, access_error_sets, access_error_clears));
         end
         if (access_error) status_reads_set++;
         else status_reads_clear++;
       end
-      if (apb_pslverr === 1'b1) begin
+      if (bus_pslverr === 1'b1) begin
         access_error = 1'b1;
         access_error_sets++;
       end
-    end else if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1
-                 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
-      access_error = 1'b0;
-      access_error_clears++;
+      if (monitor_setup_seen) begin
+        monitor_transfers++;
+        if (monitor_setup_status_write) monitor_status_writes++;
+      end
+      monitor_setup_seen = 1'b0;
+    end else if (bus_psel === 1'b1 && bus_penable === 1'b0) begin
+      monitor_setup_seen = 1'b1;
+      monitor_setup_status_write = bus_pwrite === 1'b1 && bus_paddr[11:2] == ADDR_STATUS[11:2];
+      if (monitor_setup_status_write) begin
+        access_error = 1'b0;
+        access_error_clears++;
+      end
     end
   end
 
@@ -1047,6 +1102,15 @@
     $display("SUMMARY access_error set %0d times, cleared %0d times, STATUS read %0d times with it set, %0d clear",
              access_error_sets, access_error_clears, status_reads_set, status_reads_clear);
     $display("FIGURE cycles %0d", cycle);
+    // The monitor must have seen every transfer that the master completed, and
+    // every STATUS write among them; half a pclk cycle lets it take the last.
+    @(negedge pclk);
+    if (monitor_transfers != master_transfers || monitor_status_writes != master_status_writes) begin
+      fail($sformatf("APB monitor saw %0d transfers and %0d STATUS writes, the master completed %0d and %0d",
+                     monitor_transfers, monitor_status_writes, master_transfers, master_status_writes));
+    end
+    $display("SUMMARY APB monitor saw all %0d transfers, %0d of them STATUS writes", monitor_transfers,
+             monitor_status_writes);
     $display("BENCH PASS");
     $finish;
   endtask
