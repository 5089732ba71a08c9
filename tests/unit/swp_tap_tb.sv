// Test access port testbench

module swp_tap_tb;

    logic tck = 1'b0;
    logic trst_n = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic bist_done = 1'b0;
    logic [17:0] bist_fail = '0;

    wire tdo;
    wire test_mode;
    wire bist_request_n;
    wire tdo_other;
    wire unused_test_mode_other;
    wire unused_request_other;

    always #25 tck = ~tck;

    swp_tap u_tap (
        .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo),
        .test_mode (test_mode), .bist_request_n (bist_request_n),
        .bist_done (bist_done), .bist_fail (bist_fail)
    );

    swp_tap #(.MANUFACTURER(11'h2A5)) u_tap_other (
        .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo_other),
        .test_mode (unused_test_mode_other), .bist_request_n (unused_request_other),
        .bist_done (1'b0), .bist_fail (18'd0)
    );

    // Retime tdo on the falling edge, as the chip does before the pin
    logic tdo_pin = 1'b0;
    logic tdo_other_pin = 1'b0;

    always @(negedge tck) begin
        tdo_pin <= tdo;
        tdo_other_pin <= tdo_other;
    end

    integer errors = 0;
    integer requests = 0;

    // Count session requests
    always @(negedge bist_request_n) begin
        requests = requests + 1;
    end

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        begin
            if (seen !== expected) begin
                $error("%s: read 0x%08h, expected 0x%08h", what, seen, expected);
                errors = errors + 1;
            end else begin
                $display("%s: 0x%08h as expected", what, seen);
            end
        end
    endtask

    // One tck cycle; tdo is sampled by the rising edge as a tester would
    task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value,
                         output logic tdo_other_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
            tdo_value = tdo_pin;
            tdo_other_value = tdo_other_pin;
            #1;
        end
    endtask

    task automatic step(input logic tms_value);
        logic unused_a;
        logic unused_b;
        begin
            clock(tms_value, 1'b0, unused_a, unused_b);
        end
    endtask

    task automatic reset_by_tms;
        begin
            repeat (5) step(1'b1);
            step(1'b0);
        end
    endtask

    // Shift from Run-Test/Idle through one register and back to Run-Test/Idle
    task automatic scan(input logic instruction_register, input integer length, input logic [31:0] data_in,
                        output logic [31:0] data_out, output logic [31:0] other_out);
        logic bit_out;
        logic other_bit;
        begin
            data_out = '0;
            other_out = '0;
            step(1'b1);
            if (instruction_register) begin
                step(1'b1);
            end
            step(1'b0);
            step(1'b0);
            for (int i = 0; i < length; i++) begin
                clock(i == length - 1, data_in[i], bit_out, other_bit);
                data_out[i] = bit_out;
                other_out[i] = other_bit;
            end
            step(1'b1);
            step(1'b0);
        end
    endtask

    task automatic load(input logic [3:0] code);
        logic [31:0] captured;
        logic [31:0] unused_other;
        begin
            scan(1'b1, 4, {28'd0, code}, captured, unused_other);
            check($sformatf("IR capture while loading 0x%h", code), captured, 32'h1);
        end
    endtask

    logic [31:0] value;
    logic [31:0] other;
    integer requests_before;

    initial begin
        repeat (3) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        step(1'b0);

        // IDCODE after trst_n
        scan(1'b0, 32, 32'h0, value, other);
        check("IDCODE after trst_n", value, 32'h15357001);
        check("IDCODE with manufacturer 0x2A5", other, {4'h1, 16'h5357, 11'h2A5, 1'b1});

        // BYPASS for 0xF and for unused codes
        load(4'hF);
        scan(1'b0, 8, 32'h000000A5, value, other);
        check("BYPASS delays by one bit", value, 32'h0000004A);
        load(4'h0);
        scan(1'b0, 8, 32'h0000003C, value, other);
        check("code 0x0 acts as BYPASS", value, 32'h00000078);
        load(4'h9);
        scan(1'b0, 8, 32'h000000C3, value, other);
        check("code 0x9 acts as BYPASS", value, 32'h00000086);

        // IDCODE again after Test-Logic-Reset by tms
        reset_by_tms();
        scan(1'b0, 32, 32'h0, value, other);
        check("IDCODE after Test-Logic-Reset", value, 32'h15357001);

        // IDCODE through Pause-DR
        step(1'b1);
        step(1'b0);
        step(1'b0);
        value = '0;
        for (int i = 0; i < 32; i++) begin
            logic bit_out;
            logic unused_bit;
            clock(i == 15, 1'b0, bit_out, unused_bit);
            value[i] = bit_out;
            if (i == 15) begin
                step(1'b0);
                step(1'b0);
                step(1'b1);
                step(1'b0);
            end
        end
        step(1'b1);
        step(1'b1);
        step(1'b0);
        check("IDCODE through Pause-DR", value, 32'h15357001);

        // SCAN_MODE sets test_mode while it is the instruction
        if (test_mode !== 1'b0) begin
            $error("test_mode high before SCAN_MODE");
            errors = errors + 1;
        end
        load(4'h2);
        check("test_mode with SCAN_MODE", {31'd0, test_mode}, 32'h1);
        scan(1'b0, 4, 32'h5, value, other);
        check("test_mode through a data scan", {31'd0, test_mode}, 32'h1);
        load(4'h1);
        check("test_mode after IDCODE", {31'd0, test_mode}, 32'h0);
        load(4'h2);
        reset_by_tms();
        check("test_mode after Test-Logic-Reset", {31'd0, test_mode}, 32'h0);
        load(4'h2);
        @(negedge tck);
        trst_n = 1'b0;
        #5;
        check("test_mode in trst_n", {31'd0, test_mode}, 32'h0);
        @(negedge tck);
        trst_n = 1'b1;
        step(1'b0);

        // BIST_START requests a session on each pass through Run-Test/Idle
        requests_before = requests;
        load(4'h3);
        step(1'b0);
        check("request after loading BIST_START", requests - requests_before, 1);
        repeat (4) step(1'b0);
        check("one request while Run-Test/Idle is held", requests - requests_before, 1);
        if (bist_request_n !== 1'b0) begin
            $error("request fell while in Run-Test/Idle");
            errors = errors + 1;
        end
        step(1'b1);
        step(1'b0);
        check("request drops when Run-Test/Idle is left", {31'd0, bist_request_n}, 32'h1);
        step(1'b1);
        step(1'b1);
        step(1'b0);
        step(1'b0);
        check("second pass requests again", requests - requests_before, 2);
        scan(1'b0, 1, 32'h0, value, other);
        step(1'b0);
        check("a data scan passes Run-Test/Idle once more", requests - requests_before, 3);

        // trst_n drops the request and starts none
        requests_before = requests;
        @(negedge tck);
        trst_n = 1'b0;
        #5;
        check("trst_n drops the request", {31'd0, bist_request_n}, 32'h1);
        repeat (3) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        repeat (4) step(1'b0);
        check("no request after trst_n", requests - requests_before, 0);
        scan(1'b0, 32, 32'h0, value, other);
        check("IDCODE selected after trst_n", value, 32'h15357001);

        // BIST_STATUS reads fail flags only behind done
        bist_fail = 18'h2A5C3;
        bist_done = 1'b0;
        load(4'h4);
        scan(1'b0, 20, 32'h0, value, other);
        check("BIST_STATUS before done", value, 32'h0);
        bist_done = 1'b1;
        repeat (3) step(1'b0);
        scan(1'b0, 20, 32'h0, value, other);
        check("BIST_STATUS after done", value, {12'd0, 18'h2A5C3, 1'b1, 1'b1});
        bist_fail = 18'h0;
        scan(1'b0, 20, 32'h0, value, other);
        check("BIST_STATUS with every macro passing", value, 32'h1);
        bist_fail = 18'h20000;
        scan(1'b0, 20, 32'h0, value, other);
        check("BIST_STATUS with the last queue failing", value, 32'h80003);
        scan(1'b0, 24, 32'hABCDEF, value, other);
        check("BIST_STATUS is 20 bits long", value >> 20, 32'hF);
        bist_done = 1'b0;
        repeat (3) step(1'b0);
        scan(1'b0, 20, 32'h0, value, other);
        check("BIST_STATUS after done falls", value, 32'h0);

        // IR capture value with Pause-IR
        reset_by_tms();
        scan(1'b1, 4, 32'h4, value, other);
        check("IR captures 0001", value, 32'h1);

        if (errors == 0) begin
            $display("swp_tap_tb: PASS");
        end else begin
            $display("swp_tap_tb: FAIL (%0d errors)", errors);
            $fatal(1, "swp_tap_tb failed");
        end
        $finish;
    end

endmodule
