// Tile bank of 256 64-bit words with its output register.
module rot_bank_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] ram_out;
    wire        out_clk;
    reg         read_done;   // word of a read on ram_out

    // SRAM
    fakeram_256x64 u_ram (
        .rd_out  (ram_out),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= ce & ~we;
    end

    rot_clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        rdata <= ram_out;
    end

endmodule
