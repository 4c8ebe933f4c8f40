--- a/rtl/rot_core_regs.v
+++ b/rtl/rot_core_regs.v
@@ -50,10 +50,30 @@
         .sync_out (req_sync)
     );
 
+    // REQUEST ARMING
+    // A request is taken only once the core has seen ring_req low since its own reset ended. A request that was
+    // already high then was raised by the ring node while the core was in reset, and the node answers it with
+    // status 01 at its time-out, or it is the node's state before its own reset has acted; neither is performed.
+    // seen_q marks the cycles in which req_sync holds a sample taken after reset, so that the synchronizer's reset
+    // value is not counted as a low sample.
+    reg  [1:0]  seen_q;
+    reg         armed;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            seen_q <= 2'b00;
+            armed  <= 1'b0;
+        end else begin
+            seen_q <= {seen_q[0], 1'b1};
+            if (seen_q[1] && !req_sync)
+                armed <= 1'b1;
+        end
+    end
+
     // REQUEST CAPTURE
     // The ring holds its request steady while ring_req is high, so it is taken once the synchronizer shows it.
     reg         busy;                  // captured and not yet answered
-    wire        capture = req_sync & ~busy & ~ring_ack;
+    wire        capture = armed & req_sync & ~busy & ~ring_ack;
     wire        capture_clk;
     reg         cap_write;
     reg  [3:0]  cap_index;
