// Source block of an output block under rotation.
module rot_block_perm #(
    parameter TILE_W = 128
) (
    input  wire [7:0] out_addr,   // R*N+C in the rotated tile
    input  wire [1:0] rot,
    output wire [7:0] src_addr
);

    localparam N = TILE_W / 8;

    wire [7:0] out_row = out_addr / N;
    wire [7:0] out_col = out_addr % N;
    wire [7:0] last    = N - 1;

    reg  [7:0] src_row;
    reg  [7:0] src_col;

    always @(*) begin
        case (rot)
            2'd0: begin
                src_row = out_row;
                src_col = out_col;
            end
            2'd1: begin
                src_row = last - out_col;
                src_col = out_row;
            end
            2'd2: begin
                src_row = last - out_row;
                src_col = last - out_col;
            end
            default: begin
                src_row = out_col;
                src_col = last - out_row;
            end
        endcase
    end

    assign src_addr = src_row * N + src_col;

endmodule
