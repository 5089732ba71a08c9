// Round-robin arbiter

module swp_xbar_rr #(
    parameter int N = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [N-1:0] request,
    input  logic         advance,
    output logic [N-1:0] grant
);

    logic [N-1:0] after_last;
    logic [N-1:0] ahead;
    logic [N-1:0] pick;
    logic [N-1:0] next_after;
    logic         taken;
    logic         passed;

    // pick the first requester after the last one served, else the first one
    always_comb begin
        ahead = request & after_last;
        pick  = (|ahead) ? ahead : request;
        taken = 1'b0;
        for (int i = 0; i < N; i++) begin
            grant[i] = pick[i] & ~taken;
            taken    = taken | pick[i];
        end
    end

    // mark the requesters above the one picked
    always_comb begin
        passed = 1'b0;
        for (int i = 0; i < N; i++) begin
            next_after[i] = passed;
            passed        = passed | grant[i];
        end
    end

    // move on only when the pick was served
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_last <= '0;
        end else if (advance && |request) begin
            after_last <= next_after;
        end
    end

endmodule
