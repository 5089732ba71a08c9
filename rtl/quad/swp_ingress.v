// Partition ingress

module swp_ingress #(
    parameter STAGE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,
    input  wire        scan_en,
    input  wire [1:0]  quad_id,
    input  wire        bag_tick,

    input  wire [31:0] rx_tdata,
    input  wire [3:0]  rx_tvalid,
    input  wire [3:0]  rx_tlast,
    input  wire [3:0]  rx_tuser,
    output wire [3:0]  rx_tready,

    output wire        fbw_valid,
    output wire [2:0]  fbw_slot,
    output wire [8:0]  fbw_cell,
    output wire [2:0]  fbw_word,
    output wire [2:0]  fbw_rot,
    output wire [63:0] fbw_data,
    input  wire [7:0]  fbw_credit,

    output wire        bm_cell_req,
    output wire [1:0]  bm_cell_lane,
    output wire        bm_cell_link,
    output wire [8:0]  bm_cell_prev,
    output wire [8:0]  bm_cell_cur,
    input  wire        bm_cell_gnt,
    input  wire [1:0]  bm_cell_gnt_lane,
    input  wire [8:0]  bm_cell_id,
    output wire        bm_desc_req,
    output wire [1:0]  bm_desc_lane,
    input  wire        bm_desc_gnt,
    input  wire [1:0]  bm_desc_gnt_lane,
    input  wire [7:0]  bm_desc_id,
    output wire        bm_fin_valid,
    output wire        bm_fin_drop,
    output wire [7:0]  bm_fin_desc,
    output wire [8:0]  bm_fin_first,
    output wire [8:0]  bm_fin_last,
    output wire [4:0]  bm_fin_cells,
    output wire [10:0] bm_fin_len,
    output wire [2:0]  bm_fin_rot,
    output wire [15:0] bm_fin_mask,
    output wire        bm_fin_prio,
    input  wire        bm_fin_credit,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        init_done,

    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail
);

    wire [31:0]  const_field;

    wire [3:0]   cell_gnt;
    wire [8:0]   cell_id;
    wire [3:0]   cell_req;
    wire [3:0]   cell_link;
    wire [35:0]  cell_prev;
    wire [35:0]  cell_cur;
    wire [3:0]   cell_sent;
    wire [3:0]   desc_gnt;
    wire [7:0]   desc_id;
    wire [3:0]   desc_req;
    wire [3:0]   desc_sent;

    wire [3:0]   word_valid;
    wire [255:0] word_data;
    wire [35:0]  word_cell;
    wire [11:0]  word_index;
    wire [3:0]   word_grant;

    wire [3:0]   check_valid;
    wire [35:0]  check_vl;
    wire [43:0]  check_len;
    wire [3:0]   check_grant;
    wire [3:0]   result_valid;
    wire         result_commit;
    wire         result_length;
    wire [15:0]  result_mask;
    wire         result_prio;

    wire [3:0]   fin_ready;
    wire [3:0]   fin_drop;
    wire [31:0]  fin_desc;
    wire [35:0]  fin_first;
    wire [35:0]  fin_last;
    wire [19:0]  fin_cells;
    wire [43:0]  fin_len;
    wire [63:0]  fin_mask;
    wire [3:0]   fin_prio;
    wire [11:0]  fin_class;
    wire [3:0]   fin_grant;
    wire [3:0]   frame_done;

    wire [3:0]   lost_frame;
    wire [15:0]  stage_count;

    wire         table_valid;
    wire         table_accept;
    wire         table_done;
    wire [31:0]  table_rdata;

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            swp_ingress_lane #(
                .STAGE_DEPTH (STAGE_DEPTH)
            ) u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .init_done     (init_done),
                .const_field   (const_field),
                .rx_tdata      (rx_tdata[8*lane +: 8]),
                .rx_tvalid     (rx_tvalid[lane]),
                .rx_tlast      (rx_tlast[lane]),
                .rx_tuser      (rx_tuser[lane]),
                .rx_tready     (rx_tready[lane]),
                .cell_gnt      (cell_gnt[lane]),
                .cell_id       (cell_id),
                .cell_req      (cell_req[lane]),
                .cell_link     (cell_link[lane]),
                .cell_prev     (cell_prev[9*lane +: 9]),
                .cell_cur      (cell_cur[9*lane +: 9]),
                .cell_sent     (cell_sent[lane]),
                .desc_gnt      (desc_gnt[lane]),
                .desc_id       (desc_id),
                .desc_req      (desc_req[lane]),
                .desc_sent     (desc_sent[lane]),
                .word_valid    (word_valid[lane]),
                .word_data     (word_data[64*lane +: 64]),
                .word_cell     (word_cell[9*lane +: 9]),
                .word_index    (word_index[3*lane +: 3]),
                .word_grant    (word_grant[lane]),
                .check_valid   (check_valid[lane]),
                .check_vl      (check_vl[9*lane +: 9]),
                .check_len     (check_len[11*lane +: 11]),
                .check_grant   (check_grant[lane]),
                .result_valid  (result_valid[lane]),
                .result_commit (result_commit),
                .result_length (result_length),
                .result_mask   (result_mask),
                .result_prio   (result_prio),
                .fin_ready     (fin_ready[lane]),
                .fin_drop      (fin_drop[lane]),
                .fin_desc      (fin_desc[8*lane +: 8]),
                .fin_first     (fin_first[9*lane +: 9]),
                .fin_last      (fin_last[9*lane +: 9]),
                .fin_cells     (fin_cells[5*lane +: 5]),
                .fin_len       (fin_len[11*lane +: 11]),
                .fin_mask      (fin_mask[16*lane +: 16]),
                .fin_prio      (fin_prio[lane]),
                .fin_class     (fin_class[3*lane +: 3]),
                .fin_grant     (fin_grant[lane]),
                .frame_done    (frame_done[lane]),
                .lost_frame    (lost_frame[lane]),
                .stage_count   (stage_count[4*lane +: 4])
            );
        end
    endgenerate

    // frame buffer writes
    swp_ingress_write u_write (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .quad_id    (quad_id),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_cell  (word_cell),
        .word_index (word_index),
        .word_grant (word_grant),
        .fbw_valid  (fbw_valid),
        .fbw_slot   (fbw_slot),
        .fbw_cell   (fbw_cell),
        .fbw_word   (fbw_word),
        .fbw_rot    (fbw_rot),
        .fbw_data   (fbw_data),
        .fbw_credit (fbw_credit)
    );

    // spare cells and descriptors
    swp_ingress_alloc u_alloc (
        .clk              (clk),
        .rst_n            (rst_n),
        .cell_req         (cell_req),
        .cell_link        (cell_link),
        .cell_prev        (cell_prev),
        .cell_cur         (cell_cur),
        .cell_sent        (cell_sent),
        .cell_gnt         (cell_gnt),
        .cell_id          (cell_id),
        .desc_req         (desc_req),
        .desc_sent        (desc_sent),
        .desc_gnt         (desc_gnt),
        .desc_id          (desc_id),
        .bm_cell_req      (bm_cell_req),
        .bm_cell_lane     (bm_cell_lane),
        .bm_cell_link     (bm_cell_link),
        .bm_cell_prev     (bm_cell_prev),
        .bm_cell_cur      (bm_cell_cur),
        .bm_cell_gnt      (bm_cell_gnt),
        .bm_cell_gnt_lane (bm_cell_gnt_lane),
        .bm_cell_id       (bm_cell_id),
        .bm_desc_req      (bm_desc_req),
        .bm_desc_lane     (bm_desc_lane),
        .bm_desc_gnt      (bm_desc_gnt),
        .bm_desc_gnt_lane (bm_desc_gnt_lane),
        .bm_desc_id       (bm_desc_id)
    );

    // frame ends
    swp_ingress_fin u_fin (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .quad_id       (quad_id),
        .fin_ready     (fin_ready),
        .fin_drop      (fin_drop),
        .fin_desc      (fin_desc),
        .fin_first     (fin_first),
        .fin_last      (fin_last),
        .fin_cells     (fin_cells),
        .fin_len       (fin_len),
        .fin_mask      (fin_mask),
        .fin_prio      (fin_prio),
        .fin_grant     (fin_grant),
        .bm_fin_valid  (bm_fin_valid),
        .bm_fin_drop   (bm_fin_drop),
        .bm_fin_desc   (bm_fin_desc),
        .bm_fin_first  (bm_fin_first),
        .bm_fin_last   (bm_fin_last),
        .bm_fin_cells  (bm_fin_cells),
        .bm_fin_len    (bm_fin_len),
        .bm_fin_rot    (bm_fin_rot),
        .bm_fin_mask   (bm_fin_mask),
        .bm_fin_prio   (bm_fin_prio),
        .bm_fin_credit (bm_fin_credit)
    );

    // policer
    swp_policer u_policer (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .bag_tick      (bag_tick),
        .check_valid   (check_valid),
        .check_vl      (check_vl),
        .check_len     (check_len),
        .check_grant   (check_grant),
        .result_valid  (result_valid),
        .result_commit (result_commit),
        .result_length (result_length),
        .result_mask   (result_mask),
        .result_prio   (result_prio),
        .reg_valid     (table_valid),
        .reg_entry     (reg_addr[10:2]),
        .reg_word      (reg_addr[1:0]),
        .reg_we        (reg_we),
        .reg_wdata     (reg_wdata[30:0]),
        .reg_accept    (table_accept),
        .reg_done      (table_done),
        .reg_rdata     (table_rdata),
        .init_done     (init_done),
        .bist_run      (bist_run),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // registers and counters
    swp_ingress_regs u_regs (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .init_done    (init_done),
        .const_field  (const_field),
        .fin_grant    (frame_done),
        .fin_class    (fin_class),
        .lost_frame   (lost_frame),
        .stage_count  (stage_count),
        .table_valid  (table_valid),
        .table_accept (table_accept),
        .table_done   (table_done),
        .table_rdata  (table_rdata)
    );

endmodule
