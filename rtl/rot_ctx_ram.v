// Context state memory of one coder, with per-word valid flags and a write bypass.
module rot_ctx_ram (
    input  wire        clk,
    input  wire        rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,         // no clock gate in this wrapper
    // verilator lint_on UNUSEDSIGNAL
    input  wire        clear,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [2:0]  wr_byte,
    input  wire [7:0]  wr_value
);

    // VALID FLAGS
    reg  [127:0] word_valid;
    reg          read_valid;        // valid flag of the word read, sampled with its address
    reg  [6:0]   read_addr;

    always @(posedge clk) begin
        if (!rst_n || clear)
            word_valid <= 128'd0;
        else if (wr_en)
            word_valid[wr_addr] <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            read_valid <= 1'b0;
        else if (rd_en)
            read_valid <= word_valid[rd_addr];
    end

    always @(posedge clk) begin
        if (rd_en)
            read_addr <= rd_addr;
    end

    // BYPASS
    // The SRAM returns the old word when a write lands at or after the read edge, so the
    // written byte is kept here and merged into the word until the next read.
    reg  [7:0]   bypass_mask;
    reg  [7:0]   bypass_value;
    wire [7:0]   write_onehot = 8'd1 << wr_byte;
    wire         bypass_load  = rd_en ? (wr_en && wr_addr == rd_addr) : (wr_en && wr_addr == read_addr);

    always @(posedge clk) begin
        if (!rst_n || clear)
            bypass_mask <= 8'd0;
        else if (rd_en || bypass_load)
            bypass_mask <= bypass_load ? write_onehot : 8'd0;
    end

    always @(posedge clk) begin
        if (bypass_load)
            bypass_value <= wr_value;
    end

    // MEMORY
    // The first write to an invalid word writes all eight bytes, the others as zero.
    wire [63:0] sram_data;
    wire [63:0] write_data;
    wire [7:0]  write_mask = word_valid[wr_addr] ? write_onehot : 8'hFF;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_byte
            assign write_data[8*k +: 8] = write_onehot[k] ? wr_value : 8'h00;
            assign rd_data[8*k +: 8]    = bypass_mask[k] ? bypass_value :
                                          (read_valid ? sram_data[8*k +: 8] : 8'h00);
        end
    endgenerate

    sram_1r1w_128x64 u_sram (
        .clk        (clk),
        .rd_ce_in   (rd_en),
        .rd_addr_in (rd_addr),
        .rd_out     (sram_data),
        .wr_ce_in   (wr_en),
        .wr_addr_in (wr_addr),
        .wd_in      (write_data),
        .w_mask_in  (write_mask)
    );

    // SHADOW CHECK
    // Assertion only: a shadow of every context written since the last clear is compared
    // with each byte of rd_data while a coder may use it.
    reg  [6:0]  shadow [0:1023];
    reg         seen_next;
    reg         seen_after;
    integer     i;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            for (i = 0; i < 1024; i = i + 1)
                shadow[i] <= 7'd0;
        end else if (wr_en) begin
            shadow[{wr_addr, wr_byte}] <= wr_value[6:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            seen_next  <= 1'b0;
            seen_after <= 1'b0;
        end else begin
            seen_next  <= rd_en;
            seen_after <= seen_next && !rd_en;
        end
    end

    // Armed by the first reset, so that a random start state before reset is not judged.
    reg         armed;

    initial armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (armed && rst_n && (seen_next || seen_after)) begin
            for (i = 0; i < 8; i = i + 1)
                assert (rd_data[8*i +: 7] == shadow[{read_addr, i[2:0]}]);
        end
    end

endmodule
