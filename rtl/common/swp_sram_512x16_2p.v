// 9-bit by 16-bit two-port memory

module swp_sram_512x16_2p (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            a_men,
    input  wire            a_wen,
    input  wire            a_ren,
    input  wire [8:0]    a_addr,
    input  wire [15:0]    a_din,
    input  wire [15:0]    a_bm,
    output wire [15:0]    a_dout,
    input  wire            b_men,
    input  wire            b_wen,
    input  wire            b_ren,
    input  wire [8:0]    b_addr,
    input  wire [15:0]    b_din,
    input  wire [15:0]    b_bm,
    output wire [15:0]    b_dout,
    input  wire            bist_en,
    input  wire            bist_a_men,
    input  wire            bist_a_wen,
    input  wire            bist_a_ren,
    input  wire [8:0]    bist_a_addr,
    input  wire [15:0]    bist_a_din,
    input  wire [15:0]    bist_a_bm,
    input  wire            bist_b_men,
    input  wire            bist_b_wen,
    input  wire            bist_b_ren,
    input  wire [8:0]    bist_b_addr,
    input  wire [15:0]    bist_b_din,
    input  wire [15:0]    bist_b_bm
);

    wire [15:0] macro_a_dout;
    wire [15:0] macro_b_dout;
    reg  [15:0] a_dout_q;
    reg  [15:0] b_dout_q;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   (bist_a_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (bist_b_wen),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  (bist_b_din),
        .B_BIST_BM   (bist_b_bm)
    );

    // The macro's clock-to-output takes most of the cycle, so both outputs
    // are registered here with no logic in front.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout_q <= {16{1'b0}};
            b_dout_q <= {16{1'b0}};
        end else begin
            a_dout_q <= macro_a_dout;
            b_dout_q <= macro_b_dout;
        end
    end

    assign a_dout = a_dout_q;
    assign b_dout = b_dout_q;

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // The datasheet allows no access in the cycle before or after A_BIST_EN and B_BIST_EN change
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $past(bist_en) != bist_en |-> !$past(a_men || bist_a_men || b_men || bist_b_men)
                                      && !(a_men || bist_a_men || b_men || bist_b_men));

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        $past(bist_en, 2) != $past(bist_en) |-> !(a_men || bist_a_men || b_men || bist_b_men));

endmodule
