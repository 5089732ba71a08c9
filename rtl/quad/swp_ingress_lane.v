// Ingress lane

module swp_ingress_lane #(
    parameter STAGE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        init_done,
    input  wire [31:0] const_field,

    input  wire [7:0]  rx_tdata,
    input  wire        rx_tvalid,
    input  wire        rx_tlast,
    input  wire        rx_tuser,
    output wire        rx_tready,

    input  wire        cell_gnt,
    input  wire [8:0]  cell_id,
    output wire        cell_req,
    output wire        cell_link,
    output wire [8:0]  cell_prev,
    output wire [8:0]  cell_cur,
    input  wire        cell_sent,
    input  wire        desc_gnt,
    input  wire [7:0]  desc_id,
    output wire        desc_req,
    input  wire        desc_sent,

    output wire        word_valid,
    output wire [63:0] word_data,
    output wire [8:0]  word_cell,
    output wire [2:0]  word_index,
    input  wire        word_grant,

    output wire        check_valid,
    output wire [8:0]  check_vl,
    output wire [10:0] check_len,
    input  wire        check_grant,
    input  wire        result_valid,
    input  wire        result_commit,
    input  wire        result_length,
    input  wire [15:0] result_mask,
    input  wire        result_prio,

    output wire        fin_ready,
    output wire        fin_drop,
    output wire [7:0]  fin_desc,
    output wire [8:0]  fin_first,
    output wire [8:0]  fin_last,
    output wire [4:0]  fin_cells,
    output wire [10:0] fin_len,
    output wire [15:0] fin_mask,
    output wire        fin_prio,
    output wire [2:0]  fin_class,
    input  wire        fin_grant,
    output wire        frame_done,

    output wire        lost_frame,
    output wire [3:0]  stage_count
);

    localparam PTR_W = (STAGE_DEPTH > 2) ? $clog2(STAGE_DEPTH) : 1;
    localparam integer     LAST_ENTRY = STAGE_DEPTH - 1;
    localparam [PTR_W-1:0] LAST_PTR = LAST_ENTRY[PTR_W-1:0];
    localparam [3:0] FULL_COUNT = STAGE_DEPTH;

    localparam [2:0] CLASS_FRAMES   = 3'd0;
    localparam [2:0] CLASS_CRC      = 3'd1;
    localparam [2:0] CLASS_LENGTH   = 3'd2;
    localparam [2:0] CLASS_VL       = 3'd3;
    localparam [2:0] CLASS_POLICER  = 3'd4;
    localparam [2:0] CLASS_OVERFLOW = 3'd5;
    localparam [2:0] CLASS_MAC      = 3'd6;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // CRC-32, reflected, one byte
    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
            end
            crc_byte = value;
        end
    endfunction

    // boundary registers
    reg [7:0] rx_data_q;
    reg       rx_valid_q;
    reg       rx_last_q;
    reg       rx_user_q;
    reg       ready_q;
    reg       ready_d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_data_q  <= 8'd0;
            rx_valid_q <= 1'b0;
            rx_last_q  <= 1'b0;
            rx_user_q  <= 1'b0;
            ready_d    <= 1'b0;
        end else begin
            rx_data_q  <= rx_tdata;
            rx_valid_q <= rx_tvalid;
            rx_last_q  <= rx_tlast;
            rx_user_q  <= rx_tuser;
            ready_d    <= ready_q;
        end
    end

    assign rx_tready = ready_q;

    wire beat     = rx_valid_q & ready_d;
    wire end_beat = beat & rx_last_q;

    // frame position, the index of the next byte
    reg        in_frame_q;
    reg [10:0] index;
    reg        hard_step;
    reg        word_end;
    reg        first_word;
    reg        opens_cell;

    wire [10:0] index_next = rx_last_q ? 11'd0 : ((index == 11'd1519) ? index : index + 11'd1);

    // decode the next index ahead, as the write channel waits on it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame_q <= 1'b0;
            index      <= 11'd0;
            hard_step  <= 1'b0;
            word_end   <= 1'b0;
            first_word <= 1'b1;
            opens_cell <= 1'b1;
        end else if (beat) begin
            in_frame_q <= ~rx_last_q;
            index      <= index_next;
            hard_step  <= index_next == 11'd1518;
            word_end   <= index_next[2:0] == 3'd7;
            first_word <= index_next[10:3] == 8'd0;
            opens_cell <= index_next[5:3] == 3'd0;
        end
    end

    // frame checks
    reg [31:0] crc_q;
    reg        vl_bad_q;
    reg [8:0]  vl_q;
    reg        mac_q;
    reg        hard_q;

    wire [31:0] crc_next = crc_byte(in_frame_q ? crc_q : 32'hFFFFFFFF, rx_data_q);
    wire        crc_good = crc_next == CRC_RESIDUE;

    reg [7:0] const_byte;
    always @(*) begin
        case (index[1:0])
            2'd0:    const_byte = const_field[31:24];
            2'd1:    const_byte = const_field[23:16];
            2'd2:    const_byte = const_field[15:8];
            default: const_byte = const_field[7:0];
        endcase
    end

    wire header_bad = (index[10:2] == 9'd0) & (rx_data_q != const_byte);
    wire vl_high    = (index == 11'd4) & (rx_data_q[7:1] != 7'd0);
    wire vl_bad_now = (in_frame_q & vl_bad_q) | header_bad | vl_high;
    wire mac_now    = (in_frame_q & mac_q) | rx_user_q;
    wire hard_now   = (in_frame_q & hard_q) | hard_step;

    wire [8:0] vl_now;
    assign vl_now[8]   = (index == 11'd4) ? rx_data_q[0] : vl_q[8];
    assign vl_now[7:0] = (index == 11'd5) ? rx_data_q : vl_q[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q    <= 32'hFFFFFFFF;
            vl_bad_q <= 1'b0;
            vl_q     <= 9'd0;
            mac_q    <= 1'b0;
            hard_q   <= 1'b0;
        end else if (beat) begin
            crc_q    <= crc_next;
            vl_bad_q <= vl_bad_now;
            vl_q     <= vl_now;
            mac_q    <= mac_now;
            hard_q   <= hard_now;
        end
    end

    // spare cell and descriptor
    reg [1:0] spare_count_q;
    reg [8:0] spare_head_q;
    reg [8:0] spare_next_q;
    reg       spare_desc_valid_q;
    reg [7:0] spare_desc_q;
    reg       got_spares_q;
    reg       started_q;

    // A grant can be used in the cycle it is captured.
    wire       spare_held = spare_count_q != 2'd0;
    wire       spare_ok   = spare_held | cell_gnt;
    wire [8:0] spare_cell = spare_held ? spare_head_q : cell_id;

    // storing and overflow
    reg        storing_q;
    reg        overflow_q;
    reg        words_q;
    reg [3:0]  count_q;
    reg [PTR_W-1:0] rd_ptr_q;
    reg [PTR_W-1:0] wr_ptr_q;
    wire       records_full;

    wire storing_now = in_frame_q ? storing_q : 1'b1;
    wire word_done   = beat & storing_now & ~hard_step & (word_end | rx_last_q);
    wire no_record   = first_word & records_full;

    wire fifo_empty  = count_q == 4'd0;
    wire discard;
    wire expire;
    wire head_record;
    wire pop         = (word_grant & ~fifo_empty) | discard;
    wire bypass      = word_grant & fifo_empty;
    wire full        = count_q == FULL_COUNT;

    wire overflow_now = word_done & (no_record | full);
    wire store        = word_done & ~no_record & ~full;
    wire push         = store & ~bypass;
    wire words_now    = (in_frame_q & words_q) | store;
    wire create       = end_beat & words_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            storing_q  <= 1'b0;
            overflow_q <= 1'b0;
            words_q    <= 1'b0;
        end else if (beat) begin
            storing_q  <= storing_now & ~hard_step & ~overflow_now;
            overflow_q <= (in_frame_q & overflow_q) | overflow_now;
            words_q    <= words_now;
        end
    end

    // word assembly, one gated register per byte
    wire [63:0] assembled;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            wire      gclk;
            reg [7:0] byte_q;

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (beat & (index[2:0] == byte_index)),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    byte_q <= 8'd0;
                end else begin
                    byte_q <= rx_data_q;
                end
            end

            assign assembled[8*byte_index +: 8] = (index[2:0] == byte_index) ? rx_data_q : byte_q;
        end
    endgenerate

    // staging FIFO
    localparam SLOTS = 1 << PTR_W;

    // Entry views are padded to a power of two with zeros, so that no read by
    // a pointer passes the end at a depth such as 6.
    wire [64*SLOTS-1:0]       stage_data;
    wire [3*SLOTS-1:0]        stage_word;
    wire [SLOTS-1:0]          stage_first;
    wire [SLOTS-1:0]          stage_tag;
    wire [SLOTS-1:0]          stage_record;
    reg  [STAGE_DEPTH-1:0]    stage_tag_q;
    reg  [STAGE_DEPTH-1:0]    stage_record_q;

    assign stage_tag[STAGE_DEPTH-1:0]    = stage_tag_q;
    assign stage_record[STAGE_DEPTH-1:0] = stage_record_q;

    wire [PTR_W-1:0] rd_ptr_next = (rd_ptr_q == LAST_PTR) ? {PTR_W{1'b0}} : rd_ptr_q + 1'b1;
    wire [PTR_W-1:0] wr_ptr_next = (wr_ptr_q == LAST_PTR) ? {PTR_W{1'b0}} : wr_ptr_q + 1'b1;
    wire [PTR_W-1:0] tail_ptr    = (wr_ptr_q == {PTR_W{1'b0}}) ? LAST_PTR : wr_ptr_q - 1'b1;

    genvar entry;
    generate
        for (entry = 0; entry < STAGE_DEPTH; entry = entry + 1) begin : g_stage
            wire       gclk;
            reg [63:0] data_q;
            reg [2:0]  word_q;
            reg        first_q;

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (store & (wr_ptr_q == entry)),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    data_q  <= 64'd0;
                    word_q  <= 3'd0;
                    first_q <= 1'b0;
                end else begin
                    data_q  <= assembled;
                    word_q  <= index[5:3];
                    first_q <= first_word;
                end
            end

            assign stage_data[64*entry +: 64] = data_q;
            assign stage_word[3*entry +: 3]   = word_q;
            assign stage_first[entry]         = first_q;
        end

        for (entry = STAGE_DEPTH; entry < SLOTS; entry = entry + 1) begin : g_pad
            assign stage_data[64*entry +: 64] = 64'd0;
            assign stage_word[3*entry +: 3]   = 3'd0;
            assign stage_first[entry]         = 1'b0;
            assign stage_tag[entry]           = 1'b0;
            assign stage_record[entry]        = 1'b0;
        end
    endgenerate

    // Cells are taken when a word leaves, so a late spare only holds the
    // word in the FIFO. A word that opens a cell waits for the spare.
    reg [8:0] chain_first_q;
    reg [8:0] chain_last_q;
    reg [4:0] chain_cells_q;
    reg       chain_none_q;

    reg        head_opens_q;

    wire       head_tag   = stage_tag[rd_ptr_q];
    wire [2:0] out_word   = fifo_empty ? index[5:3] : stage_word[3*rd_ptr_q +: 3];
    wire       out_first  = fifo_empty ? first_word : stage_first[rd_ptr_q];
    wire       out_opens  = fifo_empty ? opens_cell : head_opens_q;
    wire [8:0] out_cell   = out_opens ? spare_cell : chain_last_q;
    wire       link_clear;
    wire       out_ready  = ~out_opens | (spare_ok & (out_first | link_clear));
    wire       take_cell  = word_grant & out_opens;

    assign word_valid = ~discard & out_ready & (~fifo_empty | (word_done & ~no_record));
    assign word_data  = fifo_empty ? assembled : stage_data[64*rd_ptr_q +: 64];
    assign word_cell  = out_cell;
    assign word_index = out_word;

    wire [8:0] chain_first_now = (word_grant & out_first) ? out_cell : chain_first_q;
    wire [8:0] chain_last_now  = word_grant ? out_cell : chain_last_q;
    wire [4:0] chain_cells_now = (word_grant & out_first) ? 5'd1 : chain_cells_q + {4'd0, take_cell};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_first_q <= 9'd0;
            chain_last_q  <= 9'd0;
            chain_cells_q <= 5'd0;
        end else if (word_grant) begin
            chain_first_q <= chain_first_now;
            chain_last_q  <= chain_last_now;
            chain_cells_q <= chain_cells_now;
        end
    end

    // mark a frame whose first word left unwritten, as it has no chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_none_q <= 1'b0;
        end else if (discard & stage_first[rd_ptr_q]) begin
            chain_none_q <= 1'b1;
        end else if (word_grant & out_first) begin
            chain_none_q <= 1'b0;
        end
    end

    // A frame that stopped storing before its last byte has its last stored
    // word at the tail, so that word is tagged when the frame ends.
    wire [3:0] count_after = count_q - {3'd0, pop};
    wire       left_behind = ~store & (count_after != 4'd0);
    wire       tag_tail    = create & left_behind;

    // keep whether the head opens a cell, to spare the read mux on the grant path
    wire [2:0] next_head_word = stage_word[3*rd_ptr_next +: 3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_opens_q <= 1'b0;
        end else if (count_after == 4'd0) begin
            head_opens_q <= opens_cell;
        end else if (pop) begin
            head_opens_q <= next_head_word == 3'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q     <= 4'd0;
            rd_ptr_q    <= {PTR_W{1'b0}};
            wr_ptr_q    <= {PTR_W{1'b0}};
            stage_tag_q <= {STAGE_DEPTH{1'b0}};
        end else begin
            case ({pop, push})
                2'b10:   count_q <= count_q - 4'd1;
                2'b01:   count_q <= count_q + 4'd1;
                default: count_q <= count_q;
            endcase
            if (pop) begin
                rd_ptr_q <= rd_ptr_next;
            end
            if (push) begin
                wr_ptr_q              <= wr_ptr_next;
                stage_tag_q[wr_ptr_q] <= rx_last_q;
            end
            if (tag_tail) begin
                stage_tag_q[tail_ptr] <= 1'b1;
            end
        end
    end

    assign stage_count = count_q;

    // frame end records, in frame order

    wire overflow_seen = (in_frame_q & overflow_q) | overflow_now;
    wire short_frame   = index < 11'd63;
    wire short_header  = index < 11'd5;
    wire local_drop    = overflow_seen | mac_now | hard_now | vl_bad_now | short_header | ~crc_good | short_frame;

    reg [2:0] local_class;
    always @(*) begin
        if (overflow_seen) begin
            local_class = CLASS_OVERFLOW;
        end else if (mac_now) begin
            local_class = CLASS_MAC;
        end else if (hard_now) begin
            local_class = CLASS_LENGTH;
        end else if (vl_bad_now | short_header) begin
            local_class = CLASS_VL;
        end else if (~crc_good) begin
            local_class = CLASS_CRC;
        end else begin
            local_class = CLASS_LENGTH;
        end
    end

    reg        head_q;
    reg        tail_q;
    reg        check_valid_q;
    reg [8:0]  check_vl_q;
    reg [10:0] check_len_q;
    reg        check_entry_q;
    reg        cell_link_q;

    wire [1:0]  rec_valid;
    wire [1:0]  rec_decided;
    wire [1:0]  rec_drop;
    wire [1:0]  rec_sent;
    wire [5:0]  rec_class;
    wire [17:0] rec_first;
    wire [17:0] rec_last;
    wire [9:0]  rec_cells;
    wire [21:0] rec_len;
    wire [31:0] rec_mask;
    wire [1:0]  rec_prio;
    wire [1:0]  rec_copying;
    wire [1:0]  rec_empty;

    assign records_full = rec_valid[0] & rec_valid[1];

    // The oldest record still waiting for its last word takes the chain and
    // the slots in flight when that word leaves, or at once if it has left.
    wire create_sent = ~(push | left_behind);
    wire snap_old    = pop & head_tag;
    wire snap_target = (rec_valid[head_q] & ~rec_sent[head_q]) ? head_q : ~head_q;

    wire fin_commit;

    genvar record;
    generate
        for (record = 0; record < 2; record = record + 1) begin : g_record
            wire       len_gclk;
            wire       chain_gclk;
            wire       result_gclk;
            reg        valid_q;
            reg        decided_q;
            reg        drop_q;
            reg        sent_q;
            reg [2:0]  class_q;
            reg [10:0] len_q;
            reg [8:0]  first_q;
            reg [8:0]  last_q;
            reg [4:0]  size_q;
            reg [15:0] mask_q;
            reg        prio_q;
            reg        empty_q;

            wire here_create = create & (tail_q == record);
            wire here_result = result_valid & (check_entry_q == record);
            wire here_snap   = snap_old & (snap_target == record);
            wire here_fin    = frame_done & (head_q == record);
            wire here_expire = expire & (head_record == record);
            reg  here_chain;

            // The chain is copied a cycle after the last word leaves, from
            // the registers that word has updated.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    here_chain <= 1'b0;
                end else begin
                    here_chain <= (here_create & create_sent) | here_snap;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_q   <= 1'b0;
                    decided_q <= 1'b0;
                    drop_q    <= 1'b0;
                    sent_q    <= 1'b0;
                    class_q   <= 3'd0;
                end else begin
                    if (here_create) begin
                        valid_q   <= 1'b1;
                        decided_q <= local_drop;
                        drop_q    <= 1'b1;
                        class_q   <= local_class;
                        sent_q    <= create_sent;
                    end else begin
                        if (here_fin) begin
                            valid_q <= 1'b0;
                        end
                        if (here_result) begin
                            decided_q <= 1'b1;
                            drop_q    <= ~result_commit;
                            class_q   <= result_commit ? CLASS_FRAMES : (result_length ? CLASS_LENGTH : CLASS_POLICER);
                        end
                        if (here_expire) begin
                            drop_q  <= 1'b1;
                            class_q <= CLASS_OVERFLOW;
                        end
                        if (here_snap) begin
                            sent_q <= 1'b1;
                        end
                    end
                end
            end

            swp_clock_gate u_len_gate (
                .clk     (clk),
                .en      (here_create),
                .test_en (scan_en),
                .gclk    (len_gclk)
            );

            always @(posedge len_gclk or negedge rst_n) begin
                if (!rst_n) begin
                    len_q <= 11'd0;
                end else begin
                    len_q <= index + 11'd1;
                end
            end

            swp_clock_gate u_chain_gate (
                .clk     (clk),
                .en      (here_chain),
                .test_en (scan_en),
                .gclk    (chain_gclk)
            );

            always @(posedge chain_gclk or negedge rst_n) begin
                if (!rst_n) begin
                    first_q <= 9'd0;
                    last_q  <= 9'd0;
                    size_q  <= 5'd0;
                    empty_q <= 1'b0;
                end else begin
                    first_q <= chain_first_q;
                    last_q  <= chain_last_q;
                    size_q  <= chain_cells_q;
                    empty_q <= chain_none_q;
                end
            end

            swp_clock_gate u_result_gate (
                .clk     (clk),
                .en      (here_result),
                .test_en (scan_en),
                .gclk    (result_gclk)
            );

            always @(posedge result_gclk or negedge rst_n) begin
                if (!rst_n) begin
                    mask_q <= 16'd0;
                    prio_q <= 1'b0;
                end else begin
                    mask_q <= result_mask;
                    prio_q <= result_prio;
                end
            end

            assign rec_valid[record]         = valid_q;
            assign rec_decided[record]       = decided_q;
            assign rec_drop[record]          = drop_q;
            assign rec_sent[record]          = sent_q;
            assign rec_class[3*record +: 3]  = class_q;
            assign rec_len[11*record +: 11]  = len_q;
            assign rec_first[9*record +: 9]  = first_q;
            assign rec_last[9*record +: 9]   = last_q;
            assign rec_cells[5*record +: 5]  = size_q;
            assign rec_mask[16*record +: 16] = mask_q;
            assign rec_prio[record]          = prio_q;
            assign rec_copying[record]       = here_chain;
            assign rec_empty[record]         = empty_q;
        end
    endgenerate

    // table check request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid_q <= 1'b0;
            check_vl_q    <= 9'd0;
            check_len_q   <= 11'd0;
            check_entry_q <= 1'b0;
        end else begin
            if (create & ~local_drop) begin
                check_valid_q <= 1'b1;
                check_vl_q    <= vl_now;
                check_len_q   <= index + 11'd1;
                check_entry_q <= tail_q;
            end else if (check_grant) begin
                check_valid_q <= 1'b0;
            end
        end
    end

    assign check_valid = check_valid_q;
    assign check_vl    = check_vl_q;
    assign check_len   = check_len_q;

    // head record ready to finish
    wire       result_here  = result_valid & (check_entry_q == head_q);
    wire       head_done    = rec_decided[head_q] | result_here;
    wire       head_written = rec_sent[head_q] & ~rec_copying[head_q];

    // Link writes of the chain leave before its end is reported. A dropped
    // frame with no written word has no chain, so it is counted here and
    // never sent to the top.
    wire head_ends  = rec_valid[head_q] & head_done & head_written;
    wire head_empty = rec_empty[head_q];
    wire retire     = head_ends & head_empty;

    assign fin_drop   = result_here ? ~result_commit : rec_drop[head_q];
    assign fin_commit = ~fin_drop;
    assign fin_ready  = head_ends & ~head_empty & ~cell_link_q & (fin_drop | spare_desc_valid_q);
    assign frame_done = fin_grant | retire;
    assign fin_desc   = spare_desc_q;
    assign fin_first  = rec_first[9*head_q +: 9];
    assign fin_last   = rec_last[9*head_q +: 9];
    assign fin_cells  = rec_cells[5*head_q +: 5];
    assign fin_len    = rec_len[11*head_q +: 11];
    assign fin_mask   = result_here ? result_mask : rec_mask[16*head_q +: 16];
    assign fin_prio   = result_here ? result_prio : rec_prio[head_q];
    assign fin_class  = result_here ? (result_commit ? CLASS_FRAMES : (result_length ? CLASS_LENGTH : CLASS_POLICER))
                                    : rec_class[3*head_q +: 3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= 1'b0;
            tail_q <= 1'b0;
        end else begin
            head_q <= head_q ^ frame_done;
            tail_q <= tail_q ^ create;
        end
    end

    assign lost_frame = end_beat & ~words_now;

    // Staged words of a dropped frame leave unwritten, one a cycle, so that
    // a drop never waits for a cell. The frame still being received is
    // dropped once it stops storing. A first word is written all the same
    // unless the frame overflowed, so that every other drop reaches the top
    // with a chain.
    wire [1:0] rec_dropped;
    wire [1:0] rec_overflowed;

    assign rec_dropped[0]    = rec_valid[0] & rec_decided[0] & rec_drop[0];
    assign rec_dropped[1]    = rec_valid[1] & rec_decided[1] & rec_drop[1];
    assign rec_overflowed[0] = rec_dropped[0] & (rec_class[2:0] == CLASS_OVERFLOW);
    assign rec_overflowed[1] = rec_dropped[1] & (rec_class[5:3] == CLASS_OVERFLOW);

    assign head_record   = stage_record[rd_ptr_q];
    wire head_first      = stage_first[rd_ptr_q];
    wire input_frame     = in_frame_q & words_q & (head_record == tail_q);
    wire head_dropped    = rec_dropped[head_record] | (input_frame & (overflow_q | hard_q));
    wire head_overflowed = rec_overflowed[head_record] | (input_frame & overflow_q);

    assign discard = ~fifo_empty & (head_first ? head_overflowed : head_dropped);

    // A decided frame whose head word has waited CELL_WAIT cycles for a
    // spare cell is dropped as overflow, so that it leaves through the
    // discard path above. A grant round with every lane asking takes about
    // 35 cycles, so no frame is dropped while the free lists still grant.
    localparam [7:0] CELL_WAIT = 8'd128;

    reg [7:0] cell_wait_q;

    wire head_decided = rec_valid[head_record] & rec_decided[head_record];
    wire cell_starved = ~fifo_empty & head_opens_q & ~spare_ok & head_decided & ~discard;
    assign expire     = cell_starved & (cell_wait_q == CELL_WAIT - 8'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_wait_q <= 8'd0;
        end else if (cell_starved & ~expire) begin
            cell_wait_q <= cell_wait_q + 8'd1;
        end else begin
            cell_wait_q <= 8'd0;
        end
    end

    // record of each staged word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_record_q <= {STAGE_DEPTH{1'b0}};
        end else if (push) begin
            stage_record_q[wr_ptr_q] <= tail_q;
        end
    end

    // spare requests
    reg [1:0] cell_owed_q;
    reg [8:0] cell_prev_q;
    reg [8:0] cell_cur_q;
    reg       desc_req_q;

    wire start_requests = init_done & ~started_q;

    // Keep up to two spare cells, because a 65-byte frame opens its second
    // cell one cycle before the next frame opens its first.
    wire       spare_shift = take_cell & spare_held;
    wire       spare_add   = cell_gnt & ~(take_cell & ~spare_held);
    wire [1:0] spare_kept  = spare_count_q - {1'b0, spare_shift};
    wire [1:0] owed_sent   = cell_owed_q - {1'b0, cell_sent};

    // Hold the next link until the top has written the last one. The top
    // writes a link within 16 cycles of its arrival, two cycles after it is
    // sent, and keeps one link per lane.
    reg  [4:0] link_wait_q;

    assign link_clear = ~cell_link_q & (link_wait_q == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q          <= 1'b0;
            spare_count_q      <= 2'd0;
            spare_head_q       <= 9'd0;
            spare_next_q       <= 9'd0;
            cell_owed_q        <= 2'd0;
            link_wait_q        <= 5'd0;
            spare_desc_valid_q <= 1'b0;
            spare_desc_q       <= 8'd0;
            got_spares_q       <= 1'b0;
            ready_q            <= 1'b0;
            cell_link_q        <= 1'b0;
            cell_prev_q        <= 9'd0;
            cell_cur_q         <= 9'd0;
            desc_req_q         <= 1'b0;
        end else begin
            started_q          <= started_q | init_done;
            spare_count_q      <= spare_kept + {1'b0, spare_add};
            spare_desc_valid_q <= desc_gnt | (spare_desc_valid_q & ~(fin_grant & fin_commit));
            got_spares_q       <= got_spares_q | (spare_held & spare_desc_valid_q);
            ready_q            <= init_done & got_spares_q;
            if (spare_shift) begin
                spare_head_q <= spare_next_q;
            end
            if (spare_add && spare_kept == 2'd0) begin
                spare_head_q <= cell_id;
            end
            if (spare_add && spare_kept == 2'd1) begin
                spare_next_q <= cell_id;
            end
            if (desc_gnt) begin
                spare_desc_q <= desc_id;
            end
            if (start_requests) begin
                cell_owed_q <= 2'd2;
            end else begin
                cell_owed_q <= owed_sent + {1'b0, take_cell};
            end
            if (take_cell && !out_first) begin
                cell_link_q <= 1'b1;
                cell_prev_q <= chain_last_q;
                cell_cur_q  <= spare_cell;
            end else if (cell_sent) begin
                cell_link_q <= 1'b0;
            end
            if (cell_sent && cell_link_q) begin
                link_wait_q <= 5'd17;
            end else if (link_wait_q != 5'd0) begin
                link_wait_q <= link_wait_q - 5'd1;
            end
            desc_req_q <= start_requests | (fin_grant & fin_commit) | (desc_req_q & ~desc_sent);
        end
    end

    assign cell_req  = cell_owed_q != 2'd0;
    assign cell_link = cell_link_q;
    assign cell_prev = cell_prev_q;
    assign cell_cur  = cell_cur_q;
    assign desc_req  = desc_req_q;

endmodule
