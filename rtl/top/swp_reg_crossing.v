// Register port crossing

module swp_reg_crossing (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,
    input  wire        enable,
    output wire        cmd_valid,
    output wire        cmd_we,
    output wire [15:0] cmd_addr,
    output wire [31:0] cmd_wdata,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_rdata
);

    localparam [2:0] PORT_IDLE    = 3'd0;
    localparam [2:0] PORT_WAIT    = 3'd1;
    localparam [2:0] PORT_CHECK   = 3'd2;
    localparam [2:0] PORT_CONFIRM = 3'd3;
    localparam [2:0] PORT_ACK     = 3'd4;

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_BUSY = 2'd1;
    localparam [1:0] CORE_ACK  = 2'd2;

    reg  [2:0]  port_state;
    reg         port_req_q;
    reg         request_level;
    reg         reg_ack_q;
    reg         hold_we;
    reg  [15:0] hold_addr;
    reg  [31:0] hold_wdata;
    reg  [31:0] reg_rdata_q;

    reg  [1:0]  core_state;
    reg         abandoned;
    reg         acknowledge_level;
    reg         cmd_valid_q;
    reg         cmd_we_q;
    reg  [15:0] cmd_addr_q;
    reg  [31:0] cmd_wdata_q;
    reg  [31:0] rdata_hold;

    wire request_sync;
    wire acknowledge_sync;

    // Synchronize the two handshake levels
    swp_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level),
        .q     (request_sync)
    );

    swp_sync u_acknowledge_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    // Accept a request once the previous acknowledge is gone
    wire port_load    = (port_state == PORT_IDLE) && port_req_q && !acknowledge_sync;
    wire port_capture = (port_state == PORT_WAIT) && acknowledge_sync;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state    <= PORT_IDLE;
            port_req_q    <= 1'b0;
            request_level <= 1'b0;
            reg_ack_q     <= 1'b0;
        end else begin
            port_req_q <= reg_req;
            case (port_state)
                PORT_IDLE: begin
                    if (port_load) begin
                        request_level <= 1'b1;
                        port_state    <= PORT_WAIT;
                    end
                end
                PORT_WAIT: begin
                    if (port_capture) begin
                        port_state <= PORT_CHECK;
                    end
                end
                PORT_CHECK: begin
                    port_state <= acknowledge_sync ? PORT_CONFIRM : PORT_WAIT;
                end
                PORT_CONFIRM: begin
                    if (acknowledge_sync) begin
                        reg_ack_q  <= 1'b1;
                        port_state <= PORT_ACK;
                    end else begin
                        port_state <= PORT_WAIT;
                    end
                end
                default: begin
                    if (!port_req_q) begin
                        reg_ack_q     <= 1'b0;
                        request_level <= 1'b0;
                        port_state    <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the request while it crosses. These fields have no reset, because
    // the clk side may still copy them after reg_rst_n has cleared the
    // request level. They change only with the rise of that level.
    wire hold_clk;

    swp_clock_gate u_hold_gate (
        .clk     (reg_clk),
        .en      (port_load),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_we    <= reg_we;
        hold_addr  <= reg_addr;
        hold_wdata <= reg_wdata;
    end

    // Take the read data behind the acknowledge. A functional reset or a
    // BIST session can withdraw the acknowledge while it crosses, so reg_ack
    // rises only once the acknowledge has been seen still high at the capture
    // edge itself, two edges later. A request whose acknowledge vanished
    // waits to be served again after initialization.
    wire rdata_clk;

    swp_clock_gate u_rdata_gate (
        .clk     (reg_clk),
        .en      (port_capture),
        .test_en (scan_en),
        .gclk    (rdata_clk)
    );

    always @(posedge rdata_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_rdata_q <= 32'd0;
        end else begin
            reg_rdata_q <= rdata_hold;
        end
    end

    // Serve one request at a time. The answer to a request whose level fell
    // meanwhile (a port reset) is dropped.
    wire core_load = (core_state == CORE_IDLE) && request_sync && enable;
    wire core_done = (core_state == CORE_BUSY) && rsp_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state        <= CORE_IDLE;
            abandoned         <= 1'b0;
            acknowledge_level <= 1'b0;
            cmd_valid_q       <= 1'b0;
        end else begin
            cmd_valid_q <= core_load;
            case (core_state)
                CORE_IDLE: begin
                    abandoned <= 1'b0;
                    if (core_load) begin
                        core_state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (!request_sync) begin
                        abandoned <= 1'b1;
                    end
                    if (rsp_valid) begin
                        if (abandoned || !request_sync) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            acknowledge_level <= 1'b1;
                            core_state        <= CORE_ACK;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge_level <= 1'b0;
                        core_state        <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Copy the held request into clk
    wire cmd_clk;

    swp_clock_gate u_cmd_gate (
        .clk     (clk),
        .en      (core_load),
        .test_en (scan_en),
        .gclk    (cmd_clk)
    );

    always @(posedge cmd_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_we_q    <= 1'b0;
            cmd_addr_q  <= 16'd0;
            cmd_wdata_q <= 32'd0;
        end else begin
            cmd_we_q    <= hold_we;
            cmd_addr_q  <= hold_addr;
            cmd_wdata_q <= hold_wdata;
        end
    end

    // Hold the answer while the acknowledge is high. It has no reset, so
    // that a functional reset or a BIST session that clears the acknowledge
    // leaves the data that reg_clk may be capturing. It changes only while
    // the acknowledge is low.
    wire answer_clk;

    swp_clock_gate u_answer_gate (
        .clk     (clk),
        .en      (core_done),
        .test_en (scan_en),
        .gclk    (answer_clk)
    );

    always @(posedge answer_clk) begin
        rdata_hold <= rsp_rdata;
    end

    assign reg_ack   = reg_ack_q;
    assign reg_rdata = reg_rdata_q;
    assign cmd_valid = cmd_valid_q;
    assign cmd_we    = cmd_we_q;
    assign cmd_addr  = cmd_addr_q;
    assign cmd_wdata = cmd_wdata_q;

endmodule
