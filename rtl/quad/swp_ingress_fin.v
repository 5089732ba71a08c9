// Frame end to the buffer manager

module swp_ingress_fin (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  quad_id,

    input  wire [3:0]  fin_ready,
    input  wire [3:0]  fin_drop,
    input  wire [31:0] fin_desc,
    input  wire [35:0] fin_first,
    input  wire [35:0] fin_last,
    input  wire [19:0] fin_cells,
    input  wire [43:0] fin_len,
    input  wire [63:0] fin_mask,
    input  wire [3:0]  fin_prio,
    output wire [3:0]  fin_grant,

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
    input  wire        bm_fin_credit
);

    integer k;
    integer m;

    reg       credit_in_q;
    reg [2:0] credits_q;

    // Take the lowest ready lane. A fixed order gives each lane the same
    // place among frames that end together, so its commit time does not
    // move from frame to frame. A lane that has been passed over PASSES
    // times goes ahead of the others while it has frame ends ready, and such
    // lanes go least recently granted first. With frames of 64 bytes or more
    // each other lane ends at most one frame while a lane waits, so the
    // count is only reached once nothing else waits, and the order stays
    // the fixed one. Runts can end a frame every eight cycles, and then the
    // count bounds the wait.
    localparam [1:0] PASSES = 2'd3;

    // Bit pair(k, m) of newer_q, for m below k, is set while lane k was
    // granted more recently than lane m
    function automatic integer pair(input integer high, input integer low);
        pair = high * (high - 1) / 2 + low;
    endfunction

    reg  [3:0] urgent_q;
    reg  [5:0] newer_q;
    reg  [3:0] ahead [0:3];
    wire [3:0] chosen;

    // Build each lane's set of lanes that go ahead of it, from registers only
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            for (m = 0; m < 4; m = m + 1) begin
                if (m == k) begin
                    ahead[k][m] = 1'b0;
                end else if (urgent_q[m] && urgent_q[k]) begin
                    ahead[k][m] = (m < k) ? newer_q[pair(k, m)] : !newer_q[pair(m, k)];
                end else begin
                    ahead[k][m] = urgent_q[m] || (!urgent_q[k] && (m < k));
                end
            end
        end
    end

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_choose
            assign chosen[l] = fin_ready[l] && ((fin_ready & ahead[l]) == 4'd0);
        end
    endgenerate

    wire [1:0] pick  = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
    wire       found = fin_ready != 4'd0;

    wire send = found & (credits_q != 3'd0);

    assign fin_grant = send ? chosen : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_in_q <= 1'b0;
            credits_q   <= 3'd4;
        end else begin
            credit_in_q <= bm_fin_credit;
            credits_q   <= credits_q - {2'd0, send} + {2'd0, credit_in_q};
        end
    end

    // Count the passes a cycle late, from the registered grant
    reg  [3:0] waited_q;
    reg  [3:0] granted_q;
    reg  [1:0] passes_q [0:3];
    wire [3:0] passed = waited_q & {4{granted_q != 4'd0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waited_q  <= 4'd0;
            granted_q <= 4'd0;
            urgent_q  <= 4'd0;
            newer_q   <= 6'b111111;
            for (k = 0; k < 4; k = k + 1) begin
                passes_q[k] <= 2'd0;
            end
        end else begin
            waited_q  <= fin_ready & ~fin_grant;
            granted_q <= fin_grant;
            for (k = 0; k < 4; k = k + 1) begin
                urgent_q[k] <= fin_ready[k] && (urgent_q[k] || (passed[k] && (passes_q[k] == PASSES - 2'd1)));

                if (!fin_ready[k] || granted_q[k] || urgent_q[k]) begin
                    passes_q[k] <= 2'd0;
                end else begin
                    passes_q[k] <= passes_q[k] + {1'b0, passed[k]};
                end

                // Put a lane that is granted behind every other one
                for (m = 0; m < k; m = m + 1) begin
                    if (fin_grant[k]) begin
                        newer_q[pair(k, m)] <= 1'b1;
                    end else if (fin_grant[m]) begin
                        newer_q[pair(k, m)] <= 1'b0;
                    end
                end
            end
        end
    end

    // output registers
    wire        out_gclk;
    reg         valid_q;
    reg         drop_q;
    reg  [7:0]  desc_q;
    reg  [8:0]  first_q;
    reg  [8:0]  last_q;
    reg  [4:0]  cells_q;
    reg  [10:0] len_q;
    reg  [2:0]  rot_q;
    reg  [15:0] mask_q;
    reg         prio_q;

    swp_clock_gate u_out_gate (
        .clk     (clk),
        .en      (send),
        .test_en (scan_en),
        .gclk    (out_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= send;
        end
    end

    always @(posedge out_gclk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q  <= 1'b0;
            desc_q  <= 8'd0;
            first_q <= 9'd0;
            last_q  <= 9'd0;
            cells_q <= 5'd0;
            len_q   <= 11'd0;
            rot_q   <= 3'd0;
            mask_q  <= 16'd0;
            prio_q  <= 1'b0;
        end else begin
            drop_q  <= fin_drop[pick];
            desc_q  <= fin_desc[8*pick +: 8];
            first_q <= fin_first[9*pick +: 9];
            last_q  <= fin_last[9*pick +: 9];
            cells_q <= fin_cells[5*pick +: 5];
            len_q   <= fin_len[11*pick +: 11];
            rot_q   <= {pick[0], quad_id};
            mask_q  <= fin_mask[16*pick +: 16];
            prio_q  <= fin_prio[pick];
        end
    end

    assign bm_fin_valid = valid_q;
    assign bm_fin_drop  = drop_q;
    assign bm_fin_desc  = desc_q;
    assign bm_fin_first = first_q;
    assign bm_fin_last  = last_q;
    assign bm_fin_cells = cells_q;
    assign bm_fin_len   = len_q;
    assign bm_fin_rot   = rot_q;
    assign bm_fin_mask  = mask_q;
    assign bm_fin_prio  = prio_q;

endmodule
