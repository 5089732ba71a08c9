// Ingress write channel

module swp_ingress_write (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   quad_id,

    input  wire [3:0]   word_valid,
    input  wire [255:0] word_data,
    input  wire [35:0]  word_cell,
    input  wire [11:0]  word_index,
    output wire [3:0]   word_grant,

    output wire         fbw_valid,
    output wire [2:0]   fbw_slot,
    output wire [8:0]   fbw_cell,
    output wire [2:0]   fbw_word,
    output wire [2:0]   fbw_rot,
    output wire [63:0]  fbw_data,
    input  wire [7:0]   fbw_credit
);

    reg [7:0] credit_q;
    reg [7:0] busy_q;
    reg [3:0] after_q;

    // free slot, lowest first
    wire [7:0] slot_free = ~busy_q | credit_q;
    wire       any_free  = |slot_free;
    reg  [2:0] free_slot;
    integer    f;
    always @(*) begin
        free_slot = 3'd7;
        for (f = 6; f >= 0; f = f - 1) begin
            if (slot_free[f]) begin
                free_slot = f[2:0];
            end
        end
    end

    // round robin among lanes with a word, lanes after the last one first
    wire [3:0] later  = word_valid & after_q;
    wire [3:0] wanted = (later != 4'd0) ? later : word_valid;
    wire [3:0] chosen = wanted & ~(wanted - 4'd1);
    wire       found  = word_valid != 4'd0;
    wire [1:0] lane   = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
    wire       send   = found & any_free;

    assign word_grant = send ? chosen : 4'd0;

    // slot state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 8'd0;
            busy_q   <= 8'd0;
            after_q  <= 4'b1111;
        end else begin
            credit_q <= fbw_credit;
            busy_q   <= (busy_q & ~credit_q) | (send ? (8'd1 << free_slot) : 8'd0);
            if (send) begin
                after_q <= ~((chosen << 1) - 4'd1);
            end
        end
    end

    // output registers
    wire        out_gclk;
    reg         valid_q;
    reg  [2:0]  slot_q;
    reg  [8:0]  cell_q;
    reg  [2:0]  word_q;
    reg  [2:0]  rot_q;
    reg  [63:0] data_q;

    swp_clock_gate u_out_gate (
        .clk     (clk),
        .en      (send),
        .test_en (scan_en),
        .gclk    (out_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= send;
        end
    end

    always @(posedge out_gclk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 3'd0;
            cell_q <= 9'd0;
            word_q <= 3'd0;
            rot_q  <= 3'd0;
            data_q <= 64'd0;
        end else begin
            slot_q <= free_slot;
            cell_q <= word_cell[9*lane +: 9];
            word_q <= word_index[3*lane +: 3];
            rot_q  <= {lane[0], quad_id};
            data_q <= word_data[64*lane +: 64];
        end
    end

    assign fbw_valid = valid_q;
    assign fbw_slot  = slot_q;
    assign fbw_cell  = cell_q;
    assign fbw_word  = word_q;
    assign fbw_rot   = rot_q;
    assign fbw_data  = data_q;

endmodule
