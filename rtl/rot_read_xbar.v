// Read return from the banks to the lanes with the in-block bit rotation.
module rot_read_xbar (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    // lane reads at the port register, lane n in slice n
    input  wire [3:0]     rd_valid,
    input  wire [11:0]    rd_bank,
    input  wire [7:0]     rd_rot,

    // bank owners, bank b owned by lane n when owner[4*b+n] is set
    input  wire [31:0]    owner,

    // bank output registers, bank b in slice b
    input  wire [511:0]   bank_rdata,

    // lane read data
    output wire [3:0]     bd_valid,
    output wire [255:0]   bd_data
);

    genvar n;
    genvar i;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            wire [2:0]  bank  = rd_bank[3*n +: 3];
            wire        owned = owner[4*bank + n];

            reg         valid2;
            reg         valid3;
            reg         valid4;
            reg         hit2;
            reg         hit3;
            reg  [2:0]  bank2;
            reg  [2:0]  bank3;
            reg  [1:0]  rot2;
            reg  [1:0]  rot3;
            reg  [7:0]  select4;   // one bank, none for a read it does not own
            reg  [3:0]  rot4;

            // RETURN PIPELINE
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid2 <= 1'b0;
                    valid3 <= 1'b0;
                    valid4 <= 1'b0;
                    hit2   <= 1'b0;
                    hit3   <= 1'b0;
                    select4 <= 8'd0;
                end else begin
                    valid2 <= rd_valid[n];
                    valid3 <= valid2;
                    valid4 <= valid3;
                    hit2   <= rd_valid[n] & owned;
                    hit3   <= hit2;
                    select4 <= {7'd0, hit3} << bank3;
                end
            end

            always @(posedge clk) begin
                bank2 <= bank;
                bank3 <= bank2;
                rot2  <= rd_rot[2*n +: 2];
                rot3  <= rot2;
                rot4  <= 4'd1 << rot3;
            end

            // LANE RETURN SELECT
            reg [63:0] word;
            integer k;

            always @(*) begin
                word = 64'd0;
                for (k = 0; k < 8; k = k + 1)
                    word = word | ({64{select4[k]}} & bank_rdata[64*k +: 64]);
            end

            // BIT ROTATION
            wire [63:0] rotated;

            for (i = 0; i < 64; i = i + 1) begin : g_bit
                localparam Y = i / 8;
                localparam X = i % 8;
                assign rotated[i] = (rot4[0] & word[8*Y + X])
                                  | (rot4[1] & word[8*(7-X) + Y])
                                  | (rot4[2] & word[8*(7-Y) + (7-X)])
                                  | (rot4[3] & word[8*X + (7-Y)]);
            end

            // LANE DATA REGISTER
            wire       out_clk;
            reg        valid_q;
            reg [63:0] data_q;

            rot_clock_gate u_out_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (valid4),
                .test_enable (scan_en),
                .gated_clk   (out_clk)
            );

            always @(posedge out_clk) begin
                if (!rst_n)
                    data_q <= 64'd0;
                else
                    data_q <= rotated;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid4;
            end

            assign bd_valid[n]         = valid_q;
            assign bd_data[64*n +: 64] = data_q;
        end
    endgenerate

endmodule
