// Strip buffer ahead of the MQ encoder, from rotated bank blocks to raster pixels with their contexts.
module rot_enc_strip #(
    parameter TILE_W = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        tile_start,
    input  wire [2:0]  tile_bank,
    input  wire [1:0]  tile_rot,
    input  wire        tile_invert,
    output reg         busy,
    output reg         reads_done,

    output reg         br_valid,
    output reg  [2:0]  br_bank,
    output reg  [7:0]  br_addr,
    output reg  [1:0]  br_rot,
    input  wire        bd_valid,
    input  wire [63:0] bd_data,

    output reg         pix_valid,
    output reg         pix_value,
    output reg  [9:0]  pix_context,
    output reg         pix_last,
    input  wire        pix_take
);

    localparam integer BLOCKS = TILE_W / 8;
    localparam integer READS = BLOCKS * BLOCKS;
    localparam [4:0] BLOCK_COUNT = BLOCKS[4:0];
    localparam [7:0] LAST_READ = READS[7:0] - 8'd1;
    localparam [3:0] LAST_BLOCK = BLOCK_COUNT[3:0] - 4'd1;
    localparam [6:0] LAST_ROW = TILE_W[6:0] - 7'd1;

    reg         invert_q;

    // Row advance from the pixel former, used by the fetch and the row buffers
    wire        row_shift;
    wire [6:0]  next_row;

    // READ REQUESTS
    // Band 0 is read at tile start. Band n+1 is read once band n has moved its last row into the working rows,
    // which leaves every pending block free.
    reg  [4:0]  reads_left;
    reg  [7:0]  read_addr;

    wire        fetch_next = row_shift & (next_row[2:0] == 3'd7) & (next_row[6:3] != LAST_BLOCK);

    always @(posedge clk) begin
        if (!rst_n) begin
            reads_left <= 5'd0;
            br_valid <= 1'b0;
        end else begin
            if (tile_start | fetch_next)
                reads_left <= BLOCK_COUNT;
            else if (reads_left != 5'd0)
                reads_left <= reads_left - 5'd1;
            br_valid <= (reads_left != 5'd0);
        end
    end

    always @(posedge clk) begin
        if (tile_start) begin
            read_addr <= 8'd0;
            br_bank <= tile_bank;
            br_rot <= tile_rot;
            invert_q <= tile_invert;
        end else if (reads_left != 5'd0) begin
            read_addr <= read_addr + 8'd1;
        end
        br_addr <= read_addr;
    end

    // READ DATA
    reg         bd_valid_q;
    reg  [63:0] bd_data_q;
    reg  [3:0]  write_block;
    reg  [7:0]  arrived;
    reg         band_ready;

    // The data register is clocked only in the cycles in which read data can arrive, up to eight after a request.
    reg  [3:0]  data_window;

    always @(posedge clk) begin
        if (!rst_n) begin
            bd_valid_q <= 1'b0;
            data_window <= 4'd0;
        end else begin
            bd_valid_q <= bd_valid;
            if (br_valid)
                data_window <= 4'd8;
            else if (data_window != 4'd0)
                data_window <= data_window - 4'd1;
        end
    end

    wire data_clk;

    rot_clock_gate u_data_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (data_window != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        bd_data_q <= bd_data;
    end

    wire        band_complete = bd_valid_q & (write_block == LAST_BLOCK);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reads_done <= 1'b0;
            band_ready <= 1'b0;
        end else begin
            reads_done <= bd_valid_q & (arrived == LAST_READ);

            if (tile_start)
                busy <= 1'b1;
            else if (bd_valid_q & (arrived == LAST_READ))
                busy <= 1'b0;

            if (tile_start | (row_shift & (next_row[2:0] == 3'd0)))
                band_ready <= 1'b0;
            else if (band_complete)
                band_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (tile_start) begin
            write_block <= 4'd0;
            arrived <= 8'd0;
        end else if (bd_valid_q) begin
            write_block <= (write_block == LAST_BLOCK) ? 4'd0 : write_block + 4'd1;
            arrived <= arrived + 8'd1;
        end
    end

    // PENDING BAND
    // Each block of the next band waits in its own register, row k of the block in byte k. A row shift moves every
    // block down one byte, so byte 0 of the blocks is always the next row to be coded.
    wire [TILE_W-1:0] pending_row;

    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : pending
            reg  [63:0] rows;
            wire        block_write = bd_valid_q & (write_block == block);
            wire        block_clk;

            rot_clock_gate u_block_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (block_write | row_shift),
                .test_enable (scan_en),
                .gated_clk   (block_clk)
            );

            always @(posedge block_clk) begin
                if (block_write)
                    rows <= bd_data_q ^ {64{invert_q}};
                else
                    rows <= {8'd0, rows[63:8]};
            end

            assign pending_row[8 * block +: 8] = rows[7:0];
        end
    endgenerate

    // WORKING ROWS
    reg  [TILE_W-1:0] row_y;
    reg  [TILE_W-1:0] row_y1;
    reg  [TILE_W-1:0] row_y2;

    wire rows_clk;

    rot_clock_gate u_rows_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (row_shift),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    always @(posedge rows_clk) begin
        row_y <= pending_row;
        row_y1 <= row_y;
        row_y2 <= row_y1;
    end

    // PIXEL FORMER
    // Each working row is seen through three bytes (previous, current, next) around the pixel. A new byte is picked
    // from the row once every eight pixels, so no row-wide select is needed per pixel.
    reg         former_valid;
    reg         band_wait;
    reg  [6:0]  row;
    reg  [3:0]  column;
    reg  [2:0]  bit_index;
    reg  [4:0]  fetch_column;
    reg         above_valid;
    reg         above2_valid;

    reg  [7:0]  prev_y;
    reg  [7:0]  cur_y;
    reg  [7:0]  next_y;
    reg  [7:0]  prev_y1;
    reg  [7:0]  cur_y1;
    reg  [7:0]  next_y1;
    reg  [7:0]  prev_y2;
    reg  [7:0]  cur_y2;
    reg  [7:0]  next_y2;

    wire        load = former_valid & (~pix_valid | pix_take);
    wire        byte_end = (bit_index == 3'd7);
    wire        row_end = byte_end & (column == LAST_BLOCK);
    wire        tile_end = row_end & (row == LAST_ROW);
    wire        band_end = row_end & (row[2:0] == 3'd7);
    wire        next_byte = load & byte_end & ~row_end;
    wire        row_now = load & row_end & ~tile_end & (~band_end | band_ready);

    assign row_shift = row_now | (band_wait & band_ready);
    assign next_row = row + 7'd1;

    wire        next_above_valid = (next_row != 7'd0);
    wire        next_above2_valid = (next_row[6:1] != 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            former_valid <= 1'b0;
            band_wait <= 1'b0;
        end else if (tile_start) begin
            former_valid <= 1'b0;
            band_wait <= 1'b1;
        end else if (row_shift) begin
            former_valid <= 1'b1;
            band_wait <= 1'b0;
        end else if (load & row_end) begin
            former_valid <= 1'b0;
            band_wait <= ~tile_end;
        end
    end

    always @(posedge clk) begin
        // Row 127 at tile start, so that the first row shift gives row 0
        if (tile_start) begin
            row <= 7'h7F;
        end else if (row_shift) begin
            row <= next_row;
            above_valid <= next_above_valid;
            above2_valid <= next_above2_valid;
        end
    end

    always @(posedge clk) begin
        if (row_shift) begin
            column <= 4'd0;
            bit_index <= 3'd0;
            fetch_column <= 5'd2;
        end else if (load) begin
            bit_index <= bit_index + 3'd1;
            if (byte_end) begin
                column <= column + 4'd1;
                fetch_column <= fetch_column + 5'd1;
            end
        end
    end

    // Next byte of each working row
    reg  [7:0]  fetch_y;
    reg  [7:0]  fetch_y1;
    reg  [7:0]  fetch_y2;
    integer     k;

    always @(*) begin
        fetch_y = 8'd0;
        fetch_y1 = 8'd0;
        fetch_y2 = 8'd0;
        for (k = 0; k < BLOCKS; k = k + 1) begin
            if (fetch_column == k[4:0]) begin
                fetch_y = row_y[8 * k +: 8];
                fetch_y1 = row_y1[8 * k +: 8];
                fetch_y2 = row_y2[8 * k +: 8];
            end
        end
    end

    wire window_clk;

    rot_clock_gate u_window_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (next_byte | row_shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // At a row shift the window takes bytes 0 and 1 of the rows as they are after the shift, from the registers
    // that feed them.
    always @(posedge window_clk) begin
        if (row_shift) begin
            prev_y <= 8'd0;
            cur_y <= pending_row[7:0];
            next_y <= pending_row[15:8];
            prev_y1 <= 8'd0;
            cur_y1 <= row_y[7:0] & {8{next_above_valid}};
            next_y1 <= row_y[15:8] & {8{next_above_valid}};
            prev_y2 <= 8'd0;
            cur_y2 <= row_y1[7:0] & {8{next_above2_valid}};
            next_y2 <= row_y1[15:8] & {8{next_above2_valid}};
        end else begin
            prev_y <= cur_y;
            cur_y <= next_y;
            next_y <= fetch_y;
            prev_y1 <= cur_y1;
            cur_y1 <= next_y1;
            next_y1 <= fetch_y1 & {8{above_valid}};
            prev_y2 <= cur_y2;
            cur_y2 <= next_y2;
            next_y2 <= fetch_y2 & {8{above2_valid}};
        end
    end

    // CONTEXT, TEMPLATE 2
    wire [23:0] line_y = {next_y, cur_y, prev_y};
    wire [23:0] line_y1 = {next_y1, cur_y1, prev_y1};
    wire [23:0] line_y2 = {next_y2, cur_y2, prev_y2};

    wire [4:0]  at = {2'b00, bit_index} + 5'd8;
    wire [9:0]  template = {line_y2[at - 5'd1], line_y2[at], line_y2[at + 5'd1],
                            line_y1[at + 5'd2], line_y1[at - 5'd2], line_y1[at - 5'd1], line_y1[at],
                            line_y1[at + 5'd1], line_y[at - 5'd2], line_y[at - 5'd1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
        end else if (load) begin
            pix_valid <= 1'b1;
        end else if (pix_take) begin
            pix_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            pix_value <= line_y[at];
            pix_context <= template;
            pix_last <= tile_end;
        end
    end

endmodule
