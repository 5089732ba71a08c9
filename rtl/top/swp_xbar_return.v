// Read return to one channel

module swp_xbar_return (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   select,
    input  logic [15:0]  lane,
    input  logic [511:0] data,
    output logic         rsp_valid,
    output logic [1:0]   rsp_lane,
    output logic [63:0]  rsp_data
);

    logic        valid_next;
    logic [1:0]  lane_next;
    logic [63:0] data_next;

    // pick the bank that answers this channel
    always_comb begin
        lane_next = 2'd0;
        data_next = 64'd0;
        for (int b = 0; b < 8; b++) begin
            lane_next = lane_next | ({2{select[b]}} & lane[2*b +: 2]);
            data_next = data_next | ({64{select[b]}} & data[64*b +: 64]);
        end
    end

    assign valid_next = |select;

    // return register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_lane  <= 2'd0;
        end else begin
            rsp_valid <= valid_next;
            rsp_lane  <= lane_next;
        end
    end

    swp_xbar_gated_reg #(
        .WIDTH (64)
    ) u_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .en      (valid_next),
        .d       (data_next),
        .q       (rsp_data)
    );

endmodule
