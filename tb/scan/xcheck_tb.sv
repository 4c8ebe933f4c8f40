// Runs rot_top from an unknown state through both resets, idle and a short burst of traffic, and checks for X.
`timescale 1ns/1ps
module xcheck_tb;

    localparam real CORE_HALF = 0.588;       // 850 MHz
    localparam real RING_HALF = 5.0;         // 100 MHz
    localparam real RING_OFFSET = 3.331;
    localparam int CORE_RESET_CYCLES = 16;   // minimum core reset
    localparam int RING_RESET_CYCLES = 4;    // minimum ring reset
    localparam int CLOSED_AFTER = 4;         // core edges from the pin falling to closed stream ports
    localparam int IDLE_CYCLES = 300;
    localparam int RUN_CYCLES = 2400;

    reg          core_clk = 1'bx;
    reg          ring_clk = 1'bx;
    reg          core_rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [63:0]  s_axis_tdata = 64'bx;
    reg          s_axis_tvalid = 1'b0;
    reg          s_axis_tlast = 1'bx;
    reg  [1:0]   s_axis_tdest = 2'bx;
    reg          m_axis_tready = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = 32'bx;
    wire         s_axis_tready;
    wire [3:0]   s_axis_lane_ready;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire [1:0]   m_axis_tdest;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire [20:0]  scan_out;

    rot_top dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tdest      (s_axis_tdest),
        .s_axis_lane_ready (s_axis_lane_ready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tdest      (m_axis_tdest),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .scan_en           (1'b0),
        .scan_in           (21'b0),
        .scan_out          (scan_out)
    );

    // CLOCKS
    // Both start unknown and fall to 0 before their first rising edge, as a clock that starts to run does.
    initial begin
        #0.1 core_clk = 1'b0;
        #(CORE_HALF - 0.1) forever #CORE_HALF core_clk = ~core_clk;
    end

    initial begin
        #0.1 ring_clk = 1'b0;
        #(RING_OFFSET - 0.1) forever #RING_HALF ring_clk = ~ring_clk;
    end

    int core_cycle = 0;
    int ring_cycle = 0;
    int errors = 0;
    int m_beats = 0;
    int s_beats = 0;
    int ring_replies = 0;

    task automatic fault(input string what);
        errors++;
        if (errors <= 20)
            $display("%t: %s", $realtime, what);
    endtask

    // RESETS
    // Both pins are low from time zero, for the minimum length each, and released at a falling edge. At power-up
    // the core reset is released no earlier than the ring reset, as the interface requires, so that the ring
    // node's request to the core is defined before the core can answer it.
    int core_release_cycle = 1 << 30;

    always @(posedge core_clk) core_cycle++;
    always @(posedge ring_clk) ring_cycle++;

    initial begin
        wait (core_cycle >= CORE_RESET_CYCLES && ring_rst_n === 1'b1);
        @(negedge core_clk) core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
    end

    initial begin
        wait (ring_cycle == RING_RESET_CYCLES);
        @(negedge ring_clk) ring_rst_n = 1'b1;
    end

    // CORE OUTPUTS
    // Read half a cycle after each rising edge. The stream ports are closed from the fourth edge of the reset,
    // and once it has ended no control output is unknown and no valid beat carries unknown data.
    always @(negedge core_clk) begin
        if (core_cycle >= CLOSED_AFTER && core_cycle <= core_release_cycle
                && (s_axis_tready !== 1'b0 || s_axis_lane_ready !== 4'b0 || m_axis_tvalid !== 1'b0))
            fault($sformatf("core edge %0d in reset: s_axis_tready %b, s_axis_lane_ready %b, m_axis_tvalid %b",
                            core_cycle, s_axis_tready, s_axis_lane_ready, m_axis_tvalid));
        if (core_cycle > core_release_cycle) begin
            if ($isunknown({s_axis_tready, s_axis_lane_ready, m_axis_tvalid, m_axis_tlast, m_axis_tdest}))
                fault($sformatf("core edge %0d: s_axis_tready %b, s_axis_lane_ready %b, m_axis_tvalid %b, %s",
                                core_cycle, s_axis_tready, s_axis_lane_ready, m_axis_tvalid,
                                $sformatf("m_axis_tlast %b, m_axis_tdest %b", m_axis_tlast, m_axis_tdest)));
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
                fault($sformatf("core edge %0d: m_axis_tdata %h with m_axis_tvalid", core_cycle, m_axis_tdata));
        end
    end

    // RING OUTPUTS
    always @(negedge ring_clk) begin
        if (ring_cycle > RING_RESET_CYCLES) begin
            if ($isunknown(ring_out_valid))
                fault($sformatf("ring edge %0d: ring_out_valid %b", ring_cycle, ring_out_valid));
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
                fault($sformatf("ring edge %0d: ring_out_data %h with ring_out_valid", ring_cycle, ring_out_data));
        end
    end

    // INPUT STREAM
    // Each lane gets a bad header alone, which comes back at once as header and trailer, then a well-formed
    // header with seven data beats of random code. A burst starts only on a lane whose credit bit is seen high,
    // and idle data is unknown.
    task automatic send_burst(input int lane, input logic [63:0] beats [$]);
        @(negedge core_clk);
        while (s_axis_lane_ready[lane] !== 1'b1)
            @(negedge core_clk);
        foreach (beats[index]) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = beats[index];
            s_axis_tdest = 2'(lane);
            s_axis_tlast = index == beats.size() - 1;
            @(posedge core_clk);
            while (s_axis_tready !== 1'b1)
                @(posedge core_clk);
            s_beats++;
            @(negedge core_clk);
        end
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 64'bx;
        s_axis_tdest = 2'bx;
        s_axis_tlast = 1'bx;
    endtask

    initial begin
        logic [63:0] beats [$];
        wait (core_rst_n && core_cycle >= core_release_cycle + IDLE_CYCLES);
        for (int lane = 0; lane < 4; lane++) begin
            beats = '{{8'h00, 40'h0, 2'(lane), 16'h0E00 + 16'(lane)}};
            send_burst(lane, beats);
        end
        for (int lane = 0; lane < 4; lane++) begin
            beats = '{{8'hC1, 8'h00, 16'd56, 14'h0, 2'(lane), 16'h0E10 + 16'(lane)}};
            for (int index = 0; index < 7; index++)
                beats.push_back({$urandom, $urandom});
            send_burst(lane, beats);
        end
    end

    // OUTPUT STREAM
    // A beat counts as taken when valid and ready stand together ahead of a rising edge.
    always @(negedge core_clk) begin
        m_axis_tready = core_cycle > core_release_cycle + IDLE_CYCLES && ($urandom % 4 != 0);
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
            m_beats++;
    end

    // RING MASTER
    // One access at a time: reads of ring and core registers, counters included, and a write. ID and CTRL
    // must read their reset values.
    initial begin
        logic [31:0] requests [$];
        logic [31:0] reply;
        requests = '{{2'b01, 4'h0, 2'b00, 8'h00, 16'h0}, {2'b01, 4'h0, 2'b00, 8'h01, 16'h0},
                     {2'b10, 4'h0, 2'b00, 8'h02, 16'hA5A5}, {2'b01, 4'h0, 2'b00, 8'h10, 16'h0},
                     {2'b01, 4'h0, 2'b00, 8'h11, 16'h0}, {2'b01, 4'h0, 2'b00, 8'h12, 16'h0},
                     {2'b01, 4'h0, 2'b00, 8'h16, 16'h0}, {2'b01, 4'h0, 2'b00, 8'h15, 16'h0}};
        wait (ring_rst_n && ring_cycle >= RING_RESET_CYCLES + 30);
        foreach (requests[index]) begin
            automatic int waited = 0;
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = requests[index];
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 32'bx;
            while (!(ring_out_valid === 1'b1 && ring_out_data[31:30] == 2'b11) && waited < 40) begin
                @(negedge ring_clk);
                waited++;
            end
            reply = ring_out_data;
            if (waited == 40)
                fault($sformatf("no reply to ring request %h", requests[index]));
            else
                ring_replies++;
            if (waited < 40 && requests[index][23:16] == 8'h00 && reply[25:0] !== {2'b00, 8'h00, 16'h5254})
                fault($sformatf("ID reads %h", reply));
            if (waited < 40 && requests[index][23:16] == 8'h10 && reply[25:0] !== {2'b00, 8'h10, 16'h0000})
                fault($sformatf("CTRL reads %h after reset", reply));
        end
    end

    initial begin
        wait (core_cycle == RUN_CYCLES);
        $display("%0d core and %0d ring cycles, %0d beats in, %0d beats out, %0d ring replies", core_cycle,
                 ring_cycle, s_beats, m_beats, ring_replies);
        if (s_beats != 36 || m_beats != 8 || ring_replies != 8)
            fault("the traffic did not run");
        if (errors) begin
            $display("XCHECK FAIL %0d faults", errors);
            $error("unknown or unexpected outputs");
        end else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
