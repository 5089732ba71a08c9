// Descriptor memory

module swp_bm_desc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        base_rst_n,

    input  wire        commit_valid,
    input  wire [7:0]  commit_desc,
    input  wire [63:0] commit_word,

    input  wire        zero_valid,
    input  wire [7:0]  zero_index,
    output wire        zero_take,
    input  wire        free_room,
    output wire        release_reserve,
    output wire        release_push,
    output wire [8:0]  release_first,
    output wire [8:0]  release_last,
    output wire [4:0]  release_cells,
    output wire [1:0]  release_quad,
    output wire        return_valid,
    output wire [7:0]  return_desc,

    input  wire        bist_run,
    output wire        bist_done,
    output wire        bist_fail
);

    // Commit writes go first, and a freed descriptor is read in the other cycles
    wire read_issue = !commit_valid && zero_valid && free_room;

    assign zero_take       = read_issue;
    assign release_reserve = read_issue;

    wire        men  = commit_valid || read_issue;
    wire        wen  = commit_valid;
    wire        ren  = read_issue;
    wire [7:0]  addr = commit_valid ? commit_desc : zero_index;
    wire [63:0] dout;

    // Free the chain once the read data is captured
    reg       read1_valid;
    reg [7:0] read1_desc;
    reg       read2_valid;
    reg [7:0] read2_desc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read1_desc  <= 8'd0;
            read2_valid <= 1'b0;
            read2_desc  <= 8'd0;
        end else begin
            read1_valid <= read_issue;
            read1_desc  <= zero_index;
            read2_valid <= read1_valid;
            read2_desc  <= read1_desc;
        end
    end

    assign release_push  = read2_valid;
    assign release_first = dout[8:0];
    assign release_last  = dout[17:9];
    assign release_cells = dout[22:18];
    assign release_quad  = dout[54:53];
    assign return_valid  = read2_valid;
    assign return_desc   = read2_desc;

    // Macro and its test engine
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [63:0] bist_din;
    wire [63:0] bist_bm;
    wire        unused_b_men;
    wire        unused_b_wen;
    wire        unused_b_ren;
    wire [7:0]  unused_b_addr;
    wire [63:0] unused_b_din;
    wire [63:0] unused_b_bm;

    swp_sram_256x64 u_descriptors (
        .clk       (clk),
        .rst_n     (base_rst_n),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (commit_word),
        .bm        ({64{1'b1}}),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    swp_mbist #(
        .ADDR_W   (8),
        .DATA_W   (64),
        .TWO_PORT (0)
    ) u_descriptors_bist (
        .clk     (clk),
        .rst_n   (base_rst_n),
        .run     (bist_run),
        .done    (bist_done),
        .fail    (bist_fail),
        .bist_en (bist_en),
        .a_men   (bist_men),
        .a_wen   (bist_wen),
        .a_ren   (bist_ren),
        .a_addr  (bist_addr),
        .a_din   (bist_din),
        .a_bm    (bist_bm),
        .a_dout  (dout),
        .b_men   (unused_b_men),
        .b_wen   (unused_b_wen),
        .b_ren   (unused_b_ren),
        .b_addr  (unused_b_addr),
        .b_din   (unused_b_din),
        .b_bm    (unused_b_bm),
        .b_dout  (64'd0)
    );

endmodule
