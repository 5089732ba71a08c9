// Descriptor bitmap with find-first

module swp_bm_find #(
    parameter FULL = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] set_bits,
    input  wire         take,
    output reg          out_valid,
    output reg  [7:0]   out_index
);

    // Keep the lowest set bit, with a prefix tree of the bits below
    function automatic [15:0] lowest(input [15:0] bits);
        integer span;
        reg [15:0] seen;
        begin
            seen = bits << 1;
            for (span = 1; span < 16; span = span * 2) begin
                seen = seen | (seen << span);
            end
            lowest = bits & ~seen;
        end
    endfunction

    function automatic [3:0] encode(input [15:0] one_hot);
        integer i;
        begin
            encode = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                encode = encode | ({4{one_hot[i]}} & i[3:0]);
            end
        end
    endfunction

    // A full map is kept inverted so that every flop clears to zero
    reg  [255:0] stored_q;
    wire [255:0] present = FULL ? ~stored_q : stored_q;
    wire [255:0] present_next;

    reg          held_q;
    reg  [15:0]  group_q;
    reg  [15:0]  snapshot_q;

    // Pick the first group and keep a copy of its bits. Which groups hold a
    // bit is registered from the next state, so the pick starts from flops.
    reg  [15:0] group_stored;
    wire [15:0] group_any = FULL ? ~group_stored : group_stored;
    wire [15:0] group_any_next;
    reg  [15:0] group_bits;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            assign group_any_next[g] = |present_next[16*g +: 16];
        end
    endgenerate

    wire [15:0] group_pick = lowest(group_any);
    wire        sample     = !held_q && (|group_any);

    integer k;
    always @(*) begin
        group_bits = 16'd0;
        for (k = 0; k < 16; k = k + 1) begin
            group_bits = group_bits | ({16{group_pick[k]}} & present[16*k +: 16]);
        end
    end

    // Pick the first bit of the copy and move it out
    wire [15:0] bit_pick = lowest(snapshot_q);
    wire        move     = held_q && (!out_valid || take);

    reg [255:0] clear_bits;
    always @(*) begin
        for (k = 0; k < 256; k = k + 1) begin
            clear_bits[k] = move && group_q[k / 16] && bit_pick[k % 16];
        end
    end

    assign present_next = (present & ~clear_bits) | set_bits;

    // Only this engine clears bits, so every bit of the held copy is still
    // set when it is moved out. A bit set meanwhile is found on a later pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_q     <= {256{1'b0}};
            group_stored <= 16'd0;
            held_q       <= 1'b0;
            group_q      <= 16'd0;
            snapshot_q   <= 16'd0;
            out_valid    <= 1'b0;
            out_index    <= 8'd0;
        end else begin
            stored_q     <= FULL ? ~present_next : present_next;
            group_stored <= FULL ? ~group_any_next : group_any_next;
            if (sample) begin
                held_q     <= 1'b1;
                group_q    <= group_pick;
                snapshot_q <= group_bits;
            end else if (move) begin
                held_q <= 1'b0;
            end
            if (move) begin
                out_valid <= 1'b1;
                out_index <= {encode(group_q), encode(bit_pick)};
            end else if (take) begin
                out_valid <= 1'b0;
            end
        end
    end

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // Every index is entered once before it is taken again
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (reset_seen) begin
            no_double_set: assert ((set_bits & present) == 256'd0);
            no_set_of_output: assert (!out_valid || !set_bits[out_index]);
            no_empty_take: assert (!take || out_valid);
        end
    end

endmodule
