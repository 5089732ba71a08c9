// Commit intake and enqueue broadcast

module swp_bm_commit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [3:0]  fin_valid,
    input  wire [3:0]  fin_drop,
    input  wire [31:0] fin_desc,
    input  wire [35:0] fin_first,
    input  wire [35:0] fin_last,
    input  wire [19:0] fin_cells,
    input  wire [43:0] fin_len,
    input  wire [11:0] fin_rot,
    input  wire [63:0] fin_mask,
    input  wire [3:0]  fin_prio,
    output reg  [3:0]  fin_credit,

    input  wire [3:0]  enq_credit,
    output reg  [3:0]  enq_valid,
    output reg  [31:0] enq_desc,
    output reg  [35:0] enq_first,
    output reg  [43:0] enq_len,
    output reg  [11:0] enq_rot,
    output reg  [3:0]  enq_prio,
    output reg  [15:0] enq_lanes,
    output reg  [7:0]  enq_wait,

    input  wire [3:0]  chain_busy,
    input  wire [15:0] fin_hold,
    input  wire [15:0] chain_keep,
    input  wire        free_room,
    output wire        drop_reserve,
    output reg         drop_push,
    output reg  [8:0]  drop_first,
    output reg  [8:0]  drop_last,
    output reg  [4:0]  drop_cells,
    output reg  [1:0]  drop_quad,

    output reg         commit_valid,
    output reg  [7:0]  commit_desc,
    output reg  [63:0] commit_word,

    output reg         commit_pulse,
    output reg         drop_pulse
);

    genvar q;
    integer k;
    integer r;

    // Cycle count for the frame ends' arrival stamps
    reg [5:0] stamp_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_now <= 6'd0;
        end else begin
            stamp_now <= stamp_now + 6'd1;
        end
    end

    // Queue each partition's frame ends behind its four credits, each with
    // the cycle count of its arrival
    wire [3:0]  head_valid;
    wire [3:0]  head_drop;
    wire [3:0]  head_wait;
    wire [68:0] head_entry [0:3];
    wire [3:0]  take_partition;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire [68:0] in_entry = {fin_drop[q], stamp_now, fin_prio[q], fin_mask[16*q +: 16], fin_rot[3*q +: 3],
                                    fin_len[11*q +: 11], fin_cells[5*q +: 5], fin_last[9*q +: 9],
                                    fin_first[9*q +: 9], fin_desc[8*q +: 8]};

            swp_bm_fin_queue #(.WIDTH(69)) u_queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .in_valid    (fin_valid[q]),
                .in_entry    (in_entry),
                .in_hold     (fin_hold[4*q +: 4]),
                .hold_keep   (chain_keep[4*q +: 4]),
                .bypass_wait (chain_busy[q]),
                .take        (take_partition[q]),
                .out_valid   (head_valid[q]),
                .out_entry   (head_entry[q]),
                .out_flag    (head_drop[q]),
                .out_wait    (head_wait[q])
            );
        end
    endgenerate

    // Count the enqueue credits in use, four at most per partition
    reg  [2:0] credit_used [0:3];
    wire       credit_all = !credit_used[0][2] && !credit_used[1][2] && !credit_used[2][2] && !credit_used[3][2];

    // A commit needs a credit from every partition and a drop needs room in
    // the free queue. Either waits for its own chain writes.
    wire [3:0] eligible;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_eligible
            assign eligible[q] = head_valid[q] && !head_wait[q]
                              && (head_drop[q] ? free_room : credit_all);
        end
    endgenerate

    // Take the lowest eligible partition, for the same reason as the lane
    // order inside a partition. A partition whose head has been passed over
    // PASSES times goes ahead of the others until its queue runs empty, and
    // such partitions go least recently taken first. With frames of 64 bytes
    // or more each of the other twelve lanes ends at most one frame while a
    // head waits, so the count is only reached once nothing else waits, and
    // the order stays the fixed one. Runts can end a frame every eight
    // cycles on every lane, and then the count bounds the wait.
    localparam [3:0] PASSES = 4'd12;

    // Bit pair(k, r) of newer_q, for r below k, is set while partition k
    // was taken more recently than partition r
    function automatic integer pair(input integer high, input integer low);
        pair = high * (high - 1) / 2 + low;
    endfunction

    reg  [3:0] urgent_q;
    reg  [5:0] newer_q;
    reg  [3:0] ahead [0:3];

    // Build each partition's set of partitions that go ahead of it, from
    // registers only, so that the take waits for no count
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            for (r = 0; r < 4; r = r + 1) begin
                if (r == k) begin
                    ahead[k][r] = 1'b0;
                end else if (urgent_q[r] && urgent_q[k]) begin
                    ahead[k][r] = (r < k) ? newer_q[pair(k, r)] : !newer_q[pair(r, k)];
                end else begin
                    ahead[k][r] = urgent_q[r] || (!urgent_q[k] && (r < k));
                end
            end
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_take
            assign take_partition[q] = eligible[q] && ((eligible & ahead[q]) == 4'd0);
        end
    endgenerate

    // Count the passes a cycle late, from the registered take, to keep the
    // count off the take path
    reg  [3:0] waited_q;
    reg  [3:0] passes_q [0:3];
    wire [3:0] passed = waited_q & {4{fin_credit != 4'd0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waited_q <= 4'd0;
            urgent_q <= 4'd0;
            newer_q  <= 6'b111111;
            for (k = 0; k < 4; k = k + 1) begin
                passes_q[k] <= 4'd0;
            end
        end else begin
            waited_q <= head_valid & ~take_partition;
            for (k = 0; k < 4; k = k + 1) begin
                urgent_q[k] <= head_valid[k] && (urgent_q[k] || (passed[k] && (passes_q[k] == PASSES - 4'd1)));

                if (!head_valid[k] || fin_credit[k] || urgent_q[k]) begin
                    passes_q[k] <= 4'd0;
                end else begin
                    passes_q[k] <= passes_q[k] + {3'd0, passed[k]};
                end

                // Put a partition that is taken behind every other one
                for (r = 0; r < k; r = r + 1) begin
                    if (take_partition[k]) begin
                        newer_q[pair(k, r)] <= 1'b1;
                    end else if (take_partition[r]) begin
                        newer_q[pair(k, r)] <= 1'b0;
                    end
                end
            end
        end
    end

    reg [68:0] chosen;
    always @(*) begin
        chosen = 69'd0;
        for (k = 0; k < 4; k = k + 1) begin
            chosen = chosen | ({69{take_partition[k]}} & head_entry[k]);
        end
    end

    wire        take         = |take_partition;
    wire        take_drop    = |(take_partition & head_drop);
    wire        take_commit  = take && !take_drop;
    wire [7:0]  chosen_desc  = chosen[7:0];
    wire [8:0]  chosen_first = chosen[16:8];
    wire [8:0]  chosen_last  = chosen[25:17];
    wire [4:0]  chosen_cells = chosen[30:26];
    wire [10:0] chosen_len   = chosen[41:31];
    wire [2:0]  chosen_rot   = chosen[44:42];
    wire [15:0] chosen_mask  = chosen[60:45];
    wire        chosen_prio  = chosen[61];

    // The cycles that the chosen frame end waited here, at most 3, which is
    // as far as the egress needs them. An entry taken in the cycle in which
    // it arrives waited none.
    wire [5:0]  waited       = stamp_now - chosen[67:62];
    wire [1:0]  chosen_wait  = (waited[5:2] != 4'd0) ? 2'd3 : waited[1:0];
    wire [1:0]  chosen_quad  = {take_partition[3] | take_partition[2], take_partition[3] | take_partition[1]};

    assign drop_reserve = take_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fin_credit   <= 4'd0;
            enq_valid    <= 4'd0;
            enq_desc     <= 32'd0;
            enq_first    <= 36'd0;
            enq_len      <= 44'd0;
            enq_rot      <= 12'd0;
            enq_prio     <= 4'd0;
            enq_lanes    <= 16'd0;
            enq_wait     <= 8'd0;
            drop_push    <= 1'b0;
            drop_first   <= 9'd0;
            drop_last    <= 9'd0;
            drop_cells   <= 5'd0;
            drop_quad    <= 2'd0;
            commit_valid <= 1'b0;
            commit_desc  <= 8'd0;
            commit_word  <= 64'd0;
            commit_pulse <= 1'b0;
            drop_pulse   <= 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                credit_used[k] <= 3'd0;
            end
        end else begin
            fin_credit <= take_partition;

            // Broadcast the enqueue, each partition with its own lanes
            for (k = 0; k < 4; k = k + 1) begin
                enq_valid[k]            <= take_commit;
                enq_desc[8*k +: 8]      <= chosen_desc;
                enq_first[9*k +: 9]     <= chosen_first;
                enq_len[11*k +: 11]     <= chosen_len;
                enq_rot[3*k +: 3]       <= chosen_rot;
                enq_prio[k]             <= chosen_prio;
                enq_wait[2*k +: 2]      <= chosen_wait;
                enq_lanes[4*k +: 4]     <= {chosen_mask[12+k], chosen_mask[8+k], chosen_mask[4+k], chosen_mask[k]};
                credit_used[k]          <= credit_used[k] + {2'd0, take_commit} - {2'd0, enq_credit[k]};
            end

            // Hand a drop to the free queue
            drop_push  <= take_drop;
            drop_first <= chosen_first;
            drop_last  <= chosen_last;
            drop_cells <= chosen_cells;
            drop_quad  <= chosen_quad;

            // Hand a commit to the descriptor memory and the reference counts
            commit_valid <= take_commit;
            commit_desc  <= chosen_desc;
            commit_word  <= {9'd0, chosen_quad, chosen_rot, chosen_mask, chosen_len, chosen_cells, chosen_last, chosen_first};

            commit_pulse <= take_commit;
            drop_pulse   <= take_drop;
        end
    end

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // Protocol checks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (reset_seen) begin
            no_credit_overflow: assert ((credit_used[0] <= 3'd4) && (credit_used[1] <= 3'd4)
                                       && (credit_used[2] <= 3'd4) && (credit_used[3] <= 3'd4));
        end
    end

endmodule
