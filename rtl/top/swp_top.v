// Switch core top

module swp_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         tck,
    input  wire         trst_n,
    input  wire [127:0] rx_tdata,
    input  wire [15:0]  rx_tvalid,
    input  wire [15:0]  rx_tlast,
    input  wire [15:0]  rx_tuser,
    output wire [15:0]  rx_tready,
    output wire [127:0] tx_tdata,
    output wire [15:0]  tx_tvalid,
    output wire [15:0]  tx_tlast,
    output wire [15:0]  tx_tuser,
    input  wire [15:0]  tx_tready,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         scan_en,
    input  wire [47:0]  scan_in,
    output wire [47:0]  scan_out
);

    // Buffer test mode once. The mode constraints name this kept buffer's
    // output.
    wire tap_test_mode;
    wire test_mode;

    sg13g2_buf_2 u_test_mode_buf (
        .A (tap_test_mode),
        .X (test_mode)
    );

    // Synchronize the resets. Only the functional one is held by BIST, because
    // each partition applies its own hold.
    wire bist_hold;
    wire func_rst_n;
    wire base_rst_n;
    wire reg_side_rst_n;

    swp_reset_sync u_func_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .hold      (bist_hold),
        .test_mode (test_mode),
        .rst_out_n (func_rst_n)
    );

    swp_reset_sync u_base_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .hold      (1'b0),
        .test_mode (test_mode),
        .rst_out_n (base_rst_n)
    );

    // Clear the register port's reg_clk side with rst_n as well. Its reg_ack
    // must fall together with the clk side's acknowledge, so that a request
    // not yet seen answered is taken again after initialization.
    wire reg_port_rst_n = reg_rst_n & rst_n;

    swp_reset_sync u_reg_rst_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_port_rst_n),
        .hold      (1'b0),
        .test_mode (test_mode),
        .rst_out_n (reg_side_rst_n)
    );

    // Map top port p = 4l + q to lane l of partition q
    wire [127:0] quad_rx_tdata;
    wire [15:0]  quad_rx_tvalid;
    wire [15:0]  quad_rx_tlast;
    wire [15:0]  quad_rx_tuser;
    wire [15:0]  quad_rx_tready;
    wire [127:0] quad_tx_tdata;
    wire [15:0]  quad_tx_tvalid;
    wire [15:0]  quad_tx_tlast;
    wire [15:0]  quad_tx_tuser;
    wire [15:0]  quad_tx_tready;

    genvar p;

    generate
        for (p = 0; p < 16; p = p + 1) begin : g_port
            localparam integer Q = p % 4;
            localparam integer L = p / 4;
            localparam integer S = 4 * Q + L;

            assign quad_rx_tdata[8*S +: 8] = rx_tdata[8*p +: 8];
            assign quad_rx_tvalid[S]       = rx_tvalid[p];
            assign quad_rx_tlast[S]        = rx_tlast[p];
            assign quad_rx_tuser[S]        = rx_tuser[p];
            assign rx_tready[p]            = quad_rx_tready[S];
            assign tx_tdata[8*p +: 8]      = quad_tx_tdata[8*S +: 8];
            assign tx_tvalid[p]            = quad_tx_tvalid[S];
            assign tx_tlast[p]             = quad_tx_tlast[S];
            assign tx_tuser[p]             = quad_tx_tuser[S];
            assign quad_tx_tready[S]       = tx_tready[p];
        end
    endgenerate

    // Frame buffer channels
    wire [3:0]   fbw_valid;
    wire [11:0]  fbw_slot;
    wire [35:0]  fbw_cell;
    wire [11:0]  fbw_word;
    wire [11:0]  fbw_rot;
    wire [255:0] fbw_data;
    wire [31:0]  fbw_credit;
    wire [3:0]   fbr_req_valid;
    wire [7:0]   fbr_req_lane;
    wire [35:0]  fbr_req_cell;
    wire [11:0]  fbr_req_word;
    wire [11:0]  fbr_req_rot;
    wire [3:0]   fbr_credit;
    wire [3:0]   fbr_rsp_valid;
    wire [7:0]   fbr_rsp_lane;
    wire [255:0] fbr_rsp_data;

    // Buffer manager, link and enqueue channels
    wire [3:0]  bm_cell_req;
    wire [7:0]  bm_cell_lane;
    wire [3:0]  bm_cell_link;
    wire [35:0] bm_cell_prev;
    wire [35:0] bm_cell_cur;
    wire [3:0]  bm_cell_gnt;
    wire [7:0]  bm_cell_gnt_lane;
    wire [35:0] bm_cell_id;
    wire [3:0]  bm_desc_req;
    wire [7:0]  bm_desc_lane;
    wire [3:0]  bm_desc_gnt;
    wire [7:0]  bm_desc_gnt_lane;
    wire [31:0] bm_desc_id;
    wire [3:0]  bm_fin_valid;
    wire [3:0]  bm_fin_drop;
    wire [31:0] bm_fin_desc;
    wire [35:0] bm_fin_first;
    wire [35:0] bm_fin_last;
    wire [19:0] bm_fin_cells;
    wire [43:0] bm_fin_len;
    wire [11:0] bm_fin_rot;
    wire [63:0] bm_fin_mask;
    wire [3:0]  bm_fin_prio;
    wire [3:0]  bm_fin_credit;
    wire [3:0]  bm_rel_valid;
    wire [31:0] bm_rel_desc;
    wire [3:0]  lk_req_valid;
    wire [7:0]  lk_req_lane;
    wire [35:0] lk_req_cell;
    wire [3:0]  lk_rsp_valid;
    wire [7:0]  lk_rsp_lane;
    wire [35:0] lk_rsp_next;
    wire [3:0]  enq_valid;
    wire [31:0] enq_desc;
    wire [35:0] enq_first;
    wire [43:0] enq_len;
    wire [11:0] enq_rot;
    wire [3:0]  enq_prio;
    wire [15:0] enq_lanes;
    wire [7:0]  enq_wait;
    wire [3:0]  enq_credit;

    // Register bus
    wire [3:0]   rb_req;
    wire         rb_we;
    wire [11:0]  rb_addr;
    wire [31:0]  rb_wdata;
    wire [3:0]   rb_ack;
    wire [127:0] rb_rdata;

    // Status, tick and BIST
    wire [9:0]  free_cells;
    wire [8:0]  free_descs;
    wire        init_done;
    wire        commit_pulse;
    wire        drop_pulse;
    wire [19:0] tick_div;
    wire        bag_tick;
    wire [3:0]  quad_bist_start;
    wire [3:0]  quad_bist_done;
    wire [7:0]  quad_bist_fail;
    wire        bist_run;
    wire        xbar_bist_done;
    wire [7:0]  xbar_bist_fail;
    wire        bm_bist_done;
    wire [1:0]  bm_bist_fail;
    wire [31:0] write_pending;
    wire        bist_done;
    wire [17:0] bist_fail;
    wire        bist_request_n;
    wire [47:0] unused_quad_scan_out;

    // Partition 0
    swp_quad u_quad0 (
        .rx_tdata         (quad_rx_tdata[31:0]),
        .rx_tvalid        (quad_rx_tvalid[3:0]),
        .rx_tlast         (quad_rx_tlast[3:0]),
        .rx_tuser         (quad_rx_tuser[3:0]),
        .rx_tready        (quad_rx_tready[3:0]),
        .tx_tdata         (quad_tx_tdata[31:0]),
        .tx_tvalid        (quad_tx_tvalid[3:0]),
        .tx_tlast         (quad_tx_tlast[3:0]),
        .tx_tuser         (quad_tx_tuser[3:0]),
        .tx_tready        (quad_tx_tready[3:0]),
        .fbw_valid        (fbw_valid[0]),
        .fbw_slot         (fbw_slot[2:0]),
        .fbw_cell         (fbw_cell[8:0]),
        .fbw_word         (fbw_word[2:0]),
        .fbw_rot          (fbw_rot[2:0]),
        .fbw_data         (fbw_data[63:0]),
        .fbw_credit       (fbw_credit[7:0]),
        .fbr_req_valid    (fbr_req_valid[0]),
        .fbr_req_lane     (fbr_req_lane[1:0]),
        .fbr_req_cell     (fbr_req_cell[8:0]),
        .fbr_req_word     (fbr_req_word[2:0]),
        .fbr_req_rot      (fbr_req_rot[2:0]),
        .fbr_credit       (fbr_credit[0]),
        .fbr_rsp_valid    (fbr_rsp_valid[0]),
        .fbr_rsp_lane     (fbr_rsp_lane[1:0]),
        .fbr_rsp_data     (fbr_rsp_data[63:0]),
        .bm_cell_req      (bm_cell_req[0]),
        .bm_cell_lane     (bm_cell_lane[1:0]),
        .bm_cell_link     (bm_cell_link[0]),
        .bm_cell_prev     (bm_cell_prev[8:0]),
        .bm_cell_cur      (bm_cell_cur[8:0]),
        .bm_cell_gnt      (bm_cell_gnt[0]),
        .bm_cell_gnt_lane (bm_cell_gnt_lane[1:0]),
        .bm_cell_id       (bm_cell_id[8:0]),
        .bm_desc_req      (bm_desc_req[0]),
        .bm_desc_lane     (bm_desc_lane[1:0]),
        .bm_desc_gnt      (bm_desc_gnt[0]),
        .bm_desc_gnt_lane (bm_desc_gnt_lane[1:0]),
        .bm_desc_id       (bm_desc_id[7:0]),
        .bm_fin_valid     (bm_fin_valid[0]),
        .bm_fin_drop      (bm_fin_drop[0]),
        .bm_fin_desc      (bm_fin_desc[7:0]),
        .bm_fin_first     (bm_fin_first[8:0]),
        .bm_fin_last      (bm_fin_last[8:0]),
        .bm_fin_cells     (bm_fin_cells[4:0]),
        .bm_fin_len       (bm_fin_len[10:0]),
        .bm_fin_rot       (bm_fin_rot[2:0]),
        .bm_fin_mask      (bm_fin_mask[15:0]),
        .bm_fin_prio      (bm_fin_prio[0]),
        .bm_fin_credit    (bm_fin_credit[0]),
        .bm_rel_valid     (bm_rel_valid[0]),
        .bm_rel_desc      (bm_rel_desc[7:0]),
        .lk_req_valid     (lk_req_valid[0]),
        .lk_req_lane      (lk_req_lane[1:0]),
        .lk_req_cell      (lk_req_cell[8:0]),
        .lk_rsp_valid     (lk_rsp_valid[0]),
        .lk_rsp_lane      (lk_rsp_lane[1:0]),
        .lk_rsp_next      (lk_rsp_next[8:0]),
        .enq_valid        (enq_valid[0]),
        .enq_desc         (enq_desc[7:0]),
        .enq_first        (enq_first[8:0]),
        .enq_len          (enq_len[10:0]),
        .enq_rot          (enq_rot[2:0]),
        .enq_prio         (enq_prio[0]),
        .enq_lanes        (enq_lanes[3:0]),
        .enq_wait         (enq_wait[1:0]),
        .enq_credit       (enq_credit[0]),
        .rb_req           (rb_req[0]),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack[0]),
        .rb_rdata         (rb_rdata[31:0]),
        .clk              (clk),
        .rst_n            (base_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:0]),
        .scan_out         (unused_quad_scan_out[11:0]),
        .quad_id          (2'd0),
        .bag_tick         (bag_tick),
        .bist_start       (quad_bist_start[0]),
        .bist_done        (quad_bist_done[0]),
        .bist_fail        (quad_bist_fail[1:0])
    );

    // Partition 1
    swp_quad u_quad1 (
        .rx_tdata         (quad_rx_tdata[63:32]),
        .rx_tvalid        (quad_rx_tvalid[7:4]),
        .rx_tlast         (quad_rx_tlast[7:4]),
        .rx_tuser         (quad_rx_tuser[7:4]),
        .rx_tready        (quad_rx_tready[7:4]),
        .tx_tdata         (quad_tx_tdata[63:32]),
        .tx_tvalid        (quad_tx_tvalid[7:4]),
        .tx_tlast         (quad_tx_tlast[7:4]),
        .tx_tuser         (quad_tx_tuser[7:4]),
        .tx_tready        (quad_tx_tready[7:4]),
        .fbw_valid        (fbw_valid[1]),
        .fbw_slot         (fbw_slot[5:3]),
        .fbw_cell         (fbw_cell[17:9]),
        .fbw_word         (fbw_word[5:3]),
        .fbw_rot          (fbw_rot[5:3]),
        .fbw_data         (fbw_data[127:64]),
        .fbw_credit       (fbw_credit[15:8]),
        .fbr_req_valid    (fbr_req_valid[1]),
        .fbr_req_lane     (fbr_req_lane[3:2]),
        .fbr_req_cell     (fbr_req_cell[17:9]),
        .fbr_req_word     (fbr_req_word[5:3]),
        .fbr_req_rot      (fbr_req_rot[5:3]),
        .fbr_credit       (fbr_credit[1]),
        .fbr_rsp_valid    (fbr_rsp_valid[1]),
        .fbr_rsp_lane     (fbr_rsp_lane[3:2]),
        .fbr_rsp_data     (fbr_rsp_data[127:64]),
        .bm_cell_req      (bm_cell_req[1]),
        .bm_cell_lane     (bm_cell_lane[3:2]),
        .bm_cell_link     (bm_cell_link[1]),
        .bm_cell_prev     (bm_cell_prev[17:9]),
        .bm_cell_cur      (bm_cell_cur[17:9]),
        .bm_cell_gnt      (bm_cell_gnt[1]),
        .bm_cell_gnt_lane (bm_cell_gnt_lane[3:2]),
        .bm_cell_id       (bm_cell_id[17:9]),
        .bm_desc_req      (bm_desc_req[1]),
        .bm_desc_lane     (bm_desc_lane[3:2]),
        .bm_desc_gnt      (bm_desc_gnt[1]),
        .bm_desc_gnt_lane (bm_desc_gnt_lane[3:2]),
        .bm_desc_id       (bm_desc_id[15:8]),
        .bm_fin_valid     (bm_fin_valid[1]),
        .bm_fin_drop      (bm_fin_drop[1]),
        .bm_fin_desc      (bm_fin_desc[15:8]),
        .bm_fin_first     (bm_fin_first[17:9]),
        .bm_fin_last      (bm_fin_last[17:9]),
        .bm_fin_cells     (bm_fin_cells[9:5]),
        .bm_fin_len       (bm_fin_len[21:11]),
        .bm_fin_rot       (bm_fin_rot[5:3]),
        .bm_fin_mask      (bm_fin_mask[31:16]),
        .bm_fin_prio      (bm_fin_prio[1]),
        .bm_fin_credit    (bm_fin_credit[1]),
        .bm_rel_valid     (bm_rel_valid[1]),
        .bm_rel_desc      (bm_rel_desc[15:8]),
        .lk_req_valid     (lk_req_valid[1]),
        .lk_req_lane      (lk_req_lane[3:2]),
        .lk_req_cell      (lk_req_cell[17:9]),
        .lk_rsp_valid     (lk_rsp_valid[1]),
        .lk_rsp_lane      (lk_rsp_lane[3:2]),
        .lk_rsp_next      (lk_rsp_next[17:9]),
        .enq_valid        (enq_valid[1]),
        .enq_desc         (enq_desc[15:8]),
        .enq_first        (enq_first[17:9]),
        .enq_len          (enq_len[21:11]),
        .enq_rot          (enq_rot[5:3]),
        .enq_prio         (enq_prio[1]),
        .enq_lanes        (enq_lanes[7:4]),
        .enq_wait         (enq_wait[3:2]),
        .enq_credit       (enq_credit[1]),
        .rb_req           (rb_req[1]),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack[1]),
        .rb_rdata         (rb_rdata[63:32]),
        .clk              (clk),
        .rst_n            (base_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:12]),
        .scan_out         (unused_quad_scan_out[23:12]),
        .quad_id          (2'd1),
        .bag_tick         (bag_tick),
        .bist_start       (quad_bist_start[1]),
        .bist_done        (quad_bist_done[1]),
        .bist_fail        (quad_bist_fail[3:2])
    );

    // Partition 2
    swp_quad u_quad2 (
        .rx_tdata         (quad_rx_tdata[95:64]),
        .rx_tvalid        (quad_rx_tvalid[11:8]),
        .rx_tlast         (quad_rx_tlast[11:8]),
        .rx_tuser         (quad_rx_tuser[11:8]),
        .rx_tready        (quad_rx_tready[11:8]),
        .tx_tdata         (quad_tx_tdata[95:64]),
        .tx_tvalid        (quad_tx_tvalid[11:8]),
        .tx_tlast         (quad_tx_tlast[11:8]),
        .tx_tuser         (quad_tx_tuser[11:8]),
        .tx_tready        (quad_tx_tready[11:8]),
        .fbw_valid        (fbw_valid[2]),
        .fbw_slot         (fbw_slot[8:6]),
        .fbw_cell         (fbw_cell[26:18]),
        .fbw_word         (fbw_word[8:6]),
        .fbw_rot          (fbw_rot[8:6]),
        .fbw_data         (fbw_data[191:128]),
        .fbw_credit       (fbw_credit[23:16]),
        .fbr_req_valid    (fbr_req_valid[2]),
        .fbr_req_lane     (fbr_req_lane[5:4]),
        .fbr_req_cell     (fbr_req_cell[26:18]),
        .fbr_req_word     (fbr_req_word[8:6]),
        .fbr_req_rot      (fbr_req_rot[8:6]),
        .fbr_credit       (fbr_credit[2]),
        .fbr_rsp_valid    (fbr_rsp_valid[2]),
        .fbr_rsp_lane     (fbr_rsp_lane[5:4]),
        .fbr_rsp_data     (fbr_rsp_data[191:128]),
        .bm_cell_req      (bm_cell_req[2]),
        .bm_cell_lane     (bm_cell_lane[5:4]),
        .bm_cell_link     (bm_cell_link[2]),
        .bm_cell_prev     (bm_cell_prev[26:18]),
        .bm_cell_cur      (bm_cell_cur[26:18]),
        .bm_cell_gnt      (bm_cell_gnt[2]),
        .bm_cell_gnt_lane (bm_cell_gnt_lane[5:4]),
        .bm_cell_id       (bm_cell_id[26:18]),
        .bm_desc_req      (bm_desc_req[2]),
        .bm_desc_lane     (bm_desc_lane[5:4]),
        .bm_desc_gnt      (bm_desc_gnt[2]),
        .bm_desc_gnt_lane (bm_desc_gnt_lane[5:4]),
        .bm_desc_id       (bm_desc_id[23:16]),
        .bm_fin_valid     (bm_fin_valid[2]),
        .bm_fin_drop      (bm_fin_drop[2]),
        .bm_fin_desc      (bm_fin_desc[23:16]),
        .bm_fin_first     (bm_fin_first[26:18]),
        .bm_fin_last      (bm_fin_last[26:18]),
        .bm_fin_cells     (bm_fin_cells[14:10]),
        .bm_fin_len       (bm_fin_len[32:22]),
        .bm_fin_rot       (bm_fin_rot[8:6]),
        .bm_fin_mask      (bm_fin_mask[47:32]),
        .bm_fin_prio      (bm_fin_prio[2]),
        .bm_fin_credit    (bm_fin_credit[2]),
        .bm_rel_valid     (bm_rel_valid[2]),
        .bm_rel_desc      (bm_rel_desc[23:16]),
        .lk_req_valid     (lk_req_valid[2]),
        .lk_req_lane      (lk_req_lane[5:4]),
        .lk_req_cell      (lk_req_cell[26:18]),
        .lk_rsp_valid     (lk_rsp_valid[2]),
        .lk_rsp_lane      (lk_rsp_lane[5:4]),
        .lk_rsp_next      (lk_rsp_next[26:18]),
        .enq_valid        (enq_valid[2]),
        .enq_desc         (enq_desc[23:16]),
        .enq_first        (enq_first[26:18]),
        .enq_len          (enq_len[32:22]),
        .enq_rot          (enq_rot[8:6]),
        .enq_prio         (enq_prio[2]),
        .enq_lanes        (enq_lanes[11:8]),
        .enq_wait         (enq_wait[5:4]),
        .enq_credit       (enq_credit[2]),
        .rb_req           (rb_req[2]),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack[2]),
        .rb_rdata         (rb_rdata[95:64]),
        .clk              (clk),
        .rst_n            (base_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[35:24]),
        .scan_out         (unused_quad_scan_out[35:24]),
        .quad_id          (2'd2),
        .bag_tick         (bag_tick),
        .bist_start       (quad_bist_start[2]),
        .bist_done        (quad_bist_done[2]),
        .bist_fail        (quad_bist_fail[5:4])
    );

    // Partition 3
    swp_quad u_quad3 (
        .rx_tdata         (quad_rx_tdata[127:96]),
        .rx_tvalid        (quad_rx_tvalid[15:12]),
        .rx_tlast         (quad_rx_tlast[15:12]),
        .rx_tuser         (quad_rx_tuser[15:12]),
        .rx_tready        (quad_rx_tready[15:12]),
        .tx_tdata         (quad_tx_tdata[127:96]),
        .tx_tvalid        (quad_tx_tvalid[15:12]),
        .tx_tlast         (quad_tx_tlast[15:12]),
        .tx_tuser         (quad_tx_tuser[15:12]),
        .tx_tready        (quad_tx_tready[15:12]),
        .fbw_valid        (fbw_valid[3]),
        .fbw_slot         (fbw_slot[11:9]),
        .fbw_cell         (fbw_cell[35:27]),
        .fbw_word         (fbw_word[11:9]),
        .fbw_rot          (fbw_rot[11:9]),
        .fbw_data         (fbw_data[255:192]),
        .fbw_credit       (fbw_credit[31:24]),
        .fbr_req_valid    (fbr_req_valid[3]),
        .fbr_req_lane     (fbr_req_lane[7:6]),
        .fbr_req_cell     (fbr_req_cell[35:27]),
        .fbr_req_word     (fbr_req_word[11:9]),
        .fbr_req_rot      (fbr_req_rot[11:9]),
        .fbr_credit       (fbr_credit[3]),
        .fbr_rsp_valid    (fbr_rsp_valid[3]),
        .fbr_rsp_lane     (fbr_rsp_lane[7:6]),
        .fbr_rsp_data     (fbr_rsp_data[255:192]),
        .bm_cell_req      (bm_cell_req[3]),
        .bm_cell_lane     (bm_cell_lane[7:6]),
        .bm_cell_link     (bm_cell_link[3]),
        .bm_cell_prev     (bm_cell_prev[35:27]),
        .bm_cell_cur      (bm_cell_cur[35:27]),
        .bm_cell_gnt      (bm_cell_gnt[3]),
        .bm_cell_gnt_lane (bm_cell_gnt_lane[7:6]),
        .bm_cell_id       (bm_cell_id[35:27]),
        .bm_desc_req      (bm_desc_req[3]),
        .bm_desc_lane     (bm_desc_lane[7:6]),
        .bm_desc_gnt      (bm_desc_gnt[3]),
        .bm_desc_gnt_lane (bm_desc_gnt_lane[7:6]),
        .bm_desc_id       (bm_desc_id[31:24]),
        .bm_fin_valid     (bm_fin_valid[3]),
        .bm_fin_drop      (bm_fin_drop[3]),
        .bm_fin_desc      (bm_fin_desc[31:24]),
        .bm_fin_first     (bm_fin_first[35:27]),
        .bm_fin_last      (bm_fin_last[35:27]),
        .bm_fin_cells     (bm_fin_cells[19:15]),
        .bm_fin_len       (bm_fin_len[43:33]),
        .bm_fin_rot       (bm_fin_rot[11:9]),
        .bm_fin_mask      (bm_fin_mask[63:48]),
        .bm_fin_prio      (bm_fin_prio[3]),
        .bm_fin_credit    (bm_fin_credit[3]),
        .bm_rel_valid     (bm_rel_valid[3]),
        .bm_rel_desc      (bm_rel_desc[31:24]),
        .lk_req_valid     (lk_req_valid[3]),
        .lk_req_lane      (lk_req_lane[7:6]),
        .lk_req_cell      (lk_req_cell[35:27]),
        .lk_rsp_valid     (lk_rsp_valid[3]),
        .lk_rsp_lane      (lk_rsp_lane[7:6]),
        .lk_rsp_next      (lk_rsp_next[35:27]),
        .enq_valid        (enq_valid[3]),
        .enq_desc         (enq_desc[31:24]),
        .enq_first        (enq_first[35:27]),
        .enq_len          (enq_len[43:33]),
        .enq_rot          (enq_rot[11:9]),
        .enq_prio         (enq_prio[3]),
        .enq_lanes        (enq_lanes[15:12]),
        .enq_wait         (enq_wait[7:6]),
        .enq_credit       (enq_credit[3]),
        .rb_req           (rb_req[3]),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack[3]),
        .rb_rdata         (rb_rdata[127:96]),
        .clk              (clk),
        .rst_n            (base_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[47:36]),
        .scan_out         (unused_quad_scan_out[47:36]),
        .quad_id          (2'd3),
        .bag_tick         (bag_tick),
        .bist_start       (quad_bist_start[3]),
        .bist_done        (quad_bist_done[3]),
        .bist_fail        (quad_bist_fail[7:6])
    );
    // Buffer manager
    swp_bm u_bm (
        .clk              (clk),
        .rst_n            (func_rst_n),
        .base_rst_n       (base_rst_n),
        .scan_en          (scan_en),
        .bm_cell_req      (bm_cell_req),
        .bm_cell_lane     (bm_cell_lane),
        .bm_cell_link     (bm_cell_link),
        .bm_cell_prev     (bm_cell_prev),
        .bm_cell_cur      (bm_cell_cur),
        .bm_desc_req      (bm_desc_req),
        .bm_desc_lane     (bm_desc_lane),
        .bm_fin_valid     (bm_fin_valid),
        .bm_fin_drop      (bm_fin_drop),
        .bm_fin_desc      (bm_fin_desc),
        .bm_fin_first     (bm_fin_first),
        .bm_fin_last      (bm_fin_last),
        .bm_fin_cells     (bm_fin_cells),
        .bm_fin_len       (bm_fin_len),
        .bm_fin_rot       (bm_fin_rot),
        .bm_fin_mask      (bm_fin_mask),
        .bm_fin_prio      (bm_fin_prio),
        .bm_rel_valid     (bm_rel_valid),
        .bm_rel_desc      (bm_rel_desc),
        .lk_req_valid     (lk_req_valid),
        .lk_req_lane      (lk_req_lane),
        .lk_req_cell      (lk_req_cell),
        .enq_credit       (enq_credit),
        .bm_cell_gnt      (bm_cell_gnt),
        .bm_cell_gnt_lane (bm_cell_gnt_lane),
        .bm_cell_id       (bm_cell_id),
        .bm_desc_gnt      (bm_desc_gnt),
        .bm_desc_gnt_lane (bm_desc_gnt_lane),
        .bm_desc_id       (bm_desc_id),
        .bm_fin_credit    (bm_fin_credit),
        .lk_rsp_valid     (lk_rsp_valid),
        .lk_rsp_lane      (lk_rsp_lane),
        .lk_rsp_next      (lk_rsp_next),
        .enq_valid        (enq_valid),
        .enq_desc         (enq_desc),
        .enq_first        (enq_first),
        .enq_len          (enq_len),
        .enq_rot          (enq_rot),
        .enq_prio         (enq_prio),
        .enq_lanes        (enq_lanes),
        .enq_wait         (enq_wait),
        .free_cells       (free_cells),
        .free_descs       (free_descs),
        .init_done        (init_done),
        .commit_pulse     (commit_pulse),
        .drop_pulse       (drop_pulse),
        .bist_run         (bist_run),
        .bist_done        (bm_bist_done),
        .bist_fail        (bm_bist_fail),
        .write_pending    (write_pending)
    );

    // Crossbar and frame buffer
    swp_xbar u_xbar (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .fbw_valid     (fbw_valid),
        .fbw_slot      (fbw_slot),
        .fbw_cell      (fbw_cell),
        .fbw_word      (fbw_word),
        .fbw_rot       (fbw_rot),
        .fbw_data      (fbw_data),
        .fbw_credit    (fbw_credit),
        .fbr_req_valid (fbr_req_valid),
        .fbr_req_lane  (fbr_req_lane),
        .fbr_req_cell  (fbr_req_cell),
        .fbr_req_word  (fbr_req_word),
        .fbr_req_rot   (fbr_req_rot),
        .fbr_credit    (fbr_credit),
        .fbr_rsp_valid (fbr_rsp_valid),
        .fbr_rsp_lane  (fbr_rsp_lane),
        .fbr_rsp_data  (fbr_rsp_data),
        .bist_run      (bist_run),
        .bist_done     (xbar_bist_done),
        .bist_fail     (xbar_bist_fail),
        .write_pending (write_pending)
    );

    // Registers
    swp_top_regs u_regs (
        .clk          (clk),
        .rst_n        (func_rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_side_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack),
        .rb_req       (rb_req),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack),
        .rb_rdata     (rb_rdata),
        .free_cells   (free_cells),
        .free_descs   (free_descs),
        .init_done    (init_done),
        .commit_pulse (commit_pulse),
        .drop_pulse   (drop_pulse),
        .tick_div     (tick_div)
    );

    // Policer tick
    swp_bag_tick u_bag_tick (
        .clk      (clk),
        .rst_n    (func_rst_n),
        .tick_div (tick_div),
        .bag_tick (bag_tick)
    );

    // Memory test control
    swp_bist_ctrl u_bist_ctrl (
        .clk        (clk),
        .rst_n      (base_rst_n),
        .request_n  (bist_request_n),
        .hold       (bist_hold),
        .quad_start (quad_bist_start),
        .quad_done  (quad_bist_done),
        .quad_fail  (quad_bist_fail),
        .run        (bist_run),
        .xbar_done  (xbar_bist_done),
        .xbar_fail  (xbar_bist_fail),
        .bm_done    (bm_bist_done),
        .bm_fail    (bm_bist_fail),
        .done       (bist_done),
        .fail       (bist_fail)
    );

    // Test access port
    swp_tap u_tap (
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (tap_test_mode),
        .bist_request_n (bist_request_n),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    // Tie scan outputs low until the chains are stitched
    assign scan_out = 48'd0;

endmodule
