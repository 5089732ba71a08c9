// Frame end queue of one partition

module swp_bm_fin_queue #(
    parameter WIDTH = 63
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_entry,
    input  wire [3:0]       in_hold,
    input  wire [3:0]       hold_keep,
    input  wire             bypass_wait,
    input  wire             take,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_entry,
    output wire             out_flag,
    output wire             out_wait
);

    wire [WIDTH-1:0] entry [0:3];
    reg  [1:0]       write_ptr;
    reg  [1:0]       read_ptr;
    reg  [2:0]       count;
    reg              occupied;
    reg  [3:0]       flag;
    reg  [3:0]       hold [0:3];

    // The captured entry is offered at once while the queue is empty. The
    // top bit of each entry is also kept in a short shift register with the
    // head at bit 0, so that the arbitration that reads it does not wait for
    // the wide read mux.
    assign out_valid = occupied || in_valid;
    assign out_entry = occupied ? entry[read_ptr] : in_entry;
    assign out_flag  = occupied ? flag[0] : in_entry[WIDTH-1];

    // Each entry also keeps the lanes whose chain write it waits for, head
    // first like the flags. A bit clears once that lane's write is done. An
    // entry offered while the queue is empty has no bits yet, so it waits
    // for bypass_wait instead.
    assign out_wait  = occupied ? (hold[0] != 4'd0) : bypass_wait;

    wire push = in_valid && (occupied || !take);
    wire pop  = take && occupied;

    wire [3:0] flag_shifted = pop ? {1'b0, flag[3:1]} : flag;
    wire [2:0] flag_slot    = pop ? count - 3'd1 : count;
    reg  [3:0] flag_next;
    integer    k;

    wire [3:0] hold_shifted [0:3];
    reg  [3:0] hold_next [0:3];

    assign hold_shifted[0] = pop ? hold[1] : hold[0];
    assign hold_shifted[1] = pop ? hold[2] : hold[1];
    assign hold_shifted[2] = pop ? hold[3] : hold[2];
    assign hold_shifted[3] = pop ? 4'd0 : hold[3];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            flag_next[k] = (push && (flag_slot == k[2:0])) ? in_entry[WIDTH-1] : flag_shifted[k];
            hold_next[k] = (push && (flag_slot == k[2:0])) ? in_hold : hold_shifted[k] & hold_keep;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            localparam [1:0] SLOT = i;
            wire             gated_clk;
            reg  [WIDTH-1:0] word;

            assign entry[i] = word;

            swp_clock_gate u_gate (
                .clk     (clk),
                .en      (push && (write_ptr == SLOT)),
                .test_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= {WIDTH{1'b0}};
                end else begin
                    word <= in_entry;
                end
            end
        end
    endgenerate

    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
            occupied  <= 1'b0;
            flag      <= 4'd0;
            hold[0]   <= 4'd0;
            hold[1]   <= 4'd0;
            hold[2]   <= 4'd0;
            hold[3]   <= 4'd0;
        end else begin
            write_ptr <= write_ptr + {1'b0, push};
            read_ptr  <= read_ptr + {1'b0, pop};
            count     <= count_next;
            occupied  <= (count_next != 3'd0);
            flag      <= flag_next;
            hold[0]   <= hold_next[0];
            hold[1]   <= hold_next[1];
            hold[2]   <= hold_next[2];
            hold[3]   <= hold_next[3];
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

    // Four credits bound the entries held here
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (reset_seen) begin
            no_overflow: assert (!(push && !pop && (count == 3'd4)));
            no_empty_take: assert (!take || out_valid);
        end
    end

endmodule
