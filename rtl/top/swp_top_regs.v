// Top registers and register bus

module swp_top_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         scan_en,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,
    output wire [3:0]   rb_req,
    output wire         rb_we,
    output wire [11:0]  rb_addr,
    output wire [31:0]  rb_wdata,
    input  wire [3:0]   rb_ack,
    input  wire [127:0] rb_rdata,
    input  wire [9:0]   free_cells,
    input  wire [8:0]   free_descs,
    input  wire         init_done,
    input  wire         commit_pulse,
    input  wire         drop_pulse,
    output wire [19:0]  tick_div
);

    localparam [31:0] IDENTIFICATION = 32'h53570001;
    localparam [19:0] TICK_DIV_RESET = 20'd124999;

    localparam [12:0] ADDR_ID      = 13'h000;
    localparam [12:0] ADDR_TICK    = 13'h001;
    localparam [12:0] ADDR_CELLS   = 13'h002;
    localparam [12:0] ADDR_DESCS   = 13'h003;
    localparam [12:0] ADDR_STATUS  = 13'h004;
    localparam [12:0] ADDR_COMMITS = 13'h010;
    localparam [12:0] ADDR_DROPS   = 13'h011;

    wire        cmd_valid;
    wire        cmd_we;
    wire [15:0] cmd_addr;
    wire [31:0] cmd_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;

    // Hold requests until initialization is done
    swp_reg_crossing u_crossing (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .enable    (init_done),
        .cmd_valid (cmd_valid),
        .cmd_we    (cmd_we),
        .cmd_addr  (cmd_addr),
        .cmd_wdata (cmd_wdata),
        .rsp_valid (rsp_valid),
        .rsp_rdata (rsp_rdata)
    );

    // Decode the block
    wire to_partition = !cmd_addr[15];
    wire to_top       = (cmd_addr[15:13] == 3'd4);
    wire top_write    = cmd_valid && to_top && cmd_we;

    // Capture the partitions' answers
    reg [3:0]   rb_req_q;
    reg [3:0]   rb_ack_q;
    reg [127:0] rb_rdata_q;
    reg         waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_req_q   <= 4'd0;
            rb_ack_q   <= 4'd0;
            rb_rdata_q <= 128'd0;
            waiting    <= 1'b0;
        end else begin
            rb_ack_q   <= rb_ack;
            rb_rdata_q <= rb_rdata;
            rb_req_q   <= 4'd0;
            if (cmd_valid && to_partition) begin
                rb_req_q[cmd_addr[14:13]] <= 1'b1;
                waiting <= 1'b1;
            end else if (waiting && rb_ack_q[cmd_addr[14:13]]) begin
                waiting <= 1'b0;
            end
        end
    end

    // TICK_DIV
    reg  [19:0] tick_div_q;
    wire        tick_write = top_write && (cmd_addr[12:0] == ADDR_TICK);
    wire        tick_clk;

    swp_clock_gate u_tick_gate (
        .clk     (clk),
        .en      (tick_write),
        .test_en (scan_en),
        .gclk    (tick_clk)
    );

    always @(posedge tick_clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_div_q <= TICK_DIV_RESET;
        end else begin
            tick_div_q <= cmd_wdata[19:0];
        end
    end

    // Count commits and drops. A write clears a counter, and a pulse in the
    // same cycle still counts.
    reg [15:0] commits;
    reg [15:0] drops;

    wire commits_clear = top_write && (cmd_addr[12:0] == ADDR_COMMITS);
    wire drops_clear   = top_write && (cmd_addr[12:0] == ADDR_DROPS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commits <= 16'd0;
            drops   <= 16'd0;
        end else begin
            if (commits_clear) begin
                commits <= {15'd0, commit_pulse};
            end else if (commit_pulse && commits != 16'hFFFF) begin
                commits <= commits + 16'd1;
            end
            if (drops_clear) begin
                drops <= {15'd0, drop_pulse};
            end else if (drop_pulse && drops != 16'hFFFF) begin
                drops <= drops + 16'd1;
            end
        end
    end

    // Read the top registers
    reg [31:0] top_rdata;

    always @(*) begin
        case (cmd_addr[12:0])
            ADDR_ID:      top_rdata = IDENTIFICATION;
            ADDR_TICK:    top_rdata = {12'd0, tick_div_q};
            ADDR_CELLS:   top_rdata = {22'd0, free_cells};
            ADDR_DESCS:   top_rdata = {23'd0, free_descs};
            ADDR_STATUS:  top_rdata = {31'd0, init_done};
            ADDR_COMMITS: top_rdata = {16'd0, commits};
            ADDR_DROPS:   top_rdata = {16'd0, drops};
            default:      top_rdata = 32'd0;
        endcase
    end

    // Answer the top and unused blocks at once, a partition on its ack
    wire partition_answer = waiting && rb_ack_q[cmd_addr[14:13]];

    assign rsp_valid = (cmd_valid && !to_partition) || partition_answer;
    assign rsp_rdata = partition_answer ? rb_rdata_q[cmd_addr[14:13]*32 +: 32] :
                       to_top           ? top_rdata : 32'd0;

    assign rb_req   = rb_req_q;
    assign rb_we    = cmd_we;
    assign rb_addr  = cmd_addr[11:0];
    assign rb_wdata = cmd_wdata;
    assign tick_div = tick_div_q;

endmodule
