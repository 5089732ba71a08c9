// Frame buffer read channel

module swp_xbar_read_port (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       req_valid,
    input  logic [1:0] req_lane,
    input  logic [8:0] req_cell,
    input  logic [2:0] req_word,
    input  logic [2:0] req_rot,
    input  logic       pop,
    input  logic [31:0]  pending,
    input  logic [287:0] pending_cell,
    input  logic [95:0]  pending_bank,
    output logic [7:0] head_request,
    output logic [8:0] head_cell,
    output logic [1:0] head_lane,
    output logic       credit
);

    logic        arrived;
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  tail;
    logic [2:0]  entries;
    logic        head_valid;
    logic [16:0] entry [4];
    logic [2:0]  head_word;
    logic [2:0]  head_rot;
    logic [2:0]  head_bank;
    logic        credit_q;
    logic [3:0]  partition_credits_q;
    logic [3:0]  partition_credits;
    logic        checks_on;
    logic [2:0]  req_bank;
    logic        req_blocked;
    logic [4:0]  req_index;
    logic [3:0]  blocked_q;
    logic [4:0]  index_q [4];

    // register the request valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= 1'b0;
        end else begin
            arrived <= req_valid;
        end
    end

    // The request is captured straight into its FIFO entry, and the write
    // pointer counts it one cycle later, so the tail is pointer plus arrival.
    assign tail    = write_ptr + {2'b00, arrived};
    assign entries = tail - read_ptr;

    for (genvar e = 0; e < 4; e++) begin : g_entry
        localparam logic [1:0] INDEX = e;

        swp_xbar_gated_reg #(
            .WIDTH (17)
        ) u_entry (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .en      (req_valid && tail[1:0] == INDEX),
            .d       ({req_lane, req_cell, req_word, req_rot}),
            .q       (entry[e])
        );
    end

    // A frame commits once its last word has left the partition, so a read
    // can reach the top while a write slot still holds a word of that frame.
    // A request that finds its bank and cell in a slot is blocked until that
    // slot has been written. A frame's words reach the slots at least five
    // cycles before its first read request, and each word is written once,
    // so one slot at most matches and none can match later.
    assign req_bank = req_word + req_rot;

    always_comb begin
        req_blocked = 1'b0;
        req_index   = 5'd0;
        for (int k = 0; k < 32; k++) begin
            if (pending[k] && pending_bank[3*k +: 3] == req_bank && pending_cell[9*k +: 9] == req_cell) begin
                req_blocked = 1'b1;
                req_index   = k[4:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocked_q <= 4'd0;
            for (int e = 0; e < 4; e++) begin
                index_q[e] <= 5'd0;
            end
        end else begin
            for (int e = 0; e < 4; e++) begin
                if (req_valid && tail[1:0] == e[1:0]) begin
                    blocked_q[e] <= req_blocked;
                    index_q[e]   <= req_index;
                end else begin
                    blocked_q[e] <= blocked_q[e] & pending[index_q[e]];
                end
            end
        end
    end

    // advance the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            write_ptr <= tail;
            read_ptr  <= read_ptr + {2'b00, pop};
        end
    end

    // offer the head to its bank
    assign head_valid = (write_ptr != read_ptr) || arrived;
    assign {head_lane, head_cell, head_word, head_rot} = entry[read_ptr[1:0]];
    assign head_bank    = head_word + head_rot;
    assign head_request = (head_valid && !blocked_q[read_ptr[1:0]]) ? (8'd1 << head_bank) : 8'd0;

    // return one credit per entry that leaves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pop;
        end
    end

    assign credit = credit_q;

    // Track the partition's credits from the request and credit pulses alone,
    // so the checks below compare them with the FIFO pointers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partition_credits_q <= 4'd4;
        end else begin
            partition_credits_q <= partition_credits_q - {3'd0, arrived} + {3'd0, credit_q};
        end
    end

    assign partition_credits = partition_credits_q - {3'd0, arrived};

    // Start the checks once reset has acted. A random start can set any flop,
    // reset synchronizers included, but the initial block runs after it.
    logic reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // Enable the checks from the first edge after reset. A separate flop keeps
    // rst_n a pure asynchronous clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_on <= 1'b0;
        end else begin
            checks_on <= 1'b1;
        end
    end

    // check credits and pops
    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        {1'b0, entries} + {3'd0, credit_q} + partition_credits == 4'd4);

    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        (entries == 3'd0 && !credit_q) -> partition_credits == 4'd4);

    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        entries <= 3'd4);

    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        pop -> head_valid);

endmodule
