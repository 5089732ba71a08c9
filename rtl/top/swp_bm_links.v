// Cell links and free lists

module swp_bm_links (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,
    input  wire        scan_en,

    input  wire [3:0]  cell_req,
    input  wire [7:0]  cell_lane,
    input  wire [3:0]  cell_link,
    input  wire [35:0] cell_prev,
    input  wire [35:0] cell_cur,
    output reg  [3:0]  cell_gnt,
    output reg  [7:0]  cell_gnt_lane,
    output reg  [35:0] cell_id,
    input  wire [35:0] fin_last,
    output wire [3:0]  chain_busy,
    output wire [15:0] fin_hold,
    output wire [15:0] chain_keep,

    input  wire [3:0]  lk_req_valid,
    input  wire [7:0]  lk_req_lane,
    input  wire [35:0] lk_req_cell,
    output reg  [3:0]  lk_rsp_valid,
    output reg  [7:0]  lk_rsp_lane,
    output reg  [35:0] lk_rsp_next,

    input  wire        drop_reserve,
    input  wire        drop_push,
    input  wire [8:0]  drop_first,
    input  wire [8:0]  drop_last,
    input  wire [4:0]  drop_cells,
    input  wire [1:0]  drop_quad,
    input  wire        release_reserve,
    input  wire        release_push,
    input  wire [8:0]  release_first,
    input  wire [8:0]  release_last,
    input  wire [4:0]  release_cells,
    input  wire [1:0]  release_quad,
    output wire        free_room,
    input  wire [31:0] write_pending,

    output reg  [9:0]  free_cells,
    output reg         init_done,

    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail
);

    function automatic [3:0] encode(input [15:0] one_hot);
        integer i;
        begin
            encode = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                encode = encode | ({4{one_hot[i]}} & i[3:0]);
            end
        end
    endfunction

    genvar i;
    genvar l;
    integer k;

    // Macro ports
    wire        a_men;
    wire        a_wen;
    wire        a_ren;
    wire [8:0]  a_addr;
    wire [15:0] a_din;
    wire [15:0] a_dout;
    wire        b_men;
    wire        b_wen;
    wire        b_ren;
    wire [8:0]  b_addr;
    wire [15:0] b_din;
    wire [15:0] b_dout;

    // Initialization
    reg  [7:0] init_index;
    reg        init_started;
    wire       init_last = (init_index == 8'd255);

    // Start one cycle after reset ends, so that the macro sees no access while
    // the unit is held in reset around a change of its BIST enable.
    wire       init_active = init_started && !init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_started <= 1'b0;
            init_index   <= 8'd0;
            init_done    <= 1'b0;
        end else begin
            init_started <= 1'b1;
            if (init_active) begin
                init_index <= init_index + 8'd1;
                init_done  <= init_last;
            end
        end
    end

    // Cell requests, one register per partition and lane (index 4q + l)
    reg  [1:0]  request_count [0:15];
    wire [15:0] request_pending;
    reg  [15:0] chain_pending;
    wire [17:0] request_word [0:15];
    wire [15:0] request_arrive;
    wire [15:0] chain_arrive;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_request
            localparam integer LANE = i % 4;
            wire       gated_clk;
            reg [17:0] word;

            assign request_arrive[i] = cell_req[i / 4] && (cell_lane[2*(i/4) +: 2] == LANE[1:0]);
            assign chain_arrive[i]   = request_arrive[i] && cell_link[i / 4];
            assign request_word[i]   = word;

            // Load only requests that link, because a lane can be granted
            // and ask again for a frame's first cell while its last chain
            // write still waits here.
            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (chain_arrive[i]),
                .test_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 18'd0;
                end else begin
                    word <= {cell_prev[9*(i/4) +: 9], cell_cur[9*(i/4) +: 9]};
                end
            end
        end
    endgenerate

    // Stage the next chain write
    wire [15:0] chain_grant;
    reg         chain_valid;
    reg  [8:0]  chain_prev;
    reg  [8:0]  chain_cur;
    reg  [17:0] chain_word;

    // Write the lowest pending index first. A commit waits for its own
    // chain write, so a fixed order keeps each lane's commit at the same
    // place after frames that end together. Each lane holds one link here,
    // so a link waits behind at most fifteen others.
    assign chain_grant = chain_pending & ~(chain_pending - 16'd1);

    always @(*) begin
        chain_word = 18'd0;
        for (k = 0; k < 16; k = k + 1) begin
            chain_word = chain_word | ({18{chain_grant[k]}} & request_word[k]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_valid <= 1'b0;
            chain_prev  <= 9'd0;
            chain_cur   <= 9'd0;
        end else begin
            chain_valid <= |chain_pending;
            chain_prev  <= chain_word[17:9];
            chain_cur   <= chain_word[8:0];
        end
    end

    // A frame end waits while a chain write that touches its last cell is
    // still queued, so that no chain is freed or read before it is complete.
    // The match is made once, as the frame end arrives, against the writes
    // queued after this cycle, and the frame end then waits only for those
    // lanes. A lane sends its next link no sooner than 18 cycles later, so a
    // later write of that lane cannot be the frame's own. A frame end offered
    // before it is queued is matched at once, from the same registers.
    wire [15:0] chain_next;
    wire [17:0] word_next [0:15];

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_hold
            wire [8:0] last = fin_last[9*(i/4) +: 9];

            assign word_next[i]  = chain_arrive[i] ? {cell_prev[9*(i/4) +: 9], cell_cur[9*(i/4) +: 9]} : request_word[i];
            assign chain_next[i] = (chain_pending[i] && !chain_grant[i]) || chain_arrive[i];
            assign fin_hold[i]   = chain_next[i] && (word_next[i][8:0] == last || word_next[i][17:9] == last);
        end

        for (i = 0; i < 4; i = i + 1) begin : g_busy
            wire [8:0] last = fin_last[9*i +: 9];
            wire [3:0] queued;
            for (l = 0; l < 4; l = l + 1) begin : g_queued
                assign queued[l] = chain_pending[4*i + l] &&
                                   (request_word[4*i + l][8:0] == last || request_word[4*i + l][17:9] == last);
            end
            assign chain_busy[i] = (cell_req[i] && cell_link[i] &&
                                    (cell_cur[9*i +: 9] == last || cell_prev[9*i +: 9] == last)) || (|queued);
        end
    endgenerate

    assign chain_keep = chain_next;

    // Free lists
    reg  [8:0] head0_q;
    reg  [8:0] head1_q;
    reg  [8:0] tail0;
    reg  [8:0] tail1;
    reg  [9:0] count0;
    reg  [9:0] count1;
    reg        turn;
    reg        pop1_valid;
    reg        pop1_list;
    reg        pop2_valid;
    reg        pop2_list;
    reg        fewer;

    // The link read two cycles ago is the new head
    wire [8:0] head0 = (pop2_valid && !pop2_list) ? a_dout[8:0] : head0_q;
    wire [8:0] head1 = (pop2_valid && pop2_list) ? a_dout[8:0] : head1_q;

    // A list pops only while it holds two cells and no pop of it is in
    // flight. Both counts stay zero until initialization ends.
    wire ready0 = (|count0[9:1]) && !(pop1_valid && !pop1_list);
    wire ready1 = (|count1[9:1]) && !(pop1_valid && pop1_list);

    wire       pop      = !chain_valid && (|request_pending) && (ready0 || ready1);
    wire       pop_list = turn ? ready1 : !ready0;
    wire [8:0] pop_cell = pop_list ? head1 : head0;

    // Grant the popped cell
    wire [15:0] request_grant;
    wire [3:0]  grant_index = encode(request_grant);

    swp_bm_arbiter #(.WIDTH(16)) u_request_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request_pending),
        .advance (pop),
        .grant   (request_grant)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_pending   <= 16'd0;
            cell_gnt        <= 4'd0;
            cell_gnt_lane   <= 8'd0;
            cell_id         <= 36'd0;
        end else begin
            chain_pending   <= (chain_pending & ~chain_grant) | chain_arrive;
            cell_gnt        <= {4{pop}} & (4'd1 << grant_index[3:2]);
            cell_gnt_lane   <= {4{grant_index[1:0]}};
            cell_id         <= {4{pop_cell}};
        end
    end

    // A lane may have two requests waiting
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_count
            wire taken = pop && request_grant[i];

            assign request_pending[i] = request_count[i] != 2'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    request_count[i] <= 2'd0;
                end else begin
                    request_count[i] <= request_count[i] + {1'b0, request_arrive[i]} - {1'b0, taken};
                end
            end
        end
    endgenerate

    // Link reads, one register per partition and lane
    reg  [15:0] link_pending;
    wire [8:0]  link_cell [0:15];
    wire [15:0] link_arrive;
    wire [15:0] link_grant;
    reg  [8:0]  link_address;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_link
            localparam integer LANE = i % 4;
            wire      gated_clk;
            reg [8:0] address;

            assign link_arrive[i] = lk_req_valid[i / 4] && (lk_req_lane[2*(i/4) +: 2] == LANE[1:0]);
            assign link_cell[i]   = address;

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (link_arrive[i]),
                .test_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    address <= 9'd0;
                end else begin
                    address <= lk_req_cell[9*(i/4) +: 9];
                end
            end
        end
    endgenerate

    always @(*) begin
        link_address = 9'd0;
        for (k = 0; k < 16; k = k + 1) begin
            link_address = link_address | ({9{link_grant[k]}} & link_cell[k]);
        end
    end

    // Free queue in front of port B
    localparam FREE_DEPTH = 8;

    wire [22:0] free_word [0:FREE_DEPTH-1];
    reg  [2:0]  free_write;
    reg  [2:0]  free_read;
    reg  [3:0]  free_count;
    reg  [3:0]  free_used;
    wire [22:0] drop_word    = {drop_cells, drop_last, drop_first};
    wire [22:0] release_word = {release_cells, release_last, release_first};
    wire [22:0] free_head    = free_word[free_read];
    wire [2:0]  release_slot = drop_push ? free_write + 3'd1 : free_write;
    wire [FREE_DEPTH-1:0] free_clear;

    // Reserve an entry when a free is accepted, before its cells are known
    assign free_room = (free_used <= FREE_DEPTH - 2);

    generate
        for (i = 0; i < FREE_DEPTH; i = i + 1) begin : g_free
            localparam [2:0] SLOT = i;
            wire       gated_clk;
            wire       load_drop    = drop_push && (free_write == SLOT);
            wire       load_release = release_push && (release_slot == SLOT);
            reg [22:0] word;
            reg [1:0]  quad;
            reg [7:0]  waits;

            assign free_word[i] = word;

            // A committed frame may still have words in its partition's write
            // slots, so its cells wait until every slot of that partition
            // that held a word when the free was queued has been written. A
            // freed cell can then never take a new word while an old one
            // waits for it.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    quad  <= 2'd0;
                    waits <= 8'd0;
                end else if (load_drop) begin
                    quad  <= drop_quad;
                    waits <= write_pending[8*drop_quad +: 8];
                end else if (load_release) begin
                    quad  <= release_quad;
                    waits <= write_pending[8*release_quad +: 8];
                end else begin
                    waits <= waits & write_pending[8*quad +: 8];
                end
            end

            assign free_clear[i] = (waits == 8'd0);

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (load_drop || load_release),
                .test_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 23'd0;
                end else begin
                    word <= load_drop ? drop_word : release_word;
                end
            end
        end
    endgenerate

    // Share port B between link reads and frees, taking turns when both wait
    reg  free_turn;
    wire free_any  = (free_count != 4'd0);
    wire link_any  = |link_pending;
    wire free_fire = init_done && free_any && free_clear[free_read] && (!link_any || free_turn);
    wire link_fire = init_done && link_any && !free_fire;

    swp_bm_arbiter #(.WIDTH(16)) u_link_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (link_pending),
        .advance (link_fire),
        .grant   (link_grant)
    );

    reg        link1_valid;
    reg  [3:0] link1_index;
    reg        link2_valid;
    reg  [3:0] link2_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_pending <= 16'd0;
            free_turn    <= 1'b0;
            free_write   <= 3'd0;
            free_read    <= 3'd0;
            free_count   <= 4'd0;
            free_used    <= 4'd0;
            link1_valid  <= 1'b0;
            link1_index  <= 4'd0;
            link2_valid  <= 1'b0;
            link2_index  <= 4'd0;
            lk_rsp_valid <= 4'd0;
            lk_rsp_lane  <= 8'd0;
            lk_rsp_next  <= 36'd0;
        end else begin
            link_pending <= (link_pending & ~({16{link_fire}} & link_grant)) | link_arrive;
            if (free_fire) begin
                free_turn <= 1'b0;
            end else if (link_fire && free_any) begin
                free_turn <= 1'b1;
            end
            free_write <= free_write + {2'd0, drop_push} + {2'd0, release_push};
            free_read  <= free_read + {2'd0, free_fire};
            free_count <= free_count + {3'd0, drop_push} + {3'd0, release_push} - {3'd0, free_fire};
            free_used  <= free_used + {3'd0, drop_reserve} + {3'd0, release_reserve} - {3'd0, free_fire};

            // Return the link two cycles after the read
            link1_valid <= link_fire;
            link1_index <= encode(link_grant);
            link2_valid <= link1_valid;
            link2_index <= link1_index;
            lk_rsp_valid <= {4{link2_valid}} & (4'd1 << link2_index[3:2]);
            lk_rsp_lane  <= {4{link2_index[1:0]}};
            lk_rsp_next  <= {4{b_dout[8:0] & {9{link2_valid}}}};
        end
    end

    // Update the lists: pops on port A, appends on port B. An append is
    // counted one cycle late to keep the adder off the port B decision,
    // which only delays a pop.
    wire       pop0  = pop && !pop_list;
    wire       pop1  = pop && pop_list;
    wire       free0 = free_fire && !fewer;
    wire       free1 = free_fire && fewer;
    reg  [4:0] added0;
    reg  [4:0] added1;

    // Both sums are ready before the pop is decided
    wire [9:0] count0_more = count0 + {5'd0, added0};
    wire [9:0] count0_less = count0_more - 10'd1;
    wire [9:0] count1_more = count1 + {5'd0, added1};
    wire [9:0] count1_less = count1_more - 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head0_q    <= 9'd0;
            head1_q    <= 9'd0;
            tail0      <= 9'd0;
            tail1      <= 9'd0;
            count0     <= 10'd0;
            count1     <= 10'd0;
            turn       <= 1'b0;
            pop1_valid <= 1'b0;
            pop1_list  <= 1'b0;
            pop2_valid <= 1'b0;
            pop2_list  <= 1'b0;
            fewer      <= 1'b0;
            added0     <= 5'd0;
            added1     <= 5'd0;
            free_cells <= 10'd0;
        end else if (!init_done) begin
            // Even cells form list 0 and odd cells list 1
            if (init_active && init_last) begin
                head0_q <= 9'd0;
                head1_q <= 9'd1;
                tail0   <= 9'd510;
                tail1   <= 9'd511;
                count0  <= 10'd256;
                count1  <= 10'd256;
            end
        end else begin
            head0_q    <= head0;
            head1_q    <= head1;
            count0     <= pop0 ? count0_less : count0_more;
            count1     <= pop1 ? count1_less : count1_more;
            added0     <= free0 ? free_head[22:18] : 5'd0;
            added1     <= free1 ? free_head[22:18] : 5'd0;
            if (free0) begin
                tail0 <= free_head[17:9];
            end
            if (free1) begin
                tail1 <= free_head[17:9];
            end
            if (pop) begin
                turn <= !pop_list;
            end
            pop1_valid <= pop;
            pop1_list  <= pop_list;
            pop2_valid <= pop1_valid;
            pop2_list  <= pop1_list;
            fewer      <= (count1 < count0);
            free_cells <= count0 + count1;
        end
    end

    // Port A: initialization, chain writes, then pops
    assign a_men  = init_active || chain_valid || pop;
    assign a_wen  = init_active || chain_valid;
    assign a_ren  = pop;
    assign a_addr = !init_done ? {init_index, 1'b0} : (chain_valid ? chain_prev : pop_cell);
    assign a_din  = !init_done ? {7'd0, init_index + 8'd1, 1'b0} : {7'd0, chain_cur};

    // Port B: initialization, frees, link reads
    assign b_men  = init_active || free_fire || link_fire;
    assign b_wen  = init_active || free_fire;
    assign b_ren  = link_fire;
    assign b_addr = !init_done ? {init_index, 1'b1} : (free_fire ? (fewer ? tail1 : tail0) : link_address);
    assign b_din  = !init_done ? {7'd0, init_index + 8'd1, 1'b1} : {7'd0, free_head[8:0]};

    // Macro and its test engine
    wire        bist_en;
    wire        bist_a_men;
    wire        bist_a_wen;
    wire        bist_a_ren;
    wire [8:0]  bist_a_addr;
    wire [15:0] bist_a_din;
    wire [15:0] bist_a_bm;
    wire        bist_b_men;
    wire        bist_b_wen;
    wire        bist_b_ren;
    wire [8:0]  bist_b_addr;
    wire [15:0] bist_b_din;
    wire [15:0] bist_b_bm;

    swp_sram_512x16_2p u_links (
        .clk         (clk),
        .rst_n       (base_rst_n),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (16'hFFFF),
        .a_dout      (a_dout),
        .b_men       (b_men),
        .b_wen       (b_wen),
        .b_ren       (b_ren),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_bm        (16'hFFFF),
        .b_dout      (b_dout),
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_a_bm   (bist_a_bm),
        .bist_b_men  (bist_b_men),
        .bist_b_wen  (bist_b_wen),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_b_bm   (bist_b_bm)
    );

    swp_mbist #(
        .ADDR_W   (9),
        .DATA_W   (16),
        .TWO_PORT (1)
    ) u_links_bist (
        .clk     (clk),
        .rst_n   (base_rst_n),
        .run     (bist_run),
        .done    (bist_done),
        .fail    (bist_fail),
        .bist_en (bist_en),
        .a_men   (bist_a_men),
        .a_wen   (bist_a_wen),
        .a_ren   (bist_a_ren),
        .a_addr  (bist_a_addr),
        .a_din   (bist_a_din),
        .a_bm    (bist_a_bm),
        .a_dout  (a_dout),
        .b_men   (bist_b_men),
        .b_wen   (bist_b_wen),
        .b_ren   (bist_b_ren),
        .b_addr  (bist_b_addr),
        .b_din   (bist_b_din),
        .b_bm    (bist_b_bm),
        .b_dout  (b_dout)
    );

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // The macro has no collision handling. Port A addresses a list head or
    // a cell that a lane is filling, and port B a list tail or a cell of a
    // committed frame. These never meet, because a list never pops its last
    // cell and a frame end waits for the chain writes of its partition.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (reset_seen) begin
            no_port_collision: assert (!(a_men && b_men && (a_addr == b_addr)));
            no_last_cell_pop: assert (!pop || (pop_list ? (count1 >= 10'd2) : (count0 >= 10'd2)));
            no_cell_surplus: assert (({1'b0, count0} + {1'b0, count1} + {6'd0, added0} + {6'd0, added1}) <= 11'd512);
            for (k = 0; k < 16; k = k + 1) begin
                two_requests_per_lane: assert (!request_arrive[k] || request_count[k] != 2'd2 || (pop && request_grant[k]));
            end
            one_chain_write_per_lane: assert ((chain_arrive & chain_pending) == 16'd0);
            one_link_read_per_lane: assert ((link_arrive & link_pending) == 16'd0);
            no_free_overflow: assert ((free_used <= FREE_DEPTH) && (free_count <= free_used));
        end
    end

endmodule
