// Frame buffer write channel

module swp_xbar_write_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wr_valid,
    input  logic [2:0]  wr_slot,
    input  logic [8:0]  wr_cell,
    input  logic [2:0]  wr_word,
    input  logic [2:0]  wr_rot,
    input  logic [63:0] wr_data,
    input  logic        issue,
    output logic [7:0]  offer_request,
    output logic [8:0]  offer_cell,
    output logic [63:0] offer_data,
    output logic        offer_due,
    output logic [7:0]  credit,
    output logic [7:0]  pending,
    output logic [7:0]  arriving,
    output logic [71:0] pending_cell,
    output logic [23:0] pending_bank
);

    logic        arrived;
    logic [2:0]  arrived_slot;
    logic [7:0]  arrival;
    logic [7:0]  occupied_q;
    logic [7:0]  occupied;
    logic [7:0]  held_offer;
    logic [7:0]  offer;
    logic [7:0]  others;
    logic [7:0]  next_pick;
    logic [7:0]  nominee_q;
    logic [7:0]  issued;
    logic [7:0]  issued_q;
    logic [1:0]  refused_q [8];
    logic [7:0]  due;
    logic [7:0]  due_others;
    logic [7:0]  due_pick;
    logic [7:0]  keep;
    logic [75:0] slot [8];
    logic [8:0]  slot_cell [8];
    logic [2:0]  slot_bank [8];
    logic [63:0] slot_data [8];
    logic        checks_on;

    // register the request valid and slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived      <= 1'b0;
            arrived_slot <= 3'd0;
        end else begin
            arrived      <= wr_valid;
            arrived_slot <= wr_slot;
        end
    end

    // The word is captured straight into the slot that the partition named,
    // with its bank.
    for (genvar s = 0; s < 8; s++) begin : g_slot
        localparam logic [2:0] INDEX = s;

        swp_xbar_gated_reg #(
            .WIDTH (76)
        ) u_slot (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .en      (wr_valid && wr_slot == INDEX),
            .d       ({wr_cell, wr_word + wr_rot, wr_data}),
            .q       (slot[s])
        );

        assign {slot_cell[s], slot_bank[s], slot_data[s]} = slot[s];
        assign arrival[s] = arrived && arrived_slot == INDEX;
    end

    // The read and free checks take the occupied slots from flops. A word
    // that has only just arrived cannot belong to a frame that they see.
    assign occupied = occupied_q | arrival;
    assign pending  = occupied_q;
    assign arriving = arrival;
    for (genvar s = 0; s < 8; s++) begin : g_pending
        assign pending_cell[9*s +: 9] = slot_cell[s];
        assign pending_bank[3*s +: 3] = slot_bank[s];
    end

    // Offer the slot chosen in the last cycle while it is still occupied, and
    // otherwise the word that has just arrived, so the offer comes from flops.
    assign held_offer = nominee_q & occupied_q;
    assign offer      = (|held_offer) ? held_offer : arrival;

    always_comb begin
        offer_request = 8'd0;
        offer_cell    = 9'd0;
        offer_data    = 64'd0;
        for (int s = 0; s < 8; s++) begin
            offer_request = offer_request | ({8{offer[s]}} & (8'd1 << slot_bank[s]));
            offer_cell    = offer_cell | ({9{offer[s]}} & slot_cell[s]);
            offer_data    = offer_data | ({64{offer[s]}} & slot_data[s]);
        end
    end

    // Count the offers of each word that its bank refused, up to two. The
    // count stays with the word, because the bank sees this channel's request
    // only while the word is on offer.
    for (genvar s = 0; s < 8; s++) begin : g_refused
        assign due[s] = occupied_q[s] && refused_q[s] == 2'd2;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                refused_q[s] <= 2'd0;
            end else if (!occupied[s] || issued[s]) begin
                refused_q[s] <= 2'd0;
            end else if (offer[s] && !due[s]) begin
                refused_q[s] <= refused_q[s] + 2'd1;
            end
        end
    end

    assign offer_due = |(offer & due);

    // Choose the next offer among the other occupied slots in turn, so that a
    // slot whose bank is busy does not hold back the others. A slot alone is
    // offered again. A word refused twice goes ahead of the turns and stays on
    // offer until its bank takes it.
    assign others     = occupied & ~offer;
    assign due_others = others & due;
    assign keep       = offer & due & ~issued;
    assign due_pick   = due_others & ~(due_others - 8'd1);

    swp_xbar_rr #(
        .N (8)
    ) u_nominate (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (others),
        .advance (1'b1),
        .grant   (next_pick)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nominee_q <= 8'd0;
        end else if (|keep) begin
            nominee_q <= keep;
        end else if (|due_others) begin
            nominee_q <= due_pick;
        end else begin
            nominee_q <= (|others) ? next_pick : offer;
        end
    end

    // free the slot once its bank takes the write
    assign issued = offer & {8{issue}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied_q <= 8'd0;
        end else begin
            occupied_q <= occupied & ~issued;
        end
    end

    // Delay the credit by one cycle so that it rises at the edge at which the
    // macro samples the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_q <= 8'd0;
        end else begin
            issued_q <= issued;
        end
    end

    assign credit = issued_q;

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

    // check slot use
    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        (occupied_q & arrival) == 8'd0);

    assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
        issue -> (offer != 8'd0));

endmodule
