// Register port and BIST status crossings under reset

module swp_crossing_tb;

    localparam real CLK_PERIOD = 8.0;
    localparam real REG_PERIOD = 20.03;
    localparam real TCK_PERIOD = 49.93;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic trst_n = 1'b0;

    // Free-running clocks at unrelated phases
    initial begin
        #1.37;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #3.11;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        #7.73;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    integer errors = 0;

    task automatic error(input string text);
        $display("ERROR at %0.2f ns: %s", $realtime, text);
        errors = errors + 1;
    endtask

    // Register port crossing with a register file behind it
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [15:0] reg_addr = 16'h0;
    logic [31:0] reg_wdata = 32'h0;
    logic        enable = 1'b0;
    logic        rsp_valid = 1'b0;
    logic [31:0] rsp_rdata = 32'h0;

    wire [31:0] reg_rdata;
    wire        reg_ack;
    wire        cmd_valid;
    wire        cmd_we;
    wire [15:0] cmd_addr;
    wire [31:0] cmd_wdata;

    swp_reg_crossing u_crossing (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .enable    (enable),
        .cmd_valid (cmd_valid),
        .cmd_we    (cmd_we),
        .cmd_addr  (cmd_addr),
        .cmd_wdata (cmd_wdata),
        .rsp_valid (rsp_valid),
        .rsp_rdata (rsp_rdata)
    );

    // Every address reads as its own pattern, which is never zero
    function automatic logic [31:0] pattern(input logic [15:0] address);
        return {address ^ 16'hA5C3, ~address};
    endfunction

    // Answer each command three cycles later, as the top's registers can
    logic [2:0]  answer_delay = 3'd0;
    logic [15:0] answer_addr = 16'h0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_delay <= 3'd0;
            rsp_valid    <= 1'b0;
        end else begin
            rsp_valid <= 1'b0;
            if (cmd_valid) begin
                answer_delay <= 3'd3;
                answer_addr  <= cmd_addr;
            end else if (answer_delay != 3'd0) begin
                answer_delay <= answer_delay - 3'd1;
                if (answer_delay == 3'd1) begin
                    rsp_valid <= 1'b1;
                    rsp_rdata <= pattern(answer_addr);
                end
            end
        end
    end

    function automatic string access(input logic we);
        return we ? "a write" : "a read";
    endfunction

    // Record the commands that the clk side performs
    logic        master_we;
    logic [15:0] master_addr;
    logic [31:0] master_wdata;
    integer      performed = 0;
    integer      strays = 0;

    always @(negedge clk) begin
        if (cmd_valid === 1'b1) begin
            if (cmd_we !== master_we || cmd_addr !== master_addr || (master_we && cmd_wdata !== master_wdata)) begin
                strays = strays + 1;
                error($sformatf("clk side performed %s of %h (%h), the master asked for %s of %h (%h)",
                                access(cmd_we), cmd_addr, cmd_wdata, access(master_we), master_addr,
                                master_wdata));
            end else begin
                performed = performed + 1;
            end
        end
    end

    // Check each capture of the answer in reg_clk against the register the master reads
    always @(posedge reg_clk) begin
        if (u_crossing.port_capture === 1'b1) begin
            #0.1;
            if (!master_we && reg_rdata !== pattern(master_addr)) begin
                error($sformatf("reg_clk captured %h as the answer to a read of %h, which holds %h", reg_rdata,
                                master_addr, pattern(master_addr)));
            end
        end
    end

    // Raise a request at a falling edge of reg_clk
    task automatic request(input logic we, input logic [15:0] address, input logic [31:0] data);
        @(negedge reg_clk);
        master_we    = we;
        master_addr  = address;
        master_wdata = data;
        reg_we       = we;
        reg_addr     = address;
        reg_wdata    = data;
        reg_req      = 1'b1;
    endtask

    // Finish the handshake, or give up when reg_rst_n cuts it
    task automatic complete(output logic answered, output logic [31:0] data);
        answered = 1'b0;
        data = 32'h0;
        while (reg_req === 1'b1) begin
            @(negedge reg_clk);
            if (reg_rst_n !== 1'b1) begin
                reg_req = 1'b0;
            end else if (reg_ack === 1'b1) begin
                answered = 1'b1;
                data = reg_rdata;
                reg_req = 1'b0;
            end
        end
        while (reg_ack === 1'b1) begin
            @(negedge reg_clk);
        end
    endtask

    task automatic settle();
        repeat (12) @(posedge reg_clk);
    endtask

    // BIST controller and TAP, with engines that report a fixed pattern of fail flags
    localparam [3:0]  BIST_START  = 4'h3;
    localparam [3:0]  BIST_STATUS = 4'h4;
    localparam [7:0]  QUAD_FLAGS  = 8'h96;
    localparam [7:0]  XBAR_FLAGS  = 8'h21;
    localparam [1:0]  BM_FLAGS    = 2'b10;
    localparam [19:0] STATUS_DONE = {QUAD_FLAGS, BM_FLAGS, XBAR_FLAGS, 1'b1, 1'b1};

    logic tms = 1'b1;
    logic tdi = 1'b0;

    wire        tdo;
    wire        test_mode;
    wire        bist_request_n;
    wire        bist_hold;
    wire [3:0]  quad_start;
    wire        bist_run;
    wire        bist_done;
    wire [17:0] bist_fail;
    logic [3:0] quad_done = 4'd0;
    logic       engines_done = 1'b0;
    integer     engine_count = 0;

    swp_bist_ctrl u_bist_ctrl (
        .clk        (clk),
        .rst_n      (rst_n),
        .request_n  (bist_request_n),
        .hold       (bist_hold),
        .quad_start (quad_start),
        .quad_done  (quad_done),
        .quad_fail  (engines_done ? QUAD_FLAGS : 8'h0),
        .run        (bist_run),
        .xbar_done  (engines_done),
        .xbar_fail  (engines_done ? XBAR_FLAGS : 8'h0),
        .bm_done    (engines_done),
        .bm_fail    (engines_done ? BM_FLAGS : 2'b00),
        .done       (bist_done),
        .fail       (bist_fail)
    );

    swp_tap u_tap (
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (test_mode),
        .bist_request_n (bist_request_n),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    // Finish the march 40 cycles into the run, and drop done with the start
    always @(posedge clk) begin
        if (!bist_run && quad_start == 4'd0) begin
            engine_count <= 0;
            engines_done <= 1'b0;
            quad_done    <= 4'd0;
        end else if (bist_run) begin
            engine_count <= engine_count + 1;
            if (engine_count == 40) begin
                engines_done <= 1'b1;
                quad_done    <= 4'hF;
            end
        end
    end

    logic tdo_pin = 1'b0;

    always @(negedge tck) begin
        tdo_pin <= tdo;
    end

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo_pin;
    endtask

    task automatic tap_move(input logic tms_value);
        logic unused;
        tap_step(tms_value, 1'b0, unused);
    endtask

    task automatic tap_load(input logic [3:0] code);
        logic unused;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], unused);
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // Shift BIST_STATUS from Capture-DR, which the TAP has just entered
    task automatic tap_shift_status(output logic [19:0] status);
        logic value;
        tap_move(1'b0);
        for (int i = 0; i < 20; i++) begin
            tap_step(i == 19, 1'b0, value);
            status[i] = value;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic tap_read_status(output logic [19:0] status);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_shift_status(status);
    endtask

    // Run one session and wait until the TAP reads it done
    task automatic bist_session();
        logic [19:0] status;
        tap_load(BIST_START);
        repeat (2) tap_move(1'b0);
        tap_load(BIST_STATUS);
        status = 20'h0;
        for (int i = 0; i < 20 && !status[0]; i++) begin
            tap_read_status(status);
        end
        if (status !== STATUS_DONE) begin
            error($sformatf("BIST_STATUS reads %h after a session, expected %h", status, STATUS_DONE));
        end
    endtask

    logic        answered;
    logic [31:0] value;
    logic [19:0] status;
    integer      cut;
    integer      acknowledged;
    integer      whole;
    integer      cleared;

    initial begin
        enable = 1'b0;
        repeat (4) @(posedge tck);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        tap_move(1'b0);
        repeat (20) @(posedge clk);
        enable = 1'b1;

        // A plain write and read
        request(1'b1, 16'h8001, 32'd124999);
        complete(answered, value);
        request(1'b0, 16'h8001, 32'h0);
        complete(answered, value);
        if (!answered || value !== pattern(16'h8001)) begin
            error($sformatf("plain read gives %h (answered %0d)", value, answered));
        end
        if (performed != 2) begin
            error($sformatf("%0d commands performed for two requests", performed));
        end

        // reg_rst_n at every phase of a write, in steps of 0.7 ns from the rise of reg_req
        $display("reg_rst_n at every phase of a write");
        cut = 0;
        acknowledged = 0;
        performed = 0;
        for (real offset = 0.3; offset < 260.0; offset += 0.7) begin
            integer performed_before;
            performed_before = performed;
            request(1'b1, 16'h8001, 32'd124999);
            fork
                begin
                    #(offset);
                    reg_rst_n = 1'b0;
                    repeat (4) @(posedge reg_clk);
                    @(negedge reg_clk);
                    reg_rst_n = 1'b1;
                end
                begin
                    complete(answered, value);
                end
            join
            settle();
            if (performed - performed_before > 1) begin
                error($sformatf("reg_rst_n %0.1f ns into the write: performed %0d times", offset,
                                performed - performed_before));
            end
            if (answered && performed == performed_before) begin
                error($sformatf("reg_rst_n %0.1f ns into the write: acknowledged but not performed", offset));
            end
            cut = cut + 1;
            acknowledged = acknowledged + answered;
        end
        $display("%0d writes cut, %0d acknowledged, %0d performed, %0d stray commands", cut, acknowledged,
                 performed, strays);

        // rst_n of the clk side at every phase of a read, held as a BIST session holds it
        $display("clk side reset at every phase of a read");
        cut = 0;
        for (real offset = 0.3; offset < 260.0; offset += 0.7) begin
            request(1'b0, 16'h2345, 32'h0);
            #(offset);
            rst_n = 1'b0;
            enable = 1'b0;
            fork
                begin
                    repeat (6) @(posedge clk);
                    #(CLK_PERIOD / 2.0);
                    rst_n = 1'b1;
                    repeat (30) @(posedge clk);
                    enable = 1'b1;
                end
                begin
                    complete(answered, value);
                end
            join
            if (!answered || value !== pattern(16'h2345)) begin
                error($sformatf("clk side reset %0.1f ns into a read: reg_ack with %h (answered %0d)", offset,
                                value, answered));
            end
            settle();
            cut = cut + 1;
        end
        $display("%0d reads cut by the clk side reset", cut);

        // rst_n up to two tck cycles before BIST_STATUS is captured
        $display("rst_n just before BIST_STATUS is captured");
        whole = 0;
        cleared = 0;
        for (int k = 0; k < 9; k++) begin
            bist_session();
            tap_move(1'b1);
            fork
                begin
                    #(2.0 * TCK_PERIOD - 2.0 - 12.0 * k);
                    rst_n = 1'b0;
                end
            join_none
            tap_move(1'b0);
            tap_shift_status(status);
            if (status === STATUS_DONE) begin
                whole = whole + 1;
            end else if (status === 20'h0) begin
                cleared = cleared + 1;
            end else begin
                error($sformatf("rst_n %0.1f ns before the capture edge: BIST_STATUS reads %h, expected %h or 0",
                                2.0 + 12.0 * k, status, STATUS_DONE));
            end
            repeat (6) @(posedge clk);
            rst_n = 1'b1;
            repeat (4) @(posedge clk);
        end
        $display("%0d status reads whole and %0d cleared", whole, cleared);

        if (errors == 0) begin
            $display("swp_crossing_tb: PASS");
        end else begin
            $display("swp_crossing_tb: FAIL (%0d errors)", errors);
            $fatal(1, "swp_crossing_tb failed");
        end
        $finish;
    end

endmodule
