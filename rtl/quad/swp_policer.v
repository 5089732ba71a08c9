// VL policer

module swp_policer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,
    input  wire        scan_en,
    input  wire        bag_tick,

    input  wire [3:0]  check_valid,
    input  wire [35:0] check_vl,
    input  wire [43:0] check_len,
    output wire [3:0]  check_grant,

    output wire [3:0]  result_valid,
    output wire        result_commit,
    output wire        result_length,
    output wire [15:0] result_mask,
    output wire        result_prio,

    input  wire        reg_valid,
    input  wire [8:0]  reg_entry,
    input  wire [1:0]  reg_word,
    input  wire        reg_we,
    input  wire [30:0] reg_wdata,
    output wire        reg_accept,
    output wire        reg_done,
    output wire [31:0] reg_rdata,

    output wire        init_done,

    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail
);

    localparam [1:0] OP_FRAME = 2'd0;
    localparam [1:0] OP_SWEEP = 2'd1;
    localparam [1:0] OP_READ  = 2'd2;
    localparam [1:0] OP_WRITE = 2'd3;

    // table access registers
    reg        mem_men_q;
    reg        mem_wen_q;
    reg        mem_ren_q;
    reg [8:0]  mem_addr_q;
    reg [63:0] mem_din_q;
    reg [2:0]  mem_field_q;

    // the write before, kept for forwarding
    reg [63:0] prev_din_q;

    // pipeline, one stage per cycle of the read
    reg        s1_valid_q;
    reg [1:0]  s1_op_q;
    reg [1:0]  s1_lane_q;
    reg [8:0]  s1_addr_q;
    reg [10:0] s1_len_q;
    reg [6:0]  s1_ms_q;
    reg        s2_valid_q;
    reg [1:0]  s2_op_q;
    reg [1:0]  s2_lane_q;
    reg [8:0]  s2_addr_q;
    reg [10:0] s2_len_q;
    reg [6:0]  s2_ms_q;
    reg        s3_valid_q;
    reg [1:0]  s3_op_q;
    reg [1:0]  s3_lane_q;
    reg [8:0]  s3_addr_q;
    reg [10:0] s3_len_q;
    reg [6:0]  s3_ms_q;
    reg        s3_near_q;
    reg        s3_far_q;

    reg        init_done_q;
    reg [8:0]  init_index_q;
    reg        tick_q;
    reg        tick_pending_q;
    reg        sweep_active_q;
    reg [8:0]  sweep_index_q;
    reg [6:0]  ms_count_q;
    reg [1:0]  last_lane_q;

    wire [63:0] table_dout;

    // issue a read unless the port is taken by a write-back
    wire can_issue = init_done_q & ~s3_valid_q;

    reg [1:0] pick;
    reg       found;
    integer   step;
    always @(*) begin
        pick  = last_lane_q;
        found = 1'b0;
        for (step = 1; step < 5; step = step + 1) begin
            if (!found && check_valid[last_lane_q + step[1:0]]) begin
                pick  = last_lane_q + step[1:0];
                found = 1'b1;
            end
        end
    end

    // Leave a free cycle before every sweep read. Sweep write-backs then
    // never hold the port two cycles running, so a frame check waits one
    // cycle at most.
    wire issue_frame = can_issue & found;
    wire issue_reg   = can_issue & ~found & reg_valid;
    wire issue_sweep = can_issue & ~found & ~reg_valid & sweep_active_q & ~s1_valid_q;
    wire issue       = issue_frame | issue_reg | issue_sweep;

    reg [1:0] issue_op;
    reg [8:0] issue_addr;
    always @(*) begin
        if (issue_frame) begin
            issue_op   = OP_FRAME;
            issue_addr = check_vl[9*pick +: 9];
        end else if (issue_reg) begin
            issue_op   = reg_we ? OP_WRITE : OP_READ;
            issue_addr = reg_entry;
        end else begin
            issue_op   = OP_SWEEP;
            issue_addr = sweep_index_q;
        end
    end

    assign check_grant = issue_frame ? (4'd1 << pick) : 4'd0;
    assign reg_accept  = issue_reg;

    // Take the newest value of the entry: the write now at the macro, then
    // the write before it, then the memory. Both writes missed this read.
    wire        near_hit = s3_near_q & mem_wen_q;
    wire [63:0] entry = near_hit ? mem_din_q : (s3_far_q ? prev_din_q : table_dout);

    wire [15:0] entry_mask    = entry[15:0];
    wire [10:0] entry_max_len = entry[26:16];
    wire [2:0]  entry_bag     = entry[29:27];
    wire        entry_prio    = entry[30];
    wire [15:0] entry_ceiling = entry[47:32];
    wire [15:0] entry_account = entry[63:48];

    // frame check
    wire        too_long   = s3_len_q > entry_max_len;
    wire        no_port    = entry_mask == 16'd0;
    wire        over_spend = entry_account < {5'd0, s3_len_q};
    wire        commit     = ~too_long & ~no_port & ~over_spend;
    wire [15:0] debited    = entry_account - {5'd0, s3_len_q};

    // BAG refill
    wire [6:0]  bag_bits = ~(7'h7F << entry_bag);
    wire        due      = (s3_ms_q & bag_bits) == 7'd0;
    wire [16:0] sum      = {1'b0, entry_account} + {6'd0, entry_max_len};
    wire [15:0] refilled = (sum > {1'b0, entry_ceiling}) ? entry_ceiling : sum[15:0];

    // register access
    reg [63:0] written;
    reg [31:0] read_word;
    always @(*) begin
        case (reg_word)
            2'd0: begin
                written   = {entry[63:32], 1'b0, reg_wdata[30:0]};
                read_word = {1'b0, entry[30:0]};
            end
            2'd1: begin
                written   = {entry[63:48], reg_wdata[15:0], entry[31:0]};
                read_word = {16'd0, entry[47:32]};
            end
            2'd2: begin
                written   = {reg_wdata[15:0], entry[47:0]};
                read_word = {16'd0, entry[63:48]};
            end
            default: begin
                written   = entry;
                read_word = 32'd0;
            end
        endcase
    end

    reg        do_write;
    reg [63:0] new_entry;
    reg [2:0]  new_field;
    always @(*) begin
        case (s3_op_q)
            OP_FRAME: begin
                do_write  = commit;
                new_entry = {debited, entry[47:0]};
                new_field = 3'b100;
            end
            OP_SWEEP: begin
                do_write  = due;
                new_entry = {refilled, entry[47:0]};
                new_field = 3'b100;
            end
            OP_WRITE: begin
                do_write  = reg_word != 2'd3;
                new_entry = written;
                new_field = (reg_word == 2'd0) ? 3'b001 : ((reg_word == 2'd1) ? 3'b010 : 3'b100);
            end
            default: begin
                do_write  = 1'b0;
                new_entry = entry;
                new_field = 3'b000;
            end
        endcase
    end

    // macro inputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men_q   <= 1'b0;
            mem_wen_q   <= 1'b0;
            mem_ren_q   <= 1'b0;
            mem_addr_q  <= 9'd0;
            mem_field_q <= 3'd0;
        end else begin
            if (!init_done_q) begin
                mem_men_q   <= 1'b1;
                mem_wen_q   <= 1'b1;
                mem_ren_q   <= 1'b0;
                mem_addr_q  <= init_index_q;
                mem_field_q <= 3'b111;
            end else if (s3_valid_q) begin
                mem_men_q   <= do_write;
                mem_wen_q   <= do_write;
                mem_ren_q   <= 1'b0;
                mem_addr_q  <= s3_addr_q;
                mem_field_q <= new_field;
            end else begin
                mem_men_q   <= issue;
                mem_wen_q   <= 1'b0;
                mem_ren_q   <= issue;
                mem_addr_q  <= issue_addr;
                mem_field_q <= 3'b000;
            end
        end
    end

    wire din_gclk;
    wire prev_gclk;

    // Data is loaded for every operation that computes, and written only
    // where the write enable says so.
    swp_clock_gate u_din_gate (
        .clk     (clk),
        .en      (~init_done_q | s3_valid_q),
        .test_en (scan_en),
        .gclk    (din_gclk)
    );

    always @(posedge din_gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_din_q <= 64'd0;
        end else begin
            mem_din_q <= init_done_q ? new_entry : 64'd0;
        end
    end

    swp_clock_gate u_prev_gate (
        .clk     (clk),
        .en      (mem_wen_q),
        .test_en (scan_en),
        .gclk    (prev_gclk)
    );

    always @(posedge prev_gclk or negedge rst_n) begin
        if (!rst_n) begin
            prev_din_q <= 64'd0;
        end else begin
            prev_din_q <= mem_din_q;
        end
    end

    // operation pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid_q  <= 1'b0;
            s1_op_q     <= 2'd0;
            s1_lane_q   <= 2'd0;
            s1_addr_q   <= 9'd0;
            s1_len_q    <= 11'd0;
            s1_ms_q     <= 7'd0;
            s2_valid_q  <= 1'b0;
            s2_op_q     <= 2'd0;
            s2_lane_q   <= 2'd0;
            s2_addr_q   <= 9'd0;
            s2_len_q    <= 11'd0;
            s2_ms_q     <= 7'd0;
            s3_valid_q  <= 1'b0;
            s3_op_q     <= 2'd0;
            s3_lane_q   <= 2'd0;
            s3_addr_q   <= 9'd0;
            s3_len_q    <= 11'd0;
            s3_ms_q     <= 7'd0;
            s3_near_q   <= 1'b0;
            s3_far_q    <= 1'b0;
            last_lane_q <= 2'd3;
        end else begin
            s1_valid_q <= issue;
            if (issue) begin
                s1_op_q   <= issue_op;
                s1_lane_q <= pick;
                s1_addr_q <= issue_addr;
                s1_len_q  <= check_len[11*pick +: 11];
                s1_ms_q   <= ms_count_q;
            end
            if (issue_frame) begin
                last_lane_q <= pick;
            end

            s2_valid_q <= s1_valid_q;
            s2_op_q    <= s1_op_q;
            s2_lane_q  <= s1_lane_q;
            s2_addr_q  <= s1_addr_q;
            s2_len_q   <= s1_len_q;
            s2_ms_q    <= s1_ms_q;

            // find the writes that this read will have missed
            s3_valid_q <= s2_valid_q;
            s3_op_q    <= s2_op_q;
            s3_lane_q  <= s2_lane_q;
            s3_addr_q  <= s2_addr_q;
            s3_len_q   <= s2_len_q;
            s3_ms_q    <= s2_ms_q;
            s3_near_q  <= s3_valid_q & (s3_addr_q == s2_addr_q);
            s3_far_q   <= mem_wen_q & (mem_addr_q == s2_addr_q);
        end
    end

    // decisions and register data
    reg [3:0]  result_valid_q;
    reg        result_commit_q;
    reg        result_length_q;
    reg [15:0] result_mask_q;
    reg        result_prio_q;
    reg        reg_done_q;
    reg [31:0] reg_rdata_q;

    wire is_frame = s3_valid_q & (s3_op_q == OP_FRAME);
    wire is_reg   = s3_valid_q & s3_op_q[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid_q  <= 4'd0;
            result_commit_q <= 1'b0;
            result_length_q <= 1'b0;
            result_mask_q   <= 16'd0;
            result_prio_q   <= 1'b0;
            reg_done_q      <= 1'b0;
            reg_rdata_q     <= 32'd0;
        end else begin
            result_valid_q <= is_frame ? (4'd1 << s3_lane_q) : 4'd0;
            reg_done_q     <= is_reg;
            if (is_frame) begin
                result_commit_q <= commit;
                result_length_q <= too_long;
                result_mask_q   <= entry_mask;
                result_prio_q   <= entry_prio;
            end
            if (is_reg) begin
                reg_rdata_q <= (s3_op_q == OP_READ) ? read_word : 32'd0;
            end
        end
    end

    assign result_valid  = result_valid_q;
    assign result_commit = result_commit_q;
    assign result_length = result_length_q;
    assign result_mask   = result_mask_q;
    assign result_prio   = result_prio_q;
    assign reg_done      = reg_done_q;
    assign reg_rdata     = reg_rdata_q;

    // clear the table after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done_q  <= 1'b0;
            init_index_q <= 9'd0;
        end else if (!init_done_q) begin
            init_index_q <= init_index_q + 9'd1;
            if (init_index_q == 9'd511) begin
                init_done_q <= 1'b1;
            end
        end
    end

    assign init_done = init_done_q;

    // sweep after each tick, one pending tick kept
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_q         <= 1'b0;
            tick_pending_q <= 1'b0;
            sweep_active_q <= 1'b0;
            sweep_index_q  <= 9'd0;
            ms_count_q     <= 7'd0;
        end else begin
            tick_q <= bag_tick;
            if (init_done_q & ~sweep_active_q & (tick_q | tick_pending_q)) begin
                sweep_active_q <= 1'b1;
                sweep_index_q  <= 9'd0;
                ms_count_q     <= ms_count_q + 7'd1;
                tick_pending_q <= 1'b0;
            end else begin
                if (tick_q) begin
                    tick_pending_q <= 1'b1;
                end
                if (issue_sweep) begin
                    sweep_index_q <= sweep_index_q + 9'd1;
                    if (sweep_index_q == 9'd511) begin
                        sweep_active_q <= 1'b0;
                    end
                end
            end
        end
    end

    // table and its test engine
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire [63:0] bist_din;
    wire [63:0] bist_bm;
    wire        unused_b_men;
    wire        unused_b_wen;
    wire        unused_b_ren;
    wire [8:0]  unused_b_addr;
    wire [63:0] unused_b_din;
    wire [63:0] unused_b_bm;

    swp_sram_512x64 u_table (
        .clk       (clk),
        .rst_n     (base_rst_n),
        .men       (mem_men_q),
        .wen       (mem_wen_q),
        .ren       (mem_ren_q),
        .addr      (mem_addr_q),
        .din       (mem_din_q),
        .bm        ({{16{mem_field_q[2]}}, {16{mem_field_q[1]}}, {32{mem_field_q[0]}}}),
        .dout      (table_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    swp_mbist #(
        .ADDR_W   (9),
        .DATA_W   (64),
        .TWO_PORT (0)
    ) u_bist (
        .clk     (clk),
        .rst_n   (base_rst_n),
        .run     (bist_run),
        .done    (bist_done),
        .fail    (bist_fail),
        .bist_en (bist_en),
        .a_men   (bist_men),
        .a_wen   (bist_wen),
        .a_ren   (bist_ren),
        .a_addr  (bist_addr),
        .a_din   (bist_din),
        .a_bm    (bist_bm),
        .a_dout  (table_dout),
        .b_men   (unused_b_men),
        .b_wen   (unused_b_wen),
        .b_ren   (unused_b_ren),
        .b_addr  (unused_b_addr),
        .b_din   (unused_b_din),
        .b_bm    (unused_b_bm),
        .b_dout  (64'd0)
    );

endmodule
