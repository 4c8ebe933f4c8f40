// Bank input registers with the per-bank choice of the owning lane's access.
module rot_write_xbar (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    // lane accesses, lane n in slice n
    input  wire [3:0]     wr_valid,
    input  wire [11:0]    wr_bank,
    input  wire [31:0]    wr_addr,
    input  wire [255:0]   wr_data,
    input  wire [3:0]     rd_valid,
    input  wire [11:0]    rd_bank,
    input  wire [31:0]    rd_addr,    // source block, already permuted

    // bank owners
    input  wire [7:0]     bank_free,
    input  wire [15:0]    owner_lane,

    // bank inputs, bank b in slice b
    output wire [7:0]     bank_ce,
    output wire [7:0]     bank_we,
    output wire [63:0]    bank_addr,
    output wire [511:0]   bank_wdata
);

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [1:0]  lane = owner_lane[2*b +: 2];

            // OWNER'S ACCESS
            wire        write_hit = ~bank_free[b] & wr_valid[lane] & (wr_bank[3*lane +: 3] == b);
            wire        read_hit  = ~bank_free[b] & rd_valid[lane] & (rd_bank[3*lane +: 3] == b);
            wire        access    = write_hit | read_hit;

            wire        in_clk;
            reg         ce_q;
            reg         we_q;
            reg  [7:0]  addr_q;
            reg  [63:0] wdata_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ce_q <= 1'b0;
                    we_q <= 1'b0;
                end else begin
                    ce_q <= access;
                    we_q <= write_hit;
                end
            end

            // BANK INPUT REGISTER
            rot_clock_gate u_in_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (access),
                .test_enable (scan_en),
                .gated_clk   (in_clk)
            );

            // A write wins over a read of the same lane in one cycle.
            always @(posedge in_clk) begin
                addr_q  <= write_hit ? wr_addr[8*lane +: 8] : rd_addr[8*lane +: 8];
                wdata_q <= wr_data[64*lane +: 64];
            end

            assign bank_ce[b]             = ce_q;
            assign bank_we[b]             = we_q;
            assign bank_addr[8*b +: 8]    = addr_q;
            assign bank_wdata[64*b +: 64] = wdata_q;
        end
    endgenerate

endmodule
