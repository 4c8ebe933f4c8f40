// Free-bank pool with bank ownership for the four lanes.
module rot_bank_alloc (
    input  wire        clk,
    input  wire        rst_n,

    // lane requests at the port register, lane n in slice n
    input  wire [3:0]  alloc_req,
    input  wire [3:0]  free_valid,
    input  wire [11:0] free_bank,

    // grants to the lanes
    output reg  [3:0]  alloc_grant,
    output reg  [11:0] alloc_bank,

    // owner table
    output reg  [7:0]  bank_free,
    output reg  [15:0] owner_lane
);

    reg  [3:0] pending;      // request waiting for its grant
    reg  [7:0] held;         // banks held, two bits a lane
    reg  [1:0] priority_lane;

    integer n;
    integer b;

    // LOWEST FREE BANK
    reg [2:0] lowest;

    always @(*) begin
        lowest = 3'd0;
        for (b = 7; b >= 0; b = b - 1)
            if (bank_free[b])
                lowest = b[2:0];
    end

    // ROUND ROBIN AMONG WAITING LANES
    reg  [3:0] eligible;
    reg  [1:0] winner;
    reg        grant_now;
    reg  [1:0] lane;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1)
            eligible[n] = pending[n] & (held[2*n +: 2] != 2'd2);

        winner    = 2'd0;
        grant_now = 1'b0;
        for (n = 3; n >= 0; n = n - 1) begin
            lane = priority_lane + n[1:0];
            if (eligible[lane]) begin
                winner    = lane;
                grant_now = |bank_free;
            end
        end
    end

    // RELEASES BY THE OWNER
    reg [3:0] release_now;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1)
            release_now[n] = free_valid[n]
                           & ~bank_free[free_bank[3*n +: 3]]
                           & (owner_lane[2*free_bank[3*n +: 3] +: 2] == n[1:0]);
    end

    // POOL STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            pending       <= 4'd0;
            held          <= 8'd0;
            priority_lane <= 2'd0;
            bank_free     <= 8'hff;
            owner_lane    <= 16'd0;
            alloc_grant   <= 4'd0;
            alloc_bank    <= 12'd0;
        end else begin
            alloc_grant <= 4'd0;

            for (n = 0; n < 4; n = n + 1) begin
                if (alloc_req[n])
                    pending[n] <= 1'b1;

                if (release_now[n]) begin
                    bank_free[free_bank[3*n +: 3]] <= 1'b1;
                    held[2*n +: 2] <= held[2*n +: 2] - 2'd1;
                end
            end

            // A release and a grant of one lane in one cycle leave its count unchanged.
            if (grant_now) begin
                pending[winner]               <= 1'b0;
                held[2*winner +: 2]           <= held[2*winner +: 2] + 2'd1 - {1'b0, release_now[winner]};
                bank_free[lowest]             <= 1'b0;
                owner_lane[2*lowest +: 2]     <= winner;
                alloc_grant[winner]           <= 1'b1;
                alloc_bank[3*winner +: 3]     <= lowest;
                priority_lane                 <= winner + 2'd1;
            end
        end
    end

    // GRANT CHECK
    always @(posedge clk) begin
        if (rst_n && grant_now)
            assert (pending[winner]);
    end

endmodule
