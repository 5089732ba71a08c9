// 9-bit by 64-bit single-port memory

module swp_sram_512x64 (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            men,
    input  wire            wen,
    input  wire            ren,
    input  wire [8:0]    addr,
    input  wire [63:0]    din,
    input  wire [63:0]    bm,
    output wire [63:0]    dout,
    input  wire            bist_en,
    input  wire            bist_men,
    input  wire            bist_wen,
    input  wire            bist_ren,
    input  wire [8:0]    bist_addr,
    input  wire [63:0]    bist_din,
    input  wire [63:0]    bist_bm
);

    wire [63:0] macro_dout;
    reg  [63:0] dout_q;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // The macro's clock-to-output takes most of the cycle, so its data is
    // registered here with no logic in front.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= {64{1'b0}};
        end else begin
            dout_q <= macro_dout;
        end
    end

    assign dout = dout_q;

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // The datasheet allows no access in the cycle before or after A_BIST_EN changes
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $past(bist_en) != bist_en |-> !$past(men || bist_men) && !(men || bist_men));

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $past(bist_en, 2) != $past(bist_en) |-> !(men || bist_men));

endmodule
