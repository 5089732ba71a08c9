// Reset synchronizer

module swp_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire hold,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // assert at once, release after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ~hold;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset directly in scan, so that every flop's
    // clear pin is controlled from a port.
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
