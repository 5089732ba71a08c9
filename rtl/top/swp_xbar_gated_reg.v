// Clock-gated storage register

module swp_xbar_gated_reg #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             en,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gclk;

    swp_clock_gate u_gate (
        .clk     (clk),
        .en      (en),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            q <= '0;
        end else begin
            q <= d;
        end
    end

endmodule
