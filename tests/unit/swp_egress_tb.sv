// Egress unit testbench

`timescale 1ns/1ps

module swp_egress_tb;

    parameter int STAGE_DEPTH = 8;
    parameter int SEED        = 1;

    // Model timing in edges: a request seen at the top is served one edge
    // later, its response is visible five cycles after the request left the
    // partition, and a link answer six cycles after.
    localparam int RESPONSE_EDGES = 3;
    localparam int LINK_EDGES     = 5;

    logic clk        = 1'b0;
    logic rst_n      = 1'b0;
    logic base_rst_n = 1'b0;

    always #4 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;

    // DUT ports
    logic        enq_valid = 1'b0;
    logic [7:0]  enq_desc = '0;
    logic [8:0]  enq_first = '0;
    logic [10:0] enq_len = '0;
    logic [2:0]  enq_rot = '0;
    logic        enq_prio = 1'b0;
    logic [3:0]  enq_lanes = '0;
    logic [1:0]  enq_wait = '0;
    logic        enq_credit;
    logic        fbr_req_valid;
    logic [1:0]  fbr_req_lane;
    logic [8:0]  fbr_req_cell;
    logic [2:0]  fbr_req_word;
    logic [2:0]  fbr_req_rot;
    logic        fbr_credit = 1'b0;
    logic        fbr_rsp_valid = 1'b0;
    logic [1:0]  fbr_rsp_lane = '0;
    logic [63:0] fbr_rsp_data = '0;
    logic        lk_req_valid;
    logic [1:0]  lk_req_lane;
    logic [8:0]  lk_req_cell;
    logic        lk_rsp_valid = 1'b0;
    logic [1:0]  lk_rsp_lane = '0;
    logic [8:0]  lk_rsp_next = '0;
    logic        bm_rel_valid;
    logic [7:0]  bm_rel_desc;
    logic [31:0] tx_tdata;
    logic [3:0]  tx_tvalid;
    logic [3:0]  tx_tlast;
    logic [3:0]  tx_tuser;
    logic [3:0]  tx_tready = 4'hF;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        bist_run = 1'b0;
    logic        bist_done;
    logic        bist_fail;

    swp_egress #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (1'b0),
        .enq_valid     (enq_valid),
        .enq_desc      (enq_desc),
        .enq_first     (enq_first),
        .enq_len       (enq_len),
        .enq_rot       (enq_rot),
        .enq_prio      (enq_prio),
        .enq_lanes     (enq_lanes),
        .enq_wait      (enq_wait),
        .enq_credit    (enq_credit),
        .fbr_req_valid (fbr_req_valid),
        .fbr_req_lane  (fbr_req_lane),
        .fbr_req_cell  (fbr_req_cell),
        .fbr_req_word  (fbr_req_word),
        .fbr_req_rot   (fbr_req_rot),
        .fbr_credit    (fbr_credit),
        .fbr_rsp_valid (fbr_rsp_valid),
        .fbr_rsp_lane  (fbr_rsp_lane),
        .fbr_rsp_data  (fbr_rsp_data),
        .lk_req_valid  (lk_req_valid),
        .lk_req_lane   (lk_req_lane),
        .lk_req_cell   (lk_req_cell),
        .lk_rsp_valid  (lk_rsp_valid),
        .lk_rsp_lane   (lk_rsp_lane),
        .lk_rsp_next   (lk_rsp_next),
        .bm_rel_valid  (bm_rel_valid),
        .bm_rel_desc   (bm_rel_desc),
        .tx_tdata      (tx_tdata),
        .tx_tvalid     (tx_tvalid),
        .tx_tlast      (tx_tlast),
        .tx_tuser      (tx_tuser),
        .tx_tready     (tx_tready),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .bist_run      (bist_run),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // frame content: bytes 0 and 1 carry the frame's id
    function automatic logic [7:0] frame_byte(input int id, input int index);
        logic [31:0] hash;
        if (index == 0) return id[7:0];
        if (index == 1) return id[15:8];
        hash = (id * 32'h9E3779B1) ^ (index * 32'h85EBCA77);
        hash = hash ^ (hash >> 13);
        return hash[7:0] ^ hash[23:16];
    endfunction

    // frame buffer and link memory of the top
    logic [63:0] bank [8][512];
    logic [8:0]  link [512];
    int          cell_desc [512];
    int          cell_order [512];

    // descriptors and cells
    int free_cells [$];
    int free_descs [$];
    int desc_id [256];
    int desc_len [256];
    int desc_rot [256];
    int desc_copies [256];
    int desc_released [256];
    int desc_last_sent [256];
    int desc_cells [256][$];
    int id_len [int];
    int next_id = 1;
    bit strict_release = 1'b1;

    function automatic int make_frame(input int len, input int rot);
        int desc;
        int id;
        int cells;
        logic [63:0] word;
        desc  = free_descs.pop_front();
        id    = next_id;
        next_id = (next_id == 65535) ? 1 : next_id + 1;
        cells = (len + 63) / 64;
        desc_cells[desc].delete();
        for (int c = 0; c < cells; c++) begin
            desc_cells[desc].push_back(free_cells.pop_front());
            cell_desc[desc_cells[desc][c]]  = desc;
            cell_order[desc_cells[desc][c]] = c;
        end
        for (int c = 0; c + 1 < cells; c++) begin
            link[desc_cells[desc][c]] = desc_cells[desc][c + 1][8:0];
        end
        for (int w = 0; w < (len + 7) / 8; w++) begin
            for (int k = 0; k < 8; k++) begin
                word[8*k +: 8] = (8 * w + k < len) ? frame_byte(id, 8 * w + k) : 8'($urandom);
            end
            bank[(w % 8 + rot) % 8][desc_cells[desc][w / 8]] = word;
        end
        desc_id[desc]        = id;
        desc_len[desc]       = len;
        desc_rot[desc]       = rot;
        desc_copies[desc]    = 0;
        desc_released[desc]  = 0;
        desc_last_sent[desc] = 0;
        id_len[id]           = len;
        return desc;
    endfunction

    function automatic void free_frame(input int desc);
        while (desc_cells[desc].size() != 0) begin
            free_cells.push_front(desc_cells[desc].pop_back());
        end
        free_descs.push_front(desc);
    endfunction

    // Every model output is driven one time unit after the edge, as by a
    // flop of the top, so that no simulator sees it race the DUT's clock.

    // enqueue broadcast with four credits, each with the cycles that its
    // frame waited at the top's commit
    int enq_pending_desc [$];
    int enq_pending_lanes [$];
    int enq_pending_prio [$];
    int enq_pending_wait [$];
    int enq_credits = 4;
    int enq_cycle = -1;
    int expected [4][2][$];

    always @(posedge clk) begin
        enq_valid <= #1 1'b0;
        if (enq_credit) begin
            enq_credits++;
            if (enq_credits > 4) fail("enqueue credit beyond four");
        end
        if (rst_n && enq_credits > 0 && enq_pending_desc.size() != 0) begin
            int desc;
            int lanes;
            int prio;
            int upstream;
            desc  = enq_pending_desc.pop_front();
            lanes = enq_pending_lanes.pop_front();
            prio  = enq_pending_prio.pop_front();
            upstream = enq_pending_wait.pop_front();
            enq_wait  <= #1 2'((upstream > 3) ? 3 : upstream);
            enq_valid <= #1 1'b1;
            enq_desc  <= #1 desc[7:0];
            enq_first <= #1 desc_cells[desc][0][8:0];
            enq_len   <= #1 desc_len[desc][10:0];
            enq_rot   <= #1 desc_rot[desc][2:0];
            enq_prio  <= #1 prio[0];
            enq_lanes <= #1 lanes[3:0];
            enq_credits--;
            for (int l = 0; l < 4; l++) begin
                if (lanes[l]) begin
                    expected[l][prio].push_back(desc_id[desc]);
                    desc_copies[desc]++;
                end
            end
            if (lanes == 0) free_frame(desc);
        end
    end

    always @(posedge clk) begin
        if (enq_valid) enq_cycle <= cycle;
    end

    function automatic void enqueue(input int desc, input int lanes, input int prio, input int upstream = 0);
        enq_pending_desc.push_back(desc);
        enq_pending_lanes.push_back(lanes);
        enq_pending_prio.push_back(prio);
        enq_pending_wait.push_back(upstream);
    endfunction

    // read channel with four credits and a fixed latency
    int  buffer_cell [$];
    int  buffer_word [$];
    int  buffer_rot [$];
    int  buffer_lane [$];
    int  buffer_seen [$];
    int  due_cycle [$];
    int  due_lane [$];
    int  due_desc [$];
    bit  due_last [$];
    logic [63:0] due_data [$];
    int  stall_until = 0;
    int  hold_cell = -1;
    int  hold_word = 0;
    int  hold_extra = 0;
    bit  hold_armed = 1'b0;
    int  stall_percent = 0;
    int  request_cycles [4][$];
    int  request_order [$];
    int  response_cycles [4][$];

    always @(posedge clk) begin
        fbr_credit    <= #1 1'b0;
        fbr_rsp_valid <= #1 1'b0;
        if (rst_n) begin
            // drive a response that is due
            if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
                int desc;
                void'(due_cycle.pop_front());
                desc = due_desc.pop_front();
                fbr_rsp_valid <= #1 1'b1;
                fbr_rsp_lane  <= #1 due_lane[0][1:0];
                fbr_rsp_data  <= #1 due_data.pop_front();
                response_cycles[due_lane[0]].push_back(cycle + 1);
                void'(due_lane.pop_front());
                if (due_last.pop_front()) desc_last_sent[desc]++;
            end

            // hold back one chosen word once it is the oldest request
            if (hold_armed && buffer_cell.size() != 0 && buffer_cell[0] == hold_cell &&
                buffer_word[0] == hold_word) begin
                hold_armed  = 1'b0;
                stall_until = cycle + hold_extra;
            end

            // serve the oldest request
            if (buffer_cell.size() != 0 && buffer_seen[0] < cycle &&
                cycle >= stall_until && ($urandom % 100) >= stall_percent) begin
                int address;
                int word;
                int desc;
                int index;
                address = buffer_cell.pop_front();
                word    = buffer_word.pop_front();
                desc    = cell_desc[address];
                index   = 8 * cell_order[address] + word;
                due_cycle.push_back(cycle + RESPONSE_EDGES);
                due_lane.push_back(buffer_lane.pop_front());
                due_data.push_back(bank[(word + buffer_rot.pop_front()) % 8][address]);
                due_desc.push_back(desc);
                due_last.push_back(index == (desc_len[desc] - 1) / 8);
                void'(buffer_seen.pop_front());
                fbr_credit <= #1 1'b1;
            end

            // take a new request
            if (fbr_req_valid) begin
                if (buffer_cell.size() >= 4) fail("read request without credit");
                if (fbr_req_rot != desc_rot[cell_desc[fbr_req_cell]][2:0]) fail("read request with wrong rotation");
                buffer_cell.push_back(int'(fbr_req_cell));
                buffer_word.push_back(int'(fbr_req_word));
                buffer_rot.push_back(int'(fbr_req_rot));
                buffer_lane.push_back(int'(fbr_req_lane));
                buffer_seen.push_back(cycle);
                request_cycles[fbr_req_lane].push_back(cycle);
                request_order.push_back(int'(fbr_req_lane));
            end
        end
    end

    // link reads, one outstanding per lane
    int  link_due [$];
    int  link_lane [$];
    int  link_next [$];
    bit  link_busy [4];

    always @(posedge clk) begin
        lk_rsp_valid <= #1 1'b0;
        if (rst_n) begin
            if (link_due.size() != 0 && link_due[0] == cycle) begin
                void'(link_due.pop_front());
                lk_rsp_valid <= #1 1'b1;
                lk_rsp_lane  <= #1 link_lane[0][1:0];
                lk_rsp_next  <= #1 link_next[0][8:0];
                void'(link_next.pop_front());
                link_busy[link_lane.pop_front()] = 1'b0;
            end
            if (lk_req_valid) begin
                if (link_busy[lk_req_lane]) fail("second link request of one lane");
                link_busy[lk_req_lane] = 1'b1;
                link_due.push_back(cycle + LINK_EDGES);
                link_lane.push_back(int'(lk_req_lane));
                link_next.push_back(int'(link[lk_req_cell]));
            end
        end
    end

    // releases
    int release_count = 0;
    int release_cycles [$];

    always @(posedge clk) begin
        if (rst_n && bm_rel_valid) begin
            int desc;
            desc = int'(bm_rel_desc);
            release_count++;
            release_cycles.push_back(cycle);
            desc_released[desc]++;
            if (desc_released[desc] > desc_copies[desc]) begin
                fail($sformatf("descriptor %0d released %0d times for %0d copies",
                               desc, desc_released[desc], desc_copies[desc]));
            end
            if (strict_release && desc_released[desc] > desc_last_sent[desc]) begin
                fail($sformatf("descriptor %0d released before its last word", desc));
            end
            if (desc_released[desc] == desc_copies[desc]) free_frame(desc);
        end
    end

    // MAC side: tready pattern and frame checks
    int  ready_mode [4];
    int  ready_percent = 90;
    int  sent_frames [4];
    int  cut_frames [4];
    int  dropped [4];
    int  transfers [4];
    int  first_byte_cycle [4];
    int  sent_order [4][$];
    bit  measuring = 1'b0;
    int  frame_starts [4][$];
    logic [7:0] frame_bytes [4][$];
    bit   held_valid [4];
    logic [10:0] held_beat [4];

    always @(posedge clk) begin
        logic [3:0] ready;
        for (int l = 0; l < 4; l++) begin
            case (ready_mode[l])
                0: ready[l] = 1'b1;
                1: ready[l] = 1'b0;
                default: ready[l] = ($urandom % 100) < ready_percent;
            endcase
        end
        tx_tready <= #1 ready;
    end


    task automatic finish_frame(input int l, input bit cut);
        int id;
        int len;
        int found;
        int prio;
        len = frame_bytes[l].size();
        id  = {frame_bytes[l][1], frame_bytes[l][0]};
        found = -1;
        prio  = 0;
        for (int p = 1; p >= 0 && found < 0; p--) begin
            for (int i = 0; i < expected[l][p].size(); i++) begin
                if (expected[l][p][i] == id) begin
                    found = i;
                    prio  = p;
                    break;
                end
            end
        end
        if (found < 0) begin
            fail($sformatf("lane %0d sent an unknown frame %0d of %0d bytes", l, id, len));
        end else begin
            dropped[l] += found;
            for (int i = 0; i <= found; i++) void'(expected[l][prio].pop_front());
            if (!cut && len != id_len[id]) begin
                fail($sformatf("lane %0d frame %0d has %0d bytes, not %0d", l, id, len, id_len[id]));
            end
            if (cut && (len >= id_len[id] || len % 8 != 0)) begin
                fail($sformatf("lane %0d cut frame %0d ends at byte %0d", l, id, len));
            end
            for (int i = 0; i < len; i++) begin
                if (frame_bytes[l][i] !== frame_byte(id, i)) begin
                    fail($sformatf("lane %0d frame %0d byte %0d is %02x, not %02x",
                                   l, id, i, frame_bytes[l][i], frame_byte(id, i)));
                    break;
                end
            end
            sent_order[l].push_back(id);
        end
        if (cut) cut_frames[l]++;
        else sent_frames[l]++;
        frame_bytes[l].delete();
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            for (int l = 0; l < 4; l++) begin
                logic [10:0] beat;
                beat = {tx_tdata[8*l +: 8], tx_tlast[l], tx_tuser[l], tx_tvalid[l]};
                if (held_valid[l] && beat !== held_beat[l]) begin
                    fail($sformatf("lane %0d changed its stream while tready was low", l));
                end
                held_valid[l] = tx_tvalid[l] && !tx_tready[l];
                held_beat[l]  = beat;
                if (!tx_tvalid[l] && frame_bytes[l].size() != 0) begin
                    fail($sformatf("lane %0d dropped tvalid inside a frame", l));
                end
                if (tx_tvalid[l] && first_byte_cycle[l] < 0) first_byte_cycle[l] = cycle;
                if (tx_tvalid[l] && tx_tready[l]) begin
                    if (frame_bytes[l].size() == 0) frame_starts[l].push_back(cycle);
                    if (measuring) transfers[l]++;
                    frame_bytes[l].push_back(tx_tdata[8*l +: 8]);
                    if (tx_tuser[l] && !tx_tlast[l]) fail("tuser without tlast");
                    if (tx_tlast[l]) finish_frame(l, tx_tuser[l]);
                end
            end
        end
    end

    // register port
    task automatic reg_access(input bit write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] result);
        int wait_cycles;
        @(posedge clk);
        reg_req   <= #1 1'b1;
        reg_we    <= #1 write;
        reg_addr  <= #1 address;
        reg_wdata <= #1 data;
        @(posedge clk);
        reg_req <= #1 1'b0;
        // sample in mid-cycle, clear of the edge
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles++;
        end while (!reg_ack && wait_cycles < 100);
        if (!reg_ack) fail("register request not acknowledged");
        result = reg_rdata;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] result);
        reg_access(1'b0, address, 32'd0, result);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic check_reg(input logic [7:0] address, input logic [31:0] value, input string name);
        logic [31:0] result;
        reg_read(address, result);
        if (result !== value) fail($sformatf("%s reads %0d, not %0d", name, result, value));
    endtask

    // helpers
    function automatic int backlog(input int l);
        return expected[l][0].size() + expected[l][1].size();
    endfunction

    // Wait until every copy is released and the streams are quiet. Copies
    // still expected then were dropped at enqueue.
    task automatic drain(input string phase, input int limit);
        int start;
        int quiet;
        start = cycle;
        quiet = 0;
        while (quiet < 40 && cycle - start < limit) begin
            @(posedge clk);
            if (enq_pending_desc.size() == 0 && buffer_cell.size() == 0 && due_cycle.size() == 0 &&
                free_descs.size() == 256 && free_cells.size() == 512 && tx_tvalid == 4'd0 &&
                frame_bytes[0].size() == 0 && frame_bytes[1].size() == 0 &&
                frame_bytes[2].size() == 0 && frame_bytes[3].size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        if (quiet < 40) begin
            fail($sformatf("%s did not drain: backlog %0d %0d %0d %0d, %0d descriptors free",
                           phase, backlog(0), backlog(1), backlog(2), backlog(3), free_descs.size()));
        end
        for (int l = 0; l < 4; l++) begin
            dropped[l] += backlog(l);
            expected[l][0].delete();
            expected[l][1].delete();
        end
    endtask

    task automatic check_counters(input string phase);
        logic [31:0] value;
        for (int l = 0; l < 4; l++) begin
            int drops;
            check_reg(8 * l + 0, sent_frames[l], $sformatf("%s lane %0d frames", phase, l));
            check_reg(8 * l + 1, cut_frames[l], $sformatf("%s lane %0d underrun", phase, l));
            reg_read(8 * l + 2, value);
            drops = value;
            reg_read(8 * l + 3, value);
            drops += value;
            if (drops != dropped[l]) begin
                fail($sformatf("%s lane %0d counted %0d drops, saw %0d", phase, l, drops, dropped[l]));
            end
        end
    endtask

    task automatic clear_counters();
        for (int l = 0; l < 4; l++) begin
            for (int c = 0; c < 4; c++) reg_write(8 * l + c, 32'd0);
            sent_frames[l] = 0;
            cut_frames[l]  = 0;
            dropped[l]     = 0;
        end
    endtask

    // keep every lane in the mask fed with frames of one length
    bit feeding = 1'b0;
    int feed_depth = 6;
    int feed_len = 64;
    int feed_lanes = 4'hF;
    bit feed_multicast = 1'b0;

    always @(posedge clk) begin
        if (feeding && enq_pending_desc.size() < 2 && free_descs.size() > 8 &&
            free_cells.size() > 64) begin
            if (feed_multicast) begin
                if (backlog(0) < feed_depth) enqueue(make_frame(feed_len, $urandom % 8), feed_lanes, 0);
            end else begin
                for (int l = 0; l < 4; l++) begin
                    if (feed_lanes[l] && backlog(l) < feed_depth && enq_pending_desc.size() < 2) begin
                        enqueue(make_frame(feed_len, $urandom % 8), 1 << l, 0);
                    end
                end
            end
        end
    end

    task automatic line_rate(input string name, input int len, input bit multicast,
                             input int lanes, input int window);
        feed_len       = len;
        feed_depth     = (len > 512) ? 2 : 6;
        feed_lanes     = lanes;
        feed_multicast = multicast;
        feeding        = 1'b1;
        repeat (600) @(posedge clk);
        for (int l = 0; l < 4; l++) transfers[l] = 0;
        measuring = 1'b1;
        repeat (window) @(posedge clk);
        measuring = 1'b0;
        feeding   = 1'b0;
        for (int l = 0; l < 4; l++) begin
            real percent;
            percent = 100.0 * transfers[l] / window;
            $display("  %s lane %0d: %0d bytes in %0d cycles, %.2f%%", name, l, transfers[l], window, percent);
            if (lanes[l] && ready_mode[l] == 0 && transfers[l] < window && STAGE_DEPTH >= 6) begin
                fail($sformatf("%s lane %0d below line rate", name, l));
            end
        end
    endtask

    // phases
    int desc;
    int start;

    initial begin
        void'($urandom(SEED));
        for (int c = 0; c < 512; c++) free_cells.push_back(c);
        for (int d = 0; d < 256; d++) free_descs.push_back(d);
        for (int l = 0; l < 4; l++) begin
            ready_mode[l]       = 0;
            first_byte_cycle[l] = -1;
        end

        $display("egress bench, STAGE_DEPTH %0d, seed %0d", STAGE_DEPTH, SEED);
        repeat (4) @(posedge clk);
        base_rst_n <= #1 1'b1;

        // queue memory test, with the functional logic held in reset
        $display("memory test");
        repeat (4) @(posedge clk);
        bist_run <= #1 1'b1;
        start = cycle;
        while (!bist_done && cycle - start < 50000) @(posedge clk);
        $display("  done after %0d cycles, fail %b", cycle - start, bist_fail);
        if (!bist_done) fail("memory test did not finish");
        if (bist_fail !== 1'b0) fail("memory test failed");
        bist_run <= #1 1'b0;
        repeat (4) @(posedge clk);
        if (bist_done) fail("memory test done did not fall");

        rst_n <= #1 1'b1;
        repeat (4) @(posedge clk);

        // registers after reset
        $display("registers");
        check_reg(8'h40, 32, "QUOTA after reset");
        reg_write(8'h40, 32'd77);
        check_reg(8'h40, 77, "QUOTA written");
        reg_write(8'h40, 32'd32);
        check_reg(8'h05, 0, "unused counter");
        check_reg(8'h80, 0, "unmapped address");
        check_counters("reset");

        // latency of one frame from an idle switch
        $display("latency");
        for (int l = 0; l < 4; l++) begin
            request_cycles[l].delete();
            response_cycles[l].delete();
            first_byte_cycle[l] = -1;
        end
        desc = make_frame(65, 5);
        enqueue(desc, 4'b0100, 0);
        drain("latency", 400);
        begin
            int e;
            int r;
            int words;
            int start_words;
            e = enq_cycle;
            words = (STAGE_DEPTH < 4) ? STAGE_DEPTH : 4;
            start_words = (STAGE_DEPTH < 5) ? STAGE_DEPTH : 5;
            if (request_cycles[2].size() < start_words) begin
                fail("too few requests for the latency frame");
            end else begin
                for (int w = 0; w < words; w++) begin
                    if (request_cycles[2][w] != e + 3 + w) begin
                        fail($sformatf("word %0d requested in cycle e + %0d, not e + %0d",
                                       w, request_cycles[2][w] - e, 3 + w));
                    end
                end
                // An idle lane starts on its fifth word
                r = response_cycles[2][start_words - 1];
                $display("  enqueue %0d, requests e+%0d..e+%0d, word %0d back %0d, first byte %0d (r+%0d)",
                         e, request_cycles[2][0] - e, request_cycles[2][words - 1] - e, start_words - 1, r,
                         first_byte_cycle[2], first_byte_cycle[2] - r);
                if (first_byte_cycle[2] > r + 2) fail("first byte later than two cycles after the starting word");
                if (first_byte_cycle[2] < r + 2) fail("first byte sent before the lane held its starting words");
            end
        end
        check_counters("latency");

        // The first frame of a busy period starts 16 cycles after it holds its
        // five words when it is then later than the latency budget and another
        // commit comes within the 16 cycles before its own or before it
        // starts, and at once otherwise. The trials, each with a frame to lane
        // 0 and a second commit 3 cycles later:
        // 0. the second commit is for another partition, and the frame's wait
        //    at the top's commit puts its start 24 cycles after its last byte;
        // 1. the same with a wait that puts its start 25 cycles after it;
        // 2. the second commit is a frame to lane 3, which waits for lane 0's
        //    words on the read channel and so becomes later than the budget,
        //    while lane 0's frame stays within it;
        // 3. as 2, but 40 cycles apart, with waits of 5 cycles at the commit.
        $display("hold beside another commit");
        for (int trial = 0; trial < 4; trial++) begin
            int frames [2];
            int waits [2];
            int holds [2];
            int apart;
            int other;
            apart = (trial == 3) ? 40 : 3;
            other = (trial < 2) ? 0 : 4'b1000;
            waits = (trial == 0) ? '{1, 0} : (trial == 1) ? '{2, 0} : (trial == 2) ? '{0, 0} : '{5, 5};
            holds = (trial == 1) ? '{16, 0} : (trial == 2) ? '{0, 16} : '{0, 0};
            for (int l = 0; l < 4; l++) begin
                request_cycles[l].delete();
                response_cycles[l].delete();
                frame_starts[l].delete();
            end
            frames[0] = make_frame(65, 3);
            frames[1] = make_frame(65, 4);
            enqueue(frames[0], 4'b0001, 0, waits[0]);
            repeat (apart) @(posedge clk);
            enqueue(frames[1], other, 0, waits[1]);
            drain("hold beside another commit", 600);
            foreach (frames[f]) begin
                int l;
                int start_words;
                l = f ? 3 : 0;
                start_words = (STAGE_DEPTH < 5) ? STAGE_DEPTH : 5;
                if (f == 1 && other == 0) begin
                    continue;
                end
                if (response_cycles[l].size() < start_words || frame_starts[l].size() != 1) begin
                    fail($sformatf("hold beside another commit: trial %0d, lane %0d words or frame missing", trial, l));
                end else begin
                    $display("  trial %0d, lane %0d, commit wait %0d: word %0d back %0d, first byte %0d (r+%0d)",
                             trial, l, waits[f], start_words - 1, response_cycles[l][start_words - 1],
                             frame_starts[l][0], frame_starts[l][0] - response_cycles[l][start_words - 1]);
                    if (frame_starts[l][0] != response_cycles[l][start_words - 1] + 2 + holds[f]) begin
                        fail($sformatf("hold beside another commit: trial %0d, lane %0d starts %0d cycles after its starting word, not %0d",
                                       trial, l, frame_starts[l][0] - response_cycles[l][start_words - 1], 2 + holds[f]));
                    end
                end
            end
        end
        check_counters("hold beside another commit");

        // all-lane multicast from an idle switch: each lane takes four words a turn
        $display("multicast turns");
        request_order.delete();
        enqueue(make_frame(1518, 2), 4'hF, 0);
        drain("multicast turns", 4000);
        // The lane that owned the channel before may finish its turn first.
        begin
            int first;
            int words;
            string order;
            words = (STAGE_DEPTH < 4) ? STAGE_DEPTH : 4;
            order = "";
            for (int r = 0; r < 20; r++) order = {order, $sformatf("%0d", request_order[r])};
            $display("  first lanes on the read channel: %s", order);
            first = 1;
            while (first < 4 && request_order[first] == request_order[0]) first++;
            for (int turn = 0; turn < 3; turn++) begin
                for (int w = 0; w < words; w++) begin
                    if (request_order[first + turn * words + w] != request_order[first + turn * words]) begin
                        fail($sformatf("turn %0d is not %0d words of one lane", turn, words));
                    end
                end
                if (request_order[first + turn * words] == request_order[first + turn * words - 1]) begin
                    fail($sformatf("turn %0d did not pass to another lane", turn));
                end
            end
        end
        check_counters("multicast turns");

        // line rate
        $display("line rate");
        line_rate("64-byte unicast", 64, 1'b0, 4'hF, 3000);
        drain("64-byte unicast", 2000);
        line_rate("65-byte unicast", 65, 1'b0, 4'hF, 3000);
        drain("65-byte unicast", 2000);
        line_rate("64-byte multicast", 64, 1'b1, 4'hF, 3000);
        drain("64-byte multicast", 2000);
        line_rate("1518-byte multicast", 1518, 1'b1, 4'hF, 8000);
        drain("1518-byte multicast", 8000);
        check_counters("line rate");

        // one stalled port under 1518-byte multicast
        $display("stalled lane 1");
        strict_release = 1'b0;
        ready_mode[1] = 1;
        line_rate("1518-byte, lane 1 stalled", 1518, 1'b1, 4'hF, 8000);
        repeat (200) @(posedge clk);
        ready_mode[1] = 0;
        drain("stalled lane", 8000);
        $display("  lane 1 dropped %0d copies", dropped[1]);
        if (dropped[1] == 0) fail("no quota drop on the stalled lane");
        check_counters("stalled lane");
        clear_counters();

        // queue full: one-cell frames to a stalled lane with a large quota
        $display("queue full");
        reg_write(8'h40, 32'd1023);
        ready_mode[3] = 1;
        for (int f = 0; f < 80; f++) begin
            enqueue(make_frame(64, f % 8), 4'b1000, 0);
            repeat (12) @(posedge clk);
        end
        repeat (100) @(posedge clk);
        // The lane holds two frames when its FIFO takes a whole 64-byte frame.
        begin
            int held;
            held = (STAGE_DEPTH >= 8) ? 2 : 1;
            check_reg(8'h1A, 80 - 64 - held, "queue_full after 80 frames");
            ready_mode[3] = 0;
            drain("queue full", 20000);
            if (sent_frames[3] != 64 + held) begin
                fail($sformatf("%0d frames left the full queue, not %0d", sent_frames[3], 64 + held));
            end
        end
        check_counters("queue full");
        clear_counters();

        // quota: 24-cell frames against 32 cells
        $display("quota");
        reg_write(8'h40, 32'd32);
        ready_mode[0] = 1;
        for (int f = 0; f < 6; f++) begin
            enqueue(make_frame(1518, f % 8), 4'b0001, f % 2);
            repeat (30) @(posedge clk);
        end
        check_reg(8'h03, 4, "quota drops");
        ready_mode[0] = 0;
        drain("quota", 8000);
        if (sent_frames[0] != 2) fail($sformatf("%0d frames sent under quota, not 2", sent_frames[0]));
        check_counters("quota");
        clear_counters();

        // priority: high frames overtake queued low frames
        $display("priority");
        strict_release = 1'b1;
        ready_mode[2] = 1;
        sent_order[2].delete();
        begin
            int ids [5];
            int want [5];
            for (int f = 0; f < 5; f++) begin
                desc = make_frame(64, f);
                ids[f] = desc_id[desc];
                enqueue(desc, 4'b0100, (f >= 3) ? 1 : 0);
                repeat (30) @(posedge clk);
            end
            ready_mode[2] = 0;
            drain("priority", 4000);
            if (STAGE_DEPTH >= 8) want = '{ids[0], ids[1], ids[3], ids[4], ids[2]};
            else want = '{ids[0], ids[3], ids[4], ids[1], ids[2]};
            for (int f = 0; f < 5; f++) begin
                if (sent_order[2].size() != 5 || sent_order[2][f] != want[f]) begin
                    fail("high-priority frames did not overtake the queued low ones");
                    break;
                end
            end
        end
        check_counters("priority");

        // A following frame starts with three words stored and its fourth
        // requested. The fourth word is held back longer in each round, and
        // the frame must be cut exactly when it comes too late for byte 24,
        // which leaves the output register 24 cycles after byte 0. The second
        // frame is queued either 40 cycles into the first or 7 cycles before
        // its end, so that its fourth word is requested early or just before
        // the start.
        $display("start on three words");
        for (int queued = 0; queued < 2; queued++) begin
            int frames [2];
            int late;
            int waited;
            int ahead;
            int cut_before;
            int longest_kept;
            int shortest_cut;
            int longest_read;
            bit was_cut;
            longest_kept = -1;
            shortest_cut = -1;
            longest_read = -1;
            for (int extra = (queued == 0) ? 28 : 18; extra <= ((queued == 0) ? 38 : 30); extra++) begin
                request_cycles[1].delete();
                response_cycles[1].delete();
                frame_starts[1].delete();
                frames[0] = make_frame(65, 1);
                enqueue(frames[0], 4'b0010, 0);
                start = cycle;
                while (frame_starts[1].size() == 0 && cycle - start < 400) @(posedge clk);
                repeat ((queued == 0) ? 40 : 58) @(posedge clk);
                frames[1]  = make_frame(65, 6);
                hold_cell  = desc_cells[frames[1]][0];
                hold_word  = 3;
                hold_extra = extra;
                hold_armed = 1'b1;
                cut_before = cut_frames[1];
                enqueue(frames[1], 4'b0010, 0);
                drain("start on three words", 1000);
                was_cut = cut_frames[1] != cut_before;
                if (frame_starts[1].size() != 2 || response_cycles[1].size() < 13) begin
                    fail("start on three words: frames or words missing");
                    continue;
                end

                // the second frame's fourth word is the lane's 13th read
                late   = response_cycles[1][12] - frame_starts[1][1];
                waited = response_cycles[1][12] - request_cycles[1][12];
                ahead  = frame_starts[1][1] - request_cycles[1][12];
                if (was_cut && (shortest_cut < 0 || late < shortest_cut)) shortest_cut = late;
                if (!was_cut && late > longest_kept) begin
                    longest_kept = late;
                    longest_read = waited;
                end
                if (extra % 4 == 0 || late == 21 || late == 22) begin
                    $display("  held %0d: fourth word requested %0d cycles before the first byte, in %0d after it, read took %0d, %s",
                             extra, ahead, late, waited, was_cut ? "cut" : "whole");
                end
            end
            $display("  latest fourth word without a cut %0d cycles after the first byte, after a read of %0d, earliest cut %0d",
                     longest_kept, longest_read, shortest_cut);
            if (longest_kept != 21 || shortest_cut != 22) begin
                fail("a following frame's fourth word does not have 24 cycles from the start");
            end
        end
        check_counters("start on three words");
        clear_counters();

        // underrun: the read channel stops under a long frame
        $display("underrun");
        strict_release = 1'b1;
        first_byte_cycle[0] = -1;
        enqueue(make_frame(1518, 3), 4'b0001, 0);
        start = cycle;
        while (first_byte_cycle[0] < 0 && cycle - start < 2000) @(posedge clk);
        if (first_byte_cycle[0] < 0) fail("long frame never started");
        repeat (100) @(posedge clk);
        stall_until = cycle + 150;
        enqueue(make_frame(200, 4), 4'b0001, 0);
        drain("underrun", 6000);
        if (cut_frames[0] != 1) fail($sformatf("%0d cut frames, not 1", cut_frames[0]));
        if (sent_frames[0] != 1) fail("frame after the underrun not sent");
        check_counters("underrun");
        clear_counters();

        // random traffic
        $display("random traffic");
        strict_release = 1'b0;
        stall_percent  = 15;
        ready_percent  = 85;
        for (int l = 0; l < 4; l++) ready_mode[l] = 2;
        start = cycle;
        while (cycle - start < 40000) begin
            int len;
            int lanes;
            @(posedge clk);
            if (($urandom % 1000) < 4 && enq_pending_desc.size() < 4 && free_descs.size() > 8 &&
                free_cells.size() > 100) begin
                case ($urandom % 10)
                    0, 1, 2, 3: len = 64;
                    4, 5, 6: len = 65 + $urandom % 64;
                    7, 8: len = 64 + $urandom % 1455;
                    default: len = 1518;
                endcase
                lanes = $urandom % 16;
                enqueue(make_frame(len, $urandom % 8), lanes, $urandom % 2);
            end
            if (($urandom % 4000) == 0) begin
                int l;
                l = $urandom % 4;
                ready_mode[l] = (ready_mode[l] == 1) ? 2 : 1;
            end
        end
        stall_percent = 0;
        for (int l = 0; l < 4; l++) ready_mode[l] = 0;
        drain("random traffic", 20000);
        for (int l = 0; l < 4; l++) begin
            $display("  lane %0d: %0d sent, %0d cut, %0d dropped", l, sent_frames[l], cut_frames[l], dropped[l]);
        end
        check_counters("random traffic");

        // saturation: every copy dropped by a quota of 0
        $display("counter saturation");
        clear_counters();
        reg_write(8'h40, 32'd0);
        for (int f = 0; f < 65540; f++) begin
            while (enq_pending_desc.size() >= 4 || free_descs.size() < 8) @(posedge clk);
            enqueue(make_frame(64, f % 8), 4'b0001, 0);
        end
        drain("saturation", 20000);
        check_reg(8'h03, 16'hFFFF, "saturated quota counter");
        reg_write(8'h03, 32'd0);
        check_reg(8'h03, 0, "cleared quota counter");
        reg_write(8'h40, 32'd32);

        // final state
        if (enq_credits != 4) fail("enqueue credits not all returned");
        $display("releases %0d, errors %0d", release_count, errors);
        if (errors != 0) $fatal(1, "swp_egress_tb: FAIL (%0d errors)", errors);
        $display("swp_egress_tb: PASS");
        $finish;
    end

endmodule
