// Core-domain registers reached from the ring node by a four-phase request and acknowledge.
module rot_core_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // from the ring node, held while ring_req is high
    input  wire        ring_req,
    input  wire        ring_write,
    input  wire [3:0]  ring_index,
    input  wire [3:0]  ring_wdata,
    output reg         ring_ack,
    output reg  [15:0] ring_rdata,     // held while ring_ack is high
    output reg         in_reset,

    // engine
    output reg  [3:0]  ctrl,
    input  wire [7:0]  stat_free,
    input  wire [3:0]  stat_done,
    input  wire [3:0]  stat_error
);

    localparam CTRL      = 4'd0;
    localparam BANK_FREE = 4'd1;
    localparam TILES     = 4'd2;       // TILES0 to TILES3
    localparam ERRORS    = 4'd6;       // ERRORS0 to ERRORS3

    genvar n;

    // STATUS
    always @(posedge clk) begin
        if (!rst_n)
            in_reset <= 1'b1;
        else
            in_reset <= 1'b0;
    end

    // REQUEST SYNCHRONIZER
    wire req_sync;

    rot_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ring_req),
        .sync_out (req_sync)
    );

    // REQUEST CAPTURE
    // The ring holds its request steady while ring_req is high, so it is taken once the synchronizer shows it.
    reg         busy;                  // captured and not yet answered
    wire        capture = req_sync & ~busy & ~ring_ack;
    wire        capture_clk;
    reg         cap_write;
    reg  [3:0]  cap_index;
    reg  [3:0]  cap_wdata;

    rot_clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        cap_write <= ring_write;
        cap_index <= ring_index;
        cap_wdata <= ring_wdata;
    end

    // ENGINE INPUTS
    reg  [7:0]  free_q;
    reg  [3:0]  done_q;
    reg  [3:0]  error_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_q  <= 8'hff;
            done_q  <= 4'd0;
            error_q <= 4'd0;
        end else begin
            free_q  <= stat_free;
            done_q  <= stat_done;
            error_q <= stat_error & stat_done;
        end
    end

    // PACKET COUNTERS
    wire [15:0] tiles  [0:3];
    wire [15:0] errors [0:3];

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_count
            wire        tiles_clk;
            wire        errors_clk;
            reg  [15:0] tiles_q;
            reg  [15:0] errors_q;

            rot_clock_gate u_tiles_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (done_q[n]),
                .test_enable (scan_en),
                .gated_clk   (tiles_clk)
            );

            rot_clock_gate u_errors_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (error_q[n]),
                .test_enable (scan_en),
                .gated_clk   (errors_clk)
            );

            always @(posedge tiles_clk) begin
                if (!rst_n)
                    tiles_q <= 16'd0;
                else
                    tiles_q <= tiles_q + 16'd1;
            end

            always @(posedge errors_clk) begin
                if (!rst_n)
                    errors_q <= 16'd0;
                else
                    errors_q <= errors_q + 16'd1;
            end

            assign tiles[n]  = tiles_q;
            assign errors[n] = errors_q;
        end
    endgenerate

    // ACCESS AND ACKNOWLEDGE
    reg [15:0] read_value;

    always @(*) begin
        case (cap_index)
            CTRL:        read_value = {12'd0, ctrl};
            BANK_FREE:   read_value = {8'd0, free_q};
            TILES:       read_value = tiles[0];
            TILES + 1:   read_value = tiles[1];
            TILES + 2:   read_value = tiles[2];
            TILES + 3:   read_value = tiles[3];
            ERRORS:      read_value = errors[0];
            ERRORS + 1:  read_value = errors[1];
            ERRORS + 2:  read_value = errors[2];
            ERRORS + 3:  read_value = errors[3];
            default:     read_value = 16'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            ring_ack <= 1'b0;
            ctrl     <= 4'd0;
        end else begin
            if (capture)
                busy <= 1'b1;

            if (busy) begin
                if (cap_write && cap_index == CTRL)
                    ctrl <= cap_wdata;
                busy     <= 1'b0;
                ring_ack <= 1'b1;
            end else if (ring_ack && !req_sync) begin
                ring_ack <= 1'b0;
            end
        end
    end

    // The read value is not cleared by reset, so that an acknowledge that the ring still sees after the core
    // has entered reset returns the value read before it.
    always @(posedge clk) begin
        if (busy)
            ring_rdata <= read_value;
    end

endmodule
