// Frame buffer bank with its arbiter and BIST engine

module swp_xbar_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         base_rst_n,
    input  logic         scan_en,
    input  logic [3:0]   read_request,
    input  logic [35:0]  read_cell,
    input  logic [7:0]   read_lane,
    input  logic [3:0]   write_request,
    input  logic [3:0]   write_due,
    input  logic [35:0]  write_cell,
    input  logic [255:0] write_data,
    output logic [7:0]   grant,
    output logic [3:0]   rsp_select,
    output logic [1:0]   rsp_lane,
    output logic [63:0]  rsp_data,
    input  logic         bist_run,
    output logic         bist_done,
    output logic         bist_fail
);

    logic [3:0]  read_pick;
    logic [3:0]  write_pick;
    logic        read_wins;
    logic        write_wins;
    logic        writes_first;
    logic [1:0]  write_waits;
    logic [3:0]  due_request;
    logic [3:0]  write_offered;
    logic        wrote_last;

    // A write goes first once the bank has served two reads while writes
    // waited. A word that this bank has refused twice also goes first, except
    // right after a write, so that reads still get every other cycle.
    assign due_request   = write_request & write_due;
    assign writes_first  = (write_waits == 2'd2) || ((|due_request) && !wrote_last);
    assign write_offered = (|due_request) ? due_request : write_request;
    logic [3:0]  read_grant;
    logic [3:0]  write_grant;
    logic [8:0]  read_addr;
    logic [8:0]  write_addr;
    logic [8:0]  addr_next;
    logic [1:0]  lane_next;
    logic [63:0] din_next;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_q;
    logic [63:0] din_q;
    logic [3:0]  select_q;
    logic [1:0]  lane_q;
    logic [3:0]  select_sampled;
    logic [1:0]  lane_sampled;
    logic [3:0]  select_captured;
    logic [1:0]  lane_captured;

    logic        mbist_en;
    logic        mbist_men;
    logic        mbist_wen;
    logic        mbist_ren;
    logic [8:0]  mbist_addr;
    logic [63:0] mbist_din;
    logic [63:0] mbist_bm;
    logic        unused_b_men;
    logic        unused_b_wen;
    logic        unused_b_ren;
    logic [8:0]  unused_b_addr;
    logic [63:0] unused_b_din;
    logic [63:0] unused_b_bm;

    // Pick a read and a write in turn within each kind, with refused words
    // ahead of the other writes.
    swp_xbar_rr #(
        .N (4)
    ) u_read_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (read_request),
        .advance (read_wins),
        .grant   (read_pick)
    );

    swp_xbar_rr #(
        .N (4)
    ) u_write_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (write_offered),
        .advance (write_wins),
        .grant   (write_pick)
    );

    assign read_wins  = (|read_request) && (!(|write_request) || !writes_first);
    assign write_wins = (|write_request) && !read_wins;

    // Keep the count while no write asks, because a write channel offers its
    // words in turn and its request to this bank drops out between offers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_waits <= 2'd0;
        end else if (write_wins) begin
            write_waits <= 2'd0;
        end else if ((|write_request) && read_wins) begin
            write_waits <= write_waits + 2'd1;
        end
    end

    // remember a write just served
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wrote_last <= 1'b0;
        end else begin
            wrote_last <= write_wins;
        end
    end

    assign read_grant  = read_pick & {4{read_wins}};
    assign write_grant = write_pick & {4{write_wins}};
    assign grant       = {write_grant, read_grant};

    // select the picked requests
    always_comb begin
        read_addr  = 9'd0;
        write_addr = 9'd0;
        lane_next  = 2'd0;
        din_next   = 64'd0;
        for (int c = 0; c < 4; c++) begin
            read_addr  = read_addr | ({9{read_pick[c]}} & read_cell[9*c +: 9]);
            write_addr = write_addr | ({9{write_pick[c]}} & write_cell[9*c +: 9]);
            lane_next  = lane_next | ({2{read_pick[c]}} & read_lane[2*c +: 2]);
            din_next   = din_next | ({64{write_pick[c]}} & write_data[64*c +: 64]);
        end
    end

    assign addr_next = read_wins ? read_addr : write_addr;

    // bank input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q    <= 1'b0;
            wen_q    <= 1'b0;
            ren_q    <= 1'b0;
            addr_q   <= 9'd0;
            select_q <= 4'd0;
            lane_q   <= 2'd0;
        end else begin
            men_q    <= read_wins || write_wins;
            wen_q    <= write_wins;
            ren_q    <= read_wins;
            addr_q   <= addr_next;
            select_q <= read_grant;
            lane_q   <= lane_next;
        end
    end

    // Load the write data whenever a write channel asks for this bank, so
    // that the clock gate's enable does not wait for the grant.
    swp_xbar_gated_reg #(
        .WIDTH (64)
    ) u_din (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .en      (|write_request),
        .d       (din_next),
        .q       (din_q)
    );

    // carry the read tag along with the macro and its capture register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_sampled  <= 4'd0;
            lane_sampled    <= 2'd0;
            select_captured <= 4'd0;
            lane_captured   <= 2'd0;
        end else begin
            select_sampled  <= select_q;
            lane_sampled    <= lane_q;
            select_captured <= select_sampled;
            lane_captured   <= lane_sampled;
        end
    end

    assign rsp_select = select_captured;
    assign rsp_lane   = lane_captured;

    // The capture register in the wrapper is cleared by the unheld reset,
    // because the BIST engine reads through it while rst_n is held.
    swp_sram_512x64 u_sram (
        .clk       (clk),
        .rst_n     (base_rst_n),
        .men       (men_q),
        .wen       (wen_q),
        .ren       (ren_q),
        .addr      (addr_q),
        .din       (din_q),
        .bm        ({64{1'b1}}),
        .dout      (rsp_data),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    swp_mbist #(
        .ADDR_W   (9),
        .DATA_W   (64),
        .TWO_PORT (0)
    ) u_mbist (
        .clk     (clk),
        .rst_n   (base_rst_n),
        .run     (bist_run),
        .done    (bist_done),
        .fail    (bist_fail),
        .bist_en (mbist_en),
        .a_men   (mbist_men),
        .a_wen   (mbist_wen),
        .a_ren   (mbist_ren),
        .a_addr  (mbist_addr),
        .a_din   (mbist_din),
        .a_bm    (mbist_bm),
        .a_dout  (rsp_data),
        .b_men   (unused_b_men),
        .b_wen   (unused_b_wen),
        .b_ren   (unused_b_ren),
        .b_addr  (unused_b_addr),
        .b_din   (unused_b_din),
        .b_bm    (unused_b_bm),
        .b_dout  (64'd0)
    );

endmodule
