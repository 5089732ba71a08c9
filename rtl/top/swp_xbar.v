// Frame buffer crossbar

module swp_xbar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         base_rst_n,
    input  logic         scan_en,
    input  logic [3:0]   fbw_valid,
    input  logic [11:0]  fbw_slot,
    input  logic [35:0]  fbw_cell,
    input  logic [11:0]  fbw_word,
    input  logic [11:0]  fbw_rot,
    input  logic [255:0] fbw_data,
    output logic [31:0]  fbw_credit,
    input  logic [3:0]   fbr_req_valid,
    input  logic [7:0]   fbr_req_lane,
    input  logic [35:0]  fbr_req_cell,
    input  logic [11:0]  fbr_req_word,
    input  logic [11:0]  fbr_req_rot,
    output logic [3:0]   fbr_credit,
    output logic [3:0]   fbr_rsp_valid,
    output logic [7:0]   fbr_rsp_lane,
    output logic [255:0] fbr_rsp_data,
    input  logic         bist_run,
    output logic         bist_done,
    output logic [7:0]   bist_fail,
    output logic [31:0]  write_pending
);

    logic [31:0]  read_request;
    logic [35:0]  read_cell;
    logic [7:0]   read_lane;
    logic [3:0]   read_pop;
    logic [31:0]  write_request;
    logic [35:0]  write_cell;
    logic [255:0] write_data;
    logic [3:0]   write_issue;
    logic [3:0]   write_due;
    logic [31:0]  bank_read_request;
    logic [31:0]  bank_write_request;
    logic [31:0]  bank_write_due;
    logic [63:0]  bank_grant;
    logic [31:0]  bank_rsp_select;
    logic [15:0]  bank_rsp_lane;
    logic [511:0] bank_rsp_data;
    logic [7:0]   bank_done;
    logic [31:0]  rsp_select;
    logic         checks_on;
    logic [31:0]  pending;
    logic [31:0]  arriving;
    logic [287:0] pending_cell;
    logic [95:0]  pending_bank;

    // channels of each partition
    for (genvar q = 0; q < 4; q++) begin : g_channel
        swp_xbar_write_port u_write (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .wr_valid      (fbw_valid[q]),
            .wr_slot       (fbw_slot[3*q +: 3]),
            .wr_cell       (fbw_cell[9*q +: 9]),
            .wr_word       (fbw_word[3*q +: 3]),
            .wr_rot        (fbw_rot[3*q +: 3]),
            .wr_data       (fbw_data[64*q +: 64]),
            .issue         (write_issue[q]),
            .offer_request (write_request[8*q +: 8]),
            .offer_cell    (write_cell[9*q +: 9]),
            .offer_data    (write_data[64*q +: 64]),
            .offer_due     (write_due[q]),
            .credit        (fbw_credit[8*q +: 8]),
            .pending       (pending[8*q +: 8]),
            .arriving      (arriving[8*q +: 8]),
            .pending_cell  (pending_cell[72*q +: 72]),
            .pending_bank  (pending_bank[24*q +: 24])
        );

        swp_xbar_read_port u_read (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .req_valid    (fbr_req_valid[q]),
            .req_lane     (fbr_req_lane[2*q +: 2]),
            .req_cell     (fbr_req_cell[9*q +: 9]),
            .req_word     (fbr_req_word[3*q +: 3]),
            .req_rot      (fbr_req_rot[3*q +: 3]),
            .pop          (read_pop[q]),
            .pending      (pending),
            .pending_cell (pending_cell),
            .pending_bank (pending_bank),
            .head_request (read_request[8*q +: 8]),
            .head_cell    (read_cell[9*q +: 9]),
            .head_lane    (read_lane[2*q +: 2]),
            .credit       (fbr_credit[q])
        );

        swp_xbar_return u_return (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .select    (rsp_select[8*q +: 8]),
            .lane      (bank_rsp_lane),
            .data      (bank_rsp_data),
            .rsp_valid (fbr_rsp_valid[q]),
            .rsp_lane  (fbr_rsp_lane[2*q +: 2]),
            .rsp_data  (fbr_rsp_data[64*q +: 64])
        );
    end

    // regroup requests by bank and grants by channel
    always_comb begin
        read_pop    = 4'd0;
        write_issue = 4'd0;
        for (int b = 0; b < 8; b++) begin
            for (int c = 0; c < 4; c++) begin
                bank_read_request[4*b + c]  = read_request[8*c + b];
                bank_write_request[4*b + c] = write_request[8*c + b];
                bank_write_due[4*b + c]     = write_due[c];
                rsp_select[8*c + b]         = bank_rsp_select[4*b + c];
                read_pop[c]                 = read_pop[c] | bank_grant[8*b + c];
                write_issue[c]              = write_issue[c] | bank_grant[8*b + 4 + c];
            end
        end
    end

    swp_xbar_bank u_bank0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*0 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*0 +: 4]),
        .write_due     (bank_write_due[4*0 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*0 +: 8]),
        .rsp_select    (bank_rsp_select[4*0 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*0 +: 2]),
        .rsp_data      (bank_rsp_data[64*0 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[0]),
        .bist_fail     (bist_fail[0])
    );

    swp_xbar_bank u_bank1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*1 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*1 +: 4]),
        .write_due     (bank_write_due[4*1 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*1 +: 8]),
        .rsp_select    (bank_rsp_select[4*1 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*1 +: 2]),
        .rsp_data      (bank_rsp_data[64*1 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[1]),
        .bist_fail     (bist_fail[1])
    );

    swp_xbar_bank u_bank2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*2 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*2 +: 4]),
        .write_due     (bank_write_due[4*2 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*2 +: 8]),
        .rsp_select    (bank_rsp_select[4*2 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*2 +: 2]),
        .rsp_data      (bank_rsp_data[64*2 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[2]),
        .bist_fail     (bist_fail[2])
    );

    swp_xbar_bank u_bank3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*3 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*3 +: 4]),
        .write_due     (bank_write_due[4*3 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*3 +: 8]),
        .rsp_select    (bank_rsp_select[4*3 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*3 +: 2]),
        .rsp_data      (bank_rsp_data[64*3 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[3]),
        .bist_fail     (bist_fail[3])
    );

    swp_xbar_bank u_bank4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*4 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*4 +: 4]),
        .write_due     (bank_write_due[4*4 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*4 +: 8]),
        .rsp_select    (bank_rsp_select[4*4 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*4 +: 2]),
        .rsp_data      (bank_rsp_data[64*4 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[4]),
        .bist_fail     (bist_fail[4])
    );

    swp_xbar_bank u_bank5 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*5 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*5 +: 4]),
        .write_due     (bank_write_due[4*5 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*5 +: 8]),
        .rsp_select    (bank_rsp_select[4*5 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*5 +: 2]),
        .rsp_data      (bank_rsp_data[64*5 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[5]),
        .bist_fail     (bist_fail[5])
    );

    swp_xbar_bank u_bank6 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*6 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*6 +: 4]),
        .write_due     (bank_write_due[4*6 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*6 +: 8]),
        .rsp_select    (bank_rsp_select[4*6 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*6 +: 2]),
        .rsp_data      (bank_rsp_data[64*6 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[6]),
        .bist_fail     (bist_fail[6])
    );

    swp_xbar_bank u_bank7 (
        .clk           (clk),
        .rst_n         (rst_n),
        .base_rst_n    (base_rst_n),
        .scan_en       (scan_en),
        .read_request  (bank_read_request[4*7 +: 4]),
        .read_cell     (read_cell),
        .read_lane     (read_lane),
        .write_request (bank_write_request[4*7 +: 4]),
        .write_due     (bank_write_due[4*7 +: 4]),
        .write_cell    (write_cell),
        .write_data    (write_data),
        .grant         (bank_grant[8*7 +: 8]),
        .rsp_select    (bank_rsp_select[4*7 +: 4]),
        .rsp_lane      (bank_rsp_lane[2*7 +: 2]),
        .rsp_data      (bank_rsp_data[64*7 +: 64]),
        .bist_run      (bist_run),
        .bist_done     (bank_done[7]),
        .bist_fail     (bist_fail[7])
    );

    assign bist_done     = &bank_done;
    assign write_pending = pending;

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

    // Every channel is granted by one bank at most, and every read granted is
    // answered exactly once.
    for (genvar k = 0; k < 8; k++) begin : g_grant_check
        logic [7:0] column;

        for (genvar b = 0; b < 8; b++) begin : g_bank
            assign column[b] = bank_grant[8*b + k];
        end

        assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
            (column & (column - 8'd1)) == 8'd0);
    end

    // No read is granted while a write channel still holds a word for the
    // same bank and cell.
    for (genvar b = 0; b < 8; b++) begin : g_order_check
        for (genvar c = 0; c < 4; c++) begin : g_channel
            logic stale;

            always_comb begin
                stale = 1'b0;
                for (int k = 0; k < 32; k++) begin
                    stale = stale | ((pending[k] || arriving[k]) && pending_bank[3*k +: 3] == b[2:0] &&
                                     pending_cell[9*k +: 9] == read_cell[9*c +: 9]);
                end
            end

            assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
                bank_grant[8*b + c] -> !stale);
        end
    end

    // A word never reaches the write slots while another slot still holds a
    // word for the same bank and cell.
    for (genvar q = 0; q < 4; q++) begin : g_write_check
        logic       twice;
        logic [2:0] bank;

        assign bank = fbw_word[3*q +: 3] + fbw_rot[3*q +: 3];

        always_comb begin
            twice = 1'b0;
            for (int k = 0; k < 32; k++) begin
                twice = twice | ((pending[k] || arriving[k]) && pending_bank[3*k +: 3] == bank &&
                                 pending_cell[9*k +: 9] == fbw_cell[9*q +: 9]);
            end
        end

        assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
            fbw_valid[q] -> !twice);
    end

    for (genvar q = 0; q < 4; q++) begin : g_response_check
        logic [2:0] outstanding;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                outstanding <= 3'd0;
            end else begin
                outstanding <= outstanding + {2'd0, read_pop[q]} - {2'd0, fbr_rsp_valid[q]};
            end
        end

        assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
            fbr_rsp_valid[q] -> outstanding != 3'd0);

        assert property (@(posedge clk) disable iff (!checks_on || !reset_seen)
            outstanding <= 3'd4);
    end

endmodule
