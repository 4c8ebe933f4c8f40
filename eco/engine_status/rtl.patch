diff -ruN a/rtl/rot_core_regs.v b/rtl/rot_core_regs.v
--- a/rtl/rot_core_regs.v
+++ b/rtl/rot_core_regs.v
@@ -17,13 +17,15 @@
     output reg  [3:0]  ctrl,
     input  wire [7:0]  stat_free,
     input  wire [3:0]  stat_done,
-    input  wire [3:0]  stat_error
+    input  wire [3:0]  stat_error,
+    input  wire [4:0]  engine_status
 );
 
     localparam CTRL      = 4'd0;
     localparam BANK_FREE = 4'd1;
     localparam TILES     = 4'd2;       // TILES0 to TILES3
     localparam ERRORS    = 4'd6;       // ERRORS0 to ERRORS3
+    localparam ENGINE    = 4'd10;      // ENGINE_STATUS
 
     genvar n;
 
@@ -149,6 +151,7 @@
             ERRORS + 1:  read_value = errors[1];
             ERRORS + 2:  read_value = errors[2];
             ERRORS + 3:  read_value = errors[3];
+            ENGINE:      read_value = {11'd0, engine_status};
             default:     read_value = 16'd0;
         endcase
     end
diff -ruN a/rtl/rot_dispatch.v b/rtl/rot_dispatch.v
--- a/rtl/rot_dispatch.v
+++ b/rtl/rot_dispatch.v
@@ -11,6 +11,8 @@
     input  wire         s_axis_tlast,
     input  wire [1:0]   s_axis_tdest,
     output wire [3:0]   s_axis_lane_ready,
+    output wire         taken_last,    // the beat taken in the cycle before
+    output wire [1:0]   taken_dest,
 
     // beats to the lanes, lane n in slice n
     output wire [255:0] lane_data,
@@ -71,6 +73,10 @@
 
     assign s_axis_tready = ready_q;
 
+    // Ready is high only while the skid is empty, so the skid holds every beat taken for one cycle after it.
+    assign taken_last = skid[64];
+    assign taken_dest = skid[66:65];
+
     // LANES
     generate
         for (n = 0; n < 4; n = n + 1) begin : g_lane
diff -ruN a/rtl/rot_engine_status.v b/rtl/rot_engine_status.v
--- a/rtl/rot_engine_status.v
+++ b/rtl/rot_engine_status.v
@@ -0,0 +1,107 @@
+// Packets in flight on each lane, from the header beat on the input stream to the trailer on the output stream.
+module rot_engine_status (
+    input  wire       clk,
+    input  wire       rst_n,
+    input  wire       scan_en,
+
+    // input stream at the port, and the dispatcher's copy of the beat taken in the cycle before
+    input  wire       s_axis_tvalid,
+    input  wire       s_axis_tready,
+    input  wire       taken_last,
+    input  wire [1:0] taken_dest,
+
+    // output stream at the port
+    input  wire       m_axis_tvalid,
+    input  wire       m_axis_tready,
+    input  wire       m_axis_tlast,
+    input  wire [1:0] m_axis_tdest,
+
+    output wire [4:0] status           // bit 4 idle, bit n lane n in flight
+);
+
+    localparam COUNT_W = 6;            // at most 38 packets a lane
+
+    genvar n;
+
+    // TRANSFERS
+    // The two port inputs go straight into flops without a reset term, so that each stream port sees one more flop
+    // and no gate. A beat's TLAST and TDEST come from the dispatcher's skid register, which takes every beat that
+    // ready admits. in_ready and out_last are cleared by reset, so neither port flop matters until it has sampled.
+    reg       in_valid;
+    reg       in_ready;
+    reg       out_ready;
+    reg       out_last;
+    reg [1:0] out_dest;
+
+    always @(posedge clk) begin
+        in_valid  <= s_axis_tvalid;
+        out_ready <= m_axis_tready;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            in_ready <= 1'b0;
+            out_last <= 1'b0;
+            out_dest <= 2'd0;
+        end else begin
+            in_ready <= s_axis_tready;
+            out_last <= m_axis_tvalid & m_axis_tlast;
+            out_dest <= m_axis_tdest;
+        end
+    end
+
+    wire in_beat     = in_valid & in_ready;
+    wire out_trailer = out_ready & out_last;
+
+    // LANES
+    wire [3:0] in_flight;
+
+    generate
+        for (n = 0; n < 4; n = n + 1) begin : g_lane
+            reg                open;       // header taken, TLAST not yet
+            reg  [COUNT_W-1:0] count;      // headers taken whose trailer has not left
+            wire               count_clk;
+
+            wire beat    = in_beat & (taken_dest == n);
+            wire header  = beat & ~open;
+            wire trailer = out_trailer & (out_dest == n);
+
+            rot_clock_gate u_count_gate (
+                .clk         (clk),
+                .rst_n       (rst_n),
+                .enable      (beat | trailer),
+                .test_enable (scan_en),
+                .gated_clk   (count_clk)
+            );
+
+            always @(posedge count_clk) begin
+                if (!rst_n) begin
+                    open  <= 1'b0;
+                    count <= {COUNT_W{1'b0}};
+                end else begin
+                    if (beat)
+                        open <= ~taken_last;
+
+                    case ({header, trailer})
+                        2'b10:   count <= count + 1'b1;
+                        2'b01:   count <= count - 1'b1;
+                        default: count <= count;
+                    endcase
+                end
+            end
+
+            // COUNT CHECK
+            always @(posedge clk) begin
+                if (rst_n && header && !trailer)
+                    assert (count != {COUNT_W{1'b1}});
+                if (rst_n && trailer && !header)
+                    assert (count != {COUNT_W{1'b0}});
+            end
+
+            assign in_flight[n] = open | (count != {COUNT_W{1'b0}});
+        end
+    endgenerate
+
+    assign status = {~|in_flight, in_flight};
+
+endmodule
diff -ruN a/rtl/rot_ring_node.v b/rtl/rot_ring_node.v
--- a/rtl/rot_ring_node.v
+++ b/rtl/rot_ring_node.v
@@ -88,7 +88,7 @@
     reg  [31:0] reply;
 
     wire        ring_reg = (req_addr[7:2] == 6'd0) & (req_addr[1:0] != 2'd3);
-    wire        core_reg = (req_addr[7:4] == 4'h1) & (req_addr[3:0] <= 4'd9);
+    wire        core_reg = (req_addr[7:4] == 4'h1) & (req_addr[3:0] <= 4'd10);
 
     always @(posedge clk) begin
         if (take) begin
diff -ruN a/rtl/rot_top.v b/rtl/rot_top.v
--- a/rtl/rot_top.v
+++ b/rtl/rot_top.v
@@ -301,6 +301,9 @@
     );
 
     // DISPATCHER
+    wire        taken_last;
+    wire [1:0]  taken_dest;
+
     rot_dispatch u_dispatch (
         .clk               (core_clk),
         .rst_n             (engine_rst_n),
@@ -311,6 +314,8 @@
         .s_axis_tlast      (s_axis_tlast),
         .s_axis_tdest      (s_axis_tdest),
         .s_axis_lane_ready (s_axis_lane_ready),
+        .taken_last        (taken_last),
+        .taken_dest        (taken_dest),
         .lane_data         (in_data),
         .lane_valid        (in_valid),
         .lane_last         (in_last),
@@ -333,6 +338,24 @@
         .m_axis_tdest  (m_axis_tdest)
     );
 
+    // PACKETS IN FLIGHT
+    wire [4:0]  engine_status;
+
+    rot_engine_status u_engine_status (
+        .clk           (core_clk),
+        .rst_n         (engine_rst_n),
+        .scan_en       (scan_en),
+        .s_axis_tvalid (s_axis_tvalid),
+        .s_axis_tready (s_axis_tready),
+        .taken_last    (taken_last),
+        .taken_dest    (taken_dest),
+        .m_axis_tvalid (m_axis_tvalid),
+        .m_axis_tready (m_axis_tready),
+        .m_axis_tlast  (m_axis_tlast),
+        .m_axis_tdest  (m_axis_tdest),
+        .status        (engine_status)
+    );
+
     // REGISTERS
     wire        core_req;
     wire        core_write;
@@ -356,7 +379,8 @@
         .ctrl       (cfg_invert),
         .stat_free  (stat_free),
         .stat_done  (stat_done),
-        .stat_error (stat_error)
+        .stat_error (stat_error),
+        .engine_status (engine_status)
     );
 
     rot_ring_node u_ring_node (
