// Register ring node with the ring-domain registers and the request to the core-domain registers.
module rot_ring_node (
    input  wire        clk,            // ring_clk
    input  wire        rst_n,          // synchronized ring reset, registered once more here

    // ring
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,

    // core-domain registers, held until the acknowledge has fallen
    output reg         core_req,
    output reg         core_write,
    output reg  [3:0]  core_index,     // register address less 0x10
    output reg  [3:0]  core_wdata,     // CTRL is the only writable core register
    input  wire        core_ack,
    input  wire [15:0] core_rdata,     // held by the core while core_ack is high
    input  wire        core_in_reset
);

    localparam KIND_READ   = 2'b01;
    localparam KIND_WRITE  = 2'b10;
    localparam KIND_REPLY  = 2'b11;

    localparam STATUS_DONE     = 2'b00;
    localparam STATUS_IN_RESET = 2'b01;
    localparam STATUS_NONE     = 2'b10;

    localparam ID_VALUE    = 16'h5254;
    localparam TIMEOUT     = 5'd15;    // last cycle of 16 counted from the request's arrival

    localparam IDLE      = 3'd0;
    localparam DECODE    = 3'd1;
    localparam CORE_WAIT = 3'd2;       // for the acknowledge of the previous access to fall
    localparam CORE_REQ  = 3'd3;
    localparam REPLY     = 3'd4;

    // RESET
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    // SYNCHRONIZERS
    // Both start as if the core were busy and in reset, until the real levels have passed.
    wire ack_sync;
    wire in_reset_sync;

    rot_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (clk),
        .rst_n    (reset_q),
        .async_in (core_ack),
        .sync_out (ack_sync)
    );

    rot_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_status_sync (
        .clk      (clk),
        .rst_n    (reset_q),
        .async_in (core_in_reset),
        .sync_out (in_reset_sync)
    );

    // INCOMING WORD
    wire [1:0]  in_kind    = ring_in_data[31:30];
    wire [3:0]  in_hop     = ring_in_data[29:26];
    wire        in_request = ring_in_valid & ((in_kind == KIND_READ) | (in_kind == KIND_WRITE));
    wire        for_node   = in_request & (in_hop == 4'd0);
    wire        forward    = ring_in_valid & ~for_node;
    wire [31:0] forwarded  = in_request ? {in_kind, in_hop - 4'd1, ring_in_data[25:0]} : ring_in_data;

    reg  [2:0]  state;
    wire        take = for_node & (state == IDLE);

    // REQUEST HELD
    reg         req_write;
    reg  [7:0]  req_addr;
    reg  [15:0] req_data;
    reg  [15:0] scratch;
    reg  [4:0]  timer;
    reg  [31:0] reply;

    wire        ring_reg = (req_addr[7:2] == 6'd0) & (req_addr[1:0] != 2'd3);
    wire        core_reg = (req_addr[7:4] == 4'h1) & (req_addr[3:0] <= 4'd9);

    always @(posedge clk) begin
        if (take) begin
            req_write <= (in_kind == KIND_WRITE);
            req_addr  <= ring_in_data[23:16];
            req_data  <= ring_in_data[15:0];
        end
    end

    // ACCESS
    always @(posedge clk) begin
        if (!reset_q) begin
            state      <= IDLE;
            timer      <= 5'd0;
            reply      <= 32'd0;
            scratch    <= 16'd0;
            core_req   <= 1'b0;
            core_write <= 1'b0;
            core_index <= 4'd0;
            core_wdata <= 4'd0;
        end else begin
            if (state == IDLE || state == REPLY)
                timer <= 5'd0;
            else
                timer <= timer + 5'd1;

            case (state)
                IDLE: begin
                    if (take)
                        state <= DECODE;
                end

                DECODE: begin
                    reply <= {KIND_REPLY, 4'd0, STATUS_DONE, req_addr, 16'd0};
                    if (ring_reg) begin
                        if (req_write)
                            reply[15:0] <= req_data;
                        else if (req_addr[1:0] == 2'd0)
                            reply[15:0] <= ID_VALUE;
                        else if (req_addr[1:0] == 2'd1)
                            reply[15:0] <= {15'd0, in_reset_sync};
                        else
                            reply[15:0] <= scratch;

                        if (req_write && req_addr[1:0] == 2'd2)
                            scratch <= req_data;
                        state <= REPLY;
                    end else if (core_reg) begin
                        core_write <= req_write;
                        core_index <= req_addr[3:0];
                        core_wdata <= req_data[3:0];
                        state      <= CORE_WAIT;
                    end else begin
                        reply[25:24] <= STATUS_NONE;
                        state        <= REPLY;
                    end
                end

                CORE_WAIT: begin
                    if (timer == TIMEOUT) begin
                        reply[25:24] <= STATUS_IN_RESET;
                        state        <= REPLY;
                    end else if (!ack_sync) begin
                        core_req <= 1'b1;
                        state    <= CORE_REQ;
                    end
                end

                CORE_REQ: begin
                    if (ack_sync) begin
                        reply[15:0] <= req_write ? req_data : core_rdata;
                        core_req    <= 1'b0;
                        state       <= REPLY;
                    end else if (timer == TIMEOUT) begin
                        reply[25:24] <= STATUS_IN_RESET;
                        core_req     <= 1'b0;
                        state        <= REPLY;
                    end
                end

                REPLY: begin
                    if (!forward)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // OUTGOING WORD
    // A forwarded word always leaves in the next cycle, and the reply takes the first cycle without one.
    always @(posedge clk) begin
        if (!reset_q) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 32'd0;
        end else if (forward) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= forwarded;
        end else if (state == REPLY) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= reply;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

endmodule
