// Switch partition

module swp_quad #(
    parameter STAGE_DEPTH = 8,
    parameter EGRESS_DEPTH = 7,
    parameter SCAN_CHAINS = 12
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,
    input  wire [1:0]             quad_id,
    input  wire                   bag_tick,
    input  wire                   bist_start,
    output wire                   bist_done,
    output wire [1:0]             bist_fail,

    input  wire [31:0]            rx_tdata,
    input  wire [3:0]             rx_tvalid,
    input  wire [3:0]             rx_tlast,
    input  wire [3:0]             rx_tuser,
    output wire [3:0]             rx_tready,
    output wire [31:0]            tx_tdata,
    output wire [3:0]             tx_tvalid,
    output wire [3:0]             tx_tlast,
    output wire [3:0]             tx_tuser,
    input  wire [3:0]             tx_tready,

    output wire                   bm_cell_req,
    output wire [1:0]             bm_cell_lane,
    output wire                   bm_cell_link,
    output wire [8:0]             bm_cell_prev,
    output wire [8:0]             bm_cell_cur,
    input  wire                   bm_cell_gnt,
    input  wire [1:0]             bm_cell_gnt_lane,
    input  wire [8:0]             bm_cell_id,
    output wire                   bm_desc_req,
    output wire [1:0]             bm_desc_lane,
    input  wire                   bm_desc_gnt,
    input  wire [1:0]             bm_desc_gnt_lane,
    input  wire [7:0]             bm_desc_id,
    output wire                   bm_fin_valid,
    output wire                   bm_fin_drop,
    output wire [7:0]             bm_fin_desc,
    output wire [8:0]             bm_fin_first,
    output wire [8:0]             bm_fin_last,
    output wire [4:0]             bm_fin_cells,
    output wire [10:0]            bm_fin_len,
    output wire [2:0]             bm_fin_rot,
    output wire [15:0]            bm_fin_mask,
    output wire                   bm_fin_prio,
    input  wire                   bm_fin_credit,
    output wire                   bm_rel_valid,
    output wire [7:0]             bm_rel_desc,

    output wire                   lk_req_valid,
    output wire [1:0]             lk_req_lane,
    output wire [8:0]             lk_req_cell,
    input  wire                   lk_rsp_valid,
    input  wire [1:0]             lk_rsp_lane,
    input  wire [8:0]             lk_rsp_next,

    input  wire                   enq_valid,
    input  wire [7:0]             enq_desc,
    input  wire [8:0]             enq_first,
    input  wire [10:0]            enq_len,
    input  wire [2:0]             enq_rot,
    input  wire                   enq_prio,
    input  wire [3:0]             enq_lanes,
    input  wire [1:0]             enq_wait,
    output wire                   enq_credit,

    output wire                   fbw_valid,
    output wire [2:0]             fbw_slot,
    output wire [8:0]             fbw_cell,
    output wire [2:0]             fbw_word,
    output wire [2:0]             fbw_rot,
    output wire [63:0]            fbw_data,
    input  wire [7:0]             fbw_credit,

    output wire                   fbr_req_valid,
    output wire [1:0]             fbr_req_lane,
    output wire [8:0]             fbr_req_cell,
    output wire [2:0]             fbr_req_word,
    output wire [2:0]             fbr_req_rot,
    input  wire                   fbr_credit,
    input  wire                   fbr_rsp_valid,
    input  wire [1:0]             fbr_rsp_lane,
    input  wire [63:0]            fbr_rsp_data,

    input  wire                   rb_req,
    input  wire                   rb_we,
    input  wire [11:0]            rb_addr,
    input  wire [31:0]            rb_wdata,
    output wire                   rb_ack,
    output wire [31:0]            rb_rdata
);

    // Scan chains are stitched after placement.
    assign scan_out = {SCAN_CHAINS{1'b0}};

    wire scan_unused = ^scan_in;

    // resets and BIST start
    wire func_rst_n;
    wire base_rst_n;
    reg  bist_start_q;
    reg  bist_run_d1;
    reg  bist_run_d2;
    reg  bist_done_q;
    reg  [1:0] bist_fail_q;
    wire ingress_bist_done;
    wire ingress_bist_fail;
    wire egress_bist_done;
    wire egress_bist_fail;

    swp_reset_sync u_func_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .hold      (bist_start_q),
        .test_mode (test_mode),
        .rst_out_n (func_rst_n)
    );

    swp_reset_sync u_base_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .hold      (1'b0),
        .test_mode (test_mode),
        .rst_out_n (base_rst_n)
    );

    // Run reaches the engines in the cycle in which the functional reset
    // takes hold, so a whole idle cycle lies between the last table access
    // and the rise of the BIST enable.
    always @(posedge clk or negedge base_rst_n) begin
        if (!base_rst_n) begin
            bist_start_q <= 1'b0;
            bist_run_d1  <= 1'b0;
            bist_run_d2  <= 1'b0;
            bist_done_q  <= 1'b0;
            bist_fail_q  <= 2'd0;
        end else begin
            bist_start_q <= bist_start;
            bist_run_d1  <= bist_start_q;
            bist_run_d2  <= bist_run_d1;
            bist_done_q  <= ingress_bist_done & egress_bist_done;
            bist_fail_q  <= {egress_bist_fail, ingress_bist_fail};
        end
    end

    assign bist_done = bist_done_q;
    assign bist_fail = bist_fail_q;

    reg [1:0] quad_id_q;

    always @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            quad_id_q <= 2'd0;
        end else begin
            quad_id_q <= quad_id;
        end
    end

    // register decode
    wire        init_done;
    wire        ingress_req;
    wire        ingress_we;
    wire [11:0] ingress_addr;
    wire [31:0] ingress_wdata;
    wire        ingress_ack;
    wire [31:0] ingress_rdata;
    wire        egress_req;
    wire        egress_we;
    wire [7:0]  egress_addr;
    wire [31:0] egress_wdata;
    wire        egress_ack;
    wire [31:0] egress_rdata;

    swp_quad_regs u_regs (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .scan_en       (scan_en),
        .init_done     (init_done),
        .rb_req        (rb_req),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .ingress_req   (ingress_req),
        .ingress_we    (ingress_we),
        .ingress_addr  (ingress_addr),
        .ingress_wdata (ingress_wdata),
        .ingress_ack   (ingress_ack),
        .ingress_rdata (ingress_rdata),
        .egress_req    (egress_req),
        .egress_we     (egress_we),
        .egress_addr   (egress_addr),
        .egress_wdata  (egress_wdata),
        .egress_ack    (egress_ack),
        .egress_rdata  (egress_rdata)
    );

    // ingress
    swp_ingress #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) u_ingress (
        .clk              (clk),
        .rst_n            (func_rst_n),
        .base_rst_n       (base_rst_n),
        .scan_en          (scan_en),
        .quad_id          (quad_id_q),
        .bag_tick         (bag_tick),
        .rx_tdata         (rx_tdata),
        .rx_tvalid        (rx_tvalid),
        .rx_tlast         (rx_tlast),
        .rx_tuser         (rx_tuser),
        .rx_tready        (rx_tready),
        .fbw_valid        (fbw_valid),
        .fbw_slot         (fbw_slot),
        .fbw_cell         (fbw_cell),
        .fbw_word         (fbw_word),
        .fbw_rot          (fbw_rot),
        .fbw_data         (fbw_data),
        .fbw_credit       (fbw_credit),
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
        .reg_req          (ingress_req),
        .reg_we           (ingress_we),
        .reg_addr         (ingress_addr),
        .reg_wdata        (ingress_wdata),
        .reg_ack          (ingress_ack),
        .reg_rdata        (ingress_rdata),
        .init_done        (init_done),
        .bist_run         (bist_run_d2),
        .bist_done        (ingress_bist_done),
        .bist_fail        (ingress_bist_fail)
    );

    // Seven egress words let the fourth word of the next 65-byte frame be
    // requested before the last two words of the frame being sent have left.
    swp_egress #(
        .STAGE_DEPTH (EGRESS_DEPTH)
    ) u_egress (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .enq_valid     (enq_valid),
        .enq_desc      (enq_desc),
        .enq_first     (enq_first),
        .enq_len       (enq_len),
        .enq_rot       (enq_rot),
        .enq_prio      (enq_prio),
        .enq_lanes     (enq_lanes),
        .enq_wait      (enq_wait),
        .enq_credit    (enq_credit),
        .fbr_req_valid (fbr_req_valid),
        .fbr_req_lane  (fbr_req_lane),
        .fbr_req_cell  (fbr_req_cell),
        .fbr_req_word  (fbr_req_word),
        .fbr_req_rot   (fbr_req_rot),
        .fbr_credit    (fbr_credit),
        .fbr_rsp_valid (fbr_rsp_valid),
        .fbr_rsp_lane  (fbr_rsp_lane),
        .fbr_rsp_data  (fbr_rsp_data),
        .lk_req_valid  (lk_req_valid),
        .lk_req_lane   (lk_req_lane),
        .lk_req_cell   (lk_req_cell),
        .lk_rsp_valid  (lk_rsp_valid),
        .lk_rsp_lane   (lk_rsp_lane),
        .lk_rsp_next   (lk_rsp_next),
        .bm_rel_valid  (bm_rel_valid),
        .bm_rel_desc   (bm_rel_desc),
        .tx_tdata      (tx_tdata),
        .tx_tvalid     (tx_tvalid),
        .tx_tlast      (tx_tlast),
        .tx_tuser      (tx_tuser),
        .tx_tready     (tx_tready),
        .reg_req       (egress_req),
        .reg_we        (egress_we),
        .reg_addr      (egress_addr),
        .reg_wdata     (egress_wdata),
        .reg_ack       (egress_ack),
        .reg_rdata     (egress_rdata),
        .bist_run      (bist_run_d2),
        .bist_done     (egress_bist_done),
        .bist_fail     (egress_bist_fail)
    );

endmodule
