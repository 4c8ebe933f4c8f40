// Buffer partition with the eight tile banks, both crossbars and the bank pool.
module rot_buffer #(
    parameter TILE_W = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out,

    // lane 0
    input  wire        l0_alloc_req,
    output wire        l0_alloc_grant,
    output wire [2:0]  l0_alloc_bank,
    input  wire        l0_free_valid,
    input  wire [2:0]  l0_free_bank,
    input  wire        l0_bw_valid,
    input  wire [2:0]  l0_bw_bank,
    input  wire [7:0]  l0_bw_addr,
    input  wire [63:0] l0_bw_data,
    input  wire        l0_br_valid,
    input  wire [2:0]  l0_br_bank,
    input  wire [7:0]  l0_br_addr,
    input  wire [1:0]  l0_br_rot,
    output wire        l0_bd_valid,
    output wire [63:0] l0_bd_data,

    // lane 1
    input  wire        l1_alloc_req,
    output wire        l1_alloc_grant,
    output wire [2:0]  l1_alloc_bank,
    input  wire        l1_free_valid,
    input  wire [2:0]  l1_free_bank,
    input  wire        l1_bw_valid,
    input  wire [2:0]  l1_bw_bank,
    input  wire [7:0]  l1_bw_addr,
    input  wire [63:0] l1_bw_data,
    input  wire        l1_br_valid,
    input  wire [2:0]  l1_br_bank,
    input  wire [7:0]  l1_br_addr,
    input  wire [1:0]  l1_br_rot,
    output wire        l1_bd_valid,
    output wire [63:0] l1_bd_data,

    // lane 2
    input  wire        l2_alloc_req,
    output wire        l2_alloc_grant,
    output wire [2:0]  l2_alloc_bank,
    input  wire        l2_free_valid,
    input  wire [2:0]  l2_free_bank,
    input  wire        l2_bw_valid,
    input  wire [2:0]  l2_bw_bank,
    input  wire [7:0]  l2_bw_addr,
    input  wire [63:0] l2_bw_data,
    input  wire        l2_br_valid,
    input  wire [2:0]  l2_br_bank,
    input  wire [7:0]  l2_br_addr,
    input  wire [1:0]  l2_br_rot,
    output wire        l2_bd_valid,
    output wire [63:0] l2_bd_data,

    // lane 3
    input  wire        l3_alloc_req,
    output wire        l3_alloc_grant,
    output wire [2:0]  l3_alloc_bank,
    input  wire        l3_free_valid,
    input  wire [2:0]  l3_free_bank,
    input  wire        l3_bw_valid,
    input  wire [2:0]  l3_bw_bank,
    input  wire [7:0]  l3_bw_addr,
    input  wire [63:0] l3_bw_data,
    input  wire        l3_br_valid,
    input  wire [2:0]  l3_br_bank,
    input  wire [7:0]  l3_br_addr,
    input  wire [1:0]  l3_br_rot,
    output wire        l3_bd_valid,
    output wire [63:0] l3_bd_data,

    output wire [7:0]  stat_free
);

    // Scan chains are stitched after placement.
    assign scan_out = 2'b00;

    // RESET
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    // LANE PORTS
    wire [3:0]     port_alloc_req  = {l3_alloc_req, l2_alloc_req, l1_alloc_req, l0_alloc_req};
    wire [3:0]     port_free_valid = {l3_free_valid, l2_free_valid, l1_free_valid, l0_free_valid};
    wire [11:0]    port_free_bank  = {l3_free_bank, l2_free_bank, l1_free_bank, l0_free_bank};
    wire [3:0]     port_bw_valid   = {l3_bw_valid, l2_bw_valid, l1_bw_valid, l0_bw_valid};
    wire [11:0]    port_bw_bank    = {l3_bw_bank, l2_bw_bank, l1_bw_bank, l0_bw_bank};
    wire [31:0]    port_bw_addr    = {l3_bw_addr, l2_bw_addr, l1_bw_addr, l0_bw_addr};
    wire [255:0]   port_bw_data    = {l3_bw_data, l2_bw_data, l1_bw_data, l0_bw_data};
    wire [3:0]     port_br_valid   = {l3_br_valid, l2_br_valid, l1_br_valid, l0_br_valid};
    wire [11:0]    port_br_bank    = {l3_br_bank, l2_br_bank, l1_br_bank, l0_br_bank};
    wire [31:0]    port_br_addr    = {l3_br_addr, l2_br_addr, l1_br_addr, l0_br_addr};
    wire [7:0]     port_br_rot     = {l3_br_rot, l2_br_rot, l1_br_rot, l0_br_rot};

    // PORT INPUT REGISTERS
    reg [3:0]   alloc_req_q;
    reg [3:0]   free_valid_q;
    reg [11:0]  free_bank_q;
    reg [3:0]   bw_valid_q;
    reg [11:0]  bw_bank_q;
    reg [31:0]  bw_addr_q;
    reg [255:0] bw_data_q;
    reg [3:0]   br_valid_q;
    reg [11:0]  br_bank_q;
    reg [31:0]  br_addr_q;
    reg [7:0]   br_rot_q;

    always @(posedge clk) begin
        if (!reset_q) begin
            alloc_req_q  <= 4'd0;
            free_valid_q <= 4'd0;
            bw_valid_q   <= 4'd0;
            br_valid_q   <= 4'd0;
        end else begin
            alloc_req_q  <= port_alloc_req;
            free_valid_q <= port_free_valid;
            bw_valid_q   <= port_bw_valid;
            br_valid_q   <= port_br_valid;
        end
    end

    always @(posedge clk) begin
        free_bank_q <= port_free_bank;
        bw_bank_q   <= port_bw_bank;
        bw_addr_q   <= port_bw_addr;
        bw_data_q   <= port_bw_data;
        br_bank_q   <= port_br_bank;
        br_addr_q   <= port_br_addr;
        br_rot_q    <= port_br_rot;
    end

    // BANK POOL
    wire [3:0]  alloc_grant;
    wire [11:0] alloc_bank;
    wire [7:0]  bank_free;
    wire [31:0] owner;

    rot_bank_alloc u_alloc (
        .clk         (clk),
        .rst_n       (reset_q),
        .alloc_req   (alloc_req_q),
        .free_valid  (free_valid_q),
        .free_bank   (free_bank_q),
        .alloc_grant (alloc_grant),
        .alloc_bank  (alloc_bank),
        .bank_free   (bank_free),
        .owner       (owner)
    );

    assign stat_free = bank_free;

    // BLOCK PERMUTATION
    wire [31:0] src_addr;

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_perm
            rot_block_perm #(
                .TILE_W (TILE_W)
            ) u_perm (
                .out_addr (br_addr_q[8*n +: 8]),
                .rot      (br_rot_q[2*n +: 2]),
                .src_addr (src_addr[8*n +: 8])
            );
        end
    endgenerate

    // WRITE CROSSBAR
    wire [7:0]   bank_ce;
    wire [7:0]   bank_we;
    wire [63:0]  bank_addr;
    wire [511:0] bank_wdata;

    rot_write_xbar u_write_xbar (
        .clk        (clk),
        .rst_n      (reset_q),
        .scan_en    (scan_en),
        .wr_valid   (bw_valid_q),
        .wr_bank    (bw_bank_q),
        .wr_addr    (bw_addr_q),
        .wr_data    (bw_data_q),
        .rd_valid   (br_valid_q),
        .rd_bank    (br_bank_q),
        .rd_addr    (src_addr),
        .owner      (owner),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata)
    );

    // BANKS
    wire [511:0] bank_rdata;

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            rot_bank_ram u_bank (
                .clk     (clk),
                .rst_n   (reset_q),
                .scan_en (scan_en),
                .ce      (bank_ce[b]),
                .we      (bank_we[b]),
                .addr    (bank_addr[8*b +: 8]),
                .wdata   (bank_wdata[64*b +: 64]),
                .rdata   (bank_rdata[64*b +: 64])
            );
        end
    endgenerate

    // READ CROSSBAR
    wire [3:0]   bd_valid;
    wire [255:0] bd_data;

    rot_read_xbar u_read_xbar (
        .clk        (clk),
        .rst_n      (reset_q),
        .scan_en    (scan_en),
        .rd_valid   (br_valid_q),
        .rd_bank    (br_bank_q),
        .rd_rot     (br_rot_q),
        .owner      (owner),
        .bank_rdata (bank_rdata),
        .bd_valid   (bd_valid),
        .bd_data    (bd_data)
    );

    // LANE OUTPUTS
    assign l0_alloc_grant = alloc_grant[0];
    assign l0_alloc_bank  = alloc_bank[2:0];
    assign l0_bd_valid    = bd_valid[0];
    assign l0_bd_data     = bd_data[63:0];

    assign l1_alloc_grant = alloc_grant[1];
    assign l1_alloc_bank  = alloc_bank[5:3];
    assign l1_bd_valid    = bd_valid[1];
    assign l1_bd_data     = bd_data[127:64];

    assign l2_alloc_grant = alloc_grant[2];
    assign l2_alloc_bank  = alloc_bank[8:6];
    assign l2_bd_valid    = bd_valid[2];
    assign l2_bd_data     = bd_data[191:128];

    assign l3_alloc_grant = alloc_grant[3];
    assign l3_alloc_bank  = alloc_bank[11:9];
    assign l3_bd_valid    = bd_valid[3];
    assign l3_bd_data     = bd_data[255:192];

endmodule
