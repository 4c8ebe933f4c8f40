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

    // bank owners, bank b owned by lane n when owner[4*b+n] is set
    input  wire [31:0]    owner,

    // bank inputs, bank b in slice b
    output wire [7:0]     bank_ce,
    output wire [7:0]     bank_we,
    output wire [63:0]    bank_addr,
    output wire [511:0]   bank_wdata
);

    genvar n;
    genvar b;

    // BANK DECODE AT THE LANE PORTS
    wire [7:0] wr_target [0:3];
    wire [7:0] rd_target [0:3];

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            assign wr_target[n] = {7'd0, wr_valid[n]} << wr_bank[3*n +: 3];
            assign rd_target[n] = {7'd0, rd_valid[n]} << rd_bank[3*n +: 3];
        end
    endgenerate

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [3:0]  own = owner[4*b +: 4];

            // OWNER'S ACCESS
            // A write wins over a read of the same lane in one cycle.
            wire [3:0]  write_sel;
            wire [3:0]  read_sel;

            for (n = 0; n < 4; n = n + 1) begin : g_sel
                assign write_sel[n] = own[n] & wr_target[n][b];
                assign read_sel[n]  = own[n] & rd_target[n][b] & ~wr_target[n][b];
            end

            wire        write_hit = |write_sel;
            wire        access    = write_hit | (|read_sel);

            reg  [7:0]  addr_mux;
            reg  [63:0] wdata_mux;
            integer     k;

            always @(*) begin
                addr_mux  = 8'd0;
                wdata_mux = 64'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    addr_mux  = addr_mux  | ({8{write_sel[k]}} & wr_addr[8*k +: 8])
                                          | ({8{read_sel[k]}}  & rd_addr[8*k +: 8]);
                    wdata_mux = wdata_mux | ({64{own[k]}} & wr_data[64*k +: 64]);
                end
            end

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

            always @(posedge in_clk) begin
                addr_q  <= addr_mux;
                wdata_q <= wdata_mux;
            end

            assign bank_ce[b]             = ce_q;
            assign bank_we[b]             = we_q;
            assign bank_addr[8*b +: 8]    = addr_q;
            assign bank_wdata[64*b +: 64] = wdata_q;
        end
    endgenerate

endmodule
