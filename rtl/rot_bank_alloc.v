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

    // owner table, bank b owned by lane n when owner[4*b+n] is set
    output reg  [7:0]  bank_free,
    output reg  [31:0] owner
);

    reg  [3:0] pending;       // request waiting for its grant
    reg  [7:0] held;          // banks held, two bits a lane
    reg  [3:0] first;         // lanes after the last one granted, which come first

    integer n;
    integer b;

    // LOWEST FREE BANK
    reg  [2:0] lowest;
    reg  [7:0] lowest_onehot;

    always @(*) begin
        lowest = 3'd0;
        for (b = 7; b >= 0; b = b - 1)
            if (bank_free[b])
                lowest = b[2:0];
        lowest_onehot = bank_free & ~(bank_free - 8'd1);
    end

    // ROUND ROBIN AMONG WAITING LANES
    reg  [3:0] eligible;
    reg  [3:0] ahead;         // eligible lanes at or after the first
    reg  [3:0] choice;
    reg  [3:0] grant;         // one-hot, or none

    always @(*) begin
        for (n = 0; n < 4; n = n + 1)
            eligible[n] = pending[n] & ~held[2*n+1];
        ahead  = eligible & first;
        choice = (ahead != 4'd0) ? (ahead & ~(ahead - 4'd1)) : (eligible & ~(eligible - 4'd1));
        grant  = (bank_free != 8'd0) ? choice : 4'd0;
    end

    // RELEASES BY THE OWNER
    reg [3:0] release_now;
    reg [7:0] release_bank;

    always @(*) begin
        release_bank = 8'd0;
        for (n = 0; n < 4; n = n + 1) begin
            release_now[n] = free_valid[n] & owner[4*free_bank[3*n +: 3] + n];
            if (release_now[n])
                release_bank[free_bank[3*n +: 3]] = 1'b1;
        end
    end

    // POOL STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 4'd0;
            held        <= 8'd0;
            first       <= 4'b1111;
            bank_free   <= 8'hff;
            owner       <= 32'd0;
            alloc_grant <= 4'd0;
            alloc_bank  <= 12'd0;
        end else begin
            alloc_grant <= grant;

            for (n = 0; n < 4; n = n + 1) begin
                // A second request before the grant is ignored.
                pending[n] <= (pending[n] | alloc_req[n]) & ~grant[n];

                case ({grant[n], release_now[n]})
                    2'b10:   held[2*n +: 2] <= held[2*n +: 2] + 2'd1;
                    2'b01:   held[2*n +: 2] <= held[2*n +: 2] - 2'd1;
                    default: held[2*n +: 2] <= held[2*n +: 2];
                endcase

                if (grant[n])
                    alloc_bank[3*n +: 3] <= lowest;
            end

            for (b = 0; b < 8; b = b + 1) begin
                if (grant != 4'd0 && lowest_onehot[b]) begin
                    bank_free[b]     <= 1'b0;
                    owner[4*b +: 4]  <= grant;
                end else if (release_bank[b]) begin
                    bank_free[b]     <= 1'b1;
                    owner[4*b +: 4]  <= 4'd0;
                end
            end

            if (grant != 4'd0)
                first <= ~(grant | (grant - 4'd1));
        end
    end

    // GRANT CHECK
    always @(posedge clk) begin
        if (rst_n && grant != 4'd0)
            assert ((grant & ~pending) == 4'd0);
    end

endmodule
