// Memory BIST of the whole netlist through the TAP

`timescale 1ns/1ps

module swp_gate_bist_tb;

    `include "swp_gate_tap.svh"
    `include "swp_gate_top_dut.svh"

    localparam real CLK_PERIOD = 8.0;
    localparam real REG_PERIOD = 20.0;
    localparam int  MACROS = 18;
    localparam int  BIST_LIMIT = 50000;
    localparam int  INIT_LIMIT = 3000;

    // Words and bits of each macro, in the order of the fail flags
    localparam int WORDS [MACROS] = '{512, 512, 512, 512, 512, 512, 512, 512, 512, 256,
                                      512, 512, 512, 512, 512, 512, 512, 512};
    localparam int WIDTH [MACROS] = '{64, 64, 64, 64, 64, 64, 64, 64, 16, 64,
                                      64, 32, 64, 32, 64, 32, 64, 32};

    int fault_macro = -1;
    int fault_word = 0;
    int fault_bit = 0;
    bit fault_value = 1'b0;
    int expect_macro = -1;

    int cycle = 0;
    int errors = 0;
    int closed_cycles = 0;
    int traffic_errors = 0;
    bit session = 1'b0;
    bit watching = 1'b0;

    always begin
        #(CLK_PERIOD / 2.0);
        clk = ~clk;
    end

    always begin
        #(REG_PERIOD / 2.0);
        reg_clk = ~reg_clk;
    end

    always @(posedge clk)
        cycle++;

    function automatic void fail(string text);
        errors++;
        $error("%s", text);
    endfunction

    function automatic string macro_name(int macro);
        if (macro < 8)
            return $sformatf("bank %0d", macro);
        if (macro == 8)
            return "cell links";
        if (macro == 9)
            return "descriptors";
        return $sformatf("partition %0d %s", (macro - 10) / 2, macro % 2 == 0 ? "VL table" : "queues");
    endfunction

    // Hold one bit of one word of the chosen macro's array at a fixed value. Writes land on the rising edge, so
    // the cell is forced back on every falling edge, before any read can see the written value. A netlist written
    // from the layout database is flat, with the top's instance paths in escaped names (SWP_FLAT_TOP).
    always @(negedge clk) begin
        case (fault_macro)
`ifdef SWP_FLAT_TOP
            0:  dut.\u_xbar/u_bank0/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            1:  dut.\u_xbar/u_bank1/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            2:  dut.\u_xbar/u_bank2/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            3:  dut.\u_xbar/u_bank3/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            4:  dut.\u_xbar/u_bank4/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            5:  dut.\u_xbar/u_bank5/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            6:  dut.\u_xbar/u_bank6/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            7:  dut.\u_xbar/u_bank7/u_sram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            8:  dut.\u_bm/u_links/u_links/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            9:  dut.\u_bm/u_desc/u_descriptors/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
