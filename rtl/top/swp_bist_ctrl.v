// Memory test sequencing

module swp_bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request_n,
    output wire        hold,
    output wire [3:0]  quad_start,
    input  wire [3:0]  quad_done,
    input  wire [7:0]  quad_fail,
    output wire        run,
    input  wire        xbar_done,
    input  wire [7:0]  xbar_fail,
    input  wire        bm_done,
    input  wire [1:0]  bm_fail,
    output wire        done,
    output wire [17:0] fail
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] SETTLE = 2'd1;
    localparam [1:0] RUN    = 2'd2;
    localparam [1:0] DRAIN  = 2'd3;

    // The request is carried inverted so that the synchronizer's reset value
    // reads as a request already seen. A TAP reset only ever drops the level,
    // and a level left standing through rst_n starts nothing.
    wire request_n_sync;

    swp_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_n),
        .q     (request_n_sync)
    );

    reg        request_q;
    reg [1:0]  state;
    reg [1:0]  settle_count;
    reg        hold_q;
    reg [3:0]  quad_start_q;
    reg        run_q;
    reg        done_q;
    reg [17:0] fail_q;
    reg [3:0]  quad_done_q;
    reg [7:0]  quad_fail_q;
    reg        xbar_done_q;
    reg [7:0]  xbar_fail_q;
    reg        bm_done_q;
    reg [1:0]  bm_fail_q;

    wire request  = !request_n_sync;
    wire start    = request && !request_q && (state == IDLE);
    wire all_done = &quad_done_q && xbar_done_q && bm_done_q;
    wire any_done = |quad_done_q || xbar_done_q || bm_done_q;

    // Register the engines' status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q   <= 1'b1;
            quad_done_q <= 4'd0;
            quad_fail_q <= 8'd0;
            xbar_done_q <= 1'b0;
            xbar_fail_q <= 8'd0;
            bm_done_q   <= 1'b0;
            bm_fail_q   <= 2'd0;
        end else begin
            request_q   <= request;
            quad_done_q <= quad_done;
            quad_fail_q <= quad_fail;
            xbar_done_q <= xbar_done;
            xbar_fail_q <= xbar_fail;
            bm_done_q   <= bm_done;
            bm_fail_q   <= bm_fail;
        end
    end

    // Hold the functional logic, let its reset settle, run, then release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            settle_count <= 2'd0;
            hold_q       <= 1'b0;
            quad_start_q <= 4'd0;
            run_q        <= 1'b0;
            done_q       <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        hold_q       <= 1'b1;
                        quad_start_q <= 4'hF;
                        done_q       <= 1'b0;
                        settle_count <= 2'd0;
                        state        <= SETTLE;
                    end
                end
                SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd3) begin
                        run_q <= 1'b1;
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (all_done) begin
                        done_q       <= 1'b1;
                        run_q        <= 1'b0;
                        quad_start_q <= 4'd0;
                        hold_q       <= 1'b0;
                        state        <= DRAIN;
                    end
                end
                default: begin
                    if (!any_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Keep the fail flags through rst_n, which clears done while tck may
    // still see it high. They change only as a session ends, with done low
    // since the session began.
    always @(posedge clk) begin
        if (state == RUN && all_done) begin
            fail_q <= {quad_fail_q, bm_fail_q, xbar_fail_q};
        end
    end

    assign hold       = hold_q;
    assign quad_start = quad_start_q;
    assign run        = run_q;
    assign done       = done_q;
    assign fail       = fail_q;

endmodule
