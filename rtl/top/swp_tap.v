// IEEE 1149.1 test access port

module swp_tap #(
    parameter [10:0] MANUFACTURER = 11'h000
) (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire        test_mode,
    output wire        bist_request_n,
    input  wire        bist_done,
    input  wire [17:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam [3:0] SELECT_DR        = 4'h2;
    localparam [3:0] CAPTURE_DR       = 4'h3;
    localparam [3:0] SHIFT_DR         = 4'h4;
    localparam [3:0] EXIT1_DR         = 4'h5;
    localparam [3:0] PAUSE_DR         = 4'h6;
    localparam [3:0] EXIT2_DR         = 4'h7;
    localparam [3:0] UPDATE_DR        = 4'h8;
    localparam [3:0] SELECT_IR        = 4'h9;
    localparam [3:0] CAPTURE_IR       = 4'hA;
    localparam [3:0] SHIFT_IR         = 4'hB;
    localparam [3:0] EXIT1_IR         = 4'hC;
    localparam [3:0] PAUSE_IR         = 4'hD;
    localparam [3:0] EXIT2_IR         = 4'hE;
    localparam [3:0] UPDATE_IR        = 4'hF;

    localparam [3:0] IDCODE      = 4'h1;
    localparam [3:0] SCAN_MODE   = 4'h2;
    localparam [3:0] BIST_START  = 4'h3;
    localparam [3:0] BIST_STATUS = 4'h4;

    localparam [31:0] ID_VALUE = {4'h1, 16'h5357, MANUFACTURER, 1'b1};

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [31:0] dr_shift;
    reg         tdo_q;
    reg         test_mode_q;
    reg         bist_request_n_q;

    // Step the controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Bring BIST status into tck
    wire done_sync;

    swp_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    // The fail flags are held in clk while done is high, so they are read
    // only behind the synchronized done.
    wire [17:0] fail_qualified = bist_fail & {18{done_sync}};
    wire [19:0] status_value   = {fail_qualified, |fail_qualified, done_sync};

    // Select the data register
    wire select_idcode = (instruction == IDCODE);
    wire select_status = (instruction == BIST_STATUS);

    reg [31:0] dr_capture;
    reg [31:0] dr_shifted;

    always @(*) begin
        if (select_idcode) begin
            dr_capture = ID_VALUE;
            dr_shifted = {tdi, dr_shift[31:1]};
        end else if (select_status) begin
            dr_capture = {12'd0, status_value};
            dr_shifted = {12'd0, tdi, dr_shift[19:1]};
        end else begin
            dr_capture = 32'd0;
            dr_shifted = {31'd0, tdi};
        end
    end

    reg [31:0] dr_next;
    reg [3:0]  ir_next;

    always @(*) begin
        case (state)
            CAPTURE_DR: dr_next = dr_capture;
            SHIFT_DR:   dr_next = dr_shifted;
            default:    dr_next = dr_shift;
        endcase
        case (state)
            CAPTURE_IR: ir_next = 4'b0001;
            SHIFT_IR:   ir_next = {tdi, ir_shift[3:1]};
            default:    ir_next = ir_shift;
        endcase
    end

    // Capture, shift and update
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift    <= 32'd0;
            ir_shift    <= 4'd0;
            instruction <= IDCODE;
            test_mode_q <= 1'b0;
        end else begin
            dr_shift <= dr_next;
            ir_shift <= ir_next;
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
                test_mode_q <= 1'b0;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
                test_mode_q <= (ir_shift == SCAN_MODE);
            end
        end
    end

    // Launch tdo on the rising edge with the bit that the shift state presents
    // next, so that the chip's falling-edge register drives it in time.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state_next == SHIFT_DR) begin
            tdo_q <= dr_next[0];
        end else if (state_next == SHIFT_IR) begin
            tdo_q <= ir_next[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    // Request a session while Run-Test/Idle holds BIST_START
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_request_n_q <= 1'b1;
        end else begin
            bist_request_n_q <= !(state == RUN_TEST_IDLE && instruction == BIST_START);
        end
    end

    assign tdo            = tdo_q;
    assign test_mode      = test_mode_q;
    assign bist_request_n = bist_request_n_q;

endmodule
