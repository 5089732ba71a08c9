// Frame buffer crossbar testbench

module swp_xbar_tb;

    localparam int CHANNELS  = 4;
    localparam int LANES     = 4;
    localparam int SLOTS     = 8;
    localparam int ADDRESSES = 4096;
    localparam int STAGE     = 64;
    localparam int EXPECT    = 16;
    localparam int RING      = 16;
    localparam int POOL      = 1024;

    localparam int MODE_IDLE      = 0;
    localparam int MODE_RANDOM    = 1;
    localparam int MODE_LINE      = 2;
    localparam int MODE_MULTICAST = 3;

    localparam int READ_LATENCY  = 5;
    localparam int WRITE_LOOP    = 4;
    localparam int EGRESS_DEPTH  = 8;

    // clock and resets
    logic clk        = 1'b0;
    logic rst_n      = 1'b0;
    logic base_rst_n = 1'b0;

    always #4 clk = ~clk;

    // partition side of the channels
    logic [3:0]   fbw_valid     = '0;
    logic [11:0]  fbw_slot      = '0;
    logic [35:0]  fbw_cell      = '0;
    logic [11:0]  fbw_word      = '0;
    logic [11:0]  fbw_rot       = '0;
    logic [255:0] fbw_data      = '0;
    logic [31:0]  fbw_credit;
    logic [3:0]   fbr_req_valid = '0;
    logic [7:0]   fbr_req_lane  = '0;
    logic [35:0]  fbr_req_cell  = '0;
    logic [11:0]  fbr_req_word  = '0;
    logic [11:0]  fbr_req_rot   = '0;
    logic [3:0]   fbr_credit;
    logic [3:0]   fbr_rsp_valid;
    logic [7:0]   fbr_rsp_lane;
    logic [255:0] fbr_rsp_data;
    logic         bist_run      = 1'b0;
    logic         bist_done;
    logic [7:0]   bist_fail;
    logic [31:0]  slot_pending;

    swp_xbar u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (1'b0),
        .fbw_valid     (fbw_valid),
        .fbw_slot      (fbw_slot),
        .fbw_cell      (fbw_cell),
        .fbw_word      (fbw_word),
        .fbw_rot       (fbw_rot),
        .fbw_data      (fbw_data),
        .fbw_credit    (fbw_credit),
        .fbr_req_valid (fbr_req_valid),
        .fbr_req_lane  (fbr_req_lane),
        .fbr_req_cell  (fbr_req_cell),
        .fbr_req_word  (fbr_req_word),
        .fbr_req_rot   (fbr_req_rot),
        .fbr_credit    (fbr_credit),
        .fbr_rsp_valid (fbr_rsp_valid),
        .fbr_rsp_lane  (fbr_rsp_lane),
        .fbr_rsp_data  (fbr_rsp_data),
        .bist_run      (bist_run),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .write_pending (slot_pending)
    );

    // test control, changed between edges
    int mode        = MODE_IDLE;
    int write_rate  = 0;
    int read_rate   = 0;
    int frame_bytes = 64;
    int frame_limit = 0;
    int line_start  = 0;
    bit exact       = 1'b0;
    bit egress_free = 1'b0;
    int hot_bank    = -1;
    int write_loop  = WRITE_LOOP;
    int write_extra = 0;
    int read_gap    = 0;

    // results
    int cycle;
    int errors;
    int checks;
    int write_latency_max;
    int read_latency_max;
    int writes_done [CHANNELS];
    int reads_done [CHANNELS];
    int first_response [CHANNELS];
    int last_response [CHANNELS];

    // random numbers that do not depend on the simulator
    int unsigned random_state = 32'h2545f491;

    function automatic int unsigned draw();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int below(int limit);
        return int'(draw() % limit);
    endfunction

    function automatic logic [63:0] draw_data();
        return {draw(), draw()};
    endfunction

    function automatic void fail(string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    // frame buffer model
    logic [63:0] model [ADDRESSES];
    bit          known [ADDRESSES];
    int          write_pending [ADDRESSES];
    int          read_pending [ADDRESSES];
    int          write_sent [ADDRESSES];
    int          pool [POOL];
    int          pool_fill;
    int          pool_next;

    function automatic int address_of(int cell_index, int word, int rot);
        return ((word + rot) % 8) * 512 + cell_index;
    endfunction

    // read the bank's macro model directly
    function automatic logic [63:0] macro_word(int address);
        int cell_index;
        cell_index = address % 512;
        case (address / 512)
            0: return u_dut.u_bank0.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            1: return u_dut.u_bank1.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            2: return u_dut.u_bank2.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            3: return u_dut.u_bank3.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            4: return u_dut.u_bank4.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            5: return u_dut.u_bank5.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            6: return u_dut.u_bank6.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
            default: return u_dut.u_bank7.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_index];
        endcase
    endfunction

    // ingress staging, one queue a lane
    int          stage_count [CHANNELS][LANES];
    int          stage_head [CHANNELS][LANES];
    int          stage_max [CHANNELS][LANES];
    int          stage_cell [CHANNELS][LANES][STAGE];
    int          stage_word [CHANNELS][LANES][STAGE];
    int          stage_rot [CHANNELS][LANES][STAGE];
    int          stage_frame [CHANNELS][LANES][STAGE];
    logic [63:0] stage_data [CHANNELS][LANES][STAGE];
    int          send_lane [CHANNELS];

    function automatic void stage_push(int q, int l, int cell_index, int word, int rot, int frame);
        int tail;
        if (stage_count[q][l] == STAGE) begin
            fail($sformatf("staging of channel %0d lane %0d overflows", q, l));
            return;
        end
        tail = (stage_head[q][l] + stage_count[q][l]) % STAGE;
        stage_cell[q][l][tail]  = cell_index;
        stage_word[q][l][tail]  = word;
        stage_rot[q][l][tail]   = rot;
        stage_frame[q][l][tail] = frame;
        stage_data[q][l][tail]  = draw_data();
        stage_count[q][l]       = stage_count[q][l] + 1;
        if (stage_count[q][l] > stage_max[q][l]) begin
            stage_max[q][l] = stage_count[q][l];
        end
    endfunction

    // write slots as the partition sees them
    bit          slot_busy [CHANNELS][SLOTS];
    int          slot_address [CHANNELS][SLOTS];
    int          slot_cycle [CHANNELS][SLOTS];
    int          slot_frame [CHANNELS][SLOTS];
    int          slot_lane [CHANNELS][SLOTS];
    logic [63:0] slot_data [CHANNELS][SLOTS];

    // frames being written, then queued for the egress lane of the same port
    int frame_cell [CHANNELS][LANES][RING];
    int frame_words [CHANNELS][LANES][RING];
    int frame_left [CHANNELS][LANES][RING];
    int frames_started [CHANNELS][LANES];
    int frames_committed [CHANNELS][LANES];
    int ingress_byte [CHANNELS][LANES];

    // egress lanes
    int egress_request_frame [CHANNELS][LANES];
    int egress_request_word [CHANNELS][LANES];
    int egress_drain_frame [CHANNELS][LANES];
    int egress_drain_byte [CHANNELS][LANES];
    int egress_buffered [CHANNELS][LANES];
    int egress_outstanding [CHANNELS][LANES];
    bit egress_sending [CHANNELS][LANES];
    int egress_underruns [CHANNELS][LANES];
    int egress_bytes [CHANNELS][LANES];
    int egress_gaps [CHANNELS][LANES];
    int read_lane [CHANNELS];
    int read_burst [CHANNELS];

    // directed and random reads
    int read_queue_count [CHANNELS];
    int read_queue_head [CHANNELS];
    int read_queue_address [CHANNELS][STAGE];
    int read_queue_lane [CHANNELS][STAGE];

    // reads in flight, in request order
    int          read_credits [CHANNELS];
    int          expect_count [CHANNELS];
    int          expect_head [CHANNELS];
    int          expect_address [CHANNELS][EXPECT];
    int          expect_lane [CHANNELS][EXPECT];
    int          expect_cycle [CHANNELS][EXPECT];
    bit          expect_egress [CHANNELS][EXPECT];
    logic [63:0] expect_data [CHANNELS][EXPECT];

    // the partitions' output flops, before the edge that loads them
    logic [3:0]   next_fbw_valid     = '0;
    logic [11:0]  next_fbw_slot      = '0;
    logic [35:0]  next_fbw_cell      = '0;
    logic [11:0]  next_fbw_word      = '0;
    logic [11:0]  next_fbw_rot       = '0;
    logic [255:0] next_fbw_data      = '0;
    logic [3:0]   next_fbr_req_valid = '0;
    logic [7:0]   next_fbr_req_lane  = '0;
    logic [35:0]  next_fbr_req_cell  = '0;
    logic [11:0]  next_fbr_req_word  = '0;
    logic [11:0]  next_fbr_req_rot   = '0;

    // the partitions' input flops
    logic [31:0]  seen_write_credit;
    logic [3:0]   seen_read_credit;
    logic [3:0]   seen_rsp_valid;
    logic [7:0]   seen_rsp_lane;
    logic [255:0] seen_rsp_data;

    function automatic int frame_cell_of(int q, int l, int frame, int word);
        return frame_cell[q][l][frame % RING] + word / 8;
    endfunction

    function automatic int frame_rot(int q, int l);
        return (4 * l + q) % 8;
    endfunction

    // take write credits back
    function automatic void take_write_credits();
        int q;
        int s;
        int address;
        int latency;
        int l;
        int f;
        for (q = 0; q < CHANNELS; q++) begin
            for (s = 0; s < SLOTS; s++) begin
                if (seen_write_credit[SLOTS*q + s]) begin
                    checks = checks + 1;
                    if (!slot_busy[q][s]) begin
                        fail($sformatf("write credit for free slot %0d of channel %0d", s, q));
                        continue;
                    end
                    address = slot_address[q][s];
                    latency = cycle - slot_cycle[q][s];
                    if (latency > write_latency_max) begin
                        write_latency_max = latency;
                    end
                    if (latency < write_loop || (exact && latency != write_loop + write_extra)) begin
                        fail($sformatf("write credit of channel %0d slot %0d back after %0d cycles, expected %0d", q,
                                       s, latency, write_loop + write_extra));
                    end
                    if (macro_word(address) !== slot_data[q][s]) begin
                        fail($sformatf("bank %0d cell %0d not written when its credit rose",
                                       address / 512, address % 512));
                    end
                    write_pending[address] = write_pending[address] - 1;
                    slot_busy[q][s]        = 1'b0;
                    writes_done[q]         = writes_done[q] + 1;
                    l = slot_lane[q][s];
                    f = slot_frame[q][s];
                    if (f >= 0) begin
                        frame_left[q][l][f % RING] = frame_left[q][l][f % RING] - 1;
                        if (frame_left[q][l][f % RING] == 0) begin
                            frames_committed[q][l] = frames_committed[q][l] + 1;
                        end
                    end
                end
            end
        end
    endfunction

    // check responses against the model, in request order
    function automatic void take_responses();
        int q;
        int h;
        int latency;
        int l;
        for (q = 0; q < CHANNELS; q++) begin
            if (seen_read_credit[q]) begin
                read_credits[q] = read_credits[q] + 1;
                if (read_credits[q] > 4) begin
                    fail($sformatf("channel %0d holds %0d read credits", q, read_credits[q]));
                end
            end
            if (!seen_rsp_valid[q]) begin
                continue;
            end
            checks = checks + 1;
            if (expect_count[q] == 0) begin
                fail($sformatf("response without request on channel %0d", q));
                continue;
            end
            h       = expect_head[q];
            latency = cycle - 2 - expect_cycle[q][h];
            if (latency > read_latency_max) begin
                read_latency_max = latency;
            end
            if (latency < READ_LATENCY || (exact && latency != READ_LATENCY)) begin
                fail($sformatf("read of channel %0d answered after %0d cycles", q, latency));
            end
            if (seen_rsp_lane[2*q +: 2] != 2'(expect_lane[q][h])) begin
                fail($sformatf("channel %0d lane %0d answered for lane %0d", q, seen_rsp_lane[2*q +: 2],
                               expect_lane[q][h]));
            end
            if (seen_rsp_data[64*q +: 64] !== expect_data[q][h]) begin
                fail($sformatf("channel %0d bank %0d cell %0d read %h, expected %h", q,
                               expect_address[q][h] / 512, expect_address[q][h] % 512,
                               seen_rsp_data[64*q +: 64], expect_data[q][h]));
            end
            read_pending[expect_address[q][h]] = read_pending[expect_address[q][h]] - 1;
            if (expect_egress[q][h]) begin
                l = expect_lane[q][h];
                egress_buffered[q][l]    = egress_buffered[q][l] + 1;
                egress_outstanding[q][l] = egress_outstanding[q][l] - 1;
            end
            expect_head[q]  = (h + 1) % EXPECT;
            expect_count[q] = expect_count[q] - 1;
            reads_done[q]   = reads_done[q] + 1;
            if (first_response[q] < 0) begin
                first_response[q] = cycle - 2;
            end
            last_response[q] = cycle - 2;
        end
    endfunction

    // make words at line rate, all lanes starting in the same cycle
    function automatic void run_ingress();
        int q;
        int l;
        int f;
        int b;
        int words;
        if (mode != MODE_LINE || cycle < line_start) begin
            return;
        end
        words = (frame_bytes + 7) / 8;
        for (q = 0; q < CHANNELS; q++) begin
            for (l = 0; l < LANES; l++) begin
                f = frames_started[q][l];
                if (f >= frame_limit) begin
                    continue;
                end
                b = ingress_byte[q][l];
                if (b == 0) begin
                    if (f >= frames_committed[q][l] + RING) begin
                        fail($sformatf("frame ring of channel %0d lane %0d full", q, l));
                    end
                    frame_cell[q][l][f % RING]  = 32 * (4 * q + l) + 2 * (f % RING);
                    frame_words[q][l][f % RING] = words;
                    frame_left[q][l][f % RING]  = words;
                end
                if (b % 8 == 7 || b == frame_bytes - 1) begin
                    stage_push(q, l, frame_cell_of(q, l, f, b / 8), (b / 8) % 8, frame_rot(q, l), f);
                end
                if (b == frame_bytes - 1) begin
                    ingress_byte[q][l]   = 0;
                    frames_started[q][l] = f + 1;
                end else begin
                    ingress_byte[q][l] = b + 1;
                end
            end
        end
    endfunction

    // make random words and reads
    function automatic void run_random();
        int q;
        int l;
        int address;
        int tail;
        int word;
        int rot;
        if (mode != MODE_RANDOM) begin
            return;
        end
        for (q = 0; q < CHANNELS; q++) begin
            l = below(LANES);
            if (below(1000) < write_rate && stage_count[q][l] < STAGE) begin
                word = below(8);
                rot  = (hot_bank < 0) ? below(8) : (hot_bank + 8 - word) % 8;
                stage_push(q, l, below(512), word, rot, -1);
            end
            if (below(1000) < read_rate && pool_fill > 0 && read_queue_count[q] < STAGE) begin
                address = (hot_bank < 0) ? pool[below(pool_fill)] : hot_bank * 512 + below(512);
                tail    = (read_queue_head[q] + read_queue_count[q]) % STAGE;
                read_queue_address[q][tail] = address;
                read_queue_lane[q][tail]    = below(LANES);
                read_queue_count[q]         = read_queue_count[q] + 1;
            end
        end
    endfunction

    // send bytes from the egress buffers
    function automatic void run_egress();
        int q;
        int l;
        int f;
        int words;
        if (mode != MODE_LINE || egress_free) begin
            return;
        end
        for (q = 0; q < CHANNELS; q++) begin
            for (l = 0; l < LANES; l++) begin
                f = egress_drain_frame[q][l];
                if (!egress_sending[q][l]) begin
                    if (f >= frames_committed[q][l]) begin
                        continue;
                    end
                    words = frame_words[q][l][f % RING];
                    if (egress_buffered[q][l] < ((words < 4) ? words : 4)) begin
                        if (f > 0) begin
                            egress_gaps[q][l] = egress_gaps[q][l] + 1;
                        end
                        continue;
                    end
                    egress_sending[q][l]    = 1'b1;
                    egress_drain_byte[q][l] = 0;
                end
                if (egress_drain_byte[q][l] % 8 == 0) begin
                    if (egress_buffered[q][l] == 0) begin
                        egress_underruns[q][l] = egress_underruns[q][l] + 1;
                        continue;
                    end
                    egress_buffered[q][l] = egress_buffered[q][l] - 1;
                end
                egress_bytes[q][l]      = egress_bytes[q][l] + 1;
                egress_drain_byte[q][l] = egress_drain_byte[q][l] + 1;
                if (egress_drain_byte[q][l] == frame_bytes) begin
                    egress_sending[q][l]     = 1'b0;
                    egress_drain_frame[q][l] = f + 1;
                end
            end
        end
    endfunction

    // pick the next word an egress lane wants, if it may ask
    function automatic bit egress_wants(int q, int l, output int address);
        int f;
        int w;
        int words;
        f = egress_request_frame[q][l];
        w = egress_request_word[q][l];
        if (f >= frames_committed[q][l]) begin
            return 1'b0;
        end
        if (!egress_free && egress_buffered[q][l] + egress_outstanding[q][l] >= EGRESS_DEPTH) begin
            return 1'b0;
        end
        words   = frame_words[q][l][f % RING];
        address = address_of(frame_cell_of(q, l, f, w), w % 8, (mode == MODE_MULTICAST) ? 3 : frame_rot(q, l));
        if (w >= words) begin
            return 1'b0;
        end
        return write_pending[address] == 0;
    endfunction

    // issue one read request a channel and cycle
    task automatic send_reads();
        int q;
        int k;
        int l;
        int address;
        int lane;
        int tail;
        int word;
        bit found;
        bit egress;
        for (q = 0; q < CHANNELS; q++) begin
            next_fbr_req_valid[q] = 1'b0;
            if (read_credits[q] == 0) begin
                continue;
            end
            found  = 1'b0;
            egress = 1'b0;
            if (mode == MODE_LINE || mode == MODE_MULTICAST) begin
                // four words from a lane before the channel turns to the next
                for (k = 0; k <= LANES && !found; k++) begin
                    if (k == 0 && read_burst[q] == 4) begin
                        continue;
                    end
                    l = (read_lane[q] + k) % LANES;
                    if (egress_wants(q, l, address)) begin
                        found  = 1'b1;
                        egress = 1'b1;
                        lane   = l;
                        if (k != 0) begin
                            read_lane[q]  = l;
                            read_burst[q] = 0;
                        end
                    end
                end
            end else if (read_queue_count[q] > 0) begin
                address = read_queue_address[q][read_queue_head[q]];
                lane    = read_queue_lane[q][read_queue_head[q]];
                if (known[address] && (write_pending[address] == 0
                                       || (read_gap > 0 && cycle - write_sent[address] >= read_gap))) begin
                    found               = 1'b1;
                    read_queue_head[q]  = (read_queue_head[q] + 1) % STAGE;
                    read_queue_count[q] = read_queue_count[q] - 1;
                end
            end
            if (!found) begin
                continue;
            end
            if (expect_count[q] == EXPECT) begin
                fail("read expectation ring full");
                continue;
            end
            if (egress) begin
                read_burst[q]            = read_burst[q] + 1;
                egress_outstanding[q][l]  = egress_outstanding[q][l] + 1;
                egress_request_word[q][l] = egress_request_word[q][l] + 1;
                if (egress_request_word[q][l] == frame_words[q][l][egress_request_frame[q][l] % RING]) begin
                    egress_request_frame[q][l] = egress_request_frame[q][l] + 1;
                    egress_request_word[q][l]  = 0;
                end
            end
            tail = (expect_head[q] + expect_count[q]) % EXPECT;
            expect_address[q][tail] = address;
            expect_lane[q][tail]    = lane;
            expect_cycle[q][tail]   = cycle;
            expect_egress[q][tail]  = egress;
            expect_data[q][tail]    = model[address];
            expect_count[q]         = expect_count[q] + 1;
            read_credits[q]         = read_credits[q] - 1;
            read_pending[address]   = read_pending[address] + 1;

            // name the bank by any word and rotation that add up to it
            word = below(8);
            next_fbr_req_valid[q]       = 1'b1;
            next_fbr_req_lane[2*q +: 2] = 2'(lane);
            next_fbr_req_cell[9*q +: 9] = 9'(address % 512);
            next_fbr_req_word[3*q +: 3] = 3'(word);
            next_fbr_req_rot[3*q +: 3]  = 3'((address / 512 + 8 - word) % 8);
        end
    endtask

    // send one staged word a channel and cycle into a free slot
    task automatic send_writes();
        int q;
        int k;
        int l;
        int s;
        int h;
        int address;
        int free_slot;
        for (q = 0; q < CHANNELS; q++) begin
            next_fbw_valid[q] = 1'b0;
            free_slot = -1;
            for (s = SLOTS - 1; s >= 0; s--) begin
                if (!slot_busy[q][s]) begin
                    free_slot = s;
                end
            end
            if (free_slot < 0) begin
                continue;
            end
            for (k = 0; k < LANES; k++) begin
                l = (send_lane[q] + k) % LANES;
                if (stage_count[q][l] == 0) begin
                    continue;
                end
                h       = stage_head[q][l];
                address = address_of(stage_cell[q][l][h], stage_word[q][l][h], stage_rot[q][l][h]);
                if (write_pending[address] != 0 || read_pending[address] != 0) begin
                    continue;
                end
                s = free_slot;
                slot_busy[q][s]        = 1'b1;
                slot_address[q][s]     = address;
                slot_cycle[q][s]       = cycle;
                slot_frame[q][s]       = stage_frame[q][l][h];
                slot_lane[q][s]        = l;
                slot_data[q][s]        = stage_data[q][l][h];
                model[address]         = stage_data[q][l][h];
                known[address]         = 1'b1;
                write_pending[address] = write_pending[address] + 1;
                write_sent[address]    = cycle;
                if (stage_frame[q][l][h] < 0) begin
                    pool[pool_next] = address;
                    pool_next       = (pool_next + 1) % POOL;
                    if (pool_fill < POOL) begin
                        pool_fill = pool_fill + 1;
                    end
                end
                next_fbw_valid[q]         = 1'b1;
                next_fbw_slot[3*q +: 3]   = 3'(s);
                next_fbw_cell[9*q +: 9]   = 9'(stage_cell[q][l][h]);
                next_fbw_word[3*q +: 3]   = 3'(stage_word[q][l][h]);
                next_fbw_rot[3*q +: 3]    = 3'(stage_rot[q][l][h]);
                next_fbw_data[64*q +: 64] = stage_data[q][l][h];
                stage_head[q][l]          = (h + 1) % STAGE;
                stage_count[q][l]         = stage_count[q][l] - 1;
                send_lane[q]              = (l + 1) % LANES;
                break;
            end
        end
    endtask

    // the four partitions, one clock edge at a time
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            take_write_credits();
            take_responses();
            run_ingress();
            run_random();
            run_egress();
            send_writes();
            send_reads();
        end

        // Change the ports shortly after the edge, as a flop's output would,
        // so that no simulator orders them against the clock gates' latches.
        fbw_valid     <= #1 next_fbw_valid;
        fbw_slot      <= #1 next_fbw_slot;
        fbw_cell      <= #1 next_fbw_cell;
        fbw_word      <= #1 next_fbw_word;
        fbw_rot       <= #1 next_fbw_rot;
        fbw_data      <= #1 next_fbw_data;
        fbr_req_valid <= #1 next_fbr_req_valid;
        fbr_req_lane  <= #1 next_fbr_req_lane;
        fbr_req_cell  <= #1 next_fbr_req_cell;
        fbr_req_word  <= #1 next_fbr_req_word;
        fbr_req_rot   <= #1 next_fbr_req_rot;
        seen_write_credit = fbw_credit;
        seen_read_credit  = fbr_credit;
        seen_rsp_valid    = fbr_rsp_valid;
        seen_rsp_lane     = fbr_rsp_lane;
        seen_rsp_data     = fbr_rsp_data;
    end

    // Bank rules, sampled in mid-cycle at every bank: reads get every other
    // cycle, writes that ask get the bank after two reads, and a due word goes
    // ahead of other writes and, unless the bank wrote in the cycle before,
    // ahead of reads.
    int reads_while_asked [8];
    bit bank_wrote [8];
    int due_served;

    always @(negedge clk) begin
        logic [3:0] reads;
        logic [3:0] writes;
        logic [3:0] due;
        logic [3:0] read_grant;
        logic [3:0] write_grant;
        for (int b = 0; b < 8; b++) begin
            if (!rst_n) begin
                reads_while_asked[b] = 0;
                bank_wrote[b]        = 1'b0;
                continue;
            end
            reads       = u_dut.bank_read_request[4*b +: 4];
            writes      = u_dut.bank_write_request[4*b +: 4];
            due         = writes & u_dut.bank_write_due[4*b +: 4];
            read_grant  = u_dut.bank_grant[8*b +: 4];
            write_grant = u_dut.bank_grant[8*b + 4 +: 4];
            checks = checks + 1;
            if ((|reads) && bank_wrote[b] && !(|read_grant)) begin
                fail($sformatf("bank %0d wrote twice in a row while a read waited", b));
            end
            if ((|writes) && reads_while_asked[b] >= 2 && !(|write_grant)) begin
                fail($sformatf("bank %0d served a third read while a write asked", b));
            end
            if ((|due) && !bank_wrote[b] && (write_grant & due) == 4'd0) begin
                fail($sformatf("bank %0d passed over a due word after a cycle without a write", b));
            end
            if ((|due) && (|write_grant) && (write_grant & due) == 4'd0) begin
                fail($sformatf("bank %0d wrote a word that was not due ahead of a due one", b));
            end
            if ((write_grant & due) != 4'd0) begin
                due_served = due_served + 1;
            end
            if (|write_grant) begin
                reads_while_asked[b] = 0;
            end else if ((|writes) && (|read_grant)) begin
                reads_while_asked[b] = reads_while_asked[b] + 1;
            end
            bank_wrote[b] = |write_grant;
        end
    end

    // Count the reads that reach the crossbar while a write slot still holds
    // their word, and check that the crossbar holds only words in slots that
    // the partitions count as taken.
    int held_reads;

    always @(negedge clk) begin
        int address;
        if (rst_n) begin
            for (int q = 0; q < CHANNELS; q++) begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (slot_pending[SLOTS*q + s] && !slot_busy[q][s]) begin
                        fail($sformatf("write slot %0d of channel %0d pending but free at the partition", s, q));
                    end
                end
            end
            for (int r = 0; r < CHANNELS; r++) begin
                if (!fbr_req_valid[r]) begin
                    continue;
                end
                address = address_of(int'(fbr_req_cell[9*r +: 9]), int'(fbr_req_word[3*r +: 3]),
                                     int'(fbr_req_rot[3*r +: 3]));
                for (int q = 0; q < CHANNELS; q++) begin
                    for (int s = 0; s < SLOTS; s++) begin
                        if (slot_pending[SLOTS*q + s] && slot_busy[q][s] && slot_address[q][s] == address) begin
                            held_reads = held_reads + 1;
                        end
                    end
                end
            end
        end
    end

    // Write slot rules: a word refused twice is offered as due from then on
    // and stays on offer until its bank takes it. The wait from arrival to
    // issue and the refusals are kept for each phase's report.
    int word_wait_max;
    int refusals_max;
    int due_words_seen;
    int due_wait_max;
    int due_gap_max;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_watch
        int  refusals [SLOTS];
        int  waited [SLOTS];
        int  gap [SLOTS];
        int  due_offers [SLOTS];
        bit  held_due [SLOTS];

        always @(negedge clk) begin
            logic [SLOTS-1:0] offer;
            logic [SLOTS-1:0] occupied;
            logic [SLOTS-1:0] issued;
            offer    = u_dut.g_channel[c].u_write.offer;
            occupied = u_dut.g_channel[c].u_write.occupied;
            issued   = u_dut.g_channel[c].u_write.issued;
            for (int s = 0; s < SLOTS; s++) begin
                if (!rst_n || !occupied[s]) begin
                    refusals[s] = 0;
                    waited[s]   = 0;
                    gap[s]        = 0;
                    due_offers[s] = 0;
                    held_due[s]   = 1'b0;
                    continue;
                end
                waited[s] = waited[s] + 1;
                if (held_due[s] && !offer[s]) begin
                    fail($sformatf("due word of channel %0d slot %0d left the offer before its write", c, s));
                end
                if (offer[s] && refusals[s] >= 2 && !u_dut.write_due[c]) begin
                    fail($sformatf("word of channel %0d slot %0d refused %0d times offered as not due", c, s,
                                   refusals[s]));
                end
                if (offer[s] && refusals[s] == 2 && !held_due[s]) begin
                    due_words_seen = due_words_seen + 1;
                end
                if (!offer[s] && refusals[s] >= 2) begin
                    gap[s] = gap[s] + 1;
                    if (gap[s] > due_gap_max) begin
                        due_gap_max = gap[s];
                    end
                end
                if (offer[s] && refusals[s] >= 2) begin
                    due_offers[s] = due_offers[s] + 1;
                end
                held_due[s] = offer[s] && !issued[s] && refusals[s] >= 2;
                if (issued[s]) begin
                    if (waited[s] > word_wait_max) begin
                        word_wait_max = waited[s];
                    end
                    if (refusals[s] > refusals_max) begin
                        refusals_max = refusals[s];
                    end
                    if (due_offers[s] > due_wait_max) begin
                        due_wait_max = due_offers[s];
                    end

                    // Four due channels at one bank take turns with reads
                    // between them, so a due word is written by its eighth offer.
                    if (due_offers[s] > 2 * CHANNELS) begin
                        fail($sformatf("due word of channel %0d slot %0d offered %0d times before its write", c, s,
                                       due_offers[s]));
                    end
                end else if (offer[s]) begin
                    refusals[s] = refusals[s] + 1;
                end
            end
        end
    end

    function automatic void report_waits(string name);
        $display("  %s: write wait max %0d cycles from arrival to issue, %0d refused offers, due word off offer %0d cycles and on offer %0d, %0d due words served, read latency max %0d",
                 name, word_wait_max, refusals_max, due_gap_max, due_wait_max, due_served, read_latency_max);
        due_wait_max  = 0;
        word_wait_max = 0;
        refusals_max  = 0;
        due_gap_max   = 0;
        due_served    = 0;
    endfunction

    // helpers for the sequence
    task automatic step(int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    function automatic bit quiet();
        int q;
        int l;
        for (q = 0; q < CHANNELS; q++) begin
            if (expect_count[q] != 0 || read_queue_count[q] != 0 || read_credits[q] != 4) begin
                return 1'b0;
            end
            for (l = 0; l < LANES; l++) begin
                if (stage_count[q][l] != 0) begin
                    return 1'b0;
                end
            end
            for (l = 0; l < SLOTS; l++) begin
                if (slot_busy[q][l]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    task automatic drain(string name);
        int waited;
        waited = 0;
        while (!quiet() && waited < 20000) begin
            step(1);
            waited = waited + 1;
        end
        step(8);
        if (!quiet()) begin
            fail($sformatf("%s did not drain", name));
        end
    endtask

    task automatic clear_counts();
        for (int q = 0; q < CHANNELS; q++) begin
            writes_done[q]    = 0;
            reads_done[q]     = 0;
            first_response[q] = -1;
            last_response[q]  = -1;
            for (int l = 0; l < LANES; l++) begin
                stage_max[q][l]            = 0;
                frames_started[q][l]       = 0;
                frames_committed[q][l]     = 0;
                ingress_byte[q][l]         = 0;
                egress_request_frame[q][l] = 0;
                egress_request_word[q][l]  = 0;
                egress_drain_frame[q][l]   = 0;
                egress_drain_byte[q][l]    = 0;
                egress_buffered[q][l]      = 0;
                egress_outstanding[q][l]   = 0;
                egress_sending[q][l]       = 1'b0;
                egress_underruns[q][l]     = 0;
                egress_bytes[q][l]         = 0;
                egress_gaps[q][l]          = 0;
            end
            read_lane[q]  = 0;
            read_burst[q] = 0;
        end
        write_latency_max = 0;
        read_latency_max  = 0;
    endtask

    // Drop every access in flight when the crossbar is reset. The banks keep
    // whatever was written before, so no address is known afterwards.
    function automatic void forget_traffic();
        for (int q = 0; q < CHANNELS; q++) begin
            read_credits[q]       = 4;
            expect_count[q]       = 0;
            expect_head[q]        = 0;
            read_queue_count[q]   = 0;
            read_queue_head[q]    = 0;
            next_fbw_valid[q]     = 1'b0;
            next_fbr_req_valid[q] = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                stage_count[q][l] = 0;
                stage_head[q][l]  = 0;
            end
            for (int s = 0; s < SLOTS; s++) begin
                slot_busy[q][s] = 1'b0;
            end
        end
        for (int a = 0; a < ADDRESSES; a++) begin
            known[a]         = 1'b0;
            write_pending[a] = 0;
            read_pending[a]  = 0;
        end
        pool_fill         = 0;
        pool_next         = 0;
        seen_write_credit = '0;
        seen_read_credit  = '0;
        seen_rsp_valid    = '0;
    endfunction

    task automatic queue_read(int q, int address, int lane);
        int tail;
        tail = (read_queue_head[q] + read_queue_count[q]) % STAGE;
        read_queue_address[q][tail] = address;
        read_queue_lane[q][tail]    = lane;
        read_queue_count[q]         = read_queue_count[q] + 1;
    endtask

    // check the share of one bank that each channel got in 4000 cycles
    task automatic check_hot_bank(bit writes_alone);
        int served;
        int reads;
        served = 0;
        for (int q = 0; q < CHANNELS; q++) begin
            served = served + writes_done[q] + reads_done[q];
            checks = checks + 1;
            $display("  channel %0d: %0.3f words a cycle written, %0.3f read", q,
                     real'(writes_done[q]) / 4000.0, real'(reads_done[q]) / 4000.0);
            if (writes_alone ? (writes_done[q] < 400) : (reads_done[q] < 400)) begin
                fail($sformatf("channel %0d starved on a shared bank", q));
            end
        end
        checks = checks + 1;
        if (served < 3800) begin
            fail($sformatf("shared bank served %0d words in 4000 cycles", served));
        end

        // While every write channel keeps the bank busy, reads still get every other cycle
        reads = 0;
        for (int q = 0; q < CHANNELS; q++) begin
            reads = reads + reads_done[q];
        end
        checks = checks + 1;
        if (!writes_alone && reads < 1900) begin
            fail($sformatf("shared bank served %0d reads in 4000 cycles under four write channels, not half", reads));
        end
    endtask

    // line rate on all 16 ports, every lane starting in the same cycle
    task automatic line_rate(int bytes, int frames);
        int worst_stage;
        int underruns;
        int gaps;
        int sent;
        int span;
        clear_counts();
        frame_bytes = bytes;
        frame_limit = frames;
        line_start  = cycle + 2;
        mode        = MODE_LINE;
        step(frames * bytes + 200);
        worst_stage = 0;
        underruns   = 0;
        gaps        = 0;
        sent        = 0;
        for (int q = 0; q < CHANNELS; q++) begin
            for (int l = 0; l < LANES; l++) begin
                if (stage_max[q][l] > worst_stage) begin
                    worst_stage = stage_max[q][l];
                end
                underruns = underruns + egress_underruns[q][l];
                gaps      = gaps + egress_gaps[q][l];
                sent      = sent + egress_bytes[q][l];
                if (frames_committed[q][l] != frames) begin
                    fail($sformatf("channel %0d lane %0d committed %0d of %0d frames", q, l,
                                   frames_committed[q][l], frames));
                end
            end
        end
        span = frames * bytes;
        $display("  %0d-byte frames, %0d a port: staging peak %0d words, egress underruns %0d, gaps %0d cycles",
                 bytes, frames, worst_stage, underruns, gaps);
        $display("  egress line rate %0.2f%%, read latency max %0d, write credit max %0d",
                 100.0 * real'(sent) / real'(16 * span), read_latency_max, write_latency_max);
        for (int q = 0; q < CHANNELS; q++) begin
            $display("  channel %0d: %0.3f words a cycle written, %0.3f read", q,
                     real'(writes_done[q]) / real'(span), real'(reads_done[q]) / real'(span));
        end
        checks = checks + 1;
        if (worst_stage > EGRESS_DEPTH) begin
            fail($sformatf("staging peak of %0d words exceeds %0d", worst_stage, EGRESS_DEPTH));
        end
        if (underruns != 0) begin
            fail($sformatf("%0d egress underruns", underruns));
        end
        if (sent != 16 * span) begin
            fail($sformatf("egress sent %0d of %0d bytes", sent, 16 * span));
        end
        mode = MODE_IDLE;
        drain("line rate");
    endtask

    // the sequence
    initial begin
        int q;
        int b;
        int words;
        int start;
        int held_gaps [4] = '{2, 3, 4, 8};
        if ($value$plusargs("seed=%d", random_state)) begin
            random_state = (random_state == 0) ? 1 : random_state;
        end
        void'($value$plusargs("write_loop=%d", write_loop));
        cycle  = 0;
        errors = 0;
        checks = 0;
        for (int a = 0; a < ADDRESSES; a++) begin
            model[a]         = '0;
            known[a]         = 1'b0;
            write_pending[a] = 0;
            read_pending[a]  = 0;
        end
        for (q = 0; q < CHANNELS; q++) begin
            read_credits[q]     = 4;
            expect_count[q]     = 0;
            expect_head[q]      = 0;
            read_queue_count[q] = 0;
            read_queue_head[q]  = 0;
            send_lane[q]        = 0;
            for (int l = 0; l < LANES; l++) begin
                stage_count[q][l] = 0;
                stage_head[q][l]  = 0;
            end
            for (int s = 0; s < SLOTS; s++) begin
                slot_busy[q][s] = 1'b0;
            end
        end
        pool_fill = 0;
        pool_next = 0;
        clear_counts();

        $display("swp_xbar_tb: reset");
        step(4);
        base_rst_n = 1'b1;
        rst_n      = 1'b1;
        step(4);

        // one write and one read at a time, every channel and bank
        $display("swp_xbar_tb: latency of single accesses");
        exact = 1'b1;
        for (q = 0; q < CHANNELS; q++) begin
            for (b = 0; b < 8; b++) begin
                words = below(8);
                stage_push(q, below(LANES), 17 * b + q, words, (b + 8 - words) % 8, -1);
                step(12);
                queue_read(q, b * 512 + 17 * b + q, b % LANES);
                step(12);
            end
        end
        drain("single accesses");
        $display("  read latency %0d cycles, write credit loop %0d cycles", read_latency_max,
                 write_latency_max);

        // A read and a write that reach one bank together: the read goes
        // first, so the write's credit comes one cycle later. Two rounds per
        // bank, because alternating banks would let the second write win.
        $display("swp_xbar_tb: reads first at a bank");
        clear_counts();
        write_extra = 1;
        for (int round = 0; round < 2; round++) begin
            for (b = 0; b < 8; b++) begin
                q = (b + round) % CHANNELS;
                stage_push(b % CHANNELS, below(LANES), 300 + 2 * b + round, 0, b, -1);
                queue_read(q, b * 512 + 17 * b + q, b % LANES);
                checks = checks + 1;
                step(12);
            end
        end
        drain("reads first");
        write_extra = 0;
        exact       = 1'b0;
        $display("  read latency %0d cycles, write credit loop %0d cycles", read_latency_max,
                 write_latency_max);

        // A read that reaches the crossbar while its word still waits in a
        // write slot must return that word. Two channels keep the bank busy
        // with reads, so that the eight words a third channel writes to it
        // wait in their slots, and the fourth channel reads each of them two
        // to eight cycles after it was sent. The read port sees a word from
        // the second cycle after it was sent, and the partitions send a
        // frame's first read at least seven cycles after its last word.
        $display("swp_xbar_tb: reads of words still held in a write slot");
        for (b = 0; b < 8; b++) begin
            for (int w = 0; w < 8; w++) begin
                stage_push(w % CHANNELS, 0, 480 + w, w, (b + 8 - w) % 8, -1);
            end
        end
        drain("cells for the busy banks");
        foreach (held_gaps[g]) begin
            int missed;
            clear_counts();
            held_reads = 0;
            missed     = 0;
            for (b = 0; b < 8; b++) begin
                int held_before;
                q = b % CHANNELS;
                for (int k = 0; k < 12; k++) begin
                    queue_read((q + 2) % CHANNELS, b * 512 + 480 + k % 8, k % LANES);
                    queue_read((q + 3) % CHANNELS, b * 512 + 480 + (k + 3) % 8, (k + 1) % LANES);
                end
                step(4);
                read_gap = held_gaps[g];
                held_before = held_reads;
                for (int w = 0; w < 8; w++) begin
                    stage_push(q, w % LANES, 100 + 64 * g + 8 * b + w, w, (b + 8 - w) % 8, -1);
                    queue_read((q + 1) % CHANNELS, b * 512 + 100 + 64 * g + 8 * b + w, w % LANES);
                end
                drain("held words");
                read_gap = 0;
                if (held_reads == held_before) begin
                    missed = missed + 1;
                end
            end
            checks = checks + 1;
            $display("  reads sent with a gap of %0d after their write: %0d of 64 found their word in a write slot, read latency max %0d",
                     held_gaps[g], held_reads, read_latency_max);
            if (missed != 0) begin
                fail($sformatf("no read sent %0d cycles after its write found it in a write slot at %0d of 8 banks",
                               held_gaps[g], missed));
            end
        end

        // random traffic under the credit rules
        $display("swp_xbar_tb: random traffic");
        clear_counts();
        write_rate = 600;
        read_rate  = 600;
        mode       = MODE_RANDOM;
        start      = cycle;
        step(20000);
        mode = MODE_IDLE;
        drain("random traffic");
        report_waits("random traffic");
        $display("  %0d writes and %0d reads on channel 0 in %0d cycles, read latency max %0d, write credit max %0d",
                 writes_done[0], reads_done[0], cycle - start, read_latency_max, write_latency_max);

        // every channel busy every cycle
        $display("swp_xbar_tb: saturation");
        clear_counts();
        write_rate = 1000;
        read_rate  = 1000;
        mode       = MODE_RANDOM;
        start      = cycle;
        step(4000);
        $display("  words a cycle: writes %0.3f %0.3f %0.3f %0.3f, reads %0.3f %0.3f %0.3f %0.3f",
                 real'(writes_done[0]) / 4000.0, real'(writes_done[1]) / 4000.0,
                 real'(writes_done[2]) / 4000.0, real'(writes_done[3]) / 4000.0,
                 real'(reads_done[0]) / 4000.0, real'(reads_done[1]) / 4000.0,
                 real'(reads_done[2]) / 4000.0, real'(reads_done[3]) / 4000.0);
        mode = MODE_IDLE;
        write_rate = 0;
        read_rate  = 0;
        drain("saturation");
        report_waits("saturation");

        // every channel on one bank, first with writes alone
        $display("swp_xbar_tb: one bank for all channels");
        clear_counts();
        hot_bank   = 5;
        write_rate = 1000;
        mode       = MODE_RANDOM;
        step(4000);
        mode       = MODE_IDLE;
        write_rate = 0;
        check_hot_bank(1'b1);
        drain("one bank, writes");
        report_waits("one bank, writes");

        // A waiting read goes first, so writes get only the cycles that
        // reads leave, while the channels still take turns at reading.
        clear_counts();
        write_rate = 1000;
        read_rate  = 1000;
        mode       = MODE_RANDOM;
        step(4000);
        mode       = MODE_IDLE;
        write_rate = 0;
        read_rate  = 0;
        hot_bank   = -1;
        check_hot_bank(1'b0);
        drain("one bank");
        report_waits("one bank, writes and reads");

        // One channel writes two banks in turn, so that its request to each
        // drops out between offers, while the other three keep reading both.
        $display("swp_xbar_tb: writes offered in turn to two banks that reads keep busy");
        for (int w = 0; w < 48; w++) begin
            stage_push(w % CHANNELS, 0, 200 + w / 2, (w % 2) ? 6 : 5, 0, -1);
        end
        drain("cells for the two banks");
        report_waits("cells written");
        clear_counts();
        due_words_seen = 0;
        for (int k = 0; k < 48; k++) begin
            for (q = 1; q < CHANNELS; q++) begin
                queue_read(q, ((k % 2) ? 6 : 5) * 512 + 200 + (k + q) % 24, k % LANES);
            end
        end
        for (int w = 0; w < 48; w++) begin
            stage_push(0, w % LANES, 300 + w / 2, (w % 2) ? 6 : 5, 0, -1);
        end
        drain("two banks");
        report_waits("two banks");
        checks = checks + 1;
        if (due_words_seen == 0) begin
            fail("no word became due while reads kept its bank busy");
        end

        // rst_n alone while all four channels write and read one bank, with
        // due words on offer and refused counts held
        $display("swp_xbar_tb: rst_n in mid-traffic on one bank");
        clear_counts();
        hot_bank   = 2;
        write_rate = 1000;
        read_rate  = 1000;
        mode       = MODE_RANDOM;
        step(200);
        start = cycle;
        while (u_dut.write_due == 4'd0 && cycle - start < 500) begin
            step(1);
        end
        checks = checks + 1;
        if (u_dut.write_due == 4'd0) begin
            fail("no due word on offer when rst_n asserts");
        end
        $display("  rst_n asserts with due words on channels %b", u_dut.write_due);
        report_waits("before rst_n");
        mode = MODE_IDLE;
        rst_n = 1'b0;
        forget_traffic();
        step(4);
        rst_n = 1'b1;
        checks = checks + 1;
        if (fbw_credit != 32'd0 || fbr_credit != 4'd0 || fbr_rsp_valid != 4'd0) begin
            fail("credits or responses out of the crossbar at the end of rst_n");
        end
        hot_bank = -1;
        mode     = MODE_RANDOM;
        step(2000);
        mode       = MODE_IDLE;
        write_rate = 0;
        read_rate  = 0;
        drain("traffic after rst_n");
        report_waits("after rst_n");
        $display("  %0d writes and %0d reads on channel 0 after rst_n", writes_done[0], reads_done[0]);

        // BIST entered with the same traffic in flight: the functional logic
        // is held in reset first, as a session started through the TAP does
        $display("swp_xbar_tb: BIST entered in mid-traffic");
        clear_counts();
        hot_bank   = 2;
        write_rate = 1000;
        read_rate  = 1000;
        mode       = MODE_RANDOM;
        step(300);
        report_waits("before BIST");
        mode  = MODE_IDLE;
        rst_n = 1'b0;
        forget_traffic();
        step(2);
        bist_run = 1'b1;
        start    = cycle;
        while (!bist_done && cycle - start < 50000) begin
            step(1);
        end
        checks = checks + 1;
        $display("  done %0d after %0d cycles, fail %b", bist_done, cycle - start, bist_fail);
        if (!bist_done || bist_fail != 8'd0) begin
            fail("BIST entered in mid-traffic did not pass");
        end
        bist_run = 1'b0;
        step(4);
        rst_n    = 1'b1;
        hot_bank = -1;
        mode     = MODE_RANDOM;
        step(2000);
        mode       = MODE_IDLE;
        write_rate = 0;
        read_rate  = 0;
        drain("traffic after BIST in mid-traffic");
        report_waits("after BIST");

        // all ports at line rate, starting together
        $display("swp_xbar_tb: line rate, all ports starting together");
        line_rate(64, 120);
        line_rate(65, 120);

        // one long frame read by every lane of every channel at once
        $display("swp_xbar_tb: multicast of one long frame");
        clear_counts();
        words = 192;
        for (int w = 0; w < words; w++) begin
            stage_push(w % CHANNELS, 0, 400 + w / 8, w % 8, 3, -1);
        end
        drain("long frame write");
        for (q = 0; q < CHANNELS; q++) begin
            for (int l = 0; l < LANES; l++) begin
                frame_cell[q][l][0]    = 400;
                frame_words[q][l][0]   = words;
                frames_committed[q][l] = 1;
            end
        end
        egress_free = 1'b1;
        mode        = MODE_MULTICAST;
        start       = cycle;
        step(words * LANES + 100);
        mode        = MODE_IDLE;
        egress_free = 1'b0;
        for (q = 0; q < CHANNELS; q++) begin
            checks = checks + 1;
            if (reads_done[q] != words * LANES) begin
                fail($sformatf("channel %0d read %0d of %0d words", q, reads_done[q], words * LANES));
            end
            $display("  channel %0d: %0d words from cycle %0d to %0d after start, %0.3f words a cycle",
                     q, reads_done[q], first_response[q] - start, last_response[q] - start,
                     real'(reads_done[q]) / real'(last_response[q] - first_response[q] + 1));
        end
        drain("multicast");

        // march test of all banks with the functional logic held in reset
        $display("swp_xbar_tb: BIST");
        rst_n = 1'b0;
        step(2);
        bist_run = 1'b1;
        start    = cycle;
        while (!bist_done && cycle - start < 50000) begin
            step(1);
        end
        checks = checks + 1;
        $display("  done %0d after %0d cycles, fail %b", bist_done, cycle - start, bist_fail);
        if (!bist_done || bist_fail != 8'd0) begin
            fail("BIST did not pass");
        end
        bist_run = 1'b0;
        step(4);
        rst_n = 1'b1;
        step(2);

        // the banks hold test patterns now, so start the model afresh
        for (int a = 0; a < ADDRESSES; a++) begin
            known[a] = 1'b0;
        end
        pool_fill = 0;
        pool_next = 0;
        $display("swp_xbar_tb: random traffic after BIST");
        clear_counts();
        write_rate = 500;
        read_rate  = 500;
        mode       = MODE_RANDOM;
        step(3000);
        mode       = MODE_IDLE;
        write_rate = 0;
        read_rate  = 0;
        drain("traffic after BIST");
        $display("  %0d writes and %0d reads on channel 0", writes_done[0], reads_done[0]);

        // idle channels hold every credit
        checks = checks + 1;
        if (!quiet()) begin
            fail("channels not idle at the end");
        end
        $display("swp_xbar_tb: %0d passed, %0d failed", checks - ((errors < checks) ? errors : checks), errors);
        if (errors != 0) begin
            $fatal(1, "swp_xbar_tb: FAIL");
        end
        $display("swp_xbar_tb: PASS");
        $finish;
    end

endmodule
