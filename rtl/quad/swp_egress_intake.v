// Egress enqueue intake and output queues

module swp_egress_intake (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         base_rst_n,
    input  wire         scan_en,

    input  wire         enq_valid,
    input  wire [7:0]   enq_desc,
    input  wire [8:0]   enq_first,
    input  wire [10:0]  enq_len,
    input  wire [2:0]   enq_rot,
    input  wire         enq_prio,
    input  wire [3:0]   enq_lanes,
    output wire         enq_taken,

    input  wire [9:0]   quota,

    input  wire [3:0]   lane_ready,
    output wire [3:0]   load_valid,
    output wire [123:0] load_entry,
    output wire [3:0]   load_timed,

    input  wire         release_busy,
    input  wire         release_valid,
    input  wire [1:0]   release_lane,
    input  wire [5:0]   release_cells,
    output wire         drop_valid,
    output wire [7:0]   drop_desc,
    output wire [3:0]   drop_full,
    output wire [3:0]   drop_quota,

    input  wire         bist_run,
    output wire         bist_done,
    output wire         bist_fail
);

    // An enqueue that finds no entry in process is looked at in the cycle it
    // arrives, for bypasses only. Whatever it leaves becomes the head entry,
    // which takes its queue writes and drops one at a time. Later enqueues wait
    // behind the head in three buffer records.
    wire [35:0] enq_record = {enq_lanes, enq_prio, enq_rot, enq_len, enq_first, enq_desc};

    function automatic [5:0] cells_of(input [10:0] length);
        cells_of = {1'b0, length[10:6]} + {5'd0, (length[5:0] != 6'd0)};
    endfunction

    // head entry
    reg        head_valid;
    reg [3:0]  head_done;
    reg [5:0]  head_cells;
    wire [35:0] head_record;

    wire [7:0]  head_desc  = head_record[7:0];
    wire [30:0] head_entry = head_record[30:0];
    wire        head_prio  = head_record[31];
    wire [3:0]  head_lanes = head_record[35:32];
    wire [3:0]  remaining  = {4{head_valid}} & head_lanes & ~head_done;
    wire        direct     = enq_valid && !head_valid;

    // buffer behind the head
    reg  [1:0]   wait_read;
    reg  [1:0]   wait_write;
    reg  [1:0]   wait_count;
    wire [107:0] wait_store;
    wire [35:0]  wait_record = (wait_read == 2'd2) ? wait_store[107:72] :
                               (wait_read == 2'd1) ? wait_store[71:36] : wait_store[35:0];

    // queue pointers, queue 2l + h, with a wrap bit above the address
    reg [6:0] queue_head [0:7];
    reg [6:0] queue_tail [0:7];
    reg [7:0] queue_empty;
    reg [7:0] queue_full;
    reg [3:0] read_pending;
    integer   p;

    always @(*) begin
        for (p = 0; p < 8; p = p + 1) begin
            queue_empty[p] = (queue_tail[p] == queue_head[p]);
            queue_full[p]  = (queue_tail[p] == {~queue_head[p][6], queue_head[p][5:0]});
        end
    end

    // The cells of a copy taken in one cycle reach the held count in the next,
    // and the quota flag a cycle later still, so a lane that took a copy
    // rests for one cycle. That keeps every adder off the decision path.
    reg [9:0] held  [0:3];
    reg [5:0] added [0:3];
    reg [9:0] left  [0:3];
    reg [3:0] took;
    reg [3:0] over;

    // per-lane decision
    reg [3:0] lane_free;
    reg [3:0] queued;
    reg [3:0] full;
    reg [3:0] drop;
    reg [3:0] direct_bypass;
    reg [3:0] head_bypass;
    reg [3:0] write;
    integer   l;

    always @(*) begin
        for (l = 0; l < 4; l = l + 1) begin
            lane_free[l]     = lane_ready[l] && !read_pending[l];
            queued[l]        = !queue_empty[2*l] || !queue_empty[2*l+1];
            full[l]          = head_prio ? queue_full[2*l+1] : queue_full[2*l];
            drop[l]          = remaining[l] && !took[l] && (full[l] || over[l]);
            direct_bypass[l] = direct && enq_lanes[l] && !took[l] && lane_free[l] && !queued[l] && !over[l];
            head_bypass[l]   = remaining[l] && !took[l] && !drop[l] && lane_free[l] && !queued[l];
            write[l]         = remaining[l] && !took[l] && !drop[l] && !head_bypass[l];
        end
    end

    // one queue write or drop a cycle
    wire [3:0] candidate    = write | (drop & {4{!release_busy}});
    wire [3:0] pick         = candidate & (~candidate + 4'd1);
    wire [3:0] picked_write = pick & write;
    wire [3:0] picked_drop  = pick & drop;
    wire [3:0] bypass       = direct_bypass | head_bypass;
    wire [3:0] accepted     = bypass | picked_write;
    wire [5:0] taken_cells  = head_valid ? head_cells : cells_of(enq_len);
    wire [30:0] bypass_entry = head_valid ? head_entry : enq_record[30:0];

    wire [3:0] done_next       = head_done | head_bypass | pick;
    wire       head_complete   = head_valid && ((head_lanes & ~done_next) == 4'd0);
    wire       direct_complete = direct && ((enq_lanes & ~direct_bypass) == 4'd0);

    assign enq_taken  = head_complete || direct_complete;
    assign drop_valid = (picked_drop != 4'd0);
    assign drop_desc  = head_desc;
    assign drop_full  = picked_drop & full;
    assign drop_quota = picked_drop & ~full;

    wire [1:0] write_lane  = {picked_write[3] | picked_write[2], picked_write[3] | picked_write[1]};
    wire [2:0] write_queue = {write_lane, head_prio};

    // head and buffer moves
    wire head_from_enq  = (direct && !direct_complete) ||
                          (head_complete && wait_count == 2'd0 && enq_valid);
    wire head_from_wait = head_complete && (wait_count != 2'd0);
    wire wait_push      = enq_valid && head_valid && !(head_complete && wait_count == 2'd0);
    wire head_load      = head_from_enq || head_from_wait;

    // The head loads from the buffer whenever it holds a record, and from the
    // enqueue only when it is empty, so the data select needs no decision.
    wire waiting = (wait_count != 2'd0);

    function automatic [1:0] next_record(input [1:0] record);
        next_record = (record == 2'd2) ? 2'd0 : record + 2'd1;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_done  <= 4'd0;
            head_cells <= 6'd0;
            wait_read  <= 2'd0;
            wait_write <= 2'd0;
            wait_count <= 2'd0;
        end else begin
            if (head_load) begin
                head_valid <= 1'b1;
                head_done  <= direct ? direct_bypass : 4'd0;
                head_cells <= waiting ? cells_of(wait_record[27:17]) : cells_of(enq_len);
            end else if (head_complete) begin
                head_valid <= 1'b0;
                head_done  <= 4'd0;
            end else if (head_valid) begin
                head_done <= done_next;
            end
            if (wait_push) begin
                wait_write <= next_record(wait_write);
            end
            if (head_from_wait) begin
                wait_read <= next_record(wait_read);
            end
            wait_count <= wait_count + {1'b0, wait_push} - {1'b0, head_from_wait};
        end
    end

    // head and buffer records, one clock gate each
    wire head_clk;

    swp_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    reg [35:0] head_data;

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 36'd0;
        end else begin
            head_data <= waiting ? wait_record : enq_record;
        end
    end

    assign head_record = head_data;

    genvar record;
    generate
        for (record = 0; record < 3; record = record + 1) begin : g_record
            localparam [1:0] INDEX = record;
            wire       record_clk;
            reg [35:0] record_data;

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (wait_push && (wait_write == INDEX)),
                .test_en (scan_en),
                .gclk    (record_clk)
            );

            always @(posedge record_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record_data <= 36'd0;
                end else begin
                    record_data <= enq_record;
                end
            end

            assign wait_store[36*record +: 36] = record_data;
        end
    endgenerate

    // queue read, one lane a cycle
    reg [3:0] read_want;
    always @(*) begin
        for (l = 0; l < 4; l = l + 1) begin
            read_want[l] = lane_free[l] && queued[l];
        end
    end

    wire [3:0] read_pick  = read_want & (~read_want + 4'd1);
    wire [1:0] read_lane  = {read_pick[3] | read_pick[2], read_pick[3] | read_pick[1]};
    wire       read_high  = !queue_empty[{read_lane, 1'b1}];
    wire [2:0] read_queue = {read_lane, read_high};
    wire       read_go    = (read_pick != 4'd0);

    // macro ports, registered
    reg        a_write;
    reg [8:0]  a_address;
    reg [30:0] a_data;
    reg        b_read;
    reg [8:0]  b_address;
    reg [1:0]  read_stage_valid;
    reg [3:0]  read_stage_lane;

    // The read strobe and address are the first stage of the read pipeline.
    wire [3:0] load_from_queue = {4{read_stage_valid[1]}} & (4'd1 << read_stage_lane[3:2]);

    // queue strobes
    reg [7:0] queue_write;
    reg [7:0] queue_read;
    integer   q;

    always @(*) begin
        for (q = 0; q < 8; q = q + 1) begin
            queue_write[q] = (picked_write != 4'd0) && (write_queue == q[2:0]);
            queue_read[q]  = read_go && (read_queue == q[2:0]);
        end
    end

    // held cells after this cycle's release and last cycle's copies
    integer k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            left[k] = held[k] + {4'd0, added[k]}
                      - ((release_valid && (release_lane == k[1:0])) ? {4'd0, release_cells} : 10'd0);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 8; q = q + 1) begin
                queue_head[q] <= 7'd0;
                queue_tail[q] <= 7'd0;
            end
            for (q = 0; q < 4; q = q + 1) begin
                held[q]  <= 10'd0;
                added[q] <= 6'd0;
            end
            took             <= 4'd0;
            over             <= 4'd0;
            read_pending     <= 4'd0;
            a_write          <= 1'b0;
            a_address        <= 9'd0;
            a_data           <= 31'd0;
            b_read           <= 1'b0;
            b_address        <= 9'd0;
            read_stage_valid <= 2'd0;
            read_stage_lane  <= 4'd0;
        end else begin
            a_write   <= (picked_write != 4'd0);
            a_address <= {write_queue, queue_tail[write_queue][5:0]};
            a_data    <= head_entry;
            b_read    <= read_go;
            b_address <= {read_queue, queue_head[read_queue][5:0]};

            for (q = 0; q < 8; q = q + 1) begin
                if (queue_write[q]) begin
                    queue_tail[q] <= queue_tail[q] + 7'd1;
                end
                if (queue_read[q]) begin
                    queue_head[q] <= queue_head[q] + 7'd1;
                end
            end

            for (q = 0; q < 4; q = q + 1) begin
                added[q] <= accepted[q] ? taken_cells : 6'd0;
                held[q]  <= left[q];
                took[q]  <= accepted[q];
                over[q]  <= (left[q] >= quota);
            end

            read_stage_valid <= {read_stage_valid[0], b_read};
            read_stage_lane  <= {read_stage_lane[1:0], b_address[8:7]};
            read_pending     <= (read_pending | read_pick) & ~load_from_queue;
        end
    end

    // queue macro and its test engine
    wire [31:0] a_dout;
    wire [31:0] b_dout;
    wire        bist_en;
    wire        bist_a_men;
    wire        bist_a_wen;
    wire        bist_a_ren;
    wire [8:0]  bist_a_addr;
    wire [31:0] bist_a_din;
    wire [31:0] bist_a_bm;
    wire        bist_b_men;
    wire        bist_b_wen;
    wire        bist_b_ren;
    wire [8:0]  bist_b_addr;
    wire [31:0] bist_b_din;
    wire [31:0] bist_b_bm;

    // The capture registers serve the test engine too, so they take the reset
    // that a test session does not hold.
    swp_sram_512x32_2p u_queue_ram (
        .clk         (clk),
        .rst_n       (base_rst_n),
        .a_men       (a_write),
        .a_wen       (a_write),
        .a_ren       (1'b0),
        .a_addr      (a_address),
        .a_din       ({1'b0, a_data}),
        .a_bm        ({32{1'b1}}),
        .a_dout      (a_dout),
        .b_men       (b_read),
        .b_wen       (1'b0),
        .b_ren       (b_read),
        .b_addr      (b_address),
        .b_din       (32'd0),
        .b_bm        (32'd0),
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
        .DATA_W   (32),
        .TWO_PORT (1)
    ) u_queue_bist (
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

    // Lane loads from the queue read or straight from the enqueue. Only a
    // copy loaded in the cycle in which its enqueue arrives comes with the
    // enqueue's wait.
    assign load_timed = direct_bypass;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_load
            assign load_valid[lane]          = bypass[lane] || load_from_queue[lane];
            assign load_entry[31*lane +: 31] = load_from_queue[lane] ? b_dout[30:0] : bypass_entry;
        end
    endgenerate

endmodule
