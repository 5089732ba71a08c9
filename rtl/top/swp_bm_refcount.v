// Reference counts

module swp_bm_refcount (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  rel_valid,
    input  wire [31:0] rel_desc,

    input  wire        commit_valid,
    input  wire [7:0]  commit_desc,
    input  wire [15:0] commit_mask,

    input  wire        zero_take,
    output wire        zero_valid,
    output wire [7:0]  zero_index
);

    function automatic [15:0] decode(input [3:0] value);
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                decode[i] = (value == i[3:0]);
            end
        end
    endfunction

    function automatic [1:0] full_add(input a, input b, input c);
        begin
            full_add = {(a & b) | (c & (a ^ b)), a ^ b ^ c};
        end
    endfunction

    genvar e;
    integer k;

    // Predecode each release into two one-hot halves of its descriptor.
    // Releases of one descriptor in one cycle then simply add up below.
    reg [15:0] release_high [0:3];
    reg [15:0] release_low  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                release_high[k] <= 16'd0;
                release_low[k]  <= 16'd0;
            end
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                release_high[k] <= {16{rel_valid[k]}} & decode(rel_desc[8*k+4 +: 4]);
                release_low[k]  <= decode(rel_desc[8*k +: 4]);
            end
        end
    end

    // Count the mask's ports with a carry-save tree of full adders. The equivalence
    // proof pairs these adders with the netlist's; a loop of one-bit additions left
    // bits 1 and 2 undecided at the proof's effort limit.
    wire [1:0] ones_0  = full_add(commit_mask[0], commit_mask[1], commit_mask[2]);
    wire [1:0] ones_1  = full_add(commit_mask[3], commit_mask[4], commit_mask[5]);
    wire [1:0] ones_2  = full_add(commit_mask[6], commit_mask[7], commit_mask[8]);
    wire [1:0] ones_3  = full_add(commit_mask[9], commit_mask[10], commit_mask[11]);
    wire [1:0] ones_4  = full_add(commit_mask[12], commit_mask[13], commit_mask[14]);
    wire [1:0] ones_5  = full_add(ones_0[0], ones_1[0], ones_2[0]);
    wire [1:0] ones_6  = full_add(ones_3[0], ones_4[0], commit_mask[15]);
    wire [1:0] ones_7  = full_add(ones_5[0], ones_6[0], 1'b0);
    wire [1:0] twos_0  = full_add(ones_0[1], ones_1[1], ones_2[1]);
    wire [1:0] twos_1  = full_add(ones_3[1], ones_4[1], ones_5[1]);
    wire [1:0] twos_2  = full_add(ones_6[1], ones_7[1], 1'b0);
    wire [1:0] twos_3  = full_add(twos_0[0], twos_1[0], twos_2[0]);
    wire [1:0] fours_0 = full_add(twos_0[1], twos_1[1], twos_2[1]);
    wire [1:0] fours_1 = full_add(fours_0[0], twos_3[1], 1'b0);
    wire [1:0] eights  = full_add(fours_0[1], fours_1[1], 1'b0);
    wire [4:0] ports   = {eights, fours_1[0], twos_3[0], ones_7[0]};

    // Commit sets the count to the number of ports in the mask, one cycle
    // later so that the value reaches all 256 counts from flops. A release
    // of the descriptor comes well after that.
    reg  [15:0] set_high;
    reg  [15:0] set_low;
    reg  [4:0]  set_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_high  <= 16'd0;
            set_low   <= 16'd0;
            set_value <= 5'd0;
        end else begin
            set_high  <= {16{commit_valid}} & decode(commit_desc[7:4]);
            set_low   <= decode(commit_desc[3:0]);
            set_value <= ports;
        end
    end

    wire [255:0] reach_zero;

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    generate
        for (e = 0; e < 256; e = e + 1) begin : g_count
            reg  [4:0] count;
            wire [3:0] hit;

            assign hit[0] = release_high[0][e / 16] && release_low[0][e % 16];
            assign hit[1] = release_high[1][e / 16] && release_low[1][e % 16];
            assign hit[2] = release_high[2][e / 16] && release_low[2][e % 16];
            assign hit[3] = release_high[3][e / 16] && release_low[3][e % 16];

            wire [2:0] decrement = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
            wire       set       = set_high[e / 16] && set_low[e % 16];

            assign reach_zero[e] = (decrement != 3'd0) && (count == {2'd0, decrement});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 5'd0;
                end else if (set) begin
                    count <= set_value;
                end else begin
                    count <= count - {2'd0, decrement};
                end
            end

            // Count checks
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                end else if (reset_seen) begin
                    never_below_zero: assert ({2'd0, decrement} <= count);
                    no_release_at_zero: assert ((decrement == 3'd0) || (count != 5'd0));
                    commit_of_free_descriptor: assert (!set || ((count == 5'd0) && (decrement == 3'd0)));
                end
            end
        end
    endgenerate

    // Queue the descriptors that reached zero
    swp_bm_find #(.FULL(0)) u_zero (
        .clk       (clk),
        .rst_n     (rst_n),
        .set_bits  (reach_zero),
        .take      (zero_take),
        .out_valid (zero_valid),
        .out_index (zero_index)
    );

endmodule
