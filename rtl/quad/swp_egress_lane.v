// Egress lane

module swp_egress_lane #(
    parameter STAGE_DEPTH = 8
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire                       load_valid,
    input  wire [30:0]                load_entry,
    input  wire                       load_timed,
    input  wire [4:0]                 load_age,
    output wire                       load_ready,
    input  wire                       commit_seen,
    input  wire                       commit_near,

    output wire                       word_want,
    output wire [8:0]                 word_cell,
    output wire [2:0]                 word_index,
    output wire [2:0]                 word_rot,
    input  wire                       word_grant,

    output wire                       link_want,
    output wire [8:0]                 link_cell,
    input  wire                       link_grant,
    input  wire                       link_valid,
    input  wire [8:0]                 link_next,

    input  wire                       data_valid,
    input  wire [63:0]                data_word,

    output wire                       release_valid,
    output wire [7:0]                 release_desc,
    output wire [5:0]                 release_cells,

    output wire [7:0]                 tx_tdata,
    output wire                       tx_tvalid,
    output wire                       tx_tlast,
    output wire                       tx_tuser,
    input  wire                       tx_tready,

    output wire                       frame_sent,
    output wire                       frame_cut
);

    localparam START_WORDS = (STAGE_DEPTH < 4) ? STAGE_DEPTH : 4;
    localparam IDLE_WORDS  = (STAGE_DEPTH < 5) ? STAGE_DEPTH : 5;
    localparam [4:0] HOLD  = 5'd16;
    localparam [4:0] LATE  = 5'd23;
    localparam SLOT_W      = (STAGE_DEPTH > 8) ? 4 : (STAGE_DEPTH > 4) ? 3 : (STAGE_DEPTH > 2) ? 2 : 1;
    localparam [3:0] DEPTH = STAGE_DEPTH[3:0];
    localparam [3:0] START = START_WORDS[3:0];
    localparam [3:0] IDLE_START = IDLE_WORDS[3:0];
    localparam [3:0] LAST  = DEPTH - 4'd1;
    localparam [SLOT_W-1:0] LAST_SLOT = LAST[SLOT_W-1:0];
    localparam SLOTS       = 1 << SLOT_W;

    function automatic [SLOT_W-1:0] next_slot(input [SLOT_W-1:0] slot);
        next_slot = (slot == LAST_SLOT) ? {SLOT_W{1'b0}} : slot + 1'b1;
    endfunction

    // queue entry fields
    wire [7:0]  entry_desc  = load_entry[7:0];
    wire [8:0]  entry_first = load_entry[16:8];
    wire [10:0] entry_len   = load_entry[27:17];
    wire [2:0]  entry_rot   = load_entry[30:28];
    wire [10:0] entry_end   = entry_len - 11'd1;
    wire [5:0]  entry_cells = {1'b0, entry_len[10:6]} + {5'd0, (entry_len[5:0] != 6'd0)};

    // frame being fetched
    reg        fetch_active;
    reg [2:0]  fetch_rot;
    reg [8:0]  fetch_cell;
    reg [8:0]  next_cell;
    reg        next_valid;
    reg        link_wanted;
    reg [2:0]  fetch_index;
    reg [7:0]  words_left;
    reg        crossing;
    reg [2:0]  last_byte;

    // frames whose last word has not arrived
    reg [1:0]  pending_count;
    reg [7:0]  pending_desc0;
    reg [7:0]  pending_desc1;
    reg [5:0]  pending_cells0;
    reg [5:0]  pending_cells1;

    // staging FIFO
    reg [SLOT_W-1:0]            reserve_slot;
    reg [SLOT_W-1:0]            write_slot;
    reg [SLOT_W-1:0]            read_slot;
    reg [3:0]                   used_count;
    reg [3:0]                   stored_count;
    reg [3:0]                   whole_count;

    // Slot views are padded to a power of two with zeros, so that no read by
    // a slot pointer passes the end at a depth such as 10.
    wire [64*SLOTS-1:0]         store;
    wire [SLOTS-1:0]            slot_last;
    wire [3*SLOTS-1:0]          slot_end;

    // output stage
    reg        out_valid;
    reg [7:0]  out_data;
    reg        out_last;
    reg        out_user;
    reg        skid_valid;
    reg [7:0]  skid_data;
    reg        skid_last;
    reg        skid_user;
    reg        in_frame;
    reg        discard;
    reg [2:0]  byte_index;
    reg [3:0]  follow_count;

    // word requests; crossing marks the first word of a later cell
    wire word_is_last = (words_left == 8'd0);
    wire more_cells   = (words_left[7:3] != 5'd0);

    assign load_ready = !fetch_active && (pending_count != 2'd2);
    assign word_want  = fetch_active && (used_count < DEPTH) && (!crossing || next_valid);
    assign word_cell  = crossing ? next_cell : fetch_cell;
    assign word_index = fetch_index;
    assign word_rot   = fetch_rot;
    assign link_want  = link_wanted;
    assign link_cell  = fetch_cell;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_rot    <= 3'd0;
            fetch_cell   <= 9'd0;
            next_cell    <= 9'd0;
            next_valid   <= 1'b0;
            link_wanted  <= 1'b0;
            fetch_index  <= 3'd0;
            words_left   <= 8'd0;
            crossing     <= 1'b0;
            last_byte    <= 3'd0;
        end else begin
            if (load_valid) begin
                fetch_active <= 1'b1;
                fetch_rot    <= entry_rot;
                fetch_cell   <= entry_first;
                fetch_index  <= 3'd0;
                words_left   <= entry_end[10:3];
                crossing     <= 1'b0;
                last_byte    <= entry_end[2:0];
                next_valid   <= 1'b0;
                link_wanted  <= (entry_end[10:6] != 5'd0);
            end else if (word_grant) begin
                fetch_index <= fetch_index + 3'd1;
                words_left  <= words_left - 8'd1;
                crossing    <= (fetch_index == 3'd7);
                if (word_is_last) begin
                    fetch_active <= 1'b0;
                end
                if (crossing) begin
                    fetch_cell  <= next_cell;
                    next_valid  <= 1'b0;
                    link_wanted <= more_cells;
                end
            end

            // take the link answer
            if (link_grant) begin
                link_wanted <= 1'b0;
            end
            if (link_valid) begin
                next_cell  <= link_next;
                next_valid <= 1'b1;
            end
        end
    end

    // word arrival and release
    wire arriving_last = data_valid && slot_last[write_slot];

    assign release_valid = arriving_last;
    assign release_desc  = pending_desc0;
    assign release_cells = pending_cells0;

    wire [1:0] append_at = arriving_last ? pending_count - 2'd1 : pending_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count  <= 2'd0;
            pending_desc0  <= 8'd0;
            pending_desc1  <= 8'd0;
            pending_cells0 <= 6'd0;
            pending_cells1 <= 6'd0;
        end else begin
            pending_count <= pending_count + {1'b0, load_valid} - {1'b0, arriving_last};
            if (load_valid && append_at == 2'd0) begin
                pending_desc0  <= entry_desc;
                pending_cells0 <= entry_cells;
            end else if (arriving_last) begin
                pending_desc0  <= pending_desc1;
                pending_cells0 <= pending_cells1;
            end
            if (load_valid && append_at == 2'd1) begin
                pending_desc1  <= entry_desc;
                pending_cells1 <= entry_cells;
            end
        end
    end

    // staging words, one clock gate per word
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            if (slot < STAGE_DEPTH) begin : g_word
                localparam [SLOT_W-1:0] INDEX = slot;
                wire       slot_clk;
                reg [63:0] slot_word;
                reg        tag_last;
                reg [2:0]  tag_end;

                swp_clock_gate u_gate (
                    .clk     (clk),
                    .en      (data_valid && (write_slot == INDEX)),
                    .test_en (scan_en),
                    .gclk    (slot_clk)
                );

                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        slot_word <= 64'd0;
                    end else begin
                        slot_word <= data_word;
                    end
                end

                // tag the word when its request is granted
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        tag_last <= 1'b0;
                        tag_end  <= 3'd0;
                    end else if (word_grant && (reserve_slot == INDEX)) begin
                        tag_last <= word_is_last;
                        tag_end  <= word_is_last ? last_byte : 3'd7;
                    end
                end

                assign store[64*slot +: 64]  = slot_word;
                assign slot_last[slot]       = tag_last;
                assign slot_end[3*slot +: 3] = tag_end;
            end else begin : g_pad
                assign store[64*slot +: 64]  = 64'd0;
                assign slot_last[slot]       = 1'b0;
                assign slot_end[3*slot +: 3] = 3'd0;
            end
        end
    endgenerate

    // byte selection
    wire [63:0] head_word = store[64*read_slot +: 64];
    wire        head_last = slot_last[read_slot];
    wire [2:0]  head_end  = slot_end[3*read_slot +: 3];
    wire [7:0]  head_byte = head_word[8*byte_index +: 8];

    // A frame that follows within 15 cycles of the previous one starts with
    // three words stored and the fourth requested. Its fourth word can only be
    // requested once the previous frame frees FIFO space, 17 cycles before
    // that frame ends, and it still has 24 cycles from the start to arrive.
    // After the lane has been idle longer it waits for five words stored, two
    // cycles more, so that later frames of a busy period can come up to two
    // cycles later than the first without a gap.
    wire [3:0] held_words = stored_count + {3'd0, data_valid};
    wire       enough     = (follow_count != 4'd0) ?
                            (held_words >= START - 4'd1) && (used_count >= START) :
                            (held_words >= IDLE_START);
    wire       ready      = !in_frame && !discard && (stored_count != 4'd0) &&
                            (enough || (whole_count != 4'd0) || arriving_last);

    // The top commits one frame a cycle, so a frame that ends beside others
    // can wait behind up to 15 of them, and later frames of its busy period
    // may meet more of them than it did. The first frame of a busy period
    // therefore starts HOLD cycles after it is ready when it is then already
    // later than the latency budget and another commit came near its own
    // (within the 16 cycles before it, or between it and the start). Later
    // frames of that busy period can then come up to HOLD + 2 cycles later
    // than the first without a gap. A frame within the budget starts when it
    // is ready.
    //
    // age counts the frame's cycles from a cycle after its last byte was on
    // rx_tdata, so a frame that starts at an age of LATE or more leaves 25 or
    // more cycles after its last byte. A copy loaded in the cycle in which its
    // enqueue arrives starts at the age that a frame has there without
    // contention, 10, plus the cycles that it waited at the top's commit, 3 at
    // most (load_age): it needs at least 11 more cycles to be ready, so a wait
    // of 2 or more makes it late either way. Any other copy starts at 10. Its
    // waits inside its source partition are not seen. The age is thus never
    // more than the frame's, and no frame within the budget is held.
    //
    // A first frame is ready at an age of 21 or more, so ages below HOLD mark
    // a hold: a held frame's age restarts at 1 and counts the cycles of the
    // hold. The age stands still while a frame that is ready and not held
    // waits for the output. It wraps at 32, so a first frame that becomes
    // ready at an age of 32 or more is held for up to 16 cycles or not at
    // all; it is later than the budget either way. At the default depth no
    // load comes while a frame waits to start, since a frame of 64 bytes or
    // more is still being fetched then.
    wire       first_wait = (follow_count == 4'd0);
    reg        contended;
    reg  [4:0] age;
    wire       late      = (age >= LATE);
    wire       held      = first_wait && contended && (late || (age < HOLD));
    wire       start_ok  = ready && !held;
    wire       push      = (in_frame || start_ok) && !skid_valid;
    wire       word_end  = (byte_index == head_end);
    wire       next_here = (stored_count > 4'd1) || data_valid;
    wire       frame_end = word_end && head_last;
    wire       cut       = word_end && !head_last && !next_here;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            contended <= 1'b0;
            age       <= 5'd0;
        end else begin
            if (load_valid) begin
                contended <= commit_near;
            end else if (commit_seen) begin
                contended <= 1'b1;
            end
            if (load_valid) begin
                age <= load_timed ? load_age : 5'd10;
            end else if (ready && held && late) begin
                age <= 5'd1;
            end else if (!ready || held) begin
                age <= age + 5'd1;
            end
        end
    end

    wire       pop_sent    = push && word_end;
    wire       pop_discard = discard && (stored_count != 4'd0);
    wire       pop         = pop_sent || pop_discard;

    assign frame_sent = push && frame_end;
    assign frame_cut  = push && cut;

    // FIFO bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_slot <= {SLOT_W{1'b0}};
            write_slot   <= {SLOT_W{1'b0}};
            read_slot    <= {SLOT_W{1'b0}};
            used_count   <= 4'd0;
            stored_count <= 4'd0;
            whole_count  <= 4'd0;
        end else begin
            if (word_grant) begin
                reserve_slot <= next_slot(reserve_slot);
            end
            if (data_valid) begin
                write_slot <= next_slot(write_slot);
            end
            if (pop) begin
                read_slot <= next_slot(read_slot);
            end
            used_count   <= used_count + {3'd0, word_grant} - {3'd0, pop};
            stored_count <= stored_count + {3'd0, data_valid} - {3'd0, pop};
            whole_count  <= whole_count + {3'd0, arriving_last} - {3'd0, pop && head_last};
        end
    end

    // frame sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame     <= 1'b0;
            discard      <= 1'b0;
            byte_index   <= 3'd0;
            follow_count <= 4'd0;
        end else begin
            if (push && frame_end) begin
                follow_count <= 4'd15;
            end else if (!in_frame && (follow_count != 4'd0)) begin
                follow_count <= follow_count - 4'd1;
            end
            if (push) begin
                byte_index <= word_end ? 3'd0 : byte_index + 3'd1;
                in_frame   <= !(frame_end || cut);
            end
            if (push && cut) begin
                discard <= 1'b1;
            end else if (pop_discard && head_last) begin
                discard <= 1'b0;
            end
        end
    end

    // The output register holds its byte while tx_tready is low, as AXI4-Stream
    // requires. tx_tready is therefore used in this cycle as the hold select,
    // and the byte produced meanwhile waits in the skid register.
    wire out_take = tx_tready || !out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_data   <= 8'd0;
            out_last   <= 1'b0;
            out_user   <= 1'b0;
            skid_valid <= 1'b0;
            skid_data  <= 8'd0;
            skid_last  <= 1'b0;
            skid_user  <= 1'b0;
        end else begin
            if (out_take) begin
                out_valid <= skid_valid || push;
                out_data  <= skid_valid ? skid_data : head_byte;
                out_last  <= skid_valid ? skid_last : (frame_end || cut);
                out_user  <= skid_valid ? skid_user : cut;
            end
            if (push) begin
                skid_data <= head_byte;
                skid_last <= frame_end || cut;
                skid_user <= cut;
            end
            skid_valid <= out_valid && !tx_tready && (skid_valid || push);
        end
    end

    assign tx_tdata  = out_data;
    assign tx_tvalid = out_valid;
    assign tx_tlast  = out_last;
    assign tx_tuser  = out_user;

endmodule
