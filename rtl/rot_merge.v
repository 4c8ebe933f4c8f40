// Output stream merger that interleaves the lanes' beats in round-robin order.
module rot_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // beats from the lanes, lane n in slice n
    input  wire [255:0] lane_data,
    input  wire [3:0]   lane_valid,
    input  wire [3:0]   lane_last,
    output wire [3:0]   lane_credit,

    // output stream
    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg  [1:0]   m_axis_tdest
);

    localparam DEPTH     = 8;        // the lane's credits
    localparam FAR_LANES = 4'b0101;  // output crosses the die

    genvar n;
    genvar i;

    // OUTPUT SKID BUFFER STATE
    reg         skid_valid;
    reg  [66:0] skid_beat;           // {dest, last, data}

    wire        room = ~skid_valid;

    // LANES
    wire [3:0]  ready;               // a beat waits in the lane's FIFO
    wire [3:0]  pop;
    wire [64:0] head [0:3];

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            // DIE CROSSING
            wire        in_valid;
            wire [64:0] in_beat;
            reg         credit_q;

            if (FAR_LANES[n]) begin : g_far
                wire        pipe_clk;
                reg         pipe_valid;
                reg  [64:0] pipe_beat;
                reg         credit_pipe;

                rot_clock_gate u_pipe_gate (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .enable      (lane_valid[n]),
                    .test_enable (scan_en),
                    .gated_clk   (pipe_clk)
                );

                always @(posedge pipe_clk) begin
                    pipe_beat <= {lane_last[n], lane_data[64*n +: 64]};
                end

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pipe_valid  <= 1'b0;
                        credit_pipe <= 1'b0;
                    end else begin
                        pipe_valid  <= lane_valid[n];
                        credit_pipe <= credit_q;
                    end
                end

                assign in_valid       = pipe_valid;
                assign in_beat        = pipe_beat;
                assign lane_credit[n] = credit_pipe;
            end else begin : g_near
                assign in_valid       = lane_valid[n];
                assign in_beat        = {lane_last[n], lane_data[64*n +: 64]};
                assign lane_credit[n] = credit_q;
            end

            // FIFO STORAGE
            reg  [3:0]  count;
            reg         nonempty;
            reg  [2:0]  wr_ptr;
            reg  [2:0]  rd_ptr;
            wire [64:0] entry [0:DEPTH-1];

            for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
                wire        entry_clk;
                reg  [64:0] entry_q;

                rot_clock_gate u_entry_gate (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .enable      (in_valid & (wr_ptr == i)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_q <= in_beat;
                end

                assign entry[i] = entry_q;
            end

            assign ready[n] = nonempty;
            assign head[n]  = entry[rd_ptr];

            // FIFO STATE AND CREDIT RETURN
            always @(posedge clk) begin
                if (!rst_n) begin
                    count    <= 4'd0;
                    nonempty <= 1'b0;
                    wr_ptr   <= 3'd0;
                    rd_ptr   <= 3'd0;
                    credit_q <= 1'b0;
                end else begin
                    case ({in_valid, pop[n]})
                        2'b10:   count <= count + 4'd1;
                        2'b01:   count <= count - 4'd1;
                        default: count <= count;
                    endcase
                    nonempty <= in_valid | (count > {3'd0, pop[n]});
                    wr_ptr   <= wr_ptr + {2'd0, in_valid};
                    rd_ptr   <= rd_ptr + {2'd0, pop[n]};
                    credit_q <= pop[n];
                end
            end
        end
    endgenerate

    // ROUND ROBIN PER BEAT
    reg  [3:0]  first;               // lanes after the last one served, which come first
    wire [3:0]  ahead  = ready & first;
    wire [3:0]  choice = (ahead != 4'd0) ? (ahead & ~(ahead - 4'd1)) : (ready & ~(ready - 4'd1));

    assign pop = room ? choice : 4'd0;

    always @(posedge clk) begin
        if (!rst_n)
            first <= 4'b1111;
        else if (pop != 4'd0)
            first <= ~(pop | (pop - 4'd1));
    end

    // The beat is chosen without regard to the skid, which then takes it or lets it wait in its FIFO.
    reg  [66:0] beat;
    integer     k;

    always @(*) begin
        beat = 67'd0;
        for (k = 0; k < 4; k = k + 1)
            beat = beat | ({67{choice[k]}} & {k[1:0], head[k]});
    end

    wire        push = (pop != 4'd0);

    // OUTPUT SKID BUFFER
    // The output register moves only when it is empty or taken, and a beat chosen while it is held waits in the
    // skid. m_axis_tready only selects the output register's next value.
    wire        out_free = ~m_axis_tvalid | m_axis_tready;
    wire        next_valid = skid_valid | (ready != 4'd0);
    wire [66:0] next_beat  = skid_valid ? skid_beat : beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= 64'd0;
            m_axis_tlast  <= 1'b0;
            m_axis_tdest  <= 2'd0;
            skid_valid    <= 1'b0;
        end else if (out_free) begin
            m_axis_tvalid <= next_valid;
            {m_axis_tdest, m_axis_tlast, m_axis_tdata} <= next_beat;
            skid_valid    <= 1'b0;
        end else if (push) begin
            skid_valid    <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (~skid_valid)
            skid_beat <= beat;
    end

endmodule
