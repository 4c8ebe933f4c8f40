// Lane partition: decoder, encoder, their strip buffers and context memories, and lane control.
module rot_lane #(
    parameter TILE_W = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]  scan_in,         // chains are stitched after placement
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out,

    input  wire [63:0] in_data,
    input  wire        in_valid,
    input  wire        in_last,
    output wire        in_credit,

    output wire [63:0] out_data,
    output wire        out_valid,
    output wire        out_last,
    input  wire        out_credit,

    output wire        alloc_req,
    input  wire        alloc_grant,
    input  wire [2:0]  alloc_bank,
    output wire        free_valid,
    output wire [2:0]  free_bank,

    output wire        bw_valid,
    output wire [2:0]  bw_bank,
    output wire [7:0]  bw_addr,
    output wire [63:0] bw_data,

    output wire        br_valid,
    output wire [2:0]  br_bank,
    output wire [7:0]  br_addr,
    output wire [1:0]  br_rot,
    input  wire        bd_valid,
    input  wire [63:0] bd_data,

    input  wire        cfg_invert,
    output wire        stat_done,
    output wire        stat_error
);

    // RESET
    reg          lane_rst_n;

    always @(posedge clk)
        lane_rst_n <= rst_n;

    assign scan_out = 4'd0;

    // LANE CONTROL
    wire [63:0]  rx_data;
    wire         rx_last;
    wire         rx_valid;
    wire         rx_pop;
    wire         dec_start;
    wire [11:0]  dec_bytes;
    wire         dec_head_last;
    wire [2:0]   dec_bank;
    wire         dec_busy;
    wire         dec_done;
    wire         dec_short;
    wire         dec_long;
    wire         strip_written;
    wire         enc_start;
    wire         fetch_start;
    wire [15:0]  enc_number;
    wire [1:0]   enc_rot;
    wire [7:0]   enc_status;
    wire         enc_bad;
    wire [2:0]   enc_bank;
    wire         enc_invert;
    wire         enc_busy;
    wire         fetch_busy;
    wire         reads_done;

    rot_lane_ctrl u_ctrl (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .in_data       (in_data),
        .in_valid      (in_valid),
        .in_last       (in_last),
        .in_credit     (in_credit),
        .cfg_invert    (cfg_invert),
        .alloc_req     (alloc_req),
        .alloc_grant   (alloc_grant),
        .alloc_bank    (alloc_bank),
        .free_valid    (free_valid),
        .free_bank     (free_bank),
        .rx_data       (rx_data),
        .rx_last       (rx_last),
        .rx_valid      (rx_valid),
        .rx_pop        (rx_pop),
        .dec_start     (dec_start),
        .dec_bytes     (dec_bytes),
        .dec_head_last (dec_head_last),
        .dec_bank      (dec_bank),
        .dec_busy      (dec_busy),
        .dec_done      (dec_done),
        .dec_short     (dec_short),
        .dec_long      (dec_long),
        .strip_written (strip_written),
        .enc_start     (enc_start),
        .fetch_start   (fetch_start),
        .enc_number    (enc_number),
        .enc_rot       (enc_rot),
        .enc_status    (enc_status),
        .enc_bad       (enc_bad),
        .enc_bank      (enc_bank),
        .enc_invert    (enc_invert),
        .enc_busy      (enc_busy),
        .fetch_busy    (fetch_busy),
        .reads_done    (reads_done)
    );

    // DECODER SIDE
    wire         ctx_clear;
    wire         ctx_rd_en;
    wire [6:0]   ctx_rd_addr;
    wire [63:0]  ctx_rd_data;
    wire         ctx_wr_en;
    wire [6:0]   ctx_wr_addr;
    wire [2:0]   ctx_wr_byte;
    wire [7:0]   ctx_wr_value;
    wire [6:0]   next_word;
    wire         next_sel2;
    wire         next_col1;
    wire         next_col2;
    wire         pixel_last;
    wire         pixel_valid;
    wire         pixel_value;

    rot_mq_decoder u_decoder (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .tile_start     (dec_start),
        .tile_bytes     (dec_bytes),
        .tile_head_last (dec_head_last),
        .busy           (dec_busy),
        .tile_done      (dec_done),
        .tile_short     (dec_short),
        .tile_long      (dec_long),
        .rx_data        (rx_data),
        .rx_last        (rx_last),
        .rx_valid       (rx_valid),
        .rx_pop         (rx_pop),
        .ctx_clear      (ctx_clear),
        .ctx_rd_en      (ctx_rd_en),
        .ctx_rd_addr    (ctx_rd_addr),
        .ctx_rd_data    (ctx_rd_data),
        .ctx_wr_en      (ctx_wr_en),
        .ctx_wr_addr    (ctx_wr_addr),
        .ctx_wr_byte    (ctx_wr_byte),
        .ctx_wr_value   (ctx_wr_value),
        .next_word      (next_word),
        .next_sel2      (next_sel2),
        .next_col1      (next_col1),
        .next_col2      (next_col2),
        .pixel_last     (pixel_last),
        .pixel_valid    (pixel_valid),
        .pixel_value    (pixel_value)
    );

    rot_ctx_ram u_dec_ctx (
        .clk      (clk),
        .rst_n    (lane_rst_n),
        .scan_en  (scan_en),
        .clear    (ctx_clear),
        .rd_en    (ctx_rd_en),
        .rd_addr  (ctx_rd_addr),
        .rd_data  (ctx_rd_data),
        .wr_en    (ctx_wr_en),
        .wr_addr  (ctx_wr_addr),
        .wr_byte  (ctx_wr_byte),
        .wr_value (ctx_wr_value)
    );

    rot_dec_strip #(
        .TILE_W (TILE_W)
    ) u_dec_strip (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .tile_start   (dec_start),
        .tile_bank    (dec_bank),
        .tile_written (strip_written),
        .pixel_valid  (pixel_valid),
        .pixel_value  (pixel_value),
        .next_word    (next_word),
        .next_sel2    (next_sel2),
        .next_col1    (next_col1),
        .next_col2    (next_col2),
        .pixel_last   (pixel_last),
        .bw_valid     (bw_valid),
        .bw_bank      (bw_bank),
        .bw_addr      (bw_addr),
        .bw_data      (bw_data)
    );

    // ENCODER SIDE
    wire         pix_valid;
    wire         pix_value;
    wire [9:0]   pix_context;
    wire         pix_last;
    wire         pix_take;

    rot_enc_strip #(
        .TILE_W (TILE_W)
    ) u_enc_strip (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .tile_start  (fetch_start),
        .tile_bank   (enc_bank),
        .tile_rot    (enc_rot),
        .tile_invert (enc_invert),
        .busy        (fetch_busy),
        .reads_done  (reads_done),
        .br_valid    (br_valid),
        .br_bank     (br_bank),
        .br_addr     (br_addr),
        .br_rot      (br_rot),
        .bd_valid    (bd_valid),
        .bd_data     (bd_data),
        .pix_valid   (pix_valid),
        .pix_value   (pix_value),
        .pix_context (pix_context),
        .pix_last    (pix_last),
        .pix_take    (pix_take)
    );

    rot_mq_encoder u_encoder (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .tile_start  (enc_start),
        .tile_number (enc_number),
        .tile_rot    (enc_rot),
        .tile_status (enc_status),
        .tile_bad    (enc_bad),
        .busy        (enc_busy),
        .pix_valid   (pix_valid),
        .pix_value   (pix_value),
        .pix_context (pix_context),
        .pix_last    (pix_last),
        .pix_take    (pix_take),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_last    (out_last),
        .out_credit  (out_credit),
        .stat_done   (stat_done),
        .stat_error  (stat_error)
    );

endmodule
