diff -ruN a/tb/rot_engine_status_probe.sv b/tb/rot_engine_status_probe.sv
--- a/tb/rot_engine_status_probe.sv
+++ b/tb/rot_engine_status_probe.sv
@@ -0,0 +1,59 @@
+module rot_engine_status_probe;
+
+  // DESIGN SIGNALS
+  wire        ring_ack   = rot_tb.dut.u_core_regs.ring_ack;
+  wire [15:0] ring_rdata = rot_tb.dut.u_core_regs.ring_rdata;
+  wire [5:0]  count [4];
+  wire [3:0]  open;
+
+  assign count[0] = rot_tb.dut.u_engine_status.g_lane[0].count;
+  assign count[1] = rot_tb.dut.u_engine_status.g_lane[1].count;
+  assign count[2] = rot_tb.dut.u_engine_status.g_lane[2].count;
+  assign count[3] = rot_tb.dut.u_engine_status.g_lane[3].count;
+  assign open[0]  = rot_tb.dut.u_engine_status.g_lane[0].open;
+  assign open[1]  = rot_tb.dut.u_engine_status.g_lane[1].open;
+  assign open[2]  = rot_tb.dut.u_engine_status.g_lane[2].open;
+  assign open[3]  = rot_tb.dut.u_engine_status.g_lane[3].open;
+
+  bit     ack_seen = 1'b0;
+  int     captures = 0;
+  longint count_cycles = 0;
+  int     slot;
+
+  // CHECKS AFTER EACH CORE EDGE
+  initial forever begin
+    @(rot_tb.core_step_done);
+
+    // The hold register loads on the edge on which ring_ack rises, and the value counts the transfers up
+    // to two edges before it.
+    if (ring_ack === 1'b1 && !ack_seen && rot_tb.reply_pending && rot_tb.reply_kind == 2'b01
+        && rot_tb.reply_address == 8'h1A) begin
+      slot = int'((rot_tb.core_cycle - 2) % rot_tb.STATUS_HISTORY);
+      if (rot_tb.status_history[slot][16]) begin
+        captures++;
+        assert (ring_rdata === rot_tb.status_history[slot][15:0])
+          else $error("BENCH FAIL %s: ENGINE_STATUS taken in core cycle %0d as %04h, the model shows %04h two cycles before",
+                      rot_tb.test_name, rot_tb.core_cycle, ring_rdata, rot_tb.status_history[slot][15:0]);
+      end
+    end
+    ack_seen = ring_ack === 1'b1;
+
+    // counts and open flags, one edge behind the ports
+    slot = int'((rot_tb.core_cycle - 1) % rot_tb.STATUS_HISTORY);
+    if (rot_tb.status_history[slot][16]) begin
+      count_cycles++;
+      for (int lane = 0; lane < 4; lane++)
+        assert (count[lane] === rot_tb.count_history[slot][lane] && open[lane] === rot_tb.open_history[slot][lane])
+          else $error("BENCH FAIL %s: lane %0d count %0d open %b in core cycle %0d, the model shows %0d and %b",
+                      rot_tb.test_name, lane, count[lane], open[lane], rot_tb.core_cycle,
+                      rot_tb.count_history[slot][lane], rot_tb.open_history[slot][lane]);
+    end
+  end
+
+  final
+    $display("ENGINE_STATUS probe: %0d reads compared where the core took them, counts compared in %0d cycles",
+             captures, count_cycles);
+
+endmodule
+
+bind rot_tb rot_engine_status_probe u_engine_status_probe ();
diff -ruN a/tb/rot_tb.sv b/tb/rot_tb.sv
--- a/tb/rot_tb.sv
+++ b/tb/rot_tb.sv
@@ -23,6 +23,12 @@
   localparam logic [7:0] REG_BANK_FREE   = 8'h11;
   localparam logic [7:0] REG_TILES0      = 8'h12;
   localparam logic [7:0] REG_ERRORS0     = 8'h16;
+  localparam logic [7:0] REG_ENGINE_STATUS = 8'h1A;
+
+  localparam logic [15:0] ENGINE_IDLE = 16'h0010;
+  localparam int MAX_IN_FLIGHT = 38;           // packets of one lane between the two ports
+  localparam int STATUS_HISTORY = 1024;        // core cycles of model history, beyond a timed-out access
+  localparam int FULL_LANE_HEADERS = 40;       // more than a flooded lane holds
 
   localparam logic [1:0] KIND_OTHER = 2'b00;
   localparam logic [1:0] KIND_READ  = 2'b01;
@@ -48,6 +54,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW    = 2;
+  localparam int READY_STEP   = 3;
 
   // RUN SETTINGS
   string       test_name;
@@ -168,6 +175,9 @@
   int          tready_low_cycles = 0;
   bit          rule_kept = 1'b1;
 
+  // lane whose queue the source sends against the credit rule, -1 for none
+  int          flood_lane = -1;
+
   // output sink
   beat_t       expect_q [4][$];
   int          tiles_expected [4] = '{default: 0};
@@ -177,6 +187,7 @@
   longint      done_cycles [4][$];
   int          sink_mode = 0;
   int          ready_percent = 0;
+  int          step_trailers = 0;   // trailers that READY_STEP still lets through
   longint      beats_received = 0;
   bit          m_valid_seen = '0;
 
@@ -205,6 +216,31 @@
   logic [31:0] reply_word = '0;
   int          reply_latency = 0;
   int          ring_accesses = 0;
+  logic [1:0]  reply_kind = '0;
+  longint      reply_sent_core = 0;              // core cycle when the request was driven
+  longint      reply_core = 0;                   // core cycle when the reply was seen
+
+  // engine status model, counted at the stream ports
+  int          lane_count [4] = '{default: 0};  // headers in whose trailer has not left
+  bit          lane_open [4] = '{default: 0};   // header in, TLAST not yet
+  bit          model_known = '0;                // clear from a core reset until the ports open again
+  logic [16:0] status_history [STATUS_HISTORY]; // {known, value} after each core edge
+  logic [5:0]  count_history [STATUS_HISTORY][4];
+  logic [3:0]  open_history [STATUS_HISTORY];
+  int          status_reads = 0;
+  int          status_reads_changing = 0;      // reads whose window held more than one model value
+  int          status_reads_open_only = 0;     // reads whose window held a lane in flight by its open flag alone
+  int          header_meets_trailer = 0;       // edges with a header and a trailer of one lane
+  int          lane_count_max [4] = '{default: 0};
+
+  // a lane's beat that waits for the lane's own output packets
+  longint      wait_beat [4] = '{default: -1};  // lane beat at which the source pauses, -1 for none
+  int          wait_packets [4] = '{default: 0}; // output packets of the lane that must have left
+  longint      wait_extra [4] = '{default: 0};
+  longint      wait_until [4] = '{default: 0};   // 0 until those packets have left
+  longint      wait_limit [4] = '{default: 0};   // the beat goes at this cycle in any case
+  bit          status_reader_on = '0;
+  bit          status_reader_busy = '0;
 
   // RANDOM NUMBERS
   function automatic int unsigned next_random();
@@ -329,6 +365,8 @@
       out_beat_in_packet[lane] = 0;
       hold_beat[lane] = -1;
       hold_until[lane] = 0;
+      wait_beat[lane] = -1;
+      wait_until[lane] = 0;
     end
     script_q.delete();
     burst_open = 1'b0;
@@ -369,9 +407,55 @@
   endtask
 
   function automatic bit tail_held(input int lane);
+    if (wait_beat[lane] == lane_beats_sent[lane] && core_cycle < wait_limit[lane]
+        && (wait_until[lane] == 0 || core_cycle < wait_until[lane]))
+      return 1'b1;
     return hold_beat[lane] == lane_beats_sent[lane] && (hold_until[lane] == 0 || core_cycle < hold_until[lane]);
   endfunction
 
+  function automatic int trailers_expected(input int lane);
+    int count;
+    count = 0;
+    foreach (expect_q[lane][i])
+      if (expect_q[lane][i][64])
+        count++;
+    return count;
+  endfunction
+
+  // The lane's beat at index beat of the newest packet waits until that packet's trailer has left and
+  // extra cycles more, or until limit cycles from now.
+  task automatic wait_for_trailer(input int lane, input int beat, input longint extra, input longint limit);
+    wait_beat[lane] = lane_beats_sent[lane] + send_q[lane].size() - last_packet_beats[lane] + beat;
+    wait_packets[lane] = out_packets[lane] + trailers_expected(lane);
+    wait_extra[lane] = extra;
+    wait_until[lane] = 0;
+    wait_limit[lane] = core_cycle + limit;
+  endtask
+
+  // Bad header followed by data beats, so that its output can leave before its TLAST.
+  task automatic queue_open_bad_header(input int lane, input int data_beats, input logic [15:0] tile);
+    beat_t beats [$];
+    beat_t header;
+    header = bad_header(2'(lane), tile);
+    header[64] = 1'b0;
+    send_q[lane].push_back(header);
+    for (int i = 0; i < data_beats; i++)
+      send_q[lane].push_back({i == data_beats - 1, junk_word()});
+    last_packet_beats[lane] = data_beats + 1;
+    beats.push_back({1'b0, 8'hC2, 38'd0, 2'(lane), tile});
+    beats.push_back({1'b1, 8'hC3, 8'h00, 16'd0, 8'h00, 8'h01, tile});
+    expect_beats(lane, beats);
+  endtask
+
+  // Holds the tail of the lane's newest packet, a long one, after its first beat past the byte count.
+  task automatic hold_after_first_extra(input int lane, input longint extra);
+    logic [63:0] header;
+    header = send_q[lane][send_q[lane].size() - last_packet_beats[lane]][63:0];
+    if (last_packet_beats[lane] < (int'(header[43:32]) + 7) / 8 + 3)
+      fail($sformatf("bench: newest packet of lane %0d has fewer than two beats past its byte count", lane));
+    wait_for_trailer(lane, (int'(header[43:32]) + 7) / 8 + 2, extra, 3000);
+  endtask
+
   function automatic bit lane_can_start(input int lane, input logic [3:0] lane_ready);
     return send_q[lane].size() != 0 && lane_ready[lane] && !tail_held(lane);
   endfunction
@@ -396,6 +480,12 @@
       $display("lane %0d: held beats resume in cycle %0d", src_lane, core_cycle);
       hold_beat[src_lane] = -1;
     end
+    if (wait_beat[src_lane] == lane_beats_sent[src_lane]) begin
+      $display("lane %0d: beat %0d resumes in cycle %0d, %0s its packet's trailer", src_lane,
+               lane_beats_sent[src_lane], core_cycle, out_packets[src_lane] >= wait_packets[src_lane] ? "after" : "before");
+      wait_beat[src_lane] = -1;
+      wait_until[src_lane] = 0;
+    end
     lane_beats_sent[src_lane]++;
     if (first_beat_pending) begin
       first_beat_pending = 1'b0;
@@ -438,9 +528,13 @@
                      out_beat_in_packet[lane], beat_text(want), beat_text(got)));
     out_beat_in_packet[lane]++;
     if (got[64]) begin
+      if (sink_mode == READY_STEP && step_trailers > 0)
+        step_trailers--;
       out_packets[lane]++;
       out_beat_in_packet[lane] = 0;
       done_cycles[lane].push_back(core_cycle);
+      if (wait_beat[lane] >= 0 && wait_until[lane] == 0 && out_packets[lane] >= wait_packets[lane])
+        wait_until[lane] = core_cycle + wait_extra[lane];
     end
   endtask
 
@@ -472,6 +566,15 @@
       return;
     end
 
+    // every beat of the flooded lane, whatever s_axis_lane_ready shows
+    if (flood_lane >= 0 && send_q[flood_lane].size() != 0) begin
+      burst_open = 1'b0;
+      src_valid = 1'b1;
+      src_lane = 2'(flood_lane);
+      src_beat = send_q[flood_lane][0];
+      return;
+    end
+
     if (burst_open && send_q[burst_lane].size() != 0 && !tail_held(burst_lane)
         && (burst_count < burst_limit || break_state == 2)) begin
       src_valid = 1'b1;
@@ -538,6 +641,96 @@
     src_beat = send_q[lane][0];
   endtask
 
+  // ENGINE STATUS MODEL
+  function automatic logic [15:0] model_status();
+    logic [3:0] busy;
+    for (int lane = 0; lane < 4; lane++)
+      busy[lane] = lane_open[lane] || lane_count[lane] != 0;
+    return {11'd0, busy == 4'd0, busy};
+  endfunction
+
+  // Counts the transfers of this edge, with tdest and tlast of the input beat still on the pins.
+  task automatic status_model_step(input bit in_fire, input bit out_fire);
+    int lane;
+    int slot;
+    if (!core_rst_n || !core_running) begin
+      model_known = 1'b0;
+    end else if (!model_known) begin
+      model_known = 1'b1;
+      for (lane = 0; lane < 4; lane++) begin
+        lane_count[lane] = 0;
+        lane_open[lane] = 1'b0;
+      end
+    end else begin
+      if (in_fire && out_fire && prev_m_last && s_axis_tdest == prev_m_dest && !lane_open[int'(s_axis_tdest)])
+        header_meets_trailer++;
+      if (in_fire) begin
+        lane = int'(s_axis_tdest);
+        if (!lane_open[lane]) begin
+          lane_count[lane]++;
+          if (lane_count[lane] > lane_count_max[lane])
+            lane_count_max[lane] = lane_count[lane];
+          if (lane_count[lane] > MAX_IN_FLIGHT)
+            fail($sformatf("lane %0d has %0d packets in flight, above %0d", lane, lane_count[lane], MAX_IN_FLIGHT));
+        end
+        lane_open[lane] = !s_axis_tlast;
+      end
+      if (out_fire && prev_m_last) begin
+        lane = int'(prev_m_dest);
+        if (lane_count[lane] == 0)
+          fail($sformatf("trailer on lane %0d with no packet in flight", lane));
+        else
+          lane_count[lane]--;
+      end
+    end
+
+    slot = int'(core_cycle % STATUS_HISTORY);
+    status_history[slot] = {model_known, model_status()};
+    for (lane = 0; lane < 4; lane++) begin
+      count_history[slot][lane] = 6'(lane_count[lane]);
+      open_history[slot][lane] = lane_open[lane];
+    end
+  endtask
+
+  // The core takes the read value in a cycle T between the request and the reply, and the value counts the
+  // transfers up to cycle T-2. The ports do not show T, so any model value in that window is accepted.
+  task automatic check_status_value(input logic [15:0] value);
+    longint first;
+    longint last;
+    bit     matched;
+    bit     changing;
+    bit     open_only;
+    int     slot;
+    first = reply_sent_core + 1 - 2;
+    last = reply_core - 2;
+    if (core_cycle - first >= STATUS_HISTORY) begin
+      fail("bench: ENGINE_STATUS reply older than the model history");
+      return;
+    end
+    matched = 1'b0;
+    changing = 1'b0;
+    open_only = 1'b0;
+    for (longint t = first; t <= last; t++) begin
+      slot = int'(t % STATUS_HISTORY);
+      if (!status_history[slot][16] || status_history[slot][15:0] == value)
+        matched = 1'b1;
+      if (status_history[slot] != status_history[int'(first % STATUS_HISTORY)])
+        changing = 1'b1;
+      for (int lane = 0; lane < 4; lane++)
+        if (open_history[slot][lane] && count_history[slot][lane] == 6'd0)
+          open_only = 1'b1;
+    end
+    status_reads++;
+    if (changing)
+      status_reads_changing++;
+    if (open_only)
+      status_reads_open_only++;
+    if (!matched)
+      fail($sformatf("ENGINE_STATUS read %04h, the model shows %04h to %04h in core cycles %0d to %0d", value,
+                     status_history[int'(first % STATUS_HISTORY)][15:0], status_history[int'(last % STATUS_HISTORY)][15:0],
+                     first, last));
+  endtask
+
   task automatic core_step();
     bit          in_fire;
     bit          out_fire;
@@ -598,6 +791,8 @@
       end
     end
 
+    status_model_step(in_fire, out_fire);
+
     // stream checks while running
     if (core_running) begin
       if ($isunknown(now_s_tready) || $isunknown(now_lane_ready) || $isunknown(now_m_valid))
@@ -616,6 +811,11 @@
         break_state = 4;
         rule_kept = 1'b1;
       end
+      if (flood_lane >= 0 && send_q[flood_lane].size() == 0 && now_s_tready === 1'b1
+          && now_lane_ready[flood_lane] === 1'b1) begin
+        flood_lane = -1;
+        rule_kept = 1'b1;
+      end
       if (core_ready_cycle < core_cycle && prev_m_valid === 1'b1 && !prev_m_ready)
         if (now_m_valid !== 1'b1 || now_m_data !== prev_m_data || now_m_last !== prev_m_last || now_m_dest !== prev_m_dest)
           fail("m_axis beat changed or dropped while m_axis_tready was low");
@@ -650,6 +850,7 @@
     case (sink_mode)
       READY_RANDOM: m_axis_tready = random_below(100) < ready_percent;
       READY_LOW:    m_axis_tready = 1'b0;
+      READY_STEP:   m_axis_tready = step_trailers > 0;
       default:      m_axis_tready = 1'b1;
     endcase
 
@@ -704,6 +905,7 @@
         reply_pending = 1'b0;
         reply_word = now_data;
         reply_latency = int'(ring_cycle - reply_sent_cycle);
+        reply_core = core_cycle;
         if (!reply_optional)
           reply_done = 1'b1;
       end else begin
@@ -724,6 +926,8 @@
         reply_optional = ring_tx_q[0].reply == 2'd2;
         reply_address = ring_tx_q[0].word[23:16];
         reply_sent_cycle = ring_cycle;
+        reply_sent_core = core_cycle;
+        reply_kind = ring_tx_q[0].word[31:30];
       end
       void'(ring_tx_q.pop_front());
     end
@@ -767,6 +971,8 @@
     status = reply_word[25:24];
     value = reply_word[15:0];
     latency = reply_latency;
+    if (kind == KIND_READ && address == REG_ENGINE_STATUS && status === STATUS_DONE)
+      check_status_value(value);
   endtask
 
   // max_latency < 0 means the reply must come after the 16-cycle time-out
@@ -957,6 +1163,7 @@
     wait_core(400);
 
     ring_read(REG_BANK_FREE, 16'h00FF, "BANK_FREE at the end");
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS at the end");
     for (int lane = 0; lane < 4; lane++) begin
       ring_read(REG_TILES0 + 8'(lane), 16'(tiles_expected[lane]), $sformatf("TILES%0d at the end", lane));
       ring_read(REG_ERRORS0 + 8'(lane), 16'(errors_expected[lane]), $sformatf("ERRORS%0d at the end", lane));
@@ -968,6 +1175,10 @@
 
     $display("run %s: %0d core cycles, %0d beats in, %0d beats out, %0d ring accesses, %0d core resets",
              test_name, core_cycle, beats_sent, beats_received, ring_accesses, core_resets);
+    $display("  ENGINE_STATUS: %0d reads checked, %0d against a changing model, %0d with a lane in flight by its open flag alone, %0d edges with a header and a trailer of one lane",
+             status_reads, status_reads_changing, status_reads_open_only, header_meets_trailer);
+    $display("  most packets in flight: %0d, %0d, %0d and %0d on lanes 0 to 3", lane_count_max[0], lane_count_max[1],
+             lane_count_max[2], lane_count_max[3]);
     for (int lane = 0; lane < 4; lane++)
       $display("  lane %0d: %0d packets out, TILES %0d, ERRORS %0d", lane, out_packets[lane],
                tiles_expected[lane], errors_expected[lane]);
@@ -1189,6 +1400,8 @@
     ring_reset_release(REG_RING_STATUS, 16'h0001, "RING_STATUS with the core in reset");
     ring_read(REG_ID, 16'h5254, "ID");
     ring_check(KIND_READ, REG_TILES0, 16'h0000, STATUS_IN_RESET, 16'h0000, -1, "TILES0 with the core in reset");
+    ring_check(KIND_READ, REG_ENGINE_STATUS, 16'h0000, STATUS_IN_RESET, 16'h0000, -1,
+               "ENGINE_STATUS with the core in reset");
     ring_check(KIND_WRITE, REG_CTRL, 16'h0005, STATUS_IN_RESET, 16'h0000, -1, "CTRL write with the core in reset");
     ring_write(REG_SCRATCH, 16'hC0DE, "SCRATCH with the core in reset");
     ring_read(REG_SCRATCH, 16'hC0DE, "SCRATCH read back with the core in reset");
@@ -1204,6 +1417,7 @@
     ring_read(REG_SCRATCH, 16'hC0DE, "SCRATCH kept through the core reset");
     ring_read(REG_CTRL, 16'h0000, "CTRL after a write during core reset");
     ring_read(REG_BANK_FREE, 16'h00FF, "BANK_FREE");
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS");
     for (int lane = 0; lane < 4; lane++) begin
       ring_read(REG_TILES0 + 8'(lane), 16'h0000, $sformatf("TILES%0d", lane));
       ring_read(REG_ERRORS0 + 8'(lane), 16'h0000, $sformatf("ERRORS%0d", lane));
@@ -1223,6 +1437,7 @@
     ring_write(REG_ID, 16'hFFFF, "ID write");
     ring_write(REG_RING_STATUS, 16'hFFFF, "RING_STATUS write");
     ring_write(REG_BANK_FREE, 16'h0000, "BANK_FREE write");
+    ring_write(REG_ENGINE_STATUS, 16'hFFFF, "ENGINE_STATUS write");
     for (int lane = 0; lane < 4; lane++) begin
       ring_write(REG_TILES0 + 8'(lane), 16'h1111, $sformatf("TILES%0d write", lane));
       ring_write(REG_ERRORS0 + 8'(lane), 16'h2222, $sformatf("ERRORS%0d write", lane));
@@ -1230,6 +1445,7 @@
     ring_read(REG_ID, 16'h5254, "ID after a write");
     ring_read(REG_RING_STATUS, 16'h0000, "RING_STATUS after a write");
     ring_read(REG_BANK_FREE, 16'h00FF, "BANK_FREE after a write");
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS after a write");
     for (int lane = 0; lane < 4; lane++) begin
       ring_read(REG_TILES0 + 8'(lane), 16'h0000, $sformatf("TILES%0d after a write", lane));
       ring_read(REG_ERRORS0 + 8'(lane), 16'h0000, $sformatf("ERRORS%0d after a write", lane));
@@ -1239,7 +1455,7 @@
     // no such register
     for (int i = 0; i < 8; i++) begin
       logic [7:0] address;
-      address = i == 0 ? 8'h03 : i == 1 ? 8'h0F : i == 2 ? 8'h1A : i == 3 ? 8'h1F :
+      address = i == 0 ? 8'h03 : i == 1 ? 8'h0F : i == 2 ? 8'h1B : i == 3 ? 8'h1F :
                 i == 4 ? 8'h20 : i == 5 ? 8'h7F : i == 6 ? 8'h92 : 8'hFF;
       ring_check(KIND_READ, address, 16'h0000, STATUS_NO_REG, 16'h0000, 20, $sformatf("read of address %02h", address));
       ring_check(KIND_WRITE, address, 16'hBEEF, STATUS_NO_REG, 16'h0000, 20, $sformatf("write of address %02h", address));
@@ -1320,6 +1536,7 @@
       ring_read(REG_TILES0 + 8'(lane), 16'(lane + 1), $sformatf("TILES%0d after bad headers", lane));
       ring_read(REG_ERRORS0 + 8'(lane), 16'(lane + 1), $sformatf("ERRORS%0d after bad headers", lane));
     end
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS after bad headers");
 
     // core reset alone, long enough to read RING_STATUS inside it
     core_reset_assert();
@@ -1327,6 +1544,8 @@
     if (status !== STATUS_DONE || value !== 16'h0001)
       fail($sformatf("RING_STATUS 4 ring cycles into a core reset: status %b data %04h", status, value));
     ring_check(KIND_READ, REG_CTRL, 16'h0000, STATUS_IN_RESET, 16'h0000, -1, "CTRL read in core reset");
+    ring_check(KIND_READ, REG_ENGINE_STATUS, 16'h0000, STATUS_IN_RESET, 16'h0000, -1,
+               "ENGINE_STATUS read in core reset");
     ring_read(REG_SCRATCH, 16'h5A3C, "SCRATCH in core reset");
     for (int lane = 0; lane < 4; lane++)
       queue_bad_header(lane, 2'(lane), 16'(16'h0C00 + lane));
@@ -1371,6 +1590,307 @@
     finish_run();
   endtask
 
+  // ENGINE STATUS RUNS
+  // Reads ENGINE_STATUS after random gaps for as long as status_reader_on is set.
+  task automatic status_reader();
+    logic [1:0]  status;
+    logic [15:0] value;
+    int          latency;
+    status_reader_busy = 1'b1;
+    while (status_reader_on) begin
+      ring_access(KIND_READ, REG_ENGINE_STATUS, 16'h0000, int'(random_below(24)), status, value, latency);
+      if (latency >= 0 && (status !== STATUS_DONE || latency > 15))
+        fail($sformatf("ENGINE_STATUS read in traffic: status %b after %0d ring cycles", status, latency));
+    end
+    status_reader_busy = 1'b0;
+  endtask
+
+  task automatic stop_status_reader();
+    status_reader_on = 1'b0;
+    while (status_reader_busy)
+      @(ring_step_done);
+  endtask
+
+  task automatic release_wait(input int lane);
+    if (wait_beat[lane] >= 0)
+      wait_until[lane] = core_cycle;
+  endtask
+
+  // Bad, short and long packets among good tiles on all four lanes, with ENGINE_STATUS read throughout.
+  task automatic test_engine_status();
+    sink_mode = READY_RANDOM;
+    ready_percent = 70;
+    source_policy = POLICY_RANDOM;
+    random_burst_length = 1'b1;
+    idle_percent = 10;
+
+    // every lane opens with a bad header whose TLAST waits for its trailer, for at most 1,500 cycles
+    for (int lane = 0; lane < 4; lane++) begin
+      queue_open_bad_header(lane, 2 + lane, 16'(16'h0E00 + lane));
+      wait_for_trailer(lane, 2 + lane, 40 + 60 * lane, 1500);
+    end
+    queue_case("malformed", 0, 0, 2);
+    queue_case("malformed", 0, 4, 1);
+    queue_case("malformed", 1, 1, 1);
+    queue_case("malformed", 1, 0, 1);
+    queue_case("malformed", 1, 4, 1);
+    queue_case("malformed", 2, 4, 1);
+    queue_case("malformed", 3, 0, 1);
+
+    status_reader_on = 1'b1;
+    fork
+      status_reader();
+    join_none
+
+    // the long packets end two lanes, and their tails wait for their trailers for at most 3,000 cycles
+    while (wait_beat[2] >= 0 || wait_beat[3] >= 0)
+      @(core_step_done);
+    queue_case("malformed", 2, 1, 2);
+    hold_after_first_extra(2, 300);
+    queue_case("malformed", 3, 2, 1);
+    hold_after_first_extra(3, 0);
+    queue_case("malformed", 3, 4, 1);
+
+    wait_traffic(300000);
+    stop_status_reader();
+    wait_core(20);
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS after the engine drains");
+    finish_run();
+  endtask
+
+  // One read with a header on the lane trial % 4 offered offset core cycles after the request is driven.
+  task automatic status_meets_header(input int trial, input int offset);
+    logic [1:0]  status;
+    logic [15:0] value;
+    int          latency;
+    int          lane;
+    lane = trial % 4;
+    fork
+      ring_access(KIND_READ, REG_ENGINE_STATUS, 16'h0000, 0, status, value, latency);
+      begin
+        while (!reply_pending)
+          @(core_step_done);
+        wait_core(offset);
+        queue_bad_header(lane, 2'(trial), 16'(16'h1000 + trial));
+        script_q.push_back(lane);
+      end
+    join
+    wait_traffic(2000);
+  endtask
+
+  // One read with a lane's trailer and the same lane's next header in one cycle, offset core cycles after
+  // the request is driven. The lane stays in flight throughout.
+  task automatic status_meets_trailer(input int trial, input int offset);
+    logic [1:0]  status;
+    logic [15:0] value;
+    int          latency;
+    int          lane;
+    lane = trial % 4;
+    sink_mode = READY_LOW;
+    queue_bad_header(lane, 2'(trial), 16'(16'h2000 + trial));
+    while (expect_q[lane].size() != 0 && !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b0))
+      @(core_step_done);
+    wait_core(4);
+    fork
+      ring_access(KIND_READ, REG_ENGINE_STATUS, 16'h0000, 0, status, value, latency);
+      begin
+        while (!reply_pending)
+          @(core_step_done);
+        wait_core(offset);
+        sink_mode = READY_ALWAYS;
+        wait_core(1);
+        queue_bad_header(lane, 2'(trial), 16'(16'h3000 + trial));
+        script_q.push_back(lane);
+      end
+    join
+    wait_traffic(2000);
+  endtask
+
+  // A read sent in the first ring cycle after the ring reset ends is dropped, and one sent in the 4th is
+  // answered from the core.
+  task automatic status_ring_reset(input bit first_cycle, input logic [15:0] want, input string what);
+    logic [1:0]  status;
+    logic [15:0] value;
+    int          latency;
+    ring_reset_assert();
+    ring_send(ring_word(KIND_READ, 4'd0, REG_ENGINE_STATUS, 16'h0000), 1, 2'd0);
+    wait_ring(5);
+    @(ring_step_done);
+    ring_rst_n = 1'b1;
+    ring_release_cycle = ring_cycle;
+    if (first_cycle) begin
+      ring_send(ring_word(KIND_READ, 4'd0, REG_ENGINE_STATUS, 16'h0000), 0, 2'd0);
+      wait_ring(24);
+    end else begin
+      ring_access(KIND_READ, REG_ENGINE_STATUS, 16'h0000, 3, status, value, latency);
+      if (latency >= 0 && (status !== STATUS_DONE || value !== want || latency > 15))
+        fail($sformatf("%s: status %b data %04h after %0d ring cycles, expected 00 and %04h", what, status, value,
+                       latency, want));
+    end
+  endtask
+
+  // Waits until the source has sent nothing for 200 cycles.
+  task automatic fill_lanes();
+    longint sent;
+    int     quiet;
+    quiet = 0;
+    while (quiet < 200) begin
+      sent = beats_sent;
+      @(core_step_done);
+      quiet = beats_sent == sent ? quiet + 1 : 0;
+    end
+  endtask
+
+  // Fills one lane past 31 packets in flight with header-only packets sent against the credit rule behind a
+  // stalled output, then lets the packets leave one at a time and reads ENGINE_STATUS at every count. A count
+  // narrower than 6 bits reads the lane idle while 32 packets are in flight.
+  task automatic status_full_lane(input int lane);
+    int     low_cycles;
+    int     peak;
+    int     released;
+    longint limit;
+    logic [15:0] want;
+
+    sink_mode = READY_STEP;
+    step_trailers = 0;
+    for (int i = 0; i < FULL_LANE_HEADERS; i++)
+      queue_bad_header(lane, 2'(i), 16'(16'h8000 + 64 * lane + i));
+    low_cycles = tready_low_cycles;
+    rule_kept = 1'b0;
+    flood_lane = lane;
+    fill_lanes();
+
+    peak = lane_count[lane];
+    $display("lane %0d: %0d packets in flight behind the stalled output, %0d beats still queued", lane, peak,
+             send_q[lane].size());
+    if (tready_low_cycles == low_cycles)
+      fail($sformatf("bench: s_axis_tready never fell while lane %0d was flooded", lane));
+    if (peak <= 31)
+      fail($sformatf("bench: lane %0d reached only %0d packets in flight, not past 31", lane, peak));
+    ring_read(REG_ENGINE_STATUS, 16'(1 << lane), $sformatf("ENGINE_STATUS with %0d packets in flight on lane %0d",
+                                                          peak, lane));
+
+    // one trailer at a time, then a read, while the queued headers refill the lane
+    limit = core_cycle + 20000;
+    released = 0;
+    while ((send_q[lane].size() != 0 || expect_q[lane].size() != 0) && core_cycle < limit) begin
+      step_trailers = 1;
+      while (step_trailers != 0 && core_cycle < limit)
+        @(core_step_done);
+      released++;
+      want = lane_count[lane] != 0 || lane_open[lane] ? 16'(1 << lane) : ENGINE_IDLE;
+      ring_read(REG_ENGINE_STATUS, want, $sformatf("ENGINE_STATUS after %0d of lane %0d's trailers", released, lane));
+    end
+    if (send_q[lane].size() != 0 || expect_q[lane].size() != 0)
+      fail($sformatf("lane %0d did not drain one packet at a time within 20000 cycles", lane));
+    sink_mode = READY_ALWAYS;
+    wait_core(10);
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, $sformatf("ENGINE_STATUS after lane %0d drains", lane));
+    if (flood_lane >= 0)
+      fail($sformatf("bench: s_axis_tready and s_axis_lane_ready[%0d] did not rise after the flood", lane));
+  endtask
+
+  task automatic test_engine_status_resets();
+    logic [1:0]  status;
+    logic [15:0] value;
+    int          latency;
+
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS after power-up");
+
+    // reads meeting a header, then a trailer and a header
+    for (int trial = 0; trial < 48; trial++)
+      status_meets_header(trial, trial);
+    for (int trial = 0; trial < 48; trial++)
+      status_meets_trailer(trial, trial);
+
+    // every lane full of bad headers behind a stalled output, which takes the counts past 16
+    sink_mode = READY_LOW;
+    for (int lane = 0; lane < 4; lane++)
+      for (int i = 0; i < 40; i++)
+        queue_bad_header(lane, 2'(i), 16'(16'h7000 + 64 * lane + i));
+    fill_lanes();
+    ring_read(REG_ENGINE_STATUS, 16'h000F, "ENGINE_STATUS with every lane full");
+    sink_mode = READY_ALWAYS;
+    wait_traffic(20000);
+    wait_core(10);
+    ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "ENGINE_STATUS after the full lanes drain");
+    for (int lane = 0; lane < 4; lane++)
+      if (lane_count_max[lane] < 20)
+        fail($sformatf("bench: lane %0d reached only %0d packets in flight", lane, lane_count_max[lane]));
+
+    // each lane in turn past 31 packets, against the credit rule
+    for (int lane = 0; lane < 4; lane++)
+      status_full_lane(lane);
+    sink_mode = READY_RANDOM;
+    ready_percent = 80;
+
+    // ring resets with a packet held open on every lane
+    for (int lane = 0; lane < 4; lane++) begin
+      queue_open_bad_header(lane, 3, 16'(16'h4000 + lane));
+      wait_for_trailer(lane, 3, 0, 1000000);
+      wait_packets[lane] = 1000000;
+    end
+    while (!(lane_open[0] && lane_open[1] && lane_open[2] && lane_open[3]))
+      @(core_step_done);
+    wait_core(4);
+    ring_read(REG_ENGINE_STATUS, 16'h000F, "ENGINE_STATUS with a packet open on every lane");
+    status_ring_reset(1'b1, 16'h000F, "ENGINE_STATUS read in the first ring cycle after a ring reset");
+    status_ring_reset(1'b0, 16'h000F, "ENGINE_STATUS read in the 4th ring cycle after a ring reset");
+    ring_read(REG_ENGINE_STATUS, 16'h000F, "ENGINE_STATUS after ring resets");
+    for (int lane = 0; lane < 4; lane++) begin
+      release_wait(lane);
+      while (send_q[lane].size() != 0 || expect_q[lane].size() != 0)
+        @(core_step_done);
+      wait_core(10);
+      ring_read(REG_ENGINE_STATUS, 16'(16'h000F & (16'h000E << lane)) | (lane == 3 ? ENGINE_IDLE : 16'h0000),
+                $sformatf("ENGINE_STATUS after lane %0d's TLAST", lane));
+    end
+
+    // core reset with tiles in the decoders of lanes 0 and 1 and packets open on lanes 2 and 3
+    queue_case_input("nearblank", 0, 0, 1);
+    queue_case_input("nearblank", 1, 0, 1);
+    for (int lane = 2; lane < 4; lane++) begin
+      queue_open_bad_header(lane, 4, 16'(16'h5000 + lane));
+      wait_for_trailer(lane, 4, 0, 1000000);
+      wait_packets[lane] = 1000000;
+    end
+    while (!(lane_count[0] != 0 && lane_count[1] != 0 && lane_open[2] && lane_open[3]))
+      @(core_step_done);
+    wait_core(400);
+    ring_read(REG_ENGINE_STATUS, 16'h000F, "ENGINE_STATUS in mid-traffic before a core reset");
+    core_reset_assert();
+    ring_check(KIND_READ, REG_ENGINE_STATUS, 16'h0000, STATUS_IN_RESET, 16'h0000, -1,
+               "ENGINE_STATUS read during a core reset");
+    core_reset_release();
+    ring_access(KIND_READ, REG_ENGINE_STATUS, 16'h0000, 0, status, value, latency);
+    if (!((status === STATUS_IN_RESET && value === 16'h0000 && latency >= 16)
+          || (status === STATUS_DONE && value === ENGINE_IDLE)))
+      fail($sformatf("ENGINE_STATUS read in the first ring cycle after a core reset: status %b data %04h",
+                     status, value));
+    if (status === STATUS_DONE)
+      $display("ENGINE_STATUS read in the first ring cycle after a core reset: answered %04h", value);
+    else
+      $display("ENGINE_STATUS read in the first ring cycle after a core reset: timed out");
+    wait_core_ready();
+    if (status !== STATUS_DONE)
+      ring_read(REG_ENGINE_STATUS, ENGINE_IDLE, "first ENGINE_STATUS read taken after a core reset");
+
+    // new traffic counts from zero, lane n gets n + 1 packets and lane 3's last stays open
+    for (int lane = 0; lane < 4; lane++)
+      for (int i = 0; i <= lane; i++)
+        queue_bad_header(lane, 2'(i), 16'(16'h6000 + 16 * lane + i));
+    queue_open_bad_header(3, 2, 16'h6100);
+    wait_for_trailer(3, 2, 0, 1000000);
+    wait_packets[3] = 1000000;
+    while (send_q[0].size() + send_q[1].size() + send_q[2].size() != 0 || send_q[3].size() != 1
+           || expect_q[0].size() + expect_q[1].size() + expect_q[2].size() != 0)
+      @(core_step_done);
+    wait_core(10);
+    ring_read(REG_ENGINE_STATUS, 16'h0008, "ENGINE_STATUS with lane 3's packet open after a core reset");
+    release_wait(3);
+    finish_run();
+  endtask
+
   // LOOPS
   task automatic core_loop();
     forever begin
@@ -1414,6 +1934,8 @@
     case (test_name)
       "ring":             watchdog_cycles = 60000;
       "reset_ring_reads": watchdog_cycles = 200000;
+      "engine_status":    watchdog_cycles = 250000;
+      "engine_status_resets": watchdog_cycles = 120000;
       default:            watchdog_cycles = 600000;
     endcase
     $display("run %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, period_ns, ring_period_ns);
@@ -1447,6 +1969,8 @@
         "reset_ring_reads": test_reset_ring_reads();
         "malformed":        test_malformed();
         "single":           test_single();
+        "engine_status":    test_engine_status();
+        "engine_status_resets": test_engine_status_resets();
         default: begin
           $display("BENCH FAIL unknown test %s", test_name);
           $fatal(1, "unknown test");
