// MQ decoder of ITU-T T.88, Annex E, resolving one decision every two cycles.
module rot_mq_decoder (
    input  wire        clk,
    input  wire        rst_n,

    // tile control
    input  wire        tile_start,
    input  wire [11:0] tile_bytes,      // byte count N of the header
    input  wire        tile_head_last,  // TLAST came with the header
    output wire        busy,
    output reg         tile_done,
    output reg         tile_short,
    output reg         tile_long,

    // receive buffer head
    input  wire [63:0] rx_data,
    input  wire        rx_last,
    input  wire        rx_valid,
    output wire        rx_pop,

    // context memory
    output reg         ctx_clear,
    output wire        ctx_rd_en,
    output wire [6:0]  ctx_rd_addr,
    input  wire [63:0] ctx_rd_data,
    output wire        ctx_wr_en,
    output wire [6:0]  ctx_wr_addr,
    output wire [2:0]  ctx_wr_byte,
    output wire [7:0]  ctx_wr_value,

    // strip buffer
    input  wire [6:0]  next_word,       // CX[9:3] of the pixel after the one being decided
    input  wire        next_sel2,       // CX[2] of that pixel
    input  wire        next_col1,       // that pixel has x >= 1
    input  wire        next_col2,       // that pixel has x >= 2
    input  wire        pixel_last,      // the pixel being decided is the last of the tile
    output wire        pixel_valid,
    output wire        pixel_value
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] INIT     = 3'd1;
    localparam [2:0] INIT_RUN = 3'd2;
    localparam [2:0] READ     = 3'd3;
    localparam [2:0] CYC_A    = 3'd4;
    localparam [2:0] CYC_B    = 3'd5;
    localparam [2:0] DRAIN    = 3'd6;

    reg  [2:0]  phase;

    // PROBABILITY TABLE
    // ITU-T T.88, Table E.1, with the leading-zero count of Qe and Qe shifted to bit 15.
    function [48:0] qe_entry;
        input [5:0] index;
        begin
            case (index)
                6'd0:    qe_entry = {16'h5601, 6'd1,  6'd1,  1'b1, 4'd1,  16'hAC02};
                6'd1:    qe_entry = {16'h3401, 6'd2,  6'd6,  1'b0, 4'd2,  16'hD004};
                6'd2:    qe_entry = {16'h1801, 6'd3,  6'd9,  1'b0, 4'd3,  16'hC008};
                6'd3:    qe_entry = {16'h0AC1, 6'd4,  6'd12, 1'b0, 4'd4,  16'hAC10};
                6'd4:    qe_entry = {16'h0521, 6'd5,  6'd29, 1'b0, 4'd5,  16'hA420};
                6'd5:    qe_entry = {16'h0221, 6'd38, 6'd33, 1'b0, 4'd6,  16'h8840};
                6'd6:    qe_entry = {16'h5601, 6'd7,  6'd6,  1'b1, 4'd1,  16'hAC02};
                6'd7:    qe_entry = {16'h5401, 6'd8,  6'd14, 1'b0, 4'd1,  16'hA802};
                6'd8:    qe_entry = {16'h4801, 6'd9,  6'd14, 1'b0, 4'd1,  16'h9002};
                6'd9:    qe_entry = {16'h3801, 6'd10, 6'd14, 1'b0, 4'd2,  16'hE004};
                6'd10:   qe_entry = {16'h3001, 6'd11, 6'd17, 1'b0, 4'd2,  16'hC004};
                6'd11:   qe_entry = {16'h2401, 6'd12, 6'd18, 1'b0, 4'd2,  16'h9004};
                6'd12:   qe_entry = {16'h1C01, 6'd13, 6'd20, 1'b0, 4'd3,  16'hE008};
                6'd13:   qe_entry = {16'h1601, 6'd29, 6'd21, 1'b0, 4'd3,  16'hB008};
                6'd14:   qe_entry = {16'h5601, 6'd15, 6'd14, 1'b1, 4'd1,  16'hAC02};
                6'd15:   qe_entry = {16'h5401, 6'd16, 6'd14, 1'b0, 4'd1,  16'hA802};
                6'd16:   qe_entry = {16'h5101, 6'd17, 6'd15, 1'b0, 4'd1,  16'hA202};
                6'd17:   qe_entry = {16'h4801, 6'd18, 6'd16, 1'b0, 4'd1,  16'h9002};
                6'd18:   qe_entry = {16'h3801, 6'd19, 6'd17, 1'b0, 4'd2,  16'hE004};
                6'd19:   qe_entry = {16'h3401, 6'd20, 6'd18, 1'b0, 4'd2,  16'hD004};
                6'd20:   qe_entry = {16'h3001, 6'd21, 6'd19, 1'b0, 4'd2,  16'hC004};
                6'd21:   qe_entry = {16'h2801, 6'd22, 6'd19, 1'b0, 4'd2,  16'hA004};
                6'd22:   qe_entry = {16'h2401, 6'd23, 6'd20, 1'b0, 4'd2,  16'h9004};
                6'd23:   qe_entry = {16'h2201, 6'd24, 6'd21, 1'b0, 4'd2,  16'h8804};
                6'd24:   qe_entry = {16'h1C01, 6'd25, 6'd22, 1'b0, 4'd3,  16'hE008};
                6'd25:   qe_entry = {16'h1801, 6'd26, 6'd23, 1'b0, 4'd3,  16'hC008};
                6'd26:   qe_entry = {16'h1601, 6'd27, 6'd24, 1'b0, 4'd3,  16'hB008};
                6'd27:   qe_entry = {16'h1401, 6'd28, 6'd25, 1'b0, 4'd3,  16'hA008};
                6'd28:   qe_entry = {16'h1201, 6'd29, 6'd26, 1'b0, 4'd3,  16'h9008};
                6'd29:   qe_entry = {16'h1101, 6'd30, 6'd27, 1'b0, 4'd3,  16'h8808};
                6'd30:   qe_entry = {16'h0AC1, 6'd31, 6'd28, 1'b0, 4'd4,  16'hAC10};
                6'd31:   qe_entry = {16'h09C1, 6'd32, 6'd29, 1'b0, 4'd4,  16'h9C10};
                6'd32:   qe_entry = {16'h08A1, 6'd33, 6'd30, 1'b0, 4'd4,  16'h8A10};
                6'd33:   qe_entry = {16'h0521, 6'd34, 6'd31, 1'b0, 4'd5,  16'hA420};
                6'd34:   qe_entry = {16'h0441, 6'd35, 6'd32, 1'b0, 4'd5,  16'h8820};
                6'd35:   qe_entry = {16'h02A1, 6'd36, 6'd33, 1'b0, 4'd6,  16'hA840};
                6'd36:   qe_entry = {16'h0221, 6'd37, 6'd34, 1'b0, 4'd6,  16'h8840};
                6'd37:   qe_entry = {16'h0141, 6'd38, 6'd35, 1'b0, 4'd7,  16'hA080};
                6'd38:   qe_entry = {16'h0111, 6'd39, 6'd36, 1'b0, 4'd7,  16'h8880};
                6'd39:   qe_entry = {16'h0085, 6'd40, 6'd37, 1'b0, 4'd8,  16'h8500};
                6'd40:   qe_entry = {16'h0049, 6'd41, 6'd38, 1'b0, 4'd9,  16'h9200};
                6'd41:   qe_entry = {16'h0025, 6'd42, 6'd39, 1'b0, 4'd10, 16'h9400};
                6'd42:   qe_entry = {16'h0015, 6'd43, 6'd40, 1'b0, 4'd11, 16'hA800};
                6'd43:   qe_entry = {16'h0009, 6'd44, 6'd41, 1'b0, 4'd12, 16'h9000};
                6'd44:   qe_entry = {16'h0005, 6'd45, 6'd42, 1'b0, 4'd13, 16'hA000};
                6'd45:   qe_entry = {16'h0001, 6'd45, 6'd43, 1'b0, 4'd15, 16'h8000};
                default: qe_entry = {16'h5601, 6'd46, 6'd46, 1'b0, 4'd1,  16'hAC02};  // 46 and unused
            endcase
        end
    endfunction

    // BYTE INPUT
    // Bytes are taken from the packet's data beats until the byte count or TLAST ends the
    // code data, then 0xFF is supplied without reading. Each byte becomes a unit of 8 code
    // bits, or 7 after 0xFF, and 0xFF followed by a byte above 0x8F becomes the marker
    // unit 0xFF00 that repeats for ever. Units wait in a four-entry queue, so that the two
    // units a renormalization can take are always ready at the start of a decision.
    reg         gen_on;                 // units are produced for the current tile
    reg         data_on;                // code data not yet ended
    reg         marker;
    reg         prev_ff;
    reg  [2:0]  byte_index;
    reg  [11:0] bytes_left;
    reg  [9:0]  beats_left;             // data beats up to the one that holds byte N-1
    reg         last_seen;

    reg  [8:0]  unit_value [0:3];       // code bits 16:8 added by BYTEIN
    reg  [3:0]  unit_short;             // 7-bit unit, after 0xFF
    reg  [1:0]  unit_head;
    reg  [2:0]  unit_count;

    wire        units_two  = unit_count >= 3'd2;
    wire        gen_ready  = gen_on && !unit_count[2];
    wire        gen_take   = gen_ready && data_on && !marker && rx_valid;
    wire        produce    = gen_ready && (marker || !data_on || rx_valid);
    wire        units_sure = unit_count[2] || (unit_count == 3'd3 && produce);
    wire [7:0]  code_byte  = data_on ? rx_data[8*byte_index +: 8] : 8'hFF;
    wire        new_marker = marker || (prev_ff && code_byte > 8'h8F);
    wire [8:0]  new_value  = new_marker ? 9'h0FF : (prev_ff ? {code_byte, 1'b0} : {1'b0, code_byte});
    wire        new_short  = !new_marker && prev_ff;
    wire        beat_done  = byte_index == 3'd7 || bytes_left == 12'd1;
    wire        gen_pop    = gen_take && beat_done;
    wire        drain_pop  = phase == DRAIN && !last_seen && rx_valid;

    assign rx_pop = gen_pop || drain_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            gen_on     <= 1'b0;
            data_on    <= 1'b0;
            marker     <= 1'b0;
            prev_ff    <= 1'b0;
            byte_index <= 3'd0;
            bytes_left <= 12'd0;
        end else if (tile_start) begin
            gen_on     <= 1'b1;
            data_on    <= !tile_head_last;
            marker     <= 1'b0;
            prev_ff    <= 1'b0;
            byte_index <= 3'd0;
            bytes_left <= tile_bytes;
        end else begin
            if (phase == CYC_B && pixel_last)
                gen_on <= 1'b0;
            if (produce) begin
                marker  <= new_marker;
                prev_ff <= code_byte == 8'hFF;
            end
            if (gen_take) begin
                byte_index <= beat_done ? 3'd0 : byte_index + 3'd1;
                bytes_left <= bytes_left - 12'd1;
                if (bytes_left == 12'd1 || (beat_done && rx_last))
                    data_on <= 1'b0;
            end
            if (drain_pop)
                byte_index <= 3'd0;
        end
    end

    // PACKET STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            beats_left <= 10'd0;
            last_seen  <= 1'b0;
            tile_short <= 1'b0;
            tile_long  <= 1'b0;
        end else if (tile_start) begin
            beats_left <= {1'b0, tile_bytes[11:3]} + {9'd0, tile_bytes[2:0] != 3'd0};
            last_seen  <= tile_head_last;
            tile_short <= tile_head_last;
            tile_long  <= 1'b0;
        end else if (rx_pop) begin
            if (beats_left == 10'd0)
                tile_long <= 1'b1;
            else
                beats_left <= beats_left - 10'd1;
            if (rx_last) begin
                last_seen <= 1'b1;
                if (beats_left > 10'd1)
                    tile_short <= 1'b1;
            end
        end
    end

    // CODER REGISTERS
    reg  [15:0] a_reg;
    reg  [23:0] c_reg;                  // C[31:8]; C[7:0] is always zero
    reg  [3:0]  ct_reg;

    reg  [15:0] qe;
    reg  [5:0]  nmps;
    reg  [5:0]  nlps;
    reg         switch_mps;
    reg  [15:0] qe_norm;
    reg         mps;
    reg  [23:0] c_one;                  // C shifted by CT with the head unit added
    reg  [23:0] l_source;               // C, c_one or that shifted again with the next unit added
    reg  [3:0]  l_shift;                // shift left that remains after the last unit taken
    reg  [1:0]  l_used;
    reg  [3:0]  l_ct;
    reg         r_ins1;                 // renormalization by one takes a unit
    reg         r_ins2;                 // renormalization by two takes a unit
    reg  [3:0]  r_ct1;
    reg  [3:0]  r_ct2;

    reg  [6:0]  cur_word;               // CX[9:3] of the pixel read last
    reg         cur_sel2;
    reg         sel1;
    reg         sel0;
    reg         prev_decision;
    reg  [6:0]  write_word;
    reg  [2:0]  write_byte;

    // CYCLE A
    // State byte of the context, Qe lookup, and the word of the next context presented.
    wire [2:0]  byte_sel   = {cur_sel2, sel1, sel0};
    wire [6:0]  state      = ctx_rd_data[8*byte_sel +: 7];
    wire [48:0] entry      = qe_entry(state[5:0]);

    // C with the units that a renormalization may take, added as BYTEIN adds them when CT reaches 0
    wire [1:0]  unit_next  = unit_head + 2'd1;
    wire [3:0]  len1       = unit_short[unit_head] ? 4'd7 : 4'd8;
    wire [3:0]  len2       = unit_short[unit_next] ? 4'd7 : 4'd8;
    wire [23:0] insert_one = (c_reg << ct_reg) + {15'd0, unit_value[unit_head]};
    wire [23:0] insert_two = (insert_one << len1) + {15'd0, unit_value[unit_next]};

    // shift amounts and unit counts of the renormalization by the zeros of Qe
    wire [4:0]  room1      = {1'b0, ct_reg};
    wire [4:0]  room2      = {1'b0, ct_reg} + {1'b0, len1};
    wire [3:0]  zeros      = phase == INIT ? 4'd15 : entry[19:16];
    wire        ins1       = room1 < {1'b0, zeros};
    wire        ins2       = room2 < {1'b0, zeros};

    assign ctx_rd_en   = phase == CYC_A || (phase == READ && units_two);
    assign ctx_rd_addr = phase == READ ? cur_word : next_word;

    always @(posedge clk) begin
        if (phase == CYC_A) begin
            {qe, nmps, nlps, switch_mps} <= entry[48:20];
            qe_norm    <= entry[15:0];
            mps        <= state[6];
            write_word <= cur_word;
            write_byte <= byte_sel;
        end else if (tile_start) begin
            // INITDEC runs as a renormalization by 15 from C = 0 and CT = 0
            qe_norm    <= 16'h8000;
        end
    end

    always @(posedge clk) begin
        if (phase == CYC_A || phase == INIT) begin
            c_one        <= insert_one;
            l_source     <= ins2 ? insert_two : (ins1 ? insert_one : c_reg);
            l_shift      <= zeros - (ins2 ? room2[3:0] : (ins1 ? ct_reg : 4'd0));
            l_used       <= {1'b0, ins1} + {1'b0, ins2};
            l_ct         <= (ins2 ? room2[3:0] + len2 : (ins1 ? room2[3:0] : ct_reg)) - zeros;
            r_ins1       <= ct_reg == 4'd0;
            r_ins2       <= ct_reg <= 4'd1;
            r_ct1        <= (ct_reg == 4'd0 ? room2[3:0] : ct_reg) - 4'd1;
            r_ct2        <= (ct_reg <= 4'd1 ? room2[3:0] : ct_reg) - 4'd2;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            cur_word <= 7'd0;
            cur_sel2 <= 1'b0;
        end else if (phase == CYC_A) begin
            cur_word <= next_word;
            cur_sel2 <= next_sel2;
        end
    end

    // CYCLE B
    // Decision from A - Qe and C compared with Qe, state update, and renormalization.
    // Each of the three outcomes is formed in parallel and the comparisons pick one.
    wire        init_step = phase == INIT_RUN;
    wire [15:0] a_minus   = a_reg - qe;
    wire        a_low     = {1'b0, a_reg} < {qe, 1'b0};      // A - Qe < Qe
    wire [16:0] c_minus   = {1'b0, c_reg[23:8]} - {1'b0, qe};
    wire        c_low     = c_minus[16];                     // C[31:16] < Qe
    wire        path_l    = init_step || c_low;
    wire        path_m    = !path_l && a_minus[15];
    wire        lps       = c_low ^ a_low;
    wire        decision  = mps ^ lps;

    // renormalization by the leading zeros of Qe
    wire [23:0] l_c       = l_source << l_shift;

    // renormalization by one or two after C - Qe, with c_added as C[30:7] plus the head unit
    // placed for CT = 0 or 1
    wire        r_two     = !a_minus[14];
    wire        r_ins     = r_two ? r_ins2 : r_ins1;
    wire [23:0] c_added   = ct_reg[0] ? c_one : {c_one[22:0], 1'b0};
    wire [14:0] i_minus   = c_added[23:9] - qe[14:0];
    wire [23:0] r_base    = r_ins ? {i_minus[14:0], c_added[8:0]} : {c_minus[14:0], c_reg[7:0], 1'b0};
    wire [23:0] r_c       = r_two ? {r_base[22:0], 1'b0} : r_base[23:0];
    wire [15:0] r_a       = r_two ? {a_minus[13:0], 2'b00} : {a_minus[14:0], 1'b0};
    wire [3:0]  r_ct      = r_two ? r_ct2 : r_ct1;

    wire [5:0]  new_index = lps ? nlps : nmps;
    wire        new_mps   = lps ? mps ^ switch_mps : mps;
    wire [1:0]  used      = path_l ? l_used : (path_m ? 2'd0 : {1'b0, r_ins});
    wire        step      = phase == CYC_B || init_step;

    assign ctx_wr_en    = phase == CYC_B && !path_m;
    assign ctx_wr_addr  = write_word;
    assign ctx_wr_byte  = write_byte;
    assign ctx_wr_value = {1'b0, new_mps, new_index};
    assign pixel_valid  = phase == CYC_B;
    assign pixel_value  = decision;

    always @(posedge clk) begin
        if (tile_start) begin
            a_reg  <= 16'h8000;
            c_reg  <= 24'd0;
            ct_reg <= 4'd0;
        end else if (step) begin
            if (path_l) begin
                a_reg  <= qe_norm;
                c_reg  <= l_c;
                ct_reg <= l_ct;
            end else if (path_m) begin
                a_reg  <= a_minus;
                c_reg  <= {c_minus[15:0], c_reg[7:0]};
            end else begin
                a_reg  <= r_a;
                c_reg  <= r_c;
                ct_reg <= r_ct;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            sel0          <= 1'b0;
            sel1          <= 1'b0;
            prev_decision <= 1'b0;
        end else if (phase == CYC_B) begin
            sel0          <= decision && next_col1;
            sel1          <= prev_decision && next_col2;
            prev_decision <= decision;
        end
    end

    // UNIT QUEUE
    // New units go to the tail, which the decision does not move, and the decision only
    // advances the head.
    wire [1:0]  taken     = step ? used : 2'd0;
    wire [1:0]  unit_tail = unit_head + unit_count[1:0];

    always @(posedge clk) begin
        if (produce) begin
            unit_value[unit_tail] <= new_value;
            unit_short[unit_tail] <= new_short;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || tile_start) begin
            unit_head  <= 2'd0;
            unit_count <= 3'd0;
        end else begin
            unit_head  <= unit_head + taken;
            unit_count <= unit_count + {2'd0, produce} - {1'b0, taken};
        end
    end

    // SEQUENCE
    // Cycle A follows cycle B directly when two units are certain to be ready whatever the
    // decision takes, else the context word is read again first.
    assign busy = phase != IDLE;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase     <= IDLE;
            ctx_clear <= 1'b0;
            tile_done <= 1'b0;
        end else begin
            ctx_clear <= tile_start;
            tile_done <= 1'b0;
            case (phase)
                IDLE:
                    if (tile_start)
                        phase <= INIT;
                INIT:
                    if (units_two)
                        phase <= INIT_RUN;
                INIT_RUN:
                    phase <= READ;
                READ:
                    if (units_two)
                        phase <= CYC_A;
                CYC_A:
                    phase <= CYC_B;
                CYC_B:
                    if (pixel_last)
                        phase <= DRAIN;
                    else if (units_sure)
                        phase <= CYC_A;
                    else
                        phase <= READ;
                DRAIN:
                    if (last_seen || (rx_pop && rx_last)) begin
                        phase     <= IDLE;
                        tile_done <= 1'b1;
                    end
                default:
                    phase <= IDLE;
            endcase
        end
    end

endmodule
