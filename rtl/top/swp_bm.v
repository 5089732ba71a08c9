// Buffer manager

module swp_bm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,
    input  wire        scan_en,

    input  wire [3:0]  bm_cell_req,
    input  wire [7:0]  bm_cell_lane,
    input  wire [3:0]  bm_cell_link,
    input  wire [35:0] bm_cell_prev,
    input  wire [35:0] bm_cell_cur,
    input  wire [3:0]  bm_desc_req,
    input  wire [7:0]  bm_desc_lane,
    input  wire [3:0]  bm_fin_valid,
    input  wire [3:0]  bm_fin_drop,
    input  wire [31:0] bm_fin_desc,
    input  wire [35:0] bm_fin_first,
    input  wire [35:0] bm_fin_last,
    input  wire [19:0] bm_fin_cells,
    input  wire [43:0] bm_fin_len,
    input  wire [11:0] bm_fin_rot,
    input  wire [63:0] bm_fin_mask,
    input  wire [3:0]  bm_fin_prio,
    input  wire [3:0]  bm_rel_valid,
    input  wire [31:0] bm_rel_desc,
    input  wire [3:0]  lk_req_valid,
    input  wire [7:0]  lk_req_lane,
    input  wire [35:0] lk_req_cell,
    input  wire [3:0]  enq_credit,

    output wire [3:0]  bm_cell_gnt,
    output wire [7:0]  bm_cell_gnt_lane,
    output wire [35:0] bm_cell_id,
    output wire [3:0]  bm_desc_gnt,
    output wire [7:0]  bm_desc_gnt_lane,
    output wire [31:0] bm_desc_id,
    output wire [3:0]  bm_fin_credit,
    output wire [3:0]  lk_rsp_valid,
    output wire [7:0]  lk_rsp_lane,
    output wire [35:0] lk_rsp_next,
    output wire [3:0]  enq_valid,
    output wire [31:0] enq_desc,
    output wire [35:0] enq_first,
    output wire [43:0] enq_len,
    output wire [11:0] enq_rot,
    output wire [3:0]  enq_prio,
    output wire [15:0] enq_lanes,
    output wire [7:0]  enq_wait,

    output wire [9:0]  free_cells,
    output wire [8:0]  free_descs,
    output wire        init_done,
    output wire        commit_pulse,
    output wire        drop_pulse,

    input  wire        bist_run,
    output wire        bist_done,
    output wire [1:0]  bist_fail,

    input  wire [31:0] write_pending
);

    // Capture every partition input
    reg [3:0]  cell_req;
    reg [7:0]  cell_lane;
    reg [3:0]  cell_link;
    reg [35:0] cell_prev;
    reg [35:0] cell_cur;
    reg [3:0]  desc_req;
    reg [7:0]  desc_lane;
    reg [3:0]  fin_valid;
    reg [3:0]  fin_drop;
    reg [31:0] fin_desc;
    reg [35:0] fin_first;
    reg [35:0] fin_last;
    reg [19:0] fin_cells;
    reg [43:0] fin_len;
    reg [11:0] fin_rot;
    reg [63:0] fin_mask;
    reg [3:0]  fin_prio;
    reg [3:0]  rel_valid;
    reg [31:0] rel_desc;
    reg [3:0]  link_valid;
    reg [7:0]  link_lane;
    reg [35:0] link_cell;
    reg [3:0]  credit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_req   <= 4'd0;
            cell_lane  <= 8'd0;
            cell_link  <= 4'd0;
            cell_prev  <= 36'd0;
            cell_cur   <= 36'd0;
            desc_req   <= 4'd0;
            desc_lane  <= 8'd0;
            fin_valid  <= 4'd0;
            fin_drop   <= 4'd0;
            fin_desc   <= 32'd0;
            fin_first  <= 36'd0;
            fin_last   <= 36'd0;
            fin_cells  <= 20'd0;
            fin_len    <= 44'd0;
            fin_rot    <= 12'd0;
            fin_mask   <= 64'd0;
            fin_prio   <= 4'd0;
            rel_valid  <= 4'd0;
            rel_desc   <= 32'd0;
            link_valid <= 4'd0;
            link_lane  <= 8'd0;
            link_cell  <= 36'd0;
            credit     <= 4'd0;
        end else begin
            cell_req   <= bm_cell_req;
            cell_lane  <= bm_cell_lane;
            cell_link  <= bm_cell_link;
            cell_prev  <= bm_cell_prev;
            cell_cur   <= bm_cell_cur;
            desc_req   <= bm_desc_req;
            desc_lane  <= bm_desc_lane;
            fin_valid  <= bm_fin_valid;
            fin_drop   <= bm_fin_drop;
            fin_desc   <= bm_fin_desc;
            fin_first  <= bm_fin_first;
            fin_last   <= bm_fin_last;
            fin_cells  <= bm_fin_cells;
            fin_len    <= bm_fin_len;
            fin_rot    <= bm_fin_rot;
            fin_mask   <= bm_fin_mask;
            fin_prio   <= bm_fin_prio;
            rel_valid  <= bm_rel_valid;
            rel_desc   <= bm_rel_desc;
            link_valid <= lk_req_valid;
            link_lane  <= lk_req_lane;
            link_cell  <= lk_req_cell;
            credit     <= enq_credit;
        end
    end

    // Frees meet in front of port B
    wire [3:0]  chain_busy;
    wire [15:0] fin_hold;
    wire [15:0] chain_keep;
    wire        free_room;
    wire        drop_reserve;
    wire        drop_push;
    wire [8:0]  drop_first;
    wire [8:0]  drop_last;
    wire [4:0]  drop_cells;
    wire [1:0]  drop_quad;
    wire        release_reserve;
    wire        release_push;
    wire [8:0]  release_first;
    wire [8:0]  release_last;
    wire [4:0]  release_cells;
    wire [1:0]  release_quad;
    wire        commit_valid;
    wire [7:0]  commit_desc;
    wire [63:0] commit_word;
    wire        zero_valid;
    wire [7:0]  zero_index;
    wire        zero_take;
    wire        return_valid;
    wire [7:0]  return_desc;
    wire        bist_done_links;
    wire        bist_done_desc;

    // Free lists, cell grants and link reads
    swp_bm_links u_links (
        .clk             (clk),
        .rst_n           (rst_n),
        .base_rst_n      (base_rst_n),
        .scan_en         (scan_en),
        .cell_req        (cell_req),
        .cell_lane       (cell_lane),
        .cell_link       (cell_link),
        .cell_prev       (cell_prev),
        .cell_cur        (cell_cur),
        .cell_gnt        (bm_cell_gnt),
        .cell_gnt_lane   (bm_cell_gnt_lane),
        .cell_id         (bm_cell_id),
        .fin_last        (fin_last),
        .chain_busy      (chain_busy),
        .fin_hold        (fin_hold),
        .chain_keep      (chain_keep),
        .lk_req_valid    (link_valid),
        .lk_req_lane     (link_lane),
        .lk_req_cell     (link_cell),
        .lk_rsp_valid    (lk_rsp_valid),
        .lk_rsp_lane     (lk_rsp_lane),
        .lk_rsp_next     (lk_rsp_next),
        .drop_reserve    (drop_reserve),
        .drop_push       (drop_push),
        .drop_first      (drop_first),
        .drop_last       (drop_last),
        .drop_cells      (drop_cells),
        .drop_quad       (drop_quad),
        .release_reserve (release_reserve),
        .release_push    (release_push),
        .release_first   (release_first),
        .release_last    (release_last),
        .release_cells   (release_cells),
        .release_quad    (release_quad),
        .free_room       (free_room),
        .write_pending   (write_pending),
        .free_cells      (free_cells),
        .init_done       (init_done),
        .bist_run        (bist_run),
        .bist_done       (bist_done_links),
        .bist_fail       (bist_fail[0])
    );

    // Descriptor grants
    swp_bm_pool u_pool (
        .clk           (clk),
        .rst_n         (rst_n),
        .desc_req      (desc_req),
        .desc_lane     (desc_lane),
        .desc_gnt      (bm_desc_gnt),
        .desc_gnt_lane (bm_desc_gnt_lane),
        .desc_id       (bm_desc_id),
        .return_valid  (return_valid),
        .return_desc   (return_desc),
        .free_descs    (free_descs)
    );

    // Frame ends, commits and the enqueue broadcast
    swp_bm_commit u_commit (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fin_valid    (fin_valid),
        .fin_drop     (fin_drop),
        .fin_desc     (fin_desc),
        .fin_first    (fin_first),
        .fin_last     (fin_last),
        .fin_cells    (fin_cells),
        .fin_len      (fin_len),
        .fin_rot      (fin_rot),
        .fin_mask     (fin_mask),
        .fin_prio     (fin_prio),
        .fin_credit   (bm_fin_credit),
        .enq_credit   (credit),
        .enq_valid    (enq_valid),
        .enq_desc     (enq_desc),
        .enq_first    (enq_first),
        .enq_len      (enq_len),
        .enq_rot      (enq_rot),
        .enq_prio     (enq_prio),
        .enq_lanes    (enq_lanes),
        .enq_wait     (enq_wait),
        .chain_busy   (chain_busy),
        .fin_hold     (fin_hold),
        .chain_keep   (chain_keep),
        .free_room    (free_room),
        .drop_reserve (drop_reserve),
        .drop_push    (drop_push),
        .drop_first   (drop_first),
        .drop_last    (drop_last),
        .drop_cells   (drop_cells),
        .drop_quad    (drop_quad),
        .commit_valid (commit_valid),
        .commit_desc  (commit_desc),
        .commit_word  (commit_word),
        .commit_pulse (commit_pulse),
        .drop_pulse   (drop_pulse)
    );

    // Releases
    swp_bm_refcount u_refcount (
        .clk          (clk),
        .rst_n        (rst_n),
        .rel_valid    (rel_valid),
        .rel_desc     (rel_desc),
        .commit_valid (commit_valid),
        .commit_desc  (commit_desc),
        .commit_mask  (commit_word[49:34]),
        .zero_take    (zero_take),
        .zero_valid   (zero_valid),
        .zero_index   (zero_index)
    );

    // Descriptor memory and the free path of released frames
    swp_bm_desc u_desc (
        .clk             (clk),
        .rst_n           (rst_n),
        .base_rst_n      (base_rst_n),
        .commit_valid    (commit_valid),
        .commit_desc     (commit_desc),
        .commit_word     (commit_word),
        .zero_valid      (zero_valid),
        .zero_index      (zero_index),
        .zero_take       (zero_take),
        .free_room       (free_room),
        .release_reserve (release_reserve),
        .release_push    (release_push),
        .release_first   (release_first),
        .release_last    (release_last),
        .release_cells   (release_cells),
        .release_quad    (release_quad),
        .return_valid    (return_valid),
        .return_desc     (return_desc),
        .bist_run        (bist_run),
        .bist_done       (bist_done_desc),
        .bist_fail       (bist_fail[1])
    );

    assign bist_done = bist_done_links && bist_done_desc;

endmodule
