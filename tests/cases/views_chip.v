// Chip around swp_top for the views' read-back

module swp_chip (
    input  wire clk,
    input  wire rx_tdata0,
    output wire tx_tdata0
);

    wire [126:0] rx_tdata_open;
    wire [126:0] tx_tdata_open;

    swp_top u_core (
        .clk(clk),
        .rx_tdata({rx_tdata_open, rx_tdata0}),
        .tx_tdata({tx_tdata_open, tx_tdata0})
    );

endmodule
