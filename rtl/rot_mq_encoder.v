// MQ encoder of one lane, with byte output, flush and the output packetizer.
module rot_mq_encoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        tile_start,
    input  wire [15:0] tile_number,
    input  wire [1:0]  tile_rot,
    input  wire [7:0]  tile_status,
    input  wire        tile_bad,
    output reg         busy,

    input  wire        pix_valid,
    input  wire        pix_value,
    input  wire [9:0]  pix_context,
    input  wire        pix_last,
    output wire        pix_take,

    output reg  [63:0] out_data,
    output reg         out_valid,
    output reg         out_last,
    input  wire        out_credit,
    output reg         stat_done,
    output reg         stat_error
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_CODE  = 3'd1;
    localparam STATE_FLUSH = 3'd2;
    localparam STATE_DRAIN = 3'd3;
    localparam STATE_TAIL  = 3'd4;

    localparam [7:0] HEADER_TAG  = 8'hC2;
    localparam [7:0] TRAILER_TAG = 8'hC3;

    reg  [2:0]  state;
    reg  [15:0] number_q;
    reg  [1:0]  rot_q;
    reg  [7:0]  status_q;
    reg         header_pending;
    reg         ctx_clear;

    wire        tile_accept = tile_start & (state == STATE_IDLE);

    // Packetizer and engine state used ahead of their sections
    reg  [3:0]  credits;
    reg         credit_return;
    reg         acc_full;
    reg  [2:0]  acc_lane;
    reg  [15:0] byte_count;
    reg         emit_valid;
    reg  [7:0]  emit_byte;
    reg         tail_done;
    reg  [2:0]  fifo_count;

    // CONTEXT RAM
    wire [63:0] ctx_word;
    wire        ctx_write;
    reg  [7:0]  write_value;
    reg         cur_value;
    reg  [9:0]  cur_context;
    reg         cur_last;

    rot_ctx_ram u_ctx_ram (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .clear    (ctx_clear),
        .rd_en    (pix_take),
        .rd_addr  (pix_context[9:3]),
        .rd_data  (ctx_word),
        .wr_en    (ctx_write),
        .wr_addr  (cur_context[9:3]),
        .wr_byte  (cur_context[2:0]),
        .wr_value (write_value)
    );

    // DECISION SEQUENCE
    // A decision takes a read cycle, a select cycle and cycles A and B. The next context is known ahead, so in steady
    // state the read of decision k+1 falls in cycle A of decision k and its select in cycle B, which keeps the SRAM
    // access out of cycle A. After a stall the sequence starts again from its read.
    reg         phase_select;
    reg         phase_a;
    reg         phase_b;
    reg         last_taken;
    reg         next_value;
    reg  [9:0]  next_context;
    reg         next_last;

    wire        decision_ready = (state == STATE_CODE) & ~ctx_clear & ~last_taken & pix_valid & (fifo_count <= 3'd2)
                                 & ~phase_select;

    assign pix_take = decision_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_select <= 1'b0;
            phase_a <= 1'b0;
            phase_b <= 1'b0;
            last_taken <= 1'b0;
        end else begin
            phase_select <= decision_ready;
            phase_a <= phase_select;
            phase_b <= phase_a;
            if (tile_accept)
                last_taken <= 1'b0;
            else if (decision_ready & pix_last)
                last_taken <= 1'b1;
        end
    end

    wire take_clk;

    rot_clock_gate u_take_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (decision_ready),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        next_value <= pix_value;
        next_context <= pix_context;
        next_last <= pix_last;
    end

    // SELECT CYCLE
    // The word was read before the write of the decision now in cycle B, so that write is merged here when it is to
    // the same context.
    wire [6:0]  word_state = ctx_word[8 * next_context[2:0] +: 7];
    wire        same_context = (next_context == cur_context);
    reg  [6:0]  state_q;

    wire select_clk;

    rot_clock_gate u_select_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase_select),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        if (ctx_write & same_context)
            state_q <= write_value[6:0];
        else
            state_q <= word_state;
        cur_value <= next_value;
        cur_context <= next_context;
        cur_last <= next_last;
    end

    // CYCLE A: STATE AND PROBABILITY TABLE
    wire        ctx_mps = state_q[6];
    wire [5:0]  ctx_index = state_q[5:0];

    // Qe, Qe shifted to its leading one, that shift, NMPS, NLPS, SWITCH (ITU-T T.88, Table E.1)
    reg  [48:0] qe_row;

    always @(*) begin
        case (ctx_index)
            6'd0 : qe_row = {16'h5601, 16'hAC02, 4'd1 , 6'd1 , 6'd1 , 1'b1};
            6'd1 : qe_row = {16'h3401, 16'hD004, 4'd2 , 6'd2 , 6'd6 , 1'b0};
            6'd2 : qe_row = {16'h1801, 16'hC008, 4'd3 , 6'd3 , 6'd9 , 1'b0};
            6'd3 : qe_row = {16'h0AC1, 16'hAC10, 4'd4 , 6'd4 , 6'd12, 1'b0};
            6'd4 : qe_row = {16'h0521, 16'hA420, 4'd5 , 6'd5 , 6'd29, 1'b0};
            6'd5 : qe_row = {16'h0221, 16'h8840, 4'd6 , 6'd38, 6'd33, 1'b0};
            6'd6 : qe_row = {16'h5601, 16'hAC02, 4'd1 , 6'd7 , 6'd6 , 1'b1};
            6'd7 : qe_row = {16'h5401, 16'hA802, 4'd1 , 6'd8 , 6'd14, 1'b0};
            6'd8 : qe_row = {16'h4801, 16'h9002, 4'd1 , 6'd9 , 6'd14, 1'b0};
            6'd9 : qe_row = {16'h3801, 16'hE004, 4'd2 , 6'd10, 6'd14, 1'b0};
            6'd10: qe_row = {16'h3001, 16'hC004, 4'd2 , 6'd11, 6'd17, 1'b0};
            6'd11: qe_row = {16'h2401, 16'h9004, 4'd2 , 6'd12, 6'd18, 1'b0};
            6'd12: qe_row = {16'h1C01, 16'hE008, 4'd3 , 6'd13, 6'd20, 1'b0};
            6'd13: qe_row = {16'h1601, 16'hB008, 4'd3 , 6'd29, 6'd21, 1'b0};
            6'd14: qe_row = {16'h5601, 16'hAC02, 4'd1 , 6'd15, 6'd14, 1'b1};
            6'd15: qe_row = {16'h5401, 16'hA802, 4'd1 , 6'd16, 6'd14, 1'b0};
            6'd16: qe_row = {16'h5101, 16'hA202, 4'd1 , 6'd17, 6'd15, 1'b0};
            6'd17: qe_row = {16'h4801, 16'h9002, 4'd1 , 6'd18, 6'd16, 1'b0};
            6'd18: qe_row = {16'h3801, 16'hE004, 4'd2 , 6'd19, 6'd17, 1'b0};
            6'd19: qe_row = {16'h3401, 16'hD004, 4'd2 , 6'd20, 6'd18, 1'b0};
            6'd20: qe_row = {16'h3001, 16'hC004, 4'd2 , 6'd21, 6'd19, 1'b0};
            6'd21: qe_row = {16'h2801, 16'hA004, 4'd2 , 6'd22, 6'd19, 1'b0};
            6'd22: qe_row = {16'h2401, 16'h9004, 4'd2 , 6'd23, 6'd20, 1'b0};
            6'd23: qe_row = {16'h2201, 16'h8804, 4'd2 , 6'd24, 6'd21, 1'b0};
            6'd24: qe_row = {16'h1C01, 16'hE008, 4'd3 , 6'd25, 6'd22, 1'b0};
            6'd25: qe_row = {16'h1801, 16'hC008, 4'd3 , 6'd26, 6'd23, 1'b0};
            6'd26: qe_row = {16'h1601, 16'hB008, 4'd3 , 6'd27, 6'd24, 1'b0};
            6'd27: qe_row = {16'h1401, 16'hA008, 4'd3 , 6'd28, 6'd25, 1'b0};
            6'd28: qe_row = {16'h1201, 16'h9008, 4'd3 , 6'd29, 6'd26, 1'b0};
            6'd29: qe_row = {16'h1101, 16'h8808, 4'd3 , 6'd30, 6'd27, 1'b0};
            6'd30: qe_row = {16'h0AC1, 16'hAC10, 4'd4 , 6'd31, 6'd28, 1'b0};
            6'd31: qe_row = {16'h09C1, 16'h9C10, 4'd4 , 6'd32, 6'd29, 1'b0};
            6'd32: qe_row = {16'h08A1, 16'h8A10, 4'd4 , 6'd33, 6'd30, 1'b0};
            6'd33: qe_row = {16'h0521, 16'hA420, 4'd5 , 6'd34, 6'd31, 1'b0};
            6'd34: qe_row = {16'h0441, 16'h8820, 4'd5 , 6'd35, 6'd32, 1'b0};
            6'd35: qe_row = {16'h02A1, 16'hA840, 4'd6 , 6'd36, 6'd33, 1'b0};
            6'd36: qe_row = {16'h0221, 16'h8840, 4'd6 , 6'd37, 6'd34, 1'b0};
            6'd37: qe_row = {16'h0141, 16'hA080, 4'd7 , 6'd38, 6'd35, 1'b0};
            6'd38: qe_row = {16'h0111, 16'h8880, 4'd7 , 6'd39, 6'd36, 1'b0};
            6'd39: qe_row = {16'h0085, 16'h8500, 4'd8 , 6'd40, 6'd37, 1'b0};
            6'd40: qe_row = {16'h0049, 16'h9200, 4'd9 , 6'd41, 6'd38, 1'b0};
            6'd41: qe_row = {16'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0};
            6'd42: qe_row = {16'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0};
            6'd43: qe_row = {16'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0};
            6'd44: qe_row = {16'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0};
            6'd45: qe_row = {16'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0};
            default: qe_row = {16'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
        endcase
    end

    wire [15:0] qe_row_qe = qe_row[48:33];
    wire [15:0] qe_row_norm = qe_row[32:17];
    wire [3:0]  qe_row_shift = qe_row[16:13];
    wire [5:0]  qe_row_nmps = qe_row[12:7];
    wire [5:0]  qe_row_nlps = qe_row[6:1];
    wire        qe_row_switch = qe_row[0];
    wire        qe_row_lps = cur_value ^ ctx_mps;

    // A is known in cycle A, and only four values of Qe exceed 0x4000. Against those the two comparisons that
    // cycle B would otherwise wait for are made here with constants: A < 2 Qe (exchange) and A - Qe < 0x4000
    // (renormalization by two).
    reg  [15:0] coder_a;
    reg         qe_row_below;
    reg         qe_row_two_shifts;

    always @(*) begin
        case (ctx_index)
            6'd0, 6'd6, 6'd14, 6'd46: begin
                qe_row_below = (coder_a < 16'hAC02);
                qe_row_two_shifts = (coder_a < 16'h9601);
            end
            6'd7, 6'd15: begin
                qe_row_below = (coder_a < 16'hA802);
                qe_row_two_shifts = (coder_a < 16'h9401);
            end
            6'd16: begin
                qe_row_below = (coder_a < 16'hA202);
                qe_row_two_shifts = (coder_a < 16'h9101);
            end
            6'd8, 6'd17: begin
                qe_row_below = (coder_a < 16'h9002);
                qe_row_two_shifts = (coder_a < 16'h8801);
            end
            default: begin
                qe_row_below = 1'b0;
                qe_row_two_shifts = 1'b0;
            end
        endcase
    end

    reg  [15:0] qe;
    reg  [15:0] qe_norm;
    reg  [3:0]  qe_shift;
    reg  [5:0]  nmps;
    reg  [5:0]  nlps;
    reg         switch_mps;
    reg         mps;
    reg         lps;
    reg         below;
    reg         two_shifts;

    wire a_clk;

    rot_clock_gate u_a_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase_a),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        qe <= qe_row_qe;
        qe_norm <= qe_row_norm;
        qe_shift <= qe_row_shift;
        nmps <= qe_row_nmps;
        nlps <= qe_row_nlps;
        switch_mps <= qe_row_switch;
        mps <= ctx_mps;
        lps <= qe_row_lps;
        below <= qe_row_below;
        two_shifts <= qe_row_two_shifts;
    end

    // CYCLE B: INTERVAL, CODE REGISTER AND RENORMALIZATION
    // A is at least 0x8000 and Qe at most 0x5601, so A - Qe needs a shift of at most two.
    reg  [15:0] coder_c;

    // Sum with carry in and out, as a parallel-prefix adder. Written out so that synthesis keeps a logarithmic
    // carry path in place of the ripple adder that it otherwise picks for the loop.
    function [16:0] prefix_add;
        input [15:0] x;
        input [15:0] y;
        input        carry_in;
        reg   [16:0] generate_bits;
        reg   [16:0] propagate_bits;
        reg   [15:0] half_sum;
        integer      span;
        integer      i;
        begin
            generate_bits = {x & y, carry_in};
            propagate_bits = {x ^ y, 1'b0};
            half_sum = x ^ y;
            for (span = 1; span < 17; span = span * 2) begin
                for (i = 16; i >= span; i = i - 1) begin
                    generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
                    propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
                end
            end
            prefix_add = {generate_bits[16], half_sum ^ generate_bits[15:0]};
        end
    endfunction

    wire [15:0] diff;
    wire        diff_carry_unused;

    assign {diff_carry_unused, diff} = prefix_add(coder_a, ~qe, 1'b1);
    wire        exchange = below ^ lps;
    wire        no_shift = diff[15];
    wire [16:0] sum = prefix_add(coder_c, qe, 1'b0);
    wire [1:0]  diff_shift = no_shift ? 2'd0 : (two_shifts ? 2'd2 : 2'd1);

    wire [15:0] a_next = exchange ? qe_norm : (diff << diff_shift);
    wire [15:0] c_next = exchange ? (coder_c << qe_shift) : (sum[15:0] << diff_shift);

    assign ctx_write = phase_b & (lps | ~no_shift);

    always @(*) begin
        if (lps)
            write_value = {1'b0, mps ^ switch_mps, nlps};
        else
            write_value = {1'b0, mps, nmps};
    end

    // Byte-out work of one decision: carry into the bits above C, number of bits moved up, C before the shift
    wire [22:0] decision_work = {1'b0, ~exchange & sum[16], exchange ? {1'b0, qe_shift} : {3'b000, diff_shift},
                                 exchange ? coder_c : sum[15:0]};

    wire b_clk;

    rot_clock_gate u_b_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase_b | tile_accept),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    // INITENC
    always @(posedge b_clk) begin
        if (phase_b) begin
            coder_a <= a_next;
            coder_c <= c_next;
        end else begin
            coder_a <= 16'h8000;
            coder_c <= 16'h0000;
        end
    end

    // SETBITS
    // C | 0xFFFF, less 0x8000 unless C + A carries out of bit 15. The bits above C are not touched.
    wire        flush_over = (coder_c > ~coder_a);
    wire [15:0] flush_word = flush_over ? 16'hFFFF : 16'h7FFF;

    // A flush qe_row moves CT bits twice, with zeros after its 16 bits.
    wire [22:0] flush_work = {1'b1, 1'b0, 5'd31, flush_word};

    // BYTE-OUT QUEUE
    reg  [1:0]  fifo_write;
    reg  [1:0]  fifo_read;

    wire        flush_push = (state == STATE_FLUSH) & (fifo_count != 3'd4);
    wire        fifo_push = phase_b | flush_push;
    wire [22:0] fifo_in = phase_b ? decision_work : flush_work;
    wire        fifo_pop;

    wire [22:0] fifo_head;
    wire [22:0] fifo_slot_0;
    wire [22:0] fifo_slot_1;
    wire [22:0] fifo_slot_2;
    wire [22:0] fifo_slot_3;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : queue
            reg  [22:0] work;
            wire        slot_clk;

            rot_clock_gate u_slot_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (fifo_push & (fifo_write == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                work <= fifo_in;
            end
        end
    endgenerate

    assign fifo_slot_0 = queue[0].work;
    assign fifo_slot_1 = queue[1].work;
    assign fifo_slot_2 = queue[2].work;
    assign fifo_slot_3 = queue[3].work;
    assign fifo_head = fifo_read[1] ? (fifo_read[0] ? fifo_slot_3 : fifo_slot_2)
                                    : (fifo_read[0] ? fifo_slot_1 : fifo_slot_0);

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 2'd0;
            fifo_read <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push)
                fifo_write <= fifo_write + 2'd1;
            if (fifo_pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
        end
    end

    // BYTE-OUT ENGINE
    // One step a cycle moves C up by min(CT, bits left) and runs BYTEOUT when CT reaches 0. The engine keeps the bits
    // of C above bit 15 (bits 27:16 of the register in ITU-T T.88, Annex E), so the carry never enters the loop.
    // A work's carry is added as it is taken from the queue when the engine is idle, which is the usual case, and
    // otherwise in a step of its own, so that no increment lies before the shift.
    reg         work_valid;
    reg         work_flush;
    reg         work_carry;
    reg  [4:0]  work_bits;
    reg  [15:0] work_word;
    reg         work_second;
    reg  [3:0]  work_move;      // bits moved by the next step
    reg         work_reach;     // the next step ends with BYTEOUT
    reg         work_done;      // the next step ends the work
    reg  [11:0] c_high;
    reg  [3:0]  ct;
    reg  [7:0]  b;
    reg         b_before_start;
    reg  [1:0]  tail;

    wire        acc_accept;
    wire        emit_free = ~emit_valid | ~acc_full;

    wire        step = work_valid & emit_free;
    wire        carry_step = step & work_carry;
    wire        shift_step = step & ~work_carry;
    wire        byte_out = shift_step & work_reach;
    wire [27:0] moved = {c_high, work_word} << work_move;
    wire [11:0] c_high_moved = moved[27:16];
    wire        carry_out = c_high_moved[11];
    wire        b_full = (b == 8'hFF);
    wire        b_near_full = (b == 8'hFE);
    wire        stuff = b_full | (carry_out & b_near_full);

    assign fifo_pop = (fifo_count != 3'd0) & (~work_valid | (shift_step & work_done));
    wire        idle_pop = fifo_pop & ~work_valid;

    // Plan of the next step
    // The move, BYTEOUT and end of the next step are registered. CT after this cycle is one of three values (CT kept
    // or reduced, 7 after a stuffed byte, 8 otherwise), so all three plans are made and the late stuffing choice
    // picks one.
    wire [3:0]  ct_kept = (shift_step & ~work_reach) ? ct - work_move : ct;
    wire        next_flush = fifo_pop ? fifo_head[22] : work_flush;
    wire        next_second = ~fifo_pop & (work_second | shift_step);
    wire [4:0]  next_bits = fifo_pop ? fifo_head[20:16] : (shift_step ? work_bits - {1'b0, work_move} : work_bits);

    wire        reach_kept = next_flush | (next_bits >= {1'b0, ct_kept});
    wire        reach_seven = next_flush | (next_bits >= 5'd7);
    wire        reach_eight = next_flush | (next_bits >= 5'd8);
    wire [3:0]  move_kept = reach_kept ? ct_kept : next_bits[3:0];
    wire [3:0]  move_seven = reach_seven ? 4'd7 : next_bits[3:0];
    wire [3:0]  move_eight = reach_eight ? 4'd8 : next_bits[3:0];
    wire        done_kept = next_flush ? next_second : (~reach_kept | (next_bits == {1'b0, ct_kept}));
    wire        done_seven = next_flush ? next_second : (~reach_seven | (next_bits == 5'd7));
    wire        done_eight = next_flush ? next_second : (~reach_eight | (next_bits == 5'd8));

    always @(posedge clk) begin
        if (!rst_n) begin
            work_valid <= 1'b0;
        end else if (fifo_pop) begin
            work_valid <= 1'b1;
        end else if (shift_step & work_done) begin
            work_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            work_flush <= fifo_head[22];
            work_carry <= fifo_head[21] & ~idle_pop;
            work_bits <= fifo_head[20:16];
            work_word <= fifo_head[15:0];
            work_second <= 1'b0;
        end else if (carry_step) begin
            work_carry <= 1'b0;
        end else if (shift_step) begin
            work_bits <= work_bits - {1'b0, work_move};
            work_word <= moved[15:0];
            work_second <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop | shift_step) begin
            if (!byte_out) begin
                work_move <= move_kept;
                work_reach <= reach_kept;
                work_done <= done_kept;
            end else if (stuff) begin
                work_move <= move_seven;
                work_reach <= reach_seven;
                work_done <= done_seven;
            end else begin
                work_move <= move_eight;
                work_reach <= reach_eight;
                work_done <= done_eight;
            end
        end
    end

    // BYTEOUT AND END MARKER
    // The byte register b takes the carry; a byte after 0xFF holds seven bits. The first byte out is the one before
    // the code and is dropped.
    wire        tail_step = (tail != 2'd0) & emit_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 2'd0;
            tail_done <= 1'b0;
            emit_valid <= 1'b0;
        end else begin
            if (tile_accept)
                tail_done <= 1'b0;

            if (byte_out) begin
                emit_valid <= ~b_before_start;
            end else if (tail_step) begin
                emit_valid <= (tail != 2'd1) | ~b_full;
            end else if (acc_accept) begin
                emit_valid <= 1'b0;
            end

            if (shift_step & work_flush & work_done)
                tail <= 2'd1;
            else if (tail_step)
                tail <= tail + 2'd1;

            if (tail_step & (tail == 2'd3))
                tail_done <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (tile_accept) begin
            c_high <= 12'd0;
            ct <= 4'd12;
            b <= 8'd0;
            b_before_start <= 1'b1;
        end else if (idle_pop) begin
            c_high <= c_high + {11'd0, fifo_head[21]};
        end else if (carry_step) begin
            c_high <= c_high + 12'd1;
        end else if (shift_step) begin
            if (!work_reach) begin
                c_high <= c_high_moved;
                ct <= ct_kept;
            end else if (stuff) begin
                c_high <= {8'd0, c_high_moved[3:0]};
                ct <= 4'd7;
                b <= {c_high_moved[11] & b_full, c_high_moved[10:4]};
                b_before_start <= 1'b0;
            end else begin
                c_high <= {9'd0, c_high_moved[2:0]};
                ct <= 4'd8;
                b <= c_high_moved[10:3];
                b_before_start <= 1'b0;
            end
        end else if (tail_step) begin
            b <= (tail == 2'd2) ? 8'hAC : 8'hFF;
        end
    end

    // The carry into b is passed on with the byte and added in the packetizer, so that no increment follows the
    // shift in this cycle.
    reg         emit_carry;

    always @(posedge clk) begin
        if (byte_out | tail_step) begin
            emit_byte <= b;
            emit_carry <= byte_out & carry_out & ~b_full;
        end
    end

    wire [7:0]  code_next = emit_byte + {7'd0, emit_carry};

    // PACKETIZER
    // Code bytes fill a beat from the lowest byte lane; the last beat of a tile is padded with zeros.
    wire        send_header = header_pending & (credits != 4'd0);
    wire        send_full = ~header_pending & acc_full & (credits != 4'd0);
    wire        drained = (state == STATE_DRAIN) & tail_done & ~emit_valid & ~acc_full;
    wire        send_partial = drained & (acc_lane != 3'd0) & (credits != 4'd0);
    wire        send_trailer = (state == STATE_TAIL) & ~header_pending & (credits != 4'd0);
    wire        send = send_header | send_full | send_partial | send_trailer;

    // A full beat waits for its send before the next byte enters, which keeps the credit out of the engine's step.
    assign acc_accept = emit_valid & ~acc_full;

    wire [63:0] acc_word;
    wire [63:0] acc_mask;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : packer
            reg  [7:0] code_byte;
            wire       lane_clk;

            rot_clock_gate u_lane_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (acc_accept & (acc_lane == lane)),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                code_byte <= code_next;
            end

            assign acc_word[8 * lane +: 8] = code_byte;
            assign acc_mask[8 * lane +: 8] = {8{acc_full | (acc_lane > lane)}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_full <= 1'b0;
            acc_lane <= 3'd0;
        end else if (tile_accept) begin
            acc_full <= 1'b0;
            acc_lane <= 3'd0;
        end else begin
            if (acc_accept)
                acc_lane <= acc_lane + 3'd1;
            else if (send_partial)
                acc_lane <= 3'd0;

            if (acc_accept & (acc_lane == 3'd7))
                acc_full <= 1'b1;
            else if (send_full)
                acc_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (tile_accept)
            byte_count <= 16'd0;
        else if (acc_accept)
            byte_count <= byte_count + 16'd1;
    end

    // OUTPUT REGISTERS
    wire [63:0] header_word = {HEADER_TAG, 38'd0, rot_q, number_q};
    wire [63:0] trailer_word = {TRAILER_TAG, 8'd0, byte_count, 8'd0, status_q, number_q};

    wire out_clk;

    rot_clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (send_header)
            out_data <= header_word;
        else if (send_trailer)
            out_data <= trailer_word;
        else
            out_data <= acc_word & acc_mask;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            stat_done <= 1'b0;
            stat_error <= 1'b0;
            credit_return <= 1'b0;
            credits <= 4'd8;
        end else begin
            out_valid <= send;
            out_last <= send_trailer;
            stat_done <= send_trailer;
            stat_error <= send_trailer & (status_q != 8'd0);
            credit_return <= out_credit;
            credits <= credits - {3'd0, send} + {3'd0, credit_return};
        end
    end

    // TILE SEQUENCE
    always @(posedge clk) begin
        if (tile_accept) begin
            number_q <= tile_number;
            rot_q <= tile_rot;
            status_q <= tile_status;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            header_pending <= 1'b0;
            ctx_clear <= 1'b0;
        end else begin
            ctx_clear <= tile_accept & ~tile_bad;

            if (tile_accept)
                header_pending <= 1'b1;
            else if (send_header)
                header_pending <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (tile_start) begin
                        state <= tile_bad ? STATE_TAIL : STATE_CODE;
                        busy <= 1'b1;
                    end
                end
                STATE_CODE: begin
                    if (phase_b & cur_last)
                        state <= STATE_FLUSH;
                end
                STATE_FLUSH: begin
                    if (flush_push)
                        state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    if (drained & ((acc_lane == 3'd0) | send_partial))
                        state <= STATE_TAIL;
                end
                STATE_TAIL: begin
                    if (send_trailer) begin
                        state <= STATE_IDLE;
                        busy <= 1'b0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
