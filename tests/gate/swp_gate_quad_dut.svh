// Partition under test, its inputs idle until a bench drives them

logic        clk = 1'b0;
logic        rst_n = 1'b1;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [11:0] scan_in = '0;
wire  [11:0] scan_out;
logic [1:0]  quad_id = 2'd1;
logic        bag_tick = 1'b0;
logic        bist_start = 1'b0;
wire         bist_done;
wire  [1:0]  bist_fail;
logic [31:0] rx_tdata = '0;
logic [3:0]  rx_tvalid = '0;
logic [3:0]  rx_tlast = '0;
logic [3:0]  rx_tuser = '0;
wire  [3:0]  rx_tready;
wire  [31:0] tx_tdata;
wire  [3:0]  tx_tvalid;
wire  [3:0]  tx_tlast;
wire  [3:0]  tx_tuser;
logic [3:0]  tx_tready = '1;
wire         bm_cell_req;
wire  [1:0]  bm_cell_lane;
wire         bm_cell_link;
wire  [8:0]  bm_cell_prev;
wire  [8:0]  bm_cell_cur;
logic        bm_cell_gnt = 1'b0;
logic [1:0]  bm_cell_gnt_lane = '0;
logic [8:0]  bm_cell_id = '0;
wire         bm_desc_req;
wire  [1:0]  bm_desc_lane;
logic        bm_desc_gnt = 1'b0;
logic [1:0]  bm_desc_gnt_lane = '0;
logic [7:0]  bm_desc_id = '0;
wire         bm_fin_valid;
wire         bm_fin_drop;
wire  [7:0]  bm_fin_desc;
wire  [8:0]  bm_fin_first;
wire  [8:0]  bm_fin_last;
wire  [4:0]  bm_fin_cells;
wire  [10:0] bm_fin_len;
wire  [2:0]  bm_fin_rot;
wire  [15:0] bm_fin_mask;
wire         bm_fin_prio;
logic        bm_fin_credit = 1'b0;
wire         bm_rel_valid;
wire  [7:0]  bm_rel_desc;
wire         lk_req_valid;
wire  [1:0]  lk_req_lane;
wire  [8:0]  lk_req_cell;
logic        lk_rsp_valid = 1'b0;
logic [1:0]  lk_rsp_lane = '0;
logic [8:0]  lk_rsp_next = '0;
logic        enq_valid = 1'b0;
logic [7:0]  enq_desc = '0;
logic [8:0]  enq_first = '0;
logic [10:0] enq_len = '0;
logic [2:0]  enq_rot = '0;
logic        enq_prio = 1'b0;
logic [3:0]  enq_lanes = '0;
logic [1:0]  enq_wait = '0;
wire         enq_credit;
wire         fbw_valid;
wire  [1:0]  fbw_slot;
wire  [8:0]  fbw_cell;
wire  [2:0]  fbw_word;
wire  [2:0]  fbw_rot;
wire  [63:0] fbw_data;
logic [3:0]  fbw_credit = '0;
wire         fbr_req_valid;
wire  [1:0]  fbr_req_lane;
wire  [8:0]  fbr_req_cell;
wire  [2:0]  fbr_req_word;
wire  [2:0]  fbr_req_rot;
logic        fbr_credit = 1'b0;
logic        fbr_rsp_valid = 1'b0;
logic [1:0]  fbr_rsp_lane = '0;
logic [63:0] fbr_rsp_data = '0;
logic        rb_req = 1'b0;
logic        rb_we = 1'b0;
logic [11:0] rb_addr = '0;
logic [31:0] rb_wdata = '0;
wire         rb_ack;
wire  [31:0] rb_rdata;

swp_quad dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .quad_id          (quad_id),
    .bag_tick         (bag_tick),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .rx_tdata         (rx_tdata),
    .rx_tvalid        (rx_tvalid),
    .rx_tlast         (rx_tlast),
    .rx_tuser         (rx_tuser),
    .rx_tready        (rx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tvalid        (tx_tvalid),
    .tx_tlast         (tx_tlast),
    .tx_tuser         (tx_tuser),
    .tx_tready        (tx_tready),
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
    .bm_desc_id       (bm_desc_id),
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
    .bm_fin_credit    (bm_fin_credit),
    .bm_rel_valid     (bm_rel_valid),
    .bm_rel_desc      (bm_rel_desc),
    .lk_req_valid     (lk_req_valid),
    .lk_req_lane      (lk_req_lane),
    .lk_req_cell      (lk_req_cell),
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
    .enq_credit       (enq_credit),
    .fbw_valid        (fbw_valid),
    .fbw_slot         (fbw_slot),
    .fbw_cell         (fbw_cell),
    .fbw_word         (fbw_word),
    .fbw_rot          (fbw_rot),
    .fbw_data         (fbw_data),
    .fbw_credit       (fbw_credit),
    .fbr_req_valid    (fbr_req_valid),
    .fbr_req_lane     (fbr_req_lane),
    .fbr_req_cell     (fbr_req_cell),
    .fbr_req_word     (fbr_req_word),
    .fbr_req_rot      (fbr_req_rot),
    .fbr_credit       (fbr_credit),
    .fbr_rsp_valid    (fbr_rsp_valid),
    .fbr_rsp_lane     (fbr_rsp_lane),
    .fbr_rsp_data     (fbr_rsp_data),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata)
);
