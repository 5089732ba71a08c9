// Partition register decode

module swp_quad_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        init_done,

    input  wire        rb_req,
    input  wire        rb_we,
    input  wire [11:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata,

    output wire        ingress_req,
    output wire        ingress_we,
    output wire [11:0] ingress_addr,
    output wire [31:0] ingress_wdata,
    input  wire        ingress_ack,
    input  wire [31:0] ingress_rdata,

    output wire        egress_req,
    output wire        egress_we,
    output wire [7:0]  egress_addr,
    output wire [31:0] egress_wdata,
    input  wire        egress_ack,
    input  wire [31:0] egress_rdata
);

    // Address and data are captured only with a request, which holds them
    // for the local ports until the answer.
    wire       capture_gclk;
    reg        req_q;
    reg        we_q;
    reg [11:0] addr_q;
    reg [31:0] wdata_q;

    swp_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (rb_req),
        .test_en (scan_en),
        .gclk    (capture_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= rb_req;
        end
    end

    always @(posedge capture_gclk or negedge rst_n) begin
        if (!rst_n) begin
            we_q    <= 1'b0;
            addr_q  <= 12'd0;
            wdata_q <= 32'd0;
        end else begin
            we_q    <= rb_we;
            addr_q  <= rb_addr;
            wdata_q <= rb_wdata;
        end
    end

    // decode
    wire to_egress  = addr_q[11:8] == 4'hA;
    wire to_ingress = addr_q[11:8] < 4'hA;

    // issue once initialization is done
    reg        pending_q;
    reg        ingress_req_q;
    reg        egress_req_q;
    reg        ack_q;
    reg [31:0] rdata_q;

    wire issue = pending_q & init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q     <= 1'b0;
            ingress_req_q <= 1'b0;
            egress_req_q  <= 1'b0;
            ack_q         <= 1'b0;
            rdata_q       <= 32'd0;
        end else begin
            ingress_req_q <= issue & to_ingress;
            egress_req_q  <= issue & to_egress;
            ack_q         <= ingress_ack | egress_ack | (issue & ~to_ingress & ~to_egress);
            if (req_q) begin
                pending_q <= 1'b1;
            end else if (issue) begin
                pending_q <= 1'b0;
            end
            if (ingress_ack & ~we_q) begin
                rdata_q <= ingress_rdata;
            end else if (egress_ack & ~we_q) begin
                rdata_q <= egress_rdata;
            end else if (issue) begin
                rdata_q <= 32'd0;
            end
        end
    end

    assign rb_ack   = ack_q;
    assign rb_rdata = rdata_q;

    assign ingress_req   = ingress_req_q;
    assign ingress_we    = we_q;
    assign ingress_addr  = addr_q;
    assign ingress_wdata = wdata_q;
    assign egress_req    = egress_req_q;
    assign egress_we     = we_q;
    assign egress_addr   = addr_q[7:0];
    assign egress_wdata  = wdata_q;

endmodule
