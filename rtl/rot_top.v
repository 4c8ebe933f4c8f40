// Top level joining the four lanes, the buffer partition, the stream units and the register ring.
module rot_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // input stream, west
    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tdest,
    output wire [3:0]   s_axis_lane_ready,

    // output stream, east
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [1:0]   m_axis_tdest,

    // register ring, south
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    // scan, south
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [20:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [20:0]  scan_out
);

    // CORE RESET
    // The engine leaves reset two cycles after the partitions, so no port takes a beat before the lanes and
    // the buffer can. It enters reset straight from the synchronizer, so the stream ports close within four
    // cycles of the pin.
    wire       core_sync_rst_n;
    reg  [4:0] partition_rst_n;       // lanes 0 to 3 and the buffer
    reg  [1:0] engine_release;

    rot_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .rst_n       (core_sync_rst_n)
    );

    always @(posedge core_clk) begin
        partition_rst_n <= {5{core_sync_rst_n}};
        engine_release  <= {engine_release[0], &partition_rst_n};
    end

    wire engine_rst_n = core_sync_rst_n & engine_release[1];

    // RING RESET
    wire ring_sync_rst_n;

    rot_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .rst_n       (ring_sync_rst_n)
    );

    // LANE SIGNALS, lane n in slice n
    wire [255:0] in_data;
    wire [3:0]   in_valid;
    wire [3:0]   in_last;
    wire [3:0]   in_credit;
    wire [255:0] out_data;
    wire [3:0]   out_valid;
    wire [3:0]   out_last;
    wire [3:0]   out_credit;
    wire [3:0]   alloc_req;
    wire [3:0]   alloc_grant;
    wire [11:0]  alloc_bank;
    wire [3:0]   free_valid;
    wire [11:0]  free_bank;
    wire [3:0]   bw_valid;
    wire [11:0]  bw_bank;
    wire [31:0]  bw_addr;
    wire [255:0] bw_data;
    wire [3:0]   br_valid;
    wire [11:0]  br_bank;
    wire [31:0]  br_addr;
    wire [7:0]   br_rot;
    wire [3:0]   bd_valid;
    wire [255:0] bd_data;
    wire [3:0]   cfg_invert;
    wire [3:0]   stat_done;
    wire [3:0]   stat_error;
    wire [7:0]   stat_free;

    // LANES
    rot_lane u_lane0 (
        .clk         (core_clk),
        .rst_n       (partition_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .in_data     (in_data[63:0]),
        .in_valid    (in_valid[0]),
        .in_last     (in_last[0]),
        .in_credit   (in_credit[0]),
        .out_data    (out_data[63:0]),
        .out_valid   (out_valid[0]),
        .out_last    (out_last[0]),
        .out_credit  (out_credit[0]),
        .alloc_req   (alloc_req[0]),
        .alloc_grant (alloc_grant[0]),
        .alloc_bank  (alloc_bank[2:0]),
        .free_valid  (free_valid[0]),
        .free_bank   (free_bank[2:0]),
        .bw_valid    (bw_valid[0]),
        .bw_bank     (bw_bank[2:0]),
        .bw_addr     (bw_addr[7:0]),
        .bw_data     (bw_data[63:0]),
        .br_valid    (br_valid[0]),
        .br_bank     (br_bank[2:0]),
        .br_addr     (br_addr[7:0]),
        .br_rot      (br_rot[1:0]),
        .bd_valid    (bd_valid[0]),
        .bd_data     (bd_data[63:0]),
        .cfg_invert  (cfg_invert[0]),
        .stat_done   (stat_done[0]),
        .stat_error  (stat_error[0])
    );

    rot_lane u_lane1 (
        .clk         (core_clk),
        .rst_n       (partition_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .in_data     (in_data[127:64]),
        .in_valid    (in_valid[1]),
        .in_last     (in_last[1]),
        .in_credit   (in_credit[1]),
        .out_data    (out_data[127:64]),
        .out_valid   (out_valid[1]),
        .out_last    (out_last[1]),
        .out_credit  (out_credit[1]),
        .alloc_req   (alloc_req[1]),
        .alloc_grant (alloc_grant[1]),
        .alloc_bank  (alloc_bank[5:3]),
        .free_valid  (free_valid[1]),
        .free_bank   (free_bank[5:3]),
        .bw_valid    (bw_valid[1]),
        .bw_bank     (bw_bank[5:3]),
        .bw_addr     (bw_addr[15:8]),
        .bw_data     (bw_data[127:64]),
        .br_valid    (br_valid[1]),
        .br_bank     (br_bank[5:3]),
        .br_addr     (br_addr[15:8]),
        .br_rot      (br_rot[3:2]),
        .bd_valid    (bd_valid[1]),
        .bd_data     (bd_data[127:64]),
        .cfg_invert  (cfg_invert[1]),
        .stat_done   (stat_done[1]),
        .stat_error  (stat_error[1])
    );

    rot_lane u_lane2 (
        .clk         (core_clk),
        .rst_n       (partition_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .in_data     (in_data[191:128]),
        .in_valid    (in_valid[2]),
        .in_last     (in_last[2]),
        .in_credit   (in_credit[2]),
        .out_data    (out_data[191:128]),
        .out_valid   (out_valid[2]),
        .out_last    (out_last[2]),
        .out_credit  (out_credit[2]),
        .alloc_req   (alloc_req[2]),
        .alloc_grant (alloc_grant[2]),
        .alloc_bank  (alloc_bank[8:6]),
        .free_valid  (free_valid[2]),
        .free_bank   (free_bank[8:6]),
        .bw_valid    (bw_valid[2]),
        .bw_bank     (bw_bank[8:6]),
        .bw_addr     (bw_addr[23:16]),
        .bw_data     (bw_data[191:128]),
        .br_valid    (br_valid[2]),
        .br_bank     (br_bank[8:6]),
        .br_addr     (br_addr[23:16]),
        .br_rot      (br_rot[5:4]),
        .bd_valid    (bd_valid[2]),
        .bd_data     (bd_data[191:128]),
        .cfg_invert  (cfg_invert[2]),
        .stat_done   (stat_done[2]),
        .stat_error  (stat_error[2])
    );

    rot_lane u_lane3 (
        .clk         (core_clk),
        .rst_n       (partition_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .in_data     (in_data[255:192]),
        .in_valid    (in_valid[3]),
        .in_last     (in_last[3]),
        .in_credit   (in_credit[3]),
        .out_data    (out_data[255:192]),
        .out_valid   (out_valid[3]),
        .out_last    (out_last[3]),
        .out_credit  (out_credit[3]),
        .alloc_req   (alloc_req[3]),
        .alloc_grant (alloc_grant[3]),
        .alloc_bank  (alloc_bank[11:9]),
        .free_valid  (free_valid[3]),
        .free_bank   (free_bank[11:9]),
        .bw_valid    (bw_valid[3]),
        .bw_bank     (bw_bank[11:9]),
        .bw_addr     (bw_addr[31:24]),
        .bw_data     (bw_data[255:192]),
        .br_valid    (br_valid[3]),
        .br_bank     (br_bank[11:9]),
        .br_addr     (br_addr[31:24]),
        .br_rot      (br_rot[7:6]),
        .bd_valid    (bd_valid[3]),
        .bd_data     (bd_data[255:192]),
        .cfg_invert  (cfg_invert[3]),
        .stat_done   (stat_done[3]),
        .stat_error  (stat_error[3])
    );

    // BUFFER PARTITION
    rot_buffer u_buffer (
        .clk            (core_clk),
        .rst_n          (partition_rst_n[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[17:16]),
        .scan_out       (scan_out[17:16]),
        .l0_alloc_req   (alloc_req[0]),
        .l0_alloc_grant (alloc_grant[0]),
        .l0_alloc_bank  (alloc_bank[2:0]),
        .l0_free_valid  (free_valid[0]),
        .l0_free_bank   (free_bank[2:0]),
        .l0_bw_valid    (bw_valid[0]),
        .l0_bw_bank     (bw_bank[2:0]),
        .l0_bw_addr     (bw_addr[7:0]),
        .l0_bw_data     (bw_data[63:0]),
        .l0_br_valid    (br_valid[0]),
        .l0_br_bank     (br_bank[2:0]),
        .l0_br_addr     (br_addr[7:0]),
        .l0_br_rot      (br_rot[1:0]),
        .l0_bd_valid    (bd_valid[0]),
        .l0_bd_data     (bd_data[63:0]),
        .l1_alloc_req   (alloc_req[1]),
        .l1_alloc_grant (alloc_grant[1]),
        .l1_alloc_bank  (alloc_bank[5:3]),
        .l1_free_valid  (free_valid[1]),
        .l1_free_bank   (free_bank[5:3]),
        .l1_bw_valid    (bw_valid[1]),
        .l1_bw_bank     (bw_bank[5:3]),
        .l1_bw_addr     (bw_addr[15:8]),
        .l1_bw_data     (bw_data[127:64]),
        .l1_br_valid    (br_valid[1]),
        .l1_br_bank     (br_bank[5:3]),
        .l1_br_addr     (br_addr[15:8]),
        .l1_br_rot      (br_rot[3:2]),
        .l1_bd_valid    (bd_valid[1]),
        .l1_bd_data     (bd_data[127:64]),
        .l2_alloc_req   (alloc_req[2]),
        .l2_alloc_grant (alloc_grant[2]),
        .l2_alloc_bank  (alloc_bank[8:6]),
        .l2_free_valid  (free_valid[2]),
        .l2_free_bank   (free_bank[8:6]),
        .l2_bw_valid    (bw_valid[2]),
        .l2_bw_bank     (bw_bank[8:6]),
        .l2_bw_addr     (bw_addr[23:16]),
        .l2_bw_data     (bw_data[191:128]),
        .l2_br_valid    (br_valid[2]),
        .l2_br_bank     (br_bank[8:6]),
        .l2_br_addr     (br_addr[23:16]),
        .l2_br_rot      (br_rot[5:4]),
        .l2_bd_valid    (bd_valid[2]),
        .l2_bd_data     (bd_data[191:128]),
        .l3_alloc_req   (alloc_req[3]),
        .l3_alloc_grant (alloc_grant[3]),
        .l3_alloc_bank  (alloc_bank[11:9]),
        .l3_free_valid  (free_valid[3]),
        .l3_free_bank   (free_bank[11:9]),
        .l3_bw_valid    (bw_valid[3]),
        .l3_bw_bank     (bw_bank[11:9]),
        .l3_bw_addr     (bw_addr[31:24]),
        .l3_bw_data     (bw_data[255:192]),
        .l3_br_valid    (br_valid[3]),
        .l3_br_bank     (br_bank[11:9]),
        .l3_br_addr     (br_addr[31:24]),
        .l3_br_rot      (br_rot[7:6]),
        .l3_bd_valid    (bd_valid[3]),
        .l3_bd_data     (bd_data[255:192]),
        .stat_free      (stat_free)
    );

    // DISPATCHER
    rot_dispatch u_dispatch (
        .clk               (core_clk),
        .rst_n             (engine_rst_n),
        .scan_en           (scan_en),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tdest      (s_axis_tdest),
        .s_axis_lane_ready (s_axis_lane_ready),
        .lane_data         (in_data),
        .lane_valid        (in_valid),
        .lane_last         (in_last),
        .lane_credit       (in_credit)
    );

    // MERGER
    rot_merge u_merge (
        .clk           (core_clk),
        .rst_n         (engine_rst_n),
        .scan_en       (scan_en),
        .lane_data     (out_data),
        .lane_valid    (out_valid),
        .lane_last     (out_last),
        .lane_credit   (out_credit),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest)
    );

    // REGISTERS
    wire        core_req;
    wire        core_write;
    wire [3:0]  core_index;
    wire [3:0]  core_wdata;
    wire        core_ack;
    wire [15:0] core_rdata;
    wire        core_in_reset;

    rot_core_regs u_core_regs (
        .clk        (core_clk),
        .rst_n      (engine_rst_n),
        .scan_en    (scan_en),
        .ring_req   (core_req),
        .ring_write (core_write),
        .ring_index (core_index),
        .ring_wdata (core_wdata),
        .ring_ack   (core_ack),
        .ring_rdata (core_rdata),
        .in_reset   (core_in_reset),
        .ctrl       (cfg_invert),
        .stat_free  (stat_free),
        .stat_done  (stat_done),
        .stat_error (stat_error)
    );

    rot_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_sync_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_index     (core_index),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_in_reset  (core_in_reset)
    );

    // Chains 18 to 20 are the top's own and are stitched after placement.
    assign scan_out[20:18] = 3'b000;

endmodule
