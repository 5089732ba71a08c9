// Partition egress

module swp_egress #(
    parameter STAGE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,
    input  wire        scan_en,

    input  wire        enq_valid,
    input  wire [7:0]  enq_desc,
    input  wire [8:0]  enq_first,
    input  wire [10:0] enq_len,
    input  wire [2:0]  enq_rot,
    input  wire        enq_prio,
    input  wire [3:0]  enq_lanes,
    input  wire [1:0]  enq_wait,
    output wire        enq_credit,

    output wire        fbr_req_valid,
    output wire [1:0]  fbr_req_lane,
    output wire [8:0]  fbr_req_cell,
    output wire [2:0]  fbr_req_word,
    output wire [2:0]  fbr_req_rot,
    input  wire        fbr_credit,
    input  wire        fbr_rsp_valid,
    input  wire [1:0]  fbr_rsp_lane,
    input  wire [63:0] fbr_rsp_data,

    output wire        lk_req_valid,
    output wire [1:0]  lk_req_lane,
    output wire [8:0]  lk_req_cell,
    input  wire        lk_rsp_valid,
    input  wire [1:0]  lk_rsp_lane,
    input  wire [8:0]  lk_rsp_next,

    output wire        bm_rel_valid,
    output wire [7:0]  bm_rel_desc,

    output wire [31:0] tx_tdata,
    output wire [3:0]  tx_tvalid,
    output wire [3:0]  tx_tlast,
    output wire [3:0]  tx_tuser,
    input  wire [3:0]  tx_tready,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail
);

    // boundary inputs
    reg        enq_valid_q;
    reg [7:0]  enq_desc_q;
    reg [8:0]  enq_first_q;
    reg [10:0] enq_len_q;
    reg [2:0]  enq_rot_q;
    reg        enq_prio_q;
    reg [3:0]  enq_lanes_q;
    reg [1:0]  enq_wait_q;
    reg        fbr_credit_q;
    reg        fbr_rsp_valid_q;
    reg [1:0]  fbr_rsp_lane_q;
    reg [63:0] fbr_rsp_data_q;
    reg        lk_rsp_valid_q;
    reg [1:0]  lk_rsp_lane_q;
    reg [8:0]  lk_rsp_next_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enq_valid_q     <= 1'b0;
            enq_desc_q      <= 8'd0;
            enq_first_q     <= 9'd0;
            enq_len_q       <= 11'd0;
            enq_rot_q       <= 3'd0;
            enq_prio_q      <= 1'b0;
            enq_lanes_q     <= 4'd0;
            enq_wait_q      <= 2'd0;
            fbr_credit_q    <= 1'b0;
            fbr_rsp_valid_q <= 1'b0;
            fbr_rsp_lane_q  <= 2'd0;
            fbr_rsp_data_q  <= 64'd0;
            lk_rsp_valid_q  <= 1'b0;
            lk_rsp_lane_q   <= 2'd0;
            lk_rsp_next_q   <= 9'd0;
        end else begin
            enq_valid_q     <= enq_valid;
            enq_desc_q      <= enq_desc;
            enq_first_q     <= enq_first;
            enq_len_q       <= enq_len;
            enq_rot_q       <= enq_rot;
            enq_prio_q      <= enq_prio;
            enq_lanes_q     <= enq_lanes;
            enq_wait_q      <= enq_wait;
            fbr_credit_q    <= fbr_credit;
            fbr_rsp_valid_q <= fbr_rsp_valid;
            fbr_rsp_lane_q  <= fbr_rsp_lane;
            fbr_rsp_data_q  <= fbr_rsp_data;
            lk_rsp_valid_q  <= lk_rsp_valid;
            lk_rsp_lane_q   <= lk_rsp_lane;
            lk_rsp_next_q   <= lk_rsp_next;
        end
    end

    // Every commit at the top is broadcast to all four partitions, so enq_valid_q marks each frame committed in the
    // switch. A lane holds the first frame of a busy period back only if the frame is later than the latency budget
    // (swp_egress_lane) and another commit came within the 16 cycles before its own (the frame's own commit loads an
    // idle lane in the cycle in which enq_valid_q shows it) or comes before the frame starts.
    reg [4:0] since_commit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_commit <= 5'd31;
        end else if (enq_valid_q) begin
            since_commit <= 5'd0;
        end else if (since_commit != 5'd31) begin
            since_commit <= since_commit + 5'd1;
        end
    end

    wire commit_near = (since_commit < 5'd16);

    // A frame's age when a copy of it loads an idle lane in the cycle in which
    // its enqueue arrives: 10 cycles after a cycle after its last byte was on
    // rx_tdata, as the latency budget adds up without contention, plus the
    // cycles that it waited at the top's commit, up to 3 (swp_egress_lane).
    wire [4:0] load_age = {3'd2, enq_wait_q} + 5'd2;

    // lane signals
    wire [3:0]   lane_ready;
    wire [3:0]   load_valid;
    wire [123:0] load_entry;
    wire [3:0]   load_timed;
    wire [3:0]   word_want;
    wire [35:0]  word_cell;
    wire [11:0]  word_index;
    wire [11:0]  word_rot;
    wire [3:0]   word_grant;
    wire [3:0]   link_want;
    wire [35:0]  link_cell;
    wire [3:0]   link_grant;
    wire [3:0]   lane_release;
    wire [31:0]  lane_release_desc;
    wire [23:0]  lane_release_cells;
    wire [3:0]   frame_sent;
    wire [3:0]   frame_cut;
    wire [3:0]   drop_full;
    wire [3:0]   drop_quota;
    wire [9:0]   quota;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam [1:0] INDEX = lane;

            swp_egress_lane #(
                .STAGE_DEPTH (STAGE_DEPTH)
            ) u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .load_valid    (load_valid[lane]),
                .load_entry    (load_entry[31*lane +: 31]),
                .load_timed    (load_timed[lane]),
                .load_age      (load_age),
                .load_ready    (lane_ready[lane]),
                .commit_seen   (enq_valid_q),
                .commit_near   (commit_near),
                .word_want     (word_want[lane]),
                .word_cell     (word_cell[9*lane +: 9]),
                .word_index    (word_index[3*lane +: 3]),
                .word_rot      (word_rot[3*lane +: 3]),
                .word_grant    (word_grant[lane]),
                .link_want     (link_want[lane]),
                .link_cell     (link_cell[9*lane +: 9]),
                .link_grant    (link_grant[lane]),
                .link_valid    (lk_rsp_valid_q && (lk_rsp_lane_q == INDEX)),
                .link_next     (lk_rsp_next_q),
                .data_valid    (fbr_rsp_valid_q && (fbr_rsp_lane_q == INDEX)),
                .data_word     (fbr_rsp_data_q),
                .release_valid (lane_release[lane]),
                .release_desc  (lane_release_desc[8*lane +: 8]),
                .release_cells (lane_release_cells[6*lane +: 6]),
                .tx_tdata      (tx_tdata[8*lane +: 8]),
                .tx_tvalid     (tx_tvalid[lane]),
                .tx_tlast      (tx_tlast[lane]),
                .tx_tuser      (tx_tuser[lane]),
                .tx_tready     (tx_tready[lane]),
                .frame_sent    (frame_sent[lane]),
                .frame_cut     (frame_cut[lane])
            );
        end
    endgenerate

    // Releases from lanes are registered once more, so that the intake sees
    // from a flop whether the release port is free for a queue drop.
    reg       release_valid_q;
    reg [1:0] release_lane_q;
    reg [7:0] release_desc_q;
    reg [5:0] release_cells_q;
    reg       rel_valid;
    reg [7:0] rel_desc;

    wire [1:0] release_lane = {lane_release[3] | lane_release[2], lane_release[3] | lane_release[1]};
    wire       drop_valid;
    wire [7:0] drop_desc;
    wire       enq_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid_q <= 1'b0;
            release_lane_q  <= 2'd0;
            release_desc_q  <= 8'd0;
            release_cells_q <= 6'd0;
            rel_valid       <= 1'b0;
            rel_desc        <= 8'd0;
        end else begin
            release_valid_q <= (lane_release != 4'd0);
            release_lane_q  <= release_lane;
            release_desc_q  <= lane_release_desc[8*release_lane +: 8];
            release_cells_q <= lane_release_cells[6*release_lane +: 6];
            rel_valid       <= release_valid_q || drop_valid;
            rel_desc        <= release_valid_q ? release_desc_q : drop_desc;
        end
    end

    assign bm_rel_valid = rel_valid;
    assign bm_rel_desc  = rel_desc;

    // enqueue intake and queues
    reg credit;

    swp_egress_intake u_intake (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .enq_valid     (enq_valid_q),
        .enq_desc      (enq_desc_q),
        .enq_first     (enq_first_q),
        .enq_len       (enq_len_q),
        .enq_rot       (enq_rot_q),
        .enq_prio      (enq_prio_q),
        .enq_lanes     (enq_lanes_q),
        .enq_taken     (enq_taken),
        .quota         (quota),
        .lane_ready    (lane_ready),
        .load_valid    (load_valid),
        .load_entry    (load_entry),
        .load_timed    (load_timed),
        .release_busy  (release_valid_q),
        .release_valid (release_valid_q),
        .release_lane  (release_lane_q),
        .release_cells (release_cells_q),
        .drop_valid    (drop_valid),
        .drop_desc     (drop_desc),
        .drop_full     (drop_full),
        .drop_quota    (drop_quota),
        .bist_run      (bist_run),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= enq_taken;
        end
    end

    assign enq_credit = credit;

    // Read channel, up to four words a turn. The owner register also carries
    // the lane of the request just sent. A credit can be spent in the cycle in
    // which it returns, so that four credits cover the four-cycle loop.
    reg [2:0] read_credits;
    reg [1:0] owner;
    reg [2:0] turn_count;
    reg       req_valid;
    reg [8:0] req_cell;
    reg [2:0] req_word;
    reg [2:0] req_rot;

    wire [1:0] first_lane = owner + 2'd1;
    wire       want_1     = word_want[first_lane];
    wire       want_2     = word_want[first_lane + 2'd1];
    wire       want_3     = word_want[first_lane + 2'd2];
    wire [1:0] step       = want_1 ? 2'd0 :
                            want_2 ? 2'd1 :
                            want_3 ? 2'd2 : 2'd3;
    wire       stay       = word_want[owner] && !turn_count[2];
    wire       can_issue  = (read_credits != 3'd0 || fbr_credit_q) && (word_want != 4'd0);
    wire [1:0] grant_lane = stay ? owner : first_lane + step;

    assign word_grant = {4{can_issue}} & (4'd1 << grant_lane);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_credits <= 3'd4;
            owner        <= 2'd0;
            turn_count   <= 3'd0;
            req_valid    <= 1'b0;
            req_cell     <= 9'd0;
            req_word     <= 3'd0;
            req_rot      <= 3'd0;
        end else begin
            read_credits <= read_credits - {2'd0, can_issue} + {2'd0, fbr_credit_q};
            req_valid    <= can_issue;
            if (can_issue) begin
                owner      <= grant_lane;
                turn_count <= stay ? turn_count + 3'd1 : 3'd1;
                req_cell   <= word_cell[9*grant_lane +: 9];
                req_word   <= word_index[3*grant_lane +: 3];
                req_rot    <= word_rot[3*grant_lane +: 3];
            end
        end
    end

    assign fbr_req_valid = req_valid;
    assign fbr_req_lane  = owner;
    assign fbr_req_cell  = req_cell;
    assign fbr_req_word  = req_word;
    assign fbr_req_rot   = req_rot;

    // link requests, lowest lane first
    reg       link_valid;
    reg [1:0] link_lane;
    reg [8:0] link_request_cell;

    assign link_grant = link_want & (~link_want + 4'd1);

    wire [1:0] link_pick = {link_grant[3] | link_grant[2], link_grant[3] | link_grant[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid        <= 1'b0;
            link_lane         <= 2'd0;
            link_request_cell <= 9'd0;
        end else begin
            link_valid <= (link_want != 4'd0);
            if (link_want != 4'd0) begin
                link_lane         <= link_pick;
                link_request_cell <= link_cell[9*link_pick +: 9];
            end
        end
    end

    assign lk_req_valid = link_valid;
    assign lk_req_lane  = link_lane;
    assign lk_req_cell  = link_request_cell;

    // counters and quota
    swp_egress_regs u_regs (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .count_sent  (frame_sent),
        .count_cut   (frame_cut),
        .count_full  (drop_full),
        .count_quota (drop_quota),
        .quota       (quota)
    );

endmodule
