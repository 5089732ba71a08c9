// Round-robin arbiter

module swp_bm_arbiter #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    // Bit i is set when any bit below i is set, built as a prefix tree so
    // that the depth grows with the log of the width.
    function automatic [WIDTH-1:0] below(input [WIDTH-1:0] bits);
        integer span;
        reg [WIDTH-1:0] seen;
        begin
            seen = bits << 1;
            for (span = 1; span < WIDTH; span = span * 2) begin
                seen = seen | (seen << span);
            end
            below = seen;
        end
    endfunction

    // Requests above the last winner go first
    reg  [WIDTH-1:0] mask_q;
    wire [WIDTH-1:0] masked = request & mask_q;

    assign grant = (|masked) ? (masked & ~below(masked)) : (request & ~below(request));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_q <= {WIDTH{1'b0}};
        end else if (advance && (|request)) begin
            mask_q <= below(grant);
        end
    end

endmodule