`else
            0:  dut.u_xbar.u_bank0.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            1:  dut.u_xbar.u_bank1.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            2:  dut.u_xbar.u_bank2.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            3:  dut.u_xbar.u_bank3.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            4:  dut.u_xbar.u_bank4.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            5:  dut.u_xbar.u_bank5.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            6:  dut.u_xbar.u_bank6.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            7:  dut.u_xbar.u_bank7.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            8:  dut.u_bm.u_links.u_links.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            9:  dut.u_bm.u_desc.u_descriptors.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
`endif
            10: dut.u_quad0.\u_ingress/u_policer/u_table/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            11: dut.u_quad0.\u_egress/u_intake/u_queue_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            12: dut.u_quad1.\u_ingress/u_policer/u_table/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            13: dut.u_quad1.\u_egress/u_intake/u_queue_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            14: dut.u_quad2.\u_ingress/u_policer/u_table/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            15: dut.u_quad2.\u_egress/u_intake/u_queue_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            16: dut.u_quad3.\u_ingress/u_policer/u_table/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
            17: dut.u_quad3.\u_egress/u_intake/u_queue_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_word][fault_bit] = fault_value;
            default: ;
        endcase
    end

    // Drive random 64-byte frames on every port while traffic is on, finishing each frame once begun. No VL is
    // set up, so the partitions look each frame up in their VL tables and drop it.
    bit traffic = 1'b0;
    bit [15:0] accepted = '0;
    int frame_byte [16];
    int frames_taken = 0;

    always @(posedge clk)
        for (int port = 0; port < 16; port++)
            accepted[port] = rx_tvalid[port] && rx_tready[port] === 1'b1;

    always @(negedge clk)
        for (int port = 0; port < 16; port++) begin
            if (accepted[port] && rx_tlast[port]) begin
                frames_taken++;
                rx_tvalid[port] = 1'b0;
                rx_tlast[port] = 1'b0;
            end else if (accepted[port]) begin
                frame_byte[port]++;
                rx_tdata[8 * port +: 8] = 8'($urandom);
                rx_tlast[port] = frame_byte[port] == 63;
            end
            if (!rx_tvalid[port] && traffic) begin
                frame_byte[port] = 0;
                rx_tvalid[port] = 1'b1;
                rx_tdata[8 * port +: 8] = 8'($urandom);
            end
        end

    // Count the cycles in which the ports are closed, and see that no frame leaves during the session
    always @(negedge clk) begin
        if (session && rx_tready === 16'h0000)
            closed_cycles++;
        if (session && tx_tvalid !== 16'h0000) begin
            traffic_errors++;
            if (traffic_errors <= 3)
                fail($sformatf("tx_tvalid reads %h during the session at clk cycle %0d", tx_tvalid, cycle));
        end
    end

    task automatic wait_open(string after);
        int start;
        start = cycle;
        while (rx_tready !== 16'hFFFF && cycle - start < INIT_LIMIT)
            @(posedge clk);
        if (rx_tready !== 16'hFFFF)
            fail($sformatf("the ports did not open within %0d cycles of %s", INIT_LIMIT, after));
        else
            $display("bist: ports open %0d cycles after %s", cycle - start, after);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        tap_trst();
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        wait_open("the reset");
    endtask

    task automatic read_status(output logic [19:0] status);
        logic [63:0] data;
        tap_dr(20, 64'h0, data);
        status = data[19:0];
    endtask

    initial begin
        logic [3:0]  captured;
        logic [63:0] data;
        logic [19:0] status;
        logic [19:0] after;
        logic [17:0] expected;
        int start_cycle;
        int done_cycle;
        real start_time;

        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        void'($value$plusargs("expect_macro=%d", expect_macro));
        expected = expect_macro < 0 ? 18'd0 : 18'd1 << expect_macro;
        if (fault_macro >= MACROS || (fault_macro >= 0 && (fault_word >= WORDS[fault_macro]
                                                        || fault_bit >= WIDTH[fault_macro])))
            $fatal(1, "no macro %0d word %0d bit %0d to fault", fault_macro, fault_word, fault_bit);
        if (fault_macro >= 0)
            $display("bist: bit %0d of word %0d of macro %0d (%s) stuck at %0d", fault_bit, fault_word,
                     fault_macro, macro_name(fault_macro), fault_value);
        $display("bist: expecting %s", expect_macro < 0 ? "every macro to pass"
                 : $sformatf("the fail flag of macro %0d (%s) alone", expect_macro, macro_name(expect_macro)));

        power_up();
        traffic = 1'b1;

        $display("bist: IDCODE and BIST_STATUS before the session");
        tap_reset();
        tap_dr(32, 64'h0, data);
        if (data[0] !== 1'b1 || data[31:28] !== 4'h1 || data[27:12] !== 16'h5357)
            fail($sformatf("IDCODE reads %h", data[31:0]));
        tap_ir(IR_BIST_STATUS, captured);
        if (captured[1:0] !== 2'b01)
            fail($sformatf("IR capture reads %b", captured));
        read_status(status);
        if (status !== 20'h0)
            fail($sformatf("BIST_STATUS reads %h before any session", status));

        $display("bist: BIST_START through Run-Test/Idle at clk cycle %0d, under traffic on every port", cycle);
        watching = 1'b1;
        tap_ir(IR_BIST_START, captured);
        traffic = 1'b0;
        $display("bist: %0d frames taken before BIST_START", frames_taken);
        if (frames_taken == 0)
            fail("no frame was taken before BIST_START");
        start_time = $realtime;
        start_cycle = cycle;
        session = 1'b1;
        tap_ir(IR_BIST_STATUS, captured);

        // Poll BIST_STATUS until done
        status = '0;
        while (status[0] !== 1'b1 && cycle - start_cycle < BIST_LIMIT + 10000) begin
            read_status(status);
            if ($isunknown(status))
                fail($sformatf("BIST_STATUS reads %b at clk cycle %0d", status, cycle));
            if ((cycle - start_cycle) % 5000 < 170)
                $display("bist: BIST_STATUS %h at %0d cycles of the session", status, cycle - start_cycle);
        end
        done_cycle = cycle - start_cycle;
        if (status[0] !== 1'b1)
            fail($sformatf("BIST_STATUS never showed done within %0d cycles", cycle - start_cycle));
        else
            $display("bist: done read %0d cycles after BIST_START, BIST_STATUS %h", done_cycle, status);
        $display("FIGURE bist_done_cycles %0d", done_cycle);
        if (done_cycle > BIST_LIMIT)
            fail($sformatf("done was read %0d cycles after BIST_START, more than %0d", done_cycle, BIST_LIMIT));

        // Judge the flags
        for (int macro = 0; macro < MACROS; macro++)
            if (status[2 + macro] !== expected[macro])
                fail($sformatf("macro %0d (%s) fail flag reads %b, expected %b", macro, macro_name(macro),
                               status[2 + macro], expected[macro]));
        if (status[1] !== (expected != 0))
            fail($sformatf("any-fail reads %b, expected %b", status[1], expected != 0));

        wait_open("done");
        session = 1'b0;
        watching = 1'b0;
        $display("bist: ports closed for %0d cycles, %0.1f us of simulated time since BIST_START", closed_cycles,
                 ($realtime - start_time) / 1000.0);
        $display("FIGURE bist_closed_cycles %0d", closed_cycles);

        read_status(after);
        if (after !== status)
            fail($sformatf("BIST_STATUS reads %h after the session, %h at its end", after, status));

        // Each of the 23 memory ports enters and leaves BIST once, with its enables low around both changes
        for (int port = 0; port < 23; port++) begin
            if (enable_changes[port] != 2)
                fail($sformatf("memory port %0d: its BIST enable changed %0d times in the session, not twice", port,
                               enable_changes[port]));
            if (enable_faults[port] != 0)
                fail($sformatf("memory port %0d: %0d changes of its BIST enable with a read or write beside them",
                               port, enable_faults[port]));
        end
        $display("bist: %0d changes of the memories' BIST enables, %0d with a read or write beside them",
                 enable_changes.sum(), enable_faults.sum());

        if (errors == 0)
            $display("GATE PASS bist: done and 18 fail flags as expected (%h)", status);
        else
            $display("GATE FAIL bist: %0d errors, BIST_STATUS %h", errors, status);
        $finish;
    end

    // Watch every memory port's enables around each change of its BIST enable, which the memories' datasheet
    // allows only with no read or write in the cycle before and the cycle after
    int enable_changes [23];
    int enable_faults [23];

    `define SWP_WATCH(index, path, side) \
        swp_gate_enable_monitor u_watch_``index ( \
            .clk(clk), .judge(watching), \
            .bist_en(path .side``_BIST_EN), .men(path .side``_MEN), .bist_men(path .side``_BIST_MEN), \
            .changes(enable_changes[index]), .faults(enable_faults[index]));

`ifdef SWP_FLAT_TOP
    `SWP_WATCH(0, dut.\u_xbar/u_bank0/u_sram/u_macro , A)
    `SWP_WATCH(1, dut.\u_xbar/u_bank1/u_sram/u_macro , A)
    `SWP_WATCH(2, dut.\u_xbar/u_bank2/u_sram/u_macro , A)
    `SWP_WATCH(3, dut.\u_xbar/u_bank3/u_sram/u_macro , A)
    `SWP_WATCH(4, dut.\u_xbar/u_bank4/u_sram/u_macro , A)
    `SWP_WATCH(5, dut.\u_xbar/u_bank5/u_sram/u_macro , A)
    `SWP_WATCH(6, dut.\u_xbar/u_bank6/u_sram/u_macro , A)
    `SWP_WATCH(7, dut.\u_xbar/u_bank7/u_sram/u_macro , A)
    `SWP_WATCH(8, dut.\u_bm/u_desc/u_descriptors/u_macro , A)
    `SWP_WATCH(9, dut.\u_bm/u_links/u_links/u_macro , A)
    `SWP_WATCH(10, dut.\u_bm/u_links/u_links/u_macro , B)
`else
    `SWP_WATCH(0, dut.u_xbar.u_bank0.u_sram.u_macro, A)
    `SWP_WATCH(1, dut.u_xbar.u_bank1.u_sram.u_macro, A)
    `SWP_WATCH(2, dut.u_xbar.u_bank2.u_sram.u_macro, A)
    `SWP_WATCH(3, dut.u_xbar.u_bank3.u_sram.u_macro, A)
    `SWP_WATCH(4, dut.u_xbar.u_bank4.u_sram.u_macro, A)
    `SWP_WATCH(5, dut.u_xbar.u_bank5.u_sram.u_macro, A)
    `SWP_WATCH(6, dut.u_xbar.u_bank6.u_sram.u_macro, A)
    `SWP_WATCH(7, dut.u_xbar.u_bank7.u_sram.u_macro, A)
    `SWP_WATCH(8, dut.u_bm.u_desc.u_descriptors.u_macro, A)
    `SWP_WATCH(9, dut.u_bm.u_links.u_links.u_macro, A)
    `SWP_WATCH(10, dut.u_bm.u_links.u_links.u_macro, B)
`endif
    `SWP_WATCH(11, dut.u_quad0.\u_ingress/u_policer/u_table/u_macro , A)
    `SWP_WATCH(12, dut.u_quad0.\u_egress/u_intake/u_queue_ram/u_macro , A)
    `SWP_WATCH(13, dut.u_quad0.\u_egress/u_intake/u_queue_ram/u_macro , B)
    `SWP_WATCH(14, dut.u_quad1.\u_ingress/u_policer/u_table/u_macro , A)
    `SWP_WATCH(15, dut.u_quad1.\u_egress/u_intake/u_queue_ram/u_macro , A)
    `SWP_WATCH(16, dut.u_quad1.\u_egress/u_intake/u_queue_ram/u_macro , B)
    `SWP_WATCH(17, dut.u_quad2.\u_ingress/u_policer/u_table/u_macro , A)
    `SWP_WATCH(18, dut.u_quad2.\u_egress/u_intake/u_queue_ram/u_macro , A)
    `SWP_WATCH(19, dut.u_quad2.\u_egress/u_intake/u_queue_ram/u_macro , B)
    `SWP_WATCH(20, dut.u_quad3.\u_ingress/u_policer/u_table/u_macro , A)
    `SWP_WATCH(21, dut.u_quad3.\u_egress/u_intake/u_queue_ram/u_macro , A)
    `SWP_WATCH(22, dut.u_quad3.\u_egress/u_intake/u_queue_ram/u_macro , B)
    `undef SWP_WATCH

    // Stop a run that hangs
    initial begin
        #(CLK_PERIOD * 80000);
        fail("watchdog: the run exceeded 80,000 clk cycles");
        $display("GATE FAIL bist: watchdog");
        $finish;
    end

endmodule

// One memory port: a change of its BIST enable between two edges needs the port's enables low at the edge before
// the change, the first edge after it and the next one
module swp_gate_enable_monitor (
    input  wire clk,
    input  wire judge,
    input  wire bist_en,
    input  wire men,
    input  wire bist_men,
    output int  changes,
    output int  faults
);

    logic [2:0] enable_seen = 3'b000;
    logic [2:0] busy_seen = 3'b000;
    logic [2:0] judged_seen = 3'b000;

    initial begin
        changes = 0;
        faults = 0;
    end

    always @(posedge clk) begin
        logic [2:0] enable_now;
        logic [2:0] busy_now;
        logic [2:0] judged_now;
        enable_now = {enable_seen[1:0], bist_en === 1'b1};
        busy_now = {busy_seen[1:0], men !== 1'b0 || bist_men !== 1'b0};
        judged_now = {judged_seen[1:0], judge && (bist_en === 1'b0 || bist_en === 1'b1)};
        if (&judged_now && enable_now[2] != enable_now[1]) begin
            changes++;
            if (|busy_now) begin
                faults++;
                $error("%m: BIST enable went %0d with a read or write beside it (%b)", enable_now[1], busy_now);
            end
        end
        enable_seen <= enable_now;
        busy_seen <= busy_now;
        judged_seen <= judged_now;
    end

endmodule
