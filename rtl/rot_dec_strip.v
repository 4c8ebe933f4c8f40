// Pixel delay line behind the decoder that forms contexts and writes 8x8 blocks to the bank.
module rot_dec_strip #(
    parameter TILE_W = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        tile_start,
    input  wire [2:0]  tile_bank,
    output reg         tile_written,    // pulse: four cycles after the tile's last bank write

    input  wire        pixel_valid,
    input  wire        pixel_value,
    output reg  [6:0]  next_word,
    output reg         next_sel2,
    output reg         next_col1,
    output reg         next_col2,
    output wire        pixel_last,

    output reg         bw_valid,
    output reg  [2:0]  bw_bank,
    output reg  [7:0]  bw_addr,
    output reg  [63:0] bw_data
);

    localparam W      = TILE_W;
    localparam LENGTH = 7 * W + 8;      // pixel (y-7, x-7) is still held when (y, x) is decided
    localparam CHUNKS = 7;
    localparam [31:0] X_LAST = W - 1;
    localparam [31:0] X_WRAP = W - 2;
    localparam [31:0] X_NEAR = W - 3;
    localparam [31:0] X_FAR  = W - 4;
    localparam [31:0] BLOCK_LAST = (W / 8) * (W / 8) - 1;

    // DELAY LINE
    // line[k] holds the pixel decided k pixels before the one being decided. The line shifts
    // once a decision, under clock gates, and is never cleared: rows above the tile and
    // columns outside it are masked when a context is formed.
    reg  [LENGTH:1] line;
    wire [CHUNKS-1:0] line_clk;

    genvar g;
    generate
        for (g = 0; g < CHUNKS; g = g + 1) begin : g_chunk
            localparam LOW  = g * W + 1;
            localparam HIGH = (g == CHUNKS - 1) ? LENGTH : (g + 1) * W;

            rot_clock_gate u_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (pixel_valid),
                .test_enable (scan_en),
                .gated_clk   (line_clk[g])
            );

            if (g == 0) begin : g_head
                always @(posedge line_clk[g])
                    line[HIGH:LOW] <= {line[HIGH-1:LOW], pixel_value};
            end else begin : g_body
                always @(posedge line_clk[g])
                    line[HIGH:LOW] <= line[HIGH-1:LOW-1];
            end
        end
    endgenerate

    // POSITION
    reg  [6:0]  pos_x;                  // pixel being decided
    reg  [6:0]  pos_y;
    reg  [7:0]  block;

    wire        row_end = pos_x == X_LAST[6:0];

    assign pixel_last = row_end && pos_y == X_LAST[6:0];

    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            pos_x <= 7'd0;
            pos_y <= 7'd0;
        end else if (pixel_valid) begin
            pos_x <= row_end ? 7'd0 : pos_x + 7'd1;
            if (row_end)
                pos_y <= pos_y + 7'd1;
        end
    end

    // CONTEXT
    // While pixel p is decided, the context word of pixel p+2 is formed, so that it is ready
    // one decision ahead. Its rows above come from fixed taps of the line.
    wire        q_wrap  = pos_x >= X_WRAP[6:0];
    wire        q_row1  = pos_y != 7'd0 || q_wrap;
    wire        q_row2  = pos_y > 7'd1 || (pos_y == 7'd1 && q_wrap);
    wire        q_ge1   = pos_x != X_WRAP[6:0];
    wire        q_ge2   = !q_wrap;
    wire        q_le2   = pos_x != X_NEAR[6:0];
    wire        q_le3   = pos_x != X_FAR[6:0] && pos_x != X_NEAR[6:0];

    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            next_word <= 7'd0;
            next_sel2 <= 1'b0;
            next_col1 <= 1'b1;
            next_col2 <= 1'b0;
        end else if (pixel_valid) begin
            next_word <= {line[2*W-1] & q_row2 & q_ge1,
                          line[2*W-2] & q_row2,
                          line[2*W-3] & q_row2 & q_le2,
                          line[W-4]   & q_row1 & q_le3,
                          line[W]     & q_row1 & q_ge2,
                          line[W-1]   & q_row1 & q_ge1,
                          line[W-2]   & q_row1};
            next_sel2 <= line[W-3] & q_row1 & q_le2;
            next_col1 <= q_ge1;
            next_col2 <= q_ge2;
        end
    end

    // BLOCK WRITE
    // The block is complete when its bottom right pixel is decided. It is taken from the
    // line in the next cycle, before the line shifts again, and written to the bank.
    reg         block_due;
    reg  [2:0]  bank;
    reg  [2:0]  settle;                 // cycles since the tile's last write
    wire [63:0] block_pixels;

    generate
        for (g = 0; g < 64; g = g + 1) begin : g_tap
            assign block_pixels[g] = line[(7 - g / 8) * W + (7 - g % 8) + 1];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            block_due <= 1'b0;
        else
            block_due <= pixel_valid && pos_x[2:0] == 3'd7 && pos_y[2:0] == 3'd7;
    end

    always @(posedge clk) begin
        if (tile_start)
            bank <= tile_bank;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bw_valid <= 1'b0;
            bw_bank  <= 3'd0;
            bw_addr  <= 8'd0;
            block    <= 8'd0;
        end else begin
            bw_valid <= block_due;
            if (tile_start)
                block <= 8'd0;
            else if (block_due)
                block <= block + 8'd1;
            if (block_due) begin
                bw_bank <= bank;
                bw_addr <= block;
            end
        end
    end

    always @(posedge clk) begin
        if (block_due)
            bw_data <= block_pixels;
    end

    // WRITTEN
    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            settle       <= 3'd0;
            tile_written <= 1'b0;
        end else begin
            tile_written <= settle == 3'd4;
            if (bw_valid && bw_addr == BLOCK_LAST[7:0])
                settle <= 3'd1;
            else if (settle != 3'd0 && settle != 3'd5)
                settle <= settle + 3'd1;
        end
    end

endmodule
