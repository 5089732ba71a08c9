// Buffer manager unit testbench

`timescale 1ns/1ps

module swp_bm_tb;

    // Clock and resets
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic base_rst_n = 1'b0;

    always #4 clk = ~clk;

    // Partition side, driven from the partitions' output flops
    logic [3:0]  bm_cell_req = '0;
    logic [7:0]  bm_cell_lane = '0;
    logic [3:0]  bm_cell_link = '0;
    logic [35:0] bm_cell_prev = '0;
    logic [35:0] bm_cell_cur = '0;
    logic [3:0]  bm_desc_req = '0;
    logic [7:0]  bm_desc_lane = '0;
    logic [3:0]  bm_fin_valid = '0;
    logic [3:0]  bm_fin_drop = '0;
    logic [31:0] bm_fin_desc = '0;
    logic [35:0] bm_fin_first = '0;
    logic [35:0] bm_fin_last = '0;
    logic [19:0] bm_fin_cells = '0;
    logic [43:0] bm_fin_len = '0;
    logic [11:0] bm_fin_rot = '0;
    logic [63:0] bm_fin_mask = '0;
    logic [3:0]  bm_fin_prio = '0;
    logic [3:0]  bm_rel_valid = '0;
    logic [31:0] bm_rel_desc = '0;
    logic [3:0]  lk_req_valid = '0;
    logic [7:0]  lk_req_lane = '0;
    logic [35:0] lk_req_cell = '0;
    logic [3:0]  enq_credit = '0;

    wire  [3:0]  bm_cell_gnt;
    wire  [7:0]  bm_cell_gnt_lane;
    wire  [35:0] bm_cell_id;
    wire  [3:0]  bm_desc_gnt;
    wire  [7:0]  bm_desc_gnt_lane;
    wire  [31:0] bm_desc_id;
    wire  [3:0]  bm_fin_credit;
    wire  [3:0]  lk_rsp_valid;
    wire  [7:0]  lk_rsp_lane;
    wire  [35:0] lk_rsp_next;
    wire  [3:0]  enq_valid;
    wire  [31:0] enq_desc;
    wire  [35:0] enq_first;
    wire  [43:0] enq_len;
    wire  [11:0] enq_rot;
    wire  [3:0]  enq_prio;
    wire  [15:0] enq_lanes;
    wire  [7:0]  enq_wait;
    wire  [9:0]  free_cells;
    wire  [8:0]  free_descs;
    wire         init_done;
    wire         commit_pulse;
    wire         drop_pulse;
    logic        bist_run = 1'b0;
    wire         bist_done;
    wire  [1:0]  bist_fail;
    logic [31:0] write_pending = '0;

    swp_bm dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .base_rst_n       (base_rst_n),
        .scan_en          (1'b0),
        .bm_cell_req      (bm_cell_req),
        .bm_cell_lane     (bm_cell_lane),
        .bm_cell_link     (bm_cell_link),
        .bm_cell_prev     (bm_cell_prev),
        .bm_cell_cur      (bm_cell_cur),
        .bm_desc_req      (bm_desc_req),
        .bm_desc_lane     (bm_desc_lane),
        .bm_fin_valid     (bm_fin_valid),
        .bm_fin_drop      (bm_fin_drop),
        .bm_fin_desc      (bm_fin_desc),
        .bm_fin_first     (bm_fin_first),
        .bm_fin_last      (bm_fin_last),
        .bm_fin_cells     (bm_fin_cells),
        .bm_fin_len       (bm_fin_len),
        .bm_fin_rot       (bm_fin_rot),
        .bm_fin_mask      (bm_fin_mask),
        .bm_fin_prio      (bm_fin_prio),
        .bm_rel_valid     (bm_rel_valid),
        .bm_rel_desc      (bm_rel_desc),
        .lk_req_valid     (lk_req_valid),
        .lk_req_lane      (lk_req_lane),
        .lk_req_cell      (lk_req_cell),
        .enq_credit       (enq_credit),
        .bm_cell_gnt      (bm_cell_gnt),
        .bm_cell_gnt_lane (bm_cell_gnt_lane),
        .bm_cell_id       (bm_cell_id),
        .bm_desc_gnt      (bm_desc_gnt),
        .bm_desc_gnt_lane (bm_desc_gnt_lane),
        .bm_desc_id       (bm_desc_id),
        .bm_fin_credit    (bm_fin_credit),
        .lk_rsp_valid     (lk_rsp_valid),
        .lk_rsp_lane      (lk_rsp_lane),
        .lk_rsp_next      (lk_rsp_next),
        .enq_valid        (enq_valid),
        .enq_desc         (enq_desc),
        .enq_first        (enq_first),
        .enq_len          (enq_len),
        .enq_rot          (enq_rot),
        .enq_prio         (enq_prio),
        .enq_lanes        (enq_lanes),
        .enq_wait         (enq_wait),
        .free_cells       (free_cells),
        .free_descs       (free_descs),
        .init_done        (init_done),
        .commit_pulse     (commit_pulse),
        .drop_pulse       (drop_pulse),
        .bist_run         (bist_run),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .write_pending    (write_pending)
    );

    // Traffic settings of the current phase
    int  start_percent;     // chance a cycle that an idle lane starts a frame
    int  cell_percent;      // chance a cycle that a busy lane starts its next cell
    int  max_cells;         // frame length in cells, 1 to max_cells
    int  fixed_cells;       // when not zero, every frame has this many cells
    int  drop_percent;
    int  broadcast_percent;
    int  egress_min;        // cycles from enqueue to the first link read
    int  egress_spread;
    bit  egress_hold;       // copies wait while set
    int  fin_gap;           // cycles from the last cell request to the frame end
    bit  traffic_on;

    // Lane state (lane index 4q + l). A lane keeps two spare cells, so up
    // to two of its cell requests wait at the top, and it takes its next
    // cell only after the request for the last one has left.
    int  spare_cells      [16][$];
    int  cell_wanted      [16];
    int  cell_outstanding [16];
    bit  two_waiting_seen [16];
    longint last_take     [16];
    int  cells_asked      [16];
    int  cells_granted    [16];
    int  link_request     [16];
    bit  cell_link_flag   [16];
    int  cell_prev_id     [16];
    int  cell_cur_id      [16];
    bit  spare_desc_valid [16];
    int  spare_desc       [16];
    bit  desc_wanted      [16];
    bit  desc_outstanding [16];
    bit  frame_active     [16];
    int  frame_cells      [16][$];
    int  frame_target     [16];
    bit  frame_drop       [16];
    int  frame_ready_time [16];
    bit  fin_wanted       [16];

    // Egress copies per lane: descriptor and the cycle the copy may start
    int  copy_desc        [16][$];
    int  copy_time        [16][$];
    int  walk_index       [16];
    bit  walk_active      [16];
    bit  link_wanted      [16];
    bit  link_outstanding [16];

    // Partition state
    int  fin_credits      [4];
    int  release_queue    [4][$];
    int  credit_due       [4][$];
    int  cell_turn        [4];
    int  desc_turn        [4];
    int  fin_turn         [4];
    int  link_turn        [4];

    // Committed frames by descriptor
    int  desc_chain       [256][$];
    int  desc_refs        [256];
    int  desc_len         [256];
    int  desc_rot         [256];
    int  desc_mask        [256];
    int  desc_prio        [256];
    int  desc_fin_cycle   [256];
    bit  desc_enqueued    [256];

    // Ownership as the partitions see it
    bit  cell_held        [512];
    bit  desc_held        [256];
    int  cells_held;
    int  descs_held;
    int  cells_returned;
    int  cells_appended;
    int  descs_released;
    int  descs_returned;
    int  returned_chain   [int];   // first cell to cells, for chains on their way back

    // Statistics
    longint cycle;
    int  errors;
    int  pops;
    int  port_a_uses;
    int  chain_writes;
    int  commits;
    int  drops;
    int  enqueues;
    int  releases;
    int  link_checks;
    int  latency_min;
    int  latency_max;
    int  same_desc_releases;
    int  four_releases;
    int  four_releases_commit;
    int  list_minimum;
    int  chain_waits;
    longint last_pop      [2];
    longint last_low_free [2];
    int  free_offset_seen [4];   // frees of a short list 1 cycle before, with, 1 and 2 cycles after its pop

    // Values taken into the partitions' input flops
    logic [3:0]  in_cell_gnt;
    logic [7:0]  in_cell_gnt_lane;
    logic [35:0] in_cell_id;
    logic [3:0]  in_desc_gnt;
    logic [7:0]  in_desc_gnt_lane;
    logic [31:0] in_desc_id;
    logic [3:0]  in_fin_credit;
    logic [3:0]  in_lk_rsp_valid;
    logic [7:0]  in_lk_rsp_lane;
    logic [35:0] in_lk_rsp_next;
    logic [3:0]  in_enq_valid;

    function automatic int popcount16(input int value);
        int count = 0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            count += (value >> bit_index) & 1;
        end
        return count;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Count the cells and descriptors against their totals
    task automatic check_totals();
        int list_cells;
        int granted_cells;
        int granted_descs;
        int transit_cells;
        int transit_descs;
        int pool_descs;
        list_cells    = int'(dut.u_links.count0) + int'(dut.u_links.count1)
                      + int'(dut.u_links.added0) + int'(dut.u_links.added1);
        granted_cells = $countones(bm_cell_gnt) + $countones(in_cell_gnt);
        granted_descs = $countones(bm_desc_gnt) + $countones(in_desc_gnt);
        transit_cells = cells_returned - cells_appended;
        transit_descs = descs_released - descs_returned;
        pool_descs    = 256 - int'(dut.u_pool.used);
        if (list_cells + granted_cells + cells_held + transit_cells != 512) begin
            fail($sformatf("cells: %0d in lists + %0d granted + %0d held + %0d returning != 512",
                           list_cells, granted_cells, cells_held, transit_cells));
        end
        if (pool_descs + granted_descs + descs_held + transit_descs != 256) begin
            fail($sformatf("descriptors: %0d free + %0d granted + %0d held + %0d returning != 256",
                           pool_descs, granted_descs, descs_held, transit_descs));
        end
        if (list_cells < list_minimum) begin
            list_minimum = list_cells;
        end
    endtask

    // Watch the internal events that the totals need
    task automatic observe_internals();
        if (dut.u_links.free_fire) begin
            int first;
            int cells;
            first = int'(dut.u_links.free_head[8:0]);
            cells = int'(dut.u_links.free_head[22:18]);
            if (!returned_chain.exists(first)) begin
                fail($sformatf("append of chain at cell %0d that was never returned", first));
            end else begin
                if (returned_chain[first] != cells) begin
                    fail($sformatf("append of chain %0d with %0d cells, %0d returned", first, cells,
                                   returned_chain[first]));
                end
                returned_chain.delete(first);
            end
            cells_appended += cells;
        end
        if (dut.u_desc.return_valid) begin
            descs_returned++;
        end
        if (dut.u_links.a_men) begin
            port_a_uses++;
        end
        if (dut.u_links.chain_valid) begin
            chain_writes++;
        end
        if ((dut.u_commit.head_valid & dut.u_commit.head_wait) != 4'd0) begin
            chain_waits++;
        end
        for (int lane = 0; lane < 16; lane++) begin
            if (dut.u_links.request_count[lane] == 2'd2) begin
                two_waiting_seen[lane] = 1'b1;
            end
        end

        // Frees of a list with three cells or fewer around its pops
        for (int list = 0; list < 2; list++) begin
            bit popped;
            bit freed;
            int count;
            popped = (list == 0) ? dut.u_links.pop0 : dut.u_links.pop1;
            freed  = (list == 0) ? dut.u_links.free0 : dut.u_links.free1;
            count  = (list == 0) ? int'(dut.u_links.count0) : int'(dut.u_links.count1);
            if (popped) begin
                if (cycle - last_low_free[list] == 1) begin
                    free_offset_seen[0]++;
                end
                last_pop[list] = cycle;
            end
            if (freed && count <= 3) begin
                if (cycle - last_pop[list] <= 2) begin
                    free_offset_seen[1 + int'(cycle - last_pop[list])]++;
                end
                last_low_free[list] = cycle;
            end
        end
    endtask

    // Give cells and descriptors back
    task automatic return_chain(input int chain[$]);
        foreach (chain[index]) begin
            if (!cell_held[chain[index]]) begin
                fail($sformatf("cell %0d returned but not held", chain[index]));
            end
            cell_held[chain[index]] = 1'b0;
        end
        cells_held     -= chain.size();
        cells_returned += chain.size();
        if (returned_chain.exists(chain[0])) begin
            fail($sformatf("chain at cell %0d returned twice", chain[0]));
        end
        returned_chain[chain[0]] = chain.size();
    endtask

    // Take what the top sent two cycles ago
    task automatic take_inputs();
        for (int partition = 0; partition < 4; partition++) begin
            if (in_cell_gnt[partition]) begin
                int lane;
                int id;
                lane = 4 * partition + int'(in_cell_gnt_lane[2*partition +: 2]);
                id   = int'(in_cell_id[9*partition +: 9]);
                pops++;
                if (cell_outstanding[lane] == 0 || spare_cells[lane].size() + cell_outstanding[lane] > 2) begin
                    fail($sformatf("cell grant to lane %0d without a request", lane));
                end
                if (cell_held[id]) begin
                    fail($sformatf("cell %0d granted while held", id));
                end
                cell_held[id] = 1'b1;
                cells_held++;
                spare_cells[lane].push_back(id);
                cell_outstanding[lane]--;
                cells_granted[lane]++;
            end
            if (in_desc_gnt[partition]) begin
                int lane;
                int id;
                lane = 4 * partition + int'(in_desc_gnt_lane[2*partition +: 2]);
                id   = int'(in_desc_id[8*partition +: 8]);
                if (!desc_outstanding[lane] || spare_desc_valid[lane]) begin
                    fail($sformatf("descriptor grant to lane %0d without a request", lane));
                end
                if (desc_held[id]) begin
                    fail($sformatf("descriptor %0d granted while held", id));
                end
                desc_held[id]          = 1'b1;
                descs_held++;
                spare_desc_valid[lane] = 1'b1;
                spare_desc[lane]       = id;
                desc_outstanding[lane] = 1'b0;
            end
            if (in_fin_credit[partition]) begin
                fin_credits[partition]++;
                if (fin_credits[partition] > 4) begin
                    fail($sformatf("partition %0d got a fifth frame end credit", partition));
                end
            end
            if (in_lk_rsp_valid[partition]) begin
                int lane;
                int desc;
                int expected;
                lane = 4 * partition + int'(in_lk_rsp_lane[2*partition +: 2]);
                if (!link_outstanding[lane]) begin
                    fail($sformatf("link response to lane %0d without a request", lane));
                end else begin
                    desc     = copy_desc[lane][0];
                    expected = desc_chain[desc][walk_index[lane] + 1];
                    if (int'(in_lk_rsp_next[9*partition +: 9]) != expected) begin
                        fail($sformatf("link of cell %0d read %0d, expected %0d",
                                       desc_chain[desc][walk_index[lane]],
                                       in_lk_rsp_next[9*partition +: 9], expected));
                    end
                    link_checks++;
                    walk_index[lane]++;
                end
                link_outstanding[lane] = 1'b0;
            end
        end
    endtask

    // Check an enqueue at the top's output flops
    task automatic check_enqueue();
        int desc;
        int lanes;
        int wait_expected;
        if (enq_valid == 4'd0) begin
            return;
        end
        enqueues++;
        if (enq_valid != 4'hF) begin
            fail("enqueue not sent to every partition");
        end
        desc = int'(enq_desc[7:0]);
        if (desc_refs[desc] == 0 || desc_enqueued[desc]) begin
            fail($sformatf("enqueue of descriptor %0d that was not committed", desc));
            return;
        end
        desc_enqueued[desc] = 1'b1;
        // The wait is the cycles beyond the two of a frame end that the top takes at once, at most 3
        wait_expected = int'(cycle - desc_fin_cycle[desc]) - 2;
        if (wait_expected > 3) wait_expected = 3;
        for (int partition = 0; partition < 4; partition++) begin
            if (int'(enq_desc[8*partition +: 8]) != desc
                || int'(enq_first[9*partition +: 9]) != desc_chain[desc][0]
                || int'(enq_len[11*partition +: 11]) != desc_len[desc]
                || int'(enq_rot[3*partition +: 3]) != desc_rot[desc]
                || int'(enq_prio[partition]) != desc_prio[desc]
                || int'(enq_wait[2*partition +: 2]) != wait_expected) begin
                fail($sformatf("enqueue fields of descriptor %0d wrong in partition %0d", desc, partition));
            end
            lanes = 0;
            for (int lane = 0; lane < 4; lane++) begin
                lanes |= ((desc_mask[desc] >> (4 * lane + partition)) & 1) << lane;
            end
            if (int'(enq_lanes[4*partition +: 4]) != lanes) begin
                fail($sformatf("enqueue lanes of descriptor %0d wrong in partition %0d", desc, partition));
            end
        end
        if (cycle - desc_fin_cycle[desc] < latency_min) begin
            latency_min = int'(cycle - desc_fin_cycle[desc]);
        end
        if (cycle - desc_fin_cycle[desc] > latency_max) begin
            latency_max = int'(cycle - desc_fin_cycle[desc]);
        end
    endtask

    // Accept enqueues into the egress model (values of the input flops)
    task automatic take_enqueue(input logic [3:0] valid, input logic [7:0] desc_value, input logic [15:0] lanes);
        if (valid == 4'd0) begin
            return;
        end
        for (int partition = 0; partition < 4; partition++) begin
            credit_due[partition].push_back(int'(cycle) + $urandom_range(0, 3));
            for (int lane = 0; lane < 4; lane++) begin
                if (lanes[4*partition + lane]) begin
                    copy_desc[4*partition + lane].push_back(int'(desc_value));
                    copy_time[4*partition + lane].push_back(int'(cycle) + egress_min + $urandom_range(0, egress_spread));
                end
            end
        end
    endtask

    // Lane behaviour: cells, frame ends and egress walks
    task automatic run_lanes();
        for (int lane = 0; lane < 16; lane++) begin
            // Start a frame or its next cell
            if (traffic_on && !frame_active[lane] && !fin_wanted[lane] && spare_cells[lane].size() != 0
                && spare_desc_valid[lane] && $urandom_range(0, 99) < start_percent) begin
                frame_active[lane] = 1'b1;
                frame_cells[lane].delete();
                frame_target[lane] = (fixed_cells != 0) ? fixed_cells : 1 + $urandom_range(0, max_cells - 1);
                frame_drop[lane]   = $urandom_range(0, 99) < drop_percent;
            end
            // A cell holds eight words, so a lane's next cell of a frame
            // opens eight cycles or more after its last one. Of a lane's two
            // waiting requests only one may link, so the next link waits
            // until the request that carried the last one has been granted,
            // counting grants in request order.
            if (frame_active[lane] && spare_cells[lane].size() != 0 && cell_wanted[lane] == 0
                && frame_cells[lane].size() < frame_target[lane]
                && (frame_cells[lane].size() == 0
                    || (cycle - last_take[lane] >= 8 && cells_granted[lane] >= link_request[lane]
                        && $urandom_range(0, 99) < cell_percent))) begin
                last_take[lane] = cycle;
                frame_cells[lane].push_back(spare_cells[lane][0]);
                cell_wanted[lane]      = 1;
                cell_link_flag[lane]   = frame_cells[lane].size() > 1;
                cell_cur_id[lane]      = spare_cells[lane].pop_front();
                cell_prev_id[lane]     = (frame_cells[lane].size() > 1) ? frame_cells[lane][frame_cells[lane].size() - 2] : 0;
                if (frame_cells[lane].size() == frame_target[lane]) begin
                    frame_ready_time[lane] = -1;
                end
            end

            // A frame ends some cycles after its last cell request left
            if (frame_active[lane] && frame_cells[lane].size() == frame_target[lane] && cell_wanted[lane] == 0
                && frame_ready_time[lane] >= 0 && cycle >= frame_ready_time[lane]) begin
                frame_active[lane] = 1'b0;
                fin_wanted[lane]   = 1'b1;
            end

            // Walk the chain of the oldest copy, then release it
            if (!walk_active[lane] && copy_desc[lane].size() != 0 && !egress_hold
                && cycle >= copy_time[lane][0]) begin
                walk_active[lane] = 1'b1;
                walk_index[lane]  = 0;
            end
            if (walk_active[lane] && !link_outstanding[lane] && !link_wanted[lane]) begin
                int desc;
                desc = copy_desc[lane][0];
                if (walk_index[lane] + 1 < desc_chain[desc].size()) begin
                    link_wanted[lane] = 1'b1;
                end else begin
                    release_queue[lane / 4].push_back(desc);
                    void'(copy_desc[lane].pop_front());
                    void'(copy_time[lane].pop_front());
                    walk_active[lane] = 1'b0;
                end
            end
        end
    endtask

    // Each partition sends at most one of each kind a cycle
    task automatic drive_partitions();
        logic [3:0]  next_cell_req = '0;
        logic [7:0]  next_cell_lane = '0;
        logic [3:0]  next_cell_link = '0;
        logic [35:0] next_cell_prev = '0;
        logic [35:0] next_cell_cur = '0;
        logic [3:0]  next_desc_req = '0;
        logic [7:0]  next_desc_lane = '0;
        logic [3:0]  next_fin_valid = '0;
        logic [3:0]  next_fin_drop = '0;
        logic [31:0] next_fin_desc = '0;
        logic [35:0] next_fin_first = '0;
        logic [35:0] next_fin_last = '0;
        logic [19:0] next_fin_cells = '0;
        logic [43:0] next_fin_len = '0;
        logic [11:0] next_fin_rot = '0;
        logic [63:0] next_fin_mask = '0;
        logic [3:0]  next_fin_prio = '0;
        logic [3:0]  next_rel_valid = '0;
        logic [31:0] next_rel_desc = '0;
        logic [3:0]  next_lk_valid = '0;
        logic [7:0]  next_lk_lane = '0;
        logic [35:0] next_lk_cell = '0;
        logic [3:0]  next_credit = '0;

        for (int partition = 0; partition < 4; partition++) begin
            // Cell request
            for (int step = 0; step < 4; step++) begin
                int lane;
                lane = 4 * partition + (cell_turn[partition] + step) % 4;
                if (cell_wanted[lane] != 0) begin
                    // A third request would overflow the top's count of two.
                    third_request: assert (cell_outstanding[lane] < 2)
                        else fail($sformatf("driver sends a third cell request for lane %0d", lane));
                    next_cell_req[partition]            = 1'b1;
                    next_cell_lane[2*partition +: 2]    = 2'(lane % 4);
                    next_cell_link[partition]           = cell_link_flag[lane];
                    next_cell_prev[9*partition +: 9]    = 9'(cell_prev_id[lane]);
                    next_cell_cur[9*partition +: 9]     = 9'(cell_cur_id[lane]);
                    cell_wanted[lane]--;
                    cell_outstanding[lane]++;
                    cells_asked[lane]++;
                    if (cell_link_flag[lane]) begin
                        link_request[lane] = cells_asked[lane];
                    end
                    if (frame_active[lane] && frame_ready_time[lane] < 0) begin
                        frame_ready_time[lane] = int'(cycle) + fin_gap + $urandom_range(0, 3);
                    end
                    cell_turn[partition] = (lane % 4) + 1;
                    break;
                end
            end

            // Descriptor request
            for (int step = 0; step < 4; step++) begin
                int lane;
                lane = 4 * partition + (desc_turn[partition] + step) % 4;
                if (desc_wanted[lane]) begin
                    next_desc_req[partition]         = 1'b1;
                    next_desc_lane[2*partition +: 2] = 2'(lane % 4);
                    desc_wanted[lane]      = 1'b0;
                    desc_outstanding[lane] = 1'b1;
                    desc_turn[partition]   = (lane % 4) + 1;
                    break;
                end
            end

            // Frame end
            for (int step = 0; step < 4 && fin_credits[partition] > 0; step++) begin
                int lane;
                lane = 4 * partition + (fin_turn[partition] + step) % 4;
                if (fin_wanted[lane]) begin
                    int chain[$];
                    chain = frame_cells[lane];
                    fin_wanted[lane] = 1'b0;
                    fin_credits[partition]--;
                    fin_turn[partition] = (lane % 4) + 1;
                    next_fin_valid[partition]         = 1'b1;
                    next_fin_drop[partition]          = frame_drop[lane];
                    next_fin_first[9*partition +: 9]  = 9'(chain[0]);
                    next_fin_last[9*partition +: 9]   = 9'(chain[chain.size() - 1]);
                    next_fin_cells[5*partition +: 5]  = 5'(chain.size());
                    if (frame_drop[lane]) begin
                        // Commit-only fields carry noise on a drop
                        next_fin_desc[8*partition +: 8]   = 8'($urandom);
                        next_fin_len[11*partition +: 11]  = 11'($urandom);
                        next_fin_rot[3*partition +: 3]    = 3'($urandom);
                        next_fin_mask[16*partition +: 16] = 16'($urandom);
                        next_fin_prio[partition]          = 1'($urandom);
                        drops++;
                        return_chain(chain);
                    end else begin
                        int desc;
                        int mask;
                        desc = spare_desc[lane];
                        mask = ($urandom_range(0, 99) < broadcast_percent) ? 16'hFFFF : 16'($urandom_range(1, 65535));
                        spare_desc_valid[lane] = 1'b0;
                        desc_wanted[lane]      = 1'b1;
                        desc_chain[desc]       = chain;
                        desc_refs[desc]        = popcount16(mask);
                        desc_len[desc]         = 64 * (chain.size() - 1) + $urandom_range(1, 64);
                        desc_rot[desc]         = $urandom_range(0, 7);
                        desc_mask[desc]        = mask;
                        desc_prio[desc]        = $urandom_range(0, 1);
                        desc_fin_cycle[desc]   = int'(cycle) + 1;
                        desc_enqueued[desc]    = 1'b0;
                        next_fin_desc[8*partition +: 8]   = 8'(desc);
                        next_fin_len[11*partition +: 11]  = 11'(desc_len[desc]);
                        next_fin_rot[3*partition +: 3]    = 3'(desc_rot[desc]);
                        next_fin_mask[16*partition +: 16] = 16'(mask);
                        next_fin_prio[partition]          = 1'(desc_prio[desc]);
                        commits++;
                    end
                    break;
                end
            end

            // Link read
            for (int step = 0; step < 4; step++) begin
                int lane;
                lane = 4 * partition + (link_turn[partition] + step) % 4;
                if (link_wanted[lane]) begin
                    next_lk_valid[partition]      = 1'b1;
                    next_lk_lane[2*partition +: 2] = 2'(lane % 4);
                    next_lk_cell[9*partition +: 9] = 9'(desc_chain[copy_desc[lane][0]][walk_index[lane]]);
                    link_wanted[lane]      = 1'b0;
                    link_outstanding[lane] = 1'b1;
                    link_turn[partition]   = (lane % 4) + 1;
                    break;
                end
            end

            // Release
            if (release_queue[partition].size() != 0) begin
                int desc;
                desc = release_queue[partition].pop_front();
                next_rel_valid[partition]      = 1'b1;
                next_rel_desc[8*partition +: 8] = 8'(desc);
                releases++;
                if (desc_refs[desc] <= 0) begin
                    fail($sformatf("bench released descriptor %0d too often", desc));
                end
                desc_refs[desc]--;
                if (desc_refs[desc] == 0) begin
                    return_chain(desc_chain[desc]);
                    desc_held[desc] = 1'b0;
                    descs_held--;
                    descs_released++;
                end
            end

            // Enqueue credit
            if (credit_due[partition].size() != 0 && cycle >= credit_due[partition][0]) begin
                void'(credit_due[partition].pop_front());
                next_credit[partition] = 1'b1;
            end
        end

        // Several partitions releasing one descriptor in one cycle
        for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
                if (next_rel_valid[first] && next_rel_valid[second]
                    && next_rel_desc[8*first +: 8] == next_rel_desc[8*second +: 8]) begin
                    same_desc_releases++;
                end
            end
        end

        // All four partitions releasing one descriptor in one cycle, also beside a commit
        if (next_rel_valid == 4'hF && next_rel_desc[7:0] == next_rel_desc[15:8]
            && next_rel_desc[7:0] == next_rel_desc[23:16] && next_rel_desc[7:0] == next_rel_desc[31:24]) begin
            four_releases++;
            if (next_fin_valid != 4'd0) begin
                four_releases_commit++;
            end
        end

        bm_cell_req  <= next_cell_req;
        bm_cell_lane <= next_cell_lane;
        bm_cell_link <= next_cell_link;
        bm_cell_prev <= next_cell_prev;
        bm_cell_cur  <= next_cell_cur;
        bm_desc_req  <= next_desc_req;
        bm_desc_lane <= next_desc_lane;
        bm_fin_valid <= next_fin_valid;
        bm_fin_drop  <= next_fin_drop;
        bm_fin_desc  <= next_fin_desc;
        bm_fin_first <= next_fin_first;
        bm_fin_last  <= next_fin_last;
        bm_fin_cells <= next_fin_cells;
        bm_fin_len   <= next_fin_len;
        bm_fin_rot   <= next_fin_rot;
        bm_fin_mask  <= next_fin_mask;
        bm_fin_prio  <= next_fin_prio;
        bm_rel_valid <= next_rel_valid;
        bm_rel_desc  <= next_rel_desc;
        lk_req_valid <= next_lk_valid;
        lk_req_lane  <= next_lk_lane;
        lk_req_cell  <= next_lk_cell;
        enq_credit   <= next_credit;
    endtask

    // One partition cycle: take the input flops, act, then capture the outputs
    logic       running = 1'b0;
    logic [7:0] in_enq_desc;
    logic [15:0] in_enq_lanes;

    always @(posedge clk) begin
        if (running) begin
            if ($isunknown({bm_cell_gnt, bm_desc_gnt, bm_fin_credit, lk_rsp_valid, enq_valid, init_done,
                            commit_pulse, drop_pulse, bist_done, bist_fail, free_cells, free_descs})) begin
                fail("a control output is unknown");
            end
            cycle++;
            check_totals();
            observe_internals();
            check_enqueue();
            take_inputs();
            take_enqueue(in_enq_valid, in_enq_desc, in_enq_lanes);
            run_lanes();
            drive_partitions();
        end
        in_cell_gnt      = bm_cell_gnt;
        in_cell_gnt_lane = bm_cell_gnt_lane;
        in_cell_id       = bm_cell_id;
        in_desc_gnt      = bm_desc_gnt;
        in_desc_gnt_lane = bm_desc_gnt_lane;
        in_desc_id       = bm_desc_id;
        in_fin_credit    = bm_fin_credit;
        in_lk_rsp_valid  = lk_rsp_valid;
        in_lk_rsp_lane   = lk_rsp_lane;
        in_lk_rsp_next   = lk_rsp_next;
        in_enq_valid     = enq_valid;
        in_enq_desc      = enq_desc[7:0];
        in_enq_lanes     = enq_lanes;
    end

    // Phases
    task automatic set_traffic(input int start, input int next_cell, input int cells_max, input int cells_fixed,
                               input int drop, input int broadcast, input int egress_first, input int egress_more);
        start_percent     = start;
        cell_percent      = next_cell;
        max_cells         = cells_max;
        fixed_cells       = cells_fixed;
        drop_percent      = drop;
        broadcast_percent = broadcast;
        egress_min        = egress_first;
        egress_spread     = egress_more;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit quiet();
        bit busy = 1'b0;
        for (int lane = 0; lane < 16; lane++) begin
            busy |= frame_active[lane] || fin_wanted[lane] || walk_active[lane] || copy_desc[lane].size() != 0
                 || cell_wanted[lane] != 0 || cell_outstanding[lane] != 0 || desc_wanted[lane] || desc_outstanding[lane];
        end
        for (int partition = 0; partition < 4; partition++) begin
            busy |= release_queue[partition].size() != 0 || credit_due[partition].size() != 0
                 || fin_credits[partition] != 4;
        end
        return !busy;
    endfunction

    task automatic drain(input string name);
        int waited = 0;
        traffic_on  = 1'b0;
        egress_hold = 1'b0;
        while ((!quiet() || cells_returned != cells_appended || descs_released != descs_returned) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(10);
        if (waited >= 20000) begin
            fail($sformatf("%s: traffic did not drain", name));
        end
        if (cells_returned != cells_appended || returned_chain.size() != 0) begin
            fail($sformatf("%s: %0d cells returned but %0d appended", name, cells_returned, cells_appended));
        end
        if (int'(free_cells) != 512 - cells_held) begin
            fail($sformatf("%s: free_cells %0d with %0d cells held", name, free_cells, cells_held));
        end
        if (int'(free_descs) != 256 - descs_held) begin
            fail($sformatf("%s: free_descs %0d with %0d descriptors held", name, free_descs, descs_held));
        end
        $display("%s: drained, %0d cells and %0d descriptors held as spares, errors %0d",
                 name, cells_held, descs_held, errors);
    endtask

    // Every lane holds two spare cells once the traffic stops
    task automatic check_spares(input string name);
        for (int lane = 0; lane < 16; lane++) begin
            if (spare_cells[lane].size() != 2 || !spare_desc_valid[lane]) begin
                fail($sformatf("%s: lane %0d holds %0d spare cells and %0d descriptors", name, lane,
                               spare_cells[lane].size(), spare_desc_valid[lane]));
            end
        end
        if (int'(free_cells) != 512 - 32) begin
            fail($sformatf("%s: %0d cells free, expected 480 with two spares a lane", name, free_cells));
        end
    endtask

    // Free a chain while write slots are pending. Its cells stay off the
    // lists until every slot of its own partition that was pending when it
    // was queued has cleared. A slot that becomes pending later, or a slot
    // of another partition, does not hold it.
    task automatic held_free(input string name, input int lane, input bit drop);
        int appended;
        int last_free;
        int waited;
        int held;
        int own;
        int other;
        own   = 8 * (lane / 4);
        other = 8 * ((lane / 4 + 1) % 4);
        set_traffic(0, 100, 2, 2, 0, 0, 3, 0);
        egress_hold        = 1'b1;
        write_pending      = (32'd1 << own) | (32'd1 << (own + 4)) | (32'd1 << other);
        frame_active[lane] = 1'b1;
        frame_target[lane] = 2;
        frame_drop[lane]   = drop;
        frame_cells[lane].delete();
        if (!drop) begin
            wait_cycles(60);
            egress_hold = 1'b0;
        end

        // wait for the chain to be handed back
        waited = 0;
        while (cells_returned == cells_appended && waited < 500) begin
            @(posedge clk);
            waited++;
        end
        if (cells_returned == cells_appended) begin
            fail($sformatf("%s: the chain was never handed back", name));
        end
        appended  = cells_appended;
        last_free = int'(free_cells);

        // clear the slots one by one, and set one that was not pending
        held = 0;
        for (int k = 0; k < 60; k++) begin
            @(posedge clk);
            if (k == 20) begin
                write_pending = (32'd1 << (own + 4)) | (32'd1 << (own + 6)) | (32'd1 << other);
            end
            if (k == 40) begin
                write_pending = (32'd1 << (own + 4)) | (32'd1 << (own + 6));
            end
            if (cells_appended != appended) begin
                fail($sformatf("%s: chain freed %0d cycles after it was handed back, while write slots %h were pending",
                               name, k, write_pending));
                break;
            end
            if (int'(free_cells) > last_free) begin
                fail($sformatf("%s: free_cells rose from %0d to %0d while write slots %h were pending", name,
                               last_free, free_cells, write_pending));
            end
            last_free = int'(free_cells);
            held++;
        end

        // clear the last slot pending at the free, with one of another
        // partition pending again
        write_pending = (32'd1 << (own + 6)) | (32'd1 << other);
        waited = 0;
        while (cells_appended == appended && waited < 20) begin
            @(posedge clk);
            waited++;
        end
        if (cells_appended == appended) begin
            fail($sformatf("%s: chain not freed %0d cycles after its write slots cleared", name, waited));
        end
        $display("%s: held %0d of 60 cycles while its write slots were pending, freed %0d cycles after the last cleared",
                 name, held, waited);
        write_pending = '0;
        drain(name);
    endtask

    task automatic measure(input string name, input int length, output real pop_rate, output real port_a_rate);
        int pops_before;
        int uses_before;
        int writes_before;
        pops_before   = pops;
        uses_before   = port_a_uses;
        writes_before = chain_writes;
        wait_cycles(length);
        pop_rate    = real'(pops - pops_before) / length;
        port_a_rate = real'(port_a_uses - uses_before) / length;
        $display("%s: %0.3f pops a cycle, %0.3f chain writes a cycle, port A busy %0.3f of cycles",
                 name, pop_rate, real'(chain_writes - writes_before) / length, port_a_rate);
    endtask

    initial begin
        real pop_rate;
        real port_a_rate;
        int  seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("swp_bm_tb: seed %0d", seed);

        errors       = 0;
        last_pop      = '{-100, -100};
        last_low_free = '{-100, -100};
        latency_min  = 1000;
        latency_max  = 0;
        list_minimum = 512;
        for (int partition = 0; partition < 4; partition++) begin
            fin_credits[partition] = 4;
        end
        set_traffic(0, 0, 1, 0, 0, 0, 3, 0);
        traffic_on  = 1'b0;
        egress_hold = 1'b0;
        fin_gap     = 5;

        // Reset and initialization
        wait_cycles(4);
        base_rst_n = 1'b1;
        wait_cycles(2);
        rst_n = 1'b1;
        wait_cycles(1);
        $display("reset released");
        begin
            int waited;
            waited = 0;
            while (!init_done && waited < 400) begin
                @(posedge clk);
                waited++;
            end
            $display("initialization done after %0d cycles", waited);
            if (!init_done) begin
                fail("initialization did not end");
            end
        end
        wait_cycles(2);
        if ($isunknown({bm_cell_gnt, bm_cell_gnt_lane, bm_cell_id, bm_desc_gnt, bm_desc_gnt_lane, bm_desc_id,
                        bm_fin_credit, lk_rsp_valid, lk_rsp_lane, lk_rsp_next, enq_valid, enq_desc, enq_first,
                        enq_len, enq_rot, enq_prio, enq_lanes, free_cells, free_descs, init_done, commit_pulse,
                        drop_pulse, bist_done, bist_fail})) begin
            fail("an output is unknown after initialization");
        end
        if (free_cells != 10'd512 || free_descs != 9'd256) begin
            fail($sformatf("after initialization %0d cells and %0d descriptors free", free_cells, free_descs));
        end
        running = 1'b1;

        // Every lane asks for its two spare cells and its descriptor
        for (int lane = 0; lane < 16; lane++) begin
            cell_wanted[lane]    = 2;
            cell_link_flag[lane] = 1'b0;
            desc_wanted[lane]    = 1'b1;
        end
        wait_cycles(80);
        check_spares("initialization");

        // One uncontended commit for the latency
        set_traffic(0, 100, 1, 1, 0, 0, 3, 0);
        frame_active[5] = 1'b1;
        frame_target[5] = 1;
        frame_drop[5]   = 1'b0;
        frame_cells[5].delete();
        wait_cycles(30);
        $display("single commit: enqueue %0d cycles after the frame end left the partition", latency_min);
        if (latency_min != 2) begin
            fail($sformatf("uncontended enqueue latency %0d, expected 2", latency_min));
        end
        drain("single commit");
        check_spares("single commit");

        // Frees that wait for the crossbar's write slots
        $display("frees held by pending write slots");
        held_free("dropped chain", 6, 1'b1);
        held_free("released chain", 9, 1'b0);
        check_spares("held frees");

        // Random traffic
        $display("random traffic");
        set_traffic(20, 60, 8, 0, 20, 10, 3, 12);
        traffic_on = 1'b1;
        wait_cycles(20000);
        drain("random traffic");

        // Send frame ends one cycle behind their last cell request, closer
        // than a partition can, so that they meet queued chain writes
        $display("tight frame ends");
        set_traffic(60, 100, 4, 0, 40, 10, 3, 4);
        fin_gap     = 1;
        chain_waits = 0;
        traffic_on  = 1'b1;
        wait_cycles(5000);
        drain("tight frame ends");
        fin_gap = 5;
        $display("tight frame ends: %0d cycles a frame end waited for a chain write", chain_waits);
        if (chain_waits == 0) begin
            fail("no frame end waited for a chain write");
        end

        // Hold the egress until the lists run dry, then free slowly
        $display("lists drained");
        set_traffic(40, 80, 24, 0, 10, 0, 3, 30);
        traffic_on  = 1'b1;
        egress_hold = 1'b1;
        for (int round = 0; round < 6; round++) begin
            wait_cycles(1500);
            egress_hold = 1'b0;
            wait_cycles(200 + 50 * round);
            egress_hold = 1'b1;
        end
        drain("lists drained");
        $display("lists drained: fewest cells in both lists %0d", list_minimum);
        if (list_minimum > 3) begin
            fail($sformatf("the lists never ran low (%0d cells)", list_minimum));
        end

        // Hold most cells in committed frames, then turn one-cell frames over
        // through drops, so that small frees meet pops of nearly empty lists
        $display("short lists");
        set_traffic(100, 100, 2, 2, 0, 0, 3, 0);
        traffic_on  = 1'b1;
        egress_hold = 1'b1;

        // Stop filling at 26 cells in the lists. The lanes still finish
        // their frames, and fewer cells would leave them all waiting for a
        // spare while the egress is held.
        begin
            int waited;
            waited = 0;
            while (int'(dut.u_links.count0) + int'(dut.u_links.count1) > 26 && waited < 5000) begin
                @(posedge clk);
                waited++;
            end
        end
        set_traffic(100, 100, 1, 1, 100, 0, 3, 0);
        wait_cycles(5000);
        drain("short lists");
        $display("short lists: frees of a list of three cells or fewer at -1, 0, +1, +2 cycles from its pop: %0d, %0d, %0d, %0d",
                 free_offset_seen[0], free_offset_seen[1], free_offset_seen[2], free_offset_seen[3]);
        if (!(free_offset_seen[0] && free_offset_seen[1] && free_offset_seen[2] && free_offset_seen[3])) begin
            fail("not every free offset around a pop of a short list was seen");
        end

        // Multicast with aligned egress so that partitions release together
        $display("aligned multicast");
        set_traffic(30, 70, 3, 0, 0, 100, 4, 0);
        traffic_on = 1'b1;
        wait_cycles(5000);
        drain("aligned multicast");
        $display("aligned multicast: %0d release pairs of one descriptor in one cycle", same_desc_releases);
        if (same_desc_releases == 0) begin
            fail("no two partitions released one descriptor in one cycle");
        end
        $display("aligned multicast: %0d cycles with four releases of one descriptor, %0d of them beside a frame end",
                 four_releases, four_releases_commit);
        if (four_releases == 0) begin
            fail("no cycle with four releases of one descriptor");
        end

        // Sustained pops, first without chain writes, then two cells a frame
        $display("sustained pops");
        set_traffic(100, 100, 1, 1, 100, 0, 3, 0);
        traffic_on = 1'b1;
        wait_cycles(200);
        measure("one-cell frames", 4000, pop_rate, port_a_rate);
        if (pop_rate < 0.95) begin
            fail($sformatf("pop rate %0.3f below 0.95 a cycle", pop_rate));
        end
        drain("one-cell frames");

        set_traffic(100, 100, 2, 2, 100, 0, 3, 0);
        traffic_on = 1'b1;
        wait_cycles(200);
        measure("two-cell frames", 4000, pop_rate, port_a_rate);
        if (port_a_rate < 0.95) begin
            fail($sformatf("port A busy %0.3f of cycles under saturation", port_a_rate));
        end
        drain("two-cell frames");
        check_spares("two-cell frames");

        $display("commits %0d, drops %0d, enqueues %0d, releases %0d, link reads checked %0d",
                 commits, drops, enqueues, releases, link_checks);
        $display("enqueue latency %0d to %0d cycles", latency_min, latency_max);
        for (int lane = 0; lane < 16; lane++) begin
            if (!two_waiting_seen[lane]) begin
                fail($sformatf("lane %0d never had two cell requests waiting", lane));
            end
        end
        if (enqueues != commits) begin
            fail($sformatf("%0d commits but %0d enqueues", commits, enqueues));
        end
        if (errors == 0) begin
            $display("swp_bm_tb: PASS");
        end else begin
            $error("swp_bm_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #10ms;
        $error("swp_bm_tb: FAIL (time limit)");
        $finish;
    end

endmodule
