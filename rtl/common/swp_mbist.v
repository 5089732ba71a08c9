// March C- memory test engine

module swp_mbist #(
    parameter ADDR_W   = 9,
    parameter DATA_W   = 64,
    parameter TWO_PORT = 0
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              run,
    output wire              done,
    output wire              fail,
    output wire              bist_en,
    output wire              a_men,
    output wire              a_wen,
    output wire              a_ren,
    output wire [ADDR_W-1:0] a_addr,
    output wire [DATA_W-1:0] a_din,
    output wire [DATA_W-1:0] a_bm,
    input  wire [DATA_W-1:0] a_dout,
    output wire              b_men,
    output wire              b_wen,
    output wire              b_ren,
    output wire [ADDR_W-1:0] b_addr,
    output wire [DATA_W-1:0] b_din,
    output wire [DATA_W-1:0] b_bm,
    input  wire [DATA_W-1:0] b_dout
);

    // Count the stripe backgrounds
    function automatic integer stripe_count(input integer width);
        integer count;
        begin
            count = 0;
            while ((2 << count) <= width) begin
                count = count + 1;
            end
            stripe_count = count;
        end
    endfunction

    localparam integer STRIPES  = stripe_count(DATA_W);
    localparam integer BG_COUNT = STRIPES + 1;
    localparam integer BG_W     = stripe_count(BG_COUNT - 1) + 1;
    localparam integer BG_SLOTS = 1 << BG_W;

    // Build the background table. Background k (k >= 1) sets bit j when bit
    // STRIPES-k of j is set, so the last one is the checkerboard of alternate
    // bits. Unused slots stay 0.
    function automatic [BG_SLOTS*DATA_W-1:0] pattern_table(input integer width);
        integer background;
        integer column;
        reg [BG_SLOTS*DATA_W-1:0] table_bits;
        begin
            table_bits = {(BG_SLOTS*DATA_W){1'b0}};
            for (background = 1; background < BG_COUNT; background = background + 1) begin
                for (column = 0; column < width; column = column + 1) begin
                    table_bits[background*DATA_W+column] = ((column >> (STRIPES - background)) % 2) == 1;
                end
            end
            pattern_table = table_bits;
        end
    endfunction

    localparam [BG_SLOTS*DATA_W-1:0] PATTERNS = pattern_table(DATA_W);
    localparam [BG_W-1:0]            LAST_BG  = BG_COUNT[BG_W-1:0] - 1'b1;
    localparam [BG_W-1:0]            SWAP_BG  = BG_COUNT[BG_W-1:0] >> 1;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] ENTER = 3'd1;
    localparam [2:0] MARCH = 3'd2;
    localparam [2:0] DRAIN = 3'd3;
    localparam [2:0] LEAVE = 3'd4;
    localparam [2:0] FINAL = 3'd5;
    localparam [2:0] SETUP = 3'd6;

    reg [2:0]        phase;
    reg              bist_en_q;
    reg              done_q;
    reg              fail_q;
    reg [BG_W-1:0]   background;
    reg [2:0]        element;
    reg              second;
    reg [ADDR_W-1:0] address;

    reg              check_1;
    reg              check_2;
    reg              expect_1;
    reg              expect_2;
    reg [BG_W-1:0]   background_1;
    reg [BG_W-1:0]   background_2;
    reg              read_b_1;
    reg              read_b_2;

    // Decode the current operation. Elements 2 and 4 end on the address where
    // the next element starts, so the address holds there.
    wire marching     = (phase == MARCH);
    wire single_op    = (element == 3'd0) || (element == 3'd5);
    wire op_write     = marching && ((element == 3'd0) || second);
    wire op_read      = marching && !op_write;
    wire descending   = (element == 3'd3) || (element == 3'd4);
    wire read_inverse = (element == 3'd2) || (element == 3'd4);
    wire op_inverse   = read_inverse ^ second;
    wire last_address = descending ? (address == {ADDR_W{1'b0}}) : (address == {ADDR_W{1'b1}});
    wire address_done = single_op || second;
    wire element_done = address_done && last_address;
    wire hold_address = (element == 3'd2) || (element == 3'd4);
    wire swapped      = (TWO_PORT != 0) && (background >= SWAP_BG);
    wire session_end  = element_done && (element == 3'd5) && (background == LAST_BG);

    // Sequence the session and step through the march
    reg [2:0]        phase_next;
    reg              bist_en_next;
    reg              done_next;
    reg [BG_W-1:0]   background_next;
    reg [2:0]        element_next;
    reg              second_next;
    reg [ADDR_W-1:0] address_next;

    always @(*) begin
        phase_next      = phase;
        bist_en_next    = bist_en_q;
        done_next       = done_q;
        background_next = background;
        element_next    = element;
        second_next     = second;
        address_next    = address;
        case (phase)
            IDLE: begin
                if (run) begin
                    phase_next      = ENTER;
                    bist_en_next    = 1'b1;
                    background_next = {BG_W{1'b0}};
                    element_next    = 3'd0;
                    second_next     = 1'b0;
                    address_next    = {ADDR_W{1'b0}};
                end
            end
            // The macro's datasheet allows no access in the cycle before or after A_BIST_EN changes, so the
            // march starts only in the second cycle after the change: ENTER holds the change, SETUP the cycle after.
            ENTER: begin
                phase_next = run ? SETUP : DRAIN;
            end
            SETUP: begin
                phase_next = run ? MARCH : DRAIN;
            end
            MARCH: begin
                second_next = !address_done;
                if (address_done && !(element_done && hold_address)) begin
                    address_next = descending ? address - 1'b1 : address + 1'b1;
                end
                if (element_done) begin
                    if (element == 3'd5) begin
                        element_next = 3'd0;
                    end else begin
                        element_next = element + 1'b1;
                    end
                end
                if (element_done && element == 3'd5 && !session_end) begin
                    background_next = background + 1'b1;
                end
                if (session_end || !run) begin
                    phase_next = DRAIN;
                end
            end
            DRAIN: begin
                phase_next   = LEAVE;
                bist_en_next = 1'b0;
            end
            LEAVE: begin
                phase_next = run ? FINAL : IDLE;
                done_next  = run;
            end
            default: begin
                if (!run) begin
                    phase_next = IDLE;
                    done_next  = 1'b0;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= IDLE;
            bist_en_q  <= 1'b0;
            done_q     <= 1'b0;
            background <= {BG_W{1'b0}};
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= {ADDR_W{1'b0}};
        end else begin
            phase      <= phase_next;
            bist_en_q  <= bist_en_next;
            done_q     <= done_next;
            background <= background_next;
            element    <= element_next;
            second     <= second_next;
            address    <= address_next;
        end
    end

    // Track each read to its data in the capture register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1      <= 1'b0;
            check_2      <= 1'b0;
            expect_1     <= 1'b0;
            expect_2     <= 1'b0;
            background_1 <= {BG_W{1'b0}};
            background_2 <= {BG_W{1'b0}};
            read_b_1     <= 1'b0;
            read_b_2     <= 1'b0;
        end else begin
            check_1      <= op_read;
            check_2      <= check_1;
            expect_1     <= op_inverse;
            expect_2     <= expect_1;
            background_1 <= background;
            background_2 <= background_1;
            read_b_1     <= (TWO_PORT != 0) && !swapped;
            read_b_2     <= read_b_1;
        end
    end

    // Compare and keep the fail flag
    wire [DATA_W-1:0] read_data     = read_b_2 ? b_dout : a_dout;
    wire [DATA_W-1:0] expected_data = PATTERNS[background_2*DATA_W +: DATA_W] ^ {DATA_W{expect_2}};
    wire              mismatch      = check_2 && (read_data != expected_data);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (phase == IDLE && run) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end
    end

    // Drive the macro's test port from flops, loaded with the decode of the next operation, so that the pattern
    // and the enables reach the macro's pins with no logic after the flops. A two-port macro writes on A and reads
    // on B for the first half of the backgrounds and the reverse for the rest.
    wire next_marching     = (phase_next == MARCH);
    wire next_op_write     = next_marching && ((element_next == 3'd0) || second_next);
    wire next_op_read      = next_marching && !next_op_write;
    wire next_read_inverse = (element_next == 3'd2) || (element_next == 3'd4);
    wire next_op_inverse   = next_read_inverse ^ second_next;
    wire next_swapped      = (TWO_PORT != 0) && (background_next >= SWAP_BG);
    wire next_write_a      = (TWO_PORT == 0) || !next_swapped;

    reg              a_men_q;
    reg              a_wen_q;
    reg              a_ren_q;
    reg [DATA_W-1:0] din_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_q <= 1'b0;
            a_wen_q <= 1'b0;
            a_ren_q <= 1'b0;
            din_q   <= PATTERNS[0 +: DATA_W];
        end else begin
            a_men_q <= next_write_a ? (next_op_write || ((TWO_PORT == 0) && next_op_read)) : next_op_read;
            a_wen_q <= next_write_a && next_op_write;
            a_ren_q <= ((TWO_PORT == 0) || next_swapped) && next_op_read;
            din_q   <= PATTERNS[background_next*DATA_W +: DATA_W] ^ {DATA_W{next_op_inverse}};
        end
    end

    assign a_men  = a_men_q;
    assign a_wen  = a_wen_q;
    assign a_ren  = a_ren_q;
    assign a_addr = address;
    assign a_din  = din_q;
    assign a_bm   = {DATA_W{1'b1}};

    // port B of a two-port macro
    generate
        if (TWO_PORT != 0) begin : g_port_b
            reg b_men_q;
            reg b_wen_q;
            reg b_ren_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    b_men_q <= 1'b0;
                    b_wen_q <= 1'b0;
                    b_ren_q <= 1'b0;
                end else begin
                    b_men_q <= next_swapped ? next_op_write : next_op_read;
                    b_wen_q <= next_swapped && next_op_write;
                    b_ren_q <= !next_swapped && next_op_read;
                end
            end

            assign b_men  = b_men_q;
            assign b_wen  = b_wen_q;
            assign b_ren  = b_ren_q;
            assign b_addr = address;
            assign b_din  = din_q;
            assign b_bm   = {DATA_W{1'b1}};
        end else begin : g_no_port_b
            assign b_men  = 1'b0;
            assign b_wen  = 1'b0;
            assign b_ren  = 1'b0;
            assign b_addr = {ADDR_W{1'b0}};
            assign b_din  = {DATA_W{1'b0}};
            assign b_bm   = {DATA_W{1'b0}};
        end
    endgenerate

    assign bist_en = bist_en_q;
    assign done    = done_q;
    assign fail    = fail_q;

endmodule
