// Core register accesses from the ring across a core reset alone and across power-up, at the ports of rot_top.
`timescale 1ns/1ps

module core_request_tb;

  // REGISTER MAP AND RING WORD
  localparam logic [7:0] REG_RING_STATUS = 8'h01;
  localparam logic [7:0] REG_CTRL        = 8'h10;

  localparam logic [1:0] KIND_READ  = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_REPLY = 2'b11;

  localparam logic [1:0] STATUS_DONE     = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;

  localparam logic [15:0] CTRL_RESET   = 16'h0000;
  localparam logic [15:0] CTRL_BEFORE  = 16'h000A;   // set before the core reset, which must clear it
  localparam logic [15:0] CTRL_WRITTEN = 16'h0005;

  // TIMING
  localparam real RING_PERIOD      = 10.0;
  localparam real RING_FIRST_EDGE  = 9.5;
  localparam real RING_SAMPLE      = 1.0;          // after each ring edge: ring_out read, ring_in driven
  localparam real POWER_UP_RELEASE = 40.0;
  localparam int  RING_OUT_CLOSED  = 6;            // ring edges from the pin falling to ring_out_valid low
  localparam int  FIRST_ACCESS     = 10;           // ring cycle of the first request, after words are taken
  localparam int  TIME_OUT_CYCLE   = 18;           // reply cycle of an access the core never acknowledges
  localparam int  REPLY_LIMIT      = 40;
  localparam int  POLL_LIMIT       = 8;
  localparam real WATCHDOG_NS      = 3000.0;

  // RUN SETTINGS
  string case_name;
  string start_name;
  real   period_ns;
  real   phase_ns;
  real   release_cycles;
  int    errors = 0;

  // PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire         s_axis_tready;
  wire  [3:0]  s_axis_lane_ready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tdest;
  wire  [20:0] scan_out;

  // Both streams stay idle, with the output always ready.
  rot_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_tdata      (64'd0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (1'b0),
    .s_axis_tdest      (2'd0),
    .s_axis_lane_ready (s_axis_lane_ready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (1'b1),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tdest      (m_axis_tdest),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .scan_in           (21'd0),
    .scan_out          (scan_out)
  );

  // FAILURES
  task automatic fail(input string reason);
    errors++;
    $display("FAIL %s at %t: %s", case_name, $realtime, reason);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", errors);
    end
  endtask

  // RING MASTER
  // One access at a time. Every word on ring_out once the ring reset has closed it must be the reply that the
  // master waits for.
  event        ring_step_done;
  int          ring_cycle = 0;
  real         ring_edge_ns = 0.0;
  bit          send_pending = 1'b0;
  logic [31:0] send_word = '0;
  bit          reply_pending = 1'b0;
  bit          reply_done = 1'b0;
  logic [31:0] reply_word = '0;
  int          request_cycle = 0;
  real         request_edge_ns = 0.0;
  int          reply_cycle = 0;
  int          core_accesses_sent = 0;

  function automatic logic [31:0] ring_word(input logic [1:0] kind, input logic [7:0] address,
                                            input logic [15:0] data);
    return {kind, 4'd0, 2'b00, address, data};
  endfunction

  task automatic ring_step();
    ring_cycle++;
    ring_edge_ns = $realtime - RING_SAMPLE;

    if (ring_cycle >= RING_OUT_CLOSED) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid %b in ring cycle %0d", ring_out_valid, ring_cycle));
      else if (ring_out_valid) begin
        if (reply_pending && ring_out_data[31:30] == KIND_REPLY) begin
          reply_word = ring_out_data;
          reply_cycle = ring_cycle;
          reply_pending = 1'b0;
          reply_done = 1'b1;
        end else begin
          fail($sformatf("word %08h on ring_out in ring cycle %0d, which the master did not ask for",
                         ring_out_data, ring_cycle));
        end
      end
    end

    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (send_pending) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_word;
      send_pending = 1'b0;
      reply_pending = 1'b1;
      reply_done = 1'b0;
      request_cycle = ring_cycle;
      request_edge_ns = ring_edge_ns;
      if (send_word[23:16] >= 8'h10)
        core_accesses_sent++;
    end
  endtask

  initial begin
    @(posedge ring_clk);
    forever begin
      #(RING_SAMPLE);
      ring_step();
      -> ring_step_done;
      @(posedge ring_clk);
    end
  end

  task automatic wait_ring_cycle(input int cycle);
    while (ring_cycle < cycle)
      @(ring_step_done);
  endtask

  // The word is on ring_in in the next ring cycle, which becomes the access's cycle 0.
  task automatic ring_send(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data);
    send_word = ring_word(kind, address, data);
    send_pending = 1'b1;
    @(ring_step_done);
  endtask

  // Returns the reply word and the ring cycle it left in, counted from the request; -1 when none came.
  task automatic ring_wait_reply(output logic [31:0] word, output int latency);
    while (!reply_done && ring_cycle < request_cycle + REPLY_LIMIT)
      @(ring_step_done);
    if (!reply_done) begin
      fail($sformatf("no reply to %08h within %0d ring cycles", send_word, REPLY_LIMIT));
      reply_pending = 1'b0;
      word = 'x;
      latency = -1;
      return;
    end
    reply_done = 1'b0;
    word = reply_word;
    latency = reply_cycle - request_cycle;
    if (word[29:26] !== 4'd0 || word[23:16] !== send_word[23:16])
      fail($sformatf("reply %08h to request %08h: hop %0d address %02h", word, send_word, word[29:26],
                     word[23:16]));
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] value, output int latency);
    logic [31:0] word;
    ring_send(kind, address, data);
    ring_wait_reply(word, latency);
    status = word[25:24];
    value = word[15:0];
  endtask

  task automatic ring_expect(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             input logic [15:0] want_value, input string what);
    logic [1:0]  status;
    logic [15:0] value;
    int          latency;
    ring_access(kind, address, data, status, value, latency);
    if (latency >= 0 && (status !== STATUS_DONE || value !== want_value))
      fail($sformatf("%s: status %b data %04h, expected status 00 data %04h", what, status, value, want_value));
  endtask

  // Polls RING_STATUS until bit 0 shows the core's reset state; returns the number of reads.
  task automatic ring_status_until(input logic want_in_reset, output int reads);
    logic [1:0]  status;
    logic [15:0] value;
    int          latency;
    reads = 0;
    do begin
      ring_access(KIND_READ, REG_RING_STATUS, 16'h0000, status, value, latency);
      reads++;
    end while (latency >= 0 && value[0] !== want_in_reset && reads < POLL_LIMIT);
    if (latency >= 0 && (status !== STATUS_DONE || value !== {15'd0, want_in_reset}))
      fail($sformatf("RING_STATUS status %b data %04h after %0d reads, expected %04h", status, value, reads,
                     {15'd0, want_in_reset}));
  endtask

  // CORE SIDE
  real core_ready_ns = -1.0;

  task automatic wait_core_running(input string what);
    real limit_ns;
    limit_ns = $realtime + 40.0 * period_ns;
    while (s_axis_tready !== 1'b1 && $realtime < limit_ns)
      @(posedge core_clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready not high within 40 core cycles %s", what));
    core_ready_ns = $realtime;
  endtask

  // Time from t_ns to the next rising edge of core_clk.
  function automatic real next_core_edge(input real t_ns);
    real first_ns;
    real periods;
    first_ns = phase_ns + period_ns / 2.0;
    periods = $ceil((t_ns - first_ns) / period_ns);
    return first_ns + periods * period_ns - t_ns;
  endfunction

  // CORE REGISTERS KNOWN
  // After both resets and a core access, every register of rot_core_regs must hold a known value.
  task automatic check_core_regs_known();
    string unknown = "";
    if ($isunknown(dut.u_core_regs.in_reset))   unknown = {unknown, " in_reset"};
    if ($isunknown(dut.u_core_regs.ring_ack))   unknown = {unknown, " ring_ack"};
    if ($isunknown(dut.u_core_regs.ring_rdata)) unknown = {unknown, " ring_rdata"};
    if ($isunknown(dut.u_core_regs.ctrl))       unknown = {unknown, " ctrl"};
    if ($isunknown(dut.u_core_regs.busy))       unknown = {unknown, " busy"};
    if ($isunknown(dut.u_core_regs.cap_write))  unknown = {unknown, " cap_write"};
    if ($isunknown(dut.u_core_regs.cap_index))  unknown = {unknown, " cap_index"};
    if ($isunknown(dut.u_core_regs.cap_wdata))  unknown = {unknown, " cap_wdata"};
    if ($isunknown(dut.u_core_regs.free_q))     unknown = {unknown, " free_q"};
    if ($isunknown(dut.u_core_regs.done_q))     unknown = {unknown, " done_q"};
    if ($isunknown(dut.u_core_regs.error_q))    unknown = {unknown, " error_q"};
    if ($isunknown(dut.u_core_regs.u_req_sync.stage))
      unknown = {unknown, " u_req_sync.stage"};
    if ($isunknown(dut.u_core_regs.u_capture_gate.u_icg.enable_latch))
      unknown = {unknown, " u_capture_gate latch"};
`ifdef CORE_REGS_ARMING
    if ($isunknown(dut.u_core_regs.seen_q))     unknown = {unknown, " seen_q"};
    if ($isunknown(dut.u_core_regs.armed))      unknown = {unknown, " armed"};
