// Lane control: receive buffer, header check, bank pool, tile queue and coder start.
module rot_lane_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // input stream and configuration
    input  wire [63:0] in_data,
    input  wire        in_valid,
    input  wire        in_last,
    output reg         in_credit,
    input  wire        cfg_invert,

    // bank pool
    output reg         alloc_req,
    input  wire        alloc_grant,
    input  wire [2:0]  alloc_bank,
    output reg         free_valid,
    output reg  [2:0]  free_bank,

    // decoder and its strip
    output wire [63:0] rx_data,
    output wire        rx_last,
    output wire        rx_valid,
    input  wire        rx_pop,
    output reg         dec_start,
    output reg  [11:0] dec_bytes,
    output reg         dec_head_last,
    output reg  [2:0]  dec_bank,
    input  wire        dec_busy,
    input  wire        dec_done,
    input  wire        dec_short,
    input  wire        dec_long,
    input  wire        strip_written,

    // encoder and its strip
    output reg         enc_start,       // pulse to the encoder
    output reg         fetch_start,     // pulse to the encoder's strip, not for a bad header
    output reg  [15:0] enc_number,
    output reg  [1:0]  enc_rot,
    output reg  [7:0]  enc_status,
    output reg         enc_bad,
    output reg  [2:0]  enc_bank,
    output reg         enc_invert,
    input  wire        enc_busy,
    input  wire        fetch_busy,
    input  wire        reads_done
);

    // PORT REGISTERS
    reg  [63:0] in_data_q;
    reg         in_valid_q;
    reg         in_last_q;
    reg         cfg_invert_q;
    reg         grant_q;
    reg  [2:0]  grant_bank_q;

    always @(posedge clk) begin
        in_data_q    <= in_data;
        grant_bank_q <= alloc_bank;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q   <= 1'b0;
            in_last_q    <= 1'b0;
            cfg_invert_q <= 1'b0;
            grant_q      <= 1'b0;
        end else begin
            in_valid_q   <= in_valid;
            in_last_q    <= in_last;
            cfg_invert_q <= cfg_invert;
            grant_q      <= alloc_grant;
        end
    end

    // RECEIVE BUFFER
    // Eight entries match the eight credits of the sender, so a beat always finds room.
    // Each beat is checked as a header on its way in, which keeps the check off the read side.
    wire        beat_bad = in_data_q[63:56] != 8'hC1 || in_data_q[55:48] != 8'd0 ||
                           in_data_q[47:44] != 4'd0  || in_data_q[43:32] == 12'd0 ||
                           in_data_q[31:18] != 14'd0;
    wire [65:0] entry [0:7];
    reg  [2:0]  write_ptr;
    reg  [2:0]  read_ptr;
    reg  [3:0]  fill;
    wire [7:0]  entry_clk;
    wire        head_pop;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            rot_clock_gate u_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (in_valid_q && write_ptr == g),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[g])
            );

            reg  [65:0] beat;

            always @(posedge entry_clk[g])
                beat <= {beat_bad, in_last_q, in_data_q};

            assign entry[g] = beat;
        end
    endgenerate

    assign rx_valid = fill != 4'd0;
    assign rx_last  = entry[read_ptr][64];
    assign rx_data  = entry[read_ptr][63:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            fill      <= 4'd0;
            in_credit <= 1'b0;
        end else begin
            if (in_valid_q)
                write_ptr <= write_ptr + 3'd1;
            if (head_pop)
                read_ptr <= read_ptr + 3'd1;
            fill      <= fill + {3'd0, in_valid_q} - {3'd0, head_pop};
            in_credit <= head_pop;
        end
    end

    // HEADER
    // A header is taken only while the tile queue has room, so the tile's entry never waits.
    localparam [1:0] WAIT_HEADER = 2'd0;
    localparam [1:0] DISCARD     = 2'd1;
    localparam [1:0] WAIT_BANK   = 2'd2;
    localparam [1:0] DECODE      = 2'd3;

    reg  [1:0]  state;
    reg  [15:0] number;
    reg  [1:0]  rot;
    reg         invert;
    reg         done_seen;
    reg         written_seen;
    reg         short_seen;
    reg         long_seen;
    reg         pending;                // bank request not yet granted
    reg  [1:0]  held;                   // banks granted and not yet released
    reg  [2:0]  queue_fill;

    wire        header_bad   = entry[read_ptr][65];
    wire        take_header  = state == WAIT_HEADER && rx_valid && !dec_busy && queue_fill != 3'd4;
    wire        discard_pop  = state == DISCARD && rx_valid;
    wire        request      = state == WAIT_BANK && !pending && held != 2'd2 && !alloc_req;
    wire        tile_ready   = state == DECODE && done_seen && written_seen;
    wire        bad_ready    = (take_header && header_bad && rx_last) || (discard_pop && rx_last);
    wire        push         = tile_ready || bad_ready;

    assign head_pop = rx_pop || take_header || discard_pop;

    always @(posedge clk) begin
        if (take_header) begin
            number        <= rx_data[15:0];
            rot           <= rx_data[17:16];
            invert        <= cfg_invert_q;
            dec_bytes     <= rx_data[43:32];
            dec_head_last <= rx_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= WAIT_HEADER;
            dec_start    <= 1'b0;
            done_seen    <= 1'b0;
            written_seen <= 1'b0;
            short_seen   <= 1'b0;
            long_seen    <= 1'b0;
        end else begin
            dec_start <= 1'b0;
            if (dec_done) begin
                done_seen  <= 1'b1;
                short_seen <= dec_short;
                long_seen  <= dec_long;
            end
            if (strip_written)
                written_seen <= 1'b1;
            case (state)
                WAIT_HEADER:
                    if (take_header) begin
                        if (!header_bad)
                            state <= WAIT_BANK;
                        else if (!rx_last)
                            state <= DISCARD;
                    end
                DISCARD:
                    if (discard_pop && rx_last)
                        state <= WAIT_HEADER;
                WAIT_BANK:
                    if (grant_q) begin
                        state        <= DECODE;
                        dec_start    <= 1'b1;
                        done_seen    <= 1'b0;
                        written_seen <= 1'b0;
                    end
                DECODE:
                    if (tile_ready)
                        state <= WAIT_HEADER;
            endcase
        end
    end

    // BANK POOL
    always @(posedge clk) begin
        if (grant_q)
            dec_bank <= grant_bank_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_req  <= 1'b0;
            pending    <= 1'b0;
            held       <= 2'd0;
            free_valid <= 1'b0;
            free_bank  <= 3'd0;
        end else begin
            alloc_req  <= request;
            free_valid <= reads_done;
            if (reads_done)
                free_bank <= enc_bank;
            if (alloc_req)
                pending <= 1'b1;
            else if (grant_q)
                pending <= 1'b0;
            held <= held + {1'b0, grant_q} - {1'b0, free_valid};
        end
    end

    // TILE QUEUE
    // Entry: tile number, rotation, status bits (long, short, bad), bank and invert.
    reg  [24:0] queue [0:3];
    reg  [1:0]  queue_in;
    reg  [1:0]  queue_out;
    reg  [1:0]  start_hold;             // the coders' busy outputs rise a cycle after a start
    wire [2:0]  push_status = tile_ready ? {long_seen, short_seen, 1'b0} : 3'b001;
    wire [18:0] push_header = take_header ? {rx_data[15:0], rx_data[17:16], cfg_invert_q} : {number, rot, invert};
    wire        pop         = queue_fill != 3'd0 && !enc_busy && !fetch_busy && start_hold == 2'd0;
    wire [24:0] head        = queue[queue_out];

    always @(posedge clk) begin
        if (push)
            queue[queue_in] <= {push_header[18:1], push_status, dec_bank, push_header[0]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_in    <= 2'd0;
            queue_out   <= 2'd0;
            queue_fill  <= 3'd0;
            start_hold  <= 2'd0;
            enc_start   <= 1'b0;
            fetch_start <= 1'b0;
        end else begin
            if (push)
                queue_in <= queue_in + 2'd1;
            if (pop)
                queue_out <= queue_out + 2'd1;
            queue_fill  <= queue_fill + {2'd0, push} - {2'd0, pop};
            enc_start   <= pop;
            fetch_start <= pop && !head[4];
            start_hold  <= pop ? 2'd3 : (start_hold != 2'd0 ? start_hold - 2'd1 : 2'd0);
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            enc_number <= head[24:9];
            enc_rot    <= head[8:7];
            enc_status <= {5'd0, head[6:4]};
            enc_bad    <= head[4];
            enc_bank   <= head[3:1];
            enc_invert <= head[0];
        end
    end

endmodule
