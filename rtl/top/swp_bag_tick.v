// Millisecond tick divider

module swp_bag_tick (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] tick_div,
    output wire        bag_tick
);

    reg [19:0] count;
    reg        tick_q;

    // Count TICK_DIV + 1 cycles. A divider written below the count ends the
    // period at once.
    wire period_end = (count >= tick_div);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count  <= 20'd0;
            tick_q <= 1'b0;
        end else begin
            tick_q <= period_end;
            if (period_end) begin
                count <= 20'd0;
            end else begin
                count <= count + 20'd1;
            end
        end
    end

    assign bag_tick = tick_q;

endmodule
