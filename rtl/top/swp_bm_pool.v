// Descriptor pool and grants

module swp_bm_pool (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  desc_req,
    input  wire [7:0]  desc_lane,
    output reg  [3:0]  desc_gnt,
    output reg  [7:0]  desc_gnt_lane,
    output reg  [31:0] desc_id,

    input  wire        return_valid,
    input  wire [7:0]  return_desc,

    output reg  [8:0]  free_descs
);

    function automatic [3:0] encode(input [15:0] one_hot);
        integer i;
        begin
            encode = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                encode = encode | ({4{one_hot[i]}} & i[3:0]);
            end
        end
    endfunction

    genvar i;
    integer k;

    // Pending requests, one per partition and lane (index 4q + l)
    reg  [15:0] pending;
    wire [15:0] arrive;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_arrive
            localparam integer LANE = i % 4;

            assign arrive[i] = desc_req[i / 4] && (desc_lane[2*(i/4) +: 2] == LANE[1:0]);
        end
    endgenerate

    // Free descriptors, all 256 after reset
    reg  [255:0] returned;
    wire         spare_valid;
    wire [7:0]   spare_index;
    wire         grant_fire = spare_valid && (|pending);

    always @(*) begin
        for (k = 0; k < 256; k = k + 1) begin
            returned[k] = return_valid && (return_desc == k[7:0]);
        end
    end

    swp_bm_find #(.FULL(1)) u_free (
        .clk       (clk),
        .rst_n     (rst_n),
        .set_bits  (returned),
        .take      (grant_fire),
        .out_valid (spare_valid),
        .out_index (spare_index)
    );

    // Grant one descriptor a cycle in turn
    wire [15:0] grant;
    wire [3:0]  grant_index = encode(grant);

    swp_bm_arbiter #(.WIDTH(16)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (pending),
        .advance (grant_fire),
        .grant   (grant)
    );

    // Keep the count as descriptors in use, so that it clears to zero
    reg  [8:0] used;
    wire [8:0] used_next = used + {8'd0, grant_fire} - {8'd0, return_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 16'd0;
            desc_gnt      <= 4'd0;
            desc_gnt_lane <= 8'd0;
            desc_id       <= 32'd0;
            used          <= 9'd0;
            free_descs    <= 9'd0;
        end else begin
            pending       <= (pending & ~({16{grant_fire}} & grant)) | arrive;
            desc_gnt      <= {4{grant_fire}} & (4'd1 << grant_index[3:2]);
            desc_gnt_lane <= {4{grant_index[1:0]}};
            desc_id       <= {4{spare_index}};
            used          <= used_next;
            free_descs    <= 9'd256 - used;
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

    // Protocol checks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (reset_seen) begin
            one_request_per_lane: assert ((arrive & pending) == 16'd0);
            no_descriptor_surplus: assert (used <= 9'd256);
        end
    end

endmodule
