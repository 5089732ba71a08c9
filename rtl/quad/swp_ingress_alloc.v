// Spare cell and descriptor requests

module swp_ingress_alloc (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  cell_req,
    input  wire [3:0]  cell_link,
    input  wire [35:0] cell_prev,
    input  wire [35:0] cell_cur,
    output wire [3:0]  cell_sent,
    output wire [3:0]  cell_gnt,
    output wire [8:0]  cell_id,
    input  wire [3:0]  desc_req,
    output wire [3:0]  desc_sent,
    output wire [3:0]  desc_gnt,
    output wire [7:0]  desc_id,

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
    input  wire [7:0]  bm_desc_id
);

    reg [1:0] cell_lane_q;
    reg [1:0] desc_lane_q;

    // pick a lane, round robin
    reg [1:0] cell_pick;
    reg       cell_found;
    reg [1:0] desc_pick;
    reg       desc_found;
    integer   step;

    always @(*) begin
        cell_pick  = cell_lane_q;
        cell_found = 1'b0;
        desc_pick  = desc_lane_q;
        desc_found = 1'b0;
        for (step = 1; step < 5; step = step + 1) begin
            if (!cell_found && cell_req[cell_lane_q + step[1:0]]) begin
                cell_pick  = cell_lane_q + step[1:0];
                cell_found = 1'b1;
            end
            if (!desc_found && desc_req[desc_lane_q + step[1:0]]) begin
                desc_pick  = desc_lane_q + step[1:0];
                desc_found = 1'b1;
            end
        end
    end

    assign cell_sent = cell_found ? (4'd1 << cell_pick) : 4'd0;
    assign desc_sent = desc_found ? (4'd1 << desc_pick) : 4'd0;

    // request registers
    reg       cell_req_q;
    reg       cell_link_q;
    reg [8:0] cell_prev_q;
    reg [8:0] cell_cur_q;
    reg       desc_req_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_lane_q <= 2'd3;
            desc_lane_q <= 2'd3;
            cell_req_q  <= 1'b0;
            cell_link_q <= 1'b0;
            cell_prev_q <= 9'd0;
            cell_cur_q  <= 9'd0;
            desc_req_q  <= 1'b0;
        end else begin
            cell_req_q <= cell_found;
            desc_req_q <= desc_found;
            if (cell_found) begin
                cell_lane_q <= cell_pick;
                cell_link_q <= cell_link[cell_pick];
                cell_prev_q <= cell_prev[9*cell_pick +: 9];
                cell_cur_q  <= cell_cur[9*cell_pick +: 9];
            end
            if (desc_found) begin
                desc_lane_q <= desc_pick;
            end
        end
    end

    assign bm_cell_req  = cell_req_q;
    assign bm_cell_lane = cell_lane_q;
    assign bm_cell_link = cell_link_q;
    assign bm_cell_prev = cell_prev_q;
    assign bm_cell_cur  = cell_cur_q;
    assign bm_desc_req  = desc_req_q;
    assign bm_desc_lane = desc_lane_q;

    // grant capture
    reg       cell_gnt_q;
    reg [1:0] cell_gnt_lane_q;
    reg [8:0] cell_id_q;
    reg       desc_gnt_q;
    reg [1:0] desc_gnt_lane_q;
    reg [7:0] desc_id_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_gnt_q      <= 1'b0;
            cell_gnt_lane_q <= 2'd0;
            cell_id_q       <= 9'd0;
            desc_gnt_q      <= 1'b0;
            desc_gnt_lane_q <= 2'd0;
            desc_id_q       <= 8'd0;
        end else begin
            cell_gnt_q      <= bm_cell_gnt;
            cell_gnt_lane_q <= bm_cell_gnt_lane;
            cell_id_q       <= bm_cell_id;
            desc_gnt_q      <= bm_desc_gnt;
            desc_gnt_lane_q <= bm_desc_gnt_lane;
            desc_id_q       <= bm_desc_id;
        end
    end

    assign cell_gnt = cell_gnt_q ? (4'd1 << cell_gnt_lane_q) : 4'd0;
    assign cell_id  = cell_id_q;
    assign desc_gnt = desc_gnt_q ? (4'd1 << desc_gnt_lane_q) : 4'd0;
    assign desc_id  = desc_id_q;

endmodule
