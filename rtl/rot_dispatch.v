// Input stream dispatcher that spreads the beats over the lanes under stream and lane credits.
module rot_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // input stream
    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tdest,
    output wire [3:0]   s_axis_lane_ready,

    // beats to the lanes, lane n in slice n
    output wire [255:0] lane_data,
    output wire [3:0]   lane_valid,
    output wire [3:0]   lane_last,
    input  wire [3:0]   lane_credit
);

    localparam DEPTH        = 12;      // a burst and the credit round trip, one entry spare
    localparam READY_LIMIT  = DEPTH - 8;
    localparam LANE_CREDITS = 4'd8;
    localparam FAR_LANES    = 4'b1010; // input crosses the die

    genvar n;
    genvar i;

    // INPUT SKID BUFFER
    // A head register and a skid register behind a registered ready: a beat taken in the cycle that ready
    // falls still has a place. Ready is low whenever the skid is full, so the skid never takes a beat while
    // it holds one.
    reg         ready_q;
    reg         head_valid;
    reg  [66:0] head;           // {dest, last, data}
    reg         skid_valid;
    reg  [66:0] skid;

    wire        accept    = s_axis_tvalid & ready_q;
    wire [66:0] port_beat = {s_axis_tdest, s_axis_tlast, s_axis_tdata};
    wire [1:0]  head_dest = head[66:65];

    wire [3:0]  fifo_full;
    wire        push      = head_valid & ~fifo_full[head_dest];
    wire        head_free = ~head_valid | push;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q    <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid | accept;
                skid_valid <= skid_valid & accept;
                ready_q    <= ~(skid_valid & accept);
            end else begin
                skid_valid <= skid_valid | accept;
                ready_q    <= ~(skid_valid | accept);
            end
        end
    end

    always @(posedge clk) begin
        if (head_free)
            head <= skid_valid ? skid : port_beat;
        if (!skid_valid)
            skid <= port_beat;
    end

    assign s_axis_tready = ready_q;

    // LANES
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            wire        lane_push   = push & (head_dest == n);
            wire        lane_accept = accept & (s_axis_tdest == n);

            reg  [3:0]  count;
            reg         full;
            reg  [3:0]  wr_ptr;
            reg  [3:0]  rd_ptr;
            reg  [4:0]  held;          // beats taken from the stream and not yet sent to the lane
            reg  [3:0]  credit;
            reg         stream_ready_q;
            reg         credit_in_q;

            wire        pop = (count != 4'd0) & (credit != 4'd0);

            assign fifo_full[n] = full;

            // FIFO STORAGE
            wire [64:0] entry [0:DEPTH-1];

            for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
                wire        entry_clk;
                reg  [64:0] entry_q;

                rot_clock_gate u_entry_gate (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .enable      (lane_push & (wr_ptr == i)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_q <= head[64:0];
                end

                assign entry[i] = entry_q;
            end

            // FIFO AND CREDIT STATE
            wire [4:0] held_left = held - {4'd0, pop};

            always @(posedge clk) begin
                if (!rst_n) begin
                    count          <= 4'd0;
                    full           <= 1'b0;
                    wr_ptr         <= 4'd0;
                    rd_ptr         <= 4'd0;
                    held           <= 5'd0;
                    credit         <= LANE_CREDITS;
                    stream_ready_q <= 1'b0;
                end else begin
                    case ({lane_push, pop})
                        2'b10:   count <= count + 4'd1;
                        2'b01:   count <= count - 4'd1;
                        default: count <= count;
                    endcase
                    full           <= (full & ~pop) | (lane_push & ~pop & (count == DEPTH - 1));
                    if (lane_push)
                        wr_ptr <= (wr_ptr == DEPTH - 1) ? 4'd0 : wr_ptr + 4'd1;
                    if (pop)
                        rd_ptr <= (rd_ptr == DEPTH - 1) ? 4'd0 : rd_ptr + 4'd1;
                    held           <= held_left + {4'd0, lane_accept};
                    credit         <= credit - {3'd0, pop} + {3'd0, credit_in_q};
                    stream_ready_q <= lane_accept ? (held_left < READY_LIMIT) : (held_left <= READY_LIMIT);
                end
            end

            assign s_axis_lane_ready[n] = stream_ready_q;

            // LANE OUTPUT REGISTER
            wire        out_clk;
            reg         out_valid;
            reg  [64:0] out_beat;

            rot_clock_gate u_out_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (pop),
                .test_enable (scan_en),
                .gated_clk   (out_clk)
            );

            always @(posedge out_clk) begin
                out_beat <= entry[rd_ptr];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    out_valid <= 1'b0;
                else
                    out_valid <= pop;
            end

            // DIE CROSSING
            if (FAR_LANES[n]) begin : g_far
                wire        pipe_clk;
                reg         pipe_valid;
                reg  [64:0] pipe_beat;
                reg         credit_pipe;

                rot_clock_gate u_pipe_gate (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .enable      (out_valid),
                    .test_enable (scan_en),
                    .gated_clk   (pipe_clk)
                );

                always @(posedge pipe_clk) begin
                    pipe_beat <= out_beat;
                end

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pipe_valid  <= 1'b0;
                        credit_pipe <= 1'b0;
                        credit_in_q <= 1'b0;
                    end else begin
                        pipe_valid  <= out_valid;
                        credit_pipe <= lane_credit[n];
                        credit_in_q <= credit_pipe;
                    end
                end

                assign lane_valid[n]          = pipe_valid;
                assign lane_last[n]           = pipe_beat[64];
                assign lane_data[64*n +: 64]  = pipe_beat[63:0];
            end else begin : g_near
                always @(posedge clk) begin
                    if (!rst_n)
                        credit_in_q <= 1'b0;
                    else
                        credit_in_q <= lane_credit[n];
                end

                assign lane_valid[n]          = out_valid;
                assign lane_last[n]           = out_beat[64];
                assign lane_data[64*n +: 64]  = out_beat[63:0];
            end
        end
    endgenerate

endmodule