`endif
    if ($isunknown({dut.u_core_regs.g_count[0].tiles_q, dut.u_core_regs.g_count[0].errors_q,
                    dut.u_core_regs.g_count[0].u_tiles_gate.u_icg.enable_latch,
                    dut.u_core_regs.g_count[0].u_errors_gate.u_icg.enable_latch}))
      unknown = {unknown, " g_count[0]"};
    if ($isunknown({dut.u_core_regs.g_count[1].tiles_q, dut.u_core_regs.g_count[1].errors_q,
                    dut.u_core_regs.g_count[1].u_tiles_gate.u_icg.enable_latch,
                    dut.u_core_regs.g_count[1].u_errors_gate.u_icg.enable_latch}))
      unknown = {unknown, " g_count[1]"};
    if ($isunknown({dut.u_core_regs.g_count[2].tiles_q, dut.u_core_regs.g_count[2].errors_q,
                    dut.u_core_regs.g_count[2].u_tiles_gate.u_icg.enable_latch,
                    dut.u_core_regs.g_count[2].u_errors_gate.u_icg.enable_latch}))
      unknown = {unknown, " g_count[2]"};
    if ($isunknown({dut.u_core_regs.g_count[3].tiles_q, dut.u_core_regs.g_count[3].errors_q,
                    dut.u_core_regs.g_count[3].u_tiles_gate.u_icg.enable_latch,
                    dut.u_core_regs.g_count[3].u_errors_gate.u_icg.enable_latch}))
      unknown = {unknown, " g_count[3]"};
    if (unknown != "")
      fail($sformatf("core registers unknown after both resets and the CTRL read:%s", unknown));
    else
      $display("core registers: none unknown after the CTRL read");
  endtask

  // From the release of both pins at power-up until the master sends its first core access, the core must
  // acknowledge nothing. Case A leaves the watch off.
  real ack_watch_from_ns = 1.0e9;

  always @(dut.core_ack) begin
    if (core_accesses_sent == 0 && $realtime >= ack_watch_from_ns && dut.core_ack !== 1'b0)
      fail($sformatf("core acknowledge %b before the master sent any core access", dut.core_ack));
  end

  // POWER-UP
  // Both pins are low from time zero and rise together, four ring periods later.
  initial begin
    #(POWER_UP_RELEASE);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // CASE A: CORE RESET ALONE
  task automatic run_core_reset();
    logic [31:0] word;
    logic [1:0]  status;
    logic [15:0] value;
    int          latency;
    int          reads;
    real         release_ns;
    logic [15:0] want_ctrl;

    wait (core_rst_n === 1'b1);
    wait_core_running("after power-up");
    wait_ring_cycle(FIRST_ACCESS);
    ring_expect(KIND_WRITE, REG_CTRL, CTRL_BEFORE, CTRL_BEFORE, "CTRL write before the core reset");
    ring_expect(KIND_READ, REG_CTRL, 16'h0000, CTRL_BEFORE, "CTRL read before the core reset");
    $display("CTRL %04h written and read back before the core reset", CTRL_BEFORE);

    core_rst_n = 1'b0;
    $display("core_rst_n low at %t, ring running", $realtime);
    ring_status_until(1'b1, reads);
    $display("RING_STATUS shows the core in reset after %0d reads", reads);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready %b with the core in reset", s_axis_tready));

    // The release is counted from the end of ring cycle 0, the edge at which the node samples the request.
    ring_send(KIND_WRITE, REG_CTRL, CTRL_WRITTEN);
    release_ns = request_edge_ns + RING_PERIOD + release_cycles * RING_PERIOD;
    $display("CTRL write %04h on ring_in in ring cycle 0 (from %t), the only access outstanding",
             CTRL_WRITTEN, request_edge_ns);
    $display("core_rst_n released at %t, %0.1f ring cycles after ring cycle 0, next core edge %0.3f ns later",
             release_ns, release_cycles, next_core_edge(release_ns));
    fork
      begin
        #(release_ns - $realtime);
        core_rst_n = 1'b1;
      end
    join_none

    ring_wait_reply(word, latency);
    if (latency < 0) begin
      $display("result core_reset core_clk %0.3f ns phase %0.2f ns release %0.1f: no write reply, fail", period_ns,
               phase_ns, release_cycles);
      return;
    end
    status = word[25:24];
    value = word[15:0];
    $display("write reply in ring cycle %0d: status %b data %04h", latency, status, value);
    if (status == STATUS_DONE) begin
      want_ctrl = CTRL_WRITTEN;
      if (value !== CTRL_WRITTEN)
        fail($sformatf("write reply status 00 with data %04h, expected the data written", value));
      if (latency > TIME_OUT_CYCLE)
        fail($sformatf("write reply status 00 in ring cycle %0d, after the time-out", latency));
    end else if (status == STATUS_IN_RESET) begin
      want_ctrl = CTRL_RESET;
      if (value !== 16'h0000)
        fail($sformatf("write reply status 01 with data %04h, expected 0000", value));
      if (latency != TIME_OUT_CYCLE)
        fail($sformatf("write reply status 01 in ring cycle %0d, expected %0d", latency, TIME_OUT_CYCLE));
    end else begin
      want_ctrl = 'x;
      fail($sformatf("write reply status %b, expected 00 or 01", status));
    end

    wait_ring_cycle(request_cycle + TIME_OUT_CYCLE + 1);
    wait (core_rst_n === 1'b1);
    wait_core_running("after core_rst_n was released");
    ring_status_until(1'b0, reads);
    $display("RING_STATUS shows the core running after %0d reads", reads);

    ring_access(KIND_READ, REG_CTRL, 16'h0000, status, value, latency);
    $display("CTRL read once the core runs: status %b data %04h", status, value);
    if (latency >= 0 && status !== STATUS_DONE)
      fail($sformatf("CTRL read once the core runs: status %b, expected 00", status));
    if (latency >= 0 && status === STATUS_DONE && !$isunknown(want_ctrl) && value !== want_ctrl) begin
      if (want_ctrl == CTRL_RESET)
        fail($sformatf("a write answered with status 01 was performed: CTRL %04h, expected %04h", value,
                       want_ctrl));
      else
        fail($sformatf("a write answered with status 00 was not performed: CTRL %04h, expected %04h", value,
                       want_ctrl));
    end

    $display("result core_reset core_clk %0.3f ns phase %0.2f ns release %0.1f: write reply %b, CTRL %04h %s, %s",
             period_ns, phase_ns, release_cycles, word[25:24], value, $sformatf("(read status %b)", status),
             errors == 0 ? "pass" : "fail");
  endtask

  // CASE B: POWER-UP
  // Two-state simulation starts every register at 0, which would reset the ring node on its first edge. For a
  // start as a CTRL write the ring reset synchronizer and the node's reset register therefore start released,
  // as flops may power up, so the request holds until the pin's low level has passed them.
  task automatic start_request_as_write();
    dut.u_ring_reset_sync.stage = '1;
    dut.u_ring_node.reset_q = 1'b1;
    dut.u_ring_node.core_req = 1'b1;
    dut.u_ring_node.core_write = 1'b1;
    dut.u_ring_node.core_index = 4'd0;
    dut.u_ring_node.core_wdata = CTRL_WRITTEN[3:0];
  endtask

  real core_req_low_ns = -1.0;

  always @(dut.core_req)
    if (core_req_low_ns < 0.0 && dut.core_req === 1'b0)
      core_req_low_ns = $realtime;

  task automatic run_power_up();
    logic [1:0]  status;
    logic [15:0] value;
    int          latency;

    #0.1;
    if (start_name == "write") begin
      if (dut.core_req !== 1'b1 || dut.core_write !== 1'b1 || dut.core_index !== 4'd0 || dut.core_wdata !== 4'd5)
        fail($sformatf("bench: the node's request did not start as a CTRL write (req %b write %b index %h data %h)",
                       dut.core_req, dut.core_write, dut.core_index, dut.core_wdata));
    end else if (start_name == "unknown") begin
      if (!$isunknown({dut.core_req, dut.core_write, dut.core_index, dut.core_wdata}))
        fail("bench: the node's request starts known, so start=unknown needs a four-state simulator");
    end else begin
      fail($sformatf("bench: unknown start %s", start_name));
    end

    ack_watch_from_ns = POWER_UP_RELEASE;
    wait (core_rst_n === 1'b1);
    wait_core_running("after power-up");
    $display("pins released together at %t, s_axis_tready high at %t", POWER_UP_RELEASE, core_ready_ns);
    wait_ring_cycle(FIRST_ACCESS);
    if (core_req_low_ns < 0.0)
      $display("core_req not yet low at %t", $realtime);
    else
      $display("core_req first low at %t", core_req_low_ns);

    ring_access(KIND_READ, REG_CTRL, 16'h0000, status, value, latency);
    $display("CTRL read after both resets: status %b data %04h, reply in ring cycle %0d", status, value, latency);
    if (latency >= 0 && status !== STATUS_DONE)
      fail($sformatf("CTRL read after power-up: status %b, expected 00", status));
    if (latency >= 0 && status === STATUS_DONE && value !== CTRL_RESET)
      fail($sformatf("CTRL reads %04h after power-up, expected %04h", value, CTRL_RESET));
    check_core_regs_known();

    $display("result power_up core_clk %0.3f ns phase %0.2f ns start %s: CTRL %04h (read status %b), %s",
             period_ns, phase_ns, start_name, value, status, errors == 0 ? "pass" : "fail");
  endtask

  // CLOCKS AND RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "core_reset";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("phase_ns=%f", phase_ns))
      phase_ns = 0.25;
    if (!$value$plusargs("release=%f", release_cycles))
      release_cycles = 14.0;
    if (!$value$plusargs("start=%s", start_name))
      start_name = "write";
    $display("run %s: core_clk %0.3f ns from phase %0.3f ns, ring_clk %0.1f ns from %0.1f ns", case_name,
             period_ns, phase_ns, RING_PERIOD, RING_FIRST_EDGE);
    if (case_name == "power_up" && start_name == "write")
      start_request_as_write();

    fork
      begin
        #(phase_ns + period_ns / 2.0);
        forever begin
          core_clk = 1'b1;
          #(period_ns / 2.0);
          core_clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(RING_FIRST_EDGE);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog after %0.1f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    case (case_name)
      "core_reset": run_core_reset();
      "power_up":   run_power_up();
      default:      fail($sformatf("bench: unknown case %s", case_name));
    endcase
    finish_run();
  end

endmodule
