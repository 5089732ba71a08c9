// Ingress unit testbench

`timescale 1ns/1ps

module swp_ingress_tb #(
    parameter int STAGE_DEPTH = 8
);

    localparam int MAX_FRAMES = 600;
    localparam int EITHER     = 7;
    localparam int SLOTS      = 8;

    // clock, resets and ports
    logic clk = 1'b0;
    always #4 clk = ~clk;

    logic        rst_n      = 1'b0;
    logic        base_rst_n = 1'b0;
    logic        bag_tick   = 1'b0;
    logic [31:0] rx_tdata   = '0;
    logic [3:0]  rx_tvalid  = '0;
    logic [3:0]  rx_tlast   = '0;
    logic [3:0]  rx_tuser   = '0;
    wire  [3:0]  rx_tready;

    wire         fbw_valid;
    wire  [2:0]  fbw_slot;
    wire  [8:0]  fbw_cell;
    wire  [2:0]  fbw_word;
    wire  [2:0]  fbw_rot;
    wire  [63:0] fbw_data;
    logic [7:0]  fbw_credit = '0;

    wire         bm_cell_req;
    wire  [1:0]  bm_cell_lane;
    wire         bm_cell_link;
    wire  [8:0]  bm_cell_prev;
    wire  [8:0]  bm_cell_cur;
    logic        bm_cell_gnt      = 1'b0;
    logic [1:0]  bm_cell_gnt_lane = '0;
    logic [8:0]  bm_cell_id       = '0;
    wire         bm_desc_req;
    wire  [1:0]  bm_desc_lane;
    logic        bm_desc_gnt      = 1'b0;
    logic [1:0]  bm_desc_gnt_lane = '0;
    logic [7:0]  bm_desc_id       = '0;
    wire         bm_fin_valid;
    wire         bm_fin_drop;
    wire  [7:0]  bm_fin_desc;
    wire  [8:0]  bm_fin_first;
    wire  [8:0]  bm_fin_last;
    wire  [4:0]  bm_fin_cells;
    wire  [10:0] bm_fin_len;
    wire  [2:0]  bm_fin_rot;
    wire  [15:0] bm_fin_mask;
    wire         bm_fin_prio;
    logic        bm_fin_credit = 1'b0;

    logic        reg_req   = 1'b0;
    logic        reg_we    = 1'b0;
    logic [11:0] reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         init_done;
    logic        bist_run = 1'b0;
    wire         bist_done;
    wire         bist_fail;

    swp_ingress #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) dut (
        .clk (clk), .rst_n (rst_n), .base_rst_n (base_rst_n), .scan_en (1'b0),
        .quad_id (2'd1), .bag_tick (bag_tick),
        .rx_tdata (rx_tdata), .rx_tvalid (rx_tvalid), .rx_tlast (rx_tlast), .rx_tuser (rx_tuser),
        .rx_tready (rx_tready),
        .fbw_valid (fbw_valid), .fbw_slot (fbw_slot), .fbw_cell (fbw_cell), .fbw_word (fbw_word),
        .fbw_rot (fbw_rot), .fbw_data (fbw_data), .fbw_credit (fbw_credit),
        .bm_cell_req (bm_cell_req), .bm_cell_lane (bm_cell_lane), .bm_cell_link (bm_cell_link),
        .bm_cell_prev (bm_cell_prev), .bm_cell_cur (bm_cell_cur), .bm_cell_gnt (bm_cell_gnt),
        .bm_cell_gnt_lane (bm_cell_gnt_lane), .bm_cell_id (bm_cell_id),
        .bm_desc_req (bm_desc_req), .bm_desc_lane (bm_desc_lane), .bm_desc_gnt (bm_desc_gnt),
        .bm_desc_gnt_lane (bm_desc_gnt_lane), .bm_desc_id (bm_desc_id),
        .bm_fin_valid (bm_fin_valid), .bm_fin_drop (bm_fin_drop), .bm_fin_desc (bm_fin_desc),
        .bm_fin_first (bm_fin_first), .bm_fin_last (bm_fin_last), .bm_fin_cells (bm_fin_cells),
        .bm_fin_len (bm_fin_len), .bm_fin_rot (bm_fin_rot), .bm_fin_mask (bm_fin_mask),
        .bm_fin_prio (bm_fin_prio), .bm_fin_credit (bm_fin_credit),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata), .init_done (init_done),
        .bist_run (bist_run), .bist_done (bist_done), .bist_fail (bist_fail)
    );

    // In a posedge block, sampled outputs belong to cycle `cycle` and
    // driven inputs to cycle `cycle + 1`.
    int cycle  = 0;
    int errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // frames and what is expected of them
    logic [7:0] f_bytes [MAX_FRAMES][2048];
    int         f_len    [MAX_FRAMES];
    int         f_lane   [MAX_FRAMES];
    int         f_expect [MAX_FRAMES];
    int         f_end    [MAX_FRAMES];
    int         f_fin    [MAX_FRAMES];
    int         f_drop   [MAX_FRAMES];
    int         f_nofin  [MAX_FRAMES];
    logic [15:0] f_mask  [MAX_FRAMES];
    logic        f_prio  [MAX_FRAMES];
    int         frames = 0;
    int         lane_ids [4][$];
    int         expect_count [4][8];

    function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
        return value;
    endfunction

    // Build a frame: header, counting payload, FCS; returns its id.
    function automatic int build(input int lane, input int vl, input int len, input int expect_class,
                                 input logic [15:0] mask = 16'd0, input logic prio = 1'b0);
        int          id;
        logic [31:0] crc;
        if (frames == MAX_FRAMES) $fatal(1, "frame table full");
        id = frames++;
        f_len[id]    = len;
        f_lane[id]   = lane;
        f_expect[id] = expect_class;
        f_fin[id]    = -1;
        f_drop[id]   = -1;
        f_nofin[id]  = 0;
        f_mask[id]   = mask;
        f_prio[id]   = prio;
        for (int i = 0; i < len; i++) begin
            f_bytes[id][i] = 8'(i * 7 + id * 13 + 1);
        end
        if (len > 0) f_bytes[id][0] = 8'h03;
        if (len > 1) f_bytes[id][1] = 8'h00;
        if (len > 2) f_bytes[id][2] = 8'h00;
        if (len > 3) f_bytes[id][3] = 8'h00;
        if (len > 4) f_bytes[id][4] = 8'(vl >> 8);
        if (len > 5) f_bytes[id][5] = 8'(vl);
        if (len >= 10) begin
            crc = 32'hFFFFFFFF;
            for (int i = 0; i < len - 4; i++) begin
                crc = crc_update(crc, f_bytes[id][i]);
            end
            crc = ~crc;
            f_bytes[id][len-4] = crc[7:0];
            f_bytes[id][len-3] = crc[15:8];
            f_bytes[id][len-2] = crc[23:16];
            f_bytes[id][len-1] = crc[31:24];
        end
        if (expect_class != EITHER) expect_count[lane][expect_class]++;
        return id;
    endfunction

    function automatic bit residue_ok(input int id);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < f_len[id]; i++) crc = crc_update(crc, f_bytes[id][i]);
        return crc == 32'hDEBB20E3;
    endfunction

    // lane drivers: {id, valid, last, user, data}
    logic [31:0] beats [4][$];
    int          ending [4][$];
    bit          follow_overflow = 0;
    int          user_at [MAX_FRAMES];

    task automatic queue_frame(input int id, input int idle = 0);
        for (int i = 0; i < idle; i++) beats[f_lane[id]].push_back(32'd0);
        lane_ids[f_lane[id]].push_back(id);
        for (int i = 0; i < f_len[id]; i++) begin
            beats[f_lane[id]].push_back({id[20:0], 1'b1, (i == f_len[id] - 1), (i == user_at[id]), f_bytes[id][i]});
        end
    endtask

    always @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (rx_tvalid[lane] && !rx_tready[lane]) fail($sformatf("lane %0d byte while not ready", lane));
            if (beats[lane].size() != 0) begin
                logic [31:0] beat;
                beat = beats[lane].pop_front();
                rx_tvalid[lane]         <= beat[10];
                rx_tlast[lane]          <= beat[9];
                rx_tuser[lane]          <= beat[8];
                rx_tdata[8*lane +: 8]   <= beat[7:0];
                if (beat[10] && beat[9]) begin
                    f_end[beat[31:11]] = cycle + 1;
                    ending[lane].push_back(beat[31:11]);
                end
            end else begin
                rx_tvalid[lane] <= 1'b0;
                rx_tlast[lane]  <= 1'b0;
                rx_tuser[lane]  <= 1'b0;
            end
        end
    end

    // Overflow hangs on resources the bench does not model, so random
    // traffic takes it from the lane at each frame end.
    for (genvar lane = 0; lane < 4; lane++) begin : g_probe
        always @(posedge clk) begin
            if (dut.g_lane[lane].u_lane.end_beat) begin
                int id;
                id = ending[lane].pop_front();
                if (dut.g_lane[lane].u_lane.overflow_seen && f_expect[id] != 5) begin
                    if (!follow_overflow) fail($sformatf("frame %0d overflowed", id));
                    expect_count[lane][f_expect[id]]--;
                    expect_count[lane][5]++;
                    f_expect[id] = 5;
                end
                if (dut.g_lane[lane].u_lane.lost_frame && !f_nofin[id]) begin
                    if (!follow_overflow) fail($sformatf("frame %0d lost", id));
                    f_nofin[id] = 1;
                end
            end
        end
    end

    // buffer manager model
    int   free_cells [$];
    int   free_descs [$];
    int   cell_owner [512];
    int   link_of    [512];
    int   cell_wait  [$];
    int   desc_wait  [$];
    int   cell_due   [$];
    int   desc_due   [$];
    int   cell_asked [4];
    int   cell_asked_most [4];
    int   requests_seen [4];
    int   cells_taken [4];
    int   link_busy_until [4];
    bit   cell_taken [512];
    bit   linked_in  [512];
    int   fin_credit_due [$];
    bit   cell_hold = 0;
    int   grant_delay = 3;
    int   grant_jitter = 0;
    int   link_delay = 2;
    int   link_jitter = 0;
    int   fin_jitter = 0;

    // A lane keeps two spare cells, so two of its requests may wait here.
    // The top holds one link per lane until its chain write is done.
    always @(posedge clk) begin
        bm_cell_gnt   <= 1'b0;
        bm_desc_gnt   <= 1'b0;
        bm_fin_credit <= 1'b0;
        if (bm_cell_req) begin
            requests_seen[bm_cell_lane]++;
            if (cell_asked[bm_cell_lane] == 2) fail($sformatf("third cell request of lane %0d while two wait", bm_cell_lane));
            cell_asked[bm_cell_lane]++;
            if (cell_asked[bm_cell_lane] > cell_asked_most[bm_cell_lane]) cell_asked_most[bm_cell_lane] = cell_asked[bm_cell_lane];
            if (bm_cell_link) begin
                if (cycle < link_busy_until[bm_cell_lane])
                    fail($sformatf("second link of lane %0d while its last one waits", bm_cell_lane));
                link_busy_until[bm_cell_lane] = cycle + link_delay + $urandom_range(link_jitter, 0);
                if (cell_owner[bm_cell_prev] != bm_cell_lane || cell_owner[bm_cell_cur] != bm_cell_lane)
                    fail("link between cells the lane does not hold");
                else if (bm_cell_prev == bm_cell_cur || link_of[bm_cell_prev] >= 0 || linked_in[bm_cell_cur])
                    fail($sformatf("link of cell %0d to %0d is not at the end of a chain", bm_cell_prev, bm_cell_cur));
                else if (!cell_taken[bm_cell_prev])
                    fail($sformatf("link from cell %0d that holds no word", bm_cell_prev));
                if (!cell_taken[bm_cell_cur]) cells_taken[bm_cell_lane]++;
                link_of[bm_cell_prev]   = bm_cell_cur;
                linked_in[bm_cell_cur]  = 1;
                cell_taken[bm_cell_cur] = 1;
            end
            cell_wait.push_back(bm_cell_lane);
            cell_due.push_back(cycle + grant_delay - 1 + $urandom_range(grant_jitter, 0));
        end
        if (bm_desc_req) begin
            desc_wait.push_back(bm_desc_lane);
            desc_due.push_back(cycle + grant_delay - 1 + $urandom_range(grant_jitter, 0));
        end
        if (!cell_hold && cell_wait.size() != 0 && cell_due[0] <= cycle) begin
            int lane;
            int cell_index;
            lane = cell_wait.pop_front();
            void'(cell_due.pop_front());
            cell_index = free_cells.pop_front();
            cell_owner[cell_index] = lane;
            link_of[cell_index]    = -1;
            linked_in[cell_index]  = 0;
            cell_taken[cell_index] = 0;
            cell_asked[lane]--;
            bm_cell_gnt      <= 1'b1;
            bm_cell_gnt_lane <= 2'(lane);
            bm_cell_id       <= 9'(cell_index);
        end
        if (desc_wait.size() != 0 && desc_due[0] <= cycle) begin
            void'(desc_due.pop_front());
            bm_desc_gnt      <= 1'b1;
            bm_desc_gnt_lane <= 2'(desc_wait.pop_front());
            bm_desc_id       <= 8'(free_descs.pop_front());
        end
        if (fin_credit_due.size() != 0 && fin_credit_due[0] <= cycle) begin
            void'(fin_credit_due.pop_front());
            bm_fin_credit <= 1'b1;
        end
    end

    // frame buffer and write channel model
    logic [63:0] buffer [4096];
    int          slot_busy [SLOTS];
    int          slot_cell [SLOTS];
    int          slot_word [SLOTS];
    logic [63:0] slot_data [SLOTS];
    int          slot_due  [SLOTS];
    bit          credit_hold = 0;
    int          credit_extra = 0;
    int          slots_most = 0;

    // Chains wait for the slots that held a word at their frame end, as
    // the top's free queue does, so a freed cell never meets an old word.
    int          free_wait_mask [$];
    int          free_wait_cells [$][$];

    always @(posedge clk) begin
        int busy;
        for (int slot = 0; slot < SLOTS; slot++) begin
            fbw_credit[slot] <= 1'b0;
            if (slot_busy[slot] && !credit_hold && slot_due[slot] <= cycle) begin
                buffer[8 * slot_cell[slot] + slot_word[slot]] = slot_data[slot];
                slot_busy[slot] = 0;
                fbw_credit[slot] <= 1'b1;
            end
        end
        if (fbw_valid) begin
            if (slot_busy[fbw_slot]) fail("word into a busy slot");
            if (cell_owner[fbw_cell] < 0) fail($sformatf("word into cell %0d that no lane holds", fbw_cell));
            else if (fbw_rot != {cell_owner[fbw_cell][0], 2'd1}) fail("wrong rotation");
            if (cell_owner[fbw_cell] >= 0 && !cell_taken[fbw_cell]) cells_taken[cell_owner[fbw_cell]]++;
            cell_taken[fbw_cell] = 1;
            slot_busy[fbw_slot] = 1;
            slot_cell[fbw_slot] = fbw_cell;
            slot_word[fbw_slot] = fbw_word;
            slot_data[fbw_slot] = fbw_data;
            slot_due[fbw_slot]  = cycle + 1 + $urandom_range(credit_extra, 0);
        end

        // count the slots in use
        busy = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            busy += slot_busy[slot];
        end
        if (busy > slots_most) slots_most = busy;

        // free the chains whose slots have all been written
        for (int i = 0; i < free_wait_mask.size(); i++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (!slot_busy[slot]) free_wait_mask[i] &= ~(1 << slot);
            end
        end
        while (free_wait_mask.size() != 0 && free_wait_mask[0] == 0) begin
            foreach (free_wait_cells[0][i]) free_cells.push_back(free_wait_cells[0][i]);
            void'(free_wait_mask.pop_front());
            void'(free_wait_cells.pop_front());
        end
    end

    // A word of the frame is in the buffer, in a write slot or on its way to one
    function automatic logic [63:0] word_seen(input int cell_index, input int word);
        if (fbw_valid && fbw_cell == 9'(cell_index) && fbw_word == 3'(word)) return fbw_data;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_busy[slot] && slot_cell[slot] == cell_index && slot_word[slot] == word) return slot_data[slot];
        end
        return buffer[8 * cell_index + word];
    endfunction

    function automatic int slots_held();
        int mask;
        mask = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_busy[slot]) mask |= 1 << slot;
        end
        if (fbw_valid) mask |= 1 << fbw_slot;
        return mask;
    endfunction

    // frame ends
    int commits = 0;
    int drops   = 0;
    int fins_before_write = 0;

    logic [3:0] lane_retire;
    for (genvar lane = 0; lane < 4; lane++) begin : g_retire
        assign lane_retire[lane] = dut.g_lane[lane].u_lane.retire;
    end

    always @(posedge clk) begin
        if (bm_fin_valid) begin
            int lane;
            int id;
            int cell_index;
            int chain [$];
            bit in_slot;
            chain.delete();
            in_slot = 0;
            lane = cell_owner[bm_fin_first];
            fin_credit_due.push_back(cycle + 1 + $urandom_range(fin_jitter, 0));
            id = -1;
            while (lane_ids[lane].size() != 0 && id < 0) begin
                id = lane_ids[lane].pop_front();
                if (f_nofin[id]) id = -1;
            end
            cell_index = bm_fin_first;
            for (int i = 0; i < bm_fin_cells; i++) begin
                if (cell_owner[cell_index] != lane) fail("chain cell not held by the lane");
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (slot_busy[slot] && slot_cell[slot] == cell_index) in_slot = 1;
                end
                if (fbw_valid && fbw_cell == 9'(cell_index)) in_slot = 1;
                chain.push_back(cell_index);
                if (i < bm_fin_cells - 1) begin
                    if (link_of[cell_index] < 0) begin
                        fail($sformatf("frame end before the link from cell %0d", cell_index));
                        break;
                    end
                    cell_index = link_of[cell_index];
                end
            end
            if (cell_index != bm_fin_last) fail("chain does not end at the last cell");
            if (bm_fin_rot[2] != lane[0]) fail("frame end rotation");
            if (id < 0) begin
                fail($sformatf("frame end on lane %0d with no frame expected", lane));
            end else begin
                f_fin[id]  = cycle;
                f_drop[id] = bm_fin_drop;
                if (f_expect[id] != EITHER && bm_fin_drop != (f_expect[id] != 0))
                    fail($sformatf("frame %0d: drop %0d, expected class %0d", id, bm_fin_drop, f_expect[id]));
                if (!bm_fin_drop) begin
                    if (bm_fin_len != f_len[id]) fail($sformatf("frame %0d length %0d", id, bm_fin_len));
                    if (bm_fin_mask != f_mask[id] || bm_fin_prio != f_prio[id]) fail($sformatf("frame %0d mask or priority", id));
                    if (bm_fin_cells != (f_len[id] + 63) / 64) fail($sformatf("frame %0d cells %0d", id, bm_fin_cells));
                    for (int i = 0; i < f_len[id]; i++) begin
                        if (word_seen(chain[i / 64], (i % 64) / 8)[8 * (i % 8) +: 8] != f_bytes[id][i]) begin
                            fail($sformatf("frame %0d byte %0d", id, i));
                            break;
                        end
                    end
                    free_descs.push_back(bm_fin_desc);
                    commits++;
                end else begin
                    drops++;
                end
            end
            if (in_slot) fins_before_write++;
            foreach (chain[i]) begin
                cell_owner[chain[i]] = -1;
                link_of[chain[i]]    = -1;
            end
            free_wait_mask.push_back(slots_held());
            free_wait_cells.push_back(chain);
        end

        // A dropped frame that wrote no word ends in its lane, after the
        // frame ends offered before it.
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_retire[lane]) begin
                int id;
                id = -1;
                while (lane_ids[lane].size() != 0 && id < 0) begin
                    id = lane_ids[lane].pop_front();
                    if (f_nofin[id]) id = -1;
                end
                if (id < 0) begin
                    fail($sformatf("frame ended in lane %0d with no frame expected", lane));
                end else begin
                    f_fin[id]  = cycle;
                    f_drop[id] = 1;
                    if (f_expect[id] == 0) fail($sformatf("frame %0d dropped in its lane, expected a commit", id));
                    drops++;
                end
            end
        end
    end

    // register port, driven and sampled on the falling edge
    task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        @(negedge clk);
        reg_req   <= 1'b1;
        reg_we    <= we;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        @(negedge clk);
        reg_req <= 1'b0;
        while (!reg_ack) @(negedge clk);
        rdata = reg_rdata;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        reg_access(1'b1, addr, wdata, unused);
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
        reg_access(1'b0, addr, 32'd0, rdata);
    endtask

    task automatic set_entry(input int vl, input logic [15:0] mask, input int max_len, input int bag,
                             input bit prio, input int ceiling, input int account);
        reg_write(12'(4 * vl), {1'b0, prio, 3'(bag), 11'(max_len), mask});
        reg_write(12'(4 * vl + 1), 32'(ceiling));
        reg_write(12'(4 * vl + 2), 32'(account));
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== value) fail($sformatf("%s: read %h, expected %h", what, data, value));
    endtask

    // the lanes' spare cells as the lanes hold them
    int probe_spare_count [4];
    int probe_spare_head  [4];
    int probe_spare_next  [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_spares
        always @(posedge clk) begin
            probe_spare_count[lane] = dut.g_lane[lane].u_lane.spare_count_q;
            probe_spare_head[lane]  = dut.g_lane[lane].u_lane.spare_head_q;
            probe_spare_next[lane]  = dut.g_lane[lane].u_lane.spare_next_q;
        end
    end

    // An idle lane holds exactly two spare cells and has asked once for
    // every cell it took, after the two requests that followed initialization.
    task automatic check_spares(input string where);
        int held [4][$];
        for (int i = 0; i < 512; i++) begin
            if (cell_owner[i] >= 0) begin
                held[cell_owner[i]].push_back(i);
                if (cell_taken[i]) fail($sformatf("%s: cell %0d still held by lane %0d after use", where, i, cell_owner[i]));
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (cell_asked[lane] != 0)
                fail($sformatf("%s: lane %0d has %0d cell requests waiting", where, lane, cell_asked[lane]));
            if (requests_seen[lane] != 2 + cells_taken[lane])
                fail($sformatf("%s: lane %0d sent %0d cell requests for %0d cells taken", where, lane,
                               requests_seen[lane], cells_taken[lane]));
            if (held[lane].size() != 2) begin
                fail($sformatf("%s: lane %0d holds %0d spare cells, expected 2", where, lane, held[lane].size()));
            end else if (probe_spare_count[lane] != 2
                         || !((probe_spare_head[lane] == held[lane][0] && probe_spare_next[lane] == held[lane][1])
                              || (probe_spare_head[lane] == held[lane][1] && probe_spare_next[lane] == held[lane][0]))) begin
                fail($sformatf("%s: lane %0d counts %0d spares (%0d, %0d), granted %0d and %0d", where, lane,
                               probe_spare_count[lane], probe_spare_head[lane], probe_spare_next[lane],
                               held[lane][0], held[lane][1]));
            end
        end
        if (free_cells.size() != 512 - 8) fail($sformatf("%s: %0d cells free, expected 504", where, free_cells.size()));
    endtask

    // wait until every queued frame has ended
    task automatic drain();
        int idle;
        idle = 0;
        while (idle < 40) begin
            @(posedge clk);
            idle++;
            for (int lane = 0; lane < 4; lane++) begin
                if (beats[lane].size() != 0) idle = 0;
            end
            if (bm_fin_valid || fbw_valid) idle = 0;
        end
        check_spares("idle");
    endtask

    task automatic at_cycle(input int target);
        while (cycle + 1 < target) @(posedge clk);
    endtask

    task automatic tick_at(input int target);
        at_cycle(target);
        @(negedge clk);
        bag_tick <= 1'b1;
        @(negedge clk);
        bag_tick <= 1'b0;
    endtask

    task automatic wait_sweep();
        repeat (4) @(posedge clk);
        while (dut.u_policer.sweep_active_q || dut.u_policer.tick_pending_q) @(posedge clk);
        repeat (8) @(posedge clk);
    endtask

    // issue cycles of table operations
    int table_checks = 0;
    int frame_issue  = 0;
    int reg_issue    = 0;
    int sweep_issue  = 0;
    int sweep_vl     = 30;
    int seen_offset [int];
    always @(posedge clk) begin
        if (dut.u_policer.issue_frame) begin
            table_checks++;
            frame_issue = cycle;
        end
        if (dut.u_policer.issue_reg) reg_issue = cycle;
        if (dut.u_policer.issue_sweep && dut.u_policer.sweep_index_q == 9'(sweep_vl)) sweep_issue = cycle;
    end

    task automatic cover_offsets(input string what, input int nearest = 1);
        string text;
        text = "";
        foreach (seen_offset[offset]) text = {text, $sformatf(" %0d", offset)};
        $display("  %s offsets seen:%s", what, text);
        for (int offset = -2; offset <= 2; offset++) begin
            if (offset != 0 && (offset >= nearest || offset <= -nearest) && !seen_offset.exists(offset))
                fail($sformatf("%s offset %0d not reached", what, offset));
        end
        seen_offset.delete();
    endtask

    task automatic check_counters();
        logic [31:0] value;
        for (int lane = 0; lane < 4; lane++) begin
            for (int index = 0; index < 7; index++) begin
                reg_read(12'(12'h900 + 8 * lane + index), value);
                if (value != 32'(expect_count[lane][index]))
                    fail($sformatf("lane %0d counter %0d is %0d, expected %0d", lane, index, value, expect_count[lane][index]));
            end
        end
    endtask

    task automatic reset_all();
        rst_n      <= 1'b0;
        base_rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        base_rst_n <= 1'b1;
        rst_n      <= 1'b1;
        free_cells.delete();
        free_descs.delete();
        for (int i = 0; i < 512; i++) begin
            free_cells.push_back(i);
            cell_owner[i] = -1;
            link_of[i]    = -1;
            linked_in[i]  = 0;
            cell_taken[i] = 0;
        end
        for (int i = 0; i < 256; i++) free_descs.push_back(i);
        cell_wait.delete();
        cell_due.delete();
        desc_wait.delete();
        desc_due.delete();
        fin_credit_due.delete();
        free_wait_mask.delete();
        free_wait_cells.delete();
        for (int i = 0; i < 4; i++) begin
            cell_asked[i]      = 0;
            requests_seen[i]   = 0;
            cells_taken[i]     = 0;
            link_busy_until[i] = 0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_busy[slot] = 0;
        end
        wait (init_done);
        while (rx_tready !== 4'hF) @(posedge clk);
        repeat (20) @(posedge clk);
        check_spares("initialization");
    endtask

    int id;
    int latency;
    int write_issue;
    int lengths [8] = '{64, 65, 100, 127, 128, 129, 1000, 1518};
    int start;
    logic [31:0] value;

    initial begin
        for (int i = 0; i < MAX_FRAMES; i++) user_at[i] = -1;
        begin
            logic [31:0] crc;
            logic [7:0]  text [9];
            text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
            crc = 32'hFFFFFFFF;
            foreach (text[i]) crc = crc_update(crc, text[i]);
            if (~crc != 32'hCBF43926) fail("bench CRC-32 of 123456789");
        end

        $display("reset and initialization");
        reset_all();
        expect_reg(12'h801, 32'd1, "status");
        expect_reg(12'h800, 32'h03000000, "CONST_FIELD");
        expect_reg(12'h7FE, 32'd0, "entry 511 account after initialization");

        $display("known frames, commit and latency");
        set_entry(10, 16'h00F0, 1518, 0, 1'b1, 16'hFFFF, 16'hFFFF);
        set_entry(11, 16'h0001, 1518, 3, 1'b0, 16'hFFFF, 16'hFFFF);
        id = build(0, 10, 65, 0, 16'h00F0, 1'b1);
        queue_frame(id);
        drain();
        latency = f_fin[id] - f_end[id];
        $display("  65-byte frame: last byte in cycle %0d, commit at its flop in cycle %0d (%0d)", f_end[id], f_fin[id], latency);
        if (latency > 7) fail("commit later than cycle 7");
        id = build(2, 11, 64, 0, 16'h0001, 1'b0);
        queue_frame(id);
        drain();
        latency = f_fin[id] - f_end[id];
        $display("  64-byte frame: commit in cycle %0d after its last byte", latency);
        if (latency > 7) fail("commit later than cycle 7");
        for (int lane = 0; lane < 4; lane++) begin
            foreach (lengths[i]) begin
                if (i % 2 == 0) queue_frame(build(lane, 10, lengths[i], 0, 16'h00F0, 1'b1));
                else queue_frame(build(lane, 11, lengths[i], 0, 16'h0001, 1'b0));
            end
        end
        drain();

        $display("back-to-back 64- and 65-byte frames on all lanes");
        for (int round = 0; round < 40; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                queue_frame(build(lane, 10, (round < 20) ? 64 : 65, 0, 16'h00F0, 1'b1));
            end
        end
        drain();
        for (int lane = 0; lane < 4; lane++) begin
            reg_read(12'(12'h907 + 8 * lane), value);
            $display("  lane %0d staging high-water mark %0d words", lane, value);
        end

        $display("drop classes");
        set_entry(12, 16'h0002, 200, 0, 1'b0, 16'hFFFF, 16'hFFFF);
        set_entry(13, 16'h0000, 1518, 0, 1'b0, 16'hFFFF, 16'hFFFF);
        set_entry(14, 16'h0004, 1518, 0, 1'b0, 16'hFFFF, 100);
        id = build(1, 10, 80, 1);
        f_bytes[id][79] ^= 8'h10;
        queue_frame(id);
        queue_frame(build(1, 10, 63, 2), 3);
        id = build(1, 10, 80, 3);
        f_bytes[id][2] = 8'h55;
        queue_frame(id, 3);
        start = table_checks;
        queue_frame(build(1, 600, 80, 3), 3);
        queue_frame(build(1, 512, 80, 3), 3);
        drain();
        if (table_checks != start) fail("a VL ID of 512 or more reached the table");
        queue_frame(build(1, 10, 3, 3), 3);
        id = build(1, 10, 80, 6);
        user_at[id] = 30;
        queue_frame(id, 3);
        id = build(1, 10, 80, 6);
        user_at[id] = 79;
        f_bytes[id][70] ^= 8'h01;
        queue_frame(id, 3);
        queue_frame(build(1, 10, 1519, 2), 3);
        queue_frame(build(1, 10, 2000, 2), 3);
        queue_frame(build(1, 12, 201, 2), 3);
        queue_frame(build(1, 12, 200, 0, 16'h0002, 1'b0), 3);
        queue_frame(build(1, 13, 100, 4), 3);
        queue_frame(build(1, 14, 150, 4), 3);
        queue_frame(build(1, 14, 90, 0, 16'h0004, 1'b0), 3);
        drain();
        expect_reg(12'(4 * 14 + 2), 32'd10, "account after a debit");

        $display("overflow");
        credit_hold = 1;
        queue_frame(build(3, 10, 200, 5));
        repeat (150) @(posedge clk);

        // The overflowed frame's staged words leave unwritten, so this frame
        // finds the FIFO empty. The credits come back at its fifth word, so
        // from a depth of 4 it is committed.
        if (STAGE_DEPTH >= 4) id = build(3, 10, 64, 0, 16'h00F0, 1'b1);
        else id = build(3, 10, 64, 5);
        queue_frame(id, 2);
        repeat (90) @(posedge clk);
        credit_hold = 0;
        drain();
        expect_reg(12'h91F, 32'(STAGE_DEPTH), "staging high-water mark of lane 3");

        // With both spares taken and their requests waiting, the third
        // frame's eight words wait in the FIFO and the fourth overflows.
        // Below a depth of 8 the third overflows instead and leaves the FIFO
        // unwritten, so the fourth is stored and overflows in turn. At 8 the
        // fourth finds the FIFO full and stores nothing.
        cell_hold = 1;
        queue_frame(build(0, 10, 64, 0, 16'h00F0, 1'b1));
        queue_frame(build(0, 10, 64, 0, 16'h00F0, 1'b1));
        queue_frame(build(0, 10, 64, (STAGE_DEPTH < 8) ? 5 : 0, 16'h00F0, 1'b1));
        id = build(0, 10, 64, 5);
        f_nofin[id] = STAGE_DEPTH == 8;
        queue_frame(id);
        repeat (250) @(posedge clk);
        if (cell_asked[0] != 2) fail($sformatf("lane 0 has %0d cell requests waiting, expected 2", cell_asked[0]));
        cell_hold = 0;
        drain();
        check_counters();

        // Each lane's first frame overflows with two cells written and its
        // second with none. Both must end while the cells are still held.
        $display("no cell granted while two long frames arrive on every lane");
        begin
            int held_ids [$];
            int last_end;
            cell_hold = 1;
            for (int lane = 0; lane < 4; lane++) begin
                for (int i = 0; i < 2; i++) begin
                    id = build(lane, 10, 1518, 5);
                    held_ids.push_back(id);
                    queue_frame(id, 5 * lane + 40 * i);
                end
            end
            while (beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() != 0) @(posedge clk);
            last_end = cycle;
            repeat (100) @(posedge clk);
            foreach (held_ids[i]) begin
                if (f_fin[held_ids[i]] < 0)
                    fail($sformatf("frame %0d of lane %0d not ended %0d cycles after the last byte", held_ids[i],
                                   f_lane[held_ids[i]], cycle - last_end));
                else
                    $display("  frame %0d of lane %0d ended %0d cycles after its last byte", held_ids[i],
                             f_lane[held_ids[i]], f_fin[held_ids[i]] - f_end[held_ids[i]]);
            end
            cell_hold = 0;
            drain();
            check_counters();
        end

        // Each lane's third frame is fully staged behind two frames that
        // took the spares. Held for less than the cell bound it is stored.
        // Held longer, it is dropped as overflow within the bound, and so is
        // a frame with a bad CRC whose first word waits for a cell.
        $display("a received frame waits for a cell no longer than the bound");
        for (int hold = 0; hold < 2; hold++) begin
            int waiting_ids [$];
            int last_end;
            int latest;
            waiting_ids.delete();
            cell_hold = 1;
            for (int lane = 0; lane < 4; lane++) begin
                queue_frame(build(lane, 10, 64, 0, 16'h00F0, 1'b1), 3 * lane);
                queue_frame(build(lane, 10, 64, 0, 16'h00F0, 1'b1));
                if (hold == 0) begin
                    id = build(lane, 10, 64, (STAGE_DEPTH < 8) ? 5 : 0, 16'h00F0, 1'b1);
                end else begin
                    id = build(lane, 10, 64, 5);
                    if (lane >= 2) f_bytes[id][20] ^= 8'h01;
                end
                waiting_ids.push_back(id);
                queue_frame(id);
            end
            while (beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() != 0) @(posedge clk);
            last_end = cycle;
            repeat ((hold == 0) ? 100 : 200) @(posedge clk);
            cell_hold = 0;
            latest = 0;
            foreach (waiting_ids[i]) begin
                id = waiting_ids[i];
                if (hold == 1 && f_fin[id] < 0) begin
                    fail($sformatf("frame %0d of lane %0d waits for a cell %0d cycles after its last byte", id,
                                   f_lane[id], cycle - f_end[id]));
                end else if (f_fin[id] >= 0 && f_fin[id] - f_end[id] > latest) begin
                    latest = f_fin[id] - f_end[id];
                end
            end
            if (hold == 1 && latest > 0)
                $display("  held 200 cycles: waiting frames dropped by %0d cycles after their last bytes", latest);
            drain();
            if (hold == 0) begin
                foreach (waiting_ids[i]) begin
                    id = waiting_ids[i];
                    if (f_fin[id] - f_end[id] > latest) latest = f_fin[id] - f_end[id];
                end
                $display("  held 100 cycles: waiting frames ended by %0d cycles after their last bytes", latest);
            end
            check_counters();
        end

        $display("two lanes on one VL, offsets -3 to +3");
        for (int offset = -3; offset <= 3; offset++) begin
            int first_id;
            int second_id;
            set_entry(20, 16'h0001, 1518, 0, 1'b0, 16'hFFFF, 100);
            first_id  = build(0, 20, 100, EITHER, 16'h0001, 1'b0);
            second_id = build(1, 20, 100, EITHER, 16'h0001, 1'b0);
            @(negedge clk);
            queue_frame(first_id, 3);
            queue_frame(second_id, 3 + offset);
            drain();
            seen_offset[offset] = 1;
            if (f_drop[first_id] + f_drop[second_id] != 1) fail($sformatf("offset %0d: %0d drops", offset, f_drop[first_id] + f_drop[second_id]));
            if (offset > 0 && f_drop[first_id] != 0) fail($sformatf("offset %0d: the earlier frame was dropped", offset));
            if (offset < 0 && f_drop[second_id] != 0) fail($sformatf("offset %0d: the earlier frame was dropped", offset));
            expect_reg(12'(4 * 20 + 2), 32'd0, "account after two frames");
            expect_count[0][f_drop[first_id] ? 4 : 0]++;
            expect_count[1][f_drop[second_id] ? 4 : 0]++;
        end
        cover_offsets("second lane");

        $display("account write against a frame check");
        for (int offset = -5; offset <= 5; offset++) begin
            set_entry(21, 16'h0001, 1518, 0, 1'b0, 16'hFFFF, 50);
            id = build(2, 21, 100, EITHER, 16'h0001, 1'b0);
            @(negedge clk);
            start = cycle + 100;
            queue_frame(id);
            at_cycle(start + offset);
            reg_write(12'(4 * 21 + 2), 150);
            write_issue = reg_issue;
            drain();
            reg_read(12'(4 * 21 + 2), value);
            seen_offset[write_issue - frame_issue] = 1;
            if (write_issue < frame_issue) begin
                if (!(f_drop[id] == 0 && value == 50))
                    fail($sformatf("write %0d cycles ahead: drop %0d with account %0d", frame_issue - write_issue, f_drop[id], value));
            end else begin
                if (!(f_drop[id] == 1 && value == 150))
                    fail($sformatf("write %0d cycles behind: drop %0d with account %0d", write_issue - frame_issue, f_drop[id], value));
            end
            expect_count[2][f_drop[id] ? 4 : 0]++;
        end
        cover_offsets("register write");

        $display("sweep against a frame check");
        for (int trial = 0; trial < 34; trial++) begin
            int offset;
            offset   = trial % 17 - 8;
            sweep_vl = 30 + trial / 17;
            set_entry(sweep_vl, 16'h0001, 100, 0, 1'b0, 1000, 50);
            id = build(3, sweep_vl, 80, EITHER, 16'h0001, 1'b0);
            @(negedge clk);
            start = cycle + 150;
            queue_frame(id, 70);
            fork
                tick_at(start - 62 - sweep_vl % 3 + offset);
            join_none
            drain();
            wait_sweep();
            reg_read(12'(4 * sweep_vl + 2), value);
            seen_offset[sweep_issue - frame_issue] = 1;
            if (sweep_issue < frame_issue) begin
                if (!(f_drop[id] == 0 && value == 70))
                    fail($sformatf("sweep %0d cycles ahead: drop %0d with account %0d", frame_issue - sweep_issue, f_drop[id], value));
            end else begin
                if (!(f_drop[id] == 1 && value == 150))
                    fail($sformatf("sweep %0d cycles behind: drop %0d with account %0d", sweep_issue - frame_issue, f_drop[id], value));
            end
            expect_count[3][f_drop[id] ? 4 : 0]++;
        end
        // Within a sweep, no sweep read issues in the cycle before or after a frame check
        cover_offsets("sweep", 2);

        $display("refill and ceiling");
        set_entry(40, 16'h0001, 100, 1, 1'b0, 250, 0);
        set_entry(41, 16'h0001, 10, 0, 1'b0, 1000, 0);
        begin
            int account;
            int ms;
            account = 0;
            ms = dut.u_policer.ms_count_q;
            for (int tick = 0; tick < 7; tick++) begin
                tick_at(cycle + 2);
                wait_sweep();
                ms = (ms + 1) % 128;
                if (ms % 2 == 0) account = (account + 100 > 250) ? 250 : account + 100;
                expect_reg(12'(4 * 40 + 2), 32'(account), $sformatf("account after ms %0d", ms));
            end
            expect_reg(12'(4 * 41 + 2), 32'd70, "account of a BAG of one");
            tick_at(cycle + 2);
            tick_at(cycle + 2);
            tick_at(cycle + 2);
            wait_sweep();
            expect_reg(12'(4 * 41 + 2), 32'd90, "ticks during a sweep kept once");
        end
        check_counters();

        $display("random traffic");
        for (int lane = 0; lane < 4; lane++) set_entry(50 + lane, 16'h0100, 1518, 0, 1'b0, 16'hFFFF, 16'hFFFF);
        follow_overflow = 1;
        grant_jitter    = 6;
        link_jitter     = 4;
        credit_extra    = 3;
        fin_jitter      = 8;
        start           = commits;
        for (int round = 0; round < 60; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                int pick;
                int len;
                int expect_class;
                pick = $urandom_range(99, 0);
                if (pick < 65)      len = $urandom_range(200, 64);
                else if (pick < 77) len = $urandom_range(63, 1);
                else if (pick < 92) len = $urandom_range(1518, 201);
                else                len = $urandom_range(1700, 1519);
                id = build(lane, 50 + lane, len, 0, 16'h0100, 1'b0);
                expect_count[lane][0]--;
                if ($urandom_range(19, 0) == 0 && len > 10) f_bytes[id][len - 1] ^= 8'h20;
                if ($urandom_range(29, 0) == 0) user_at[id] = $urandom_range(len - 1, 0);
                if (user_at[id] >= 0)        expect_class = 6;
                else if (len >= 1519)        expect_class = 2;
                else if (len < 6)            expect_class = 3;
                else if (!residue_ok(id))    expect_class = 1;
                else if (len < 64)           expect_class = 2;
                else                         expect_class = 0;
                f_expect[id] = expect_class;
                expect_count[lane][expect_class]++;
                queue_frame(id, $urandom_range(3, 0) == 0 ? $urandom_range(40, 1) : 0);
            end
        end
        drain();
        repeat (50) @(posedge clk);
        follow_overflow = 0;
        grant_jitter    = 0;
        link_jitter     = 0;
        credit_extra    = 0;
        fin_jitter      = 0;
        $display("  %0d commits, %0d overflow drops", commits - start,
                 expect_count[0][5] + expect_count[1][5] + expect_count[2][5] + expect_count[3][5]);
        $display("  %0d frame ends with a word still in a write slot, at most %0d of %0d slots in use",
                 fins_before_write, slots_most, SLOTS);
        if (fins_before_write == 0) fail("no frame ended before the write of its last word");
        check_counters();

        $display("memory BIST");
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        bist_run <= 1'b1;
        start = cycle;
        while (!bist_done) @(posedge clk);
        $display("  done after %0d cycles, fail %0d", cycle - start, bist_fail);
        if (bist_fail) fail("BIST of the VL table");
        bist_run <= 1'b0;
        repeat (3) @(posedge clk);
        for (int lane = 0; lane < 4; lane++) begin
            lane_ids[lane].delete();
            for (int index = 0; index < 8; index++) expect_count[lane][index] = 0;
        end
        reset_all();
        expect_reg(12'(4 * 40 + 2), 32'd0, "account cleared after BIST");
        queue_frame(build(0, 40, 64, 2));
        drain();
        check_counters();

        $display("counter and high-water mark clear");
        reg_write(12'h902, 32'h1234);
        expect_count[0][2] = 0;
        reg_write(12'h907, 32'd0);
        check_counters();
        expect_reg(12'h907, 32'd0, "cleared high-water mark");

        $display("%0d frames, %0d committed, %0d dropped", frames, commits, drops);
        $display("most cell requests waiting per lane: %0d %0d %0d %0d", cell_asked_most[0], cell_asked_most[1],
                 cell_asked_most[2], cell_asked_most[3]);
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_ids[lane].size() != 0) fail($sformatf("lane %0d has frames without an end", lane));
        end
        if (errors == 0) $display("swp_ingress_tb: PASS");
        else $error("swp_ingress_tb: FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $error("time-out");
        $finish;
    end

endmodule
