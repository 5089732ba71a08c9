// March C- engine testbench

module swp_mbist_tb;

    localparam integer ENGINES = 4;
    localparam integer LIMIT   = 50000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic run = 1'b0;

    always #4 clk = ~clk;

    wire [ENGINES-1:0] done;
    wire [ENGINES-1:0] fail;
    wire [ENGINES-1:0] bist_en;
    wire [ENGINES-1:0] a_men;
    wire [ENGINES-1:0] a_wen;
    wire [ENGINES-1:0] a_ren;
    wire [ENGINES-1:0] b_men;
    wire [ENGINES-1:0] b_wen;
    wire [ENGINES-1:0] b_ren;

    // 1P 512x64 (frame buffer bank, VL table)
    wire [8:0]  addr0;
    wire [63:0] din0;
    wire [63:0] bm0;
    wire [63:0] dout0;
    wire [8:0]  unused_b_addr0;
    wire [63:0] unused_b_din0;
    wire [63:0] unused_b_bm0;

    swp_mbist #(.ADDR_W(9), .DATA_W(64), .TWO_PORT(0)) u_bist0 (
        .clk (clk), .rst_n (rst_n), .run (run), .done (done[0]), .fail (fail[0]), .bist_en (bist_en[0]),
        .a_men (a_men[0]), .a_wen (a_wen[0]), .a_ren (a_ren[0]), .a_addr (addr0), .a_din (din0), .a_bm (bm0),
        .a_dout (dout0),
        .b_men (b_men[0]), .b_wen (b_wen[0]), .b_ren (b_ren[0]), .b_addr (unused_b_addr0), .b_din (unused_b_din0),
        .b_bm (unused_b_bm0), .b_dout (64'd0)
    );

    swp_sram_512x64 u_mem0 (
        .clk (clk), .rst_n (rst_n), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (9'd0), .din (64'd0),
        .bm (64'd0), .dout (dout0), .bist_en (bist_en[0]), .bist_men (a_men[0]), .bist_wen (a_wen[0]),
        .bist_ren (a_ren[0]), .bist_addr (addr0), .bist_din (din0), .bist_bm (bm0)
    );

    // 2P 512x32 (output queues)
    wire [8:0]  a_addr1;
    wire [31:0] a_din1;
    wire [31:0] a_bm1;
    wire [31:0] a_dout1;
    wire [8:0]  b_addr1;
    wire [31:0] b_din1;
    wire [31:0] b_bm1;
    wire [31:0] b_dout1;

    swp_mbist #(.ADDR_W(9), .DATA_W(32), .TWO_PORT(1)) u_bist1 (
        .clk (clk), .rst_n (rst_n), .run (run), .done (done[1]), .fail (fail[1]), .bist_en (bist_en[1]),
        .a_men (a_men[1]), .a_wen (a_wen[1]), .a_ren (a_ren[1]), .a_addr (a_addr1), .a_din (a_din1),
        .a_bm (a_bm1), .a_dout (a_dout1),
        .b_men (b_men[1]), .b_wen (b_wen[1]), .b_ren (b_ren[1]), .b_addr (b_addr1), .b_din (b_din1),
        .b_bm (b_bm1), .b_dout (b_dout1)
    );

    swp_sram_512x32_2p u_mem1 (
        .clk (clk), .rst_n (rst_n),
        .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0), .a_din (32'd0), .a_bm (32'd0),
        .a_dout (a_dout1),
        .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0), .b_din (32'd0), .b_bm (32'd0),
        .b_dout (b_dout1),
        .bist_en (bist_en[1]),
        .bist_a_men (a_men[1]), .bist_a_wen (a_wen[1]), .bist_a_ren (a_ren[1]), .bist_a_addr (a_addr1),
        .bist_a_din (a_din1), .bist_a_bm (a_bm1),
        .bist_b_men (b_men[1]), .bist_b_wen (b_wen[1]), .bist_b_ren (b_ren[1]), .bist_b_addr (b_addr1),
        .bist_b_din (b_din1), .bist_b_bm (b_bm1)
    );

    // 2P 512x16 (cell links)
    wire [8:0]  a_addr2;
    wire [15:0] a_din2;
    wire [15:0] a_bm2;
    wire [15:0] a_dout2;
    wire [8:0]  b_addr2;
    wire [15:0] b_din2;
    wire [15:0] b_bm2;
    wire [15:0] b_dout2;

    swp_mbist #(.ADDR_W(9), .DATA_W(16), .TWO_PORT(1)) u_bist2 (
        .clk (clk), .rst_n (rst_n), .run (run), .done (done[2]), .fail (fail[2]), .bist_en (bist_en[2]),
        .a_men (a_men[2]), .a_wen (a_wen[2]), .a_ren (a_ren[2]), .a_addr (a_addr2), .a_din (a_din2),
        .a_bm (a_bm2), .a_dout (a_dout2),
        .b_men (b_men[2]), .b_wen (b_wen[2]), .b_ren (b_ren[2]), .b_addr (b_addr2), .b_din (b_din2),
        .b_bm (b_bm2), .b_dout (b_dout2)
    );

    swp_sram_512x16_2p u_mem2 (
        .clk (clk), .rst_n (rst_n),
        .a_men (1'b0), .a_wen (1'b0), .a_ren (1'b0), .a_addr (9'd0), .a_din (16'd0), .a_bm (16'd0),
        .a_dout (a_dout2),
        .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr (9'd0), .b_din (16'd0), .b_bm (16'd0),
        .b_dout (b_dout2),
        .bist_en (bist_en[2]),
        .bist_a_men (a_men[2]), .bist_a_wen (a_wen[2]), .bist_a_ren (a_ren[2]), .bist_a_addr (a_addr2),
        .bist_a_din (a_din2), .bist_a_bm (a_bm2),
        .bist_b_men (b_men[2]), .bist_b_wen (b_wen[2]), .bist_b_ren (b_ren[2]), .bist_b_addr (b_addr2),
        .bist_b_din (b_din2), .bist_b_bm (b_bm2)
    );

    // 1P 256x64 (descriptors)
    wire [7:0]  addr3;
    wire [63:0] din3;
    wire [63:0] bm3;
    wire [63:0] dout3;
    wire [7:0]  unused_b_addr3;
    wire [63:0] unused_b_din3;
    wire [63:0] unused_b_bm3;

    swp_mbist #(.ADDR_W(8), .DATA_W(64), .TWO_PORT(0)) u_bist3 (
        .clk (clk), .rst_n (rst_n), .run (run), .done (done[3]), .fail (fail[3]), .bist_en (bist_en[3]),
        .a_men (a_men[3]), .a_wen (a_wen[3]), .a_ren (a_ren[3]), .a_addr (addr3), .a_din (din3), .a_bm (bm3),
        .a_dout (dout3),
        .b_men (b_men[3]), .b_wen (b_wen[3]), .b_ren (b_ren[3]), .b_addr (unused_b_addr3), .b_din (unused_b_din3),
        .b_bm (unused_b_bm3), .b_dout (64'd0)
    );

    swp_sram_256x64 u_mem3 (
        .clk (clk), .rst_n (rst_n), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr (8'd0), .din (64'd0),
        .bm (64'd0), .dout (dout3), .bist_en (bist_en[3]), .bist_men (a_men[3]), .bist_wen (a_wen[3]),
        .bist_ren (a_ren[3]), .bist_addr (addr3), .bist_din (din3), .bist_bm (bm3)
    );

    // Expected session lengths: backgrounds x 10 x depth, plus 5 cycles of
    // entry (two), drain and exit
    integer expected_cycles [ENGINES];
    integer expected_backgrounds [ENGINES];
    integer depth [ENGINES];

    initial begin
        depth[0] = 512;
        depth[1] = 512;
        depth[2] = 512;
        depth[3] = 256;
        expected_backgrounds[0] = 7;
        expected_backgrounds[1] = 6;
        expected_backgrounds[2] = 5;
        expected_backgrounds[3] = 7;
        for (int e = 0; e < ENGINES; e++) begin
            expected_cycles[e] = expected_backgrounds[e] * 10 * depth[e] + 5;
        end
    end

    // Count cycles and accesses of each session
    integer cycle = 0;
    integer run_cycle = 0;
    logic   run_seen = 1'b0;
    integer done_cycle [ENGINES];
    integer reads_a [ENGINES];
    integer reads_b [ENGINES];
    integer writes_a [ENGINES];
    integer writes_b [ENGINES];
    integer errors = 0;
    integer protocol_errors = 0;
    logic [ENGINES-1:0] done_seen;

    logic [ENGINES-1:0] en_past;
    logic [ENGINES-1:0] access_past;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        run_seen <= run;
        if (run && !run_seen) begin
            run_cycle <= cycle;
        end
        en_past <= bist_en;
        access_past <= a_men | b_men;
        for (int e = 0; e < ENGINES; e++) begin
            if (run && done[e] && !done_seen[e]) begin
                done_seen[e] <= 1'b1;
                done_cycle[e] <= cycle - run_cycle;
            end
            if (a_men[e] && a_wen[e]) writes_a[e] <= writes_a[e] + 1;
            if (a_men[e] && a_ren[e]) reads_a[e] <= reads_a[e] + 1;
            if (b_men[e] && b_wen[e]) writes_b[e] <= writes_b[e] + 1;
            if (b_men[e] && b_ren[e]) reads_b[e] <= reads_b[e] + 1;

            // check the test port protocol
            if ((a_men[e] || b_men[e]) && !bist_en[e]) begin
                $error("engine %0d: access while bist_en is low", e);
                protocol_errors = protocol_errors + 1;
            end
            if (bist_en[e] != en_past[e] && (access_past[e] || a_men[e] || b_men[e])) begin
                $error("engine %0d: access next to a change of bist_en", e);
                protocol_errors = protocol_errors + 1;
            end
            if (done[e] && bist_en[e]) begin
                $error("engine %0d: done while bist_en is high", e);
                protocol_errors = protocol_errors + 1;
            end
            if (a_men[e] && b_men[e]) begin
                $error("engine %0d: both ports accessed in one cycle", e);
                protocol_errors = protocol_errors + 1;
            end
            if ((a_men[e] && !(a_wen[e] ^ a_ren[e])) || (b_men[e] && !(b_wen[e] ^ b_ren[e]))) begin
                $error("engine %0d: access neither read nor write", e);
                protocol_errors = protocol_errors + 1;
            end
        end
    end

    // Plant one stuck cell before every clock edge
    integer fault_engine = -1;
    integer fault_address = 0;
    integer fault_bit = 0;
    logic fault_value = 1'b0;

    always @(negedge clk) begin
        case (fault_engine)
            0: u_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
            1: u_mem1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
            2: u_mem2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
            3: u_mem3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
            default: ;
        endcase
    end

    task automatic session(input string name, input logic [ENGINES-1:0] expected_fail);
        begin
            $display("session %s: start", name);
            @(posedge clk);
            for (int e = 0; e < ENGINES; e++) begin
                reads_a[e] = 0;
                reads_b[e] = 0;
                writes_a[e] = 0;
                writes_b[e] = 0;
            end
            done_seen = '0;
            @(negedge clk);
            run = 1'b1;
            repeat (2) @(posedge clk);
            while (done_seen != {ENGINES{1'b1}} && cycle - run_cycle < 2 * LIMIT) begin
                @(posedge clk);
            end
            @(posedge clk);
            for (int e = 0; e < ENGINES; e++) begin
                $display("session %s: engine %0d done after %0d cycles, fail %0d, writes A %0d B %0d, reads A %0d B %0d",
                         name, e, done_cycle[e], fail[e], writes_a[e], writes_b[e], reads_a[e], reads_b[e]);
                if (!done_seen[e]) begin
                    $error("engine %0d never finished", e);
                    errors = errors + 1;
                end else if (done_cycle[e] != expected_cycles[e]) begin
                    $error("engine %0d took %0d cycles, expected %0d", e, done_cycle[e], expected_cycles[e]);
                    errors = errors + 1;
                end
                if (done_cycle[e] > LIMIT) begin
                    $error("engine %0d over the limit of %0d cycles", e, LIMIT);
                    errors = errors + 1;
                end
                if (fail[e] !== expected_fail[e]) begin
                    $error("engine %0d fail is %b, expected %b", e, fail[e], expected_fail[e]);
                    errors = errors + 1;
                end
                if (writes_a[e] + writes_b[e] != 5 * depth[e] * expected_backgrounds[e] ||
                    reads_a[e] + reads_b[e] != 5 * depth[e] * expected_backgrounds[e]) begin
                    $error("engine %0d made the wrong number of accesses", e);
                    errors = errors + 1;
                end
                if (e == 1 || e == 2) begin
                    if (writes_a[e] == 0 || writes_b[e] == 0 || reads_a[e] == 0 || reads_b[e] == 0) begin
                        $error("engine %0d did not use both ports both ways", e);
                        errors = errors + 1;
                    end
                end
            end

            // hold done until run falls
            repeat (5) @(posedge clk);
            if (done !== {ENGINES{1'b1}}) begin
                $error("done fell while run was high");
                errors = errors + 1;
            end
            @(negedge clk);
            run = 1'b0;
            repeat (3) @(posedge clk);
            if (done !== {ENGINES{1'b0}} || bist_en !== {ENGINES{1'b0}}) begin
                $error("done or bist_en still high after run fell");
                errors = errors + 1;
            end
            repeat (3) @(posedge clk);
        end
    endtask

    task automatic plant(input integer engine, input integer address, input integer bit_index, input logic value);
        begin
            fault_engine = engine;
            fault_address = address;
            fault_bit = bit_index;
            fault_value = value;
            $display("plant: engine %0d address %0d bit %0d stuck at %0d", engine, address, bit_index, value);
        end
    endtask

    // Abort a session by lowering run, then check that the next one is clean
    task automatic abort_session;
        begin
            $display("session abort: start");
            @(negedge clk);
            run = 1'b1;
            repeat (1000) @(posedge clk);
            @(negedge clk);
            run = 1'b0;
            repeat (3) @(posedge clk);
            if (bist_en !== {ENGINES{1'b0}} || done !== {ENGINES{1'b0}}) begin
                $error("engines did not stop when run fell");
                errors = errors + 1;
            end
            repeat (3) @(posedge clk);
        end
    endtask

    initial begin
        done_seen = '0;
        en_past = '0;
        access_past = '0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        session("clean", 4'b0000);

        plant(0, 300, 17, 1'b1);
        session("bank stuck-at-1", 4'b0001);

        plant(1, 5, 31, 1'b0);
        session("queue stuck-at-0", 4'b0010);

        plant(2, 511, 0, 1'b1);
        session("link stuck-at-1", 4'b0100);

        plant(3, 128, 40, 1'b0);
        session("descriptor stuck-at-0", 4'b1000);

        plant(-1, 0, 0, 1'b0);
        abort_session();
        session("clean again", 4'b0000);

        if (errors == 0 && protocol_errors == 0) begin
            $display("swp_mbist_tb: PASS");
        end else begin
            $display("swp_mbist_tb: FAIL (%0d errors, %0d protocol errors)", errors, protocol_errors);
            $fatal(1, "swp_mbist_tb failed");
        end
        $finish;
    end

endmodule
