// Memory wrapper checks testbench

module swp_sram_tb;

    logic clk = 1'b0;
    logic rst_n;
    logic bist_en;
    logic a_men;
    logic b_men;
    logic bist_a_men;
    logic one_men;
    logic one_bist_men;
    logic [8:0] addr;
    string plant;
    int unsigned cycle = 0;

    wire [31:0] a_dout;
    wire [31:0] b_dout;
    wire [63:0] one_dout;

    always #4 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Two-port and single-port wrappers share the drive
    swp_sram_512x32_2p u_two_port (
        .clk (clk), .rst_n (rst_n),
        .a_men (a_men), .a_wen (1'b1), .a_ren (1'b0), .a_addr (addr), .a_din (32'h5a5a_0000 | addr),
        .a_bm ({32{1'b1}}), .a_dout (a_dout),
        .b_men (b_men), .b_wen (1'b0), .b_ren (b_men), .b_addr (addr), .b_din (32'd0), .b_bm (32'd0),
        .b_dout (b_dout),
        .bist_en (bist_en),
        .bist_a_men (bist_a_men), .bist_a_wen (1'b1), .bist_a_ren (1'b0), .bist_a_addr (addr),
        .bist_a_din (32'hffff_ffff), .bist_a_bm ({32{1'b1}}),
        .bist_b_men (1'b0), .bist_b_wen (1'b0), .bist_b_ren (1'b0), .bist_b_addr (9'd0), .bist_b_din (32'd0),
        .bist_b_bm (32'd0)
    );

    swp_sram_512x64 u_one_port (
        .clk (clk), .rst_n (rst_n),
        .men (one_men), .wen (1'b1), .ren (1'b0), .addr (addr), .din ({2{32'h0f0f_0000 | addr}}),
        .bm ({64{1'b1}}), .dout (one_dout),
        .bist_en (bist_en),
        .bist_men (one_bist_men), .bist_wen (1'b1), .bist_ren (1'b0), .bist_addr (addr), .bist_din ({64{1'b1}}),
        .bist_bm ({64{1'b1}})
    );

    // Drive every access enable in the cycle after the next rising edge
    task automatic step(input logic functional, input logic bist);
        @(negedge clk);
        a_men = functional;
        b_men = functional;
        one_men = functional;
        bist_a_men = bist;
        one_bist_men = bist;
        addr = addr + 9'd1;
    endtask

    task automatic set_bist_en(input logic value);
        @(negedge clk);
        bist_en = value;
        a_men = 1'b0;
        b_men = 1'b0;
        one_men = 1'b0;
        bist_a_men = 1'b0;
        one_bist_men = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        $display("swp_sram_tb: plant %s", plant);

        // Start as the netlist run at seed 2 did: reset released, BIST enable high and a read under way
        rst_n = 1'b1;
        bist_en = 1'b1;
        a_men = 1'b0;
        b_men = 1'b1;
        one_men = 1'b1;
        bist_a_men = 1'b0;
        one_bist_men = 1'b0;
        addr = 9'd0;
        repeat (2) @(posedge clk);
        $display("swp_sram_tb: start-up state held for two edges at cycle %0d", cycle);

        // Reset for three edges, released between edges
        #1 rst_n = 1'b0;
        bist_en = 1'b0;
        b_men = 1'b0;
        one_men = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        $display("swp_sram_tb: reset released at cycle %0d", cycle);

        // Functional writes, then the enable change with an idle cycle each side
        repeat (4) step(1'b1, 1'b0);
        step(1'b0, 1'b0);
        if (plant == "before") begin
            @(negedge clk);
            a_men = 1'b1;
            one_men = 1'b1;
        end
        set_bist_en(1'b1);
        if (plant == "after") begin
            step(1'b0, 1'b1);
        end else begin
            step(1'b0, 1'b0);
        end
        $display("swp_sram_tb: BIST enable rose at cycle %0d", cycle);

        // BIST writes, then the fall with an idle cycle each side
        repeat (4) step(1'b0, 1'b1);
        step(1'b0, 1'b0);
        set_bist_en(1'b0);
        if (plant == "fall") begin
            step(1'b1, 1'b0);
        end else begin
            step(1'b0, 1'b0);
        end
        $display("swp_sram_tb: BIST enable fell at cycle %0d", cycle);

        // Functional accesses again
        repeat (4) step(1'b1, 1'b0);
        step(1'b0, 1'b0);
        repeat (2) @(posedge clk);
        if (plant != "none")
            $display("swp_sram_tb: planted access (%s) has run, the wrappers must have reported it", plant);
        else
            $display("swp_sram_tb: PASS");
        $finish;
    end

    // watchdog
    initial begin
        #10000;
        $display("swp_sram_tb: FAIL, watchdog");
        $finish;
    end

endmodule
